// Stream configuration registers

module pktz_config
  import pktz_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          reg_req,
  input  logic                          reg_we,
  input  logic [15:2]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic                          reg_err,
  output logic [31:0]                   reg_rdata,

  input  logic [NUM_STREAMS-1:0]        seq_step,
  input  logic [NUM_STREAMS-1:0]        ts_step,
  input  logic [NUM_STREAMS-1:0]        cut_count,
  input  logic [NUM_STREAMS-1:0]        drop_count,
  input  logic [NUM_STREAMS-1:0]        line_error_count,
  input  logic [NUM_STREAMS-1:0]        ingress_synced,
  input  logic [NUM_STREAMS-1:0]        ingress_busy,
  input  logic [NUM_STREAMS-1:0]        gather_busy,

  output stream_cfg_t [NUM_STREAMS-1:0] cfg
);

  localparam int BEATS_PER_ROW = NUM_BANKS / 4;

  // register offsets in a stream block
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_LINE_PIXELS = 4'd1;
  localparam logic [3:0] REG_FRAME_LINES = 4'd2;
  localparam logic [3:0] REG_PAYLOAD_PGROUPS = 4'd3;
  localparam logic [3:0] REG_PT = 4'd4;
  localparam logic [3:0] REG_SSRC = 4'd5;
  localparam logic [3:0] REG_TIMESTAMP = 4'd6;
  localparam logic [3:0] REG_TS_STEP = 4'd7;
  localparam logic [3:0] REG_SEQ = 4'd8;
  localparam logic [3:0] REG_RING = 4'd9;
  localparam logic [3:0] REG_PACKETS = 4'd10;
  localparam logic [3:0] REG_DROPPED = 4'd11;
  localparam logic [3:0] REG_LINE_ERRORS = 4'd12;
  localparam logic [3:0] REG_FRAME_CUTS = 4'd13;
  localparam logic [3:0] REG_STATUS = 4'd14;

  // global registers
  localparam logic [15:2] ADDR_ID = 14'h080;
  localparam logic [15:2] ADDR_CONFIG = 14'h081;
  localparam logic [31:0] ID_VALUE = 32'h504B_545A;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(NUM_STREAMS), 8'(NUM_BANKS)};

  // largest line whose beat count fits line_beats
  localparam logic [18:0] LINE_OCTETS_LIMIT = 19'd65504;

  // gather the stream fields for the access pipeline
  logic [NUM_STREAMS-1:0]            stream_enable;
  logic [NUM_STREAMS-1:0][1:0]       stream_format;
  logic [NUM_STREAMS-1:0][15:0]      stream_line_pixels;
  logic [NUM_STREAMS-1:0][14:0]      stream_frame_lines;
  logic [NUM_STREAMS-1:0][10:0]      stream_pgroups;
  logic [NUM_STREAMS-1:0][7:0]       stream_ring_base;
  logic [NUM_STREAMS-1:0][8:0]       stream_ring_rows;
  logic [NUM_STREAMS*16*32-1:0]     stream_view;

  // synchronize the request
  logic req_seen;

  pktz_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d  (reg_req),
    .q  (req_seen)
  );

  // start an access on a fresh request
  logic       req_was_low;
  logic [4:0] stage;
  logic       commit;
  logic       commit_err;
  logic       start;

  assign start = req_seen & req_was_low & ~reg_ack & ~(|stage) & ~commit;

  // capture the held request
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= reg_we;
      access_addr <= reg_addr;
      access_data <= reg_wdata;
    end
  end

  // decode the access
  logic [2:0] access_stream;
  logic [3:0] access_offset;
  logic       access_in_streams;

  assign access_stream = access_addr[8:6];
  assign access_offset = access_addr[5:2];
  assign access_in_streams = (access_addr[15:9] == '0) && (access_offset != 4'd15);

  // register the decoded address
  logic                        dec_stream_write;
  logic                        dec_valid_addr;
  logic                        dec_id;
  logic                        dec_config;
  logic [3:0]                  dec_offset;
  logic [NUM_STREAMS-1:0]      dec_stream_hot;
  logic [NUM_STREAMS*16-1:0]   dec_read_hot;

  // Decode the stream and register to one-hot selects, so no address bit
  // fans out to the whole read multiplexer.
  always_ff @(posedge clk) begin
    dec_stream_write <= access_write && access_in_streams;
    dec_valid_addr <= access_in_streams || (access_addr == ADDR_ID) || (access_addr == ADDR_CONFIG);
    dec_id <= access_addr == ADDR_ID;
    dec_config <= access_addr == ADDR_CONFIG;
    dec_offset <= access_offset;
    dec_stream_hot <= access_in_streams ? (NUM_STREAMS'(1) << access_stream) : '0;
    dec_read_hot <= access_in_streams ? ((NUM_STREAMS * 16)'(1) << {access_stream, access_offset}) : '0;
  end

  // pick the addressed stream
  logic        picked_enable;
  logic        picked_busy;
  logic [1:0]  picked_format;
  logic [15:0] picked_line_pixels;
  logic [14:0] picked_frame_lines;
  logic [10:0] picked_pgroups;
  logic [7:0]  picked_ring_base;
  logic [8:0]  picked_ring_rows;
  logic [31:0] picked_read;

  always_comb begin
    picked_enable = 1'b0;
    picked_busy = 1'b0;
    picked_format = '0;
    picked_line_pixels = '0;
    picked_frame_lines = '0;
    picked_pgroups = '0;
    picked_ring_base = '0;
    picked_ring_rows = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (dec_stream_hot[s]) begin
        picked_enable |= stream_enable[s];
        picked_busy |= ingress_busy[s] | gather_busy[s];
        picked_format |= stream_format[s];
        picked_line_pixels |= stream_line_pixels[s];
        picked_frame_lines |= stream_frame_lines[s];
        picked_pgroups |= stream_pgroups[s];
        picked_ring_base |= stream_ring_base[s];
        picked_ring_rows |= stream_ring_rows[s];
      end
    end

    picked_read = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int f = 0; f < 16; f++) begin
        if (dec_read_hot[s * 16 + f]) begin
          picked_read |= stream_view[(s * 16 + f) * 32 +: 32];
        end
      end
    end
  end

  // register the picked fields
  logic        sel_enabled;
  logic        sel_busy;
  logic        sel_frame_lines_zero;
  logic        sel_format_change;
  logic        sel_rows_zero;
  logic [1:0]  cand_format;
  logic [15:0] cand_line_pixels;
  logic [10:0] cand_pgroups;
  logic [7:0]  cand_ring_base;
  logic [8:0]  cand_ring_rows;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    sel_enabled <= picked_enable;
    sel_busy <= picked_busy;
    sel_frame_lines_zero <= picked_frame_lines == '0;
    sel_format_change <= access_data[2:1] != picked_format;
    sel_rows_zero <= picked_ring_rows == '0;

    // form the settings as they would be after the write
    cand_format <= picked_format;
    cand_line_pixels <= picked_line_pixels;
    cand_pgroups <= picked_pgroups;
    cand_ring_base <= picked_ring_base;
    cand_ring_rows <= picked_ring_rows;
    if (dec_stream_write && !picked_enable) begin
      case (dec_offset)
        REG_CTRL: cand_format <= access_data[2:1];
        REG_LINE_PIXELS: cand_line_pixels <= access_data[15:0];
        REG_PAYLOAD_PGROUPS: cand_pgroups <= access_data[10:0];
        REG_RING: begin
          cand_ring_base <= access_data[7:0];
          cand_ring_rows <= access_data[16:8];
        end
        default: ;
      endcase
    end

    // select read data
    if (dec_id) begin
      read_value <= ID_VALUE;
    end else if (dec_config) begin
      read_value <= CONFIG_VALUE;
    end else begin
      read_value <= picked_read;
    end
  end

  // scale pixels and pixel groups to octets
  logic [14:0] pixel_groups;
  logic [18:0] line_term_a;
  logic [18:0] line_term_b;
  logic        line_carry;
  logic [14:0] payload_term_a;
  logic [14:0] payload_term_b;

  always_comb begin
    pixel_groups = (cand_format == 2'd2) ? 15'(cand_line_pixels >> 2) : cand_line_pixels[15:1];
    line_carry = 1'b0;
    case (cand_format)
      2'd0: begin
        line_term_a = 19'({pixel_groups, 2'b00});
        line_term_b = 19'(pixel_groups);
        payload_term_a = 15'({cand_pgroups, 2'b00});
        payload_term_b = 15'(cand_pgroups);
      end
      2'd1: begin
        line_term_a = 19'({pixel_groups, 2'b00});
        line_term_b = 19'({pixel_groups, 1'b0});
        payload_term_a = 15'({cand_pgroups, 2'b00});
        payload_term_b = 15'({cand_pgroups, 1'b0});
      end
      2'd2: begin
        line_term_a = {pixel_groups, 4'b0000};
        line_term_b = ~19'(pixel_groups);
        line_carry = 1'b1;
        payload_term_a = {cand_pgroups, 4'b0000};
        payload_term_b = ~15'(cand_pgroups);
      end
      default: begin
        line_term_a = 19'({pixel_groups, 3'b000});
        line_term_b = 19'(pixel_groups);
        payload_term_a = 15'({cand_pgroups, 3'b000});
        payload_term_b = 15'(cand_pgroups);
      end
    endcase
  end

  // scale the candidate settings
  logic [18:0] cand_line_octets;
  logic [14:0] cand_payload_octets;
  logic [12:0] cand_payload_pixels;
  logic [11:0] cand_ring_beats;
  logic [9:0]  cand_ring_end;
  logic        cand_misaligned;
  logic        cand_line_pixels_zero;
  logic        cand_pgroups_zero;
  logic        cand_rows_zero;

  always_ff @(posedge clk) begin
    cand_line_octets <= line_term_a + line_term_b + 19'(line_carry);
    cand_payload_octets <= payload_term_a + payload_term_b + 15'(line_carry);
    cand_payload_pixels <= (cand_format == 2'd2) ? {cand_pgroups, 2'b00} : {1'b0, cand_pgroups, 1'b0};
    cand_ring_beats <= 12'(cand_ring_rows) * 12'(BEATS_PER_ROW);
    cand_ring_end <= 10'(cand_ring_base) + 10'(cand_ring_rows);
    cand_misaligned <= (cand_format == 2'd2) ? (cand_line_pixels[1:0] != 2'b00) : cand_line_pixels[0];
    cand_line_pixels_zero <= cand_line_pixels == '0;
    cand_pgroups_zero <= cand_pgroups == '0;
    cand_rows_zero <= cand_ring_rows == '0;
  end

  // compare against the limits
  logic [10:0] cand_line_beats;
  logic [15:0] ring_need;
  logic        line_too_long;
  logic        payload_over_line;
  logic        ring_past_end;

  always_ff @(posedge clk) begin
    cand_line_beats <= 11'((cand_line_octets + 19'd31) >> 5);
    ring_need <= 16'(cand_payload_octets) + 16'd61;
    line_too_long <= cand_line_octets > LINE_OCTETS_LIMIT;
    payload_over_line <= 19'(cand_payload_octets) > cand_line_octets;
    ring_past_end <= cand_ring_end > 10'd256;
  end

  // decide whether the access is refused
  logic ring_small;
  logic enable_refused;
  logic write_refused;
  logic decided_err;

  // The ring is too small when ring_beats < ceil((payload + 62) / 32),
  // which is the same as 32 * ring_beats <= payload + 61.
  assign ring_small = {cand_ring_beats, 5'b00000} <= 17'(ring_need);

  assign enable_refused = sel_busy | cand_line_pixels_zero | cand_misaligned | sel_frame_lines_zero
                        | cand_pgroups_zero | payload_over_line | line_too_long | cand_rows_zero
                        | ring_past_end | ring_small;

  always_comb begin
    write_refused = 1'b0;
    case (dec_offset)
      REG_CTRL: begin
        if (sel_enabled) begin
          write_refused = access_data[0] & sel_format_change;
        end else begin
          write_refused = access_data[0] & enable_refused;
        end
      end
      REG_LINE_PIXELS: write_refused = sel_enabled;
      REG_FRAME_LINES: write_refused = sel_enabled;
      REG_PAYLOAD_PGROUPS: write_refused = sel_enabled | (~sel_rows_zero & ring_small);
      REG_TIMESTAMP: write_refused = sel_enabled;
      REG_SEQ: write_refused = sel_enabled;
      REG_RING: write_refused = sel_enabled | ring_past_end | ring_small;
      default: write_refused = 1'b0;
    endcase
  end

  assign decided_err = ~dec_valid_addr | (dec_stream_write & write_refused);

  // register the write strobes
  logic [NUM_STREAMS-1:0] commit_stream;
  logic [15:0]            commit_field;

  assign commit_field = 16'(1) << dec_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_stream <= '0;
    end else if (stage[4] && dec_stream_write && !write_refused) begin
      commit_stream <= dec_stream_hot;
    end else begin
      commit_stream <= '0;
    end
  end

  // step the pipeline and answer
  always_ff @(posedge clk) begin
    if (rst) begin
      req_was_low <= 1'b0;
      stage <= '0;
      commit <= 1'b0;
      commit_err <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (!req_seen) begin
        req_was_low <= 1'b1;
      end

      stage <= {stage[3:0], start};
      commit <= stage[4];
      if (stage[4]) begin
        commit_err <= decided_err;
      end

      if (commit) begin
        reg_ack <= 1'b1;
      end else if (!req_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The answer has no reset, so a core reset cannot change an answer
  // that the ring node is still sampling.
  always_ff @(posedge clk) begin
    if (commit) begin
      reg_err <= commit_err;
      reg_rdata <= read_value;
    end
  end

  // Reset loads zero through the common write buses with every group clock
  // enabled, so the stream registers need no reset gate of their own.
  logic [31:0] load_data;
  logic [15:0] load_line_octets;
  logic [10:0] load_line_beats;
  logic [14:0] load_payload_octets;
  logic [12:0] load_payload_pixels;
  logic [10:0] load_ring_beats;

  assign load_data = rst ? '0 : access_data;
  assign load_line_octets = rst ? '0 : cand_line_octets[15:0];
  assign load_line_beats = rst ? '0 : cand_line_beats;
  assign load_payload_octets = rst ? '0 : cand_payload_octets;
  assign load_payload_pixels = rst ? '0 : cand_payload_pixels;
  assign load_ring_beats = rst ? '0 : cand_ring_beats[10:0];

  // build the stream register groups
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    logic [15:0] strobe;

    assign strobe = commit_stream[s] ? commit_field : 16'd0;

    // store the control fields
    logic       ctrl_clk;
    logic       enable;
    logic [1:0] format;

    pktz_clock_gate u_ctrl_gate (
      .clk      (clk),
      .enable   (strobe[REG_CTRL] | rst),
      .scan_en  (scan_en),
      .gated_clk(ctrl_clk)
    );

    // Clearing ENABLE leaves FORMAT alone, because the packet still in flight
    // is built from the derived settings.
    always_ff @(posedge ctrl_clk) begin
      enable <= load_data[0];
      if (!enable || rst) begin
        format <= load_data[2:1];
      end
    end

    // store the line length
    logic        line_pixels_clk;
    logic [15:0] line_pixels;

    pktz_clock_gate u_line_pixels_gate (
      .clk      (clk),
      .enable   (strobe[REG_LINE_PIXELS] | rst),
      .scan_en  (scan_en),
      .gated_clk(line_pixels_clk)
    );

    always_ff @(posedge line_pixels_clk) begin
      line_pixels <= load_data[15:0];
    end

    // store the frame height
    logic        frame_lines_clk;
    logic [14:0] frame_lines;

    pktz_clock_gate u_frame_lines_gate (
      .clk      (clk),
      .enable   (strobe[REG_FRAME_LINES] | rst),
      .scan_en  (scan_en),
      .gated_clk(frame_lines_clk)
    );

    always_ff @(posedge frame_lines_clk) begin
      frame_lines <= load_data[14:0];
    end

    // store the payload size
    logic        pgroups_clk;
    logic [10:0] pgroups;

    pktz_clock_gate u_pgroups_gate (
      .clk      (clk),
      .enable   (strobe[REG_PAYLOAD_PGROUPS] | rst),
      .scan_en  (scan_en),
      .gated_clk(pgroups_clk)
    );

    always_ff @(posedge pgroups_clk) begin
      pgroups <= load_data[10:0];
    end

    // store the payload type
    logic       pt_clk;
    logic [6:0] pt;

    pktz_clock_gate u_pt_gate (
      .clk      (clk),
      .enable   (strobe[REG_PT] | rst),
      .scan_en  (scan_en),
      .gated_clk(pt_clk)
    );

    always_ff @(posedge pt_clk) begin
      pt <= load_data[6:0];
    end

    // store the source identifier
    logic        ssrc_clk;
    logic [31:0] ssrc;

    pktz_clock_gate u_ssrc_gate (
      .clk      (clk),
      .enable   (strobe[REG_SSRC] | rst),
      .scan_en  (scan_en),
      .gated_clk(ssrc_clk)
    );

    always_ff @(posedge ssrc_clk) begin
      ssrc <= load_data;
    end

    // store the timestamp step
    logic        ts_step_clk;
    logic [31:0] ts_step_value;

    pktz_clock_gate u_ts_step_gate (
      .clk      (clk),
      .enable   (strobe[REG_TS_STEP] | rst),
      .scan_en  (scan_en),
      .gated_clk(ts_step_clk)
    );

    always_ff @(posedge ts_step_clk) begin
      ts_step_value <= load_data;
    end

    // store the ring placement
    logic       ring_clk;
    logic [7:0] ring_base;
    logic [8:0] ring_rows;

    pktz_clock_gate u_ring_gate (
      .clk      (clk),
      .enable   (strobe[REG_RING] | rst),
      .scan_en  (scan_en),
      .gated_clk(ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      ring_base <= load_data[7:0];
      ring_rows <= load_data[16:8];
    end

    // reload the derived settings with every write that can change them
    logic        derived_clk;
    logic [15:0] line_octets;
    logic [10:0] line_beats;
    logic [14:0] payload_octets;
    logic [12:0] payload_pixels;
    logic [10:0] ring_beats;

    pktz_clock_gate u_derived_gate (
      .clk      (clk),
      .enable   (strobe[REG_CTRL] | strobe[REG_LINE_PIXELS] | strobe[REG_PAYLOAD_PGROUPS] | strobe[REG_RING] | rst),
      .scan_en  (scan_en),
      .gated_clk(derived_clk)
    );

    always_ff @(posedge derived_clk) begin
      line_octets <= load_line_octets;
      line_beats <= load_line_beats;
      payload_octets <= load_payload_octets;
      payload_pixels <= load_payload_pixels;
      ring_beats <= load_ring_beats;
    end

    // load or step the sequence number
    logic        seq_clk;
    logic        seq_load;
    logic [31:0] seq;

    assign seq_load = strobe[REG_SEQ] | rst;

    pktz_clock_gate u_seq_gate (
      .clk      (clk),
      .enable   (seq_load | seq_step[s]),
      .scan_en  (scan_en),
      .gated_clk(seq_clk)
    );

    always_ff @(posedge seq_clk) begin
      if (seq_load) begin
        seq <= load_data;
      end else begin
        seq <= seq + 32'd1;
      end
    end

    // load or step the timestamp accumulator
    logic        ts_clk;
    logic        ts_load;
    logic [16:0] ts_low;
    logic [16:0] ts_high;
    logic [17:0] ts_low_sum;
    logic [16:0] ts_high_sum;
    logic [16:0] ts_high_sum_carry;

    assign ts_load = strobe[REG_TIMESTAMP] | rst;

    // Split the 34-bit add into two 17-bit halves and select the upper sum
    // by the lower carry, so the step fits one core cycle.
    assign ts_low_sum = 18'(ts_low) + 18'(ts_step_value[16:0]);
    assign ts_high_sum = ts_high + 17'(ts_step_value[31:17]);
    assign ts_high_sum_carry = ts_high + 17'(ts_step_value[31:17]) + 17'd1;

    pktz_clock_gate u_ts_gate (
      .clk      (clk),
      .enable   (ts_load | ts_step[s]),
      .scan_en  (scan_en),
      .gated_clk(ts_clk)
    );

    always_ff @(posedge ts_clk) begin
      if (ts_load) begin
        ts_low <= {load_data[14:0], 2'b00};
        ts_high <= load_data[31:15];
      end else begin
        ts_low <= ts_low_sum[16:0];
        ts_high <= ts_low_sum[17] ? ts_high_sum_carry : ts_high_sum;
      end
    end

    // count events
    logic [3:0]       count_event;
    logic [3:0]       count_load;
    logic [3:0][31:0] count;

    assign count_event = {cut_count[s], line_error_count[s], drop_count[s], seq_step[s]};
    assign count_load = {strobe[REG_FRAME_CUTS], strobe[REG_LINE_ERRORS], strobe[REG_DROPPED], strobe[REG_PACKETS]}
                      | {4{rst}};

    for (genvar c = 0; c < 4; c++) begin : g_counter
      logic        count_clk;
      logic [15:0] low;
      logic [15:0] high;
      logic        low_full;

      assign count[c] = {high, low};

      pktz_clock_gate u_count_gate (
        .clk      (clk),
        .enable   (count_event[c] | count_load[c]),
        .scan_en  (scan_en),
        .gated_clk(count_clk)
      );

      // Keep the carry out of the low half in a flop, so the increment and the
      // saturation test are two short chains instead of one 32-bit chain.
      // A clear that meets an event leaves a count of one, so no event is lost.
      always_ff @(posedge count_clk) begin
        if (count_load[c]) begin
          low <= 16'(count_event[c] && !rst);
          high <= '0;
          low_full <= 1'b0;
        end else if (!(low_full && (&high))) begin
          low <= low + 16'd1;
          high <= high + 16'(low_full);
          low_full <= low == 16'hFFFE;
        end
      end
    end

    // expose fields to the access pipeline
    assign stream_enable[s] = enable;
    assign stream_format[s] = format;
    assign stream_line_pixels[s] = line_pixels;
    assign stream_frame_lines[s] = frame_lines;
    assign stream_pgroups[s] = pgroups;
    assign stream_ring_base[s] = ring_base;
    assign stream_ring_rows[s] = ring_rows;

    // map the readable registers
    assign stream_view[(s * 16 + int'(REG_CTRL)) * 32 +: 32] = {29'd0, format, enable};
    assign stream_view[(s * 16 + int'(REG_LINE_PIXELS)) * 32 +: 32] = {16'd0, line_pixels};
    assign stream_view[(s * 16 + int'(REG_FRAME_LINES)) * 32 +: 32] = {17'd0, frame_lines};
    assign stream_view[(s * 16 + int'(REG_PAYLOAD_PGROUPS)) * 32 +: 32] = {21'd0, pgroups};
    assign stream_view[(s * 16 + int'(REG_PT)) * 32 +: 32] = {25'd0, pt};
    assign stream_view[(s * 16 + int'(REG_SSRC)) * 32 +: 32] = ssrc;
    assign stream_view[(s * 16 + int'(REG_TIMESTAMP)) * 32 +: 32] = {ts_high, ts_low[16:2]};
    assign stream_view[(s * 16 + int'(REG_TS_STEP)) * 32 +: 32] = ts_step_value;
    assign stream_view[(s * 16 + int'(REG_SEQ)) * 32 +: 32] = seq;
    assign stream_view[(s * 16 + int'(REG_RING)) * 32 +: 32] = {15'd0, ring_rows, ring_base};
    assign stream_view[(s * 16 + int'(REG_PACKETS)) * 32 +: 32] = count[0];
    assign stream_view[(s * 16 + int'(REG_DROPPED)) * 32 +: 32] = count[1];
    assign stream_view[(s * 16 + int'(REG_LINE_ERRORS)) * 32 +: 32] = count[2];
    assign stream_view[(s * 16 + int'(REG_FRAME_CUTS)) * 32 +: 32] = count[3];
    assign stream_view[(s * 16 + int'(REG_STATUS)) * 32 +: 32] = {30'd0, ingress_synced[s], ingress_busy[s] | gather_busy[s]};
    assign stream_view[(s * 16 + 15) * 32 +: 32] = 32'd0;

    // drive the stream settings
    always_comb begin
      cfg[s].enable = enable;
      cfg[s].format = format;
      case (format)
        2'd0: cfg[s].pg_octets = 4'd5;
        2'd1: cfg[s].pg_octets = 4'd6;
        2'd2: cfg[s].pg_octets = 4'd15;
        default: cfg[s].pg_octets = 4'd9;
      endcase
      cfg[s].pg_pixels = (format == 2'd2) ? 3'd4 : 3'd2;
      cfg[s].line_pixels = line_pixels;
      cfg[s].line_octets = line_octets;
      cfg[s].line_beats = line_beats;
      cfg[s].frame_lines = frame_lines;
      cfg[s].payload_pgroups = pgroups;
      cfg[s].payload_octets = payload_octets;
      cfg[s].payload_pixels = payload_pixels;
      cfg[s].pt = pt;
      cfg[s].ssrc = ssrc;
      cfg[s].seq = seq;
      cfg[s].timestamp = {ts_high, ts_low[16:2]};
      cfg[s].ring_base = ring_base;
      cfg[s].ring_beats = ring_beats;
    end
  end

endmodule
