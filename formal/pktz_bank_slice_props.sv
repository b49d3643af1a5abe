// Bank slice properties

module pktz_bank_slice_props
  import pktz_pkg::*;
#(
  parameter int WQ_DEPTH = 2,
  parameter int BACK_DEPTH = WQ_DEPTH - 1,
  parameter int COUNT_BITS = $clog2(WQ_DEPTH + 1)
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  scan_en,
  input logic                  push,
  input logic [ROW_BITS-1:0]   push_row,
  input logic [TAG_BITS-1:0]   push_tag,
  input logic [63:0]           push_data,
  input logic                  room,
  input logic                  room_two,
  input logic                  head_valid,
  input logic [TAG_BITS-1:0]   head_tag,
  input logic                  rd_valid,
  input logic [ROW_BITS-1:0]   rd_row,

  input logic                  macro_ce,
  input logic                  macro_we,
  input logic [ROW_BITS-1:0]   macro_addr,
  input logic [ROW_BITS-1:0]   head_row,
  input logic [63:0]           head_data,
  input logic [COUNT_BITS-1:0] count,
  input logic [COUNT_BITS-1:0] back_count,
  input logic [BACK_DEPTH-1:0] read_select,
  input logic [BACK_DEPTH-1:0] write_select,
  input logic [ROW_BITS-1:0]   back_row  [BACK_DEPTH],
  input logic [TAG_BITS-1:0]   back_tag  [BACK_DEPTH],
  input logic [63:0]           back_data [BACK_DEPTH]
);

  logic       reset_seen = 1'b0;
  logic [7:0] pushed;
  logic [7:0] written;
  logic [7:0] queued;
  logic       model_pop;
  int         read_index;
  int         write_index;
  int         read_ones;
  int         write_ones;
  int         back_offset [BACK_DEPTH];
  logic [7:0] back_label  [BACK_DEPTH];

  // start in reset, in functional mode, pushing only with room
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    assume (reset_seen || rst);
    assume (!scan_en);
    assume (!push || room);

    // Each pushed word carries its sequence number in every field. The queue never looks at its
    // data, so distinct labels are enough, and free data made the solver time grow exponentially.
    assume (push_row == pushed);
    assume (push_tag == pushed[TAG_BITS-1:0]);
    assume (push_data == {8{pushed}});
  end

  // count words in and out
  assign queued = pushed - written;
  assign model_pop = queued != '0 && !rd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pushed <= '0;
      written <= '0;
    end else begin
      if (push) begin
        pushed <= pushed + 1'b1;
      end
      if (model_pop) begin
        written <= written + 1'b1;
      end
    end
  end

  // check the grant
  always_comb begin
    if (reset_seen) begin
      if (rd_valid) begin
        assert (macro_ce && !macro_we && macro_addr == rd_row);
      end
      assert (!(rd_valid && macro_we));
      assert (macro_we == model_pop);
      assert (macro_ce == (rd_valid || queued != '0));
    end
  end

  // check the order of writes and the head
  always_comb begin
    if (reset_seen) begin
      if (model_pop) begin
        assert (macro_addr == written);
        assert (head_data == {8{written}});
      end
      assert (queued <= 8'(WQ_DEPTH));
      assert (room == (queued < 8'(WQ_DEPTH)));
      assert (room_two == (queued + 8'd1 < 8'(WQ_DEPTH)));
      assert (head_valid == (queued != '0));
      if (queued != '0) begin
        assert (head_tag == written[TAG_BITS-1:0]);
      end
    end
  end

  // locate the back pointers and label each entry
  always_comb begin
    read_index = 0;
    write_index = 0;
    read_ones = 0;
    write_ones = 0;
    for (int i = 0; i < BACK_DEPTH; i++) begin
      if (read_select[i]) begin
        read_index = i;
        read_ones++;
      end
      if (write_select[i]) begin
        write_index = i;
        write_ones++;
      end
    end
    for (int i = 0; i < BACK_DEPTH; i++) begin
      back_offset[i] = (i - read_index + BACK_DEPTH) % BACK_DEPTH;
      back_label[i] = written + 8'd1 + 8'(back_offset[i]);
    end
  end

  // Tie every stored word to its label. Without these the induction step starts from queue
  // states that reset can never reach.
  always_comb begin
    if (reset_seen) begin
      assert (8'(count) == queued);
      assert (8'(back_count) == queued - 8'(head_valid));
      assert (read_ones == 1 && write_ones == 1);
      assert (write_index == (read_index + int'(back_count)) % BACK_DEPTH);
      if (head_valid) begin
        assert (head_row == written);
        assert (head_data == {8{written}});
      end
      for (int i = 0; i < BACK_DEPTH; i++) begin
        if (back_offset[i] < int'(back_count)) begin
          assert (back_row[i] == back_label[i]);
          assert (back_tag[i] == back_label[i][TAG_BITS-1:0]);
          assert (back_data[i] == {8{back_label[i]}});
        end
      end
    end
  end

  // reach a full queue, hold it under reads, then drain it
  always_comb begin
    if (reset_seen && !rst) begin
      cover (queued == 8'(WQ_DEPTH) && rd_valid);
      cover (queued == 8'(WQ_DEPTH) && macro_we);
      cover (queued == 8'd1 && macro_we && push);
    end
  end

endmodule

bind pktz_bank_slice pktz_bank_slice_props #(
  .WQ_DEPTH (WQ_DEPTH)
) u_props (.*);

