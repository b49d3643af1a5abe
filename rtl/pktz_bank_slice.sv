// Bank slice

module pktz_bank_slice
  import pktz_pkg::*;
#(
  parameter int WQ_DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                push,
  input  logic [ROW_BITS-1:0] push_row,
  input  logic [TAG_BITS-1:0] push_tag,
  input  logic [63:0]         push_data,
  output logic                room,
  output logic                room_two,
  output logic                head_valid,
  output logic [TAG_BITS-1:0] head_tag,

  input  logic                rd_valid,
  input  logic [ROW_BITS-1:0] rd_row,
  output logic [63:0]         rd_data
);

  // The head register is one of the WQ_DEPTH entries, the rest wait behind it.
  localparam int BACK_DEPTH = WQ_DEPTH - 1;
  localparam int COUNT_BITS = $clog2(WQ_DEPTH + 1);

  logic                  pop;
  logic                  head_free;
  logic                  head_load;
  logic                  back_empty;
  logic                  back_pop;
  logic                  back_push;
  logic [BACK_DEPTH-1:0] write_select;
  logic [BACK_DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] back_count;
  logic [COUNT_BITS-1:0] back_count_next;

  logic [BACK_DEPTH-1:0] back_clk;
  logic [ROW_BITS-1:0]   back_row  [BACK_DEPTH];
  logic [TAG_BITS-1:0]   back_tag  [BACK_DEPTH];
  logic [63:0]           back_data [BACK_DEPTH];
  logic [ROW_BITS-1:0]   oldest_row;
  logic [TAG_BITS-1:0]   oldest_tag;
  logic [63:0]           oldest_data;

  logic                  head_clk;
  logic [ROW_BITS-1:0]   head_row;
  logic [63:0]           head_data;

  logic                  macro_ce;
  logic                  macro_we;
  logic [ROW_BITS-1:0]   macro_addr;

  // grant the read, else write the head
  // The gather request comes over about 150 um of wire late in the cycle, so it passes a single
  // mux level to the macro pins and everything from the queue side is a register output.
  assign pop = head_valid & ~rd_valid;
  assign macro_ce = rd_valid | head_valid;
  assign macro_we = pop;
  assign macro_addr = rd_valid ? rd_row : head_row;

  // refill the head from the back entries or the push
  assign back_empty = back_count == '0;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (push | ~back_empty);
  assign back_pop = head_free & ~back_empty;
  assign back_push = push & ~(head_free & back_empty);

  // count the queued words
  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 1'b1;
    end else if (pop & ~push) begin
      count_next = count - 1'b1;
    end
  end

  always_comb begin
    back_count_next = back_count;
    if (back_push & ~back_pop) begin
      back_count_next = back_count + 1'b1;
    end else if (back_pop & ~back_push) begin
      back_count_next = back_count - 1'b1;
    end
  end

  // update pointers and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= BACK_DEPTH'(1);
      read_select <= BACK_DEPTH'(1);
      count <= '0;
      back_count <= '0;
      head_valid <= 1'b0;
      room <= 1'b1;
      room_two <= 1'b1;
    end else begin
      if (back_push) begin
        write_select <= BACK_DEPTH'({write_select, write_select[BACK_DEPTH-1]});
      end
      if (back_pop) begin
        read_select <= BACK_DEPTH'({read_select, read_select[BACK_DEPTH-1]});
      end
      count <= count_next;
      back_count <= back_count_next;
      head_valid <= count_next != '0;
      room <= count_next != COUNT_BITS'(WQ_DEPTH);
      room_two <= count_next < COUNT_BITS'(WQ_DEPTH - 1);
    end
  end

  // store back entries on their own gated clocks
  for (genvar i = 0; i < BACK_DEPTH; i++) begin : g_back
    logic [ROW_BITS-1:0] row_q;
    logic [TAG_BITS-1:0] tag_q;
    logic [63:0]         data_q;

    pktz_clock_gate u_gate (
      .clk       (clk),
      .enable    (back_push & write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (back_clk[i])
    );

    always_ff @(posedge back_clk[i]) begin
      row_q <= push_row;
      tag_q <= push_tag;
      data_q <= push_data;
    end

    assign back_row[i] = row_q;
    assign back_tag[i] = tag_q;
    assign back_data[i] = data_q;
  end

  // select the oldest back entry
  always_comb begin
    oldest_row = '0;
    oldest_tag = '0;
    oldest_data = '0;
    for (int i = 0; i < BACK_DEPTH; i++) begin
      oldest_row = oldest_row | ({ROW_BITS{read_select[i]}} & back_row[i]);
      oldest_tag = oldest_tag | ({TAG_BITS{read_select[i]}} & back_tag[i]);
      oldest_data = oldest_data | ({64{read_select[i]}} & back_data[i]);
    end
  end

  // load the head register
  pktz_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (back_empty) begin
      head_row <= push_row;
      head_tag <= push_tag;
      head_data <= push_data;
    end else begin
      head_row <= oldest_row;
      head_tag <= oldest_tag;
      head_data <= oldest_data;
    end
  end

  pktz_sram u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (head_data),
    .rdata (rd_data)
  );

endmodule
