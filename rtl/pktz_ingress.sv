// Raster ingress

module pktz_ingress
  import pktz_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                                 clk,
  input  logic                                 rst,

  // Only the framing, ring and enable fields are used here.
  // verilator lint_off UNUSEDSIGNAL
  input  stream_cfg_t [NUM_STREAMS-1:0]        cfg,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [BEAT_BITS-1:0]                 s_raster_tdata,
  input  logic [4:0]                           s_raster_tuser,
  input  logic                                 s_raster_tlast,
  input  logic                                 s_raster_tvalid,
  output logic                                 s_raster_tready,

  output logic [NUM_BANKS-1:0]                 wr_push,
  output logic [ROW_BITS-1:0]                  wr_row,
  output logic [TAG_BITS-1:0]                  wr_tag,
  output logic [3:0][WORD_BITS-1:0]            wr_data,
  input  logic [NUM_BANKS-1:0]                 wq_room,
  input  logic [NUM_BANKS-1:0]                 wq_room_two,
  input  logic [NUM_BANKS-1:0]                 wq_head_valid,
  input  logic [NUM_BANKS-1:0][TAG_BITS-1:0]   wq_head_tag,

  input  logic [NUM_STREAMS-1:0][POS_BITS-1:0] release_pos,
  input  logic [NUM_STREAMS-1:0]               cut_clear,
  output logic [NUM_STREAMS-1:0][POS_BITS-1:0] commit_pos,
  output logic [NUM_STREAMS-1:0]               cut_valid,
  output logic [NUM_STREAMS-1:0][POS_BITS-1:0] cut_pos,
  output logic [NUM_STREAMS-1:0][10:0]         cut_phys,

  output logic [NUM_STREAMS-1:0]               drop_count,
  output logic [NUM_STREAMS-1:0]               line_error_count,
  output logic [NUM_STREAMS-1:0]               ingress_synced,
  output logic [NUM_STREAMS-1:0]               ingress_busy
);

  localparam int GROUPS = NUM_BANKS / 4;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int SKID_DEPTH = 3;
  localparam int TAG_SLOTS = 2 ** (TAG_BITS - 1);
  localparam int SLOT_BITS = TAG_BITS - 1;

  // Beat control kept in the skid buffer beside the data
  typedef struct packed {
    logic [NUM_STREAMS-1:0] select;
    logic [STREAM_BITS-1:0] stream;
    logic                   line_start;
    logic                   frame_start;
    logic                   line_end;
  } beat_ctrl_t;

  // input register
  logic [BEAT_BITS-1:0]   in_data;
  logic [4:0]             in_user;
  logic                   in_last;
  logic                   in_valid_pin;
  logic                   in_ready_pin;
  logic                   in_valid;
  beat_ctrl_t             in_ctrl;

  // skid buffer
  logic [BEAT_BITS-1:0]   skid_data [SKID_DEPTH];
  beat_ctrl_t             skid_ctrl [SKID_DEPTH];
  logic [1:0]             skid_count;
  logic [1:0]             skid_count_next;
  logic [1:0]             skid_write;
  logic [1:0]             skid_read;
  logic [1:0]             skid_slot;
  logic                   skid_push;
  logic                   skid_pop;
  logic                   head_valid;
  beat_ctrl_t             head;
  logic [NUM_STREAMS-1:0] head_select;

  // per-stream state
  logic [NUM_STREAMS-1:0]                 enable_seen;
  logic [NUM_STREAMS-1:0]                 enable_settled;
  logic [NUM_STREAMS-1:0]                 restart;
  logic [NUM_STREAMS-1:0]                 active;
  logic [NUM_STREAMS-1:0]                 armed;
  logic [NUM_STREAMS-1:0]                 synced;
  logic [NUM_STREAMS-1:0]                 seen_frame;
  logic [NUM_STREAMS-1:0]                 frame_open;
  logic [NUM_STREAMS-1:0][POS_BITS-1:0]   wpos;
  logic [NUM_STREAMS-1:0][POS_BITS-1:0]   cpos;
  logic [NUM_STREAMS-1:0][POS_BITS-1:0]   limit;
  logic [NUM_STREAMS-1:0][10:0]           phys;
  logic [NUM_STREAMS-1:0][ROW_BITS-1:0]   row;
  logic [NUM_STREAMS-1:0][GROUP_BITS-1:0] group;
  logic [NUM_STREAMS-1:0][10:0]           line_left;
  logic [NUM_STREAMS-1:0][14:0]           rows_left;
  logic [NUM_STREAMS-1:0]                 ring_end;

  // per-stream decision
  logic [GROUPS-1:0]      group_ok;
  logic                   tag_ok;
  logic [NUM_STREAMS-1:0] accept_by_stream;
  logic [NUM_STREAMS-1:0] drop_by_stream;
  logic [NUM_STREAMS-1:0] error_by_stream;
  logic                   accept;
  logic                   drop;
  logic                   line_error;

  // selected stream
  logic [POS_BITS-1:0]    head_wpos;
  logic [10:0]            head_phys;
  logic [ROW_BITS-1:0]    head_row;
  logic [GROUP_BITS-1:0]  head_group;
  logic [10:0]            head_line_left;
  logic [14:0]            head_rows_left;
  logic                   head_frame_open;
  logic                   head_ring_end;
  logic [10:0]            head_line_beats;
  logic [14:0]            head_frame_lines;
  logic [7:0]             head_ring_base;

  // next state of the selected stream
  logic [10:0]            line_base;
  logic [14:0]            rows_base;
  logic [10:0]            line_left_next;
  logic [14:0]            rows_left_next;
  logic                   frame_done;
  logic                   group_last;
  logic [10:0]            phys_next;
  logic [GROUP_BITS-1:0]  group_next;
  logic [ROW_BITS-1:0]    row_next;
  logic                   cut_set;

  // commit tracking
  logic [TAG_BITS-1:0]    next_tag;
  logic [TAG_BITS-1:0]    pushed_tag;
  logic [TAG_BITS-1:0]    commit_tag;
  logic [TAG_BITS-1:0]    tags_in_flight;
  logic [STREAM_BITS-1:0] tag_stream [TAG_SLOTS];
  logic [NUM_BANKS-1:0]   queue_match;
  logic                   commit;
  logic                   commit_done;
  logic [NUM_STREAMS-1:0] commit_select;

  // capture the port pins
  // Every input flop loads unconditionally, so no gate sits between a pin and its flop.
  always_ff @(posedge clk) begin
    in_data <= s_raster_tdata;
    in_user <= s_raster_tuser;
    in_last <= s_raster_tlast;
    in_valid_pin <= s_raster_tvalid;
    in_ready_pin <= s_raster_tready;
  end

  // decode the captured beat
  assign in_valid = in_valid_pin & in_ready_pin;

  always_comb begin
    in_ctrl.select = NUM_STREAMS'(1) << in_user[2:0];
    in_ctrl.stream = in_user[2:0];
    in_ctrl.line_start = in_user[3];
    in_ctrl.frame_start = in_user[4] & in_user[3];
    in_ctrl.line_end = in_last;
  end

  // move the skid buffer
  assign skid_push = in_valid;
  assign skid_pop = accept | drop;
  assign head_valid = skid_count != 2'd0;
  assign head = skid_ctrl[0];
  assign head_select = head.select;
  assign skid_slot = skid_count - {1'b0, skid_pop};

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // Ready assumes that the beat now in the input register and one more will arrive.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      s_raster_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
      end
      s_raster_tready <= ({1'b0, skid_count_next} + {2'b00, s_raster_tready}) < 3'(SKID_DEPTH);
    end
  end

  // store beat data by write slot
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid_data
    always_ff @(posedge clk) begin
      if (skid_push && skid_write == 2'(i)) begin
        skid_data[i] <= in_data;
      end
    end
  end

  // shift beat control toward the head
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid_ctrl
    always_ff @(posedge clk) begin
      if (skid_push && skid_slot == 2'(i)) begin
        skid_ctrl[i] <= in_ctrl;
      end else if (skid_pop && i < SKID_DEPTH - 1) begin
        skid_ctrl[i] <= skid_ctrl[(i + 1) % SKID_DEPTH];
      end
    end
  end

  // track stream enables
  // A stream takes beats one cycle after its enable rises, and ring room two cycles later,
  // so a release position left over from the last enable period is never used.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_seen <= '0;
      enable_settled <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        enable_seen[s] <= cfg[s].enable;
        enable_settled[s] <= cfg[s].enable & enable_seen[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      restart[s] = cfg[s].enable & ~enable_seen[s];
      active[s] = cfg[s].enable & enable_seen[s];
      armed[s] = active[s] & enable_settled[s];
    end
  end

  // find ring limits
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (rst | ~armed[s]) begin
        limit[s] <= '0;
      end else begin
        limit[s] <= release_pos[s] + POS_BITS'(cfg[s].ring_beats);
      end
    end
  end

  // check write queue room by bank group
  // The registered room does not yet count a push of this cycle, so a group pushed in this cycle
  // takes the next beat only when each of its queues has two entries free.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_ok[g] = (&wq_room[4*g +: 4]) & (~(|wr_push[4*g +: 4]) | (&wq_room_two[4*g +: 4]));
    end
  end

  // limit tags in flight
  assign tags_in_flight = next_tag - commit_tag;
  assign tag_ok = tags_in_flight < TAG_BITS'(TAG_SLOTS - 1);

  // decide per stream
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      logic at_line_start;
      logic single_beat;
      logic last_expected;
      logic start_bad;
      logic line_bad;
      logic room;
      logic blocked;

      at_line_start = line_left[s] == 11'd0;
      single_beat = cfg[s].line_beats == 11'd1;
      last_expected = at_line_start ? single_beat : (line_left[s] == 11'd1);
      start_bad = head.line_end != single_beat;
      line_bad = (head.line_start != at_line_start) | (head.line_end != last_expected);
      room = wpos[s] != limit[s];
      blocked = ~room | ~group_ok[group[s]] | ~tag_ok | (head.frame_start & frame_open[s] & cut_valid[s]);

      if (!active[s]) begin
        accept_by_stream[s] = 1'b0;
        drop_by_stream[s] = 1'b1;
        error_by_stream[s] = 1'b0;
      end else if (head.frame_start) begin
        accept_by_stream[s] = ~start_bad & ~blocked;
        drop_by_stream[s] = start_bad;
        error_by_stream[s] = start_bad;
      end else begin
        accept_by_stream[s] = synced[s] & frame_open[s] & ~line_bad & ~blocked;
        drop_by_stream[s] = ~synced[s] | ~frame_open[s] | line_bad;
        error_by_stream[s] = synced[s] & (~frame_open[s] | line_bad);
      end
    end
  end

  assign accept = head_valid & |(accept_by_stream & head_select);
  assign drop = head_valid & |(drop_by_stream & head_select);
  assign line_error = head_valid & |(error_by_stream & head_select);

  // select the head beat's stream
  always_comb begin
    head_wpos = '0;
    head_phys = '0;
    head_row = '0;
    head_group = '0;
    head_line_left = '0;
    head_rows_left = '0;
    head_frame_open = 1'b0;
    head_line_beats = '0;
    head_frame_lines = '0;
    head_ring_base = '0;
    head_ring_end = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (head_select[s]) begin
        head_wpos = head_wpos | wpos[s];
        head_phys = head_phys | phys[s];
        head_row = head_row | row[s];
        head_group = head_group | group[s];
        head_line_left = head_line_left | line_left[s];
        head_rows_left = head_rows_left | rows_left[s];
        head_frame_open = head_frame_open | frame_open[s];
        head_line_beats = head_line_beats | cfg[s].line_beats;
        head_frame_lines = head_frame_lines | cfg[s].frame_lines;
        head_ring_base = head_ring_base | cfg[s].ring_base;
        head_ring_end = head_ring_end | ring_end[s];
      end
    end
  end

  // count beats and lines
  assign line_base = head.line_start ? head_line_beats : head_line_left;
  assign line_left_next = line_base - 11'd1;
  assign rows_base = head.frame_start ? head_frame_lines : head_rows_left;
  assign frame_done = head.line_end & (rows_base == 15'd1);
  assign rows_left_next = head.line_end ? rows_base - 15'd1 : rows_base;
  assign cut_set = head.frame_start & head_frame_open;

  // step bank group and row together
  // The ring end is found per stream before the stream select to keep it off the update path.
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      ring_end[s] = phys[s] + 11'd1 == cfg[s].ring_beats;
    end
  end

  assign phys_next = head_ring_end ? 11'd0 : head_phys + 11'd1;
  assign group_last = head_group == GROUP_BITS'(GROUPS - 1);
  assign group_next = group_last ? '0 : head_group + 1'b1;

  always_comb begin
    row_next = head_row;
    if (head_ring_end) begin
      row_next = head_ring_base;
    end else if (group_last) begin
      row_next = head_row + 1'b1;
    end
  end

  // update stream state
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (rst | restart[s]) begin
        synced[s] <= 1'b0;
        seen_frame[s] <= 1'b0;
        frame_open[s] <= 1'b0;
        wpos[s] <= '0;
        phys[s] <= '0;
        row[s] <= cfg[s].ring_base;
        group[s] <= '0;
        line_left[s] <= '0;
        rows_left[s] <= '0;
        cut_valid[s] <= 1'b0;
      end else begin
        if (accept & head_select[s]) begin
          synced[s] <= 1'b1;
          seen_frame[s] <= 1'b1;
          frame_open[s] <= ~frame_done;
          wpos[s] <= head_wpos + 1'b1;
          phys[s] <= phys_next;
          row[s] <= row_next;
          group[s] <= group_next;
          line_left[s] <= line_left_next;
          rows_left[s] <= rows_left_next;
        end else if (line_error & head_select[s]) begin
          synced[s] <= 1'b0;
        end
        if (accept & cut_set & head_select[s]) begin
          cut_valid[s] <= 1'b1;
        end else if (cut_clear[s]) begin
          cut_valid[s] <= 1'b0;
        end
      end
    end
  end

  // record frame cuts
  // Cut positions are reset although they are qualified by cut_valid, so no unknown
  // value reaches the gather's compares.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (rst | restart[s]) begin
        cut_pos[s] <= '0;
        cut_phys[s] <= '0;
      end else if (accept & cut_set & head_select[s]) begin
        cut_pos[s] <= head_wpos;
        cut_phys[s] <= head_phys;
      end
    end
  end

  // pulse the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
      line_error_count <= '0;
    end else begin
      drop_count <= {NUM_STREAMS{drop}} & head_select;
      line_error_count <= {NUM_STREAMS{line_error}} & head_select;
    end
  end

  // drive the write lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_push <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        wr_push[b] <= accept & (head_group == GROUP_BITS'(b / 4));
      end
    end
  end

  // Data follows the read slot every cycle, because it only matters with a push.
  always_ff @(posedge clk) begin
    wr_row <= head_row;
    wr_tag <= next_tag;
    wr_data <= skid_data[skid_read];
  end

  // number accepted beats
  always_ff @(posedge clk) begin
    if (rst) begin
      next_tag <= '0;
      pushed_tag <= '0;
    end else begin
      next_tag <= next_tag + TAG_BITS'(accept);
      pushed_tag <= next_tag;
    end
  end

  // keep the stream of each tag
  always_ff @(posedge clk) begin
    if (accept) begin
      tag_stream[next_tag[SLOT_BITS-1:0]] <= head.stream;
    end
  end

  // commit the oldest pushed beat
  // Once its own words have left every queue head, none of them can still be queued,
  // because each queue is in tag order and every older beat has committed.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      queue_match[b] = wq_head_valid[b] & (wq_head_tag[b] == commit_tag);
    end
  end

  assign commit = (commit_tag != pushed_tag) & ~|queue_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_tag <= '0;
      commit_done <= 1'b0;
    end else begin
      commit_tag <= commit_tag + TAG_BITS'(commit);
      commit_done <= commit;
    end
  end

  always_ff @(posedge clk) begin
    commit_select <= NUM_STREAMS'(1) << tag_stream[commit_tag[SLOT_BITS-1:0]];
  end

  // advance commit positions
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (rst | restart[s]) begin
        cpos[s] <= '0;
      end else if (commit_done & commit_select[s]) begin
        cpos[s] <= cpos[s] + 1'b1;
      end
    end
  end

  // report stream status
  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_busy <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        ingress_busy[s] <= wpos[s] != cpos[s];
      end
    end
  end

  assign commit_pos = cpos;
  assign ingress_synced = seen_frame;

endmodule
