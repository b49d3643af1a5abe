// Fabric completion bus stages

module pktz_fbus_pipe (
  input  logic         clk,
  input  logic [511:0] n_data,
  input  logic [31:0]  n_ctrl,
  output logic [511:0] s_data,
  output logic [31:0]  s_ctrl
);

  logic [511:0] stage1_data;
  logic [31:0]  stage1_ctrl;
  logic [511:0] stage2_data;
  logic [31:0]  stage2_ctrl;

  // No reset here: the bus has no handshake, so a reset could only destroy
  // completions that the fabric already counts as delivered.
  always_ff @(posedge clk) begin
    stage1_data <= n_data;
    stage1_ctrl <= n_ctrl;
    stage2_data <= stage1_data;
    stage2_ctrl <= stage1_ctrl;
  end

  assign s_data = stage2_data;
  assign s_ctrl = stage2_ctrl;

endmodule
