// Memory BIST unit bench

`timescale 1ns/1ps

module mbist_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bist_request = 1'b1;
  logic        mode_request;
  logic        mode_grant = 1'b0;
  logic        bist_mode;
  logic        bist_wr_en;
  logic [6:0]  bist_wr_addr;
  logic        bist_wr_value;
  logic        bist_rd_en;
  logic [6:0]  bist_rd_addr;
  logic        bist_rd_expect;
  logic        bist_clear;
  logic [7:0]  collar_fail;
  logic        running;
  logic        done;
  logic        pass;
  logic [7:0]  fail;
  logic        wr_en = 1'b0;
  logic [6:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic [6:0]  rd_addr = '0;
  logic [63:0] rd_data [8];
  logic        test_mode = 1'b0;
  int          errors = 0;

  always #0.47 clk = ~clk;

  mrg_mbist dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (1'b0),
    .bist_request   (bist_request),
    .mode_request   (mode_request),
    .mode_grant     (mode_grant),
    .bist_mode      (bist_mode),
    .bist_wr_en     (bist_wr_en),
    .bist_wr_addr   (bist_wr_addr),
    .bist_wr_value  (bist_wr_value),
    .bist_rd_en     (bist_rd_en),
    .bist_rd_addr   (bist_rd_addr),
    .bist_rd_expect (bist_rd_expect),
    .bist_clear     (bist_clear),
    .collar_fail    (collar_fail),
    .running        (running),
    .done           (done),
    .pass           (pass),
    .fail           (fail)
  );

  for (genvar macro = 0; macro < 8; macro++) begin : gen_staging
    mrg_staging u_staging (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_en        (1'b0),
      .test_mode      (test_mode),
      .wr_en          (wr_en),
      .wr_addr        (wr_addr),
      .wr_data        (wr_data),
      .rd_en          (rd_en),
      .rd_addr        (rd_addr),
      .rd_data        (rd_data[macro]),
      .bist_mode      (bist_mode),
      .bist_wr_en     (bist_wr_en),
      .bist_wr_addr   (bist_wr_addr),
      .bist_wr_value  (bist_wr_value),
      .bist_rd_en     (bist_rd_en),
      .bist_rd_addr   (bist_rd_addr),
      .bist_rd_expect (bist_rd_expect),
      .bist_clear     (bist_clear),
      .bist_fail      (collar_fail[macro])
    );
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("  FAIL %s at %0t", message, $time);
    end
  endtask

  // Grant the block a few cycles after each mode request, as the
  // sequencer does once it has stopped
  int grant_delay = 7;

  always @(posedge clk) begin
    if (!mode_request) begin
      mode_grant <= 1'b0;
    end else if (!mode_grant) begin
      repeat (grant_delay) @(posedge clk);
      mode_grant <= mode_request;
    end
  end

  // Judge the outputs only once reset has acted
  always @(posedge clk) begin
    if (rst_n && bist_mode && !mode_grant) begin
      errors++;
      $display("  FAIL BIST mode without the grant at %0t", $time);
    end
  end

  // Check that the flags are steady for a cycle around each edge of done
  logic       done_prev = 1'b0;
  logic       pass_prev = 1'b0;
  logic [7:0] fail_prev = '0;

  always @(posedge clk) begin
    if (rst_n && (done != done_prev) && (pass != pass_prev || fail != fail_prev)) begin
      errors++;
      $display("  FAIL flags changed with done at %0t", $time);
    end
    done_prev <= done;
    pass_prev <= pass;
    fail_prev <= fail;
  end

  // Expected March C- operations, one entry per read or write
  typedef struct packed {
    logic       write;
    logic [6:0] address;
    logic       value;
  } operation_t;

  operation_t expected_ops [$];
  int         op_index = 0;

  task automatic build_march();
    int order [6] = '{0, 0, 0, 1, 1, 0};
    logic read_values [6] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    logic write_values [6] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
    expected_ops.delete();
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 128; step++) begin
        int address;
        address = order[element] ? 127 - step : step;
        if (element != 0) begin
          expected_ops.push_back('{1'b0, 7'(address), read_values[element]});
        end
        if (element != 5) begin
          expected_ops.push_back('{1'b1, 7'(address), write_values[element]});
        end
      end
    end
  endtask

  // Follow every BIST operation against the expected list
  always @(posedge clk) begin
    if (bist_clear) begin
      op_index = 0;
    end
    if (rst_n && bist_mode && (bist_rd_en || bist_wr_en)) begin
      if (bist_rd_en && bist_wr_en && (bist_rd_addr == bist_wr_addr)) begin
        errors++;
        $display("  FAIL read and write of address %0d in one cycle at %0t", bist_rd_addr, $time);
      end
      if (bist_rd_en && bist_wr_en) begin
        errors++;
        $display("  FAIL two operations in one cycle at %0t", $time);
      end else if (op_index >= expected_ops.size()) begin
        errors++;
        $display("  FAIL operation beyond the end of the march at %0t", $time);
      end else begin
        operation_t seen;
        seen.write = bist_wr_en;
        seen.address = bist_wr_en ? bist_wr_addr : bist_rd_addr;
        seen.value = bist_wr_en ? bist_wr_value : bist_rd_expect;
        if (seen != expected_ops[op_index]) begin
          errors++;
          $display("  FAIL operation %0d: saw %p, expected %p at %0t", op_index, seen, expected_ops[op_index], $time);
        end
        op_index++;
      end
    end
  end

  // Run from a request rise to done and check the result
  int          faulty_macro = -1;
  logic [7:0]  expected_fail;

  task automatic full_run(input string what);
    int cycles;
    bist_request = 1'b1;
    cycles = 0;
    while (!done && cycles < 3000) begin
      @(negedge clk);
      cycles++;
      if (cycles == 4) begin
        check(running, {what, ": running not set"});
        check(!bist_mode, {what, ": BIST mode before the grant"});
      end
    end
    $display("  %s: done after %0d cycles, pass %0d, fail 0x%02h", what, cycles, pass, fail);
    check(done, {what, ": no done"});
    check(cycles >= 1280 && cycles <= 1320, {what, ": run length outside 1,280 to 1,320 cycles"});
    check(op_index == 1280, {what, ": not every operation was seen"});
    check(fail == expected_fail, {what, ": wrong fail flags"});
    check(pass == (expected_fail == 8'd0), {what, ": wrong pass flag"});
    check(!running && !bist_mode && !mode_request, {what, ": still in BIST mode after done"});
  endtask

  // Drop the request and see the status clear
  task automatic drop_request(input string what);
    bist_request = 1'b0;
    repeat (4) @(negedge clk);
    check(!done && !pass && fail == 8'd0 && !running, {what, ": status not cleared after the request fell"});
  endtask

  initial begin
    logic [63:0] word;
    int mode_value;
    if ($value$plusargs("expect_fail=%d", faulty_macro)) begin
      $display("mbist: expecting a fault in macro %0d", faulty_macro);
    end
    expected_fail = (faulty_macro >= 0) ? 8'(1 << faulty_macro) : 8'd0;

    // With test_mode high the collars compare the bypass word, so every macro fails
    if ($value$plusargs("test_mode=%d", mode_value) && mode_value == 1) begin
      $display("mbist: test_mode high, expecting a fail on every macro");
      test_mode = 1'b1;
      expected_fail = 8'hFF;
    end
    build_march();

    $display("mbist: request high through reset starts nothing");
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    check(!running && !mode_request && !bist_mode && !done, "run started from a request already high");

    $display("mbist: full run");
    bist_request = 1'b0;
    repeat (5) @(negedge clk);
    full_run("first run");

    $display("mbist: status holds while the request stays high");
    repeat (50) @(negedge clk);
    check(done && fail == expected_fail, "status lost while the request is high");

    $display("mbist: functional access after the run");
    wr_en = 1'b1;
    wr_addr = 7'd17;
    wr_data = 64'hFEDC_BA98_7654_3210;
    @(negedge clk);
    wr_en = 1'b0;
    rd_en = 1'b1;
    rd_addr = 7'd17;
    @(negedge clk);
    rd_en = 1'b0;
    for (int macro = 0; macro < 8; macro++) begin
      if (macro != faulty_macro && !test_mode) begin
        check(rd_data[macro] == 64'hFEDC_BA98_7654_3210, $sformatf("functional read of macro %0d after the run", macro));
      end
    end
    drop_request("first run");

    $display("mbist: a falling request cancels a run");
    bist_request = 1'b1;
    repeat (600) @(negedge clk);
    check(bist_mode && running, "run not under way");
    bist_request = 1'b0;
    repeat (5) @(negedge clk);
    check(!bist_mode && !running && !mode_request && !done, "run not cancelled");
    repeat (20) @(negedge clk);
    check(!bist_mode && !running && !done, "cancelled run came back");

    $display("mbist: reset cancels a run");
    bist_request = 1'b1;
    repeat (300) @(negedge clk);
    check(bist_mode && running, "run not under way");
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    check(!bist_mode && !running && !mode_request && !done, "reset did not cancel the run");
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    check(!bist_mode && !running && !done, "run restarted after reset");

    $display("mbist: second full run after a cancelled one");
    bist_request = 1'b0;
    repeat (5) @(negedge clk);
    grant_delay = 1;
    full_run("second run");
    drop_request("second run");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
