// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  function automatic int length_of(int chain);
    return LENGTHS[32*chain +: 32];
  endfunction

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length_of(chain) > result) result = length_of(chain);
    end
    return result;
  endfunction

  localparam int CYCLES = 2 * longest();

  logic             clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic pattern [CHAINS][CYCLES];
  int   checked [CHAINS];
  int   errors [CHAINS];
  int   first_error [CHAINS];
  int   failed;

  // drive every clock port from the 10 ns shift clock
  pktz dut (
    .core_clk        (clk),
    .core_rst_n      (1'b1),
    .fab_clk         (clk),
    .ring_clk        (clk),
    .ring_rst_n      (1'b1),
    .s_raster_tdata  (256'd0),
    .s_raster_tkeep  (32'd0),
    .s_raster_tuser  (5'd0),
    .s_raster_tlast  (1'b0),
    .s_raster_tvalid (1'b0),
    .s_raster_tready (),
    .m_packet_tdata  (),
    .m_packet_tkeep  (),
    .m_packet_tuser  (),
    .m_packet_tlast  (),
    .m_packet_tvalid (),
    .m_packet_tready (1'b1),
    .fbus_n_data     (512'd0),
    .fbus_n_ctrl     (32'd0),
    .fbus_s_data     (),
    .fbus_s_ctrl     (),
    .ring_i_valid    (1'b0),
    .ring_i_data     (32'd0),
    .ring_node_id    (8'd0),
    .ring_o_valid    (),
    .ring_o_data     (),
    .scan_in         (scan_in),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_out        (scan_out)
  );

  initial begin
    logic [31:0] state;

    // fill each chain's pattern from its own LFSR
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      end
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // shift, then compare each output with the bit that entered its chain a chain length ago
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (TRACED[chain] && cycle + 1 >= length_of(chain)) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle + 1 - length_of(chain)] ^ INVERTED[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("scan: %0d cycles shifted", cycle + 1);
        $fflush();
      end
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!TRACED[chain] || checked[chain] == 0) begin
        failed++;
        $display("scan: chain %2d length %4d not simulated FAIL", chain, length_of(chain));
      end else if (errors[chain] != 0) begin
        failed++;
        $display("scan: chain %2d length %4d %0d of %0d bits wrong, first after cycle %0d FAIL",
                 chain, length_of(chain), errors[chain], checked[chain], first_error[chain]);
      end else begin
        $display("scan: chain %2d length %4d %0d bits PASS", chain, length_of(chain), checked[chain]);
      end
    end
    if (failed == 0) $display("scan: RESULT PASS");
    else $display("scan: RESULT FAIL, %0d chains", failed);
    $finish;
  end

endmodule
