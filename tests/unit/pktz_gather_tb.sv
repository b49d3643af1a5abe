// Gather front end unit testbench

module pktz_gather_tb;
  import pktz_pkg::*;

  parameter  int NUM_BANKS = 16;
  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int CREDIT_LIMIT = 10;
  localparam int MAX_FRAMES = 16;
  localparam int LATENCY = 6;

  typedef struct {
    int stream;
    int frame;
    int row;
    int offset;
    int pixel;
    int len1;
    int len2;
    bit marker;
    bit crossing;
    logic [15:0] last_pos;
    logic [31:0] seq;
    logic [31:0] timestamp;
  } expect_t;

  typedef struct {
    int format;
    int line_pixels;
    int frame_lines;
    int payload_pgroups;
    int ring_rows;
    int frames;
    int cut_at [MAX_FRAMES];
  } stream_plan_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // device under test
  stream_cfg_t [NUM_STREAMS-1:0]             cfg;
  logic [NUM_STREAMS-1:0]                    seq_step;
  logic [NUM_STREAMS-1:0]                    ts_step;
  logic [NUM_STREAMS-1:0]                    cut_count;
  logic [NUM_STREAMS-1:0]                    gather_busy;
  logic [NUM_STREAMS-1:0][POS_BITS-1:0]      commit_pos;
  logic [NUM_STREAMS-1:0]                    cut_valid;
  logic [NUM_STREAMS-1:0][POS_BITS-1:0]      cut_pos;
  logic [NUM_STREAMS-1:0][10:0]              cut_phys;
  logic [NUM_STREAMS-1:0][POS_BITS-1:0]      release_pos;
  logic [NUM_STREAMS-1:0]                    cut_clear;
  logic                                      hdr_push;
  packet_hdr_t                               hdr_info;
  logic                                      hdr_room;

  logic                                      desc_valid;
  logic                                      desc_take;
  logic [STREAM_BITS-1:0]                    desc_stream;
  logic [ROW_BITS-1:0]                       desc_ring_base;
  logic [ROW_BITS-1:0]                       desc_ring_last;
  logic [BANK_BITS-1:0]                      desc_tail_bank;
  logic [ROW_BITS-1:0]                       desc_tail_row;
  logic [2:0]                                desc_tail_lane;
  logic [2:0]                                desc_tail_shift;
  logic                                      desc_cross;
  logic [10:0]                               desc_end_beat;
  logic [4:0]                                desc_merge;
  logic [2:0]                                desc_end_count;
  logic [BANK_BITS-1:0]                      desc_head_bank;
  logic [ROW_BITS-1:0]                       desc_head_row;
  logic [10:0]                               desc_last_beat;
  logic [5:0]                                desc_last_bytes;
  logic [POS_BITS-1:0]                       desc_release;
  logic                                      done_valid;
  logic [STREAM_BITS-1:0]                    done_stream;
  logic [POS_BITS-1:0]                       done_release;

  logic                                      credit_ok;
  logic                                      beat_issue;
  logic [NUM_BANKS-1:0]                      rd_valid;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]        rd_row;
  logic [NUM_BANKS-1:0][2:0]                 rd_lane;

  logic                                      ctl_valid;
  logic                                      ctl_first;
  logic                                      ctl_last;
  logic [STREAM_BITS-1:0]                    ctl_stream;
  logic [5:0]                                ctl_bytes;
  logic [2:0]                                ctl_shift;
  logic                                      ctl_line_end;
  logic [4:0]                                ctl_merge;

  logic [LANES-1:0][WORD_BITS-1:0]           lane_data;
  logic                                      rot_valid;
  logic [BEAT_BITS-1:0]                      rot_data;
  logic                                      rot_first;
  logic                                      rot_last;
  logic [STREAM_BITS-1:0]                    rot_stream;
  logic [5:0]                                rot_bytes;

  pktz_packet_sched #(.NUM_BANKS(NUM_BANKS)) u_sched (.*);
  pktz_addr_gen #(.NUM_BANKS(NUM_BANKS)) u_addr_gen (.*);
  pktz_rotator u_rotator (.*);

  // bench state
  logic [63:0]   mem [NUM_BANKS][256];
  logic [NUM_BANKS-1:0][63:0] read_word;
  logic [NUM_BANKS-1:0]       access_valid;
  logic [NUM_BANKS-1:0][2:0]  access_lane;
  logic [NUM_BANKS-1:0][63:0] mouth_word;
  logic [NUM_BANKS-1:0]       mouth_valid;
  logic [NUM_BANKS-1:0][2:0]  mouth_lane;

  stream_plan_t  plan [NUM_STREAMS];
  bit            stream_on [NUM_STREAMS];
  int            frame_index [NUM_STREAMS];
  int            line_index [NUM_STREAMS];
  int            beat_in_line [NUM_STREAMS];
  int            beats_in_frame [NUM_STREAMS];
  bit            frame_open [NUM_STREAMS];
  bit            frame_short [NUM_STREAMS];
  logic [15:0]   write_pos [NUM_STREAMS];
  int            write_phys [NUM_STREAMS];
  int            packets_made [NUM_STREAMS];
  int            frames_stepped [NUM_STREAMS];
  logic [33:0]   ts_accum [NUM_STREAMS];
  logic [33:0]   ts_base [NUM_STREAMS];
  logic [31:0]   ts_increment [NUM_STREAMS];
  logic [31:0]   seq_base [NUM_STREAMS];
  int            cuts_planned [NUM_STREAMS];
  int            cuts_seen [NUM_STREAMS];
  int            write_stream;

  expect_t       expected [$];
  packet_hdr_t   headers [$];

  int            errors;
  int            cycle;
  int            packets_checked;
  int            beats_checked;
  int            write_percent;
  int            drain_percent;
  int            hdr_count;
  int            hdr_depth;
  int            outstanding;
  int            queued_beats;
  logic [LATENCY-1:0] issue_history;

  bit            packet_open;
  expect_t       packet_expect;
  packet_hdr_t   packet_header;
  int            packet_beat;
  int            last_end_cycle [NUM_STREAMS];
  int            stream_gap [NUM_STREAMS];
  int            gap_count [NUM_STREAMS];

  // octet of a raster line
  function automatic logic [7:0] line_octet(int stream, int frame, int row, int octet);
    logic [31:0] h;
    h = 32'(stream) * 32'h9E3779B1 ^ 32'(frame) * 32'h85EBCA77 ^ 32'(row) * 32'hC2B2AE3D ^ 32'(octet) * 32'h27D4EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[7:0];
  endfunction

  function automatic int pgroup_octets(int format);
    case (format)
      0: return 5;
      1: return 6;
      2: return 15;
      default: return 9;
    endcase
  endfunction

  function automatic int pgroup_pixels(int format);
    return format == 2 ? 4 : 2;
  endfunction

  function automatic int line_octets_of(int s);
    return plan[s].line_pixels / pgroup_pixels(plan[s].format) * pgroup_octets(plan[s].format);
  endfunction

  function automatic int line_beats_of(int s);
    return (line_octets_of(s) + 31) / 32;
  endfunction

  function automatic int payload_of(int s);
    return plan[s].payload_pgroups * pgroup_octets(plan[s].format);
  endfunction

  function automatic int ring_beats_of(int s);
    return plan[s].ring_rows * NUM_BANKS / 4;
  endfunction

  function automatic bit pos_at_or_after(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return !difference[15];
  endfunction

  task automatic report_error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // list the packets of one frame
  task automatic expect_frame(int s, logic [15:0] frame_pos);
    int line_length;
    int line_beats;
    int payload;
    int pg;
    int ppg;
    int row;
    int offset;
    int remaining;
    expect_t item;
    line_length = line_octets_of(s);
    line_beats = line_beats_of(s);
    payload = payload_of(s);
    pg = pgroup_octets(plan[s].format);
    ppg = pgroup_pixels(plan[s].format);
    row = 0;
    offset = 0;
    forever begin
      remaining = line_length - offset;
      item.stream = s;
      item.frame = frame_index[s];
      item.row = row;
      item.offset = offset;
      item.pixel = offset / pg * ppg;
      item.marker = 1'b0;
      item.crossing = 1'b0;
      item.len2 = 0;
      item.seq = '0;
      item.timestamp = '0;
      if (row == plan[s].frame_lines - 1 && payload >= remaining) begin
        item.len1 = remaining;
        item.marker = 1'b1;
      end else if (payload > remaining) begin
        item.len1 = remaining;
        item.len2 = payload - remaining;
        item.crossing = 1'b1;
      end else begin
        item.len1 = payload;
      end
      if (item.crossing) begin
        item.last_pos = frame_pos + 16'((row + 1) * line_beats + (item.len2 - 1) / 32);
      end else begin
        item.last_pos = frame_pos + 16'(row * line_beats + (offset + item.len1 - 1) / 32);
      end
      expected.push_back(item);
      if (item.marker) begin
        break;
      end
      if (item.crossing) begin
        row++;
        offset = item.len2;
      end else if (item.len1 == remaining) begin
        row++;
        offset = 0;
      end else begin
        offset += item.len1;
      end
    end
  endtask

  // drop the packets that a frame cut discards
  task automatic prune_frame(int s, logic [15:0] cut_position);
    for (int i = expected.size() - 1; i >= 0; i--) begin
      if (expected[i].stream == s && expected[i].frame == frame_index[s]
          && pos_at_or_after(expected[i].last_pos, cut_position)) begin
        expected.delete(i);
      end
    end
  endtask

  // write one raster beat and commit it
  task automatic write_beat(int s);
    int line_length;
    int row_index;
    int bank;
    logic [63:0] word;
    int octet;
    line_length = line_octets_of(s);
    for (int w = 0; w < 4; w++) begin
      for (int k = 0; k < 8; k++) begin
        octet = beat_in_line[s] * 32 + w * 8 + k;
        if (octet < line_length) begin
          word[8*k +: 8] = line_octet(s, frame_index[s], line_index[s], octet);
        end else begin
          word[8*k +: 8] = 8'($urandom);
        end
      end
      row_index = 32'(cfg[s].ring_base) + write_phys[s] / (NUM_BANKS / 4);
      bank = 4 * (write_phys[s] % (NUM_BANKS / 4)) + w;
      mem[bank][row_index] = word;
    end
    write_pos[s] = write_pos[s] + 16'd1;
    commit_pos[s] <= write_pos[s];
    write_phys[s] = (write_phys[s] + 1) % ring_beats_of(s);
    beats_in_frame[s]++;
    beat_in_line[s]++;
    if (beat_in_line[s] == line_beats_of(s)) begin
      beat_in_line[s] = 0;
      line_index[s]++;
    end
    if (line_index[s] == plan[s].frame_lines) begin
      frame_open[s] = 1'b0;
      frame_short[s] = 1'b0;
      frame_index[s]++;
    end else if (beats_in_frame[s] == plan[s].cut_at[frame_index[s]]) begin
      frame_open[s] = 1'b0;
      frame_short[s] = 1'b1;
    end
  endtask

  // try to write a beat of stream s
  task automatic ingress_try(int s, output bit written);
    logic [15:0] used;
    written = 1'b0;
    if (!stream_on[s] || frame_index[s] >= plan[s].frames) begin
      return;
    end
    used = write_pos[s] - release_pos[s];
    if (32'(used) >= ring_beats_of(s)) begin
      return;
    end
    if (!frame_open[s]) begin
      if (frame_short[s]) begin
        if (cut_valid[s]) begin
          return;
        end
        cut_valid[s] <= 1'b1;
        cut_pos[s] <= write_pos[s];
        cut_phys[s] <= 11'(write_phys[s]);
        prune_frame(s, write_pos[s]);
        frame_index[s]++;
        frame_short[s] = 1'b0;
        if (frame_index[s] >= plan[s].frames) begin
          return;
        end
      end
      frame_open[s] = 1'b1;
      line_index[s] = 0;
      beat_in_line[s] = 0;
      beats_in_frame[s] = 0;
      expect_frame(s, write_pos[s]);
    end
    write_beat(s);
    written = 1'b1;
  endtask

  // banks, crossbar and ingress
  always @(posedge clk) begin
    cycle++;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rd_valid[b]) begin
        read_word[b] <= mem[b][rd_row[b]];
      end
    end
    access_valid <= rd_valid;
    access_lane <= rd_lane;
    mouth_word <= read_word;
    mouth_valid <= access_valid;
    mouth_lane <= access_lane;
    for (int l = 0; l < LANES; l++) begin
      logic [63:0] merged;
      int drivers;
      merged = '0;
      drivers = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (mouth_valid[b] && mouth_lane[b] == 3'(l)) begin
          merged = merged | mouth_word[b];
          drivers++;
        end
      end
      if (drivers > 1) begin
        report_error($sformatf("lane %0d driven by %0d banks", l, drivers));
      end
      lane_data[l] <= merged;
    end
    if (rst) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        commit_pos[s] <= '0;
        cut_valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (cut_clear[s]) begin
          cut_valid[s] <= 1'b0;
          cuts_seen[s]++;
        end
      end
      if ($urandom_range(99) < 32'(write_percent)) begin
        for (int k = 0; k < NUM_STREAMS; k++) begin
          int s;
          bit written;
          s = (write_stream + 1 + k) % NUM_STREAMS;
          ingress_try(s, written);
          if (written) begin
            write_stream = s;
            break;
          end
        end
      end
    end
  end

  // stream settings and their counters
  always @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (seq_step[s]) begin
        cfg[s].seq <= cfg[s].seq + 32'd1;
      end
      if (ts_step[s]) begin
        ts_accum[s] = ts_accum[s] + {2'b00, ts_increment[s]};
        cfg[s].timestamp <= ts_accum[s][33:2];
        frames_stepped[s]++;
      end
    end
  end

  // output credits and header queue
  always @(posedge clk) begin
    int drained;
    if (rst) begin
      outstanding = 0;
      queued_beats = 0;
      hdr_count = 0;
      credit_ok <= 1'b0;
      hdr_room <= 1'b0;
    end else begin
      drained = 0;
      if (queued_beats > 0 && $urandom_range(99) < 32'(drain_percent)) begin
        drained = 1;
      end
      queued_beats = queued_beats + 32'(rot_valid) - drained;
      outstanding = outstanding + 32'(beat_issue) - drained;
      credit_ok <= outstanding < CREDIT_LIMIT;
      if (hdr_push && hdr_count >= hdr_depth) begin
        report_error("header pushed into a full queue");
      end
      hdr_count = hdr_count + 32'(hdr_push) - 32'(rot_valid && rot_first);
      hdr_room <= hdr_count < hdr_depth;
    end
  end

  // collect headers and check beats
  always @(posedge clk) begin
    if (rst) begin
      packet_open = 1'b0;
      issue_history <= '0;
    end else begin
      if (rot_valid != issue_history[LATENCY-1]) begin
        report_error("rotator output does not follow beat_issue by the pipeline latency");
      end
      issue_history <= {issue_history[LATENCY-2:0], beat_issue};
      if (hdr_push) begin
        headers.push_back(hdr_info);
      end
      if (rot_valid) begin
        check_beat();
      end
    end
  end

  task automatic check_header(packet_hdr_t header, expect_t item);
    if (header.stream != 3'(item.stream) || header.marker != item.marker || header.two_srd != item.crossing
        || header.srd1_length != 16'(item.len1) || header.srd1_row != 15'(item.row)
        || header.srd1_offset != 15'(item.pixel) || header.srd2_length != 16'(item.len2)) begin
      report_error($sformatf("stream %0d frame %0d row %0d offset %0d: header len %0d/%0d row %0d pix %0d M %0d C %0d, expected len %0d/%0d pix %0d M %0d C %0d",
                             item.stream, item.frame, item.row, item.offset, header.srd1_length, header.srd2_length,
                             header.srd1_row, header.srd1_offset, header.marker, header.two_srd,
                             item.len1, item.len2, item.pixel, item.marker, item.crossing));
    end
    if (header.seq != item.seq || header.timestamp != item.timestamp) begin
      report_error($sformatf("stream %0d: seq %0h ts %0h, expected seq %0h ts %0h",
                             item.stream, header.seq, header.timestamp, item.seq, item.timestamp));
    end
    if (header.pt != cfg[item.stream].pt || header.ssrc != cfg[item.stream].ssrc) begin
      report_error($sformatf("stream %0d: payload type or SSRC wrong", item.stream));
    end
  endtask

  task automatic check_beat();
    int header_octets;
    int total;
    int k;
    int payload_index;
    logic [7:0] want;
    if (rot_first) begin
      int found;
      if (packet_open) begin
        report_error("first beat inside a packet");
      end
      found = -1;
      foreach (expected[i]) begin
        if (found < 0 && expected[i].stream == 32'(rot_stream)) begin
          found = i;
        end
      end
      if (found < 0 || headers.size() == 0) begin
        report_error($sformatf("unexpected packet on stream %0d", rot_stream));
        return;
      end
      packet_expect = expected[found];
      expected.delete(found);
      packet_expect.seq = seq_base[packet_expect.stream] + 32'(packets_made[packet_expect.stream]);
      packet_expect.timestamp = 32'((ts_base[packet_expect.stream]
                                     + 34'(ts_increment[packet_expect.stream]) * 34'(packet_expect.frame)) >> 2);
      packets_made[packet_expect.stream]++;
      packet_header = headers.pop_front();
      check_header(packet_header, packet_expect);
      packet_open = 1'b1;
      packet_beat = 0;
      if (last_end_cycle[rot_stream] >= 0) begin
        int gap;
        gap = cycle - last_end_cycle[rot_stream] - 1;
        gap_count[rot_stream]++;
        if (gap > stream_gap[rot_stream]) begin
          stream_gap[rot_stream] = gap;
        end
      end
    end
    if (!packet_open) begin
      report_error("beat outside a packet");
      return;
    end
    header_octets = packet_expect.crossing ? 26 : 20;
    total = header_octets + packet_expect.len1 + packet_expect.len2;
    if (32'(rot_stream) != packet_expect.stream) begin
      report_error("stream changed inside a packet");
    end
    for (int m = 0; m < 32; m++) begin
      k = packet_beat * 32 + m;
      if (k >= header_octets && k < total) begin
        payload_index = k - header_octets;
        if (payload_index < packet_expect.len1) begin
          want = line_octet(packet_expect.stream, packet_expect.frame, packet_expect.row,
                            packet_expect.offset + payload_index);
        end else begin
          want = line_octet(packet_expect.stream, packet_expect.frame, packet_expect.row + 1,
                            payload_index - packet_expect.len1);
        end
        if (rot_data[8*m +: 8] != want) begin
          report_error($sformatf("stream %0d frame %0d row %0d offset %0d len %0d/%0d beat %0d octet %0d: %02h, expected %02h",
                                 packet_expect.stream, packet_expect.frame, packet_expect.row, packet_expect.offset,
                                 packet_expect.len1, packet_expect.len2, packet_beat, m, rot_data[8*m +: 8], want));
        end
      end
    end
    beats_checked++;
    if ((packet_beat + 1) * 32 >= total) begin
      if (!rot_last || 32'(rot_bytes) != total - packet_beat * 32) begin
        report_error($sformatf("last beat flag %0d bytes %0d, expected bytes %0d", rot_last, rot_bytes,
                               total - packet_beat * 32));
      end
      packet_open = 1'b0;
      packets_checked++;
      last_end_cycle[rot_stream] = cycle;
    end else if (rot_last || rot_bytes != 6'd32) begin
      report_error("early last beat");
    end
    if (rot_first != (packet_beat == 0)) begin
      report_error("first beat flag wrong");
    end
    packet_beat++;
  endtask

  // configure one stream
  task automatic setup_stream(int s, int format, int line_pixels, int frame_lines, int payload_pgroups,
                              int ring_base, int ring_rows, int frames);
    plan[s].format = format;
    plan[s].line_pixels = line_pixels;
    plan[s].frame_lines = frame_lines;
    plan[s].payload_pgroups = payload_pgroups;
    plan[s].ring_rows = ring_rows;
    plan[s].frames = frames;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      plan[s].cut_at[f] = -1;
    end
    stream_on[s] = 1'b1;
    cfg[s].format <= 2'(format);
    cfg[s].pg_octets <= 4'(pgroup_octets(format));
    cfg[s].pg_pixels <= 3'(pgroup_pixels(format));
    cfg[s].line_pixels <= 16'(line_pixels);
    cfg[s].line_octets <= 16'(line_octets_of(s));
    cfg[s].line_beats <= 11'(line_beats_of(s));
    cfg[s].frame_lines <= 15'(frame_lines);
    cfg[s].payload_pgroups <= 11'(payload_pgroups);
    cfg[s].payload_octets <= 15'(payload_of(s));
    cfg[s].payload_pixels <= 13'(payload_pgroups * pgroup_pixels(format));
    cfg[s].pt <= 7'(96 + s);
    cfg[s].ssrc <= $urandom;
    cfg[s].ring_base <= 8'(ring_base);
    cfg[s].ring_beats <= 11'(ring_rows * NUM_BANKS / 4);
  endtask

  task automatic cut_frame(int s, int frame, int beats);
    plan[s].cut_at[frame] = beats;
    cuts_planned[s]++;
  endtask

  function automatic int min_ring_rows(int s);
    int beats;
    beats = (payload_of(s) + 62 + 31) / 32;
    return (beats + NUM_BANKS / 4 - 1) / (NUM_BANKS / 4);
  endfunction

  // clear the bench and hold the reset
  task automatic reset_bench();
    rst <= 1'b1;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      cfg[s] <= '0;
      stream_on[s] = 1'b0;
      plan[s].frames = 0;
      frame_index[s] = 0;
      line_index[s] = 0;
      beat_in_line[s] = 0;
      beats_in_frame[s] = 0;
      frame_open[s] = 1'b0;
      frame_short[s] = 1'b0;
      write_pos[s] = '0;
      write_phys[s] = 0;
      packets_made[s] = 0;
      frames_stepped[s] = 0;
      cuts_planned[s] = 0;
      cuts_seen[s] = 0;
      last_end_cycle[s] = -1;
      stream_gap[s] = 0;
      gap_count[s] = 0;
    end
    expected.delete();
    headers.delete();
    repeat (4) @(posedge clk);
  endtask

  // start every planned stream with its own counters
  task automatic start_streams();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      seq_base[s] = $urandom;
      ts_base[s] = {$urandom, 2'b01};
      ts_accum[s] = ts_base[s];
      ts_increment[s] = 32'd6006 + 32'(s);
      cfg[s].seq <= seq_base[s];
      cfg[s].timestamp <= ts_base[s][33:2];
    end
    @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    for (int s = 0; s < NUM_STREAMS; s++) begin
      cfg[s].enable <= stream_on[s];
    end
  endtask

  // run until every frame has left, then check the totals
  task automatic run_test(string name, int limit);
    int start_cycle;
    int start_errors;
    int start_packets;
    bit finished;
    start_cycle = cycle;
    start_errors = errors;
    start_packets = packets_checked;
    $display("TEST %s: start", name);
    start_streams();
    finished = 1'b0;
    while (!finished && cycle - start_cycle < limit) begin
      @(posedge clk);
      finished = 1'b1;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (stream_on[s] && frame_index[s] < plan[s].frames) begin
          finished = 1'b0;
        end
      end
      if (expected.size() != 0 || packet_open || gather_busy != '0) begin
        finished = 1'b0;
      end
    end
    repeat (20) @(posedge clk);
    if (!finished) begin
      report_error($sformatf("%s: timed out with %0d packets outstanding", name, expected.size()));
      foreach (expected[i]) begin
        if (i < 4) begin
          $display("  waiting: stream %0d frame %0d row %0d offset %0d", expected[i].stream, expected[i].frame,
                   expected[i].row, expected[i].offset);
        end
      end
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (stream_on[s]) begin
        if (cuts_seen[s] != cuts_planned[s]) begin
          report_error($sformatf("stream %0d: %0d frame cuts, expected %0d", s, cuts_seen[s], cuts_planned[s]));
        end
        if (frames_stepped[s] != plan[s].frames) begin
          report_error($sformatf("stream %0d: %0d timestamp steps, expected %0d", s, frames_stepped[s],
                                 plan[s].frames));
        end
      end
    end
    $display("TEST %s: %0d packets, %0d cycles, %0d errors", name, packets_checked - start_packets,
             cycle - start_cycle, errors - start_errors);
  endtask

  // pick a random legal stream
  task automatic random_stream(int s, ref int next_row, input int frames, input int cut_percent);
    int format;
    int pixels;
    int pgroups;
    int line_pgroups;
    int rows;
    format = $urandom_range(3);
    line_pgroups = $urandom_range(40) == 0 ? $urandom_range(12, 1) : $urandom_range(400, 6);
    pixels = line_pgroups * pgroup_pixels(format);
    if ($urandom_range(5) == 0) begin
      pgroups = line_pgroups;
    end else begin
      pgroups = $urandom_range(line_pgroups < 200 ? line_pgroups : 200, 1);
    end
    setup_stream(s, format, pixels, $urandom_range(4, 1), pgroups, next_row, 1, frames);
    rows = min_ring_rows(s) + $urandom_range(3);
    plan[s].ring_rows = rows;
    cfg[s].ring_beats <= 11'(rows * NUM_BANKS / 4);
    next_row += rows;
    for (int f = 0; f + 1 < frames; f++) begin
      if ($urandom_range(99) < 32'(cut_percent)) begin
        cut_frame(s, f, $urandom_range(plan[s].frame_lines * line_beats_of(s) - 1, 1));
      end
    end
  endtask

  initial begin
    int next_row;
    int seed;
    errors = 0;
    cycle = 0;
    packets_checked = 0;
    beats_checked = 0;
    write_stream = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("gather unit bench, seed %0d", seed);

    // back-to-back packets of one stream
    reset_bench();
    write_percent = 100;
    drain_percent = 100;
    hdr_depth = 4;
    setup_stream(0, 0, 1920, 4, 240, 0, 64, 2);
    run_test("back_to_back", 20000);
    if (stream_gap[0] > 1) begin
      report_error($sformatf("back_to_back: %0d idle cycles between packets", stream_gap[0]));
    end
    $display("TEST back_to_back: largest gap %0d cycles over %0d packet pairs", stream_gap[0], gap_count[0]);

    // every format, 2,700-octet lines, minimum rings
    reset_bench();
    write_percent = 90;
    drain_percent = 85;
    setup_stream(1, 0, 1280, 3, 240, 0, 10, 2);
    setup_stream(3, 1, 1366, 3, 200, 10, 10, 2);
    setup_stream(5, 2, 720, 4, 80, 20, 10, 3);
    setup_stream(7, 3, 1000, 3, 133, 30, 11, 2);
    run_test("formats", 200000);

    // short lines and small payloads
    reset_bench();
    write_percent = 70;
    drain_percent = 60;
    hdr_depth = 1;
    setup_stream(0, 3, 14, 5, 2, 0, 1, 3);
    setup_stream(1, 0, 26, 4, 13, 1, 1, 3);
    setup_stream(2, 2, 12, 6, 2, 2, 1, 3);
    setup_stream(4, 1, 18, 5, 5, 3, 2, 3);
    setup_stream(6, 2, 720, 2, 1, 5, 1, 2);
    setup_stream(3, 0, 10, 4, 2, 6, 1, 3);
    setup_stream(5, 0, 14, 3, 3, 7, 1, 3);
    run_test("small", 200000);

    // frame cuts
    reset_bench();
    write_percent = 80;
    drain_percent = 90;
    hdr_depth = 4;
    setup_stream(2, 2, 720, 4, 80, 0, 10, 6);
    cut_frame(2, 0, 200);
    cut_frame(2, 2, 3 * 85);
    cut_frame(2, 3, 1);
    setup_stream(6, 0, 40, 5, 4, 10, 2, 5);
    cut_frame(6, 1, 7);
    cut_frame(6, 2, 4);
    run_test("cuts", 200000);

    // random streams
    for (int r = 0; r < 6; r++) begin
      reset_bench();
      write_percent = $urandom_range(100, 40);
      drain_percent = $urandom_range(100, 50);
      hdr_depth = $urandom_range(4, 1);
      next_row = 0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if ($urandom_range(3) != 0) begin
          random_stream(s, next_row, $urandom_range(4, 2), 30);
        end
      end
      run_test($sformatf("random_%0d", r), 400000);
    end

    $display("%0d packets and %0d beats checked", packets_checked, beats_checked);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
