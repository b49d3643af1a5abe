// Four-state reset bench

`timescale 1ns / 1ps

module pktz_reset_tb;

  localparam real CORE_HALF = 0.4705;
  localparam real FAB_HALF = 0.625;
  localparam real RING_HALF = 5.0;
  localparam real RESET_LENGTH = 30.0;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] s_raster_tdata = '0;
  logic [31:0]  s_raster_tkeep = '0;
  logic [4:0]   s_raster_tuser = '0;
  logic         s_raster_tlast = 1'b0;
  logic         s_raster_tvalid = 1'b0;
  wire          s_raster_tready;
  wire  [255:0] m_packet_tdata;
  wire  [31:0]  m_packet_tkeep;
  wire  [3:0]   m_packet_tuser;
  wire          m_packet_tlast;
  wire          m_packet_tvalid;
  logic         m_packet_tready = 1'b1;
  logic [511:0] fbus_n_data = {16{32'hC3A5_5A3C}};
  logic [31:0]  fbus_n_ctrl = '0;
  wire  [511:0] fbus_s_data;
  wire  [31:0]  fbus_s_ctrl;
  logic         ring_i_valid = 1'b0;
  logic [31:0]  ring_i_data = '0;
  logic [7:0]   ring_node_id = 8'h3C;
  wire          ring_o_valid;
  wire  [31:0]  ring_o_data;
  logic [15:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  wire  [15:0]  scan_out;

  pktz dut (.*);

  // free-running clocks
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FAB_HALF) fab_clk = ~fab_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // Count the output samples with X or Z
  // Each output is tested alone, because Icarus can report a fully known
  // concatenation as unknown.
  int unknown_core;
  int unknown_fab;
  int unknown_ring;
  bit checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking && ($isunknown(s_raster_tready) || $isunknown(m_packet_tvalid) ||
                     $isunknown(m_packet_tlast) || $isunknown(m_packet_tuser) ||
                     $isunknown(m_packet_tkeep) || $isunknown(scan_out))) begin
      unknown_core++;
    end
  end

  always @(negedge fab_clk) begin
    if (checking && $isunknown(fbus_s_ctrl)) unknown_fab++;
  end

  always @(negedge ring_clk) begin
    if (checking && $isunknown(ring_o_valid)) unknown_ring++;
  end

  int failed = 0;

  task automatic report(input string name, input logic [31:0] value, input int width);
    string text = "";
    for (int position = width - 1; position >= 0; position--) begin
      text = {text, $sformatf("%b", value[position])};
    end
    if ($isunknown(value)) failed++;
    $display("four_state: %-16s %-32s %s", name, text, $isunknown(value) ? "FAIL" : "PASS");
  endtask

  initial begin
    // hold the resets for their minimum length
    if ($test$plusargs("no_core_reset")) begin
      core_rst_n = 1'b1;
      $display("four_state: core_rst_n held high from time zero");
    end
    if ($test$plusargs("no_ring_reset")) begin
      ring_rst_n = 1'b1;
      $display("four_state: ring_rst_n held high from time zero");
    end
    $display("four_state: releasing the resets after %0.1f ns", RESET_LENGTH);
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("four_state: resets released at %0t", $time);

    // let the synchronizers release, then watch every output clock for a while
    repeat (3) @(posedge ring_clk);
    checking = 1'b1;
    $display("four_state: checking outputs from %0t", $time);
    repeat (5) @(posedge ring_clk);
    checking = 1'b0;

    // report each control output
    report("s_raster_tready", s_raster_tready, 1);
    report("m_packet_tvalid", m_packet_tvalid, 1);
    report("m_packet_tlast", m_packet_tlast, 1);
    report("m_packet_tuser", m_packet_tuser, 4);
    report("m_packet_tkeep", m_packet_tkeep, 32);
    report("ring_o_valid", ring_o_valid, 1);
    report("fbus_s_ctrl", fbus_s_ctrl, 32);
    report("scan_out", scan_out, 16);
    $display("four_state: unknown samples while checking: core %0d, fab %0d, ring %0d",
             unknown_core, unknown_fab, unknown_ring);
    if (unknown_core + unknown_fab + unknown_ring != 0) failed++;

    if (failed == 0) $display("four_state: RESULT PASS");
    else $display("four_state: RESULT FAIL");
    $finish;
  end

endmodule
