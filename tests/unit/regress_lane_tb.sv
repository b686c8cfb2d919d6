// Regression lane unit testbench

`timescale 1ns / 1ps

module regress_lane_tb;

  import regress_pkg::*;

  localparam int TAG_WIDTH = 8;
  localparam int FIELDS = 9;
  localparam int MAX_VECTORS = 1 << 18;
  localparam int SLOTS = 64;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic [5:0]           count = '0;
  logic [14:0]          sum_x = '0;
  logic [24:0]          sum_xx = '0;
  logic [14:0]          sum_y = '0;
  logic [24:0]          sum_xy = '0;
  logic [9:0]           x0 = '0;
  logic [15:0]          eps = '0;
  logic [9:0]           fallback = '0;
  logic                 out_valid;
  logic [TAG_WIDTH-1:0] out_tag;
  logic [9:0]           estimate;

  regress_lane #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (1'b0),
    .in_valid    (in_valid),
    .in_tag      (in_tag),
    .count       (count),
    .sum_x       (sum_x),
    .sum_xx      (sum_xx),
    .sum_y       (sum_y),
    .sum_xy      (sum_xy),
    .x0          (x0),
    .eps         (eps),
    .fallback    (fallback),
    .out_valid   (out_valid),
    .out_tag     (out_tag),
    .estimate    (estimate)
  );

  real period_ns = 8.333;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("regress_lane_tb: clock period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Vectors and expected results
  logic [31:0] words [FIELDS * MAX_VECTORS + 1];
  int          vector_count;
  int          errors = 0;
  int          checked = 0;
  int          cycle = 0;

  // Scoreboard indexed by the cycle in which a result is due
  logic                 due_valid [SLOTS];
  logic [TAG_WIDTH-1:0] due_tag [SLOTS];
  logic [9:0]           due_estimate [SLOTS];
  int                   due_index [SLOTS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [31:0] field(int index, int position);
    return words[FIELDS * index + position + 1];
  endfunction

  task automatic clear_scoreboard();
    for (int slot = 0; slot < SLOTS; slot++) begin
      due_valid[slot] = 1'b0;
    end
  endtask

  // Check the outputs of this cycle against the scoreboard
  task automatic check_outputs();
    int slot;
    slot = cycle % SLOTS;
    if (out_valid !== due_valid[slot]) begin
      errors++;
      if (errors <= 10) begin
        $display("regress_lane_tb: cycle %0d out_valid %b, expected %b", cycle, out_valid, due_valid[slot]);
      end
    end else if (due_valid[slot]) begin
      checked++;
      if (out_tag !== due_tag[slot] || estimate !== due_estimate[slot]) begin
        errors++;
        if (errors <= 10) begin
          $display("regress_lane_tb: vector %0d tag %0d estimate %0d, expected tag %0d estimate %0d",
                   due_index[slot], out_tag, estimate, due_tag[slot], due_estimate[slot]);
        end
      end
    end
    due_valid[slot] = 1'b0;
  endtask

  // Drive one vector, or an idle cycle when index is negative; a vector
  // driven with expected = 0 must produce no result
  task automatic drive(int index, bit expected = 1'b1);
    int slot;
    slot = (cycle + REGRESS_LATENCY) % SLOTS;
    if (index < 0) begin
      in_valid = 1'b0;
      in_tag = TAG_WIDTH'($urandom);
      count = 6'($urandom);
      sum_x = 15'($urandom);
      sum_xx = 25'($urandom);
      sum_y = 15'($urandom);
      sum_xy = 25'($urandom);
      x0 = 10'($urandom);
      eps = 16'($urandom);
      fallback = 10'($urandom);
    end else begin
      in_valid = 1'b1;
      in_tag = TAG_WIDTH'(index);
      count = field(index, 0)[5:0];
      sum_x = field(index, 1)[14:0];
      sum_xx = field(index, 2)[24:0];
      sum_y = field(index, 3)[14:0];
      sum_xy = field(index, 4)[24:0];
      x0 = field(index, 5)[9:0];
      eps = field(index, 6)[15:0];
      fallback = field(index, 7)[9:0];
      due_valid[slot] = expected;
      due_tag[slot] = TAG_WIDTH'(index);
      due_estimate[slot] = field(index, 8)[9:0];
      due_index[slot] = index;
    end
  endtask

  // Run vectors first to last, idle with the given chance in percent
  task automatic run_vectors(int first, int last, int idle_percent);
    int index;
    index = first;
    while (index <= last) begin
      @(negedge clk);
      check_outputs();
      if ($urandom_range(99) < idle_percent) begin
        drive(-1);
      end else begin
        drive(index);
        index++;
      end
    end
  endtask

  // Let every result in flight come out
  task automatic drain();
    repeat (REGRESS_LATENCY + 2) begin
      @(negedge clk);
      check_outputs();
      drive(-1);
    end
  endtask

  // Assert reset between clock edges with results in flight, offer vectors
  // that must be refused during reset, then take one in the first cycle
  // after the release
  task automatic reset_in_traffic(int first);
    run_vectors(first, first + REGRESS_LATENCY / 2, 0);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #1;
    if (out_valid !== 1'b0 || out_tag !== '0) begin
      errors++;
      $display("regress_lane_tb: reset did not clear the outputs at once");
    end
    clear_scoreboard();
    for (int index = first; index < first + 3; index++) begin
      @(negedge clk);
      check_outputs();
      drive(index, 1'b0);
    end
    @(negedge clk);
    check_outputs();
    drive(first + REGRESS_LATENCY);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    run_vectors(first + REGRESS_LATENCY + 1, first + 3 * REGRESS_LATENCY, 0);
    drain();
  endtask

  initial begin
    string path;
    int seed;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/lane/regress_vectors.hex";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int index = 0; index < FIELDS * MAX_VECTORS + 1; index++) begin
      words[index] = 'x;
    end
    $readmemh(path, words);
    if ($isunknown(words[0]) || words[0] == 0 || words[0] > MAX_VECTORS) begin
      $display("regress_lane_tb: cannot read vectors from %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    vector_count = words[0];
    if ($isunknown(words[FIELDS * vector_count])) begin
      $display("regress_lane_tb: %s holds fewer than %0d vectors", path, vector_count);
      $display("BENCH FAIL");
      $finish;
    end
    $display("regress_lane_tb: %0d vectors from %s, latency %0d", vector_count, path, REGRESS_LATENCY);

    clear_scoreboard();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("regress_lane_tb: every vector back to back");
    run_vectors(0, vector_count - 1, 0);
    drain();

    $display("regress_lane_tb: reset with results in flight");
    reset_in_traffic(0);

    $display("regress_lane_tb: vectors with idle cycles");
    run_vectors(0, (vector_count < 20000 ? vector_count : 20000) - 1, 30);
    drain();

    $display("regress_lane_tb: %0d results checked, %0d errors", checked, errors);
    if (errors == 0 && checked >= vector_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("regress_lane_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 1.0e6);
    $display("regress_lane_tb: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $error("regress_lane_tb: watchdog expired");
    $finish;
  end

endmodule
