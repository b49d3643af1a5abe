// Gather packet scheduler

module pktz_packet_sched
  import pktz_pkg::*;
#(
  parameter  int NUM_BANKS = 16,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  stream_cfg_t [NUM_STREAMS-1:0]         cfg,
  output logic [NUM_STREAMS-1:0]                seq_step,
  output logic [NUM_STREAMS-1:0]                ts_step,
  output logic [NUM_STREAMS-1:0]                cut_count,
  output logic [NUM_STREAMS-1:0]                gather_busy,

  input  logic [NUM_STREAMS-1:0][POS_BITS-1:0]  commit_pos,
  input  logic [NUM_STREAMS-1:0]                cut_valid,
  input  logic [NUM_STREAMS-1:0][POS_BITS-1:0]  cut_pos,
  input  logic [NUM_STREAMS-1:0][10:0]          cut_phys,
  output logic [NUM_STREAMS-1:0][POS_BITS-1:0]  release_pos,
  output logic [NUM_STREAMS-1:0]                cut_clear,

  output logic                                  hdr_push,
  output packet_hdr_t                           hdr_info,
  input  logic                                  hdr_room,

  output logic                                  desc_valid,
  input  logic                                  desc_take,
  output logic [STREAM_BITS-1:0]                desc_stream,
  output logic [ROW_BITS-1:0]                   desc_ring_base,
  output logic [ROW_BITS-1:0]                   desc_ring_last,
  output logic [BANK_BITS-1:0]                  desc_tail_bank,
  output logic [ROW_BITS-1:0]                   desc_tail_row,
  output logic [2:0]                            desc_tail_lane,
  output logic [2:0]                            desc_tail_shift,
  output logic                                  desc_cross,
  output logic [10:0]                           desc_end_beat,
  output logic [4:0]                            desc_merge,
  output logic [2:0]                            desc_end_count,
  output logic [BANK_BITS-1:0]                  desc_head_bank,
  output logic [ROW_BITS-1:0]                   desc_head_row,
  output logic [10:0]                           desc_last_beat,
  output logic [5:0]                            desc_last_bytes,
  output logic [POS_BITS-1:0]                   desc_release,

  input  logic                                  done_valid,
  input  logic [STREAM_BITS-1:0]                done_stream,
  input  logic [POS_BITS-1:0]                   done_release
);

  localparam int BEATS_PER_ROW = NUM_BANKS / 4;
  localparam int PHYS_BITS = 11;
  localparam int DRAIN_STAGES = 8;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    LOAD_CFG,
    STEP1,
    STEP2,
    STEP3,
    EMIT1,
    EMIT2,
    NEED
  } step_t;

  typedef enum logic [1:0] {
    JOB_PREPARE,
    JOB_PICK,
    JOB_CUT
  } job_t;

  // per-stream gather state
  logic [NUM_STREAMS-1:0][POS_BITS-1:0]  start_pos;
  logic [NUM_STREAMS-1:0][PHYS_BITS-1:0] start_phys;
  logic [NUM_STREAMS-1:0][15:0]          line_offset;
  logic [NUM_STREAMS-1:0][15:0]          pixel_offset;
  logic [NUM_STREAMS-1:0][14:0]          row;
  logic [NUM_STREAMS-1:0][POS_BITS-1:0]  need_pos;
  logic [NUM_STREAMS-1:0]                prepared;
  logic [NUM_STREAMS-1:0]                settled;
  logic [NUM_STREAMS-1:0][1:0]           pending;
  logic [NUM_STREAMS-1:0]                enable_seen;
  logic [NUM_STREAMS-1:0]                enable_rise;
  logic [NUM_STREAMS-1:0]                live;
  logic [NUM_STREAMS-1:0]                covered;
  logic [NUM_STREAMS-1:0]                cut_hit;

  // selection
  logic [NUM_STREAMS-1:0]                ok_pick;
  logic [NUM_STREAMS-1:0]                ok_cut;
  logic [NUM_STREAMS-1:0]                ok_prepare;
  logic [NUM_STREAMS-1:0]                eligible;
  logic [NUM_STREAMS-1:0]                rr_mask;
  logic [NUM_STREAMS-1:0]                grant;
  logic [STREAM_BITS-1:0]                next_pick;
  logic                                  pick_found;

  // packet engine
  step_t                                 step;
  logic                                  rested;
  job_t                                  job;
  logic [STREAM_BITS-1:0]                job_stream;
  logic [NUM_STREAMS-1:0]                state_select;
  logic [NUM_STREAMS-1:0]                cfg_select;
  stream_cfg_t                           chosen_cfg;
  logic [POS_BITS-1:0]                   chosen_pos;
  logic [PHYS_BITS-1:0]                  chosen_phys;
  logic [15:0]                           chosen_offset;
  logic [15:0]                           chosen_pixel;
  logic [14:0]                           chosen_row;

  logic [15:0]                           w_line_octets;
  logic [15:0]                           w_line_pixels;
  logic [14:0]                           w_frame_lines;
  logic [15:0]                           w_payload;
  logic [15:0]                           w_payload_pixels;
  logic [PHYS_BITS-1:0]                  w_ring_beats;
  logic [ROW_BITS-1:0]                   w_ring_base;
  logic [31:0]                           w_seq;
  logic [31:0]                           w_timestamp;
  logic [6:0]                            w_pt;
  logic [31:0]                           w_ssrc;

  logic [POS_BITS-1:0]                   w_pos;
  logic [PHYS_BITS-1:0]                  w_phys;
  logic [15:0]                           w_offset;
  logic [15:0]                           w_pixel;
  logic [14:0]                           w_row;

  logic [15:0]                           w_rem;
  logic [15:0]                           w_pixel_rem;
  logic [15:0]                           w_row_next;
  logic [15:0]                           w_offset_plus;
  logic [15:0]                           w_pixel_plus;
  logic [15:0]                           w_start_plus;

  logic [16:0]                           w_diff;
  logic [15:0]                           w_pixel_diff;
  logic [11:0]                           w_line_beats_left;
  logic [11:0]                           w_within_need;
  logic                                  w_last_line;

  logic                                  w_eol;
  logic                                  w_cross;
  logic                                  w_marker;
  logic [11:0]                           w_head_need;
  logic [POS_BITS-1:0]                   w_line_pos;
  logic [PHYS_BITS:0]                    w_line_phys_raw;
  logic [POS_BITS-1:0]                   w_within_pos;
  logic [PHYS_BITS:0]                    w_within_phys_raw;

  logic [15:0]                           w_total_m1;
  logic [15:0]                           w_end_octet;
  logic [PHYS_BITS-1:0]                  w_line_phys;
  logic [PHYS_BITS-1:0]                  w_within_phys;
  logic [POS_BITS-1:0]                   w_cross_pos;
  logic [PHYS_BITS:0]                    w_cross_phys_raw;
  logic [2:0]                            w_tail_shift;
  logic [2:0]                            w_tail_lane;

  logic [POS_BITS-1:0]                   need_next;
  logic [3:0]                            tail_end_lanes;
  logic [2:0]                            end_count;

  logic [DRAIN_STAGES-1:0]               drain_valid;
  logic [DRAIN_STAGES-1:0][STREAM_BITS-1:0] drain_stream;

  // wrap a sum of a ring position and at most one ring
  function automatic logic [PHYS_BITS-1:0] ring_wrap(input logic [PHYS_BITS:0] sum,
                                                     input logic [PHYS_BITS-1:0] ring_beats);
    return sum >= {1'b0, ring_beats} ? PHYS_BITS'(sum - {1'b0, ring_beats}) : sum[PHYS_BITS-1:0];
  endfunction

  // row of a ring beat, counted from the ring base
  function automatic logic [ROW_BITS-1:0] beat_row(input logic [PHYS_BITS-1:0] beat);
    return ROW_BITS'(beat / PHYS_BITS'(BEATS_PER_ROW));
  endfunction

  // first bank of a ring beat
  function automatic logic [BANK_BITS-1:0] beat_bank(input logic [PHYS_BITS-1:0] beat);
    return {(BANK_BITS-2)'(beat % PHYS_BITS'(BEATS_PER_ROW)), 2'b00};
  endfunction

  // a before b, modulo the position range
  function automatic logic pos_before(input logic [POS_BITS-1:0] a,
                                      input logic [POS_BITS-1:0] b);
    logic [POS_BITS-1:0] difference;
    difference = a - b;
    return difference[POS_BITS-1];
  endfunction

  // compare positions one cycle ahead of the pick
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      covered[s] <= !pos_before(commit_pos[s], need_pos[s]);
      cut_hit[s] <= cut_valid[s] & pos_before(cut_pos[s], need_pos[s]);
    end
  end

  // find streams with work, one cycle ahead of the pick
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      enable_rise[s] = cfg[s].enable & ~enable_seen[s];
      live[s] = cfg[s].enable & enable_seen[s];
    end
  end

  // Flags one cycle old are safe because the engine waits one cycle in IDLE
  // after every job before it picks again.
  always_ff @(posedge clk) begin
    if (rst) begin
      ok_cut <= '0;
      ok_pick <= '0;
      ok_prepare <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        ok_cut[s] <= live[s] & prepared[s] & settled[s] & cut_hit[s] & (pending[s] == 2'd0);
        ok_pick[s] <= live[s] & prepared[s] & settled[s] & covered[s] & ~cut_hit[s] & ~desc_valid & hdr_room;
        ok_prepare[s] <= live[s] & ~prepared[s];
      end
    end
  end

  assign eligible = ok_cut | ok_pick | ok_prepare;

  // round robin after the last stream served
  always_comb begin
    logic [NUM_STREAMS-1:0] masked;
    masked = eligible & rr_mask;
    if (!rested) begin
      grant = '0;
    end else if (masked != '0) begin
      grant = masked & (~masked + NUM_STREAMS'(1));
    end else begin
      grant = eligible & (~eligible + NUM_STREAMS'(1));
    end
    pick_found = grant != '0;
    next_pick = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (grant[s]) begin
        next_pick = STREAM_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_mask <= '1;
    end else if (state_select != '0) begin
      rr_mask <= ~((state_select << 1) - NUM_STREAMS'(1));
    end
  end

  // next packet's last beat plus one
  always_comb begin
    if (!w_eol) begin
      need_next = w_pos + POS_BITS'(w_within_need);
    end else if (w_cross) begin
      need_next = w_line_pos + POS_BITS'(w_head_need);
    end else begin
      need_next = w_line_pos;
    end
  end

  // tail words of a line-end beat, counted from lane 0
  always_comb begin
    logic [4:0] kept_offset;
    logic [5:0] tail_span;
    kept_offset = w_tail_shift == 3'd0 ? 5'd8 : {2'b00, w_tail_shift};
    tail_span = {1'b0, kept_offset} + {1'b0, w_end_octet[4:0]} - 6'd1;
    tail_end_lanes = 4'(tail_span >> 3);
    if (w_end_octet[15:5] == 11'd0) begin
      end_count = 3'(tail_end_lanes - {1'b0, w_tail_lane});
    end else begin
      end_count = tail_end_lanes[2:0];
    end
  end

  // packet engine
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= IDLE;
      rested <= 1'b0;
      job <= JOB_PREPARE;
      job_stream <= '0;
    end else begin
      rested <= step == IDLE;
      case (step)
        IDLE: begin
          if (pick_found) begin
            step <= LOAD;
            job_stream <= next_pick;
            if ((grant & ok_cut) != '0) begin
              job <= JOB_CUT;
            end else if ((grant & ok_pick) != '0) begin
              job <= JOB_PICK;
            end else begin
              job <= JOB_PREPARE;
            end
          end
        end
        LOAD: begin
          step <= LOAD_CFG;
        end
        LOAD_CFG: begin
          step <= STEP1;
        end
        STEP1: begin
          step <= STEP2;
        end
        STEP2: begin
          step <= STEP3;
        end
        STEP3: begin
          if (job == JOB_PICK) begin
            step <= EMIT1;
          end else begin
            step <= NEED;
          end
        end
        EMIT1: begin
          step <= EMIT2;
        end
        EMIT2: begin
          step <= STEP1;
          job <= JOB_PREPARE;
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // Select the stream one-hot, state first and settings one cycle later,
  // to halve the load on each select flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_select <= '0;
      cfg_select <= '0;
    end else begin
      state_select <= '0;
      if (step == IDLE) begin
        state_select <= grant;
      end
      cfg_select <= state_select;
    end
  end

  always_comb begin
    chosen_pos = '0;
    chosen_phys = '0;
    chosen_offset = '0;
    chosen_pixel = '0;
    chosen_row = '0;
    chosen_cfg = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (job == JOB_CUT) begin
        chosen_pos = chosen_pos | ({POS_BITS{state_select[s]}} & cut_pos[s]);
        chosen_phys = chosen_phys | ({PHYS_BITS{state_select[s]}} & cut_phys[s]);
      end else begin
        chosen_pos = chosen_pos | ({POS_BITS{state_select[s]}} & start_pos[s]);
        chosen_phys = chosen_phys | ({PHYS_BITS{state_select[s]}} & start_phys[s]);
        chosen_offset = chosen_offset | ({16{state_select[s]}} & line_offset[s]);
        chosen_pixel = chosen_pixel | ({16{state_select[s]}} & pixel_offset[s]);
        chosen_row = chosen_row | ({15{state_select[s]}} & row[s]);
      end
      chosen_cfg = chosen_cfg | ({$bits(stream_cfg_t){cfg_select[s]}} & cfg[s]);
    end
  end

  // load the stream settings
  always_ff @(posedge clk) begin
    if (step == LOAD_CFG) begin
      w_line_octets <= chosen_cfg.line_octets;
      w_line_pixels <= chosen_cfg.line_pixels;
      w_frame_lines <= chosen_cfg.frame_lines;
      w_payload <= 16'(chosen_cfg.payload_octets);
      w_payload_pixels <= 16'(chosen_cfg.payload_pixels);
      w_ring_beats <= chosen_cfg.ring_beats;
      w_ring_base <= chosen_cfg.ring_base;
      w_seq <= chosen_cfg.seq;
      w_timestamp <= chosen_cfg.timestamp;
      w_pt <= chosen_cfg.pt;
      w_ssrc <= chosen_cfg.ssrc;
    end
  end

  // work out the next packet
  always_ff @(posedge clk) begin
    case (step)
      LOAD: begin
        w_pos <= chosen_pos;
        w_phys <= chosen_phys;
        w_offset <= chosen_offset;
        w_pixel <= chosen_pixel;
        w_row <= chosen_row;
      end
      STEP1: begin
        w_rem <= w_line_octets - w_offset;
        w_pixel_rem <= w_line_pixels - w_pixel;
        w_row_next <= {1'b0, w_row} + 16'd1;
        w_offset_plus <= w_offset + w_payload;
        w_pixel_plus <= w_pixel + w_payload_pixels;
        w_start_plus <= {11'd0, w_offset[4:0]} + w_payload;
      end
      STEP2: begin
        w_diff <= {1'b0, w_payload} - {1'b0, w_rem};
        w_pixel_diff <= w_payload_pixels - w_pixel_rem;
        w_line_beats_left <= 12'(({1'b0, w_rem} + 17'(w_offset[4:0]) + 17'd31) >> 5);
        w_within_need <= 12'(({1'b0, w_start_plus} + 17'd31) >> 5);
        w_last_line <= w_row_next == {1'b0, w_frame_lines};
      end
      STEP3: begin
        w_eol <= !w_diff[16];
        w_cross <= !w_diff[16] && w_diff[15:0] != 16'd0 && !w_last_line;
        w_marker <= !w_diff[16] && w_last_line;
        w_head_need <= 12'(({1'b0, w_diff[15:0]} + 17'd31) >> 5);
        w_line_pos <= w_pos + POS_BITS'(w_line_beats_left);
        w_line_phys_raw <= {1'b0, w_phys} + w_line_beats_left;
        w_within_pos <= w_pos + POS_BITS'(w_start_plus[15:5]);
        w_within_phys_raw <= {1'b0, w_phys} + 12'(w_start_plus[15:5]);
      end
      EMIT1: begin
        w_total_m1 <= (w_cross ? 16'd25 : 16'd19) + (w_marker ? w_rem : w_payload);
        w_end_octet <= w_rem + 16'd26;
        w_line_phys <= ring_wrap(w_line_phys_raw, w_ring_beats);
        w_within_phys <= ring_wrap(w_within_phys_raw, w_ring_beats);
        w_cross_pos <= w_line_pos + POS_BITS'(w_diff[15:5]);
        w_cross_phys_raw <= w_line_phys_raw + 12'(w_diff[15:5]);
        w_tail_shift <= w_offset[2:0] - (w_cross ? 3'd2 : 3'd4);
        w_tail_lane <= w_cross ? 3'((6'd26 - 6'(w_offset[2:0])) >> 3) : 3'((6'd20 - 6'(w_offset[2:0])) >> 3);
      end
      EMIT2: begin
        if (!w_eol) begin
          w_pos <= w_within_pos;
          w_phys <= w_within_phys;
          w_offset <= w_offset_plus;
          w_pixel <= w_pixel_plus;
        end else if (w_cross) begin
          w_pos <= w_cross_pos;
          w_phys <= ring_wrap(w_cross_phys_raw, w_ring_beats);
          w_offset <= w_diff[15:0];
          w_pixel <= w_pixel_diff;
          w_row <= w_row_next[14:0];
        end else begin
          w_pos <= w_line_pos;
          w_phys <= w_line_phys;
          w_offset <= '0;
          w_pixel <= '0;
          w_row <= w_marker ? 15'd0 : w_row_next[14:0];
        end
      end
      default: begin
      end
    endcase
  end

  // store the prepared state
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (rst || enable_rise[s]) begin
        start_pos[s] <= '0;
        start_phys[s] <= '0;
        line_offset[s] <= '0;
        pixel_offset[s] <= '0;
        row[s] <= '0;
        need_pos[s] <= '0;
        prepared[s] <= 1'b0;
      end else if (step == NEED && job_stream == STREAM_BITS'(s)) begin
        start_pos[s] <= w_pos;
        start_phys[s] <= w_phys;
        line_offset[s] <= w_offset;
        pixel_offset[s] <= w_pixel;
        row[s] <= w_row;
        need_pos[s] <= need_next;
        prepared[s] <= 1'b1;
      end else if (step == IDLE && grant[s]) begin
        prepared[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= '0;
      enable_seen <= '0;
    end else begin
      settled <= prepared;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        enable_seen[s] <= cfg[s].enable;
      end
    end
  end

  // release, pending packets and pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      release_pos <= '0;
      pending <= '0;
      seq_step <= '0;
      ts_step <= '0;
      cut_count <= '0;
      cut_clear <= '0;
    end else begin
      seq_step <= '0;
      ts_step <= '0;
      cut_count <= '0;
      cut_clear <= '0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (enable_rise[s]) begin
          release_pos[s] <= '0;
        end else if (step == LOAD && job == JOB_CUT && state_select[s]) begin
          release_pos[s] <= cut_pos[s];
        end else if (done_valid && done_stream == STREAM_BITS'(s)) begin
          release_pos[s] <= done_release;
        end
        pending[s] <= pending[s]
                      + 2'(step == EMIT2 && job_stream == STREAM_BITS'(s))
                      - 2'(done_valid && done_stream == STREAM_BITS'(s));
      end
      if (step == LOAD && job == JOB_CUT) begin
        cut_clear[job_stream] <= 1'b1;
        cut_count[job_stream] <= 1'b1;
        ts_step[job_stream] <= 1'b1;
      end
      if (step == EMIT2) begin
        seq_step[job_stream] <= 1'b1;
        ts_step[job_stream] <= w_marker;
      end
    end
  end

  // packet descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else if (step == EMIT2) begin
      desc_valid <= 1'b1;
    end else if (desc_take) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step == EMIT2) begin
      desc_stream <= job_stream;
      desc_ring_base <= w_ring_base;
      desc_ring_last <= w_ring_base + beat_row(w_ring_beats - PHYS_BITS'(1));
      desc_tail_bank <= beat_bank(w_phys) | BANK_BITS'(w_offset[4:3]);
      desc_tail_row <= w_ring_base + beat_row(w_phys);
      desc_tail_lane <= w_tail_lane;
      desc_tail_shift <= w_tail_shift;
      desc_cross <= w_cross;
      desc_end_beat <= w_end_octet[15:5];
      desc_merge <= w_end_octet[4:0];
      desc_end_count <= end_count;
      desc_head_bank <= beat_bank(w_line_phys);
      desc_head_row <= w_ring_base + beat_row(w_line_phys);
      desc_last_beat <= w_total_m1[15:5];
      desc_last_bytes <= {1'b0, w_total_m1[4:0]} + 6'd1;
      if (!w_eol) begin
        desc_release <= w_within_pos;
      end else if (w_cross) begin
        desc_release <= w_cross_pos;
      end else begin
        desc_release <= w_line_pos;
      end
    end
  end

  // header fields
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_push <= 1'b0;
    end else begin
      hdr_push <= step == EMIT2;
    end
  end

  always_ff @(posedge clk) begin
    if (step == EMIT2) begin
      hdr_info.stream <= job_stream;
      hdr_info.marker <= w_marker;
      hdr_info.two_srd <= w_cross;
      hdr_info.seq <= w_seq;
      hdr_info.timestamp <= w_timestamp;
      hdr_info.pt <= w_pt;
      hdr_info.ssrc <= w_ssrc;
      hdr_info.srd1_length <= w_eol ? w_rem : w_payload;
      hdr_info.srd1_row <= w_row;
      hdr_info.srd1_offset <= w_pixel[14:0];
      hdr_info.srd2_length <= w_cross ? w_diff[15:0] : 16'd0;
    end
  end

  // busy until the last beat has left the rotator
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= '0;
    end else begin
      drain_valid <= {drain_valid[DRAIN_STAGES-2:0], done_valid};
    end
  end

  always_ff @(posedge clk) begin
    drain_stream <= {drain_stream[DRAIN_STAGES-2:0], done_stream};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_busy <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        gather_busy[s] <= pending[s] != 2'd0;
        if (step != IDLE && job == JOB_PICK && job_stream == STREAM_BITS'(s)) begin
          gather_busy[s] <= 1'b1;
        end
        for (int d = 0; d < DRAIN_STAGES; d++) begin
          if (drain_valid[d] && drain_stream[d] == STREAM_BITS'(s)) begin
            gather_busy[s] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
