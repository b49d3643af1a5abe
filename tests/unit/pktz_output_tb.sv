// Header and output unit testbench

`timescale 1ns / 1ps

module pktz_output_tb;
  import pktz_pkg::*;

  typedef struct packed {
    logic                   valid;
    logic [BEAT_BITS-1:0]   data;
    logic                   first;
    logic                   last;
    logic [STREAM_BITS-1:0] stream;
    logic [5:0]             bytes;
  } rotator_beat_t;

  typedef struct packed {
    logic [BEAT_BITS-1:0]  data;
    logic [BEAT_BYTES-1:0] keep;
    logic [3:0]            user;
    logic                  last;
  } expected_beat_t;

  localparam int FIFO_BEATS = 9;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int MAX_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  logic                   hdr_push = 1'b0;
  packet_hdr_t            hdr_info = '0;
  logic                   hdr_room;

  logic                   beat_valid;
  logic [BEAT_BITS-1:0]   beat_data;
  logic [BEAT_BYTES-1:0]  beat_keep;
  logic [3:0]             beat_user;
  logic                   beat_last;
  logic                   beat_issue;
  logic                   credit_ok;

  logic [BEAT_BITS-1:0]   m_packet_tdata;
  logic [BEAT_BYTES-1:0]  m_packet_tkeep;
  logic [3:0]             m_packet_tuser;
  logic                   m_packet_tlast;
  logic                   m_packet_tvalid;
  logic                   m_packet_tready = 1'b0;

  // model the gather pipeline from G0 to G5
  rotator_beat_t issue_next = '0;
  rotator_beat_t stage [6];

  rotator_beat_t  pending_beats [$];
  packet_hdr_t    pending_headers [$];
  expected_beat_t expected_beats [$];
  logic [7:0]     packet_octets [$];

  int  random_packets = 400;
  int  sweep_ready [2] = '{100, 30};
  int  cycle = 0;
  int  errors = 0;
  int  headers_pushed = 0;
  int  first_beats_issued = 0;
  int  ready_percent = 100;
  int  issue_percent = 100;
  bit  issue_enable = 1'b1;

  int  issued = 0;
  int  arrived = 0;
  int  delivered = 0;
  int  packets_built = 0;
  int  max_outstanding = 0;
  int  max_occupancy = 0;

  bit  measuring = 1'b0;
  int  credit_stalls = 0;
  int  issue_count = 0;
  int  first_issue_cycle = -1;
  int  last_issue_cycle = -1;
  int  output_count = 0;
  int  first_output_cycle = -1;
  int  last_output_cycle = -1;

  bit                    was_stalled = 1'b0;
  logic [BEAT_BITS-1:0]  stalled_data;
  logic [BEAT_BYTES-1:0] stalled_keep;
  logic [3:0]            stalled_user;
  logic                  stalled_last;

  always #0.5 clk = ~clk;

  // stop a run that hangs
  always @(posedge clk) begin
    if (cycle > MAX_CYCLES) begin
      $display("UNIT FAIL (no progress after %0d cycles, %0d errors)", cycle, errors);
      $finish;
    end
  end

  pktz_header u_header (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .hdr_push   (hdr_push),
    .hdr_info   (hdr_info),
    .hdr_room   (hdr_room),
    .rot_valid  (stage[5].valid),
    .rot_data   (stage[5].data),
    .rot_first  (stage[5].first),
    .rot_last   (stage[5].last),
    .rot_stream (stage[5].stream),
    .rot_bytes  (stage[5].bytes),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_user  (beat_user),
    .beat_last  (beat_last)
  );

  pktz_output u_output (
    .clk             (clk),
    .rst             (rst),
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

  // Pulse beat_issue in the cycle that loads G0, as the address generator does.
  assign beat_issue = issue_next.valid;

  // report a mismatch
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // append a big-endian field
  task automatic append_field(input logic [31:0] value, input int octets);
    for (int k = octets - 1; k >= 0; k--) begin
      packet_octets.push_back(value[8*k +: 8]);
    end
  endtask

  // build a header with random fields
  function automatic packet_hdr_t random_header(input bit two_srd, input bit marker);
    packet_hdr_t header;
    header.stream = 3'($urandom);
    header.marker = marker;
    header.two_srd = two_srd;
    header.seq = $urandom;
    header.timestamp = $urandom;
    header.pt = 7'($urandom);
    header.ssrc = $urandom;
    header.srd1_length = 16'($urandom);
    header.srd1_row = 15'($urandom_range(0, 32766));
    header.srd1_offset = 15'($urandom);
    header.srd2_length = two_srd ? 16'($urandom) : 16'h0;
    return header;
  endfunction

  // queue one packet with its expected beats
  task automatic add_packet(input packet_hdr_t header, input int payload_octets);
    int header_octets;
    int total;
    int beats;
    int position;
    rotator_beat_t  beat;
    expected_beat_t expected;

    packet_octets.delete();
    packet_octets.push_back(8'h80);
    packet_octets.push_back({header.marker, header.pt});
    append_field({16'h0, header.seq[15:0]}, 2);
    append_field(header.timestamp, 4);
    append_field(header.ssrc, 4);
    append_field({16'h0, header.seq[31:16]}, 2);
    append_field({16'h0, header.srd1_length}, 2);
    append_field({16'h0, 1'b0, header.srd1_row}, 2);
    append_field({16'h0, header.two_srd, header.srd1_offset}, 2);
    if (header.two_srd) begin
      append_field({16'h0, header.srd2_length}, 2);
      append_field({16'h0, 1'b0, header.srd1_row + 15'd1}, 2);
      append_field(32'h0, 2);
    end
    header_octets = packet_octets.size();

    repeat (payload_octets) begin
      packet_octets.push_back(8'($urandom));
    end
    total = packet_octets.size();
    beats = (total + BEAT_BYTES - 1) / BEAT_BYTES;

    for (int b = 0; b < beats; b++) begin
      beat.valid = 1'b1;
      beat.first = b == 0;
      beat.last = b == beats - 1;
      beat.stream = header.stream;
      beat.bytes = beat.last ? 6'(total - BEAT_BYTES * b) : 6'(BEAT_BYTES);
      expected.user = {beat.first, header.stream};
      expected.last = beat.last;
      for (int k = 0; k < BEAT_BYTES; k++) begin
        position = BEAT_BYTES * b + k;
        expected.keep[k] = position < total;
        expected.data[8*k +: 8] = position < total ? packet_octets[position] : 8'h00;
        beat.data[8*k +: 8] = position >= header_octets && position < total ? packet_octets[position] : 8'($urandom);
      end
      pending_beats.push_back(beat);
      expected_beats.push_back(expected);
    end

    pending_headers.push_back(header);
    packets_built++;
  endtask

  // decide pushes, issues and tready in each cycle
  always @(negedge clk) begin
    hdr_push = 1'b0;
    issue_next = '0;

    if (!rst && hdr_room && pending_headers.size() > 0) begin
      hdr_push = 1'b1;
      hdr_info = pending_headers.pop_front();
      headers_pushed++;
    end

    if (!rst && issue_enable && pending_beats.size() > 0 && $urandom_range(99) < issue_percent
        && (!pending_beats[0].first || first_beats_issued < headers_pushed)) begin
      if (credit_ok) begin
        issue_next = pending_beats.pop_front();
        if (issue_next.first) begin
          first_beats_issued++;
        end
        if (measuring) begin
          if (first_issue_cycle < 0) begin
            first_issue_cycle = cycle;
          end
          last_issue_cycle = cycle;
          issue_count++;
        end
      end else if (measuring) begin
        credit_stalls++;
      end
    end

    m_packet_tready = $urandom_range(99) < ready_percent;
  end

  // advance the pipeline model
  always @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 6; s++) begin
        stage[s] <= '0;
      end
    end else begin
      stage[0] <= issue_next;
      for (int s = 1; s < 6; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  // check every transfer on m_packet
  always @(posedge clk) begin
    expected_beat_t expected;

    cycle++;

    if (was_stalled && !rst) begin
      if (!m_packet_tvalid) begin
        fail("tvalid fell while the beat was stalled");
      end else if (m_packet_tdata !== stalled_data || m_packet_tkeep !== stalled_keep
                   || m_packet_tuser !== stalled_user || m_packet_tlast !== stalled_last) begin
        fail("stalled beat changed");
      end
    end
    was_stalled = m_packet_tvalid && !m_packet_tready;
    stalled_data = m_packet_tdata;
    stalled_keep = m_packet_tkeep;
    stalled_user = m_packet_tuser;
    stalled_last = m_packet_tlast;

    if (beat_issue) begin
      issued++;
    end
    if (beat_valid) begin
      arrived++;
    end

    if (m_packet_tvalid && m_packet_tready) begin
      delivered++;
      if (measuring) begin
        if (first_output_cycle < 0) begin
          first_output_cycle = cycle;
        end
        last_output_cycle = cycle;
        output_count++;
      end
      if (expected_beats.size() == 0) begin
        fail("unexpected beat");
      end else begin
        expected = expected_beats.pop_front();
        if (m_packet_tkeep !== expected.keep) begin
          fail($sformatf("tkeep %h, expected %h", m_packet_tkeep, expected.keep));
        end
        if (m_packet_tuser !== expected.user || m_packet_tlast !== expected.last) begin
          fail($sformatf("tuser %h tlast %b, expected %h %b", m_packet_tuser, m_packet_tlast,
                         expected.user, expected.last));
        end
        for (int k = 0; k < BEAT_BYTES; k++) begin
          if (expected.keep[k] && m_packet_tdata[8*k +: 8] !== expected.data[8*k +: 8]) begin
            fail($sformatf("octet %0d is %h, expected %h", k, m_packet_tdata[8*k +: 8],
                           expected.data[8*k +: 8]));
          end
        end
      end
    end

    if (issued - delivered > max_outstanding) begin
      max_outstanding = issued - delivered;
    end
    if (arrived - delivered > max_occupancy) begin
      max_occupancy = arrived - delivered;
    end
    if (arrived - delivered > FIFO_BEATS) begin
      fail("more beats held than the queue has entries");
    end
  end

  // wait for every queued packet to leave
  task automatic drain(input string phase);
    int waited;
    waited = 0;
    while (pending_headers.size() > 0 || pending_beats.size() > 0 || expected_beats.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("%s: timeout with %0d beats outstanding", phase, expected_beats.size()));
        pending_headers.delete();
        pending_beats.delete();
        expected_beats.delete();
      end
    end
    repeat (12) @(posedge clk);
    $display("[%0d] %s: done, %0d beats sent, %0d errors", cycle, phase, delivered, errors);
  endtask

  // clear the bench state at a reset
  task automatic flush_bench();
    pending_headers.delete();
    pending_beats.delete();
    expected_beats.delete();
    headers_pushed = 0;
    first_beats_issued = 0;
    issued = 0;
    arrived = 0;
    delivered = 0;
  endtask

  // pulse rst for a number of cycles
  task automatic apply_reset(input int cycles);
    @(posedge clk);
    #0.2;
    rst = 1'b1;
    @(posedge clk);
    #0.2;
    if (m_packet_tvalid || credit_ok || hdr_room || beat_valid) begin
      fail("control outputs still set after the first reset edge");
    end
    if (m_packet_tkeep != '0 || m_packet_tuser != '0 || m_packet_tlast) begin
      fail("m_packet control fields not cleared by reset");
    end
    flush_bench();
    repeat (cycles - 1) @(posedge clk);
    #0.2;
    rst = 1'b0;
  endtask

  initial begin
    int seed;
    int pushed_before;
    packet_hdr_t header;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("random_packets=%d", random_packets));

    $display("[%0d] reset", cycle);
    repeat (4) @(posedge clk);
    #0.2;
    rst = 1'b0;
    repeat (2) @(posedge clk);
    #0.2;
    if (!credit_ok || !hdr_room || m_packet_tvalid) begin
      fail("idle state after reset");
    end

    // check header layout for both lengths
    $display("[%0d] header layout", cycle);
    for (int two_srd = 0; two_srd < 2; two_srd++) begin
      for (int marker = 0; marker < 2; marker++) begin
        header = random_header(1'(two_srd), 1'(marker));
        header.seq = 32'h1234_5678;
        header.timestamp = 32'h9ABC_DEF0;
        header.ssrc = 32'h0F1E_2D3C;
        header.pt = 7'd96;
        header.srd1_row = 15'h00FF;
        header.srd1_offset = 15'h7FFF;
        add_packet(header, 100);
      end
    end
    add_packet(random_header(1'b0, 1'b0), 12);
    add_packet(random_header(1'b1, 1'b1), 6);
    add_packet(random_header(1'b0, 1'b1), 1);
    drain("header layout");

    // sweep every last-beat length, passing the queue and through it
    foreach (sweep_ready[pass]) begin
      $display("[%0d] last-beat tkeep, tready %0d%%", cycle, sweep_ready[pass]);
      ready_percent = sweep_ready[pass];
      for (int two_srd = 0; two_srd < 2; two_srd++) begin
        for (int residue = 1; residue <= BEAT_BYTES; residue++) begin
          add_packet(random_header(1'(two_srd), 1'($urandom)), 2 * BEAT_BYTES + residue - (two_srd != 0 ? 26 : 20));
        end
      end
      drain("last-beat tkeep");
    end
    ready_percent = 100;

    // fill the header queue
    $display("[%0d] header queue full", cycle);
    issue_enable = 1'b0;
    pushed_before = headers_pushed;
    for (int p = 0; p < 6; p++) begin
      add_packet(random_header(1'($urandom), 1'b0), 200);
    end
    repeat (10) @(posedge clk);
    #0.2;
    if (hdr_room || headers_pushed - pushed_before != 4) begin
      fail($sformatf("header queue took %0d headers", headers_pushed - pushed_before));
    end
    issue_enable = 1'b1;
    drain("header queue full");

    // measure the rate with tready held high
    $display("[%0d] full rate", cycle);
    ready_percent = 100;
    measuring = 1'b1;
    for (int p = 0; p < 16; p++) begin
      add_packet(random_header(1'($urandom), 1'(p == 15)), 1200);
    end
    drain("full rate");
    measuring = 1'b0;
    $display("[%0d] full rate: %0d beats issued in %0d cycles, %0d sent in %0d cycles, %0d credit stalls",
             cycle, issue_count, last_issue_cycle - first_issue_cycle + 1, output_count,
             last_output_cycle - first_output_cycle + 1, credit_stalls);
    if (issue_count != last_issue_cycle - first_issue_cycle + 1 || credit_stalls != 0
        || output_count != last_output_cycle - first_output_cycle + 1 || output_count != issue_count) begin
      fail("beats were not issued and sent every cycle");
    end

    // hold tready low, then release it
    $display("[%0d] long stall", cycle);
    ready_percent = 0;
    for (int p = 0; p < 3; p++) begin
      add_packet(random_header(1'($urandom), 1'b0), 300);
    end
    repeat (40) @(posedge clk);
    #0.2;
    $display("[%0d] long stall: %0d issued, %0d held, credit_ok %b", cycle, issued - delivered,
             arrived - delivered, credit_ok);
    if (issued - delivered != FIFO_BEATS || arrived - delivered != FIFO_BEATS || credit_ok) begin
      fail("stalled queue does not hold exactly its depth");
    end
    ready_percent = 100;
    drain("long stall");

    // send random packets under random tready
    $display("[%0d] random tready", cycle);
    for (int p = 0; p < random_packets; p++) begin
      add_packet(random_header(1'($urandom), 1'($urandom)), $urandom_range(1, 1300));
      if (p % 20 == 0) begin
        ready_percent = $urandom_range(1, 20) * 5;
        issue_percent = $urandom_range(2, 4) * 25;
        while (pending_beats.size() > 60) begin
          @(posedge clk);
        end
        #0.2;
      end
    end
    drain("random tready");
    ready_percent = 100;
    issue_percent = 100;

    // reset in mid-traffic and send at once
    $display("[%0d] reset in traffic", cycle);
    for (int round = 0; round < 4; round++) begin
      ready_percent = round * 30 + 10;
      for (int p = 0; p < 4; p++) begin
        add_packet(random_header(1'($urandom), 1'($urandom)), $urandom_range(1, 600));
      end
      repeat ($urandom_range(5, 60)) @(posedge clk);
      apply_reset(3);
      add_packet(random_header(1'b1, 1'b1), 500);
      add_packet(random_header(1'b0, 1'b0), 40);
      drain("after reset");
    end

    $display("[%0d] %0d packets, max outstanding %0d, max held %0d", cycle, packets_built,
             max_outstanding, max_occupancy);
    if (max_outstanding != FIFO_BEATS || max_occupancy != FIFO_BEATS) begin
      fail("queue depth was not reached");
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
