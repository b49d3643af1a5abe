// Register ring node

module pktz_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst_n,
  input  logic [7:0]  node_id,

  input  logic        i_valid,
  input  logic [31:0] i_data,
  output logic        o_valid,
  output logic [31:0] o_data,

  output logic        reg_req,
  output logic        reg_we,
  output logic [15:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_err,
  input  logic [31:0] reg_rdata
);

  // message kinds
  localparam logic [3:0] KIND_READ = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ_OK = 4'd8;
  localparam logic [3:0] KIND_WRITE_OK = 4'd9;
  localparam logic [3:0] KIND_RETRY = 4'd10;
  localparam logic [3:0] KIND_ERROR = 4'd11;

  // handshake states
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_WAIT_DATA,
    ACCESS_SETUP,
    ACCESS_REQUEST,
    ACCESS_RELEASE
  } access_state_t;

  // synchronize the acknowledge and the core reset
  logic ack_seen;
  logic core_up;
  logic core_down;

  pktz_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .d  (reg_ack),
    .q  (ack_seen)
  );

  pktz_sync #(
    .WIDTH(1)
  ) u_core_rst_sync (
    .clk(clk),
    .d  (core_rst_n),
    .q  (core_up)
  );

  assign core_down = ~core_up;

  // register the input and track framing
  logic        in_expect_data;
  logic        word_valid;
  logic        word_is_data;
  logic [31:0] word_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_expect_data <= 1'b0;
      word_valid <= 1'b0;
      word_is_data <= 1'b0;
    end else begin
      word_valid <= i_valid;
      if (i_valid) begin
        word_is_data <= in_expect_data;
        in_expect_data <= ~in_expect_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_data <= i_data;
  end

  // classify the held word
  logic [3:0] word_kind;
  logic       word_is_header;
  logic       word_is_request;

  assign word_kind = word_data[23:20];
  assign word_is_header = word_valid & ~word_is_data;
  assign word_is_request = word_is_header
                         & ((word_kind == KIND_READ) | (word_kind == KIND_WRITE))
                         & (word_data[31:24] == node_id);

  // hold the node state
  access_state_t access_state;
  logic          answer_data;
  logic          consume_data;
  logic          response_pending;
  logic          response_data_next;
  logic          out_expect_data;
  logic [3:0]    response_kind;
  logic [3:0]    response_tag;
  logic [15:0]   response_addr;
  logic [31:0]   response_data;
  logic          busy;

  assign busy = (access_state != ACCESS_IDLE) | response_pending | ack_seen;

  // choose the next output word
  logic        next_valid;
  logic [31:0] next_data;
  logic        answer_now;
  logic        accept_now;
  logic        response_header_now;

  always_comb begin
    next_valid = 1'b0;
    next_data = word_data;
    answer_now = 1'b0;
    accept_now = 1'b0;
    response_header_now = 1'b0;

    if (word_is_request) begin
      if (core_down || busy) begin
        answer_now = 1'b1;
        next_valid = 1'b1;
        next_data = {node_id, core_down ? KIND_ERROR : KIND_RETRY, word_data[19:0]};
      end else begin
        accept_now = 1'b1;
      end
    end else if (word_valid && word_is_data && answer_data) begin
      next_valid = 1'b1;
      next_data = 32'd0;
    end else if (word_valid && word_is_data && consume_data) begin
      next_valid = 1'b0;
    end else if (word_valid) begin
      next_valid = 1'b1;
    end else if (response_data_next) begin
      next_valid = 1'b1;
      next_data = (response_kind == KIND_READ_OK) ? response_data : 32'd0;
    end else if (response_pending && !out_expect_data && !i_valid) begin
      // Send the header only when the input is idle, so the data word is
      // certain to find the following slot free.
      response_header_now = 1'b1;
      next_valid = 1'b1;
      next_data = {node_id, response_kind, response_tag, response_addr};
    end
  end

  // register the output
  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
      out_expect_data <= 1'b0;
    end else begin
      o_valid <= next_valid;
      if (next_valid) begin
        out_expect_data <= ~out_expect_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    o_data <= next_data;
  end

  // track answered and consumed messages
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_data <= 1'b0;
      consume_data <= 1'b0;
    end else begin
      if (answer_now) begin
        answer_data <= 1'b1;
      end else if (word_valid && word_is_data) begin
        answer_data <= 1'b0;
      end

      if (accept_now) begin
        consume_data <= 1'b1;
      end else if (word_valid && word_is_data) begin
        consume_data <= 1'b0;
      end
    end
  end

  // hold the request fields through the handshake
  always_ff @(posedge clk) begin
    if (accept_now) begin
      reg_we <= word_kind == KIND_WRITE;
      reg_addr <= word_data[15:2];
      response_tag <= word_data[19:16];
      response_addr <= word_data[15:0];
    end

    if (access_state == ACCESS_WAIT_DATA && word_valid && word_is_data) begin
      reg_wdata <= word_data;
    end

    if (access_state == ACCESS_REQUEST && ack_seen) begin
      response_data <= reg_rdata;
    end
  end

  // run the access handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      reg_req <= 1'b0;
      response_pending <= 1'b0;
      response_data_next <= 1'b0;
      response_kind <= KIND_ERROR;
    end else begin
      response_data_next <= response_header_now;
      if (response_data_next) begin
        response_pending <= 1'b0;
      end

      case (access_state)
        ACCESS_IDLE: begin
          if (accept_now) begin
            access_state <= ACCESS_WAIT_DATA;
          end
        end

        ACCESS_WAIT_DATA: begin
          if (core_down) begin
            access_state <= ACCESS_RELEASE;
            response_pending <= 1'b1;
            response_kind <= KIND_ERROR;
          end else if (word_valid && word_is_data) begin
            access_state <= ACCESS_SETUP;
          end
        end

        // Hold the request fields for one cycle before raising the request.
        ACCESS_SETUP: begin
          if (core_down) begin
            access_state <= ACCESS_RELEASE;
            response_pending <= 1'b1;
            response_kind <= KIND_ERROR;
          end else begin
            access_state <= ACCESS_REQUEST;
            reg_req <= 1'b1;
          end
        end

        // A core reset seen together with the acknowledge also ends in ERROR,
        // because the reset has already restored every register the access
        // could have changed.
        ACCESS_REQUEST: begin
          if (core_down) begin
            access_state <= ACCESS_RELEASE;
            reg_req <= 1'b0;
            response_pending <= 1'b1;
            response_kind <= KIND_ERROR;
          end else if (ack_seen) begin
            access_state <= ACCESS_RELEASE;
            reg_req <= 1'b0;
            response_pending <= 1'b1;
            if (reg_err) begin
              response_kind <= KIND_ERROR;
            end else if (reg_we) begin
              response_kind <= KIND_WRITE_OK;
            end else begin
              response_kind <= KIND_READ_OK;
            end
          end
        end

        ACCESS_RELEASE: begin
          if (!ack_seen) begin
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

endmodule
