// Read crossbar

module pktz_crossbar
  import pktz_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [NUM_BANKS-1:0]       rd_valid,
  input  logic [NUM_BANKS-1:0][2:0]  rd_lane,
  input  logic [NUM_BANKS-1:0][63:0] rd_data,

  output logic [LANES-1:0][63:0]     lane_data
);

  logic [NUM_BANKS-1:0][LANES-1:0] request_hit;
  logic [NUM_BANKS-1:0]            access_valid;
  logic [NUM_BANKS-1:0][LANES-1:0] access_hit;
  logic [NUM_BANKS-1:0][LANES-1:0] mouth_hit;
  logic [NUM_BANKS-1:0]            mouth_clk;
  logic [NUM_BANKS-1:0][63:0]      mouth_data;
  logic [LANES-1:0][63:0]          lane_or;

  // decode each request's lane
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_decode
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign request_hit[b][l] = rd_valid[b] & (rd_lane[b] == 3'(l));
    end
  end

  // follow each request through the macro access
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= '0;
      access_hit <= '0;
    end else begin
      access_valid <= rd_valid;
      access_hit <= request_hit;
    end
  end

  // register lane selects at the mouth
  always_ff @(posedge clk) begin
    if (rst) begin
      mouth_hit <= '0;
    end else begin
      mouth_hit <= access_hit;
    end
  end

  // register read words at the mouth
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_mouth
    logic [63:0] data_q;

    // Load only after a read, because the macro output is undefined in other cycles. The stale
    // word that stays behind is masked by its cleared hit bits.
    pktz_clock_gate u_gate (
      .clk       (clk),
      .enable    (access_valid[b]),
      .scan_en   (scan_en),
      .gated_clk (mouth_clk[b])
    );

    always_ff @(posedge mouth_clk[b]) begin
      data_q <= rd_data[b];
    end

    assign mouth_data[b] = data_q;
  end

  // merge the banks into each lane
  for (genvar l = 0; l < LANES; l++) begin : g_merge
    logic [63:0] masked [NUM_BANKS];
    logic [63:0] merged;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_mask
      assign masked[b] = {64{mouth_hit[b][l]}} & mouth_data[b];
    end

    always_comb begin
      merged = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        merged = merged | masked[b];
      end
    end

    assign lane_or[l] = merged;
  end

  // register lanes at the rotator
  always_ff @(posedge clk) begin
    lane_data <= lane_or;
  end

endmodule
