// Ingress unit testbench

`timescale 1ns / 1ps

module pktz_ingress_tb
  import pktz_pkg::*;
#(
  parameter int NUM_BANKS = 16
);

  localparam int GROUPS = NUM_BANKS / 4;
  localparam int WQ_DEPTH = 4;

  // Size the bank models for the largest bank count, because queue arrays sized by an
  // overridden parameter come out wrong in this simulator version.
  localparam int MAX_BANKS = 32;

  typedef struct {
    logic [BEAT_BITS-1:0] data;
    logic [4:0]           user;
    logic                 last;
  } beat_t;

  typedef struct {
    int                   stream;
    int                   pos;
    int                   phys;
    int                   row;
    logic [BEAT_BITS-1:0] data;
  } write_t;

  typedef struct {
    logic [ROW_BITS-1:0]  row;
    logic [WORD_BITS-1:0] data;
    logic [TAG_BITS-1:0]  tag;
    int                   stream;
  } word_t;

  typedef struct {
    int pos;
    int phys;
  } cut_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  stream_cfg_t [NUM_STREAMS-1:0]        cfg;
  logic [BEAT_BITS-1:0]                 s_raster_tdata;
  logic [4:0]                           s_raster_tuser;
  logic                                 s_raster_tlast;
  logic                                 s_raster_tvalid;
  logic                                 s_raster_tready;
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
  logic [NUM_STREAMS-1:0]               drop_count;
  logic [NUM_STREAMS-1:0]               line_error_count;
  logic [NUM_STREAMS-1:0]               ingress_synced;
  logic [NUM_STREAMS-1:0]               ingress_busy;

  pktz_ingress #(.NUM_BANKS(NUM_BANKS)) u_dut (.*);

  always #0.5 clk = ~clk;

  // test controls
  int     valid_pct = 100;
  int     pop_pct = 100;
  int     release_pct = 100;
  bit     release_hold [NUM_STREAMS];
  bit     cut_hold [NUM_STREAMS];
  bit     release_reset [NUM_STREAMS];
  int     errors = 0;
  longint cycle = 0;

  // reference model state
  beat_t  send_queue [$];
  beat_t  current;
  write_t expected_writes [$];
  write_t commit_order [$];
  cut_t   expected_cuts [NUM_STREAMS][$];
  bit     model_enable [NUM_STREAMS];
  bit     model_synced [NUM_STREAMS];
  bit     model_open [NUM_STREAMS];
  int     model_beat [NUM_STREAMS];
  int     model_lines [NUM_STREAMS];
  int     model_wpos [NUM_STREAMS];
  int     model_phys [NUM_STREAMS];
  int     model_committed [NUM_STREAMS];
  int     expect_drops [NUM_STREAMS];
  int     expect_errors [NUM_STREAMS];

  // observed results
  int     seen_drops [NUM_STREAMS];
  int     seen_errors [NUM_STREAMS];
  int     writes_by_stream [NUM_STREAMS];
  int     accepted_beats = 0;
  int     push_count = 0;
  logic [TAG_BITS-1:0] expect_tag = '0;
  word_t  bank_queue [MAX_BANKS][$];
  logic [WORD_BITS-1:0] memory [MAX_BANKS][256];
  logic [NUM_STREAMS-1:0] cut_valid_last = '0;
  int     cut_wait [NUM_STREAMS];

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 50) begin
      $display("UNIT FAIL pktz_ingress (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  // classify an accepted beat
  function automatic void classify_beat(beat_t beat);
    int  s;
    bit  line_start;
    bit  frame_start;
    bit  line_end;
    bit  last_expected;
    int  line_beats;
    write_t entry;

    s = int'(beat.user[2:0]);
    line_start = beat.user[3];
    frame_start = beat.user[4] & beat.user[3];
    line_end = beat.last;
    line_beats = int'(cfg[s].line_beats);

    if (!model_enable[s]) begin
      expect_drops[s]++;
      return;
    end

    if (frame_start) begin
      if (line_end != (line_beats == 1)) begin
        expect_drops[s]++;
        expect_errors[s]++;
        model_synced[s] = 1'b0;
        return;
      end
      if (model_open[s]) begin
        expected_cuts[s].push_back('{pos: model_wpos[s], phys: model_phys[s]});
      end
      model_synced[s] = 1'b1;
      model_open[s] = 1'b1;
      model_beat[s] = 0;
      model_lines[s] = 0;
    end else begin
      if (!model_synced[s]) begin
        expect_drops[s]++;
        return;
      end
      last_expected = (model_beat[s] + 1 == line_beats);
      if (!model_open[s] || line_start != (model_beat[s] == 0) || line_end != last_expected) begin
        expect_drops[s]++;
        expect_errors[s]++;
        model_synced[s] = 1'b0;
        return;
      end
    end

    entry.stream = s;
    entry.pos = model_wpos[s];
    entry.phys = model_phys[s];
    entry.row = int'(cfg[s].ring_base) + model_phys[s] / GROUPS;
    entry.data = beat.data;
    expected_writes.push_back(entry);
    model_wpos[s] = (model_wpos[s] + 1) % 65536;
    model_phys[s] = (model_phys[s] + 1) % int'(cfg[s].ring_beats);
    model_beat[s]++;
    if (line_end) begin
      model_beat[s] = 0;
      model_lines[s]++;
      if (model_lines[s] == int'(cfg[s].frame_lines)) begin
        model_open[s] = 1'b0;
      end
    end
  endfunction

  // drive raster beats
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      s_raster_tvalid <= 1'b0;
    end else begin
      if (s_raster_tvalid && s_raster_tready) begin
        accepted_beats++;
        classify_beat(current);
      end
      if (!s_raster_tvalid || s_raster_tready) begin
        if (send_queue.size() > 0 && $urandom_range(99) < valid_pct) begin
          current = send_queue.pop_front();
          s_raster_tvalid <= 1'b1;
          s_raster_tdata <= current.data;
          s_raster_tuser <= current.user;
          s_raster_tlast <= current.last;
        end else begin
          s_raster_tvalid <= 1'b0;
          s_raster_tdata <= 'x;
          s_raster_tuser <= 'x;
          s_raster_tlast <= 1'bx;
        end
      end
    end
  end

  // check the write lanes and model the slice queues
  always @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_queue[b].delete();
      end
    end else begin
      write_t entry;
      int     group;
      int     fill;

      for (int b = 0; b < NUM_BANKS; b++) begin
        if (wr_push[b] && !wq_room[b]) begin
          fail($sformatf("push into full queue of bank %0d", b));
        end
        if (bank_queue[b].size() > 0 && $urandom_range(99) < pop_pct) begin
          word_t word;
          word = bank_queue[b].pop_front();
          memory[b][word.row] = word.data;
        end
      end

      if (wr_push != '0) begin
        if (expected_writes.size() == 0) begin
          fail($sformatf("unexpected write, push %h", wr_push));
          entry.stream = 0;
        end else begin
          entry = expected_writes.pop_front();
          group = entry.phys % GROUPS;
          fill = (entry.pos - int'(release_pos[entry.stream])) & 16'hFFFF;
          if (wr_push != (NUM_BANKS'(4'hF) << (4 * group))) begin
            fail($sformatf("stream %0d pos %0d: push %h, expected group %0d", entry.stream, entry.pos, wr_push, group));
          end
          if (int'(wr_row) != entry.row) begin
            fail($sformatf("stream %0d pos %0d: row %0d, expected %0d", entry.stream, entry.pos, wr_row, entry.row));
          end
          if (wr_data != entry.data) begin
            fail($sformatf("stream %0d pos %0d: data mismatch", entry.stream, entry.pos));
          end
          if (wr_tag != expect_tag) begin
            fail($sformatf("stream %0d pos %0d: tag %0d, expected %0d", entry.stream, entry.pos, wr_tag, expect_tag));
          end
          if (fill >= int'(cfg[entry.stream].ring_beats)) begin
            fail($sformatf("stream %0d pos %0d written %0d beats past release", entry.stream, entry.pos, fill));
          end
          commit_order.push_back(entry);
          writes_by_stream[entry.stream]++;
        end
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (wr_push[b]) begin
            bank_queue[b].push_back('{row: wr_row, data: wr_data[b % 4], tag: wr_tag, stream: entry.stream});
          end
        end
        expect_tag++;
        push_count++;
      end
    end

    for (int b = 0; b < NUM_BANKS; b++) begin
      wq_room[b] <= bank_queue[b].size() < WQ_DEPTH;
      wq_room_two[b] <= bank_queue[b].size() < WQ_DEPTH - 1;
      wq_head_valid[b] <= bank_queue[b].size() > 0;
      wq_head_tag[b] <= (bank_queue[b].size() > 0) ? bank_queue[b][0].tag : '0;
    end
  end

  // check commits and busy flags
  always @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (int'(commit_pos[s]) != model_committed[s]) begin
          write_t entry;
          if (int'(commit_pos[s]) != ((model_committed[s] + 1) & 16'hFFFF)) begin
            fail($sformatf("stream %0d commit position jumped from %0d to %0d", s, model_committed[s], commit_pos[s]));
          end
          if (commit_order.size() == 0) begin
            fail($sformatf("stream %0d committed a beat that was never written", s));
          end else begin
            entry = commit_order.pop_front();
            if (entry.stream != s || entry.pos != model_committed[s]) begin
              fail($sformatf("commit out of order: stream %0d pos %0d, expected stream %0d pos %0d",
                             s, model_committed[s], entry.stream, entry.pos));
            end
            for (int i = 0; i < 4; i++) begin
              if (memory[4 * (entry.phys % GROUPS) + i][entry.row] != entry.data[64*i +: 64]) begin
                fail($sformatf("stream %0d pos %0d committed before word %0d was written", s, entry.pos, i));
              end
            end
          end
          model_committed[s] = int'(commit_pos[s]);
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        foreach (bank_queue[b][i]) begin
          if (!ingress_busy[bank_queue[b][i].stream]) begin
            fail($sformatf("stream %0d not busy with a word queued in bank %0d", bank_queue[b][i].stream, b));
          end
        end
      end
    end
  end

  // count pulses and check cuts
  always @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        seen_drops[s] += int'(drop_count[s]);
        seen_errors[s] += int'(line_error_count[s]);
        if (cut_valid[s] && !cut_valid_last[s]) begin
          if (expected_cuts[s].size() == 0) begin
            fail($sformatf("stream %0d: unexpected cut at pos %0d", s, cut_pos[s]));
          end else begin
            cut_t cut;
            cut = expected_cuts[s].pop_front();
            if (int'(cut_pos[s]) != cut.pos || int'(cut_phys[s]) != cut.phys) begin
              fail($sformatf("stream %0d: cut at pos %0d phys %0d, expected pos %0d phys %0d",
                             s, cut_pos[s], cut_phys[s], cut.pos, cut.phys));
            end
          end
        end
      end
    end
    cut_valid_last <= rst ? '0 : cut_valid;
  end

  // stand in for the packet scheduler
  always @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      cut_clear[s] <= 1'b0;
      if (rst || release_reset[s]) begin
        release_pos[s] <= '0;
        release_reset[s] = 1'b0;
        cut_wait[s] = 0;
      end else begin
        if (!release_hold[s] && release_pos[s] != commit_pos[s] && $urandom_range(99) < release_pct) begin
          release_pos[s] <= commit_pos[s];
        end
        if (cut_valid[s] && !cut_clear[s] && !cut_hold[s]) begin
          cut_wait[s]++;
          if (cut_wait[s] > 3) begin
            cut_clear[s] <= 1'b1;
            cut_wait[s] = 0;
          end
        end
      end
    end
  end

  // build raster traffic
  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] data;
    for (int i = 0; i < BEAT_BITS / 32; i++) begin
      data[32*i +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic void send_beat(int s, bit line_start, bit frame_start, bit last);
    beat_t beat;
    beat.data = random_beat();
    beat.user = {frame_start, line_start, 3'(s)};
    beat.last = last;
    send_queue.push_back(beat);
  endfunction

  function automatic void send_line(int s, bit frame_start, int beats);
    for (int i = 0; i < beats; i++) begin
      send_beat(s, i == 0, frame_start && i == 0, i == beats - 1);
    end
  endfunction

  function automatic void send_frame(int s);
    for (int line = 0; line < int'(cfg[s].frame_lines); line++) begin
      send_line(s, line == 0, int'(cfg[s].line_beats));
    end
  endfunction

  // wait for the port and queues to empty
  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || s_raster_tvalid || expected_writes.size() > 0 || commit_order.size() > 0)
           && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (8) @(negedge clk);
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain: %0d beats to send, %0d writes and %0d commits outstanding",
                     send_queue.size(), expected_writes.size(), commit_order.size()));
    end
  endtask

  task automatic enable_stream(int s, int line_beats, int frame_lines, int ring_base, int ring_rows);
    @(negedge clk);
    if (cfg[s].enable) begin
      fail($sformatf("stream %0d enabled twice", s));
    end
    cfg[s].line_beats = 11'(line_beats);
    cfg[s].frame_lines = 15'(frame_lines);
    cfg[s].ring_base = 8'(ring_base);
    cfg[s].ring_beats = 11'(ring_rows * GROUPS);
    cfg[s].enable = 1'b1;
    release_reset[s] = 1'b1;
    model_enable[s] = 1'b1;
    model_synced[s] = 1'b0;
    model_open[s] = 1'b0;
    model_beat[s] = 0;
    model_lines[s] = 0;
    model_wpos[s] = 0;
    model_phys[s] = 0;
    expected_cuts[s].delete();
    @(posedge clk);
    @(negedge clk);
    model_committed[s] = 0;
  endtask

  task automatic disable_stream(int s);
    @(negedge clk);
    cfg[s].enable = 1'b0;
    model_enable[s] = 1'b0;
  endtask

  task automatic check_counts(string name);
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (seen_drops[s] != expect_drops[s]) begin
        fail($sformatf("%s: stream %0d dropped %0d beats, expected %0d", name, s, seen_drops[s], expect_drops[s]));
      end
      if (seen_errors[s] != expect_errors[s]) begin
        fail($sformatf("%s: stream %0d had %0d line errors, expected %0d", name, s, seen_errors[s], expect_errors[s]));
      end
      if (expected_cuts[s].size() != 0) begin
        fail($sformatf("%s: stream %0d still expects %0d cuts", name, s, expected_cuts[s].size()));
      end
      if (ingress_busy[s]) begin
        fail($sformatf("%s: stream %0d still busy when idle", name, s));
      end
      if (cfg[s].enable && int'(commit_pos[s]) != model_wpos[s]) begin
        fail($sformatf("%s: stream %0d commit position %0d, expected %0d", name, s, commit_pos[s], model_wpos[s]));
      end
    end
    $display("%s: %0d writes, %0d drops, %0d line errors, %0d errors so far",
             name, push_count, seen_drops.sum(), seen_errors.sum(), errors);
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst = 1'b1;
    cfg = '0;
    @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < cycles; i++) begin
      if (s_raster_tready) begin
        fail("s_raster_tready high during reset");
      end
      @(negedge clk);
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      model_enable[s] = 1'b0;
      model_committed[s] = 0;
      model_wpos[s] = 0;
      expected_cuts[s].delete();
      seen_drops[s] = 0;
      seen_errors[s] = 0;
      expect_drops[s] = 0;
      expect_errors[s] = 0;
    end
    send_queue.delete();
    expected_writes.delete();
    commit_order.delete();
    expect_tag = '0;
    rst = 1'b0;
  endtask

  // run the tests
  initial begin
    int seed;
    int start_cycle;
    int start_beats;
    int start_writes;
    int held;
    bit stalled;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("pktz_ingress_tb: seed %0d", seed);

    cfg = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      release_hold[s] = 1'b0;
      cut_hold[s] = 1'b0;
      release_reset[s] = 1'b0;
      model_committed[s] = 0;
    end

    // check reset and the first cycle after it
    $display("test reset: ready low in reset, a beat in the first cycle after");
    repeat (4) @(negedge clk);
    core_reset(4);
    send_beat(7, 1'b1, 1'b1, 1'b1);
    @(posedge clk);
    #0.1;
    if (!s_raster_tready) begin
      fail("s_raster_tready low in the first cycle after reset");
    end
    wait_idle();
    check_counts("reset");

    // send good frames and dropped beats
    $display("test frames: four streams, disabled and unsynced beats dropped");
    valid_pct = 70;
    pop_pct = 60;
    release_pct = 50;
    enable_stream(0, 3, 4, 0, 2);
    enable_stream(1, 1, 3, 2, 1);
    enable_stream(2, 5, 2, 3, 3);
    enable_stream(3, 2, 1, 6, 2);
    send_line(0, 1'b0, 3);
    send_line(5, 1'b1, 2);
    send_beat(2, 1'b0, 1'b0, 1'b1);
    for (int frame = 0; frame < 6; frame++) begin
      for (int line = 0; line < 5; line++) begin
        for (int s = 0; s < 4; s++) begin
          if (line < int'(cfg[s].frame_lines)) begin
            send_line(s, line == 0, int'(cfg[s].line_beats));
          end
        end
      end
    end
    wait_idle();
    if (ingress_synced != 8'h0F) begin
      fail($sformatf("synced flags %b, expected 00001111", ingress_synced));
    end
    check_counts("frames");

    // break the line framing
    $display("test line errors: each bad framing, then a cut at the next frame start");
    // end a line early, then cut the frame
    send_frame(2);
    send_line(2, 1'b1, 5);
    send_beat(2, 1'b1, 1'b0, 1'b0);
    send_beat(2, 1'b0, 1'b0, 1'b1);
    send_line(2, 1'b0, 5);
    send_line(2, 1'b1, 5);

    // leave out a line start
    send_beat(2, 1'b0, 1'b0, 1'b0);
    send_beat(2, 1'b0, 1'b0, 1'b0);
    send_beat(2, 1'b1, 1'b0, 1'b0);
    send_line(2, 1'b1, 5);

    // leave out a tlast
    send_beat(2, 1'b1, 1'b0, 1'b0);
    send_beat(2, 1'b0, 1'b0, 1'b0);
    send_beat(2, 1'b0, 1'b0, 1'b0);
    send_beat(2, 1'b0, 1'b0, 1'b0);
    send_beat(2, 1'b0, 1'b0, 1'b0);
    send_beat(2, 1'b0, 1'b0, 1'b1);
    send_frame(2);

    // send lines after a complete frame
    send_line(2, 1'b0, 5);
    send_frame(2);
    send_beat(2, 1'b1, 1'b0, 1'b0);
    send_frame(2);

    // start a frame with a wrong tlast
    send_beat(2, 1'b1, 1'b1, 1'b1);
    send_frame(2);

    // set line start in mid-line
    send_beat(3, 1'b1, 1'b1, 1'b0);
    send_beat(3, 1'b1, 1'b0, 1'b1);
    send_frame(3);

    // leave out a line start on one-beat lines
    send_beat(1, 1'b1, 1'b1, 1'b1);
    send_beat(1, 1'b0, 1'b0, 1'b1);
    send_beat(1, 1'b1, 1'b0, 1'b0);
    send_frame(1);

    wait_idle();
    check_counts("line errors");

    // hold a second cut behind the first
    $display("test cut wait: a frame start stalls while the older cut is pending");
    valid_pct = 100;
    cut_hold[0] = 1'b1;
    send_line(0, 1'b1, 3);
    send_line(0, 1'b1, 3);
    send_line(0, 1'b0, 3);
    send_line(0, 1'b1, 3);
    send_frame(0);
    repeat (60) @(negedge clk);
    if (!cut_valid[0] || send_queue.size() == 0 || s_raster_tready) begin
      fail("second cut did not stall the port");
    end
    start_writes = writes_by_stream[0];
    repeat (20) @(negedge clk);
    if (writes_by_stream[0] != start_writes) begin
      fail("stream 0 wrote past a pending cut");
    end
    cut_hold[0] = 1'b0;
    wait_idle();
    check_counts("cut wait");

    // fill a ring while release holds
    $display("test ring full: writes stop at the ring size until release moves");
    release_hold[2] = 1'b1;
    start_writes = writes_by_stream[2];
    for (int frame = 0; frame < 3; frame++) begin
      send_frame(2);
    end
    repeat (200) @(negedge clk);
    held = writes_by_stream[2] - start_writes;
    if (int'(u_dut.wpos[2]) - int'(release_pos[2]) != int'(cfg[2].ring_beats) || s_raster_tready) begin
      fail($sformatf("ring full: wpos %0d release %0d ring %0d", u_dut.wpos[2], release_pos[2], cfg[2].ring_beats));
    end
    $display("ring full: %0d beats written before the stall", held);
    release_hold[2] = 1'b0;
    wait_idle();
    check_counts("ring full");

    // fill the write queues
    $display("test queue full: no pops, the port stalls, then drains");
    pop_pct = 0;
    send_frame(0);
    send_frame(2);
    repeat (100) @(negedge clk);
    stalled = !s_raster_tready && send_queue.size() > 0;
    if (!stalled) begin
      fail("queue full did not stall the port");
    end
    pop_pct = 30;
    wait_idle();
    check_counts("queue full");

    // aim five streams at one bank group
    $display("test group collision: back-to-back beats to one full bank group");
    disable_stream(0);
    wait_idle();
    pop_pct = 0;
    enable_stream(0, 1, 4, 100, 1);
    for (int s = 4; s < 8; s++) begin
      enable_stream(s, 1, 4, 100 + s, 1);
    end
    send_beat(0, 1'b1, 1'b1, 1'b1);
    for (int s = 4; s < 8; s++) begin
      send_beat(s, 1'b1, 1'b1, 1'b1);
    end
    repeat (40) @(negedge clk);
    if (writes_by_stream[7] != 0 || expected_writes.size() != 1) begin
      fail("fifth beat to a full bank group was not held");
    end
    pop_pct = 50;
    for (int s = 4; s < 8; s++) begin
      send_frame(s);
    end
    wait_idle();
    for (int s = 4; s < 8; s++) begin
      disable_stream(s);
    end
    check_counts("group collision");
    disable_stream(0);
    wait_idle();
    enable_stream(0, 3, 4, 0, 2);

    // re-enable at a new ring base
    $display("test re-enable: positions restart at a new ring base");
    disable_stream(1);
    send_frame(1);
    wait_idle();
    enable_stream(1, 2, 2, 40, 2);
    repeat (2) @(negedge clk);
    if (ingress_synced[1]) begin
      fail("stream 1 synced before its first frame start");
    end
    send_frame(1);
    send_frame(1);
    wait_idle();
    check_counts("re-enable");

    // measure the sustained rate
    $display("test rate: full valid and pops, one and two streams");
    pop_pct = 100;
    release_pct = 100;
    valid_pct = 100;
    enable_stream(4, 16, 64, 64, 64);
    enable_stream(5, 13, 64, 128, 64);
    for (int line = 0; line < 64; line++) begin
      send_line(4, line == 0, 16);
    end
    repeat (20) @(negedge clk);
    start_cycle = int'(cycle);
    start_beats = accepted_beats;
    repeat (800) @(negedge clk);
    $display("FIGURE ingress_rate_one_stream_pct %0d", (accepted_beats - start_beats) * 100 / (int'(cycle) - start_cycle));
    if ((accepted_beats - start_beats) * 100 < 95 * (int'(cycle) - start_cycle)) begin
      fail("one stream below 95% of cycles");
    end
    wait_idle();
    for (int line = 0; line < 64; line++) begin
      send_line(4, line == 0, 16);
      send_line(5, line == 0, 13);
    end
    repeat (20) @(negedge clk);
    start_cycle = int'(cycle);
    start_beats = accepted_beats;
    repeat (1500) @(negedge clk);
    $display("FIGURE ingress_rate_two_streams_pct %0d", (accepted_beats - start_beats) * 100 / (int'(cycle) - start_cycle));
    if ((accepted_beats - start_beats) * 100 < 90 * (int'(cycle) - start_cycle)) begin
      fail("two streams below 90% of cycles");
    end
    wait_idle();
    check_counts("rate");

    // reset the core in traffic
    $display("test core reset in traffic");
    pop_pct = 50;
    for (int frame = 0; frame < 4; frame++) begin
      send_frame(0);
      send_frame(2);
    end
    repeat (30) @(negedge clk);
    core_reset(32);
    send_beat(0, 1'b1, 1'b1, 1'b1);
    repeat (20) @(negedge clk);
    if (commit_pos != '0 || cut_valid != '0 || ingress_busy != '0 || ingress_synced != '0) begin
      fail("stream state not cleared by reset");
    end
    enable_stream(0, 3, 4, 0, 2);
    send_line(0, 1'b0, 3);
    send_frame(0);
    send_frame(0);
    wait_idle();
    check_counts("core reset");

    if (errors == 0) begin
      $display("UNIT PASS pktz_ingress (%0d writes)", push_count);
    end else begin
      $display("UNIT FAIL pktz_ingress (%0d errors)", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2000000;
    $display("UNIT FAIL pktz_ingress (timeout)");
    $finish;
  end

endmodule
