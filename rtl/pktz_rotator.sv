// Gather byte rotator

module pktz_rotator
  import pktz_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic [LANES-1:0][WORD_BITS-1:0] lane_data,
  input  logic                            ctl_valid,
  input  logic                            ctl_first,
  input  logic                            ctl_last,
  input  logic [STREAM_BITS-1:0]          ctl_stream,
  input  logic [5:0]                      ctl_bytes,
  input  logic [2:0]                      ctl_shift,
  input  logic                            ctl_line_end,
  input  logic [4:0]                      ctl_merge,

  output logic                            rot_valid,
  output logic [BEAT_BITS-1:0]            rot_data,
  output logic                            rot_first,
  output logic                            rot_last,
  output logic [STREAM_BITS-1:0]          rot_stream,
  output logic [5:0]                      rot_bytes
);

  localparam int WORD_BYTES = WORD_BITS / 8;

  logic [LANES-1:0][WORD_BITS-1:0]  lanes;
  logic [WORD_BITS-1:0]             kept_word;
  logic [WORD_BYTES-1:0]            keep_last_lane;
  logic [BEAT_BYTES-1:0][2:0]       tail_select;
  logic [BEAT_BYTES-1:0][2:0]       head_select;
  logic [BEAT_BYTES-1:0]            head_take;
  logic                             shift_valid;
  logic                             shift_first;
  logic                             shift_last;
  logic [STREAM_BITS-1:0]           shift_stream;
  logic [5:0]                       shift_bytes;
  logic [(LANES*WORD_BYTES)-1:0][7:0] tail_source;
  logic [BEAT_BYTES-1:0][7:0]       head_source;
  logic [BEAT_BYTES-1:0][7:0]       merged;

  // G4: register the lanes and one select set per output octet
  always_ff @(posedge clk) begin
    lanes <= lane_data;
    for (int k = 0; k < BEAT_BYTES; k++) begin
      tail_select[k] <= ctl_shift - 3'd1;
      head_select[k] <= ctl_merge[2:0];
      head_take[k] <= ctl_line_end && 5'(k) >= ctl_merge;
    end
    for (int k = 0; k < WORD_BYTES; k++) begin
      keep_last_lane[k] <= ctl_line_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
      shift_first <= 1'b0;
      shift_last <= 1'b0;
      shift_stream <= '0;
      shift_bytes <= '0;
    end else begin
      shift_valid <= ctl_valid;
      shift_first <= ctl_first;
      shift_last <= ctl_last;
      shift_stream <= ctl_stream;
      shift_bytes <= ctl_bytes;
    end
  end

  // Take the kept word from the G4 register, so the beat now in G4 still
  // sees the word of the beat before it.
  always_ff @(posedge clk) begin
    if (shift_valid) begin
      for (int k = 0; k < WORD_BYTES; k++) begin
        kept_word[8*k +: 8] <= keep_last_lane[k] ? lanes[4][8*k +: 8] : lanes[3][8*k +: 8];
      end
    end
  end

  // G5: pick each octet from the tail or the head
  assign tail_source = {lanes[3], lanes[2], lanes[1], lanes[0], kept_word};
  assign head_source = {lanes[4], lanes[3], lanes[2], lanes[1]};

  always_comb begin
    for (int k = 0; k < BEAT_BYTES; k++) begin
      if (head_take[k]) begin
        merged[k] = head_source[5'(k) - 5'(head_select[k])];
      end else begin
        merged[k] = tail_source[k + 1 + int'(tail_select[k])];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rot_valid <= 1'b0;
      rot_first <= 1'b0;
      rot_last <= 1'b0;
      rot_stream <= '0;
      rot_bytes <= '0;
    end else begin
      rot_valid <= shift_valid;
      rot_first <= shift_first;
      rot_last <= shift_last;
      rot_stream <= shift_stream;
      rot_bytes <= shift_bytes;
    end
  end

  always_ff @(posedge clk) begin
    rot_data <= merged;
  end

endmodule
