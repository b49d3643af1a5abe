// Narrow outline check block

module pktz (
  core_clk, core_rst_n, fab_clk, ring_clk, ring_rst_n,
  s_raster_tdata, s_raster_tkeep, s_raster_tuser, s_raster_tlast, s_raster_tvalid, s_raster_tready,
  m_packet_tdata, m_packet_tkeep, m_packet_tuser, m_packet_tlast, m_packet_tvalid, m_packet_tready,
  fbus_n_data, fbus_n_ctrl, fbus_s_data, fbus_s_ctrl,
  ring_i_valid, ring_i_data, ring_node_id, ring_o_valid, ring_o_data,
  scan_in, scan_en, test_mode, scan_out
);
  input core_clk;
  input core_rst_n;
  input fab_clk;
  input ring_clk;
  input ring_rst_n;
  input [255:0] s_raster_tdata;
  input [31:0] s_raster_tkeep;
  input [4:0] s_raster_tuser;
  input s_raster_tlast;
  input s_raster_tvalid;
  output s_raster_tready;
  output [255:0] m_packet_tdata;
  output [31:0] m_packet_tkeep;
  output [3:0] m_packet_tuser;
  output m_packet_tlast;
  output m_packet_tvalid;
  input m_packet_tready;
  input [511:0] fbus_n_data;
  input [31:0] fbus_n_ctrl;
  output [511:0] fbus_s_data;
  output [31:0] fbus_s_ctrl;
  input ring_i_valid;
  input [31:0] ring_i_data;
  input [7:0] ring_node_id;
  output ring_o_valid;
  output [31:0] ring_o_data;
  input [15:0] scan_in;
  input scan_en;
  input test_mode;
  output [15:0] scan_out;

  fakeram_256x64 bank_0 (.clk(core_clk));
  fakeram_256x64 bank_1 (.clk(core_clk));
  fakeram_256x64 bank_2 (.clk(core_clk));
  fakeram_256x64 bank_3 (.clk(core_clk));
endmodule
