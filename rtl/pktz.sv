// PKTZ raster-to-packet gather engine

module pktz
  import pktz_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [255:0] s_raster_tdata,
  input  logic [31:0]  s_raster_tkeep,
  input  logic [4:0]   s_raster_tuser,
  input  logic         s_raster_tlast,
  input  logic         s_raster_tvalid,
  output logic         s_raster_tready,

  output logic [255:0] m_packet_tdata,
  output logic [31:0]  m_packet_tkeep,
  output logic [3:0]   m_packet_tuser,
  output logic         m_packet_tlast,
  output logic         m_packet_tvalid,
  input  logic         m_packet_tready,

  input  logic [511:0] fbus_n_data,
  input  logic [31:0]  fbus_n_ctrl,
  output logic [511:0] fbus_s_data,
  output logic [31:0]  fbus_s_ctrl,

  input  logic         ring_i_valid,
  input  logic [31:0]  ring_i_data,
  input  logic [7:0]   ring_node_id,
  output logic         ring_o_valid,
  output logic [31:0]  ring_o_data,

  input  logic [15:0]  scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic [15:0]  scan_out
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  // reset synchronizers
  logic core_rst;
  logic ring_rst;

  pktz_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  pktz_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out   (ring_rst)
  );

  // Scan chains are stitched in the flow, which rewires these outputs.
  assign scan_out = '0;

  // through-bus
  pktz_fbus_pipe u_fbus (
    .clk    (fab_clk),
    .n_data (fbus_n_data),
    .n_ctrl (fbus_n_ctrl),
    .s_data (fbus_s_data),
    .s_ctrl (fbus_s_ctrl)
  );

  // register ring node
  logic        reg_req;
  logic        reg_we;
  logic [15:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;

  pktz_ring_node u_ring_node (
    .clk        (ring_clk),
    .rst        (ring_rst),
    .core_rst_n (core_rst_n),
    .node_id    (ring_node_id),
    .i_valid    (ring_i_valid),
    .i_data     (ring_i_data),
    .o_valid    (ring_o_valid),
    .o_data     (ring_o_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata)
  );

  // stream registers
  stream_cfg_t [NUM_STREAMS-1:0] cfg;
  logic [NUM_STREAMS-1:0]        seq_step;
  logic [NUM_STREAMS-1:0]        ts_step;
  logic [NUM_STREAMS-1:0]        cut_count;
  logic [NUM_STREAMS-1:0]        drop_count;
  logic [NUM_STREAMS-1:0]        line_error_count;
  logic [NUM_STREAMS-1:0]        ingress_synced;
  logic [NUM_STREAMS-1:0]        ingress_busy;
  logic [NUM_STREAMS-1:0]        gather_busy;

  pktz_config #(
    .NUM_BANKS (NUM_BANKS)
  ) u_config (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_err          (reg_err),
    .reg_rdata        (reg_rdata),
    .seq_step         (seq_step),
    .ts_step          (ts_step),
    .cut_count        (cut_count),
    .drop_count       (drop_count),
    .line_error_count (line_error_count),
    .ingress_synced   (ingress_synced),
    .ingress_busy     (ingress_busy),
    .gather_busy      (gather_busy),
    .cfg              (cfg)
  );

  // raster ingress
  logic [NUM_BANKS-1:0]                 wr_push;
  logic [ROW_BITS-1:0]                  wr_row;
  logic [TAG_BITS-1:0]                  wr_tag;
  logic [3:0][WORD_BITS-1:0]            wr_data;
  logic [NUM_BANKS-1:0]                 wq_room;
  logic [NUM_BANKS-1:0]                 wq_room_two;
  logic [NUM_BANKS-1:0]                 wq_head_valid;
  logic [NUM_BANKS-1:0][TAG_BITS-1:0]   wq_head_tag;
  logic [NUM_STREAMS-1:0][POS_BITS-1:0] release_pos;
  logic [NUM_STREAMS-1:0]               cut_clear;
  logic [NUM_STREAMS-1:0][POS_BITS-1:0] commit_pos;
  logic [NUM_STREAMS-1:0]               cut_valid;
  logic [NUM_STREAMS-1:0][POS_BITS-1:0] cut_pos;
  logic [NUM_STREAMS-1:0][10:0]         cut_phys;

  pktz_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk              (core_clk),
    .rst              (core_rst),
    .cfg              (cfg),
    .s_raster_tdata   (s_raster_tdata),
    .s_raster_tuser   (s_raster_tuser),
    .s_raster_tlast   (s_raster_tlast),
    .s_raster_tvalid  (s_raster_tvalid),
    .s_raster_tready  (s_raster_tready),
    .wr_push          (wr_push),
    .wr_row           (wr_row),
    .wr_tag           (wr_tag),
    .wr_data          (wr_data),
    .wq_room          (wq_room),
    .wq_room_two      (wq_room_two),
    .wq_head_valid    (wq_head_valid),
    .wq_head_tag      (wq_head_tag),
    .release_pos      (release_pos),
    .cut_clear        (cut_clear),
    .commit_pos       (commit_pos),
    .cut_valid        (cut_valid),
    .cut_pos          (cut_pos),
    .cut_phys         (cut_phys),
    .drop_count       (drop_count),
    .line_error_count (line_error_count),
    .ingress_synced   (ingress_synced),
    .ingress_busy     (ingress_busy)
  );

  // bank slices
  logic [NUM_BANKS-1:0]                rd_valid;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]  rd_row;
  logic [NUM_BANKS-1:0][2:0]           rd_lane;
  logic [NUM_BANKS-1:0][WORD_BITS-1:0] rd_data;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    pktz_bank_slice u_slice (
      .clk        (core_clk),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .push       (wr_push[bank]),
      .push_row   (wr_row),
      .push_tag   (wr_tag),
      .push_data  (wr_data[bank % 4]),
      .room       (wq_room[bank]),
      .room_two   (wq_room_two[bank]),
      .head_valid (wq_head_valid[bank]),
      .head_tag   (wq_head_tag[bank]),
      .rd_valid   (rd_valid[bank]),
      .rd_row     (rd_row[bank]),
      .rd_data    (rd_data[bank])
    );
  end

  // read crossbar
  logic [LANES-1:0][WORD_BITS-1:0] lane_data;

  pktz_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_crossbar (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .rd_valid  (rd_valid),
    .rd_lane   (rd_lane),
    .rd_data   (rd_data),
    .lane_data (lane_data)
  );

  // packet scheduler
  packet_hdr_t                 hdr_info;
  logic                        hdr_push;
  logic                        hdr_room;
  logic                        desc_valid;
  logic                        desc_take;
  logic [STREAM_BITS-1:0]      desc_stream;
  logic [ROW_BITS-1:0]         desc_ring_base;
  logic [ROW_BITS-1:0]         desc_ring_last;
  logic [BANK_BITS-1:0]        desc_tail_bank;
  logic [ROW_BITS-1:0]         desc_tail_row;
  logic [2:0]                  desc_tail_lane;
  logic [2:0]                  desc_tail_shift;
  logic                        desc_cross;
  logic [10:0]                 desc_end_beat;
  logic [4:0]                  desc_merge;
  logic [2:0]                  desc_end_count;
  logic [BANK_BITS-1:0]        desc_head_bank;
  logic [ROW_BITS-1:0]         desc_head_row;
  logic [10:0]                 desc_last_beat;
  logic [5:0]                  desc_last_bytes;
  logic [POS_BITS-1:0]         desc_release;
  logic                        done_valid;
  logic [STREAM_BITS-1:0]      done_stream;
  logic [POS_BITS-1:0]         done_release;

  pktz_packet_sched #(
    .NUM_BANKS (NUM_BANKS)
  ) u_sched (
    .clk             (core_clk),
    .rst             (core_rst),
    .cfg             (cfg),
    .seq_step        (seq_step),
    .ts_step         (ts_step),
    .cut_count       (cut_count),
    .gather_busy     (gather_busy),
    .commit_pos      (commit_pos),
    .cut_valid       (cut_valid),
    .cut_pos         (cut_pos),
    .cut_phys        (cut_phys),
    .release_pos     (release_pos),
    .cut_clear       (cut_clear),
    .hdr_push        (hdr_push),
    .hdr_info        (hdr_info),
    .hdr_room        (hdr_room),
    .desc_valid      (desc_valid),
    .desc_take       (desc_take),
    .desc_stream     (desc_stream),
    .desc_ring_base  (desc_ring_base),
    .desc_ring_last  (desc_ring_last),
    .desc_tail_bank  (desc_tail_bank),
    .desc_tail_row   (desc_tail_row),
    .desc_tail_lane  (desc_tail_lane),
    .desc_tail_shift (desc_tail_shift),
    .desc_cross      (desc_cross),
    .desc_end_beat   (desc_end_beat),
    .desc_merge      (desc_merge),
    .desc_end_count  (desc_end_count),
    .desc_head_bank  (desc_head_bank),
    .desc_head_row   (desc_head_row),
    .desc_last_beat  (desc_last_beat),
    .desc_last_bytes (desc_last_bytes),
    .desc_release    (desc_release),
    .done_valid      (done_valid),
    .done_stream     (done_stream),
    .done_release    (done_release)
  );

  // address generator
  logic                   credit_ok;
  logic                   beat_issue;
  logic                   ctl_valid;
  logic                   ctl_first;
  logic                   ctl_last;
  logic [STREAM_BITS-1:0] ctl_stream;
  logic [5:0]             ctl_bytes;
  logic [2:0]             ctl_shift;
  logic                   ctl_line_end;
  logic [4:0]             ctl_merge;

  pktz_addr_gen #(
    .NUM_BANKS (NUM_BANKS)
  ) u_addr_gen (
    .clk             (core_clk),
    .rst             (core_rst),
    .desc_valid      (desc_valid),
    .desc_take       (desc_take),
    .desc_stream     (desc_stream),
    .desc_ring_base  (desc_ring_base),
    .desc_ring_last  (desc_ring_last),
    .desc_tail_bank  (desc_tail_bank),
    .desc_tail_row   (desc_tail_row),
    .desc_tail_lane  (desc_tail_lane),
    .desc_tail_shift (desc_tail_shift),
    .desc_cross      (desc_cross),
    .desc_end_beat   (desc_end_beat),
    .desc_merge      (desc_merge),
    .desc_end_count  (desc_end_count),
    .desc_head_bank  (desc_head_bank),
    .desc_head_row   (desc_head_row),
    .desc_last_beat  (desc_last_beat),
    .desc_last_bytes (desc_last_bytes),
    .desc_release    (desc_release),
    .credit_ok       (credit_ok),
    .beat_issue      (beat_issue),
    .rd_valid        (rd_valid),
    .rd_row          (rd_row),
    .rd_lane         (rd_lane),
    .done_valid      (done_valid),
    .done_stream     (done_stream),
    .done_release    (done_release),
    .ctl_valid       (ctl_valid),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_stream      (ctl_stream),
    .ctl_bytes       (ctl_bytes),
    .ctl_shift       (ctl_shift),
    .ctl_line_end    (ctl_line_end),
    .ctl_merge       (ctl_merge)
  );

  // byte rotator
  logic                   rot_valid;
  logic [BEAT_BITS-1:0]   rot_data;
  logic                   rot_first;
  logic                   rot_last;
  logic [STREAM_BITS-1:0] rot_stream;
  logic [5:0]             rot_bytes;

  pktz_rotator u_rotator (
    .clk          (core_clk),
    .rst          (core_rst),
    .lane_data    (lane_data),
    .ctl_valid    (ctl_valid),
    .ctl_first    (ctl_first),
    .ctl_last     (ctl_last),
    .ctl_stream   (ctl_stream),
    .ctl_bytes    (ctl_bytes),
    .ctl_shift    (ctl_shift),
    .ctl_line_end (ctl_line_end),
    .ctl_merge    (ctl_merge),
    .rot_valid    (rot_valid),
    .rot_data     (rot_data),
    .rot_first    (rot_first),
    .rot_last     (rot_last),
    .rot_stream   (rot_stream),
    .rot_bytes    (rot_bytes)
  );

  // header unit
  logic                  beat_valid;
  logic [BEAT_BITS-1:0]  beat_data;
  logic [BEAT_BYTES-1:0] beat_keep;
  logic [3:0]            beat_user;
  logic                  beat_last;

  pktz_header u_header (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .hdr_push   (hdr_push),
    .hdr_info   (hdr_info),
    .hdr_room   (hdr_room),
    .rot_valid  (rot_valid),
    .rot_data   (rot_data),
    .rot_first  (rot_first),
    .rot_last   (rot_last),
    .rot_stream (rot_stream),
    .rot_bytes  (rot_bytes),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_user  (beat_user),
    .beat_last  (beat_last)
  );

  // packet output
  pktz_output u_output (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_user       (beat_user),
    .beat_last       (beat_last),
    .beat_issue      (beat_issue),
    .credit_ok       (credit_ok),
    .m_packet_tdata  (m_packet_tdata),
    .m_packet_tkeep  (m_packet_tkeep),
    .m_packet_tuser  (m_packet_tuser),
    .m_packet_tlast  (m_packet_tlast),
    .m_packet_tvalid (m_packet_tvalid),
    .m_packet_tready (m_packet_tready)
  );

endmodule
