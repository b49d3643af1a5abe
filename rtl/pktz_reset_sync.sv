// Reset synchronizer with test bypass

module pktz_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic meta;
  logic held;

  // Both edges of the port reset are taken through the two flops, because an
  // assertion in mid-cycle would change a port handshake under a neighbor.
  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    held <= meta;
  end

  // bypass the flops in scan shift
  assign rst_out = test_mode ? ~rst_n_in : held;

endmodule
