// Front end unit test

`timescale 1ns/1ps

module region_in_tb;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4705 clk = ~clk;

  // Unit under test
  logic        rgn_tvalid = 1'b0;
  logic        rgn_tuser = 1'b0;
  logic        rgn_tlast = 1'b0;
  logic [63:0] rgn_tdata = '0;
  logic [9:0]  cfg_eta_lo = 10'h200;
  logic [9:0]  cfg_eta_hi = 10'h1FF;
  logic [9:0]  cfg_phi_lo = 10'd1000;
  logic [9:0]  cfg_phi_hi = 10'd10;
  logic [3:0]  slot_free = 4'b1111;
  logic        hold = 1'b0;
  logic        word_seen;
  logic        request_valid;
  logic [7:0]  request_event;
  logic        admit_valid = 1'b1;
  logic [1:0]  admit_slot = 2'd2;
  logic        launch_valid = 1'b0;
  logic [1:0]  launch_slot = 2'd0;
  logic        commit_valid;
  logic [1:0]  commit_slot;
  logic [5:0]  commit_count;
  logic        commit_overflow;
  logic        commit_frame_err;
  logic [7:0]  commit_l1_err;
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic        fill_valid;
  logic [1:0]  fill_slot;
  logic [5:0]  fill_count;
  logic [15:0] frame_err_count;
  logic [15:0] overflow_count;

  mrg_region_in dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (1'b0),
    .rgn_tvalid       (rgn_tvalid),
    .rgn_tuser        (rgn_tuser),
    .rgn_tlast        (rgn_tlast),
    .rgn_tdata        (rgn_tdata),
    .cfg_eta_lo       (cfg_eta_lo),
    .cfg_eta_hi       (cfg_eta_hi),
    .cfg_phi_lo       (cfg_phi_lo),
    .cfg_phi_hi       (cfg_phi_hi),
    .slot_free        (slot_free),
    .hold             (hold),
    .word_seen        (word_seen),
    .request_valid    (request_valid),
    .request_event    (request_event),
    .admit_valid      (admit_valid),
    .admit_slot       (admit_slot),
    .launch_valid     (launch_valid),
    .launch_slot      (launch_slot),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .commit_count     (commit_count),
    .commit_overflow  (commit_overflow),
    .commit_frame_err (commit_frame_err),
    .commit_l1_err    (commit_l1_err),
    .wr_en            (wr_en),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_count       (fill_count),
    .frame_err_count  (frame_err_count),
    .overflow_count   (overflow_count)
  );

  int errors = 0;

  // Record commits and writes
  int          commits = 0;
  logic [5:0]  last_count;
  logic        last_frame_err;
  logic [9:0]  written_phi [$];

  always @(posedge clk) begin
    if (rst_n && commit_valid) begin
      commits++;
      last_count = commit_count;
      last_frame_err = commit_frame_err;
    end
    if (rst_n && wr_en) begin
      written_phi.push_back(wr_data[37:28]);
    end
  end

  // Drive one word, away from the clock edge
  task automatic word(input logic user, input logic last, input logic [63:0] data);
    @(negedge clk);
    rgn_tvalid = 1'b1;
    rgn_tuser = user;
    rgn_tlast = last;
    rgn_tdata = data;
  endtask

  task automatic idle(input int cycles);
    @(negedge clk);
    rgn_tvalid = 1'b0;
    rgn_tuser = 1'b0;
    rgn_tlast = 1'b0;
    rgn_tdata = '0;
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [63:0] candidate(input logic [9:0] phi);
    return {16'd100, 10'd0, phi, 28'd0};
  endfunction

  task automatic expect_equal(input string what, input int actual, input int wanted);
    if (actual != wanted) begin
      errors++;
      $display("FAIL %s: %0d, expected %0d (%0t)", what, actual, wanted, $time);
    end else begin
      $display("  %s: %0d", what, actual);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // A phi window through zero keeps 1010, 1023 and 5, and drops 500
    $display("phase 1: phi window from 1000 through zero to 10");
    commits = 0;
    word(1'b1, 1'b0, 64'd4);
    word(1'b0, 1'b0, candidate(10'd1010));
    word(1'b0, 1'b0, candidate(10'd1023));
    word(1'b0, 1'b0, candidate(10'd5));
    word(1'b0, 1'b0, candidate(10'd500));
    word(1'b0, 1'b1, 64'd4);
    idle(6);
    expect_equal("commits", commits, 1);
    expect_equal("survivors", last_count, 3);
    expect_equal("frame error", last_frame_err, 0);
    expect_equal("writes", written_phi.size(), 3);
    if (written_phi.size() == 3) begin
      expect_equal("first phi written", written_phi[0], 1010);
      expect_equal("last phi written", written_phi[2], 5);
    end

    // A header with tlast closes an empty frame, which commits a count of zero
    $display("phase 2: empty frame");
    commits = 0;
    word(1'b1, 1'b1, 64'd8);
    idle(6);
    expect_equal("commits", commits, 1);
    expect_equal("survivors", last_count, 0);

    // The same frame whose slot is launched in the admission cycle is cancelled
    $display("phase 3: empty frame cancelled at launch");
    commits = 0;
    word(1'b1, 1'b1, 64'd12);
    idle(1);
    launch_valid = 1'b1;
    launch_slot = admit_slot;
    @(negedge clk);
    launch_valid = 1'b0;
    idle(6);
    expect_equal("commits", commits, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #10000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
