// Wrapper unit bench

`timescale 1ns/1ps

module wrappers_tb;

  logic clk = 1'b0;
  logic other_clk = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;
  always #7 other_clk = ~other_clk;

  // Check one condition and count a miss
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("  FAIL %s at %0t", message, $time);
    end
  endtask

  // Clock gate
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  mrg_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_en   (gate_test),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  // Clock mux
  logic mux_select = 1'b0;
  logic mux_out;

  mrg_clock_mux u_mux (
    .clk0    (clk),
    .clk1    (other_clk),
    .select  (mux_select),
    .clk_out (mux_out)
  );

  // Synchronizers
  logic       sync_rst_n = 1'b0;
  logic [3:0] sync_d = 4'h0;
  logic [3:0] sync_q0;
  logic       sync_q1;

  mrg_sync #(.WIDTH(4)) u_sync_zero (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q0)
  );

  mrg_sync #(.RESET_VALUE(1'b1)) u_sync_one (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d[0]),
    .q     (sync_q1)
  );

  // Reset synchronizer
  logic reset_pin = 1'b0;
  logic test_mode = 1'b0;
  logic reset_out;

  mrg_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (reset_pin),
    .test_mode (test_mode),
    .rst_n_out (reset_out)
  );

  initial begin
    $display("wrappers: clock gate");
    repeat (3) @(negedge clk);
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "gate passed edges while disabled");
    gate_enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_edges == 4, "gate lost edges while enabled");
    gate_enable = 1'b0;
    gate_test = 1'b1;
    gated_edges = 0;
    repeat (3) @(negedge clk);
    check(gated_edges == 3, "test enable does not open the gate");
    gate_test = 1'b0;

    // Change the enable while the clock is high, which must not cut the pulse
    @(posedge clk);
    #1 gate_enable = 1'b1;
    check(gated_clk == 1'b0, "enable reached the gate while the clock was high");
    @(negedge clk);
    gate_enable = 1'b0;

    $display("wrappers: clock mux");

    // Sample between clock edges to keep clear of update races
    #0.5;
    for (int step = 0; step < 40; step++) begin
      #1 check(mux_out == clk, "mux does not follow clk0");
    end
    mux_select = 1'b1;
    for (int step = 0; step < 40; step++) begin
      #1 check(mux_out == other_clk, "mux does not follow clk1");
    end

    $display("wrappers: synchronizers");
    repeat (2) @(negedge clk);
    check(sync_q0 == 4'h0, "synchronizer reset value 0");
    check(sync_q1 == 1'b1, "synchronizer reset value 1");
    sync_rst_n = 1'b1;
    sync_d = 4'hA;
    @(negedge clk);
    check(sync_q0 == 4'h0, "synchronizer passed data after one edge");
    @(negedge clk);
    check(sync_q0 == 4'hA, "synchronizer late after two edges");
    check(sync_q1 == 1'b0, "reset-to-one synchronizer did not follow");
    sync_rst_n = 1'b0;
    @(negedge clk);
    check(sync_q1 == 1'b1, "reset-to-one synchronizer did not reset");

    $display("wrappers: reset synchronizer");
    reset_pin = 1'b0;
    repeat (3) @(negedge clk);
    check(reset_out == 1'b0, "reset not asserted");
    reset_pin = 1'b1;
    @(negedge clk);
    check(reset_out == 1'b0, "release after one edge");
    @(negedge clk);
    check(reset_out == 1'b1, "release late after two edges");
    reset_pin = 1'b0;
    @(negedge clk);
    check(reset_out == 1'b1, "assertion after one edge");
    @(negedge clk);
    check(reset_out == 1'b0, "assertion late after two edges");
    test_mode = 1'b1;
    reset_pin = 1'b1;
    #1 check(reset_out == 1'b1, "test mode does not pass the pin");
    reset_pin = 1'b0;
    #1 check(reset_out == 1'b0, "test mode does not pass the pin low");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
