// Load-enabled clock gates under reset and scan

`timescale 1ns/1ps

module gate_review_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_en = 1'b0;

  always #0.4705 clk = ~clk;

  int errors = 0;

  // Merge node
  logic        a_valid = 1'b0;
  logic        a_ready;
  logic [64:0] a_hi = '0;
  logic [64:0] a_lo = '0;
  logic        a_last = 1'b0;
  logic [2:0]  a_tag = '0;
  logic        b_valid = 1'b0;
  logic        b_ready;
  logic [64:0] b_hi = '0;
  logic [64:0] b_lo = '0;
  logic        b_last = 1'b0;
  logic [2:0]  b_tag = '0;
  logic        node_valid;
  logic        node_ready = 1'b0;
  logic [64:0] node_hi;
  logic [64:0] node_lo;
  logic        node_last;
  logic [2:0]  node_tag;

  mrg_merge_node #(.NODE_FIFO_DEPTH(2)) u_node (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .a_valid     (a_valid),
    .a_ready     (a_ready),
    .a_hi        (a_hi),
    .a_lo        (a_lo),
    .a_last      (a_last),
    .a_tag       (a_tag),
    .b_valid     (b_valid),
    .b_ready     (b_ready),
    .b_hi        (b_hi),
    .b_lo        (b_lo),
    .b_last      (b_last),
    .b_tag       (b_tag),
    .out_valid   (node_valid),
    .out_ready   (node_ready),
    .out_hi      (node_hi),
    .out_lo      (node_lo),
    .out_last    (node_last),
    .out_tag     (node_tag),
    .flush_valid (1'b0),
    .flush_tag   (3'd0),
    .tree_clear  (1'b0)
  );

  // List output
  logic         launch_valid = 1'b0;
  logic [2:0]   launch_tag = '0;
  logic [7:0]   launch_event = '0;
  logic [7:0]   launch_count = '0;
  logic [7:0]   launch_missing = '0;
  logic         list_in_ready;
  logic         frame_done_valid;
  logic [2:0]   frame_done_tag;
  logic         flush_valid;
  logic [2:0]   flush_tag;
  logic [31:0]  events_out;
  logic         list_tvalid;
  logic         list_tuser;
  logic         list_tlast;
  logic [127:0] list_tdata;

  mrg_list_out u_list (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .in_valid         (1'b0),
    .in_ready         (list_in_ready),
    .in_hi            (65'd0),
    .in_lo            (65'd0),
    .in_last          (1'b0),
    .in_tag           (3'd0),
    .launch_valid     (launch_valid),
    .launch_tag       (launch_tag),
    .launch_event     (launch_event),
    .launch_depth     (8'd128),
    .launch_count     (launch_count),
    .launch_missing   (launch_missing),
    .launch_overflow  (8'd0),
    .launch_frame_err (8'd0),
    .launch_l1_err    (8'd0),
    .launch_truncated (1'b0),
    .abort            (1'b0),
    .tree_clear       (1'b0),
    .frame_done_valid (frame_done_valid),
    .frame_done_tag   (frame_done_tag),
    .flush_valid      (flush_valid),
    .flush_tag        (flush_tag),
    .events_out       (events_out),
    .list_tvalid      (list_tvalid),
    .list_tuser       (list_tuser),
    .list_tlast       (list_tlast),
    .list_tdata       (list_tdata)
  );

  // Region front end
  logic        rgn_tvalid = 1'b0;
  logic        rgn_tuser = 1'b0;
  logic        rgn_tlast = 1'b0;
  logic [63:0] rgn_tdata = '0;
  logic        word_seen;
  logic        request_valid;
  logic [7:0]  request_event;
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

  mrg_region_in u_region (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .rgn_tvalid       (rgn_tvalid),
    .rgn_tuser        (rgn_tuser),
    .rgn_tlast        (rgn_tlast),
    .rgn_tdata        (rgn_tdata),
    .cfg_eta_lo       (10'h200),
    .cfg_eta_hi       (10'h1FF),
    .cfg_phi_lo       (10'd1000),
    .cfg_phi_hi       (10'd10),
    .slot_free        (4'b1111),
    .hold             (1'b0),
    .word_seen        (word_seen),
    .request_valid    (request_valid),
    .request_event    (request_event),
    .admit_valid      (1'b1),
    .admit_slot       (2'd2),
    .launch_valid     (1'b0),
    .launch_slot      (2'd0),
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

  // Edges of every load-enabled gate
  localparam int GATES = 10;

  logic [GATES-1:0] gate_clocks;
  logic [GATES-1:0] gate_enables;
  int               edges [GATES];
  string            gate_names [GATES] = '{"node fifo a", "node fifo b", "node merge", "node output",
                                           "node skid", "list queue", "list beat", "list count",
                                           "front end count", "front end error"};

  assign gate_clocks = {u_region.error_clk, u_region.count_clk, u_list.count_clk, u_list.beat_clk,
                        u_list.queue_clk, u_node.skid_clk, u_node.output_clk, u_node.merge_clk,
                        u_node.g_input[1].fifo_clk, u_node.g_input[0].fifo_clk};
  assign gate_enables = {u_region.error_enable, u_region.count_enable, u_list.count_enable,
                         u_list.beat_enable, u_list.queue_enable, u_node.skid_enable,
                         u_node.output_enable, u_node.merge_enable,
                         u_node.g_input[1].fifo_enable, u_node.g_input[0].fifo_enable};

  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    always @(posedge gate_clocks[gate]) begin
      edges[gate]++;
    end
  end

  // Wide registers behind the gates, folded to one word each
  logic [GATES-1:0] loaded;

  assign loaded = {|frame_err_count, |{u_region.word_count, u_region.survivors},
                   |events_out, |list_tdata, |u_list.queue[0],
                   |{u_node.skid_hi, u_node.skid_lo}, |{u_node.out_hi, u_node.out_lo},
                   |{u_node.held_hi, u_node.held_lo, u_node.tail},
                   |u_node.fifo_hi[1], |u_node.fifo_hi[0]};

  task automatic check(input string what, input logic [GATES-1:0] actual,
                       input logic [GATES-1:0] wanted);
    for (int gate = 0; gate < GATES; gate++) begin
      if (actual[gate] !== wanted[gate]) begin
        errors++;
        $display("FAIL %s: %s is %b, expected %b (%0t)", what, gate_names[gate], actual[gate],
                 wanted[gate], $time);
      end
    end
    $display("  %s: %b", what, actual);
  endtask

  function automatic logic [64:0] key(input logic [15:0] pt);
    return {1'b1, pt, 48'h00AB_CDEF_0123};
  endfunction

  task automatic region_word(input logic user, input logic last, input logic [63:0] data);
    rgn_tvalid = 1'b1;
    rgn_tuser = user;
    rgn_tlast = last;
    rgn_tdata = data;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Load every gated group with data. The node's first event stalls in the skid pair, so the
    // second one fills both entries of each input FIFO.
    $display("phase 1: load the gated registers");
    a_valid = 1'b1;
    a_hi = key(16'd900);
    a_lo = key(16'd700);
    a_last = 1'b1;
    a_tag = 3'd1;
    b_valid = 1'b1;
    b_hi = key(16'd800);
    b_lo = key(16'd600);
    b_last = 1'b1;
    b_tag = 3'd1;
    launch_valid = 1'b1;
    launch_tag = 3'd1;
    launch_event = 8'h5A;
    launch_count = 8'd0;
    launch_missing = 8'h03;
    region_word(1'b1, 1'b0, 64'h42);
    @(negedge clk);
    a_hi = key(16'd500);
    a_lo = key(16'd400);
    a_last = 1'b0;
    a_tag = 3'd2;
    b_hi = key(16'd300);
    b_lo = key(16'd200);
    b_last = 1'b0;
    b_tag = 3'd2;
    launch_tag = 3'd2;
    launch_event = 8'h33;
    launch_count = 8'd2;
    launch_missing = 8'h00;
    region_word(1'b0, 1'b0, 64'(5) << 28);
    @(negedge clk);
    a_hi = key(16'd450);
    a_lo = key(16'd350);
    a_last = 1'b1;
    b_hi = key(16'd250);
    b_lo = key(16'd150);
    b_last = 1'b1;
    launch_valid = 1'b0;
    region_word(1'b0, 1'b0, 64'(6) << 28);
    @(negedge clk);
    a_valid = 1'b0;
    b_valid = 1'b0;
    region_word(1'b0, 1'b1, 64'd7);
    @(negedge clk);
    rgn_tvalid = 1'b0;
    rgn_tlast = 1'b0;

    // Hold the node output so that the drain goes to the skid pair, then release it
    repeat (4) @(negedge clk);
    node_ready = 1'b1;
    repeat (20) @(negedge clk);

    check("groups loaded", loaded, '1);
    check("enables low", gate_enables, '0);

    // One cycle of reset with every gate shut must still clear the gated flops
    $display("phase 2: one cycle of reset while the gates are shut");
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("groups after reset", loaded, '0);

    // The test enable must open every gate while its enable stays low
    $display("phase 3: test enable with the enables low");
    repeat (4) @(negedge clk);
    check("enables low", gate_enables, '0);
    for (int gate = 0; gate < GATES; gate++) begin
      edges[gate] = 0;
    end
    test_en = 1'b1;
    repeat (16) @(negedge clk);
    test_en = 1'b0;
    repeat (4) @(negedge clk);
    for (int gate = 0; gate < GATES; gate++) begin
      if (edges[gate] != 16) begin
        errors++;
        $display("FAIL %s gate gave %0d edges in 16 test cycles", gate_names[gate], edges[gate]);
      end else begin
        $display("  %s gate: %0d edges", gate_names[gate], edges[gate]);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d)", errors);
    end
    $finish;
  end

endmodule
