// Slot reader

module mrg_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // Sequencer
  input  logic [2:0]  next_tag,
  input  logic        launch_valid,
  input  logic [1:0]  launch_slot,
  input  logic        tree_clear,
  output logic        done_valid,
  output logic [1:0]  done_slot,

  // Front end
  input  logic        commit_valid,
  input  logic [1:0]  commit_slot,
  input  logic [5:0]  commit_count,
  input  logic        fill_valid,
  input  logic [1:0]  fill_slot,
  input  logic [5:0]  fill_count,

  // Staging buffer read port
  output logic        rd_en,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rd_data,

  // Pair stream to the leaf
  output logic        out_valid,
  input  logic        out_ready,
  output logic [64:0] out_hi,
  output logic [64:0] out_lo,
  output logic        out_last,
  output logic [2:0]  out_tag,

  // Flush from the list output
  input  logic        flush_valid,
  input  logic [2:0]  flush_tag
);

  // Current slot, and what is known of every slot
  logic [2:0]  current;
  logic [3:0]  committed;
  logic [3:0]  missing;
  logic [5:0]  total [4];

  // Reads and candidates of the current slot
  logic [5:0]  issued;
  logic [5:0]  delivered;
  logic [2:0]  held;
  logic        reading;
  logic [63:0] buffer [4];

  logic [1:0]  slot;
  logic        active;

  assign slot   = current[1:0];
  assign active = current != next_tag;

  // A launch of a slot the reader has not finished, without its commit,
  // marks the region missing. A commit in the launch cycle is too late.
  logic [1:0] launch_distance;
  logic [2:0] slots_ahead;
  logic       launch_ahead;
  logic       commit_taken;
  logic       commit_here;

  assign launch_distance = launch_slot - slot;
  assign slots_ahead     = next_tag - current;
  assign launch_ahead    = launch_valid & ({1'b0, launch_distance} < slots_ahead);
  assign commit_taken    = commit_valid & ~(launch_valid & (launch_slot == commit_slot));
  assign commit_here     = commit_taken & (commit_slot == slot);

  // Read up to the committed count, or before the commit up to the
  // survivors already written, which fills the buffer with two pairs
  logic [5:0] limit;
  logic       read;

  always_comb begin
    if (committed[slot]) begin
      limit = total[slot];
    end else if (commit_here) begin
      limit = commit_count;
    end else if (fill_valid && (fill_slot == slot)) begin
      limit = fill_count;
    end else begin
      limit = 6'd0;
    end
  end

  assign read    = active & ~missing[slot] & ~tree_clear & (issued < limit) & ({1'b0, held} + 4'(reading) < 4'd4);
  assign rd_en   = read;
  assign rd_addr = {slot, issued[4:0]};

  // Offer a pair once the region has committed, a null pair for an empty
  // or missing region, and pad an odd count with a null
  logic [5:0] left;
  logic       empty_pair;
  logic       single;
  logic       offer;

  assign left       = total[slot] - delivered;
  assign empty_pair = missing[slot] | (committed[slot] & (total[slot] == 6'd0));
  assign single     = left == 6'd1;

  always_comb begin
    if (empty_pair) begin
      offer = 1'b1;
    end else if (committed[slot]) begin
      offer = single ? (held != 3'd0) : (held >= 3'd2);
    end else begin
      offer = 1'b0;
    end
  end

  assign out_valid = active & offer & ~tree_clear;
  assign out_last  = empty_pair | (left <= 6'd2);
  assign out_hi    = empty_pair ? 65'd0 : {1'b1, buffer[0]};
  assign out_lo    = (empty_pair | single) ? 65'd0 : {1'b1, buffer[1]};
  assign out_tag   = current;

  // End the slot on its last pair or on a flush of its tag
  logic       take;
  logic       flush_here;
  logic       finish;
  logic [2:0] popped;
  logic [2:0] held_after;

  assign take       = out_valid & out_ready;
  assign flush_here = flush_valid & (flush_tag == current) & active;
  assign finish     = (take & out_last) | flush_here;
  assign popped     = (!take || empty_pair) ? 3'd0 : (single ? 3'd1 : 3'd2);
  assign held_after = held - popped;

  // Candidate buffer, head in entry 0, clocked only when it moves
  logic       buffer_clk;
  logic       buffer_enable;
  logic [63:0] buffer_next [4];

  assign buffer_enable = reading | take;

  mrg_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (buffer_enable),
    .test_en   (test_en),
    .gated_clk (buffer_clk)
  );

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      if (take && (entry < 2)) begin
        buffer_next[entry] = buffer[entry + 2];
      end else begin
        buffer_next[entry] = buffer[entry];
      end
    end
    if (reading) begin
      buffer_next[held_after[1:0]] = rd_data;
    end
  end

  always_ff @(posedge buffer_clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      buffer[entry] <= buffer_next[entry];
    end
  end

  // Advance through the slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current   <= 3'd0;
      committed <= 4'd0;
      missing   <= 4'd0;
      issued    <= 6'd0;
      delivered <= 6'd0;
      held      <= 3'd0;
      reading   <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        total[s] <= 6'd0;
      end
    end else if (tree_clear) begin
      current   <= next_tag;
      committed <= 4'd0;
      missing   <= 4'd0;
      issued    <= 6'd0;
      delivered <= 6'd0;
      held      <= 3'd0;
      reading   <= 1'b0;
    end else begin
      if (commit_taken) begin
        committed[commit_slot] <= 1'b1;
        total[commit_slot]     <= commit_count;
      end
      if (launch_ahead && !committed[launch_slot]) begin
        missing[launch_slot] <= 1'b1;
      end

      if (finish) begin
        current         <= current + 3'd1;
        committed[slot] <= 1'b0;
        missing[slot]   <= 1'b0;
        issued          <= 6'd0;
        delivered       <= 6'd0;
        held            <= 3'd0;
        reading         <= 1'b0;
      end else begin
        issued    <= issued + 6'(read);
        delivered <= delivered + 6'(popped);
        held      <= held_after + 3'(reading);
        reading   <= read;
      end
    end
  end

  // Tell the sequencer which slot is finished
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_slot  <= 2'd0;
    end else begin
      done_valid <= finish & ~tree_clear;
      done_slot  <= slot;
    end
  end

endmodule
