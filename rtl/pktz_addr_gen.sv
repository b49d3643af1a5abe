// Gather address generator

module pktz_addr_gen
  import pktz_pkg::*;
#(
  parameter  int NUM_BANKS = 16,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                desc_valid,
  output logic                                desc_take,
  input  logic [STREAM_BITS-1:0]              desc_stream,
  input  logic [ROW_BITS-1:0]                 desc_ring_base,
  input  logic [ROW_BITS-1:0]                 desc_ring_last,
  input  logic [BANK_BITS-1:0]                desc_tail_bank,
  input  logic [ROW_BITS-1:0]                 desc_tail_row,
  input  logic [2:0]                          desc_tail_lane,
  input  logic [2:0]                          desc_tail_shift,
  input  logic                                desc_cross,
  input  logic [10:0]                         desc_end_beat,
  input  logic [4:0]                          desc_merge,
  input  logic [2:0]                          desc_end_count,
  input  logic [BANK_BITS-1:0]                desc_head_bank,
  input  logic [ROW_BITS-1:0]                 desc_head_row,
  input  logic [10:0]                         desc_last_beat,
  input  logic [5:0]                          desc_last_bytes,
  input  logic [POS_BITS-1:0]                 desc_release,

  input  logic                                credit_ok,
  output logic                                beat_issue,

  output logic [NUM_BANKS-1:0]                rd_valid,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]  rd_row,
  output logic [NUM_BANKS-1:0][2:0]           rd_lane,

  output logic                                done_valid,
  output logic [STREAM_BITS-1:0]              done_stream,
  output logic [POS_BITS-1:0]                 done_release,

  output logic                                ctl_valid,
  output logic                                ctl_first,
  output logic                                ctl_last,
  output logic [STREAM_BITS-1:0]              ctl_stream,
  output logic [5:0]                          ctl_bytes,
  output logic [2:0]                          ctl_shift,
  output logic                                ctl_line_end,
  output logic [4:0]                          ctl_merge
);

  localparam int CTL_STAGES = 4;

  typedef struct packed {
    logic                   valid;
    logic                   first;
    logic                   last;
    logic [STREAM_BITS-1:0] stream;
    logic [5:0]             bytes;
    logic [2:0]             shift;
    logic                   line_end;
    logic [4:0]             merge;
  } beat_ctl_t;

  // current packet
  logic                   active;
  logic                   first_beat;
  logic                   last_beat;
  logic                   end_beat;
  logic [10:0]            beats_left;
  logic [10:0]            beats_to_end;
  logic [STREAM_BITS-1:0] stream;
  logic [ROW_BITS-1:0]    ring_base;
  logic [ROW_BITS-1:0]    ring_last;
  logic                   crossing;
  logic [2:0]             tail_shift;
  logic [2:0]             head_shift;
  logic [4:0]             merge;
  logic [2:0]             end_count;
  logic [5:0]             last_bytes;
  logic [POS_BITS-1:0]    release_pos;

  // read window pointers
  logic [BANK_BITS-1:0]   tail_bank;
  logic [ROW_BITS-1:0]    tail_row;
  logic [ROW_BITS-1:0]    tail_row_next;
  logic [2:0]             tail_lane;
  logic [2:0]             tail_count;
  logic [BANK_BITS-1:0]   head_bank;
  logic [ROW_BITS-1:0]    head_row;
  logic [ROW_BITS-1:0]    head_row_next;
  logic [2:0]             head_lane;
  logic [2:0]             head_count;

  logic                   issue;
  logic                   load;
  logic                   load_end_beat;

  logic [BANK_BITS-1:0]   step_bank;
  logic [ROW_BITS-1:0]    step_row;
  logic [ROW_BITS-1:0]    step_row_next;
  logic [2:0]             step_count;
  logic [BANK_BITS:0]     step_sum;
  logic                   step_wrap;

  beat_ctl_t [CTL_STAGES-1:0] ctl_pipe;

  // next row of the ring
  function automatic logic [ROW_BITS-1:0] ring_next(input logic [ROW_BITS-1:0] current,
                                                    input logic [ROW_BITS-1:0] base,
                                                    input logic [ROW_BITS-1:0] last);
    return current == last ? base : current + ROW_BITS'(1);
  endfunction

  // beat_issue is high in the cycle that loads G0, so the output unit counts
  // the beat against the same credit_ok that allowed it.
  assign issue = active & credit_ok;
  assign beat_issue = issue;
  assign load = desc_valid & (~active | (issue & last_beat));
  assign desc_take = load;
  assign load_end_beat = desc_cross & (desc_end_beat == 11'd0);

  // step the window past the words just read
  always_comb begin
    if (end_beat) begin
      step_bank = head_bank;
      step_row = head_row;
      step_row_next = head_row_next;
      step_count = head_count;
    end else begin
      step_bank = tail_bank;
      step_row = tail_row;
      step_row_next = tail_row_next;
      step_count = tail_count;
    end
    step_sum = {1'b0, step_bank} + (BANK_BITS+1)'(step_count);
    step_wrap = step_sum >= (BANK_BITS+1)'(NUM_BANKS);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (issue && last_beat) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_beat <= 1'b0;
      last_beat <= 1'b0;
      end_beat <= 1'b0;
      beats_left <= '0;
      beats_to_end <= '0;
      tail_bank <= '0;
      tail_row <= '0;
      tail_row_next <= '0;
      tail_lane <= '0;
      tail_count <= '0;
      head_bank <= '0;
      head_row <= '0;
      head_row_next <= '0;
      head_lane <= '0;
      head_count <= '0;
    end else if (load) begin
      first_beat <= 1'b1;
      last_beat <= desc_last_beat == 11'd0;
      end_beat <= load_end_beat;
      beats_left <= desc_last_beat;
      beats_to_end <= desc_end_beat;
      tail_bank <= desc_tail_bank;
      tail_row <= desc_tail_row;
      tail_row_next <= ring_next(desc_tail_row, desc_ring_base, desc_ring_last);
      tail_lane <= desc_tail_lane;
      tail_count <= load_end_beat ? desc_end_count : 3'd4 - desc_tail_lane;
      head_bank <= desc_head_bank;
      head_row <= desc_head_row;
      head_row_next <= ring_next(desc_head_row, desc_ring_base, desc_ring_last);
      head_lane <= 3'd1 + 3'(desc_merge[4:3]);
      head_count <= 3'd4 - 3'(desc_merge[4:3]);
    end else if (issue) begin
      first_beat <= 1'b0;
      last_beat <= beats_left == 11'd1;
      end_beat <= crossing && beats_to_end == 11'd1;
      beats_left <= beats_left - 11'd1;
      beats_to_end <= beats_to_end - 11'd1;
      tail_bank <= step_wrap ? BANK_BITS'(step_sum - (BANK_BITS+1)'(NUM_BANKS)) : step_sum[BANK_BITS-1:0];
      tail_row <= step_wrap ? step_row_next : step_row;
      tail_row_next <= step_wrap ? ring_next(step_row_next, ring_base, ring_last) : step_row_next;
      tail_lane <= 3'd0;
      tail_count <= crossing && beats_to_end == 11'd1 ? end_count : 3'd4;
    end
  end

  // packet constants
  always_ff @(posedge clk) begin
    if (rst) begin
      stream <= '0;
      ring_base <= '0;
      ring_last <= '0;
      crossing <= 1'b0;
      tail_shift <= '0;
      head_shift <= '0;
      merge <= '0;
      end_count <= '0;
      last_bytes <= '0;
      release_pos <= '0;
    end else if (load) begin
      stream <= desc_stream;
      ring_base <= desc_ring_base;
      ring_last <= desc_ring_last;
      crossing <= desc_cross;
      tail_shift <= desc_tail_shift;
      head_shift <= 3'd0 - desc_merge[2:0];
      merge <= desc_merge;
      end_count <= desc_end_count;
      last_bytes <= desc_last_bytes;
      release_pos <= desc_release;
    end else if (issue && end_beat) begin
      tail_shift <= head_shift;
    end
  end

  // Tail words take lanes upward from the lane of the first word, and head
  // words always end in lane 4, so the rotator finds the head in lanes 1 to 4.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [BANK_BITS:0]  tail_offset;
    logic [BANK_BITS:0]  head_offset;
    logic [BANK_BITS:0]  tail_distance;
    logic [BANK_BITS:0]  head_distance;
    logic                tail_hit;
    logic                head_hit;
    logic [ROW_BITS-1:0] tail_bank_row;
    logic [ROW_BITS-1:0] head_bank_row;

    assign tail_offset = (BANK_BITS+1)'(b) - {1'b0, tail_bank};
    assign head_offset = (BANK_BITS+1)'(b) - {1'b0, head_bank};
    assign tail_distance = tail_offset[BANK_BITS] ? tail_offset + (BANK_BITS+1)'(NUM_BANKS) : tail_offset;
    assign head_distance = head_offset[BANK_BITS] ? head_offset + (BANK_BITS+1)'(NUM_BANKS) : head_offset;
    assign tail_hit = tail_distance < (BANK_BITS+1)'(tail_count);
    assign head_hit = end_beat & (head_distance < (BANK_BITS+1)'(head_count));
    assign tail_bank_row = tail_offset[BANK_BITS] ? tail_row_next : tail_row;
    assign head_bank_row = head_offset[BANK_BITS] ? head_row_next : head_row;

    always_ff @(posedge clk) begin
      if (rst) begin
        rd_valid[b] <= 1'b0;
      end else begin
        rd_valid[b] <= issue & (tail_hit | head_hit);
      end
    end

    always_ff @(posedge clk) begin
      rd_row[b] <= tail_hit ? tail_bank_row : head_bank_row;
      rd_lane[b] <= tail_hit ? tail_lane + 3'(tail_distance) : head_lane + 3'(head_distance);
    end
  end

  // beat control, carried to the lane register
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_pipe <= '0;
    end else begin
      ctl_pipe[0].valid <= issue;
      ctl_pipe[0].first <= first_beat;
      ctl_pipe[0].last <= last_beat;
      ctl_pipe[0].stream <= stream;
      ctl_pipe[0].bytes <= last_beat ? last_bytes : 6'd32;
      ctl_pipe[0].shift <= tail_shift;
      ctl_pipe[0].line_end <= end_beat;
      ctl_pipe[0].merge <= merge;
      for (int k = 1; k < CTL_STAGES; k++) begin
        ctl_pipe[k] <= ctl_pipe[k-1];
      end
    end
  end

  assign ctl_valid = ctl_pipe[CTL_STAGES-1].valid;
  assign ctl_first = ctl_pipe[CTL_STAGES-1].first;
  assign ctl_last = ctl_pipe[CTL_STAGES-1].last;
  assign ctl_stream = ctl_pipe[CTL_STAGES-1].stream;
  assign ctl_bytes = ctl_pipe[CTL_STAGES-1].bytes;
  assign ctl_shift = ctl_pipe[CTL_STAGES-1].shift;
  assign ctl_line_end = ctl_pipe[CTL_STAGES-1].line_end;
  assign ctl_merge = ctl_pipe[CTL_STAGES-1].merge;

  // release the packet's beats once its last read is in G0
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_stream <= '0;
      done_release <= '0;
    end else begin
      done_valid <= issue & last_beat;
      done_stream <= stream;
      done_release <= release_pos;
    end
  end

endmodule
