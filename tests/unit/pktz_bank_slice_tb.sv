// Bank slice unit testbench

module pktz_bank_slice_tb;

  import pktz_pkg::*;

  localparam int WQ_DEPTH = 4;
  localparam int CYCLES = 20000;

  typedef struct packed {
    logic [ROW_BITS-1:0] row;
    logic [TAG_BITS-1:0] tag;
    logic [63:0]         data;
  } entry_t;

  logic                clk;
  logic                rst;
  logic                push;
  logic [ROW_BITS-1:0] push_row;
  logic [TAG_BITS-1:0] push_tag;
  logic [63:0]         push_data;
  logic                room;
  logic                room_two;
  logic                head_valid;
  logic [TAG_BITS-1:0] head_tag;
  logic                rd_valid;
  logic [ROW_BITS-1:0] rd_row;
  logic [63:0]         rd_data;

  entry_t              model_queue [$];
  logic [63:0]         model_mem   [256];
  logic                model_written [256];
  logic                read_pending;
  logic [63:0]         read_expect;
  logic [TAG_BITS-1:0] next_tag;
  logic [ROW_BITS-1:0] last_row;
  int                  errors;
  int                  reads;
  int                  writes;
  int                  full_cycles;
  int                  push_percent;
  int                  read_percent;

  pktz_bank_slice #(
    .WQ_DEPTH (WQ_DEPTH)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .push       (push),
    .push_row   (push_row),
    .push_tag   (push_tag),
    .push_data  (push_data),
    .room       (room),
    .room_two   (room_two),
    .head_valid (head_valid),
    .head_tag   (head_tag),
    .rd_valid   (rd_valid),
    .rd_row     (rd_row),
    .rd_data    (rd_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // report one mismatch
  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("  ERROR at %0t: %s", $time, what);
    end
  endtask

  // compare registered outputs with the model
  task automatic check_outputs();
    if (room !== (model_queue.size() < WQ_DEPTH)) begin
      fail($sformatf("room %b with %0d queued", room, model_queue.size()));
    end
    if (room_two !== (model_queue.size() < WQ_DEPTH - 1)) begin
      fail($sformatf("room_two %b with %0d queued", room_two, model_queue.size()));
    end
    if (head_valid !== (model_queue.size() != 0)) begin
      fail($sformatf("head_valid %b with %0d queued", head_valid, model_queue.size()));
    end
    if (model_queue.size() != 0 && head_tag !== model_queue[0].tag) begin
      fail($sformatf("head_tag %0d, oldest word has tag %0d", head_tag, model_queue[0].tag));
    end
    if (read_pending && rd_data !== read_expect) begin
      fail($sformatf("rd_data %h, expected %h", rd_data, read_expect));
    end
  endtask

  // choose this cycle's push and read
  task automatic drive_inputs();
    push = room && ($urandom_range(99) < push_percent);
    push_tag = next_tag;
    push_data = {$urandom, $urandom};
    if ($urandom_range(3) == 0) begin
      push_row = last_row;
    end else begin
      push_row = ROW_BITS'($urandom_range(15));
    end
    rd_valid = 1'b0;
    rd_row = ROW_BITS'($urandom);
    if ($urandom_range(99) < read_percent) begin
      if ($urandom_range(1) == 0) begin
        rd_row = last_row;
      end else begin
        rd_row = ROW_BITS'($urandom_range(15));
      end
      rd_valid = model_written[rd_row];
    end
  endtask

  // check the macro pins and advance the model
  task automatic step_model();
    if (rd_valid) begin
      if (dut.macro_ce !== 1'b1 || dut.macro_we !== 1'b0 || dut.macro_addr !== rd_row) begin
        fail($sformatf("read of row %0d drove ce %b we %b addr %0d", rd_row, dut.macro_ce, dut.macro_we, dut.macro_addr));
      end
      read_expect = model_mem[rd_row];
      read_pending = 1'b1;
      reads++;
    end else begin
      read_pending = 1'b0;
      if (model_queue.size() != 0) begin
        if (dut.macro_ce !== 1'b1 || dut.macro_we !== 1'b1 || dut.macro_addr !== model_queue[0].row || dut.u_sram.wdata !== model_queue[0].data) begin
          fail($sformatf("write of row %0d drove ce %b we %b addr %0d", model_queue[0].row, dut.macro_ce, dut.macro_we, dut.macro_addr));
        end
        model_mem[model_queue[0].row] = model_queue[0].data;
        model_written[model_queue[0].row] = 1'b1;
        last_row = model_queue[0].row;
        void'(model_queue.pop_front());
        writes++;
      end else if (dut.macro_ce !== 1'b0) begin
        fail("macro enabled while idle");
      end
    end
    if (push) begin
      model_queue.push_back('{row: push_row, tag: push_tag, data: push_data});
      next_tag = next_tag + 1'b1;
    end
    if (model_queue.size() == WQ_DEPTH) begin
      full_cycles++;
    end
  endtask

  // run a number of cycles at the given load
  task automatic run_phase(input string name, input int cycles, input int push_load, input int read_load);
    $display("%s: %0d cycles, push %0d%%, read %0d%%", name, cycles, push_load, read_load);
    push_percent = push_load;
    read_percent = read_load;
    repeat (cycles) begin
      @(negedge clk);
      check_outputs();
      drive_inputs();
      #1;
      step_model();
    end
  endtask

  // push and read in the first cycle after reset
  task automatic first_access();
    check_outputs();
    push_percent = 100;
    read_percent = 100;
    drive_inputs();
    rd_row = last_row;
    rd_valid = model_written[rd_row];
    #1;
    if (!push || !rd_valid) begin
      fail("first cycle after reset had no push and read");
    end
    step_model();
  endtask

  // hold reset and clear the model
  task automatic apply_reset();
    @(negedge clk);
    check_outputs();
    rst = 1'b1;
    push = 1'b0;
    rd_valid = 1'b0;

    // The reset is synchronous, so the head can still be written in the first cycle of reset.
    #1;
    step_model();
    repeat (3) @(negedge clk);
    rst = 1'b0;
    model_queue.delete();
    read_pending = 1'b0;
  endtask

  initial begin
    errors = 0;
    reads = 0;
    writes = 0;
    full_cycles = 0;
    next_tag = '0;
    last_row = '0;
    read_pending = 1'b0;
    push = 1'b0;
    push_row = '0;
    push_tag = '0;
    push_data = '0;
    rd_valid = 1'b0;
    rd_row = '0;
    for (int i = 0; i < 256; i++) begin
      model_written[i] = 1'b0;
    end

    $display("reset");
    apply_reset();
    check_outputs();

    run_phase("writes only", 200, 60, 0);
    run_phase("balanced traffic", CYCLES / 4, 50, 40);
    run_phase("reads starve the queue", CYCLES / 4, 70, 90);
    run_phase("drain", 50, 0, 0);
    run_phase("random bursts", CYCLES / 4, 90, 60);

    // Reset while the queue is full and reads are arriving, then push and read in the first cycle after.
    $display("reset in mid-traffic");
    run_phase("fill before reset", 40, 100, 100);
    apply_reset();
    first_access();
    run_phase("first cycles after reset", CYCLES / 4, 60, 50);
    run_phase("drain", 50, 0, 0);

    $display("%0d reads, %0d writes, %0d cycles with a full queue", reads, writes, full_cycles);
    if (full_cycles == 0) begin
      fail("queue was never full");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
