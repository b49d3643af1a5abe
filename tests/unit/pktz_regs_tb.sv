// Register ring node and configuration testbench

`timescale 1ps / 1ps

module pktz_regs_tb;
  import pktz_pkg::*;

  localparam int NUM_BANKS = 16;
  localparam logic [7:0] NODE = 8'h5A;
  localparam int HISTORY = 64;
  localparam int MAX_REQUESTS = 8192;

  // message kinds
  localparam logic [3:0] KIND_READ = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ_OK = 4'd8;
  localparam logic [3:0] KIND_WRITE_OK = 4'd9;
  localparam logic [3:0] KIND_RETRY = 4'd10;
  localparam logic [3:0] KIND_ERROR = 4'd11;

  // register offsets
  localparam int REG_CTRL = 0;
  localparam int REG_LINE_PIXELS = 1;
  localparam int REG_FRAME_LINES = 2;
  localparam int REG_PAYLOAD_PGROUPS = 3;
  localparam int REG_PT = 4;
  localparam int REG_SSRC = 5;
  localparam int REG_TIMESTAMP = 6;
  localparam int REG_TS_STEP = 7;
  localparam int REG_SEQ = 8;
  localparam int REG_RING = 9;
  localparam int REG_PACKETS = 10;
  localparam int REG_DROPPED = 11;
  localparam int REG_LINE_ERRORS = 12;
  localparam int REG_FRAME_CUTS = 13;
  localparam int REG_STATUS = 14;

  // clocks
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;

  always #5000 ring_clk = ~ring_clk;

  always begin
    #470 core_clk = 1'b1;
    #471 core_clk = 1'b0;
  end

  // resets
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst;
  logic ring_rst;

  pktz_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(1'b0),
    .rst_out  (core_rst)
  );

  pktz_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(1'b0),
    .rst_out  (ring_rst)
  );

  // ring side
  logic        ring_i_valid = 1'b0;
  logic [31:0] ring_i_data = '0;
  logic        ring_o_valid;
  logic [31:0] ring_o_data;
  logic        reg_req;
  logic        reg_we;
  logic [15:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;

  pktz_ring_node u_node (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .core_rst_n(core_rst_n),
    .node_id   (NODE),
    .i_valid   (ring_i_valid),
    .i_data    (ring_i_data),
    .o_valid   (ring_o_valid),
    .o_data    (ring_o_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata)
  );

  // core side
  logic [NUM_STREAMS-1:0] seq_step = '0;
  logic [NUM_STREAMS-1:0] ts_step = '0;
  logic [NUM_STREAMS-1:0] cut_count = '0;
  logic [NUM_STREAMS-1:0] drop_count = '0;
  logic [NUM_STREAMS-1:0] line_error_count = '0;
  logic [NUM_STREAMS-1:0] ingress_synced = '0;
  logic [NUM_STREAMS-1:0] ingress_busy = '0;
  logic [NUM_STREAMS-1:0] gather_busy = '0;
  stream_cfg_t [NUM_STREAMS-1:0] cfg;

  pktz_config #(
    .NUM_BANKS(NUM_BANKS)
  ) u_config (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_err         (reg_err),
    .reg_rdata       (reg_rdata),
    .seq_step        (seq_step),
    .ts_step         (ts_step),
    .cut_count       (cut_count),
    .drop_count      (drop_count),
    .line_error_count(line_error_count),
    .ingress_synced  (ingress_synced),
    .ingress_busy    (ingress_busy),
    .gather_busy     (gather_busy),
    .cfg             (cfg)
  );

  // failure count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL  %0t ps: %s", $time, message);
  endtask

  // reference model of the register map
  bit          m_enable [NUM_STREAMS];
  int unsigned m_format [NUM_STREAMS];
  int unsigned m_line_pixels [NUM_STREAMS];
  int unsigned m_frame_lines [NUM_STREAMS];
  int unsigned m_pgroups [NUM_STREAMS];
  int unsigned m_pt [NUM_STREAMS];
  int unsigned m_ssrc [NUM_STREAMS];
  longint      m_accumulator [NUM_STREAMS];
  int unsigned m_ts_step [NUM_STREAMS];
  int unsigned m_seq [NUM_STREAMS];
  int unsigned m_ring_base [NUM_STREAMS];
  int unsigned m_ring_rows [NUM_STREAMS];
  int unsigned m_count [NUM_STREAMS][4];

  function automatic void model_reset();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      m_enable[s] = 1'b0;
      m_format[s] = 0;
      m_line_pixels[s] = 0;
      m_frame_lines[s] = 0;
      m_pgroups[s] = 0;
      m_pt[s] = 0;
      m_ssrc[s] = 0;
      m_accumulator[s] = 0;
      m_ts_step[s] = 0;
      m_seq[s] = 0;
      m_ring_base[s] = 0;
      m_ring_rows[s] = 0;
      for (int c = 0; c < 4; c++) begin
        m_count[s][c] = 0;
      end
    end
  endfunction

  function automatic int unsigned group_octets(input int unsigned format);
    case (format)
      0: return 5;
      1: return 6;
      2: return 15;
      default: return 9;
    endcase
  endfunction

  function automatic int unsigned group_pixels(input int unsigned format);
    return (format == 2) ? 4 : 2;
  endfunction

  function automatic int unsigned line_octets_of(input int unsigned format, input int unsigned pixels);
    return (pixels / group_pixels(format)) * group_octets(format);
  endfunction

  function automatic bit ring_too_small(input int unsigned rows, input int unsigned payload);
    return rows * (NUM_BANKS / 4) < (payload + 62 + 31) / 32;
  endfunction

  function automatic bit enable_allowed(input int s, input int unsigned format);
    int unsigned payload;
    int unsigned line;
    payload = m_pgroups[s] * group_octets(format);
    line = line_octets_of(format, m_line_pixels[s]);
    if (ingress_busy[s] || gather_busy[s]) return 1'b0;
    if (m_line_pixels[s] == 0) return 1'b0;
    if (m_line_pixels[s] % group_pixels(format) != 0) return 1'b0;
    if (m_frame_lines[s] == 0) return 1'b0;
    if (m_pgroups[s] == 0) return 1'b0;
    if (payload > line) return 1'b0;
    if (line > 65504) return 1'b0;
    if (m_ring_rows[s] == 0) return 1'b0;
    if (m_ring_base[s] + m_ring_rows[s] > 256) return 1'b0;
    if (ring_too_small(m_ring_rows[s], payload)) return 1'b0;
    return 1'b1;
  endfunction

  // Apply a write to the model and return 1 when it must be refused.
  function automatic bit model_write(input logic [15:0] addr, input logic [31:0] data);
    int s;
    int offset;
    int unsigned payload;
    if (addr == 16'h0200 || addr == 16'h0204) return 1'b0;
    if (addr >= 16'h0200 || addr[5:2] == 4'd15) return 1'b1;
    s = int'(addr[8:6]);
    offset = int'(addr[5:2]);
    case (offset)
      REG_CTRL: begin
        if (m_enable[s]) begin
          if (data[0] && data[2:1] != m_format[s][1:0]) return 1'b1;
          m_enable[s] = data[0];
        end else if (data[0]) begin
          if (!enable_allowed(s, data[2:1])) return 1'b1;
          m_enable[s] = 1'b1;
          m_format[s] = data[2:1];
        end else begin
          m_format[s] = data[2:1];
        end
      end
      REG_LINE_PIXELS: begin
        if (m_enable[s]) return 1'b1;
        m_line_pixels[s] = data[15:0];
      end
      REG_FRAME_LINES: begin
        if (m_enable[s]) return 1'b1;
        m_frame_lines[s] = data[14:0];
      end
      REG_PAYLOAD_PGROUPS: begin
        if (m_enable[s]) return 1'b1;
        payload = data[10:0] * group_octets(m_format[s]);
        if (m_ring_rows[s] != 0 && ring_too_small(m_ring_rows[s], payload)) return 1'b1;
        m_pgroups[s] = data[10:0];
      end
      REG_PT: m_pt[s] = data[6:0];
      REG_SSRC: m_ssrc[s] = data;
      REG_TIMESTAMP: begin
        if (m_enable[s]) return 1'b1;
        m_accumulator[s] = longint'(data) << 2;
      end
      REG_TS_STEP: m_ts_step[s] = data;
      REG_SEQ: begin
        if (m_enable[s]) return 1'b1;
        m_seq[s] = data;
      end
      REG_RING: begin
        if (m_enable[s]) return 1'b1;
        payload = m_pgroups[s] * group_octets(m_format[s]);
        if (data[7:0] + data[16:8] > 256) return 1'b1;
        if (ring_too_small(data[16:8], payload)) return 1'b1;
        m_ring_base[s] = data[7:0];
        m_ring_rows[s] = data[16:8];
      end
      REG_PACKETS, REG_DROPPED, REG_LINE_ERRORS, REG_FRAME_CUTS: m_count[s][offset - REG_PACKETS] = 0;
      default: ;
    endcase
    return 1'b0;
  endfunction

  // Return the model's read value, or 1 in refused when the read must fail.
  function automatic logic [31:0] model_read(input logic [15:0] addr, output bit refused);
    int s;
    refused = 1'b0;
    if (addr == 16'h0200) return 32'h504B_545A;
    if (addr == 16'h0204) return {16'd0, 8'(NUM_STREAMS), 8'(NUM_BANKS)};
    if (addr >= 16'h0200 || addr[5:2] == 4'd15) begin
      refused = 1'b1;
      return 32'd0;
    end
    s = int'(addr[8:6]);
    case (int'(addr[5:2]))
      REG_CTRL: return {29'd0, m_format[s][1:0], m_enable[s]};
      REG_LINE_PIXELS: return m_line_pixels[s];
      REG_FRAME_LINES: return m_frame_lines[s];
      REG_PAYLOAD_PGROUPS: return m_pgroups[s];
      REG_PT: return m_pt[s];
      REG_SSRC: return m_ssrc[s];
      REG_TIMESTAMP: return m_accumulator[s][33:2];
      REG_TS_STEP: return m_ts_step[s];
      REG_SEQ: return m_seq[s];
      REG_RING: return {15'd0, m_ring_rows[s][8:0], m_ring_base[s][7:0]};
      REG_PACKETS: return m_count[s][0];
      REG_DROPPED: return m_count[s][1];
      REG_LINE_ERRORS: return m_count[s][2];
      REG_FRAME_CUTS: return m_count[s][3];
      default: return {30'd0, ingress_synced[s], ingress_busy[s] | gather_busy[s]};
    endcase
  endfunction

  function automatic logic [15:0] stream_addr(input int s, input int offset);
    return 16'(s * 64 + offset * 4);
  endfunction

  // ring slot history for the output check
  typedef enum int {
    SLOT_IDLE,
    SLOT_FORWARD,
    SLOT_REQUEST_HEADER,
    SLOT_REQUEST_DATA
  } slot_kind_t;

  typedef enum int {
    REQUEST_SENT,
    REQUEST_ANSWERED,
    REQUEST_ACCEPTED,
    REQUEST_DONE
  } request_state_t;

  slot_kind_t     slot_kind [HISTORY];
  logic [31:0]    slot_word [HISTORY];
  int             slot_request [HISTORY];
  int             cycle = 0;
  bit             checking = 1'b0;

  request_state_t request_state [MAX_REQUESTS];
  logic [31:0]    request_header [MAX_REQUESTS];
  logic [3:0]     request_answer [MAX_REQUESTS];
  logic [31:0]    request_data [MAX_REQUESTS];
  logic [31:0]    request_wdata [MAX_REQUESTS];
  int             request_count = 0;
  int             outstanding = -1;
  bit             expect_response_data = 1'b0;
  int             responses = 0;
  int             retries = 0;
  int             forwarded = 0;

  // check the output slot that belongs to the input slot two cycles back
  task automatic check_output();
    int index;
    int request;
    logic [31:0] header;
    index = (cycle - 2) % HISTORY;
    if (!checking || cycle < 2) return;
    request = slot_request[index];
    case (slot_kind[index])
      SLOT_FORWARD: begin
        if (!ring_o_valid || ring_o_data !== slot_word[index]) begin
          fail($sformatf("forwarded word %08x came out as valid %0d data %08x", slot_word[index], ring_o_valid, ring_o_data));
        end
        forwarded++;
      end

      SLOT_REQUEST_HEADER: begin
        if (ring_o_valid) begin
          if (ring_o_data[31:24] != NODE || ring_o_data[19:0] != request_header[request][19:0]
              || (ring_o_data[23:20] != KIND_RETRY && ring_o_data[23:20] != KIND_ERROR)) begin
            fail($sformatf("bad in-place answer %08x to request %08x", ring_o_data, request_header[request]));
          end
          request_state[request] = REQUEST_ANSWERED;
          request_answer[request] = ring_o_data[23:20];
        end else begin
          if (outstanding >= 0) begin
            fail($sformatf("request %08x consumed while another is outstanding", request_header[request]));
          end
          outstanding = request;
          request_state[request] = REQUEST_ACCEPTED;
        end
      end

      SLOT_REQUEST_DATA: begin
        if (request_state[request] == REQUEST_ANSWERED) begin
          if (!ring_o_valid || ring_o_data !== 32'd0) begin
            fail("in-place answer without its zero data word");
          end
        end else if (ring_o_valid) begin
          fail("consumed data slot is not free");
        end
      end

      default: begin
        if (expect_response_data) begin
          if (!ring_o_valid) begin
            fail("response header without its data word");
          end
          request_data[outstanding] = ring_o_data;
          request_state[outstanding] = REQUEST_DONE;
          outstanding = -1;
          expect_response_data = 1'b0;
          responses++;
        end else if (ring_o_valid) begin
          header = ring_o_data;
          if (outstanding < 0) begin
            fail($sformatf("response %08x with no request outstanding", header));
          end else if (header[31:24] != NODE || header[19:0] != request_header[outstanding][19:0]) begin
            fail($sformatf("response %08x does not match request %08x", header, request_header[outstanding]));
          end else begin
            request_answer[outstanding] = header[23:20];
            expect_response_data = 1'b1;
          end
        end
      end
    endcase

    if (expect_response_data && slot_kind[index] != SLOT_IDLE) begin
      fail("response data slot was not free");
    end
  endtask

  // drive one ring cycle
  task automatic ring_cycle(input logic valid, input logic [31:0] word, input slot_kind_t kind, input int request);
    int index;
    @(negedge ring_clk);
    check_output();
    index = cycle % HISTORY;
    slot_kind[index] = kind;
    slot_word[index] = word;
    slot_request[index] = request;
    ring_i_valid = valid;
    ring_i_data = word;
    cycle++;
  endtask

  task automatic ring_idle(input int count);
    repeat (count) ring_cycle(1'b0, $urandom(), SLOT_IDLE, -1);
  endtask

  // send a message for another node, or one that this node must pass on
  task automatic send_foreign();
    logic [31:0] header;
    logic [7:0]  node;
    logic [3:0]  kind;
    node = 8'($urandom_range(0, 255));
    kind = 4'($urandom_range(0, 15));
    if (node == NODE && (kind == KIND_READ || kind == KIND_WRITE)) begin
      node = NODE + 8'd1;
    end
    header = {node, kind, 20'($urandom())};
    ring_cycle(1'b1, header, SLOT_FORWARD, -1);
    ring_cycle(1'b1, $urandom(), SLOT_FORWARD, -1);
  endtask

  task automatic send_request(input bit write, input logic [15:0] addr, input logic [31:0] data, output int request);
    logic [31:0] header;
    request = request_count % MAX_REQUESTS;
    request_count++;
    header = {NODE, write ? KIND_WRITE : KIND_READ, 4'(request), addr};
    request_header[request] = header;
    request_wdata[request] = data;
    request_state[request] = REQUEST_SENT;
    ring_cycle(1'b1, header, SLOT_REQUEST_HEADER, request);
    ring_cycle(1'b1, write ? data : $urandom(), SLOT_REQUEST_DATA, request);
  endtask

  // wait until a request has its answer
  task automatic wait_answer(input int request, input int limit);
    int waited;
    waited = 0;
    while (request_state[request] != REQUEST_ANSWERED && request_state[request] != REQUEST_DONE) begin
      if (waited == limit) begin
        fail($sformatf("no answer to request %08x", request_header[request]));
        return;
      end
      ring_idle(1);
      waited++;
    end
  endtask

  // one access with retries, on an otherwise idle ring
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [3:0] kind, output logic [31:0] value);
    int request;
    int attempts;
    attempts = 0;
    forever begin
      send_request(write, addr, data, request);
      wait_answer(request, 400);
      kind = request_answer[request];
      value = request_data[request];
      if (request_state[request] == REQUEST_ANSWERED && kind == KIND_RETRY && attempts < 50) begin
        retries++;
        attempts++;
        ring_idle(2);
      end else begin
        return;
      end
    end
  endtask

  // write and compare the answer with the model
  task automatic write_check(input logic [15:0] addr, input logic [31:0] data);
    logic [3:0]  kind;
    logic [31:0] value;
    bit          refused;
    refused = model_write(addr, data);
    access(1'b1, addr, data, kind, value);
    if (kind != (refused ? KIND_ERROR : KIND_WRITE_OK)) begin
      fail($sformatf("write %04x <= %08x answered kind %0d, expected %0d", addr, data, kind,
                     refused ? KIND_ERROR : KIND_WRITE_OK));
    end
  endtask

  task automatic read_check(input logic [15:0] addr);
    logic [3:0]  kind;
    logic [31:0] value;
    logic [31:0] expected;
    bit          refused;
    access(1'b0, addr, 32'd0, kind, value);
    expected = model_read(addr, refused);
    if (refused) begin
      if (kind != KIND_ERROR) fail($sformatf("read %04x answered kind %0d, expected ERROR", addr, kind));
    end else if (kind != KIND_READ_OK || value !== expected) begin
      fail($sformatf("read %04x answered kind %0d data %08x, expected %08x", addr, kind, value, expected));
    end
  endtask

  // compare the settings outputs with the model
  task automatic check_cfg(input int s);
    int unsigned payload;
    int unsigned line;
    payload = m_pgroups[s] * group_octets(m_format[s]);
    line = line_octets_of(m_format[s], m_line_pixels[s]);
    if (cfg[s].enable !== m_enable[s]
        || cfg[s].format !== 2'(m_format[s])
        || cfg[s].pg_octets !== 4'(group_octets(m_format[s]))
        || cfg[s].pg_pixels !== 3'(group_pixels(m_format[s]))
        || cfg[s].line_pixels !== 16'(m_line_pixels[s])
        || cfg[s].line_octets !== 16'(line)
        || cfg[s].line_beats !== 11'((line + 31) / 32)
        || cfg[s].frame_lines !== 15'(m_frame_lines[s])
        || cfg[s].payload_pgroups !== 11'(m_pgroups[s])
        || cfg[s].payload_octets !== 15'(payload)
        || cfg[s].payload_pixels !== 13'(m_pgroups[s] * group_pixels(m_format[s]))
        || cfg[s].pt !== 7'(m_pt[s])
        || cfg[s].ssrc !== m_ssrc[s]
        || cfg[s].seq !== m_seq[s]
        || cfg[s].timestamp !== m_accumulator[s][33:2]
        || cfg[s].ring_base !== 8'(m_ring_base[s])
        || cfg[s].ring_beats !== 11'(m_ring_rows[s] * (NUM_BANKS / 4))) begin
      fail($sformatf("cfg of stream %0d differs from the registers", s));
    end
  endtask

  // pulse a core event input for one core cycle
  task automatic core_pulse(input int which, input int s);
    @(negedge core_clk);
    case (which)
      0: seq_step[s] = 1'b1;
      1: drop_count[s] = 1'b1;
      2: line_error_count[s] = 1'b1;
      3: cut_count[s] = 1'b1;
      default: ts_step[s] = 1'b1;
    endcase
    @(negedge core_clk);
    seq_step = '0;
    drop_count = '0;
    line_error_count = '0;
    cut_count = '0;
    ts_step = '0;
  endtask

  // reset both domains
  task automatic reset_all();
    checking = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_i_valid = 1'b0;
    repeat (4) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    model_reset();
    outstanding = -1;
    expect_response_data = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      slot_kind[i] = SLOT_IDLE;
    end
    checking = 1'b1;
  endtask

  // set up a stream that may be enabled
  task automatic setup_stream(input int s, input int format);
    write_check(stream_addr(s, REG_CTRL), {29'd0, 2'(format), 1'b0});
    write_check(stream_addr(s, REG_LINE_PIXELS), 32'd1920);
    write_check(stream_addr(s, REG_FRAME_LINES), 32'd1080);
    write_check(stream_addr(s, REG_PAYLOAD_PGROUPS), (format == 2) ? 32'd80 : 32'd240);
    write_check(stream_addr(s, REG_RING), {15'd0, 9'd32, 8'(s * 32)});
  endtask

  // apply answered requests to the model in the order they were served
  task automatic resolve_requests(input int first, input int last);
    bit          refused;
    logic [31:0] expected;
    logic [15:0] addr;
    bit          write;
    for (int n = first; n < last; n++) begin
      int r;
      r = n % MAX_REQUESTS;
      addr = request_header[r][15:0];
      write = request_header[r][23:20] == KIND_WRITE;
      case (request_state[r])
        REQUEST_ANSWERED: begin
          if (request_answer[r] != KIND_RETRY) begin
            fail($sformatf("request %08x answered %0d in place", request_header[r], request_answer[r]));
          end
          retries++;
        end
        REQUEST_DONE: begin
          if (write) begin
            refused = model_write(addr, request_wdata[r]);
            if (request_answer[r] != (refused ? KIND_ERROR : KIND_WRITE_OK)) begin
              fail($sformatf("write %04x answered %0d", addr, request_answer[r]));
            end
          end else begin
            expected = model_read(addr, refused);
            if (refused ? request_answer[r] != KIND_ERROR
                        : (request_answer[r] != KIND_READ_OK || request_data[r] !== expected)) begin
              fail($sformatf("read %04x answered %0d data %08x, expected %08x", addr, request_answer[r],
                             request_data[r], expected));
            end
          end
        end
        default: fail($sformatf("request %08x was never answered", request_header[r]));
      endcase
    end
  endtask

  // send one request to a random register
  task automatic random_request();
    int          s;
    int          offset;
    logic [31:0] data;
    int          request;
    s = $urandom_range(0, NUM_STREAMS - 1);
    offset = $urandom_range(0, 15);
    data = $urandom();
    if (offset == REG_CTRL) begin
      data = {29'd0, data[2:0]};
    end
    send_request($urandom_range(0, 1) == 1, stream_addr(s, offset), data, request);
  endtask

  // assert the core reset at a chosen point of an access
  task automatic core_reset_during_access(input bit write, input int delay, input int phase, input int length);
    logic [31:0] previous;
    int          request;
    previous = 32'h1100_0000 + 32'(delay);
    write_check(stream_addr(2, REG_SSRC), previous);
    ring_idle(3);
    send_request(write, stream_addr(2, REG_SSRC), 32'hA500_0000 + 32'(delay), request);
    fork
      ring_idle(40);
      begin
        repeat (delay) @(negedge ring_clk);
        #(phase);
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
      end
    join
    model_reset();
    case (request_state[request])
      REQUEST_ANSWERED: begin
        if (request_answer[request] != KIND_ERROR) fail("access cut by a core reset answered RETRY");
      end
      REQUEST_DONE: begin
        if (write && request_answer[request] != KIND_ERROR && request_answer[request] != KIND_WRITE_OK) begin
          fail($sformatf("write cut by a core reset answered %0d", request_answer[request]));
        end
        if (!write && request_answer[request] != KIND_ERROR
            && (request_answer[request] != KIND_READ_OK || request_data[request] !== previous)) begin
          fail($sformatf("read cut by a core reset answered %0d data %08x", request_answer[request],
                         request_data[request]));
        end
      end
      default: fail("access cut by a core reset was never answered");
    endcase

    // a replayed write would show here
    read_check(stream_addr(2, REG_SSRC));
    check_cfg(2);
  endtask

  // assert the ring reset for its minimum length at a chosen point of an access
  task automatic ring_reset_during_access(input int delay);
    logic [31:0] previous;
    logic [31:0] after;
    logic [3:0]  kind;
    logic [31:0] value;
    int          request;
    previous = 32'h2200_0000 + 32'(delay);
    after = 32'h3300_0000 + 32'(delay);
    write_check(stream_addr(4, REG_SSRC), previous);
    ring_idle(3);
    send_request(1'b1, stream_addr(4, REG_SSRC), after, request);
    ring_idle(delay);
    checking = 1'b0;
    @(negedge ring_clk);
    ring_i_valid = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Words are ignored until the synchronized reset has ended.
    repeat (3) @(negedge ring_clk);
    outstanding = -1;
    expect_response_data = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      slot_kind[i] = SLOT_IDLE;
    end
    checking = 1'b1;
    access(1'b0, stream_addr(4, REG_SSRC), 32'd0, kind, value);
    if (kind != KIND_READ_OK || (value !== previous && value !== after)) begin
      fail($sformatf("after a ring reset SSRC reads %0d %08x", kind, value));
    end
    m_ssrc[4] = value;
    check_cfg(4);
  endtask

  // send a request in the first cycle in which the node can take it
  task automatic first_access_after_reset(input bit core, input bit ring);
    int          request;
    checking = !ring;
    @(negedge ring_clk);
    ring_i_valid = 1'b0;
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if (core) model_reset();
    if (ring) begin
      repeat (2) @(negedge ring_clk);
      outstanding = -1;
      expect_response_data = 1'b0;
      for (int i = 0; i < HISTORY; i++) begin
        slot_kind[i] = SLOT_IDLE;
      end
      checking = 1'b1;
    end
    send_request(1'b1, stream_addr(1, REG_PT), 32'd77, request);
    wait_answer(request, 400);
    if (request_state[request] == REQUEST_DONE) begin
      if (request_answer[request] != KIND_WRITE_OK) fail("first write after reset refused");
      void'(model_write(stream_addr(1, REG_PT), 32'd77));
    end else if (request_answer[request] != KIND_ERROR) begin
      fail("first write after reset answered RETRY");
    end
    ring_idle(10);
    write_check(stream_addr(1, REG_SSRC), 32'h7777_0001);
    read_check(stream_addr(1, REG_PT));
    read_check(stream_addr(1, REG_SSRC));
  endtask

  // tests
  logic [3:0]  kind;
  logic [31:0] value;
  int          request_a;
  int          request_b;
  int          burst_first;

  initial begin
    $display("regs bench: reset");
    reset_all();

    // global and unmapped registers
    $display("regs bench: global and unmapped addresses");
    read_check(16'h0200);
    read_check(16'h0204);
    read_check(16'h003C);
    read_check(16'h0208);
    read_check(16'h0400);
    read_check(16'hFFFC);
    write_check(16'h0200, 32'h1234_5678);
    write_check(16'h023C, 32'h1);
    write_check(16'h8000, 32'h1);
    read_check(16'h0200);

    // every register written and read back
    $display("regs bench: write and read back every register");
    for (int s = 0; s < NUM_STREAMS; s++) begin
      write_check(stream_addr(s, REG_CTRL), {29'd0, 2'(s % 4), 1'b0});
      write_check(stream_addr(s, REG_LINE_PIXELS), 32'hFFFF_0000 | 32'(1280 + 4 * s));
      write_check(stream_addr(s, REG_FRAME_LINES), 32'hFFFF_8000 | 32'(720 + s));
      write_check(stream_addr(s, REG_PAYLOAD_PGROUPS), 32'hFFFF_F800 | 32'(100 + s));
      write_check(stream_addr(s, REG_PT), 32'hFFFF_FF80 | 32'(96 + s));
      write_check(stream_addr(s, REG_SSRC), $urandom());
      write_check(stream_addr(s, REG_TIMESTAMP), $urandom());
      write_check(stream_addr(s, REG_TS_STEP), 32'd6006 + 32'(s));
      write_check(stream_addr(s, REG_SEQ), $urandom());
      write_check(stream_addr(s, REG_RING), {15'h7FFF, 9'(20 + s), 8'(s * 25)});
      write_check(stream_addr(s, REG_STATUS), 32'hFFFF_FFFF);
      for (int offset = 0; offset < 16; offset++) begin
        read_check(stream_addr(s, offset));
      end
      write_check(stream_addr(s, 15), 32'h1);
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      check_cfg(s);
    end

    // enable checks
    $display("regs bench: refused enables and writes");
    setup_stream(0, 0);
    ingress_busy[0] = 1'b1;
    write_check(stream_addr(0, REG_CTRL), 32'h1);
    ingress_busy[0] = 1'b0;
    gather_busy[0] = 1'b1;
    write_check(stream_addr(0, REG_CTRL), 32'h1);
    read_check(stream_addr(0, REG_STATUS));
    gather_busy[0] = 1'b0;
    write_check(stream_addr(0, REG_LINE_PIXELS), 32'd0);
    write_check(stream_addr(0, REG_CTRL), 32'h1);
    write_check(stream_addr(0, REG_LINE_PIXELS), 32'd1921);
    write_check(stream_addr(0, REG_CTRL), 32'h1);
    write_check(stream_addr(0, REG_LINE_PIXELS), 32'd1922);
    write_check(stream_addr(0, REG_CTRL), 32'h5);
    write_check(stream_addr(0, REG_LINE_PIXELS), 32'd64);
    write_check(stream_addr(0, REG_CTRL), 32'h1);
    write_check(stream_addr(0, REG_LINE_PIXELS), 32'd60000);
    write_check(stream_addr(0, REG_CTRL), 32'h5);
    write_check(stream_addr(0, REG_LINE_PIXELS), 32'd1920);
    write_check(stream_addr(0, REG_FRAME_LINES), 32'd0);
    write_check(stream_addr(0, REG_CTRL), 32'h1);
    write_check(stream_addr(0, REG_FRAME_LINES), 32'd1080);
    write_check(stream_addr(0, REG_PAYLOAD_PGROUPS), 32'd0);
    write_check(stream_addr(0, REG_CTRL), 32'h1);
    write_check(stream_addr(0, REG_PAYLOAD_PGROUPS), 32'd2047);
    write_check(stream_addr(0, REG_RING), {15'd0, 9'd200, 8'd56});
    write_check(stream_addr(0, REG_RING), {15'd0, 9'd200, 8'd57});
    write_check(stream_addr(0, REG_RING), {15'd0, 9'd10, 8'd0});
    write_check(stream_addr(0, REG_RING), {15'd0, 9'd80, 8'd0});
    write_check(stream_addr(0, REG_RING), {15'd0, 9'd81, 8'd0});
    write_check(stream_addr(0, REG_PAYLOAD_PGROUPS), 32'd2000);
    write_check(stream_addr(0, REG_PAYLOAD_PGROUPS), 32'd240);
    write_check(stream_addr(0, REG_RING), {15'd0, 9'd10, 8'd0});
    write_check(stream_addr(0, REG_RING), {15'd0, 9'd9, 8'd0});
    write_check(stream_addr(0, REG_PAYLOAD_PGROUPS), 32'd250);
    write_check(stream_addr(0, REG_CTRL), 32'h1);
    check_cfg(0);

    // refused writes while enabled
    write_check(stream_addr(0, REG_LINE_PIXELS), 32'd720);
    write_check(stream_addr(0, REG_FRAME_LINES), 32'd480);
    write_check(stream_addr(0, REG_PAYLOAD_PGROUPS), 32'd100);
    write_check(stream_addr(0, REG_TIMESTAMP), 32'd5);
    write_check(stream_addr(0, REG_SEQ), 32'd5);
    write_check(stream_addr(0, REG_RING), {15'd0, 9'd40, 8'd0});
    write_check(stream_addr(0, REG_CTRL), 32'h3);
    write_check(stream_addr(0, REG_CTRL), 32'h1);
    write_check(stream_addr(0, REG_PT), 32'd112);
    write_check(stream_addr(0, REG_SSRC), 32'hCAFE_F00D);
    write_check(stream_addr(0, REG_TS_STEP), 32'd3003);
    for (int offset = 0; offset < 15; offset++) begin
      read_check(stream_addr(0, offset));
    end
    write_check(stream_addr(0, REG_CTRL), 32'h6);
    read_check(stream_addr(0, REG_CTRL));
    check_cfg(0);
    write_check(stream_addr(0, REG_CTRL), 32'h5);
    write_check(stream_addr(0, REG_CTRL), 32'h0);
    write_check(stream_addr(0, REG_CTRL), 32'h5);
    read_check(stream_addr(0, REG_CTRL));
    check_cfg(0);
    for (int s = 1; s < NUM_STREAMS; s++) begin
      setup_stream(s, s % 4);
      write_check(stream_addr(s, REG_CTRL), {29'd0, 2'((s + 1) % 4), 1'b0});
      check_cfg(s);
      write_check(stream_addr(s, REG_CTRL), {29'd0, 2'(s % 4), 1'b1});
      check_cfg(s);
    end

    // sequence, timestamp and counters
    $display("regs bench: scheduler and ingress events");
    write_check(stream_addr(3, REG_CTRL), 32'h0);
    write_check(stream_addr(3, REG_SEQ), 32'hFFFF_FFFE);
    write_check(stream_addr(3, REG_TIMESTAMP), 32'h0001_FFFF);
    write_check(stream_addr(3, REG_TS_STEP), 32'd6006);
    for (int i = 0; i < 7; i++) begin
      core_pulse(0, 3);
      m_seq[3]++;
      m_count[3][0]++;
      core_pulse(4, 3);
      m_accumulator[3] += m_ts_step[3];
      core_pulse(1 + i % 3, 3);
      m_count[3][1 + i % 3]++;
    end
    write_check(stream_addr(3, REG_TS_STEP), 32'hFFFF_FFFF);
    for (int i = 0; i < 3; i++) begin
      core_pulse(4, 3);
      m_accumulator[3] += m_ts_step[3];
    end
    repeat (2) @(negedge core_clk);
    check_cfg(3);
    for (int offset = 0; offset < 15; offset++) begin
      read_check(stream_addr(3, offset));
    end

    // counter clear against a count in the same cycle
    $display("regs bench: counter clear against a count");
    for (int c = 0; c < 4; c++) begin
      for (int early = 0; early < 2; early++) begin
        fork
          access(1'b1, stream_addr(5, REG_PACKETS + c), 32'd0, kind, value);
          begin
            // place the event in the commit cycle, or in the cycle before it
            if (early != 0) begin
              @(negedge core_clk iff u_config.stage[4]);
            end else begin
              @(negedge core_clk iff u_config.commit_stream != 0);
            end
            case (c)
              0: seq_step[5] = 1'b1;
              1: drop_count[5] = 1'b1;
              2: line_error_count[5] = 1'b1;
              default: cut_count[5] = 1'b1;
            endcase
            @(negedge core_clk);
            seq_step = '0;
            drop_count = '0;
            line_error_count = '0;
            cut_count = '0;
          end
        join
        if (c == 0) m_seq[5]++;
        m_count[5][c] = (early != 0) ? 0 : 1;
        if (kind != KIND_WRITE_OK) fail("counter clear refused");
        read_check(stream_addr(5, REG_PACKETS + c));
      end
    end

    // Preload one counter near its carry and near saturation, since counting
    // there by events would take too long.
    $display("regs bench: counter carry and saturation");
    @(negedge core_clk);
    u_config.g_stream[6].g_counter[1].low = 16'hFFFE;
    u_config.g_stream[6].g_counter[1].high = 16'h0000;
    u_config.g_stream[6].g_counter[1].low_full = 1'b0;
    m_count[6][1] = 32'h0000_FFFE;
    for (int i = 0; i < 3; i++) begin
      core_pulse(1, 6);
      m_count[6][1]++;
    end
    read_check(stream_addr(6, REG_DROPPED));
    @(negedge core_clk);
    u_config.g_stream[6].g_counter[1].low = 16'hFFFD;
    u_config.g_stream[6].g_counter[1].high = 16'hFFFF;
    u_config.g_stream[6].g_counter[1].low_full = 1'b0;
    m_count[6][1] = 32'hFFFF_FFFF;
    for (int i = 0; i < 4; i++) begin
      core_pulse(1, 6);
    end
    read_check(stream_addr(6, REG_DROPPED));

    // back-to-back requests
    $display("regs bench: back-to-back requests");
    send_request(1'b1, stream_addr(6, REG_PT), 32'd100, request_a);
    send_request(1'b1, stream_addr(6, REG_SSRC), 32'h0BAD_0BAD, request_b);
    wait_answer(request_a, 400);
    wait_answer(request_b, 400);
    if (request_state[request_b] != REQUEST_ANSWERED || request_answer[request_b] != KIND_RETRY) begin
      fail("second back-to-back request was not answered RETRY");
    end
    ring_idle(20);
    burst_first = request_count;
    for (int i = 0; i < 12; i++) begin
      send_request(i % 2 == 0, stream_addr(i % NUM_STREAMS, REG_SSRC), 32'h5000_0000 + 32'(i), request_a);
    end
    ring_idle(60);
    resolve_requests(burst_first, request_count);

    // random traffic from other nodes
    $display("regs bench: forwarding under random traffic");
    burst_first = request_count;
    for (int i = 0; i < 1500; i++) begin
      int choice;
      choice = $urandom_range(0, 99);
      if (i % 300 > 250) begin
        send_foreign();
      end else if (choice < 45) begin
        send_foreign();
      end else if (choice < 75) begin
        ring_idle(1);
      end else begin
        random_request();
      end
    end
    ring_idle(80);
    resolve_requests(burst_first, request_count);

    // core reset in each ring cycle of an access
    $display("regs bench: core reset in each cycle of a write and of a read");
    for (int write = 0; write < 2; write++) begin
      for (int delay = 0; delay < 16; delay++) begin
        core_reset_during_access(write != 0, delay, (delay * 1237) % 10000, 30000);
      end
    end

    // A reset shorter than the minimum but spanning two ring edges is still
    // seen by the node, and must not replay a write either.
    for (int delay = 0; delay < 16; delay++) begin
      core_reset_during_access(1'b1, delay, 5000 + (delay * 577) % 4000, 21000);
    end

    // ring reset in an access
    $display("regs bench: ring reset in mid-access");
    for (int delay = 0; delay < 10; delay++) begin
      ring_reset_during_access(delay);
    end

    // resets alone and together, with an access in the first cycle after
    $display("regs bench: accesses right after each reset");
    first_access_after_reset(1'b1, 1'b0);
    first_access_after_reset(1'b0, 1'b1);
    first_access_after_reset(1'b1, 1'b1);

    ring_idle(40);
    if (outstanding >= 0) begin
      fail("a consumed request never got its response");
    end
    $display("regs bench: %0d responses, %0d retries, %0d forwarded words", responses, retries, forwarded);
    $finish;
  end

  // watchdog
  initial begin
    #2000ms;
    fail("watchdog");
    $display("UNIT FAIL");
    $finish;
  end

  final begin
    if (errors == 0 && responses > 0) begin
      $display("UNIT PASS (%0d responses, %0d retries, %0d forwarded words)", responses, retries, forwarded);
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
  end

endmodule
