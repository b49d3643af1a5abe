// Read crossbar unit testbench

module pktz_crossbar_tb;

  import pktz_pkg::*;

  localparam int NUM_BANKS = 16;
  localparam int CYCLES = 20000;
  localparam int HISTORY = 8;

  logic                       clk;
  logic                       rst;
  logic [NUM_BANKS-1:0]       rd_valid;
  logic [NUM_BANKS-1:0][2:0]  rd_lane;
  logic [NUM_BANKS-1:0][63:0] rd_data;
  logic [LANES-1:0][63:0]     lane_data;

  logic [NUM_BANKS-1:0]       sent_valid [HISTORY];
  logic [NUM_BANKS-1:0][2:0]  sent_lane  [HISTORY];
  logic [NUM_BANKS-1:0][63:0] sent_data  [HISTORY];
  logic [LANES-1:0][63:0]     expect_lanes;
  int                         cycle;
  int                         checked_after;
  int                         errors;
  int                         words;
  int                         overlaps;

  pktz_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .rd_valid  (rd_valid),
    .rd_lane   (rd_lane),
    .rd_data   (rd_data),
    .lane_data (lane_data)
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

  // build the lanes of the requests made three cycles ago
  task automatic expected(output logic [LANES-1:0][63:0] lanes);
    int request;
    int response;
    request = (cycle - 3) % HISTORY;
    response = (cycle - 2) % HISTORY;
    lanes = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (sent_valid[request][b] && sent_lane[request][b] < 3'(LANES)) begin
        lanes[sent_lane[request][b]] = lanes[sent_lane[request][b]] | sent_data[response][b];
      end
    end
  endtask

  // compare the lane register with the model
  task automatic check_lanes();
    if (cycle < checked_after) begin
      return;
    end
    expected(expect_lanes);
    for (int l = 0; l < LANES; l++) begin
      if (lane_data[l] !== expect_lanes[l]) begin
        fail($sformatf("lane %0d is %h, expected %h", l, lane_data[l], expect_lanes[l]));
      end
    end
  endtask

  // issue one window of reads and answer the previous one
  task automatic drive(input int max_words, input bit unique_lanes);
    logic [LANES-1:0] used;
    int slot;
    int count;
    slot = cycle % HISTORY;
    used = '0;
    count = $urandom_range(max_words);
    rd_valid = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rd_lane[b] = 3'($urandom);
    end
    for (int k = 0; k < count; k++) begin
      int bank;
      int lane;
      bank = $urandom_range(NUM_BANKS - 1);
      lane = $urandom_range(LANES - 1);
      if (unique_lanes && (rd_valid[bank] || used[lane])) begin
        continue;
      end
      if (used[lane]) begin
        overlaps++;
      end
      rd_valid[bank] = 1'b1;
      rd_lane[bank] = 3'(lane);
      used[lane] = 1'b1;
      words++;
    end

    // Banks that were not read get random words, which must never reach a lane.
    for (int b = 0; b < NUM_BANKS; b++) begin
      rd_data[b] = {$urandom, $urandom};
    end
    sent_valid[slot] = rd_valid;
    sent_lane[slot] = rd_lane;
    sent_data[slot] = rd_data;
  endtask

  // run a number of cycles
  task automatic run_phase(input string name, input int cycles, input int max_words, input bit unique_lanes);
    $display("%s: %0d cycles", name, cycles);
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
      check_lanes();
      drive(max_words, unique_lanes);
    end
  endtask

  // hold reset, then read in the first cycle after it
  task automatic apply_reset();
    @(negedge clk);
    cycle++;
    check_lanes();
    rst = 1'b1;
    drive(0, 1'b1);

    // Lanes are not compared during reset because words already at the mouth still reach them.
    repeat (2) begin
      @(negedge clk);
      cycle++;
      drive(0, 1'b1);
    end
    @(negedge clk);
    cycle++;
    rst = 1'b0;
    check_lanes();
    drive(5, 1'b1);
  endtask

  initial begin
    errors = 0;
    words = 0;
    overlaps = 0;
    cycle = HISTORY;
    checked_after = 0;
    rd_valid = '0;
    rd_lane = '0;
    rd_data = '0;
    for (int i = 0; i < HISTORY; i++) begin
      sent_valid[i] = '0;
      sent_lane[i] = '0;
      sent_data[i] = '0;
    end

    $display("reset");
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    checked_after = cycle + 4;

    run_phase("beats of four or five words", CYCLES / 2, 5, 1'b1);
    run_phase("idle", 20, 0, 1'b1);
    run_phase("shared lanes and more words", CYCLES / 4, 8, 1'b0);

    $display("reset in mid-traffic");
    apply_reset();
    run_phase("after reset", CYCLES / 4, 5, 1'b1);

    $display("%0d words steered, %0d on a shared lane", words, overlaps);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
