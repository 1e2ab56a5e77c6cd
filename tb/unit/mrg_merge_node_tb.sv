// Merge node unit test

`timescale 1ns/1ps

module mrg_merge_node_tb #(
  parameter int NODE_FIFO_DEPTH = 2
);

  localparam int MAX_EVENTS = 4096;
  localparam int MAX_CANDIDATES = 33;
  localparam int WATCHDOG_CYCLES = 400000;

  typedef struct packed {
    logic [64:0] hi;
    logic [64:0] lo;
    logic        last;
    logic [2:0]  tag;
  } pair_t;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tree_clear = 1'b0;

  always #0.4705 clk = ~clk;

  // Node under test
  logic        a_valid;
  logic        a_ready;
  logic [64:0] a_hi;
  logic [64:0] a_lo;
  logic        a_last;
  logic [2:0]  a_tag;
  logic        b_valid;
  logic        b_ready;
  logic [64:0] b_hi;
  logic [64:0] b_lo;
  logic        b_last;
  logic [2:0]  b_tag;
  logic        out_valid;
  logic        out_ready;
  logic [64:0] out_hi;
  logic [64:0] out_lo;
  logic        out_last;
  logic [2:0]  out_tag;
  logic        flush_valid;
  logic [2:0]  flush_tag;

  mrg_merge_node #(
    .NODE_FIFO_DEPTH (NODE_FIFO_DEPTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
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
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_hi      (out_hi),
    .out_lo      (out_lo),
    .out_last    (out_last),
    .out_tag     (out_tag),
    .flush_valid (flush_valid),
    .flush_tag   (flush_tag),
    .tree_clear  (tree_clear)
  );

  // Test settings, changed by phase
  int gap_percent = 0;
  int stall_percent = 0;
  int straggler_percent = 0;
  int errors = 0;
  longint cycle = 0;

  // Stimulus and expected results
  pair_t       a_queue[$];
  pair_t       b_queue[$];
  logic [64:0] expected[MAX_EVENTS][$];
  logic [2:0]  event_tag[MAX_EVENTS];
  int          flush_after[MAX_EVENTS];
  int          flush_delay[MAX_EVENTS];
  int          event_count = 0;

  // Sink state
  int          sink_event = 0;
  int          sink_pairs = 0;
  int          sink_wait = 0;
  logic [64:0] remaining[$];
  logic [16:0] previous_key;
  bit          flush_sent = 0;
  int          flushed_events = 0;
  longint      first_send_cycle = -1;
  longint      last_send_cycle = 0;
  longint      sent_pairs = 0;
  longint      first_input_cycle = -1;
  longint      first_output_cycle = -1;

  function automatic logic [16:0] key_of(logic [64:0] candidate);
    return candidate[64:48];
  endfunction

  function automatic logic [64:0] make_candidate(int pt_range);
    logic [15:0] pt;
    logic [47:0] rest;
    pt = 16'($urandom_range(pt_range));
    rest = {16'($urandom), 32'($urandom)};
    return {1'b1, pt, rest};
  endfunction

  // Report a mismatch
  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("  error at cycle %0d, event %0d: %s", cycle, sink_event, message);
    end
  endtask

  // Pack a sorted list into pairs, pad an odd count and send an empty region as two nulls
  task automatic queue_side(logic [64:0] candidates[$], logic [2:0] tag, bit side_b);
    pair_t pair;
    if (candidates.size() == 0) begin
      candidates.push_back(65'd0);
    end
    if (candidates.size() % 2 == 1) begin
      candidates.push_back(65'd0);
    end
    for (int i = 0; i < candidates.size(); i += 2) begin
      pair.hi = candidates[i];
      pair.lo = candidates[i+1];
      pair.last = (i + 2 == candidates.size());
      pair.tag = tag;
      if (side_b) begin
        b_queue.push_back(pair);
      end else begin
        a_queue.push_back(pair);
      end
    end
  endtask

  function automatic int pair_count(int candidates);
    return (candidates == 0) ? 1 : (candidates + 1) / 2;
  endfunction

  // Add one event from two candidate lists
  task automatic add_event(logic [64:0] a_list[$], logic [64:0] b_list[$], int flush_pairs);
    logic [64:0] all[$];
    int          padded;
    logic [2:0]  tag;
    tag = 3'(event_count % 8);
    a_list.rsort();
    b_list.rsort();
    queue_side(a_list, tag, 1'b0);
    queue_side(b_list, tag, 1'b1);
    all = {a_list, b_list};
    padded = 2 * (pair_count(a_list.size()) + pair_count(b_list.size()));
    while (all.size() < padded) begin
      all.push_back(65'd0);
    end
    all.rsort();
    expected[event_count] = all;
    event_tag[event_count] = tag;
    flush_after[event_count] = flush_pairs;
    flush_delay[event_count] = $urandom_range(6);
    event_count++;
  endtask

  // Add an event of random size, and flush it with the given chance
  task automatic add_random_event(int pt_range, int flush_percent);
    logic [64:0] a_list[$];
    logic [64:0] b_list[$];
    int          a_size;
    int          b_size;
    int          flush_pairs;
    a_size = $urandom_range(MAX_CANDIDATES);
    b_size = $urandom_range(MAX_CANDIDATES);
    for (int i = 0; i < a_size; i++) begin
      a_list.push_back(make_candidate(pt_range));
    end
    for (int i = 0; i < b_size; i++) begin
      b_list.push_back(make_candidate(pt_range));
    end
    flush_pairs = -1;
    if ($urandom_range(99) < flush_percent) begin
      flush_pairs = $urandom_range((a_size + b_size + 3) / 2);
    end
    add_event(a_list, b_list, flush_pairs);
  endtask

  // Candidate with a given pT and a payload that marks it
  function automatic logic [64:0] candidate_pt(int pt);
    return {1'b1, 16'(pt), 48'(pt * 4099 + 17)};
  endfunction

  // Drive input A
  always @(posedge clk) begin
    if (!rst_n || tree_clear) begin
      a_valid <= 1'b0;
    end else begin
      if (flush_valid) begin
        drop_flushed(a_queue, flush_tag);
      end
      if (!a_valid || a_ready) begin
        if (a_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
          pair_t pair;
          pair = a_queue.pop_front();
          a_valid <= 1'b1;
          a_hi <= pair.hi;
          a_lo <= pair.lo;
          a_last <= pair.last;
          a_tag <= pair.tag;
        end else begin
          a_valid <= 1'b0;
        end
      end
    end
  end

  // Drive input B
  always @(posedge clk) begin
    if (!rst_n || tree_clear) begin
      b_valid <= 1'b0;
    end else begin
      if (flush_valid) begin
        drop_flushed(b_queue, flush_tag);
      end
      if (!b_valid || b_ready) begin
        if (b_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
          pair_t pair;
          pair = b_queue.pop_front();
          b_valid <= 1'b1;
          b_hi <= pair.hi;
          b_lo <= pair.lo;
          b_last <= pair.last;
          b_tag <= pair.tag;
        end else begin
          b_valid <= 1'b0;
        end
      end
    end
  end

  // Stop sending a flushed event, though a straggler may still go out as a reader's would
  task automatic drop_flushed(ref pair_t queue[$], input logic [2:0] tag);
    int stragglers;
    int index;
    stragglers = ($urandom_range(99) < straggler_percent) ? 1 : 0;
    index = stragglers;
    while (index < queue.size() && queue[index].tag == tag) begin
      queue.delete(index);
    end
  endtask

  // Start checking the next event
  task automatic open_sink_event();
    sink_pairs = 0;
    sink_wait = 0;
    flush_sent = 1'b0;
    previous_key = 17'h1ffff;
  endtask

  // Check one output candidate
  task automatic check_candidate(logic [64:0] candidate, int position);
    int found;
    if (key_of(candidate) > previous_key) begin
      fail($sformatf("key %0h after %0h, order broken", key_of(candidate), previous_key));
    end
    if (key_of(candidate) != key_of(expected[sink_event][position])) begin
      fail($sformatf("key %0h at position %0d, sorted list has %0h", key_of(candidate), position,
                     key_of(expected[sink_event][position])));
    end
    found = -1;
    foreach (remaining[i]) begin
      if (found < 0 && remaining[i] == candidate) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("candidate %0h is not one of the event's", candidate));
    end else begin
      remaining.delete(found);
    end
    previous_key = key_of(candidate);
  endtask

  // Check the output stream and issue flushes as the list output would
  always @(posedge clk) begin
    cycle++;
    if (!rst_n && cycle > 2 && (a_ready !== 1'b0 || b_ready !== 1'b0)) begin
      fail("input ready during reset");
    end
    if (cycle > 2 && $isunknown({a_ready, b_ready, out_valid})) begin
      fail("handshake unknown after reset");
    end
    if (rst_n && first_input_cycle < 0 && a_valid && a_ready && b_valid && b_ready) begin
      first_input_cycle = cycle;
    end
    if (rst_n && first_output_cycle < 0 && out_valid && out_ready) begin
      first_output_cycle = cycle;
    end
    if (!rst_n || tree_clear) begin
      out_ready <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      out_ready <= ($urandom_range(99) >= stall_percent);

      if (out_valid && out_ready) begin
        if (first_send_cycle < 0) begin
          first_send_cycle = cycle;
        end
        last_send_cycle = cycle;
        sent_pairs++;
        if (sink_event >= event_count) begin
          fail("pair after the last event");
        end else begin
          if (out_tag != event_tag[sink_event]) begin
            fail($sformatf("tag %0d, expected %0d", out_tag, event_tag[sink_event]));
          end
          if (sink_pairs == 0) begin
            remaining = expected[sink_event];
          end
          check_candidate(out_hi, 2 * sink_pairs);
          check_candidate(out_lo, 2 * sink_pairs + 1);
          sink_pairs++;
          if (out_last != (2 * sink_pairs == expected[sink_event].size())) begin
            fail($sformatf("last %0d after %0d of %0d pairs", out_last, sink_pairs,
                           expected[sink_event].size() / 2));
          end
          if (out_last) begin
            sink_event++;
            open_sink_event();
          end
        end
      end

      // A flushed event ends at the flush cycle, and a pair taken in that cycle still counts
      if (flush_valid && sink_event < event_count && event_tag[sink_event] == flush_tag) begin
        sink_event++;
        flushed_events++;
        open_sink_event();
      end

      flush_valid <= 1'b0;
      if (sink_event < event_count && flush_after[sink_event] >= 0 && !flush_sent) begin
        sink_wait++;
        if (sink_pairs >= flush_after[sink_event] && sink_wait > flush_delay[sink_event]) begin
          flush_valid <= 1'b1;
          flush_tag <= event_tag[sink_event];
          flush_sent = 1'b1;
        end
      end
    end
  end

  // Wait for every queued event to leave, with a watchdog
  task automatic wait_events(string phase);
    longint start;
    start = cycle;
    while (sink_event < event_count) begin
      @(posedge clk);
      if (cycle - start > WATCHDOG_CYCLES) begin
        errors = 0;
        fail($sformatf("%s: watchdog, event %0d of %0d still open", phase, sink_event, event_count));
        finish_bench();
      end
    end
    repeat (20) @(posedge clk);
    if (out_valid) begin
      fail($sformatf("%s: output still valid after the last event", phase));
    end
    $display("  %s: %0d events done, %0d errors", phase, event_count, errors);
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // Directed cases from the plan review, each in both input orders
  task automatic directed_cases();
    logic [64:0] a_list[$];
    logic [64:0] b_list[$];

    a_list = {candidate_pt(10), candidate_pt(9), candidate_pt(8), candidate_pt(1)};
    b_list = {candidate_pt(7), candidate_pt(6), candidate_pt(5), candidate_pt(4)};
    add_event(a_list, b_list, -1);
    add_event(b_list, a_list, -1);

    a_list = {candidate_pt(9)};
    b_list = {candidate_pt(8), candidate_pt(7), candidate_pt(6), candidate_pt(5)};
    add_event(a_list, b_list, -1);
    add_event(b_list, a_list, -1);

    a_list = {};
    b_list = {};
    add_event(a_list, b_list, -1);
    b_list = {candidate_pt(3)};
    add_event(a_list, b_list, -1);
    add_event(b_list, a_list, -1);

    a_list = {candidate_pt(5), candidate_pt(5), candidate_pt(5)};
    b_list = {candidate_pt(5), candidate_pt(5)};
    add_event(a_list, b_list, -1);
  endtask

  // Phases
  initial begin
    int seed;
    longint span;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("merge node test, NODE_FIFO_DEPTH %0d", NODE_FIFO_DEPTH);
    a_valid = 1'b0;
    b_valid = 1'b0;
    out_ready = 1'b0;
    flush_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    open_sink_event();

    $display("phase 1: plan review cases");
    directed_cases();
    wait_events("plan review cases");
    $display("  first pairs in at cycle %0d, first result out at cycle %0d", first_input_cycle,
             first_output_cycle);
    if (first_output_cycle - first_input_cycle != 2) begin
      fail("latency from input to output is not two cycles");
    end

    $display("phase 2: random events with input gaps and output stalls");
    for (int i = 0; i < 300; i++) begin
      gap_percent = $urandom_range(60);
      stall_percent = $urandom_range(60);
      add_random_event((i % 3 == 0) ? 65535 : 12, 0);
      if (i % 50 == 49) begin
        wait_events($sformatf("random events to %0d", i + 1));
      end
    end

    $display("phase 3: back-to-back events at full rate");
    gap_percent = 0;
    stall_percent = 0;
    first_send_cycle = -1;
    sent_pairs = 0;
    for (int i = 0; i < 100; i++) begin
      add_random_event(30, 0);
    end
    wait_events("back-to-back events");
    span = last_send_cycle - first_send_cycle + 1;
    $display("  %0d pairs in %0d cycles", sent_pairs, span);
    if (NODE_FIFO_DEPTH >= 2 && span != sent_pairs) begin
      fail($sformatf("output had %0d idle cycles between back-to-back events", span - sent_pairs));
    end

    $display("phase 4: flush in mid-event");
    straggler_percent = 50;
    for (int i = 0; i < 300; i++) begin
      gap_percent = $urandom_range(40);
      stall_percent = $urandom_range(40);
      add_random_event(20, 40);
      if (i % 50 == 49) begin
        wait_events($sformatf("flushed events to %0d", i + 1));
      end
    end
    $display("  %0d events flushed", flushed_events);

    $display("phase 5: tree clear in mid-event");
    gap_percent = 10;
    stall_percent = 10;
    for (int i = 0; i < 8; i++) begin
      add_random_event(20, 0);
    end
    repeat ($urandom_range(60, 20)) @(posedge clk);
    tree_clear <= 1'b1;
    a_queue.delete();
    b_queue.delete();
    @(posedge clk);
    tree_clear <= 1'b0;
    sink_event = event_count;
    open_sink_event();
    for (int i = 0; i < 20; i++) begin
      add_random_event(20, 0);
    end
    wait_events("events after the clear");

    finish_bench();
  end

endmodule
