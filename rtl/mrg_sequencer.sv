// Event sequencer

module mrg_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Front ends, region r in bits of index r
  input  logic [7:0]  word_seen,
  input  logic [7:0]  request_valid,
  input  logic [63:0] request_event,
  output logic [7:0]  admit_valid,
  output logic [15:0] admit_slot,
  input  logic [7:0]  commit_valid,
  input  logic [15:0] commit_slot,
  input  logic [47:0] commit_count,
  input  logic [7:0]  commit_overflow,
  input  logic [7:0]  commit_frame_err,
  input  logic [63:0] commit_l1_err,
  output logic [3:0]  slot_free,
  output logic        hold,

  // Readers
  output logic [2:0]  next_tag,
  output logic        slot_launch_valid,
  output logic [1:0]  slot_launch_slot,
  input  logic [7:0]  reader_done_valid,
  input  logic [15:0] reader_done_slot,

  // Committed settings
  input  logic [7:0]  cfg_depth,
  input  logic [8:0]  cfg_timeout,

  // List output
  output logic        launch_valid,
  output logic [2:0]  launch_tag,
  output logic [7:0]  launch_event,
  output logic [7:0]  launch_depth,
  output logic [7:0]  launch_count,
  output logic [7:0]  launch_missing,
  output logic [7:0]  launch_overflow,
  output logic [7:0]  launch_frame_err,
  output logic [7:0]  launch_l1_err,
  output logic        launch_truncated,
  output logic        abort,
  output logic        tree_clear,
  input  logic        frame_done_valid,
  input  logic [2:0]  frame_done_tag,

  // Memory BIST
  input  logic        mode_request,
  output logic        mode_grant,

  // Counters
  output logic [15:0] cnt_late,
  output logic [15:0] cnt_dup,
  output logic [15:0] cnt_noslot,
  output logic [15:0] cnt_timeout,
  output logic [15:0] cnt_trunc,
  output logic [15:0] cnt_bist_lost
);

  localparam logic [8:0] START_DELAY = 9'd95;
  localparam logic [3:0] CLEAR_STEP  = 4'd6;
  localparam logic [3:0] GRANT_STEP  = 4'd8;

  function automatic logic ahead(input logic [7:0] number, input logic [7:0] reference);
    logic [7:0] distance;
    distance = number - reference;
    return (distance != 8'd0) & ~distance[7];
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [15:0] saturate(input logic [15:0] value, input logic [4:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + {12'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Slot table
  logic [3:0] busy;
  logic [3:0] launched;
  logic [3:0] frame_done;
  logic [3:0] timer_started;
  logic [3:0] generation;
  logic [7:0] slot_event     [4];
  logic [7:0] joined         [4];
  logic [7:0] committed      [4];
  logic [7:0] overflowed     [4];
  logic [7:0] frame_error    [4];
  logic [7:0] l1_error       [4];
  logic [7:0] readers_done   [4];
  logic [5:0] survivor_count [4][8];
  logic [7:0] slot_depth     [4];
  logic [8:0] slot_timeout   [4];
  logic [8:0] timer          [4];

  // Slots are taken and freed in ring order, so three pointers with a wrap
  // bit track them. The wrap bit is the slot's generation bit in every tag.
  logic [2:0] alloc_ptr;
  logic [2:0] launch_ptr;
  logic [2:0] release_ptr;
  logic [2:0] used_slots;
  logic [2:0] free_slots;

  assign used_slots = alloc_ptr - release_ptr;
  assign free_slots = 3'd4 - used_slots;
  assign next_tag   = alloc_ptr;
  assign slot_free  = ~busy;

  // Newest-event register and the refused number
  logic       newest_valid;
  logic [7:0] newest;
  logic       refused_valid;
  logic [7:0] refused;
  logic [9:0] idle_cycles;

  // BIST mode change
  logic       bist_state;
  logic [3:0] bist_step;

  assign hold = bist_state;

  // Split the requests by region
  logic [7:0] number [8];
  logic [7:0] asking;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      number[r] = request_event[8*r +: 8];
    end
  end

  assign asking = request_valid & {8{~bist_state}};

  // Match against the slots that are still open for frames
  logic [3:0] hit_mask [8];
  logic [7:0] hit;
  logic [7:0] duplicate;
  logic [1:0] hit_slot [8];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      hit_slot[r]  = 2'd0;
      duplicate[r] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        hit_mask[r][s] = busy[s] & ~launched[s] & (slot_event[s] == number[r]);
        if (hit_mask[r][s]) begin
          hit_slot[r]  = 2'(s);
          duplicate[r] = joined[s][r];
        end
      end
      hit[r] = asking[r] & (hit_mask[r] != 4'd0);
    end
  end

  // Find the first region of each number in this cycle
  logic [7:0] same [8];
  logic [7:0] leader;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      same[r] = 8'd0;
      for (int q = 0; q < r; q++) begin
        same[r][q] = asking[q] & (number[q] == number[r]);
      end
      leader[r] = same[r] == 8'd0;
    end
  end

  // Compare every number with the newest one and with every number before it
  logic [7:0] ahead_of_newest;
  logic [7:0] ahead_of [8];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      ahead_of_newest[r] = ahead(number[r], newest);
      ahead_of[r] = 8'd0;
      for (int q = 0; q < r; q++) begin
        ahead_of[r][q] = ahead(number[r], number[q]);
      end
    end
  end

  // Admit new numbers in region order. Each is late against the newest
  // number as the regions before it left it, and the comparisons above are
  // already made, so each step of the chain is only a select.
  logic [7:0] candidate;
  logic [7:0] fresh;
  logic [7:0] late_new;
  logic [7:0] granted;
  logic [1:0] new_slot [8];
  logic [2:0] new_tag  [8];
  logic [7:0] late_check;
  logic [3:0] place;

  always_comb begin
    place    = 4'd0;
    fresh    = 8'd0;
    late_new = 8'd0;
    granted  = 8'd0;
    for (int r = 0; r < 8; r++) begin
      candidate[r]  = asking[r] & ~hit[r] & leader[r];
      late_check[r] = newest_valid & ~ahead_of_newest[r];
      for (int q = 0; q < r; q++) begin
        if (fresh[q]) begin
          late_check[r] = ~ahead_of[r][q];
        end
      end
      fresh[r]    = candidate[r] & ~late_check[r];
      late_new[r] = candidate[r] & late_check[r];
      granted[r]  = fresh[r] & (place < {1'b0, free_slots});
      new_tag[r]  = alloc_ptr + place[2:0];
      new_slot[r] = new_tag[r][1:0];
      place = place + 4'(fresh[r]);
    end
  end

  // Later regions with the same number share the first one's outcome
  logic [7:0] follow_join;
  logic [7:0] follow_late;
  logic [7:0] follow_refused;
  logic [1:0] follow_slot [8];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      follow_join[r]    = 1'b0;
      follow_late[r]    = 1'b0;
      follow_refused[r] = 1'b0;
      follow_slot[r]    = 2'd0;
      for (int q = r - 1; q >= 0; q--) begin
        if (same[r][q]) begin
          follow_join[r]    = granted[q];
          follow_late[r]    = late_new[q];
          follow_refused[r] = fresh[q] & ~granted[q];
          follow_slot[r]    = new_slot[q];
        end
      end
    end
  end

  // Decide the outcome of each header
  logic [7:0] admit;
  logic [1:0] admit_to [8];
  logic [7:0] is_late;
  logic [7:0] is_refused;
  logic [7:0] refused_match;
  logic [7:0] count_late;
  logic [7:0] count_noslot;
  logic [7:0] count_dup;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      refused_match[r] = refused_valid & (number[r] == refused);
      if (hit[r]) begin
        admit[r]      = ~duplicate[r];
        admit_to[r]   = hit_slot[r];
        is_late[r]    = 1'b0;
        is_refused[r] = 1'b0;
      end else if (leader[r]) begin
        admit[r]      = granted[r];
        admit_to[r]   = new_slot[r];
        is_late[r]    = late_new[r];
        is_refused[r] = fresh[r] & ~granted[r];
      end else begin
        admit[r]      = follow_join[r];
        admit_to[r]   = follow_slot[r];
        is_late[r]    = follow_late[r];
        is_refused[r] = follow_refused[r];
      end
      admit[r]        = admit[r] & asking[r];
      count_dup[r]    = hit[r] & duplicate[r];
      count_late[r]   = asking[r] & is_late[r] & ~refused_match[r];
      count_noslot[r] = asking[r] & ((is_late[r] & refused_match[r]) | is_refused[r]);
    end
  end

  // Allocate slots, and find the newest and refused numbers after this cycle
  logic [3:0] allocate;
  logic [7:0] allocate_event [4];
  logic [3:0] allocate_wrap;
  logic       newest_update;
  logic [7:0] newest_next;
  logic       refused_update;
  logic [7:0] refused_next;
  logic [2:0] allocated_count;

  always_comb begin
    allocated_count = 3'd0;
    newest_update   = 1'b0;
    newest_next     = newest;
    refused_update  = 1'b0;
    refused_next    = refused;
    for (int s = 0; s < 4; s++) begin
      allocate[s]       = 1'b0;
      allocate_event[s] = 8'd0;
      allocate_wrap[s]  = 1'b0;
    end
    for (int r = 0; r < 8; r++) begin
      if (granted[r]) begin
        allocate[new_slot[r]]       = 1'b1;
        allocate_event[new_slot[r]] = number[r];
        allocate_wrap[new_slot[r]]  = new_tag[r][2];
        allocated_count             = allocated_count + 3'd1;
      end
      if (fresh[r]) begin
        newest_update = 1'b1;
        newest_next   = number[r];
      end
      if (fresh[r] && !granted[r]) begin
        refused_update = 1'b1;
        refused_next   = number[r];
      end
    end
  end

  // Take the commits that land in an open slot
  logic [7:0] commit_hit [4];
  logic [7:0] commit_l1  [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      commit_l1[s] = 8'd0;
      for (int r = 0; r < 8; r++) begin
        commit_hit[s][r] = commit_valid[r] & (commit_slot[2*r +: 2] == 2'(s)) & busy[s] & ~launched[s]
                           & ~bist_state;
        if (commit_hit[s][r]) begin
          commit_l1[s] = commit_l1[s] | commit_l1_err[8*r +: 8];
        end
      end
    end
  end

  // Launch the oldest pending slot when every region is in or its time-out
  // has expired. A commit in this cycle counts, so the region is not missing.
  logic [1:0] oldest;
  logic       launch_pending;
  logic       all_in;
  logic       expired;
  logic       launch_go;

  assign oldest         = launch_ptr[1:0];
  assign launch_pending = launch_ptr != alloc_ptr;
  assign all_in         = (committed[oldest] | commit_hit[oldest]) == 8'hFF;
  assign expired        = timer_started[oldest] & (timer[oldest] >= slot_timeout[oldest]);
  assign launch_go      = ~bist_state & launch_pending & (all_in | expired);

  // Release the oldest launched slot once its frame has left and every reader is done
  logic [1:0] releasing_slot;
  logic       release_go;

  assign releasing_slot = release_ptr[1:0];
  assign release_go = busy[releasing_slot] & launched[releasing_slot] & frame_done[releasing_slot]
                      & (readers_done[releasing_slot] == 8'hFF) & ~bist_state;

  // Clear a slot when it is released or the BIST clears the table, so that
  // an allocation only sets busy and does not wait for the admission chain
  // to reach every field of the slot
  logic [3:0] clear_slot;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      clear_slot[s] = (release_go & (releasing_slot == 2'(s))) | (bist_state & (bist_step == CLEAR_STEP));
    end
  end

  // Update the slot table
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n || clear_slot[s]) begin
        busy[s]          <= 1'b0;
        launched[s]      <= 1'b0;
        frame_done[s]    <= 1'b0;
        timer_started[s] <= 1'b0;
        timer[s]         <= 9'd0;
        joined[s]        <= 8'd0;
        committed[s]     <= 8'd0;
        overflowed[s]    <= 8'd0;
        frame_error[s]   <= 8'd0;
        l1_error[s]      <= 8'd0;
        readers_done[s]  <= 8'd0;
        for (int r = 0; r < 8; r++) begin
          survivor_count[s][r] <= 6'd0;
        end
      end else begin
        if (allocate[s]) begin
          busy[s] <= 1'b1;
        end

        // Record commits
        committed[s]   <= committed[s] | commit_hit[s];
        overflowed[s]  <= overflowed[s] | (commit_hit[s] & commit_overflow);
        frame_error[s] <= frame_error[s] | (commit_hit[s] & commit_frame_err);
        l1_error[s]    <= l1_error[s] | commit_l1[s];
        for (int r = 0; r < 8; r++) begin
          if (commit_hit[s][r]) begin
            survivor_count[s][r] <= commit_count[6*r +: 6];
          end
        end

        // Count the time-out from the earlier of first commit and allocation plus 96
        if (busy[s] && !launched[s]) begin
          if (!timer_started[s]) begin
            if ((commit_hit[s] != 8'd0) || (timer[s] == START_DELAY)) begin
              timer_started[s] <= 1'b1;
              timer[s]         <= 9'd1;
            end else begin
              timer[s] <= timer[s] + 9'd1;
            end
          end else if (timer[s] != 9'h1FF) begin
            timer[s] <= timer[s] + 9'd1;
          end
        end

        // Launch, frame done and readers done, none of which can arrive for
        // a slot during the BIST mode change
        if (launch_go && (oldest == 2'(s))) begin
          launched[s] <= 1'b1;
        end
        if (frame_done_valid && (frame_done_tag == {generation[s], 2'(s)}) && busy[s] && !bist_state) begin
          frame_done[s] <= 1'b1;
        end
        for (int r = 0; r < 8; r++) begin
          if (reader_done_valid[r] && (reader_done_slot[2*r +: 2] == 2'(s)) && busy[s] && !bist_state) begin
            readers_done[s][r] <= 1'b1;
          end
        end

        // Record joins, including the regions that open a slot
        for (int r = 0; r < 8; r++) begin
          if (admit[r] && (admit_to[r] == 2'(s))) begin
            joined[s][r] <= 1'b1;
          end
        end
      end
    end
  end

  // Record the event number of new slots, and copy settings while a slot is free
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (allocate[s]) begin
        slot_event[s] <= allocate_event[s];
        generation[s] <= allocate_wrap[s];
      end
      if (!busy[s]) begin
        slot_depth[s]   <= cfg_depth;
        slot_timeout[s] <= cfg_timeout;
      end
    end
  end

  // Advance the ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr   <= 3'd0;
      launch_ptr  <= 3'd0;
      release_ptr <= 3'd0;
    end else if (bist_state && (bist_step == CLEAR_STEP)) begin
      launch_ptr  <= alloc_ptr;
      release_ptr <= alloc_ptr;
    end else begin
      alloc_ptr <= alloc_ptr + allocated_count;
      if (launch_go) begin
        launch_ptr <= launch_ptr + 3'd1;
      end
      if (release_go) begin
        release_ptr <= release_ptr + 3'd1;
      end
    end
  end

  // Answer each header one cycle after it was asked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_valid <= 8'd0;
    end else begin
      admit_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      admit_slot[2*r +: 2] <= admit_to[r];
    end
  end

  // Track the newest event and the refused number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_valid  <= 1'b0;
      newest        <= 8'd0;
      refused_valid <= 1'b0;
      refused       <= 8'd0;
      idle_cycles   <= 10'd0;
    end else begin
      if (word_seen != 8'd0) begin
        idle_cycles <= 10'd0;
      end else if (idle_cycles != 10'h3FF) begin
        idle_cycles <= idle_cycles + 10'd1;
      end

      if (bist_state || ((word_seen == 8'd0) && (idle_cycles == 10'h3FF))) begin
        newest_valid  <= 1'b0;
        refused_valid <= 1'b0;
      end else begin
        if (newest_update) begin
          newest_valid <= 1'b1;
          newest       <= newest_next;
        end
        if (refused_update) begin
          refused_valid <= 1'b1;
          refused       <= refused_next;
        end
      end
    end
  end

  // Launch stage: mark the slot launched to the front ends and readers
  logic       stage_valid;
  logic [2:0] stage_tag;
  logic       stage_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= launch_go;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_go) begin
      stage_tag     <= launch_ptr;
      stage_timeout <= ~all_in;
    end
  end

  assign slot_launch_valid = stage_valid;
  assign slot_launch_slot  = stage_tag[1:0];

  // Launch stage: build the list trailer fields from the slot
  logic [1:0] staged;
  logic [8:0] survivor_total;
  logic [7:0] staged_depth;
  logic       truncated;
  logic [7:0] cancelled_frames;

  assign staged       = stage_tag[1:0];
  assign staged_depth = slot_depth[staged];

  always_comb begin
    survivor_total = 9'd0;
    for (int r = 0; r < 8; r++) begin
      survivor_total = survivor_total + 9'(survivor_count[staged][r]);
    end
  end

  assign truncated        = survivor_total > {1'b0, staged_depth};
  assign cancelled_frames = joined[staged] & ~committed[staged];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= stage_valid & ~bist_state;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      launch_tag       <= stage_tag;
      launch_event     <= slot_event[staged];
      launch_depth     <= staged_depth;
      launch_count     <= truncated ? staged_depth : survivor_total[7:0];
      launch_missing   <= ~committed[staged];
      launch_overflow  <= overflowed[staged];
      launch_frame_err <= frame_error[staged];
      launch_l1_err    <= l1_error[staged];
      launch_truncated <= truncated;
    end
  end

  // BIST mode change: stop, abort the open frame, count the lost events,
  // then clear the tree and the slots, and grant the block to the BIST
  logic [3:0] frame_done_now;
  logic [3:0] frame_done_last;
  logic [2:0] lost_events;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      frame_done_now[s] = frame_done_valid & (frame_done_tag == {generation[s], 2'(s)});
    end
  end

  always_ff @(posedge clk) begin
    frame_done_last <= frame_done_now;
  end

  // Count in step 1, because the abort reaches the list output only then, and
  // a trailer that it sends whole in step 0 reports its frame done in step 1
  assign lost_events    = 3'(ones({4'd0, busy & ~frame_done & ~frame_done_last & ~frame_done_now}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_state <= 1'b0;
      bist_step  <= 4'd0;
      abort      <= 1'b0;
      tree_clear <= 1'b0;
      mode_grant <= 1'b0;
    end else begin
      abort      <= bist_state & (bist_step == 4'd0);
      tree_clear <= bist_state & (bist_step == CLEAR_STEP);
      mode_grant <= bist_state & (bist_step >= GRANT_STEP) & mode_request;
      if (!bist_state) begin
        if (mode_request) begin
          bist_state <= 1'b1;
          bist_step  <= 4'd0;
        end
      end else if (bist_step < GRANT_STEP) begin
        bist_step <= bist_step + 4'd1;
      end else if (!mode_request) begin
        bist_state <= 1'b0;
      end
    end
  end

  // Count, one cycle behind the events
  logic [7:0] late_q;
  logic [7:0] noslot_q;
  logic [7:0] dup_q;
  logic [7:0] cancelled_q;
  logic       timeout_q;
  logic       trunc_q;
  logic [2:0] lost_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_q      <= 8'd0;
      noslot_q    <= 8'd0;
      dup_q       <= 8'd0;
      cancelled_q <= 8'd0;
      timeout_q   <= 1'b0;
      trunc_q     <= 1'b0;
      lost_q      <= 3'd0;
    end else begin
      late_q      <= count_late;
      noslot_q    <= count_noslot;
      dup_q       <= count_dup;
      cancelled_q <= stage_valid ? cancelled_frames : 8'd0;
      timeout_q   <= stage_valid & stage_timeout & ~bist_state;
      trunc_q     <= stage_valid & truncated & ~bist_state;
      lost_q      <= (bist_state && (bist_step == 4'd1)) ? lost_events : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_late      <= 16'd0;
      cnt_dup       <= 16'd0;
      cnt_noslot    <= 16'd0;
      cnt_timeout   <= 16'd0;
      cnt_trunc     <= 16'd0;
      cnt_bist_lost <= 16'd0;
    end else begin
      cnt_late      <= saturate(cnt_late, 5'(ones(late_q)) + 5'(ones(cancelled_q)));
      cnt_dup       <= saturate(cnt_dup, 5'(ones(dup_q)));
      cnt_noslot    <= saturate(cnt_noslot, 5'(ones(noslot_q)));
      cnt_timeout   <= saturate(cnt_timeout, 5'(timeout_q));
      cnt_trunc     <= saturate(cnt_trunc, 5'(trunc_q));
      cnt_bist_lost <= saturate(cnt_bist_lost, 5'(lost_q));
    end
  end

endmodule
