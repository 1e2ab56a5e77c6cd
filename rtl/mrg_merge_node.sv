// Pair merge node

module mrg_merge_node #(
  parameter int NODE_FIFO_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        a_valid,
  output logic        a_ready,
  input  logic [64:0] a_hi,
  input  logic [64:0] a_lo,
  input  logic        a_last,
  input  logic [2:0]  a_tag,

  input  logic        b_valid,
  output logic        b_ready,
  input  logic [64:0] b_hi,
  input  logic [64:0] b_lo,
  input  logic        b_last,
  input  logic [2:0]  b_tag,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [64:0] out_hi,
  output logic [64:0] out_lo,
  output logic        out_last,
  output logic [2:0]  out_tag,

  input  logic        flush_valid,
  input  logic [2:0]  flush_tag,
  input  logic        tree_clear
);

  localparam int DEPTH = NODE_FIFO_DEPTH;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // Sort key of a candidate: valid bit above the pT
  localparam int KEY_MSB = 64;
  localparam int KEY_LSB = 48;

  // Merge two sorted pairs into {upper hi, upper lo, lower hi, lower lo}. All four compares
  // across the pairs are made at once and only pick the order, to keep a single compare in
  // the held-pair loop where a bitonic merge would put two.
  function automatic logic [259:0] merge_pairs(
    input logic [64:0] x_hi,
    input logic [64:0] x_lo,
    input logic [64:0] y_hi,
    input logic [64:0] y_lo
  );
    logic        hi_over_hi;
    logic        hi_over_lo;
    logic        lo_over_hi;
    logic        lo_over_lo;
    logic [64:0] upper_hi;
    logic [64:0] upper_lo;
    logic [64:0] lower_hi;
    logic [64:0] lower_lo;

    // Compare each candidate of x with each of y
    hi_over_hi = x_hi[KEY_MSB:KEY_LSB] >= y_hi[KEY_MSB:KEY_LSB];
    hi_over_lo = x_hi[KEY_MSB:KEY_LSB] >= y_lo[KEY_MSB:KEY_LSB];
    lo_over_hi = x_lo[KEY_MSB:KEY_LSB] >= y_hi[KEY_MSB:KEY_LSB];
    lo_over_lo = x_lo[KEY_MSB:KEY_LSB] >= y_lo[KEY_MSB:KEY_LSB];

    // Place the four by the interleaving that the compares give
    upper_hi = hi_over_hi ? x_hi : y_hi;
    if (lo_over_hi) begin
      upper_lo = x_lo;
      lower_hi = y_hi;
    end else if (!hi_over_lo) begin
      upper_lo = y_lo;
      lower_hi = x_hi;
    end else begin
      upper_lo = hi_over_hi ? y_hi : x_hi;
      lower_hi = lo_over_lo ? x_lo : y_lo;
    end
    lower_lo = lo_over_lo ? y_lo : x_lo;

    merge_pairs = {upper_hi, upper_lo, lower_hi, lower_lo};
  endfunction

  // Node clock gate
  logic gated_clk;
  logic clock_enable;

  mrg_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  // Inputs by side, A is side 0
  logic [1:0]        in_valid;
  logic [1:0][64:0]  in_hi;
  logic [1:0][64:0]  in_lo;
  logic [1:0]        in_last;
  logic [1:0][2:0]   in_tag;
  logic [1:0]        in_ready;

  assign in_valid = {b_valid, a_valid};
  assign in_hi = {b_hi, a_hi};
  assign in_lo = {b_lo, a_lo};
  assign in_last = {b_last, a_last};
  assign in_tag = {b_tag, a_tag};
  assign a_ready = in_ready[0];
  assign b_ready = in_ready[1];

  // Input FIFOs, head in entry 0
  logic [1:0][DEPTH-1:0][64:0]  fifo_hi;
  logic [1:0][DEPTH-1:0][64:0]  fifo_lo;
  logic [1:0][DEPTH-1:0]        fifo_last;
  logic [1:0][DEPTH-1:0][2:0]   fifo_tag;
  logic [1:0][DEPTH-1:0]        fifo_keep;
  logic [1:0][COUNT_WIDTH-1:0]  fifo_count;
  logic [1:0][7:0]              drop_mask;

  logic [1:0]        head_valid;
  logic [1:0][64:0]  head_hi;
  logic [1:0][64:0]  head_lo;
  logic [1:0]        head_last;
  logic [1:0][2:0]   head_tag;
  logic [1:0]        take;
  logic [1:0]        pop;

  for (genvar side = 0; side < 2; side++) begin : g_input
    logic                   accept;
    logic                   flushed;
    logic                   head_dropped;
    logic [COUNT_WIDTH-1:0] count_after_pop;
    logic [COUNT_WIDTH-1:0] count_next;
    logic [7:0]             flush_bits;
    logic [7:0]             retire_bits;

    // Head of the FIFO
    assign head_valid[side] = (fifo_count[side] != '0) & fifo_keep[side][0];
    assign head_hi[side] = fifo_hi[side][0];
    assign head_lo[side] = fifo_lo[side][0];
    assign head_last[side] = fifo_last[side][0];
    assign head_tag[side] = fifo_tag[side][0];

    // Store a flushed pair as not kept and drop it at the head, to keep the flush off the
    // enables of the FIFO words
    assign flush_bits = flush_valid ? 8'(1 << flush_tag) : 8'd0;

    // Forget the slot's previous generation at each flush. Its slot was released before this
    // tag was allocated, so none of its pairs are left in flight, and a run of empty events
    // can never leave every tag marked.
    assign retire_bits = flush_valid ? 8'(1 << (flush_tag ^ 3'b100)) : 8'd0;
    assign accept = in_valid[side] & in_ready[side] & ~tree_clear;
    assign flushed = drop_mask[side][in_tag[side]] | flush_bits[in_tag[side]];
    assign head_dropped = (fifo_count[side] != '0) & ~fifo_keep[side][0];
    assign pop[side] = take[side] | head_dropped;

    // Gate the FIFO words: they change only on a write, and on a shift when the FIFO holds more
    // than one entry
    logic fifo_enable;
    logic fifo_clk;

    assign fifo_enable = ~rst_n | accept | ((DEPTH > 1) & pop[side]);

    mrg_clock_gate u_fifo_gate (
      .clk       (clk),
      .enable    (fifo_enable),
      .test_en   (test_en),
      .gated_clk (fifo_clk)
    );

    // Count the entries
    assign count_after_pop = fifo_count[side] - COUNT_WIDTH'(pop[side]);
    assign count_next = count_after_pop + COUNT_WIDTH'(accept);

    // Update count, ready and drop mask
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        fifo_count[side] <= '0;
        in_ready[side] <= 1'b0;
        drop_mask[side] <= '0;
      end else if (tree_clear) begin
        fifo_count[side] <= '0;
        in_ready[side] <= 1'b1;
        drop_mask[side] <= '0;
      end else begin
        fifo_count[side] <= count_next;
        in_ready[side] <= count_next < COUNT_WIDTH'(DEPTH);
        if (accept & ~flushed) begin
          drop_mask[side] <= flush_bits;
        end else begin
          drop_mask[side] <= (drop_mask[side] & ~retire_bits) | flush_bits;
        end
      end
    end

    // Shift on pop, write at the first free entry
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic        load_input;
      logic [64:0] next_hi;
      logic [64:0] next_lo;
      logic        next_last;
      logic [2:0]  next_tag;
      logic        next_keep;

      assign load_input = accept & (count_after_pop == COUNT_WIDTH'(entry));

      if (entry < DEPTH - 1) begin : g_shift
        assign next_hi = pop[side] ? fifo_hi[side][entry+1] : fifo_hi[side][entry];
        assign next_lo = pop[side] ? fifo_lo[side][entry+1] : fifo_lo[side][entry];
        assign next_last = pop[side] ? fifo_last[side][entry+1] : fifo_last[side][entry];
        assign next_tag = pop[side] ? fifo_tag[side][entry+1] : fifo_tag[side][entry];
        assign next_keep = pop[side] ? fifo_keep[side][entry+1] : fifo_keep[side][entry];
      end else begin : g_top
        assign next_hi = fifo_hi[side][entry];
        assign next_lo = fifo_lo[side][entry];
        assign next_last = fifo_last[side][entry];
        assign next_tag = fifo_tag[side][entry];
        assign next_keep = fifo_keep[side][entry];
      end

      always_ff @(posedge fifo_clk) begin
        if (!rst_n) begin
          fifo_hi[side][entry] <= '0;
          fifo_lo[side][entry] <= '0;
          fifo_last[side][entry] <= 1'b0;
          fifo_tag[side][entry] <= '0;
        end else if (load_input) begin
          fifo_hi[side][entry] <= in_hi[side];
          fifo_lo[side][entry] <= in_lo[side];
          fifo_last[side][entry] <= in_last[side];
          fifo_tag[side][entry] <= in_tag[side];
        end else begin
          fifo_hi[side][entry] <= next_hi;
          fifo_lo[side][entry] <= next_lo;
          fifo_last[side][entry] <= next_last;
          fifo_tag[side][entry] <= next_tag;
        end
      end

      // A flush clears the keep bit of a waiting entry, so it stays on the node clock
      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          fifo_keep[side][entry] <= 1'b0;
        end else if (load_input) begin
          fifo_keep[side][entry] <= ~flushed;
        end else begin
          fifo_keep[side][entry] <= next_keep & ~flush_bits[next_tag];
        end
      end
    end
  end

  // Event state
  logic              event_open;
  logic [2:0]        event_tag;
  logic [1:0]        ended;
  logic [1:0][16:0]  tail;
  logic [64:0]       held_hi;
  logic [64:0]       held_lo;

  // Merge the held pair with each head, and the two heads, in parallel
  logic [259:0] merge_held_a;
  logic [259:0] merge_held_b;
  logic [259:0] merge_heads;

  assign merge_held_a = merge_pairs(held_hi, held_lo, head_hi[0], head_lo[0]);
  assign merge_held_b = merge_pairs(held_hi, held_lo, head_hi[1], head_lo[1]);
  assign merge_heads = merge_pairs(head_hi[0], head_lo[0], head_hi[1], head_lo[1]);

  // Pick the input whose current pair has the larger tail
  logic skid_valid;
  logic can_send;
  logic both_ended;
  logic pick_b;
  logic pick_ready;
  logic start_fire;
  logic step_fire;
  logic drain_fire;
  logic fire;

  assign can_send = ~skid_valid;
  assign both_ended = ended[0] & ended[1];
  assign pick_b = ended[0] | (~ended[1] & (tail[1] > tail[0]));
  assign pick_ready = pick_b ? head_valid[1] : head_valid[0];
  assign start_fire = ~event_open & head_valid[0] & head_valid[1] & can_send;
  assign step_fire = event_open & ~both_ended & pick_ready & can_send;
  assign drain_fire = event_open & both_ended & can_send;
  assign fire = start_fire | step_fire | drain_fire;
  assign take[0] = start_fire | (step_fire & ~pick_b);
  assign take[1] = start_fire | (step_fire & pick_b);

  // Select the result
  logic [64:0] result_hi;
  logic [64:0] result_lo;
  logic [64:0] lower_hi;
  logic [64:0] lower_lo;
  logic [2:0]  result_tag;
  logic        result_last;

  always_comb begin
    if (!event_open) begin
      {result_hi, result_lo, lower_hi, lower_lo} = merge_heads;
    end else if (pick_b) begin
      {result_hi, result_lo, lower_hi, lower_lo} = merge_held_b;
    end else begin
      {result_hi, result_lo, lower_hi, lower_lo} = merge_held_a;
    end
    if (both_ended) begin
      result_hi = held_hi;
      result_lo = held_lo;
    end
  end

  assign result_tag = event_open ? event_tag : head_tag[0];
  assign result_last = event_open & both_ended;

  // End the event at once when it is flushed
  logic flush_hit;
  logic send;

  assign flush_hit = flush_valid & (flush_tag == result_tag) & (event_open | start_fire);
  assign send = fire & ~flush_hit;

  // Update the event state
  always_ff @(posedge gated_clk) begin
    if (!rst_n || tree_clear) begin
      event_open <= 1'b0;
      ended <= 2'b00;
    end else if (flush_hit) begin
      event_open <= 1'b0;
      ended <= 2'b00;
    end else if (start_fire) begin
      event_open <= 1'b1;
      ended <= head_last;
    end else if (drain_fire) begin
      event_open <= 1'b0;
      ended <= 2'b00;
    end else if (step_fire) begin
      ended[pick_b] <= head_last[pick_b];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      event_tag <= '0;
    end else if (start_fire) begin
      event_tag <= head_tag[0];
    end
  end

  // Gate the tails and the held pair, which change only when the node takes a pair. The enable
  // comes from the tail compare, not from the merge results, so it settles well ahead of the
  // selection at the register inputs.
  logic merge_enable;
  logic merge_clk;

  assign merge_enable = ~rst_n | start_fire | step_fire;

  mrg_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_enable),
    .test_en   (test_en),
    .gated_clk (merge_clk)
  );

  // Record the tails of the current pairs
  for (genvar side = 0; side < 2; side++) begin : g_tail
    always_ff @(posedge merge_clk) begin
      if (!rst_n) begin
        tail[side] <= '0;
      end else if (take[side]) begin
        tail[side] <= head_lo[side][KEY_MSB:KEY_LSB];
      end
    end
  end

  // Keep the lower pair. The merge gate opens only when a pair is taken, so the register loads
  // at every edge it sees and needs no hold path.
  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      held_hi <= '0;
      held_lo <= '0;
    end else begin
      held_hi <= lower_hi;
      held_lo <= lower_lo;
    end
  end

  // Output register with a skid entry, so that out_ready stays out of the loop
  logic [64:0] skid_hi;
  logic [64:0] skid_lo;
  logic        skid_last;
  logic [2:0]  skid_tag;
  logic        out_holds;
  logic        skid_live;

  assign out_holds = out_valid & ~out_ready & ~(flush_valid & (flush_tag == out_tag));
  assign skid_live = skid_valid & ~(flush_valid & (flush_tag == skid_tag));

  // Gate the output pair and the skid pair on their loads, which the registers below then take
  // at every edge they see
  logic output_enable;
  logic output_clk;
  logic skid_enable;
  logic skid_clk;

  assign output_enable = ~rst_n | (~out_holds & (skid_live | send));
  assign skid_enable = ~rst_n | (out_holds & send);

  mrg_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .test_en   (test_en),
    .gated_clk (output_clk)
  );

  mrg_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_enable),
    .test_en   (test_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n || tree_clear) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_holds) begin
      out_valid <= 1'b1;
      skid_valid <= skid_live | send;
    end else begin
      out_valid <= skid_live | send;
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_hi <= '0;
      out_lo <= '0;
      out_last <= 1'b0;
      out_tag <= '0;
    end else if (skid_live) begin
      out_hi <= skid_hi;
      out_lo <= skid_lo;
      out_last <= skid_last;
      out_tag <= skid_tag;
    end else begin
      out_hi <= result_hi;
      out_lo <= result_lo;
      out_last <= result_last;
      out_tag <= result_tag;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_hi <= '0;
      skid_lo <= '0;
      skid_last <= 1'b0;
      skid_tag <= '0;
    end else begin
      skid_hi <= result_hi;
      skid_lo <= result_lo;
      skid_last <= result_last;
      skid_tag <= result_tag;
    end
  end

  // Run the clock while anything can change
  assign clock_enable = ~rst_n
                      | tree_clear
                      | flush_valid
                      | (|in_valid)
                      | ~(&in_ready)
                      | (fifo_count[0] != '0)
                      | (fifo_count[1] != '0)
                      | event_open
                      | out_valid
                      | skid_valid;

endmodule
