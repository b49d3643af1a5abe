// PKTZ top-level testbench

module pktz_tb
#(
  parameter int NUM_BANKS = 16
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_STREAMS = 8;
  localparam bit [7:0] NODE_ID = 8'h3C;
  localparam bit [31:0] ID_VALUE = 32'h504B_545A;

  // ring message kinds
  localparam bit [3:0] KIND_READ = 4'd1;
  localparam bit [3:0] KIND_WRITE = 4'd2;
  localparam bit [3:0] KIND_READ_OK = 4'd8;
  localparam bit [3:0] KIND_WRITE_OK = 4'd9;
  localparam bit [3:0] KIND_RETRY = 4'd10;
  localparam bit [3:0] KIND_ERROR = 4'd11;
  localparam bit [3:0] KIND_LOST = 4'd0;

  // stream register offsets
  localparam bit [15:0] REG_CTRL = 16'h00;
  localparam bit [15:0] REG_LINE_PIXELS = 16'h04;
  localparam bit [15:0] REG_FRAME_LINES = 16'h08;
  localparam bit [15:0] REG_PAYLOAD_PGROUPS = 16'h0C;
  localparam bit [15:0] REG_PT = 16'h10;
  localparam bit [15:0] REG_SSRC = 16'h14;
  localparam bit [15:0] REG_TIMESTAMP = 16'h18;
  localparam bit [15:0] REG_TS_STEP = 16'h1C;
  localparam bit [15:0] REG_SEQ = 16'h20;
  localparam bit [15:0] REG_RING = 16'h24;
  localparam bit [15:0] REG_PACKETS = 16'h28;
  localparam bit [15:0] REG_DROPPED = 16'h2C;
  localparam bit [15:0] REG_LINE_ERRORS = 16'h30;
  localparam bit [15:0] REG_FRAME_CUTS = 16'h34;
  localparam bit [15:0] REG_STATUS = 16'h38;
  localparam bit [15:0] REG_ID = 16'h200;
  localparam bit [15:0] REG_CONFIG = 16'h204;

  // request states
  localparam int REQ_FREE = 0;
  localparam int REQ_QUEUED = 1;
  localparam int REQ_SENT = 2;
  localparam int REQ_DONE = 3;
  localparam int REQ_LOST = 4;

  // ring slot types
  localparam int SLOT_NONE = 0;
  localparam int SLOT_FORWARD = 1;
  localparam int SLOT_HEADER = 2;
  localparam int SLOT_DATA = 3;
  localparam int SLOT_IGNORED = 4;

  // raster faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_SKIP_LINE = 1;
  localparam int FAULT_SHORT_LINE = 2;
  localparam int FAULT_LONG_LINE = 3;
  localparam int FAULT_NEW_FRAME = 4;
  localparam int FAULT_MID_LINE_START = 5;

  // m_packet_tready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // raster DMA orders
  localparam int ORDER_LINES = 0;
  localparam int ORDER_TURN = 1;
  localparam int ORDER_RANDOM = 2;

  // DUT ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] s_raster_tdata = '0;
  logic [31:0]  s_raster_tkeep = '0;
  logic [4:0]   s_raster_tuser = '0;
  logic         s_raster_tlast = 1'b0;
  logic         s_raster_tvalid = 1'b0;
  logic         s_raster_tready;
  logic [255:0] m_packet_tdata;
  logic [31:0]  m_packet_tkeep;
  logic [3:0]   m_packet_tuser;
  logic         m_packet_tlast;
  logic         m_packet_tvalid;
  logic         m_packet_tready = 1'b0;
  logic [511:0] fbus_n_data = '0;
  logic [31:0]  fbus_n_ctrl = '0;
  logic [511:0] fbus_s_data;
  logic [31:0]  fbus_s_ctrl;
  logic         ring_i_valid = 1'b0;
  logic [31:0]  ring_i_data = '0;
  logic [7:0]   ring_node_id = NODE_ID;
  logic         ring_o_valid;
  logic [31:0]  ring_o_data;
  logic [15:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_out;

  // NUM_BANKS is not passed to the dut, because sign-off runs the bench on the design as it stands.
  // A build at another bank count sets both, and the CONFIG check holds them equal.
  pktz dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fab_clk        (fab_clk),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_raster_tdata (s_raster_tdata),
    .s_raster_tkeep (s_raster_tkeep),
    .s_raster_tuser (s_raster_tuser),
    .s_raster_tlast (s_raster_tlast),
    .s_raster_tvalid(s_raster_tvalid),
    .s_raster_tready(s_raster_tready),
    .m_packet_tdata (m_packet_tdata),
    .m_packet_tkeep (m_packet_tkeep),
    .m_packet_tuser (m_packet_tuser),
    .m_packet_tlast (m_packet_tlast),
    .m_packet_tvalid(m_packet_tvalid),
    .m_packet_tready(m_packet_tready),
    .fbus_n_data    (fbus_n_data),
    .fbus_n_ctrl    (fbus_n_ctrl),
    .fbus_s_data    (fbus_s_data),
    .fbus_s_ctrl    (fbus_s_ctrl),
    .ring_i_valid   (ring_i_valid),
    .ring_i_data    (ring_i_data),
    .ring_node_id   (ring_node_id),
    .ring_o_valid   (ring_o_valid),
    .ring_o_data    (ring_o_data),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_out       (scan_out)
  );

  // run state
  string test_name = "workload";
  bit trace = 1'b0;
  int seed = 1;
  int error_count = 0;
  real core_period = 0.941;
  longint core_cycle = 0;
  longint fab_cycle = 0;
  longint ring_cycle = 0;
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // report and stop
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL stopped after %0d failures", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%10.1f ns  %s", $realtime, message);
  endfunction

  // Draw from a private xorshift generator so that a run repeats even where the simulator reseeds $urandom.
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // look up pixel groups
  function automatic int pg_octets(int format);
    case (format)
      0: return 5;
      1: return 6;
      2: return 15;
      default: return 9;
    endcase
  endfunction

  function automatic int pg_pixels(int format);
    return (format == 2) ? 4 : 2;
  endfunction

  // drive clocks
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.941;
    end
    high = $floor(core_period * 500.0) / 1000.0;
    #0.213;
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(core_period - high);
    end
  end

  initial begin
    #0.377;
    forever begin
      fab_clk = 1'b1;
      #0.625;
      fab_clk = 1'b0;
      #0.625;
    end
  end

  initial begin
    #2.903;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // stream settings and reference packetizer

  int        cfg_format [NUM_STREAMS] = '{default: 0};
  int        cfg_line_pixels [NUM_STREAMS] = '{default: 0};
  int        cfg_frame_lines [NUM_STREAMS] = '{default: 0};
  int        cfg_payload_pgroups [NUM_STREAMS] = '{default: 0};
  int        cfg_pt [NUM_STREAMS] = '{default: 0};
  bit [31:0] cfg_ssrc [NUM_STREAMS] = '{default: 0};
  bit [31:0] cfg_ts_step [NUM_STREAMS] = '{default: 0};

  function automatic int line_octets_of(int s);
    return cfg_line_pixels[s] / pg_pixels(cfg_format[s]) * pg_octets(cfg_format[s]);
  endfunction

  function automatic int line_beats_of(int s);
    return (line_octets_of(s) + 31) / 32;
  endfunction

  function automatic int payload_octets_of(int s);
    return cfg_payload_pgroups[s] * pg_octets(cfg_format[s]);
  endfunction

  class expected_packet;
    byte unsigned octets[$];
    int header_octets;
    bit [31:0] seq;
    bit [31:0] timestamp;
    bit marker;
  endclass

  expected_packet expected [NUM_STREAMS][$];

  bit           model_frozen = 1'b0;
  bit           ref_enabled [NUM_STREAMS] = '{default: 0};
  bit           ref_unsure [NUM_STREAMS] = '{default: 0};
  bit           ref_synced [NUM_STREAMS] = '{default: 0};
  bit           ref_frame_open [NUM_STREAMS] = '{default: 0};
  int           ref_row [NUM_STREAMS] = '{default: 0};
  int           ref_beat [NUM_STREAMS] = '{default: 0};
  int           ref_frame_beats [NUM_STREAMS] = '{default: 0};
  int           ref_packet_start [NUM_STREAMS] = '{default: 0};
  int           ref_data_base [NUM_STREAMS] = '{default: 0};
  byte unsigned ref_data [NUM_STREAMS][$];
  bit [31:0]    ref_seq [NUM_STREAMS] = '{default: 0};
  bit [33:0]    ref_ts [NUM_STREAMS] = '{default: 0};
  int           ref_dropped [NUM_STREAMS] = '{default: 0};
  int           ref_dropped_unsure [NUM_STREAMS] = '{default: 0};
  int           ref_line_errors [NUM_STREAMS] = '{default: 0};
  int           ref_cuts [NUM_STREAMS] = '{default: 0};
  int           ref_frames_sent [NUM_STREAMS] = '{default: 0};

  // clear frame state
  function automatic void model_new_frame(int s);
    ref_row[s] = 0;
    ref_beat[s] = 0;
    ref_frame_beats[s] = 0;
    ref_packet_start[s] = 0;
    ref_data_base[s] = 0;
    ref_data[s].delete();
  endfunction

  // enable stream
  function automatic void model_enable(int s);
    ref_enabled[s] = 1'b1;
    ref_unsure[s] = 1'b0;
    ref_synced[s] = 1'b0;
    ref_frame_open[s] = 1'b0;
    model_new_frame(s);
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      ref_enabled[s] = 1'b0;
      ref_unsure[s] = 1'b0;
      ref_synced[s] = 1'b0;
      ref_frame_open[s] = 1'b0;
      ref_dropped[s] = 0;
      ref_dropped_unsure[s] = 0;
      ref_line_errors[s] = 0;
      ref_cuts[s] = 0;
      ref_seq[s] = '0;
      ref_ts[s] = '0;
      model_new_frame(s);
      expected[s].delete();
    end
  endfunction

  // build one packet
  function automatic void model_packet(int s, int start, int stop, int frame_octets);
    expected_packet packet;
    int line_octets;
    int row;
    int offset_pixels;
    int line_end;
    bit two_srd;
    int length1;
    int length2;
    bit marker;
    bit [31:0] ts;
    bit [31:0] seq;
    bit [15:0] field;

    line_octets = line_octets_of(s);
    row = start / line_octets;
    offset_pixels = (start % line_octets) / pg_octets(cfg_format[s]) * pg_pixels(cfg_format[s]);
    line_end = (row + 1) * line_octets;
    two_srd = stop > line_end;
    length1 = (two_srd ? line_end : stop) - start;
    length2 = two_srd ? stop - line_end : 0;
    marker = stop == frame_octets;
    ts = ref_ts[s][33:2];
    seq = ref_seq[s];

    packet = new();
    packet.seq = seq;
    packet.timestamp = ts;
    packet.marker = marker;
    packet.header_octets = two_srd ? 26 : 20;

    // RTP header
    packet.octets.push_back(8'h80);
    packet.octets.push_back({marker, 7'(cfg_pt[s])});
    packet.octets.push_back(seq[15:8]);
    packet.octets.push_back(seq[7:0]);
    packet.octets.push_back(ts[31:24]);
    packet.octets.push_back(ts[23:16]);
    packet.octets.push_back(ts[15:8]);
    packet.octets.push_back(ts[7:0]);
    packet.octets.push_back(cfg_ssrc[s][31:24]);
    packet.octets.push_back(cfg_ssrc[s][23:16]);
    packet.octets.push_back(cfg_ssrc[s][15:8]);
    packet.octets.push_back(cfg_ssrc[s][7:0]);

    // extended sequence number
    packet.octets.push_back(seq[31:24]);
    packet.octets.push_back(seq[23:16]);

    // sample row data headers
    field = 16'(length1);
    packet.octets.push_back(field[15:8]);
    packet.octets.push_back(field[7:0]);
    field = {1'b0, 15'(row)};
    packet.octets.push_back(field[15:8]);
    packet.octets.push_back(field[7:0]);
    field = {two_srd, 15'(offset_pixels)};
    packet.octets.push_back(field[15:8]);
    packet.octets.push_back(field[7:0]);
    if (two_srd) begin
      field = 16'(length2);
      packet.octets.push_back(field[15:8]);
      packet.octets.push_back(field[7:0]);
      field = {1'b0, 15'(row + 1)};
      packet.octets.push_back(field[15:8]);
      packet.octets.push_back(field[7:0]);
      packet.octets.push_back(8'h00);
      packet.octets.push_back(8'h00);
    end

    // payload
    for (int i = start; i < stop; i++) begin
      packet.octets.push_back(ref_data[s][i - ref_data_base[s]]);
    end

    expected[s].push_back(packet);
    ref_seq[s] = ref_seq[s] + 1;
    if (marker) begin
      ref_ts[s] = ref_ts[s] + 34'(cfg_ts_step[s]);
      ref_frames_sent[s]++;
    end
  endfunction

  // emit complete packets
  function automatic void model_emit(int s);
    int line_octets;
    int line_beats;
    int frame_octets;
    int start;
    int stop;
    int needed_beat;

    line_octets = line_octets_of(s);
    line_beats = line_beats_of(s);
    frame_octets = cfg_frame_lines[s] * line_octets;
    while (1) begin
      start = ref_packet_start[s];
      if (start >= frame_octets) begin
        break;
      end
      stop = start + payload_octets_of(s);
      if (stop > frame_octets) begin
        stop = frame_octets;
      end
      needed_beat = ((stop - 1) / line_octets) * line_beats + ((stop - 1) % line_octets) / 32;
      if (needed_beat >= ref_frame_beats[s]) begin
        break;
      end
      model_packet(s, start, stop, frame_octets);
      ref_packet_start[s] = stop;
      while (ref_data_base[s] < stop) begin
        void'(ref_data[s].pop_front());
        ref_data_base[s]++;
      end
    end
  endfunction

  // judge one raster beat
  function automatic void model_beat(int s, bit [4:0] user, bit last, logic [255:0] data);
    bit frame_start;
    bit bad;
    int count;

    if (model_frozen) begin
      return;
    end
    if (!ref_enabled[s]) begin
      ref_dropped[s]++;
      return;
    end

    frame_start = user[4] & user[3];
    if (frame_start) begin
      if (ref_frame_open[s]) begin
        ref_cuts[s]++;
        ref_ts[s] = ref_ts[s] + 34'(cfg_ts_step[s]);
      end
      ref_synced[s] = 1'b1;
      ref_frame_open[s] = 1'b1;
      model_new_frame(s);
    end else if (!ref_synced[s]) begin
      ref_dropped[s]++;
      return;
    end else if (ref_row[s] >= cfg_frame_lines[s]) begin
      ref_dropped[s]++;
      ref_line_errors[s]++;
      ref_synced[s] = 1'b0;
      return;
    end else begin
      bad = (ref_beat[s] == 0) ? !user[3] : user[3];
      if (last != (ref_beat[s] == line_beats_of(s) - 1)) begin
        bad = 1'b1;
      end
      if (bad) begin
        ref_dropped[s]++;
        ref_line_errors[s]++;
        ref_synced[s] = 1'b0;
        return;
      end
    end

    // Count a beat taken while ENABLE falls as possibly dropped, because the design may judge it either way.
    if (ref_unsure[s]) begin
      ref_dropped_unsure[s]++;
    end

    // write line octets
    count = line_octets_of(s) - ref_beat[s] * 32;
    if (count > 32) begin
      count = 32;
    end
    for (int i = 0; i < count; i++) begin
      ref_data[s].push_back(data[8 * i +: 8]);
    end
    ref_frame_beats[s]++;
    ref_beat[s]++;
    if (ref_beat[s] == line_beats_of(s)) begin
      ref_beat[s] = 0;
      ref_row[s]++;
      if (ref_row[s] == cfg_frame_lines[s]) begin
        ref_frame_open[s] = 1'b0;
      end
    end
    model_emit(s);
  endfunction

  // raster DMA model

  bit        dma_hold = 1'b0;
  int        dma_gap_pct = 0;
  int        dma_current = -1;
  int        dma_order = ORDER_LINES;
  bit        dma_in_line [NUM_STREAMS] = '{default: 0};
  int        dma_next_stream = 0;
  int        dma_inject_stream = -1;
  int        dma_lines [NUM_STREAMS] = '{default: 0};
  int        dma_line_octets [NUM_STREAMS] = '{default: 32};
  int        dma_frame_lines [NUM_STREAMS] = '{default: 1};
  int        dma_row [NUM_STREAMS] = '{default: 0};
  int        dma_beat [NUM_STREAMS] = '{default: 0};
  int        dma_length [NUM_STREAMS] = '{default: 1};
  int        dma_fault [NUM_STREAMS] = '{default: 0};
  bit        dma_mid_line_start [NUM_STREAMS] = '{default: 0};
  bit        dma_offer_injected = 1'b0;
  longint    raster_accepted [NUM_STREAMS] = '{default: 0};
  longint    raster_octets = 0;
  longint    last_accept_cycle = 0;

  // start next line
  function automatic void dma_start_line(int s);
    int line_beats;

    line_beats = (dma_line_octets[s] + 31) / 32;
    dma_length[s] = line_beats;
    dma_mid_line_start[s] = 1'b0;
    case (dma_fault[s])
      FAULT_SKIP_LINE: begin
        dma_row[s] = (dma_row[s] + 1) % dma_frame_lines[s];
      end
      FAULT_SHORT_LINE: begin
        dma_length[s] = (line_beats > 1) ? line_beats - 1 : 1;
      end
      FAULT_LONG_LINE: begin
        dma_length[s] = line_beats + 1;
      end
      FAULT_NEW_FRAME: begin
        dma_row[s] = 0;
      end
      FAULT_MID_LINE_START: begin
        dma_mid_line_start[s] = line_beats > 2;
      end
      default: begin
      end
    endcase
    dma_fault[s] = FAULT_NONE;
    dma_beat[s] = 0;
  endfunction

  // pick stream
  function automatic int dma_pick_stream();
    int s;
    int first;
    first = (dma_order == ORDER_RANDOM) ? random_below(NUM_STREAMS) : dma_next_stream;
    for (int i = 0; i < NUM_STREAMS; i++) begin
      s = (first + i) % NUM_STREAMS;
      if (dma_lines[s] != 0 || dma_in_line[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  function automatic bit [31:0] keep_mask(int octets);
    return (octets >= 32) ? 32'hFFFF_FFFF : (32'h1 << octets) - 1;
  endfunction

  // offer next beat
  function automatic void dma_offer();
    int s;
    int beat;
    int remaining;
    logic [255:0] data;
    bit [4:0] user;

    if (dma_inject_stream >= 0) begin
      s = dma_inject_stream;
      for (int i = 0; i < 8; i++) begin
        data[32 * i +: 32] = random32();
      end
      s_raster_tdata <= data;
      s_raster_tkeep <= '1;
      s_raster_tuser <= {2'b01, 3'(s)};
      s_raster_tlast <= 1'b1;
      s_raster_tvalid <= 1'b1;
      dma_offer_injected = 1'b1;
      dma_inject_stream = -1;
      return;
    end
    dma_offer_injected = 1'b0;

    if (dma_hold || (dma_gap_pct > 0 && random_below(100) < dma_gap_pct)) begin
      s_raster_tvalid <= 1'b0;
      return;
    end
    if (dma_current < 0) begin
      dma_current = dma_pick_stream();
      if (dma_current < 0) begin
        s_raster_tvalid <= 1'b0;
        return;
      end
      if (!dma_in_line[dma_current]) begin
        dma_start_line(dma_current);
        dma_in_line[dma_current] = 1'b1;
      end
    end

    s = dma_current;
    beat = dma_beat[s];
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = random32();
    end
    user[2:0] = 3'(s);
    user[3] = (beat == 0) || (dma_mid_line_start[s] && beat == 1);
    user[4] = (beat == 0) && (dma_row[s] == 0);
    remaining = dma_line_octets[s] - beat * 32;
    s_raster_tdata <= data;
    s_raster_tkeep <= (beat == dma_length[s] - 1) ? keep_mask(remaining) : '1;
    s_raster_tuser <= user;
    s_raster_tlast <= beat == dma_length[s] - 1;
    s_raster_tvalid <= 1'b1;
  endfunction

  // advance after transfer
  function automatic void dma_accepted();
    int s;
    if (dma_offer_injected) begin
      dma_offer_injected = 1'b0;
      return;
    end
    s = dma_current;
    if (s < 0) begin
      return;
    end
    dma_beat[s]++;
    if (dma_beat[s] == dma_length[s]) begin
      dma_row[s] = (dma_row[s] + 1) % dma_frame_lines[s];
      if (dma_lines[s] > 0) begin
        dma_lines[s]--;
      end
      dma_in_line[s] = 1'b0;
      dma_current = -1;
      dma_next_stream = (s + 1) % NUM_STREAMS;
    end else if (dma_order != ORDER_LINES) begin
      dma_current = -1;
      dma_next_stream = (s + 1) % NUM_STREAMS;
    end
  endfunction

  // drop lines in progress
  function automatic void dma_abandon();
    dma_current = -1;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      dma_beat[s] = 0;
      dma_in_line[s] = 1'b0;
    end
  endfunction

  function automatic bit dma_idle();
    if (s_raster_tvalid || dma_current >= 0) begin
      return 1'b0;
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (dma_lines[s] != 0 || dma_in_line[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // raster and packet ports

  int        core_low_edges = 0;
  longint    core_rise_cycle = 0;
  bit        packet_cut_allowed = 1'b0;
  int        ready_mode = READY_HIGH;
  int        ready_pct = 100;
  int        ready_stall = 0;
  int        ready_long_pct = 0;

  bit              out_in_packet = 1'b0;
  bit              out_bad = 1'b0;
  int              out_stream = 0;
  int              out_beat = 0;
  longint          out_first_cycle = 0;
  longint          out_last_cycle = 0;
  expected_packet  out_expected;
  longint          out_packets [NUM_STREAMS] = '{default: 0};
  longint          out_packets_total = 0;
  longint          out_payload_octets = 0;
  longint          out_beats_total = 0;

  bit              hold_valid = 1'b0;
  logic [255:0]    hold_data = '0;
  logic [31:0]     hold_keep = '0;
  logic [3:0]      hold_user = '0;
  logic            hold_last = 1'b0;

  // workload window
  bit              window_open = 1'b0;
  longint          window_cycles = 0;
  longint          window_beats = 0;
  longint          window_raster_octets = 0;
  longint          window_payload_octets = 0;
  int              window_packet_cycles = 0;
  int              window_packets = 0;
  real             worst_beat_rate = 100.0;
  int              worst_packet_cycles = 0;

  // packet gaps
  bit              gap_measure = 1'b0;
  int              gap_payload = 1200;
  int              gaps [$];
  int              last_payload = 0;

  function automatic string field_name(int index, int header_octets);
    if (index == 0) return "RTP version octet";
    if (index == 1) return "marker and payload type";
    if (index < 4) return "sequence number";
    if (index < 8) return "timestamp";
    if (index < 12) return "SSRC";
    if (index < 14) return "extended sequence number";
    if (index < 16) return "SRD 1 length";
    if (index < 18) return "SRD 1 row";
    if (index < 20) return "SRD 1 continuation and offset";
    if (index < header_octets) return "SRD 2 header";
    return $sformatf("payload octet %0d", index - header_octets);
  endfunction

  // Take 1,197-octet payloads at 4:4:4 12-bit in place of 1,200, because nine does not divide 1,200.
  function automatic bit full_payload(int s, int octets);
    return octets == 1200 || (octets == 1197 && cfg_format[s] == 3);
  endfunction

  // open packet
  function automatic void packet_begin(int s);
    out_in_packet = 1'b1;
    out_bad = 1'b0;
    out_stream = s;
    out_beat = 0;
    out_first_cycle = core_cycle;
    if (expected[s].size() == 0) begin
      fail($sformatf("stream %0d: packet with sequence number 0x%04x arrived, none expected",
                     s, {m_packet_tdata[23:16], m_packet_tdata[31:24]}));
      out_expected = null;
      out_bad = 1'b1;
    end else begin
      out_expected = expected[s].pop_front();
    end
    if (gap_measure && last_payload == gap_payload && out_expected != null
        && out_expected.octets.size() - out_expected.header_octets == gap_payload) begin
      gaps.push_back(int'(core_cycle - out_last_cycle - 1));
    end
  endfunction

  // check packet beat
  function automatic void packet_beat();
    int s;
    int total;
    int beats;
    bit last_expected;
    bit [31:0] keep;
    int index;

    s = int'(m_packet_tuser[2:0]);
    out_beats_total++;
    if (trace) begin
      note($sformatf("packet beat: stream %0d first %0b last %0b keep 0x%08x", s, m_packet_tuser[3], m_packet_tlast, m_packet_tkeep));
    end
    if (out_in_packet && m_packet_tuser[3]) begin
      if (!packet_cut_allowed) begin
        fail($sformatf("stream %0d: first-beat flag on beat %0d of a packet", out_stream, out_beat));
      end
      out_in_packet = 1'b0;
    end
    if (!out_in_packet) begin
      if (!m_packet_tuser[3]) begin
        fail($sformatf("stream %0d: first beat of a packet without m_packet_tuser[3]", s));
      end
      if (core_rst_n) begin
        packet_cut_allowed = 1'b0;
      end
      packet_begin(s);
    end else if (s != out_stream) begin
      fail($sformatf("stream changed from %0d to %0d inside a packet", out_stream, s));
      out_bad = 1'b1;
    end

    if (!out_bad) begin
      total = out_expected.octets.size();
      beats = (total + 31) / 32;
      last_expected = out_beat == beats - 1;
      keep = last_expected ? keep_mask(total - 32 * out_beat) : '1;
      if (m_packet_tkeep != keep) begin
        fail($sformatf("stream %0d seq 0x%08x beat %0d: tkeep 0x%08x, expected 0x%08x",
                       s, out_expected.seq, out_beat, m_packet_tkeep, keep));
        out_bad = 1'b1;
      end else if (m_packet_tlast != last_expected) begin
        fail($sformatf("stream %0d seq 0x%08x beat %0d: tlast %0b, expected %0b (packet of %0d octets)",
                       s, out_expected.seq, out_beat, m_packet_tlast, last_expected, total));
        out_bad = 1'b1;
      end else begin
        for (int i = 0; i < 32; i++) begin
          index = 32 * out_beat + i;
          if (index < total && m_packet_tdata[8 * i +: 8] != out_expected.octets[index]) begin
            fail($sformatf("stream %0d seq 0x%08x beat %0d octet %0d (%s): got 0x%02x, expected 0x%02x",
                           s, out_expected.seq, out_beat, index,
                           field_name(index, out_expected.header_octets),
                           m_packet_tdata[8 * i +: 8], out_expected.octets[index]));
            out_bad = 1'b1;
            break;
          end
        end
      end
    end
    out_beat++;

    if (m_packet_tlast) begin
      out_in_packet = 1'b0;
      out_last_cycle = core_cycle;
      out_packets[s]++;
      out_packets_total++;
      last_payload = 0;
      if (out_expected != null && !out_bad) begin
        last_payload = out_expected.octets.size() - out_expected.header_octets;
        out_payload_octets += longint'(last_payload);
        if (window_open) begin
          window_payload_octets += longint'(last_payload);
          if (out_first_cycle >= core_cycle - window_cycles + 1 && full_payload(s, last_payload)) begin
            window_packets++;
            if (int'(core_cycle - out_first_cycle + 1) > window_packet_cycles) begin
              window_packet_cycles = int'(core_cycle - out_first_cycle + 1);
            end
          end
        end
      end
    end
  endfunction

  // sample streaming ports
  always @(posedge core_clk) begin
    bit accepted;

    core_cycle++;
    if (!core_rst_n) begin
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end

    // check ports in reset
    if (core_low_edges >= 4) begin
      if (s_raster_tready) begin
        fail("s_raster_tready high during core reset");
      end
      if (m_packet_tvalid) begin
        fail("m_packet_tvalid high during core reset");
      end
    end

    // take raster beat
    accepted = s_raster_tvalid && s_raster_tready;
    if (accepted) begin
      raster_accepted[s_raster_tuser[2:0]]++;
      raster_octets += $countones(s_raster_tkeep);
      if (window_open) begin
        window_raster_octets += $countones(s_raster_tkeep);
      end
      last_accept_cycle = core_cycle;
      if (!dma_offer_injected) begin
        model_beat(int'(s_raster_tuser[2:0]), s_raster_tuser, s_raster_tlast, s_raster_tdata);
      end else if (!model_frozen) begin
        ref_dropped[s_raster_tuser[2:0]]++;
      end
      dma_accepted();
    end
    if (!s_raster_tvalid || accepted) begin
      dma_offer();
    end

    // check beat held under stall
    if (hold_valid && core_low_edges == 0 && core_cycle > core_rise_cycle + 4) begin
      if (!m_packet_tvalid) begin
        fail("m_packet_tvalid fell before the beat was taken");
      end else if (m_packet_tdata != hold_data || m_packet_tkeep != hold_keep
                   || m_packet_tuser != hold_user || m_packet_tlast != hold_last) begin
        fail("m_packet_ beat changed while m_packet_tready was low");
      end
    end
    hold_valid = m_packet_tvalid && !m_packet_tready;
    hold_data = m_packet_tdata;
    hold_keep = m_packet_tkeep;
    hold_user = m_packet_tuser;
    hold_last = m_packet_tlast;

    if (window_open) begin
      window_cycles++;
      if (m_packet_tvalid && m_packet_tready) begin
        window_beats++;
      end
    end
    if (m_packet_tvalid && m_packet_tready && core_low_edges < 3 && core_cycle > 2) begin
      packet_beat();
    end

    // drive m_packet_tready
    case (ready_mode)
      READY_HIGH: begin
        m_packet_tready <= 1'b1;
      end
      READY_LOW: begin
        m_packet_tready <= 1'b0;
      end
      default: begin
        if (ready_stall > 0) begin
          ready_stall--;
          m_packet_tready <= 1'b0;
        end else if (random_below(1000) < ready_long_pct * 10) begin
          ready_stall = random_range(20, 300);
          m_packet_tready <= 1'b0;
        end else begin
          m_packet_tready <= random_below(100) < ready_pct;
        end
      end
    endcase
  end

  // through-bus

  bit           fbus_idle = 1'b0;
  logic [543:0] fbus_history [4];
  longint       fbus_words = 0;

  always @(posedge fab_clk) begin
    logic [511:0] data;
    logic [543:0] seen;
    logic [543:0] sent;

    fab_cycle++;

    // compare word of two cycles ago
    seen = {fbus_s_ctrl, fbus_s_data};
    sent = fbus_history[2'(fab_cycle - 2)];
    if (fab_cycle >= 3 && seen != sent) begin
      for (int i = 0; i < 17; i++) begin
        if (seen[32 * i +: 32] != sent[32 * i +: 32]) begin
          fail($sformatf("through-bus word %0d, %s %0d: got 0x%08x, expected 0x%08x",
                         fab_cycle - 2, (i == 16) ? "ctrl" : "data lane", (i == 16) ? 0 : i,
                         seen[32 * i +: 32], sent[32 * i +: 32]));
          break;
        end
      end
    end else if (fab_cycle >= 3) begin
      fbus_words++;
    end
    fbus_history[2'(fab_cycle)] = {fbus_n_ctrl, fbus_n_data};

    // drive next word
    for (int i = 0; i < 16; i++) begin
      data[32 * i +: 32] = random32();
    end
    fbus_n_data <= data;
    fbus_n_ctrl <= fbus_idle ? 32'h0 : random32();
  end

  // register ring master

  int        req_state [16] = '{default: 0};
  bit        req_write [16] = '{default: 0};
  bit [15:0] req_addr [16] = '{default: 0};
  bit [31:0] req_wdata [16] = '{default: 0};
  bit [3:0]  req_answer [16] = '{default: 0};
  bit [31:0] req_rdata [16] = '{default: 0};
  bit        req_in_place [16] = '{default: 0};
  longint    req_header_edge [16] = '{default: 0};
  longint    req_answer_edge [16] = '{default: 0};
  int        req_retries [16] = '{default: 0};
  int        send_queue [$];
  bit [63:0] foreign_queue [$];
  int        foreign_pct = 0;
  int        ring_burst = 1;
  int        ring_gap_extra = 2;
  int        ring_gap = 0;
  int        ring_burst_count = 0;
  int        ring_high_edges = 0;
  int        ring_low_edges = 0;
  longint    ring_retries = 0;
  longint    ring_answers = 0;
  longint    ring_forwarded = 0;

  int        slot_type [8] = '{default: 0};
  bit [31:0] slot_word [8] = '{default: 0};
  int        slot_tag [8] = '{default: 0};
  int        drive_type = SLOT_NONE;
  int        drive_tag = 0;
  bit        drive_data_next = 1'b0;
  bit [31:0] drive_data_word = '0;
  int        drive_data_type = SLOT_NONE;
  bit        response_open = 1'b0;
  bit        response_usable = 1'b0;
  bit [31:0] response_header = '0;

  function automatic string kind_name(bit [3:0] kind);
    case (kind)
      KIND_READ: return "READ";
      KIND_WRITE: return "WRITE";
      KIND_READ_OK: return "READ_OK";
      KIND_WRITE_OK: return "WRITE_OK";
      KIND_RETRY: return "RETRY";
      KIND_ERROR: return "ERROR";
      KIND_LOST: return "no answer";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  // make foreign message
  function automatic bit [63:0] foreign_message();
    bit [7:0] node;
    bit [3:0] kind;
    bit [3:0] kinds [6] = '{KIND_READ, KIND_WRITE, KIND_READ_OK, KIND_WRITE_OK, KIND_RETRY, KIND_ERROR};
    node = 8'(random32());
    if (node == NODE_ID) begin
      node = node ^ 8'h81;
    end
    kind = kinds[random_below(6)];
    if (random_below(8) == 0) begin
      node = NODE_ID;
      kind = (random_below(2) == 0) ? 4'(random_range(3, 7)) : 4'(random_range(8, 15));
    end
    return {node, kind, random32()[19:0], random32()};
  endfunction

  // check answer header
  function automatic void ring_answer_header(bit [31:0] word, int slot);
    bit [3:0] kind;
    int tag;

    kind = word[23:20];
    tag = int'(word[19:16]);
    response_open = 1'b1;
    response_usable = 1'b0;
    response_header = word;
    if (word[31:24] != NODE_ID) begin
      fail($sformatf("ring word 0x%08x is neither a forwarded word nor an answer of node 0x%02x", word, NODE_ID));
    end else if (kind < KIND_READ_OK || kind > KIND_ERROR) begin
      fail($sformatf("ring answer 0x%08x has kind %0d", word, kind));
    end else if (req_state[tag] != REQ_SENT) begin
      fail($sformatf("ring answer %s with tag %0d, which has no request waiting", kind_name(kind), tag));
    end else if (word[15:0] != req_addr[tag]) begin
      fail($sformatf("ring answer with tag %0d has address 0x%04x, request had 0x%04x", tag, word[15:0], req_addr[tag]));
    end else if ((kind == KIND_READ_OK && req_write[tag]) || (kind == KIND_WRITE_OK && !req_write[tag])) begin
      fail($sformatf("ring answer %s to a %s of 0x%04x", kind_name(kind), req_write[tag] ? "write" : "read", req_addr[tag]));
    end else begin
      req_in_place[tag] = slot_type[slot] == SLOT_HEADER && slot_tag[slot] == tag;
      req_answer_edge[tag] = ring_cycle;
      if (kind == KIND_RETRY && !req_in_place[tag]) begin
        fail($sformatf("RETRY for tag %0d not in the request's own slots", tag));
      end
      response_usable = 1'b1;
    end
  endfunction

  // check answer data
  function automatic void ring_answer_data(bit [31:0] word);
    bit [3:0] kind;
    int tag;

    response_open = 1'b0;
    if (!response_usable) begin
      return;
    end
    kind = response_header[23:20];
    tag = int'(response_header[19:16]);
    if (kind != KIND_READ_OK && word != 0) begin
      fail($sformatf("data word of a %s answer is 0x%08x, not zero", kind_name(kind), word));
    end
    if (kind == KIND_RETRY) begin
      req_retries[tag]++;
      ring_retries++;
      req_state[tag] = REQ_QUEUED;
      send_queue.push_back(tag);
    end else begin
      req_answer[tag] = kind;
      req_rdata[tag] = word;
      req_state[tag] = REQ_DONE;
      ring_answers++;
    end
  endfunction

  // check ring output
  function automatic void ring_check_output();
    int slot;

    if (ring_low_edges >= 4) begin
      if (ring_o_valid) begin
        fail("ring_o_valid high during ring reset");
      end
      return;
    end
    if (ring_low_edges == 3) begin
      response_open = 1'b0;
      for (int tag = 0; tag < 16; tag++) begin
        if (req_state[tag] == REQ_SENT) begin
          req_state[tag] = REQ_LOST;
          req_answer[tag] = KIND_LOST;
        end
      end
      return;
    end
    if (ring_cycle < 3) begin
      return;
    end

    slot = int'((ring_cycle - 2) % 8);
    if (slot_type[slot] == SLOT_FORWARD) begin
      if (!ring_o_valid || ring_o_data != slot_word[slot]) begin
        fail($sformatf("forwarded ring word 0x%08x missing or changed (valid %0b, word 0x%08x)",
                       slot_word[slot], ring_o_valid, ring_o_data));
      end else begin
        ring_forwarded++;
      end
      if (response_open) begin
        fail("ring answer split by a forwarded word");
        response_open = 1'b0;
      end
      return;
    end
    if (slot_type[slot] == SLOT_IGNORED && ring_o_valid && ring_o_data == slot_word[slot]) begin
      return;
    end
    if (!ring_o_valid) begin
      if (response_open) begin
        fail("ring answer without its data word");
        response_open = 1'b0;
      end
      return;
    end
    if (!response_open) begin
      ring_answer_header(ring_o_data, slot);
    end else begin
      ring_answer_data(ring_o_data);
    end
  endfunction

  // drive ring input
  function automatic void ring_drive();
    int tag;
    bit [63:0] message;

    if (foreign_pct > 0 && ring_high_edges >= 3 && foreign_queue.size() < 2 && random_below(100) < foreign_pct) begin
      foreign_queue.push_back(foreign_message());
    end

    if (drive_data_next) begin
      ring_i_valid <= 1'b1;
      ring_i_data <= drive_data_word;
      drive_type = drive_data_type;
      drive_data_next = 1'b0;
      ring_burst_count++;
      if (ring_low_edges > 0) begin
        ring_burst_count = 0;
      end else if (ring_burst_count >= ring_burst) begin
        ring_burst_count = 0;
        ring_gap = 2 + random_below(ring_gap_extra + 1);
      end
      return;
    end

    ring_i_valid <= 1'b0;
    ring_i_data <= random32();
    drive_type = SLOT_NONE;
    if (ring_low_edges > 0) begin
      ring_gap = 0;
    end
    if (ring_gap > 0) begin
      ring_gap--;
      return;
    end
    if (ring_high_edges < 2) begin
      return;
    end

    if (send_queue.size() > 0 && (foreign_queue.size() == 0 || random_below(2) == 0)) begin
      tag = send_queue.pop_front();
      ring_i_valid <= 1'b1;
      ring_i_data <= {NODE_ID, req_write[tag] ? KIND_WRITE : KIND_READ, 4'(tag), req_addr[tag]};
      drive_type = SLOT_HEADER;
      drive_tag = tag;
      drive_data_next = 1'b1;
      drive_data_word = req_write[tag] ? req_wdata[tag] : random32();
      drive_data_type = SLOT_DATA;
      req_state[tag] = REQ_SENT;
      req_header_edge[tag] = ring_cycle + 1;
    end else if (foreign_queue.size() > 0) begin
      message = foreign_queue.pop_front();
      ring_i_valid <= 1'b1;
      ring_i_data <= message[63:32];
      drive_type = SLOT_FORWARD;
      drive_data_next = 1'b1;
      drive_data_word = message[31:0];
      drive_data_type = SLOT_FORWARD;
    end
  endfunction

  always @(posedge ring_clk) begin
    int slot;

    ring_cycle++;
    if (ring_rst_n) begin
      ring_high_edges++;
      ring_low_edges = 0;
    end else begin
      ring_low_edges++;
      ring_high_edges = 0;
    end

    // record sampled word
    slot = int'(ring_cycle % 8);
    slot_type[slot] = !ring_i_valid ? SLOT_NONE : (ring_high_edges >= 3) ? drive_type : SLOT_IGNORED;
    slot_word[slot] = ring_i_data;
    slot_tag[slot] = drive_tag;
    if (ring_low_edges == 1) begin
      foreign_queue.delete();
    end

    ring_check_output();

    // time out requests
    for (int tag = 0; tag < 16; tag++) begin
      if (req_state[tag] == REQ_SENT && ring_cycle - req_header_edge[tag] > 300) begin
        fail($sformatf("no answer to the %s of 0x%04x (tag %0d) after 300 ring cycles",
                       req_write[tag] ? "write" : "read", req_addr[tag], tag));
        req_state[tag] = REQ_LOST;
        req_answer[tag] = KIND_LOST;
      end
    end

    ring_drive();
  end

  // register access

  task automatic reg_post(input bit write, input bit [15:0] addr, input bit [31:0] data, output int tag);
    tag = -1;
    while (tag < 0) begin
      for (int i = 0; i < 16; i++) begin
        if (req_state[i] == REQ_FREE) begin
          tag = i;
          break;
        end
      end
      if (tag < 0) begin
        @(posedge ring_clk);
      end
    end
    req_write[tag] = write;
    req_addr[tag] = addr;
    req_wdata[tag] = data;
    req_retries[tag] = 0;
    req_in_place[tag] = 1'b0;
    req_state[tag] = REQ_QUEUED;
    send_queue.push_back(tag);
  endtask

  task automatic reg_wait(input int tag, output bit [3:0] kind, output bit [31:0] data);
    while (req_state[tag] != REQ_DONE && req_state[tag] != REQ_LOST) begin
      @(posedge ring_clk);
    end
    kind = req_answer[tag];
    data = req_rdata[tag];
    req_state[tag] = REQ_FREE;
  endtask

  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] data,
                            output bit [3:0] kind, output bit [31:0] rdata);
    int tag;
    reg_post(write, addr, data, tag);
    reg_wait(tag, kind, rdata);
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] expected_kind = KIND_WRITE_OK);
    bit [3:0] kind;
    bit [31:0] rdata;
    reg_access(1'b1, addr, data, kind, rdata);
    if (kind != expected_kind) begin
      fail($sformatf("write of 0x%08x to 0x%04x answered %s, expected %s",
                     data, addr, kind_name(kind), kind_name(expected_kind)));
    end
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    bit [3:0] kind;
    reg_access(1'b0, addr, 32'h0, kind, data);
    if (kind != KIND_READ_OK) begin
      fail($sformatf("read of 0x%04x answered %s", addr, kind_name(kind)));
    end
  endtask

  task automatic reg_check(input bit [15:0] addr, input bit [31:0] expected_data, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != expected_data) begin
      fail($sformatf("%s (0x%04x) reads 0x%08x, expected 0x%08x", what, addr, data, expected_data));
    end
  endtask

  function automatic bit [15:0] stream_reg(int s, bit [15:0] offset);
    return 16'(16'h40 * s) + offset;
  endfunction

  // stream control

  task automatic stream_configure(input int s, input int format, input int line_pixels, input int frame_lines,
                                  input int payload_pgroups, input int ring_base, input int ring_rows,
                                  input bit [31:0] seq, input bit [31:0] timestamp,
                                  input bit [31:0] ts_step = 32'd6006);
    int tags [$];
    int tag;
    bit [3:0] kind;
    bit [31:0] data;
    bit [31:0] values [10];
    bit [15:0] offsets [10] = '{REG_CTRL, REG_LINE_PIXELS, REG_FRAME_LINES, REG_PAYLOAD_PGROUPS, REG_PT,
                                REG_SSRC, REG_TIMESTAMP, REG_TS_STEP, REG_SEQ, REG_RING};

    while (dma_in_line[s] || dma_lines[s] != 0) begin
      @(posedge core_clk);
    end
    cfg_format[s] = format;
    cfg_line_pixels[s] = line_pixels;
    cfg_frame_lines[s] = frame_lines;
    cfg_payload_pgroups[s] = payload_pgroups;
    cfg_pt[s] = 96 + 3 * s;
    cfg_ssrc[s] = 32'h5EED_0000 ^ (32'h0101_0101 * (s + 1)) ^ random32();
    cfg_ts_step[s] = ts_step;

    values = '{32'(format) << 1, 32'(line_pixels), 32'(frame_lines), 32'(payload_pgroups), 32'(cfg_pt[s]),
               cfg_ssrc[s], timestamp, ts_step, seq, {15'h0, 9'(ring_rows), 8'(ring_base)}};
    for (int i = 0; i < 10; i++) begin
      reg_post(1'b1, stream_reg(s, offsets[i]), values[i], tag);
      tags.push_back(tag);
    end
    foreach (tags[i]) begin
      reg_wait(tags[i], kind, data);
      if (kind != KIND_WRITE_OK) begin
        fail($sformatf("stream %0d setup: write of 0x%08x to 0x%04x answered %s",
                       s, values[i], stream_reg(s, offsets[i]), kind_name(kind)));
      end
    end
    ref_seq[s] = seq;
    ref_ts[s] = {timestamp, 2'b00};

    dma_line_octets[s] = line_octets_of(s);
    dma_frame_lines[s] = frame_lines;
    dma_row[s] = 0;
    dma_beat[s] = 0;
  endtask

  task automatic stream_enable(input int s);
    bit [3:0] kind;
    bit [31:0] data;
    reg_access(1'b1, stream_reg(s, REG_CTRL), (32'(cfg_format[s]) << 1) | 32'h1, kind, data);
    if (kind != KIND_WRITE_OK) begin
      fail($sformatf("stream %0d enable answered %s", s, kind_name(kind)));
    end else begin
      model_enable(s);
    end
  endtask

  task automatic stream_disable(input int s);
    bit [3:0] kind;
    bit [31:0] data;
    // Allow four more drops because beats still waiting in the input stages are judged only when they leave.
    ref_unsure[s] = 1'b1;
    ref_dropped_unsure[s] += 4;
    reg_access(1'b1, stream_reg(s, REG_CTRL), 32'(cfg_format[s]) << 1, kind, data);
    if (kind != KIND_WRITE_OK) begin
      fail($sformatf("stream %0d disable answered %s", s, kind_name(kind)));
    end
    ref_unsure[s] = 1'b0;
    ref_enabled[s] = 1'b0;
  endtask

  // wait for idle stream
  task automatic stream_settle(input int s);
    bit [31:0] status;
    int polls;
    polls = 0;
    reg_read(stream_reg(s, REG_STATUS), status);
    while (status[0] && polls < 100) begin
      repeat (20) @(posedge core_clk);
      reg_read(stream_reg(s, REG_STATUS), status);
      polls++;
    end
    if (status[0]) begin
      fail($sformatf("stream %0d: STATUS.BUSY stays set after disable", s));
    end
    while (out_in_packet && out_stream == s) begin
      @(posedge core_clk);
    end
    expected[s].delete();
  endtask

  task automatic stream_send(input int s, input int lines);
    dma_lines[s] = lines;
  endtask

  // wait for all packets
  task automatic drain(input int limit_cycles, input string what);
    longint start;
    bit pending;
    start = core_cycle;
    while (1) begin
      pending = !dma_idle() || out_in_packet;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (expected[s].size() != 0) begin
          pending = 1'b1;
        end
      end
      if (!pending) begin
        break;
      end
      if (core_cycle - start > longint'(limit_cycles)) begin
        for (int s = 0; s < NUM_STREAMS; s++) begin
          if (expected[s].size() != 0) begin
            fail($sformatf("%s: stream %0d still owes %0d packets, the next with sequence number 0x%08x",
                           what, s, expected[s].size(), expected[s][0].seq));
          end
        end
        if (!dma_idle()) begin
          fail($sformatf("%s: raster port still blocked after %0d cycles", what, limit_cycles));
        end
        break;
      end
      @(posedge core_clk);
    end
    repeat (30) @(posedge core_clk);
  endtask

  // compare counters
  task automatic check_counters(input int s);
    bit [31:0] value;
    reg_read(stream_reg(s, REG_PACKETS), value);
    if (value != 32'(out_packets[s])) begin
      fail($sformatf("stream %0d PACKETS is %0d, %0d packets were sent", s, value, out_packets[s]));
    end
    reg_read(stream_reg(s, REG_DROPPED), value);
    if (value < 32'(ref_dropped[s]) || value > 32'(ref_dropped[s] + ref_dropped_unsure[s])) begin
      fail($sformatf("stream %0d DROPPED is %0d, expected %0d (up to %0d more)", s, value,
                     ref_dropped[s], ref_dropped_unsure[s]));
    end
    reg_read(stream_reg(s, REG_LINE_ERRORS), value);
    if (value != 32'(ref_line_errors[s])) begin
      fail($sformatf("stream %0d LINE_ERRORS is %0d, expected %0d", s, value, ref_line_errors[s]));
    end
    reg_read(stream_reg(s, REG_FRAME_CUTS), value);
    if (value != 32'(ref_cuts[s])) begin
      fail($sformatf("stream %0d FRAME_CUTS is %0d, expected %0d", s, value, ref_cuts[s]));
    end

    // expect an idle stream once drained
    reg_read(stream_reg(s, REG_STATUS), value);
    if (value[0]) begin
      fail($sformatf("stream %0d STATUS.BUSY set with no packet or raster beat in flight", s));
    end
  endtask

  task automatic check_all_counters();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      check_counters(s);
    end
    note($sformatf("counters of all streams checked, %0d packets sent in all", out_packets_total));
  endtask

  // resets

  task automatic core_reset_begin();
    model_frozen = 1'b1;
    packet_cut_allowed = 1'b1;
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    model_reset();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      out_packets[s] = 0;
    end
    core_rise_cycle = core_cycle;
    core_rst_n = 1'b1;
    model_frozen = 1'b0;
  endtask

  // pulse core reset
  task automatic core_reset_pulse(input int ring_periods);
    @(posedge core_clk);
    #(random_range(10, 990) * core_period / 1000.0);
    core_reset_begin();
    #(10.0 * ring_periods);
    core_reset_end();
  endtask

  task automatic ring_reset_pulse(input int ring_periods);
    @(posedge ring_clk);
    #(random_range(50, 9950) / 1000.0);
    ring_rst_n = 1'b0;
    #(10.0 * ring_periods);
    ring_rst_n = 1'b1;
  endtask

  // hold both resets from time zero
  task automatic power_on_reset(input real length_ns);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model_frozen = 1'b1;
    #(length_ns);
    core_reset_end();
    ring_rst_n = 1'b1;
    wait (ring_high_edges >= 4);
    repeat (5) @(posedge core_clk);
  endtask

  // runs

  // An idle ring is assumed here, so the answer must start within 16 cycles of the data word.
  task automatic check_identity();
    int tag;
    bit [3:0] kind;
    bit [31:0] data;
    reg_post(1'b0, REG_ID, 32'h0, tag);
    reg_wait(tag, kind, data);
    if (kind != KIND_READ_OK || data != ID_VALUE) begin
      fail($sformatf("ID read answered %s 0x%08x", kind_name(kind), data));
    end
    if (req_answer_edge[tag] - req_header_edge[tag] - 1 > 17) begin
      fail($sformatf("answer started %0d ring cycles after the data word on an idle ring",
                     req_answer_edge[tag] - req_header_edge[tag] - 2));
    end
    reg_check(REG_CONFIG, {16'h0, 8'(NUM_STREAMS), 8'(NUM_BANKS)}, "CONFIG");
  endtask

  // measure one DMA order
  task automatic measure_order(input int order, input string formats, input bit power_window);
    string order_name;
    longint fill_octets;
    longint start_octets;
    real beat_rate;

    order_name = (order == ORDER_LINES) ? "whole lines stream after stream"
               : (order == ORDER_TURN) ? "one beat of each stream in turn" : "a random stream each beat";
    dma_order = order;
    note($sformatf("%s, %s: DMA order set", formats, order_name));

    // send four ring capacities of payload
    fill_octets = 4 * longint'(NUM_STREAMS) * 32 * NUM_BANKS * 8;
    start_octets = out_payload_octets;
    wait (out_payload_octets >= start_octets + fill_octets);
    note($sformatf("%s, %s: %0d payload octets sent in this order, window opens", formats, order_name,
                   out_payload_octets - start_octets));

    // count over the window
    window_cycles = 0;
    window_beats = 0;
    window_raster_octets = 0;
    window_payload_octets = 0;
    window_packet_cycles = 0;
    window_packets = 0;
    window_open = 1'b1;
    if (power_window) begin
      $display("FIGURE window_start_ns %0.1f", $realtime);
    end
    wait (window_cycles >= 2500);
    window_open = 1'b0;
    if (power_window) begin
      $display("FIGURE window_end_ns %0.1f", $realtime);
    end

    // report and check figures
    beat_rate = 100.0 * real'(window_beats) / real'(window_cycles);
    note($sformatf("%s, %s: beat_rate_pct %0.2f, packet_cycles %0d", formats, order_name, beat_rate,
                   window_packet_cycles));
    note($sformatf("  window of %0d cycles: %0d packet beats, %0d full packets, %0d raster octets accepted, %0d payload octets sent",
                   window_cycles, window_beats, window_packets, window_raster_octets, window_payload_octets));
    if (beat_rate < worst_beat_rate) begin
      worst_beat_rate = beat_rate;
    end
    if (window_packet_cycles > worst_packet_cycles) begin
      worst_packet_cycles = window_packet_cycles;
    end
    if (beat_rate < 87.5) begin
      fail($sformatf("%s, %s: beat_rate_pct %0.2f is below the specification's 87.5", formats, order_name, beat_rate));
    end
    if (window_packets == 0) begin
      fail($sformatf("%s, %s: no full packet in the window", formats, order_name));
    end else if (window_packet_cycles > 46) begin
      fail($sformatf("%s, %s: packet_cycles %0d is above the specification's 46", formats, order_name,
                     window_packet_cycles));
    end
  endtask

  // measure every DMA order
  // Interleaving by beat comes first, while every ring position is still zero, so that the streams' beats
  // in turn fall in one bank group.
  task automatic measure_orders(input string formats, input bit power_window);
    dma_order = ORDER_TURN;
    dma_next_stream = 0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      stream_send(s, -1);
    end
    measure_order(ORDER_TURN, formats, 1'b0);
    measure_order(ORDER_RANDOM, formats, 1'b0);
    measure_order(ORDER_LINES, formats, power_window);
  endtask

  // change format of a disabled stream
  task automatic stream_reformat(input int s, input int format, input int payload_pgroups);
    reg_write(stream_reg(s, REG_PAYLOAD_PGROUPS), 32'(payload_pgroups));
    cfg_format[s] = format;
    cfg_payload_pgroups[s] = payload_pgroups;
    dma_line_octets[s] = line_octets_of(s);
    dma_row[s] = 0;
    dma_beat[s] = 0;
  endtask

  task automatic test_workload();
    int format_mix [4] = '{0, 2, 1, 3};
    int format;
    foreign_pct = 10;
    dma_gap_pct = 0;
    ready_mode = READY_HIGH;

    // run one format
    for (int s = 0; s < NUM_STREAMS; s++) begin
      stream_configure(s, 0, 1920, 1080, 240, 32 * s, 32, 32'h1000 * s, 32'h0100_0000 * s);
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      stream_enable(s);
    end
    note("eight streams of 4:2:2 10-bit 1920-pixel lines, 1200-octet payloads, 32-row rings");
    measure_orders("4:2:2 10-bit", 1'b1);
    stop_traffic();
    drain(20000, "4:2:2 10-bit workload");

    // run four formats
    for (int s = 0; s < NUM_STREAMS; s++) begin
      format = format_mix[s % 4];
      stream_disable(s);
      stream_reformat(s, format, 1200 / pg_octets(format));
      stream_enable(s);
    end
    note("streams of 4:2:2 10-bit, 4:4:4 10-bit, 4:2:2 12-bit and 4:4:4 12-bit in turn, 1200-octet payloads (1197 at 4:4:4 12-bit)");
    measure_orders("four formats", 1'b0);
    stop_traffic();
    drain(20000, "four-format workload");
    check_all_counters();

    // report worst orders
    $display("FIGURE beat_rate_pct %0.2f", worst_beat_rate);
    $display("FIGURE packet_cycles %0d", worst_packet_cycles);
  endtask

  task automatic test_formats();
    foreign_pct = 10;
    dma_gap_pct = 10;
    dma_order = ORDER_TURN;
    ready_mode = READY_RANDOM;
    ready_pct = 85;
    stream_configure(0, 0, 640, 3, 100, 0, 32, 32'h0000_0100, 32'h1111_0000);
    stream_configure(1, 1, 480, 3, 90, 32, 32, 32'h0001_0200, 32'h2222_0000);
    stream_configure(2, 2, 720, 2, 70, 64, 32, 32'h0002_0300, 32'h3333_0000);
    stream_configure(3, 3, 400, 2, 130, 96, 32, 32'h0003_0400, 32'h4444_0000);
    stream_configure(4, 0, 100, 4, 50, 128, 32, 32'h0004_0500, 32'h5555_0000);
    stream_configure(5, 1, 32, 5, 7, 160, 32, 32'h0005_0600, 32'h6666_0000);
    stream_configure(6, 2, 64, 3, 13, 192, 32, 32'h0006_0700, 32'h7777_0000);
    stream_configure(7, 3, 38, 4, 19, 224, 32, 32'h0007_0800, 32'h8888_0000);
    for (int s = 0; s < NUM_STREAMS; s++) begin
      stream_enable(s);
      stream_send(s, 3 * cfg_frame_lines[s]);
    end
    note("four formats on eight streams, three frames each");
    drain(60000, "formats");
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (ref_frames_sent[s] != 3) begin
        fail($sformatf("stream %0d completed %0d frames, expected 3", s, ref_frames_sent[s]));
      end
    end
    note($sformatf("%0d packets checked", out_packets_total));
    check_all_counters();

    // start every packet in one bank
    // A 384-octet packet's last read window takes the first two words of the next one, so every packet
    // boundary reads two banks twice in a row. The long first line leaves 23 beats in each ring, which
    // starts every later packet in bank 12 while the interleaved raster beats queue their writes behind.
    dma_gap_pct = 0;
    ready_mode = READY_HIGH;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      stream_disable(s);
      stream_configure(s, 1, 256, 2, 64, 32 * s, 32, ref_seq[s], 32'h0100_0000 * s);
      stream_enable(s);
      dma_fault[s] = FAULT_LONG_LINE;
      stream_send(s, -1);
    end
    note("eight streams with every packet starting in bank 12, raster beats interleaved");
    repeat (6000) @(posedge core_clk);
    stop_traffic();
    drain(20000, "packets starting in one bank");
    note($sformatf("%0d packets checked", out_packets_total));
    check_all_counters();
  endtask

  // find line with residue
  function automatic int residue_pgroups(int format, int residue, int minimum);
    int n;
    n = (minimum + pg_octets(format) - 1) / pg_octets(format);
    while ((n * pg_octets(format)) % 32 != residue) begin
      n++;
    end
    return n;
  endfunction

  task automatic test_line_end();
    int format;
    int residue;
    int pgroups;
    foreign_pct = 5;
    dma_gap_pct = 5;
    ready_mode = READY_RANDOM;
    ready_pct = 90;

    // send long lines
    stream_configure(0, 2, 720, 4, 80, 0, 32, 32'h0000_0000, 32'h0000_1000);
    stream_configure(1, 3, 720, 3, 130, 32, 32, 32'h0000_1000, 32'h0000_2000);
    stream_configure(2, 0, 1918, 2, 240, 64, 32, 32'h0000_2000, 32'h0000_3000);
    stream_configure(3, 1, 1366, 2, 200, 96, 32, 32'h0000_3000, 32'h0000_4000);
    for (int s = 0; s < 4; s++) begin
      stream_enable(s);
      stream_send(s, 2 * cfg_frame_lines[s]);
    end
    note("2700-octet 4:4:4 10-bit lines with 1200-octet payloads, and three more line lengths");
    drain(60000, "long lines");
    for (int s = 0; s < 4; s++) begin
      stream_disable(s);
    end

    // cover every residue modulo 32
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        residue = 8 * round + s;
        format = (s + round) % 4;
        if (format == 1 && residue % 2 == 1) begin
          format = 3;
        end
        pgroups = residue_pgroups(format, residue, 100);
        if (round > 0 || s >= 4) begin
          stream_disable(s);
        end
        stream_configure(s, format, pgroups * pg_pixels(format), 3, (pgroups * 3) / 5, 32 * s, 32,
                         ref_seq[s], 32'h0100_0000 * s);
        stream_enable(s);
        stream_send(s, 6);
      end
      note($sformatf("line lengths with residues %0d to %0d modulo 32", 8 * round, 8 * round + 7));
      drain(40000, "residues");
    end
    check_all_counters();
  endtask

  task automatic test_backpressure();
    int worst;
    string gap_list;
    foreign_pct = 5;
    dma_gap_pct = 5;
    ready_mode = READY_RANDOM;
    ready_pct = 60;
    ready_long_pct = 1;
    stream_configure(0, 0, 1920, 4, 240, 0, 32, 32'h0000_0010, 32'h0000_0100);
    stream_configure(1, 2, 720, 3, 80, 32, 32, 32'h0000_0020, 32'h0000_0200);
    stream_configure(2, 3, 200, 5, 40, 64, 16, 32'h0000_0030, 32'h0000_0300);
    stream_configure(3, 1, 100, 6, 17, 80, 8, 32'h0000_0040, 32'h0000_0400);
    for (int s = 0; s < 4; s++) begin
      stream_enable(s);
      stream_send(s, 2 * cfg_frame_lines[s]);
    end
    note("four streams under random m_packet_tready with long and short stalls");
    drain(80000, "backpressure");
    check_all_counters();
    for (int s = 0; s < 4; s++) begin
      stream_disable(s);
    end

    // measure back-to-back gaps
    ready_mode = READY_LOW;
    ready_long_pct = 0;
    dma_gap_pct = 0;
    stream_configure(4, 0, 1920, 1080, 240, 128, 128, 32'h0000_0050, 32'h0000_0500);
    stream_enable(4);
    stream_send(4, -1);
    repeat (1500) @(posedge core_clk);
    note("ring of stream 4 filled, m_packet_tready held high");
    gap_measure = 1'b1;
    ready_mode = READY_HIGH;
    while (gaps.size() < 12) begin
      @(posedge core_clk);
    end
    gap_measure = 1'b0;
    worst = 0;
    gap_list = "";
    foreach (gaps[i]) begin
      gap_list = {gap_list, $sformatf(" %0d", gaps[i])};
      if (gaps[i] > worst) begin
        worst = gaps[i];
      end
    end
    note($sformatf("idle cycles between consecutive 1200-octet packets:%s (worst %0d, goal 0 or 1)", gap_list, worst));
    if (worst > 5) begin
      fail($sformatf("%0d idle cycles between back-to-back packets, at most 5 allowed", worst));
    end
    dma_lines[4] = 0;
    drain(20000, "back to back");
    check_all_counters();
  endtask

  task automatic test_ring_wrap();
    bit [31:0] expected_ts;
    foreign_pct = 5;
    dma_gap_pct = 10;
    ready_mode = READY_RANDOM;
    ready_pct = 90;

    // set minimum rings
    stream_configure(0, 0, 1920, 2, 240, 0, 10, 32'h0001_FFF0, 32'h0000_0000);
    stream_configure(1, 3, 400, 2, 100, 22, 8, 32'h1234_FFFC, 32'h0000_0001);
    stream_configure(2, 2, 720, 3, 80, 11, 11, 32'h0000_FFFE, 32'h7FFF_FFF0);
    stream_configure(4, 0, 24, 1, 12, 10, 1, 32'hFFFF_FFF8, 32'hFFFF_F000);

    // set a large ring
    // Its 800 beats take ring positions past 512, and it ends at row 240, short of the last row.
    stream_configure(3, 0, 1920, 8, 240, 40, 200, 32'h0000_4000, 32'h0004_0000);

    // refuse small rings
    reg_write(stream_reg(0, REG_RING), {15'h0, 9'd9, 8'd0}, KIND_ERROR);
    reg_write(stream_reg(0, REG_RING), {15'h0, 9'd10, 8'd250}, KIND_ERROR);
    reg_check(stream_reg(0, REG_RING), {15'h0, 9'd10, 8'd0}, "RING after refused writes");
    reg_write(stream_reg(4, REG_PAYLOAD_PGROUPS), 32'd14, KIND_ERROR);
    reg_check(stream_reg(4, REG_PAYLOAD_PGROUPS), 32'd12, "PAYLOAD_PGROUPS after a refused write");
    reg_write(stream_reg(4, REG_RING), {15'h0, 9'd0, 8'd10}, KIND_ERROR);
    note("ring one row below the minimum refused");

    for (int s = 0; s < 5; s++) begin
      stream_enable(s);
    end
    stream_send(0, 8);
    stream_send(1, 8);
    stream_send(2, 9);
    stream_send(3, 8);
    stream_send(4, 150);
    note("minimum rings, many wraps, sequence numbers across 16 and 32 bits, 59.94 Hz timestamps");
    note("stream 3 on a 200-row ring, 1200 beats through 800");
    drain(120000, "ring wrap");

    // check 59.94 Hz timestamp
    expected_ts = 32'hFFFF_F000 + 32'((150 * 64'd6006) >> 2);
    if (ref_ts[4][33:2] != expected_ts) begin
      fail($sformatf("reference timestamp 0x%08x after 150 frames, expected 0x%08x", ref_ts[4][33:2], expected_ts));
    end
    reg_check(stream_reg(4, REG_TIMESTAMP), expected_ts, "stream 4 TIMESTAMP after 150 frames");
    reg_check(stream_reg(4, REG_SEQ), 32'hFFFF_FFF8 + 32'd150, "stream 4 SEQ after 150 packets");
    reg_check(stream_reg(0, REG_SEQ), ref_seq[0], "stream 0 SEQ");
    note($sformatf("stream 4 timestamp 0x%08x after 150 frames", expected_ts));
    check_all_counters();
  endtask

  task automatic test_registers();
    int tags [$];
    int tag;
    bit [3:0] kind;
    bit [31:0] data;
    bit [31:0] values [NUM_STREAMS][14];
    bit [15:0] offsets [14] = '{REG_CTRL, REG_LINE_PIXELS, REG_FRAME_LINES, REG_PAYLOAD_PGROUPS, REG_PT, REG_SSRC,
                                REG_TIMESTAMP, REG_TS_STEP, REG_SEQ, REG_RING, REG_PACKETS, REG_DROPPED,
                                REG_LINE_ERRORS, REG_FRAME_CUTS};
    bit [15:0] bad_addresses [5] = '{16'h003C, 16'h0208, 16'h0300, 16'h1000, 16'hFFFC};
    bit [15:0] masked_offsets [10] = '{REG_RING, REG_CTRL, REG_LINE_PIXELS, REG_FRAME_LINES, REG_PAYLOAD_PGROUPS,
                                       REG_PT, REG_SSRC, REG_TIMESTAMP, REG_TS_STEP, REG_SEQ};
    bit [31:0] masked_writes [10] = '{32'hFFFE_0100, 32'hFFFF_FFF8, 32'hABCD_1234, 32'hFFFF_8005, 32'hFFFF_F803,
                                      32'hFFFF_FFD5, 32'h8765_4321, 32'hFEDC_BA98, 32'h0F0F_F0F0, 32'hF00D_CAFE};
    bit [31:0] masked_reads [10] = '{32'h0000_0100, 32'h0, 32'h0000_1234, 32'h0000_0005, 32'h0000_0003,
                                     32'h0000_0055, 32'h8765_4321, 32'hFEDC_BA98, 32'h0F0F_F0F0, 32'hF00D_CAFE};
    longint count_before;
    longint count_after;
    bit [31:0] status;

    foreign_pct = 30;
    ring_burst = 6;
    ring_gap_extra = 1;
    check_identity();

    // read reset values
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int i = 0; i < 15; i++) begin
        reg_post(1'b0, stream_reg(s, 16'(4 * i)), 32'h0, tag);
        tags.push_back(tag);
      end
      foreach (tags[i]) begin
        reg_wait(tags[i], kind, data);
        if (kind != KIND_READ_OK || data != 0) begin
          fail($sformatf("register 0x%04x after reset answered %s 0x%08x", stream_reg(s, 16'(4 * i)), kind_name(kind), data));
        end
      end
      tags.delete();
    end
    note("every stream register reads zero after reset");

    // write unused bits
    for (int i = 0; i < 10; i++) begin
      reg_write(stream_reg(0, masked_offsets[i]), masked_writes[i]);
      reg_check(stream_reg(0, masked_offsets[i]), masked_reads[i], "register with unused bits written");
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    check_identity();
    note("unused bits ignored, ID and CONFIG writes ignored");

    // write and read back, back to back
    for (int s = 0; s < NUM_STREAMS; s++) begin
      values[s] = '{32'(s % 4) << 1, 32'(16'(random32())), 32'(15'(random32())), 32'(1 + s), 32'(7'(random32())),
                    random32(), random32(), random32(), random32(), {15'h0, 9'(32 - s), 8'(30 * s)},
                    32'h0, 32'h0, 32'h0, 32'h0};
      for (int i = 0; i < 14; i++) begin
        reg_post(1'b1, stream_reg(s, offsets[i]), values[s][i], tag);
        tags.push_back(tag);
      end
      foreach (tags[i]) begin
        reg_wait(tags[i], kind, data);
        if (kind != KIND_WRITE_OK) begin
          fail($sformatf("write of 0x%08x to 0x%04x answered %s", values[s][i], stream_reg(s, offsets[i]), kind_name(kind)));
        end
      end
      tags.delete();
      for (int i = 0; i < 14; i++) begin
        reg_post(1'b0, stream_reg(s, offsets[i]), 32'h0, tag);
        tags.push_back(tag);
      end
      foreach (tags[i]) begin
        reg_wait(tags[i], kind, data);
        if (kind != KIND_READ_OK || data != values[s][i]) begin
          fail($sformatf("read of 0x%04x answered %s 0x%08x, written 0x%08x",
                         stream_reg(s, offsets[i]), kind_name(kind), data, values[s][i]));
        end
      end
      tags.delete();
    end
    note($sformatf("every register written and read back, %0d answers, %0d retries, %0d words forwarded",
                   ring_answers, ring_retries, ring_forwarded));
    if (ring_retries == 0) begin
      fail("back-to-back requests never saw RETRY");
    end

    // try read-only and unmapped addresses
    reg_write(stream_reg(2, REG_STATUS), 32'hFFFF_FFFF);
    reg_check(stream_reg(2, REG_STATUS), 32'h0, "STATUS after a write");
    foreach (bad_addresses[i]) begin
      reg_access(1'b0, bad_addresses[i], 32'h0, kind, data);
      if (kind != KIND_ERROR) begin
        fail($sformatf("read of unmapped 0x%04x answered %s", bad_addresses[i], kind_name(kind)));
      end
      reg_access(1'b1, bad_addresses[i], 32'h1234_5678, kind, data);
      if (kind != KIND_ERROR) begin
        fail($sformatf("write of unmapped 0x%04x answered %s", bad_addresses[i], kind_name(kind)));
      end
    end
    note("unmapped addresses answered ERROR");
    ring_burst = 1;
    ring_gap_extra = 2;

    // refuse bad enables
    stream_configure(4, 2, 722, 2, 40, 0, 32, 32'h10, 32'h20);
    reg_write(stream_reg(4, REG_CTRL), 32'h5, KIND_ERROR);
    reg_write(stream_reg(4, REG_LINE_PIXELS), 32'd0);
    reg_write(stream_reg(4, REG_CTRL), 32'h5, KIND_ERROR);
    reg_write(stream_reg(4, REG_LINE_PIXELS), 32'd40);
    reg_write(stream_reg(4, REG_CTRL), 32'h5, KIND_ERROR);
    reg_write(stream_reg(4, REG_LINE_PIXELS), 32'd17468);
    reg_write(stream_reg(4, REG_CTRL), 32'h5, KIND_ERROR);
    reg_write(stream_reg(4, REG_LINE_PIXELS), 32'd720);
    reg_write(stream_reg(4, REG_FRAME_LINES), 32'd0);
    reg_write(stream_reg(4, REG_CTRL), 32'h5, KIND_ERROR);
    reg_write(stream_reg(4, REG_FRAME_LINES), 32'd2);
    reg_check(stream_reg(4, REG_CTRL), 32'h4, "CTRL after refused enables");
    cfg_line_pixels[4] = 720;
    dma_line_octets[4] = line_octets_of(4);
    stream_enable(4);
    note("enable refused for a zero, odd, short or too long line and a zero frame, accepted once valid");

    // refuse running changes
    reg_write(stream_reg(4, REG_CTRL), 32'h3, KIND_ERROR);
    reg_write(stream_reg(4, REG_LINE_PIXELS), 32'd360, KIND_ERROR);
    reg_write(stream_reg(4, REG_FRAME_LINES), 32'd7, KIND_ERROR);
    reg_write(stream_reg(4, REG_PAYLOAD_PGROUPS), 32'd20, KIND_ERROR);
    reg_write(stream_reg(4, REG_TIMESTAMP), 32'd77, KIND_ERROR);
    reg_write(stream_reg(4, REG_SEQ), 32'd77, KIND_ERROR);
    reg_write(stream_reg(4, REG_RING), {15'h0, 9'd40, 8'd0}, KIND_ERROR);
    reg_check(stream_reg(4, REG_CTRL), 32'h5, "CTRL after a refused format change");
    reg_check(stream_reg(4, REG_LINE_PIXELS), 32'd720, "LINE_PIXELS after a refused write");
    reg_check(stream_reg(4, REG_FRAME_LINES), 32'd2, "FRAME_LINES after a refused write");
    reg_check(stream_reg(4, REG_PAYLOAD_PGROUPS), 32'd40, "PAYLOAD_PGROUPS after a refused write");
    reg_check(stream_reg(4, REG_TIMESTAMP), 32'h20, "TIMESTAMP after a refused write");
    reg_check(stream_reg(4, REG_SEQ), 32'h10, "SEQ after a refused write");
    reg_check(stream_reg(4, REG_RING), {15'h0, 9'd32, 8'd0}, "RING after a refused write");

    // accept running changes
    cfg_pt[4] = 33;
    cfg_ssrc[4] = 32'hCAFE_0004;
    reg_write(stream_reg(4, REG_PT), 32'd33);
    reg_write(stream_reg(4, REG_SSRC), 32'hCAFE_0004);
    reg_write(stream_reg(4, REG_TS_STEP), 32'd3003);
    cfg_ts_step[4] = 32'd3003;
    reg_write(stream_reg(4, REG_CTRL), 32'h5);
    stream_send(4, 4);
    drain(20000, "running changes");

    // disable with another format
    reg_write(stream_reg(4, REG_CTRL), 32'h2);
    ref_enabled[4] = 1'b0;
    reg_check(stream_reg(4, REG_CTRL), 32'h4, "CTRL after a disable with another format");
    note("format, line, frame, payload, timestamp, sequence and ring refused while running, PT and SSRC taken");

    // refuse rings of a stopped stream
    reg_write(stream_reg(5, REG_CTRL), 32'h0);
    reg_write(stream_reg(5, REG_PAYLOAD_PGROUPS), 32'd240);
    reg_write(stream_reg(5, REG_RING), {15'h0, 9'd10, 8'd250}, KIND_ERROR);
    reg_write(stream_reg(5, REG_RING), {15'h0, 9'd9, 8'd100}, KIND_ERROR);
    reg_write(stream_reg(5, REG_RING), {15'h0, 9'd10, 8'd100});
    reg_write(stream_reg(5, REG_PAYLOAD_PGROUPS), 32'd250, KIND_ERROR);
    reg_check(stream_reg(5, REG_RING), {15'h0, 9'd10, 8'd100}, "RING after refused writes");

    // refuse enable while busy
    ready_mode = READY_LOW;
    stream_configure(6, 0, 1920, 1080, 240, 128, 64, 32'h600, 32'h6000);
    stream_enable(6);
    stream_send(6, 2);
    wait (raster_accepted[6] >= 200);
    repeat (200) @(posedge core_clk);
    stream_disable(6);
    reg_read(stream_reg(6, REG_STATUS), status);
    if (!status[0]) begin
      fail("STATUS.BUSY clear with a packet stalled at the port");
    end
    reg_write(stream_reg(6, REG_CTRL), 32'h1, KIND_ERROR);
    ready_mode = READY_HIGH;
    stream_settle(6);
    reg_write(stream_reg(6, REG_SEQ), 32'h0000_0700);
    reg_write(stream_reg(6, REG_TIMESTAMP), 32'h0000_7000);
    ref_seq[6] = 32'h700;
    ref_ts[6] = {32'h7000, 2'b00};
    stream_enable(6);
    stream_send(6, 2);
    drain(20000, "re-enable");
    note("enable refused while BUSY, accepted after it cleared");

    // clear counter while counting
    dma_gap_pct = 0;
    stream_send(7, -1);
    for (int i = 0; i < 4; i++) begin
      repeat (100) @(posedge core_clk);
      count_before = raster_accepted[7];
      reg_write(stream_reg(7, REG_DROPPED), 32'h0);
      count_after = raster_accepted[7];
      dma_lines[7] = 0;
      while (!dma_idle()) begin
        @(posedge core_clk);
      end
      repeat (20) @(posedge core_clk);
      reg_read(stream_reg(7, REG_DROPPED), data);
      if (data < 32'(raster_accepted[7] - count_after) || data > 32'(raster_accepted[7] - count_before + 4)) begin
        fail($sformatf("DROPPED is %0d after a clear, expected %0d to %0d", data,
                       raster_accepted[7] - count_after, raster_accepted[7] - count_before + 4));
      end
      ref_dropped[7] = int'(data);
      stream_send(7, -1);
    end
    dma_lines[7] = 0;
    drain(20000, "counter clear");
    note("DROPPED cleared while counting every cycle");
    for (int s = 4; s < NUM_STREAMS; s++) begin
      check_counters(s);
    end
    note($sformatf("%0d answers, %0d retries, %0d forwarded words", ring_answers, ring_retries, ring_forwarded));
  endtask

  // start small streams
  task automatic start_traffic(input int first, input int count);
    for (int s = first; s < first + count; s++) begin
      stream_configure(s, s % 4, 120 + 40 * s, 3 + s % 3, 20 + 3 * s, 32 * s, 32, 32'h100 * s, 32'h10000 * s);
      stream_enable(s);
      stream_send(s, -1);
    end
  endtask

  task automatic stop_traffic();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      dma_lines[s] = 0;
    end
  endtask

  // resets in test_mode
  // The synchronizers are bypassed, so each domain must enter and leave reset at the first edge.
  task automatic check_test_mode();
    test_mode = 1'b1;
    repeat (3) @(posedge core_clk);
    #(core_period / 4);
    if (!s_raster_tready) begin
      fail("s_raster_tready low in test_mode with core_rst_n high");
      $display("BENCH FAIL the core stays in reset, run stopped");
      $finish;
    end
    reg_check(REG_ID, ID_VALUE, "ID in test_mode");
    reg_write(stream_reg(2, REG_SSRC), 32'h1234_5678);
    note("test_mode raised, core and node answer");

    // pulse core reset
    @(posedge core_clk);
    #(core_period / 4);
    core_reset_begin();
    @(posedge core_clk);
    #(core_period / 4);
    if (s_raster_tready) begin
      fail("s_raster_tready high one core edge after core_rst_n fell in test_mode");
    end
    #30.0;
    core_reset_end();
    @(posedge core_clk);
    #(core_period / 4);
    if (!s_raster_tready) begin
      fail("s_raster_tready low one core edge after core_rst_n rose in test_mode");
    end

    // read back after both resets
    repeat (4) @(posedge ring_clk);
    reg_check(REG_ID, ID_VALUE, "ID after a core reset in test_mode");
    ring_reset_pulse(3);
    wait (ring_high_edges >= 4);
    reg_check(REG_ID, ID_VALUE, "ID after a ring reset in test_mode");
    reg_check(stream_reg(2, REG_SSRC), 32'h0, "SSRC after a core reset in test_mode");

    test_mode = 1'b0;
    repeat (3) @(posedge core_clk);
    note("core and ring resets in test_mode act at the first edge");
  endtask

  task automatic test_core_reset();
    int tag;
    int write_tag;
    longint rise_edge;
    bit [3:0] kind;
    bit [31:0] data;
    longint fall_edge;
    int held_stream;
    foreign_pct = 20;
    dma_gap_pct = 0;
    ready_mode = READY_RANDOM;
    ready_pct = 80;
    check_test_mode();

    for (int round = 0; round < 3; round++) begin
      start_traffic(0, 4);
      repeat (random_range(1500, 3000)) @(posedge core_clk);
      note($sformatf("core reset %0d in mid-traffic, %0d packets so far", round, out_packets_total));

      // reset at random phase
      #(random_range(10, 990) * core_period / 1000.0);
      core_reset_begin();
      fall_edge = ring_cycle;
      dma_hold = 1'b1;
      stop_traffic();

      // expect ERROR in place
      wait (ring_cycle >= fall_edge + 3);
      reg_post(1'b0, REG_ID, 32'h0, tag);
      reg_post(1'b1, stream_reg(1, REG_SSRC), 32'h1, write_tag);
      reg_wait(tag, kind, data);
      if (kind != KIND_ERROR || !req_in_place[tag]) begin
        fail($sformatf("read during core reset answered %s%s", kind_name(kind), req_in_place[tag] ? "" : " out of place"));
      end
      reg_wait(write_tag, kind, data);
      if (kind != KIND_ERROR || !req_in_place[write_tag]) begin
        fail($sformatf("write during core reset answered %s%s", kind_name(kind), req_in_place[write_tag] ? "" : " out of place"));
      end
      wait (ring_cycle >= fall_edge + 8);

      // offer beat at release
      if (!s_raster_tvalid) begin
        dma_inject_stream = 5;
      end
      core_reset_end();
      rise_edge = ring_cycle;
      wait (s_raster_tvalid);
      held_stream = int'(s_raster_tuser[2:0]);
      wait (last_accept_cycle > core_rise_cycle);
      if (last_accept_cycle - core_rise_cycle > 5) begin
        fail($sformatf("first raster beat after core reset taken %0d cycles after release", last_accept_cycle - core_rise_cycle));
      end
      note($sformatf("raster beat of stream %0d taken %0d cycles after core reset", held_stream, last_accept_cycle - core_rise_cycle));
      dma_abandon();
      dma_hold = 1'b0;
      wait (ring_cycle >= rise_edge + 4);
      reg_check(stream_reg(held_stream, REG_DROPPED), 32'h1, "DROPPED after the first beat after reset");
      reg_check(stream_reg(0, REG_CTRL), 32'h0, "CTRL after core reset");
    end

    // restart traffic
    start_traffic(0, 4);
    repeat (3000) @(posedge core_clk);
    stop_traffic();
    drain(40000, "after core resets");
    check_all_counters();
  endtask

  task automatic test_ring_reset();
    int tag;
    int write_tag;
    bit [3:0] kind;
    bit [31:0] data;
    longint rise_edge;
    longint packets;
    bit [31:0] step;
    foreign_pct = 30;
    dma_gap_pct = 5;
    ready_mode = READY_RANDOM;
    ready_pct = 85;
    start_traffic(0, 5);
    reg_read(stream_reg(7, REG_TS_STEP), step);

    for (int round = 0; round < 3; round++) begin
      repeat (random_range(800, 1500)) @(posedge core_clk);
      packets = out_packets_total;
      note($sformatf("ring reset %0d in mid-traffic", round));

      // send write across reset
      reg_post(1'b1, stream_reg(7, REG_TS_STEP), 32'h100 + round, write_tag);
      wait (req_state[write_tag] == REQ_SENT);
      repeat (random_below(14)) @(posedge ring_clk);
      fork
        ring_reset_pulse(3 + round);
      join_none
      wait (!ring_rst_n);

      // access at release
      reg_post(1'b0, REG_ID, 32'h0, tag);
      wait (ring_rst_n);
      rise_edge = ring_cycle;
      reg_wait(write_tag, kind, data);
      if (kind != KIND_WRITE_OK && kind != KIND_LOST && kind != KIND_ERROR) begin
        fail($sformatf("write across ring reset answered %s", kind_name(kind)));
      end
      note($sformatf("write across ring reset: %s", kind_name(kind)));
      reg_wait(tag, kind, data);
      if (kind != KIND_READ_OK || data != ID_VALUE || req_retries[tag] != 0) begin
        fail($sformatf("first access after ring reset answered %s 0x%08x", kind_name(kind), data));
      end
      if (req_header_edge[tag] != rise_edge + 3) begin
        fail($sformatf("first access after ring reset was sampled %0d ring edges after release", req_header_edge[tag] - rise_edge));
      end
      reg_read(stream_reg(7, REG_TS_STEP), data);
      if (data != 32'h100 + round && data != step) begin
        fail($sformatf("TS_STEP is 0x%08x after a write of 0x%08x across ring reset, was 0x%08x", data, 32'h100 + round, step));
      end
      step = data;
      repeat (300) @(posedge core_clk);
      if (out_packets_total == packets) begin
        fail("no packets sent across the ring reset");
      end
    end
    stop_traffic();
    drain(40000, "after ring resets");
    check_all_counters();
  endtask

  task automatic test_reset_handshake();
    int tag;
    bit [3:0] kind;
    bit [31:0] data;
    bit [31:0] marker;
    longint header_edge;
    bit write;
    foreign_pct = 0;
    ready_mode = READY_HIGH;

    // Sweep once at random phases and once just after a ring edge, where the node drops its request latest.
    for (int pass = 0; pass < 4; pass++) begin
      write = pass < 2;
      for (int offset = -1; offset <= 10; offset++) begin
        marker = 32'hA5C3_0000 | {22'h0, 2'(pass), 8'(offset + 1)};

        // preset read value
        reg_write(stream_reg(1, REG_SSRC), write ? 32'h0 : marker);
        repeat (3) @(posedge ring_clk);

        // reset in chosen cycle
        reg_post(write, stream_reg(1, REG_SSRC), marker, tag);
        wait (req_state[tag] == REQ_SENT);
        header_edge = req_header_edge[tag];
        wait (ring_cycle >= header_edge + longint'(offset) - 1);
        #((pass % 2 == 0) ? random_range(100, 9900) / 1000.0 : random_range(20, 500) / 1000.0);
        core_reset_begin();
        #30.0;
        core_reset_end();
        reg_wait(tag, kind, data);
        if (write && kind != KIND_WRITE_OK && kind != KIND_ERROR) begin
          fail($sformatf("write with core reset at cycle %0d answered %s", offset, kind_name(kind)));
        end
        if (!write && kind != KIND_ERROR && !(kind == KIND_READ_OK && data == marker)) begin
          fail($sformatf("read with core reset at cycle %0d answered %s 0x%08x, expected ERROR or 0x%08x",
                         offset, kind_name(kind), data, marker));
        end
        note($sformatf("%s, core reset %0d ring cycles after the header: %s",
                       write ? "write" : "read", offset, kind_name(kind)));

        // check for replay
        repeat (6) @(posedge ring_clk);
        reg_read(stream_reg(1, REG_SSRC), data);
        if (data == marker && write) begin
          fail($sformatf("write replayed after core reset at cycle %0d", offset));
        end
        reg_write(stream_reg(1, REG_SSRC), ~marker);
        repeat (20) @(posedge ring_clk);
        reg_check(stream_reg(1, REG_SSRC), ~marker, "SSRC after re-configuring");
      end
    end

    // restart traffic
    start_traffic(0, 2);
    repeat (3000) @(posedge core_clk);
    stop_traffic();
    drain(40000, "after handshake resets");
    check_all_counters();
  endtask

  task automatic test_all_resets();
    int tag;
    bit [3:0] kind;
    bit [31:0] data;
    bit [31:0] marker;
    longint header_edge;
    foreign_pct = 20;
    ready_mode = READY_RANDOM;
    ready_pct = 90;

    for (int offset = 0; offset <= 9; offset++) begin
      marker = 32'h5A3C_0000 | 32'(offset);
      start_traffic(offset % 4, 1);
      repeat (400) @(posedge core_clk);

      // reset both in chosen cycle
      reg_post(1'b1, stream_reg(6, REG_SSRC), marker, tag);
      wait (req_state[tag] == REQ_SENT);
      header_edge = req_header_edge[tag];
      wait (ring_cycle >= header_edge + longint'(offset) - 1);
      #(random_range(100, 9900) / 1000.0);
      core_reset_begin();
      ring_rst_n = 1'b0;
      fbus_idle = 1'b1;
      stop_traffic();
      #30.0;
      core_reset_end();
      ring_rst_n = 1'b1;
      reg_wait(tag, kind, data);
      if (kind != KIND_WRITE_OK && kind != KIND_ERROR && kind != KIND_LOST) begin
        fail($sformatf("write with both resets at cycle %0d answered %s", offset, kind_name(kind)));
      end
      note($sformatf("both resets %0d ring cycles after a write header: %s", offset, kind_name(kind)));
      repeat (4) @(posedge fab_clk);
      fbus_idle = 1'b0;
      dma_abandon();
      wait (ring_high_edges >= 4);
      reg_read(stream_reg(6, REG_SSRC), data);
      if (data == marker) begin
        fail($sformatf("write replayed after both resets at cycle %0d", offset));
      end
    end

    // configure all streams
    for (int s = 0; s < NUM_STREAMS; s++) begin
      stream_configure(s, s % 4, 200 + 24 * s, 2 + s % 3, 25 + 2 * s, 32 * s, 32, 32'h55 * s, 32'h1000 * s);
      stream_enable(s);
      stream_send(s, 2 * cfg_frame_lines[s] + 1);
    end
    note("all streams configured again after the resets");
    drain(60000, "after all resets");
    check_all_counters();
  endtask

  // inject fault mid-frame
  task automatic fault_mid_frame(input int s, input int fault);
    while (dma_row[s] != 1 || dma_in_line[s]) begin
      @(posedge core_clk);
    end
    dma_fault[s] = fault;
  endtask

  task automatic test_stream_errors();
    bit [31:0] status;
    foreign_pct = 10;
    dma_gap_pct = 10;
    ready_mode = READY_RANDOM;
    ready_pct = 85;
    stream_configure(0, 0, 320, 4, 60, 0, 32, 32'h0100, 32'h1000);
    stream_configure(1, 2, 360, 4, 40, 32, 32, 32'h0200, 32'h2000);
    stream_configure(2, 3, 240, 5, 50, 64, 32, 32'h0300, 32'h3000);
    stream_configure(3, 1, 300, 4, 55, 96, 32, 32'h0400, 32'h4000);
    stream_configure(4, 0, 200, 3, 30, 128, 32, 32'h0500, 32'h5000);
    for (int s = 0; s < 4; s++) begin
      stream_enable(s);
      stream_send(s, -1);
    end
    repeat (2000) @(posedge core_clk);

    // disable under traffic
    note("stream 1 disabled while its lines keep coming");
    stream_disable(1);
    repeat (1500) @(posedge core_clk);
    dma_lines[1] = 0;
    stream_settle(1);
    reg_write(stream_reg(1, REG_SEQ), 32'h0000_0250);
    reg_write(stream_reg(1, REG_TIMESTAMP), 32'h0000_2500);
    ref_seq[1] = 32'h250;
    ref_ts[1] = {32'h2500, 2'b00};
    check_counters(1);

    // enable in mid-frame
    note("streams 1 and 4 enabled in mid-frame");
    dma_row[4] = 1;
    stream_enable(1);
    stream_enable(4);
    reg_check(stream_reg(4, REG_STATUS), 32'h0, "STATUS of a stream enabled before its frame start");
    stream_send(1, -1);
    stream_send(4, -1);
    repeat (3000) @(posedge core_clk);
    reg_read(stream_reg(4, REG_STATUS), status);
    if (!status[1]) begin
      fail("stream 4 STATUS.SYNCED clear after its frame start");
    end

    // inject line faults
    note("lost line on stream 2, short line on 3, long line on 0, stray line start on 4");
    fault_mid_frame(2, FAULT_SKIP_LINE);
    fault_mid_frame(3, FAULT_SHORT_LINE);
    fault_mid_frame(0, FAULT_LONG_LINE);
    fault_mid_frame(4, FAULT_MID_LINE_START);
    repeat (5000) @(posedge core_clk);
    note("frame cut on stream 0, long line on 3");
    fault_mid_frame(0, FAULT_NEW_FRAME);
    fault_mid_frame(3, FAULT_LONG_LINE);
    repeat (3000) @(posedge core_clk);
    stop_traffic();
    drain(40000, "stream errors");
    for (int s = 0; s < 5; s++) begin
      note($sformatf("stream %0d: %0d packets, %0d dropped, %0d line errors, %0d frame cuts", s,
                     out_packets[s], ref_dropped[s], ref_line_errors[s], ref_cuts[s]));
    end
    if (ref_cuts[2] == 0 || ref_cuts[3] == 0 || ref_line_errors[3] < 2 || ref_line_errors[0] == 0
        || ref_line_errors[4] == 0 || ref_cuts[0] < 2) begin
      fail("a fault was not seen by the reference as planned");
    end
    check_all_counters();

    // disable every stream in turn with its cut not yet taken
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (ref_enabled[s]) begin
        stream_disable(s);
        stream_settle(s);
      end
      disable_with_cut(s);
    end
  endtask

  // disable a stream whose cut is not yet taken
  task automatic disable_with_cut(input int s);
    int cuts;
    longint sent;
    note($sformatf("stream %0d disabled while a frame cut waits behind a stalled packet", s));
    ready_mode = READY_LOW;
    dma_gap_pct = 0;
    dma_fault[s] = FAULT_NONE;
    stream_configure(s, 0, 480, 4, 240, 32 * s, 32, 32'h0000_0500, 32'h0000_7000);
    stream_enable(s);
    cuts = ref_cuts[s];

    // hold the first packet at the output
    stream_send(s, 1);
    while (!(m_packet_tvalid && m_packet_tuser == {1'b1, 3'(s)})) begin
      @(posedge core_clk);
    end

    // cut the frame after its first line
    dma_fault[s] = FAULT_NEW_FRAME;
    stream_send(s, 1);
    while (!dma_idle()) begin
      @(posedge core_clk);
    end
    repeat (50) @(posedge core_clk);

    // The held packet has 39 beats and only nine can be issued ahead of the
    // stalled output, so the stream's packets cannot reach the cut yet.
    reg_check(stream_reg(s, REG_FRAME_CUTS), 32'(cuts), "FRAME_CUTS with the cut not yet reached");
    reg_check(stream_reg(s, REG_TIMESTAMP), 32'h0000_7000, "TIMESTAMP with the cut not yet reached");

    // disable, then let the held packet go
    stream_disable(s);
    sent = out_packets[s];
    ready_mode = READY_HIGH;
    while (out_packets[s] == sent) begin
      @(posedge core_clk);
    end
    stream_settle(s);
    repeat (200) @(posedge core_clk);
    reg_check(stream_reg(s, REG_FRAME_CUTS), 32'(cuts), "FRAME_CUTS of a stream disabled before its cut");
    reg_check(stream_reg(s, REG_TIMESTAMP), 32'h0000_7000, "TIMESTAMP of a stream disabled before its cut");
    reg_check(stream_reg(s, REG_SEQ), 32'h0000_0501, "SEQ of a stream disabled before its cut");
    reg_check(stream_reg(s, REG_PACKETS), 32'(out_packets[s]), "PACKETS of a stream disabled before its cut");

    // The reference counted the cut at its frame start, but the stream was
    // disabled before its packets reached it, so the cut is never taken.
    ref_cuts[s] = cuts;
    ref_ts[s] = {32'h0000_7000, 2'b00};
    ref_seq[s] = 32'h0000_0501;

    // enable again and send one whole frame
    note($sformatf("stream %0d enabled again, its pending cut discarded", s));
    dma_row[s] = 0;
    stream_enable(s);
    reg_check(stream_reg(s, REG_FRAME_CUTS), 32'(cuts), "FRAME_CUTS after the enable");
    reg_check(stream_reg(s, REG_TIMESTAMP), 32'h0000_7000, "TIMESTAMP after the enable");
    stream_send(s, 4);
    drain(20000, "frame after the enable");
    check_counters(s);
    reg_check(stream_reg(s, REG_TIMESTAMP), ref_ts[s][33:2], "TIMESTAMP after the frame");
    reg_check(stream_reg(s, REG_SEQ), ref_seq[s], "SEQ after the frame");
    note($sformatf("stream %0d: %0d packets, %0d frame cuts, none counted across the disable", s,
                   out_packets[s], cuts));
  endtask

  task automatic test_random();
    int format;
    int pgroups;
    int payload;
    int rows;
    int base;
    foreign_pct = 15;
    ready_mode = READY_RANDOM;
    ready_pct = random_range(50, 100);
    ready_long_pct = 1;
    dma_gap_pct = random_range(0, 30);
    dma_order = (random_below(2) == 1) ? ORDER_TURN : ORDER_LINES;
    base = 0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      format = random_below(4);
      pgroups = random_range(10, 200);
      payload = random_range(1, pgroups);
      if (payload * pg_octets(format) > 1400) begin
        payload = 1400 / pg_octets(format);
      end
      rows = ((payload * pg_octets(format) + 62 + 31) / 32 + 3) / 4 + random_range(0, 8);
      if (base + rows > 256) begin
        rows = 256 - base;
      end
      stream_configure(s, format, pgroups * pg_pixels(format), random_range(1, 6), payload, base, rows,
                       random32(), random32(), random32() % 20000);
      base += rows;
      stream_enable(s);
      stream_send(s, random_range(4, 30));
      note($sformatf("stream %0d: format %0d, %0d pgroups a line, %0d a packet, %0d ring rows%s",
                     s, format, pgroups, payload, rows, (dma_order == ORDER_TURN) ? ", lines interleaved by beat" : ""));
    end
    for (int i = 0; i < 6; i++) begin
      repeat (2000) @(posedge core_clk);
      dma_fault[random_below(NUM_STREAMS)] = random_range(1, 5);
      ready_pct = random_range(40, 100);
    end
    drain(80000, "random");
    check_all_counters();

    // disable and enable each idle stream
    for (int s = 0; s < NUM_STREAMS; s++) begin
      stream_disable(s);
      stream_enable(s);
      reg_check(stream_reg(s, REG_STATUS), 32'h0, "STATUS after enabling an idle stream again");
    end
    note("every idle stream disabled and enabled again");
  endtask

  // watchdog
  initial begin
    #400000.0;
    fail("watchdog: the run did not finish in 400 us of simulated time");
    $finish;
  end

  initial begin
    bit [31:0] data;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < 4; i++) begin
      void'(random32());
    end
    note($sformatf("PKTZ bench, run %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period));

    // reset from time zero
    power_on_reset(test_name == "all_resets" ? 30.0 : 45.0);
    check_identity();
    note("reset done, node answers");

    case (test_name)
      "workload": test_workload();
      "formats": test_formats();
      "line_end": test_line_end();
      "backpressure": test_backpressure();
      "ring_wrap": test_ring_wrap();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_handshake": test_reset_handshake();
      "all_resets": test_all_resets();
      "stream_errors": test_stream_errors();
      "random": test_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // check nothing open
    repeat (20) @(posedge ring_clk);
    for (int tag = 0; tag < 16; tag++) begin
      if (req_state[tag] != REQ_FREE) begin
        fail($sformatf("ring request with tag %0d still open at the end", tag));
      end
    end
    note($sformatf("%0d packets, %0d packet beats, %0d raster octets, %0d through-bus words, %0d ring answers",
                   out_packets_total, out_beats_total, raster_octets, fbus_words, ring_answers));
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", error_count);
    end
    $finish;
  end

endmodule
