// Region front end

module mrg_region_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // Region stream
  input  logic        rgn_tvalid,
  input  logic        rgn_tuser,
  input  logic        rgn_tlast,
  input  logic [63:0] rgn_tdata,

  // Committed core bounds of this region
  input  logic [9:0]  cfg_eta_lo,
  input  logic [9:0]  cfg_eta_hi,
  input  logic [9:0]  cfg_phi_lo,
  input  logic [9:0]  cfg_phi_hi,

  // Sequencer
  input  logic [3:0]  slot_free,
  input  logic        hold,
  output logic        word_seen,
  output logic        request_valid,
  output logic [7:0]  request_event,
  input  logic        admit_valid,
  input  logic [1:0]  admit_slot,
  input  logic        launch_valid,
  input  logic [1:0]  launch_slot,
  output logic        commit_valid,
  output logic [1:0]  commit_slot,
  output logic [5:0]  commit_count,
  output logic        commit_overflow,
  output logic        commit_frame_err,
  output logic [7:0]  commit_l1_err,

  // Staging buffer write port
  output logic        wr_en,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,

  // Open frame, as seen by the reader
  output logic        fill_valid,
  output logic [1:0]  fill_slot,
  output logic [5:0]  fill_count,

  // Error counters
  output logic [15:0] frame_err_count,
  output logic [15:0] overflow_count
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] DROP = 2'd2;

  localparam logic [5:0] SURVIVOR_LIMIT = 6'd32;

  // Input register. It is not behind the unit's clock gate, because a gate
  // enabled from a pin lets a testbench that drives on the clock edge race
  // the gated flops in simulation.
  logic        in_valid;
  logic        in_user;
  logic        in_last;
  logic        in_header;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_user   <= 1'b0;
      in_last   <= 1'b0;
      in_header <= 1'b0;
    end else begin
      in_valid  <= rgn_tvalid;
      in_user   <= rgn_tuser;
      in_last   <= rgn_tlast;
      in_header <= rgn_tvalid & rgn_tuser;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rgn_tdata;
  end

  assign word_seen = in_valid;

  // Copy the committed bounds into every free slot. A slot stops copying at
  // the edge that allocates it, so it keeps the set from before that edge.
  logic [39:0] bounds [4];

  always_ff @(posedge clk) begin
    for (int slot_index = 0; slot_index < 4; slot_index++) begin
      if (slot_free[slot_index]) begin
        bounds[slot_index] <= {cfg_eta_lo, cfg_eta_hi, cfg_phi_lo, cfg_phi_hi};
      end
    end
  end

  // Frame state
  logic [1:0]  state;
  logic        pending;
  logic        pending_close;
  logic [1:0]  slot;
  logic [15:0] word_count;
  logic [5:0]  survivors;
  logic        overflow;

  // Decode the word kind
  logic header;
  logic data_word;
  logic trailer;

  assign header    = in_valid & in_user;
  assign data_word = in_valid & ~in_user & ~in_last;
  assign trailer   = in_valid & ~in_user & in_last;

  // Ask straight from flops, because admission fills the sequencer's cycle.
  // The sequencer itself ignores requests during the BIST mode.
  assign request_valid = in_header;
  assign request_event = in_data[7:0];

  // Resolve the answer to last cycle's header
  logic [1:0] frame_state;
  logic [1:0] frame_slot;
  logic       close_empty;

  always_comb begin
    frame_state = state;
    frame_slot  = slot;
    close_empty = 1'b0;
    if (pending) begin
      frame_slot = admit_slot;
      if (pending_close) begin
        frame_state = IDLE;
        close_empty = admit_valid;
      end else if (admit_valid) begin
        frame_state = OPEN;
      end else begin
        frame_state = DROP;
      end
    end
  end

  // Cancel the frame when its slot is launched
  logic cancelled;
  logic frame_open;
  logic empty_commit;
  logic [1:0] live_state;

  assign cancelled    = launch_valid & (launch_slot == frame_slot);
  assign frame_open   = (frame_state == OPEN) & ~cancelled;
  assign empty_commit = close_empty & ~cancelled;
  assign live_state   = ((frame_state == OPEN) & cancelled) ? DROP : frame_state;

  // Filter the core window with the slot's bounds
  logic [39:0] window;
  logic [9:0]  eta_lo;
  logic [9:0]  eta_hi;
  logic [9:0]  phi_lo;
  logic [9:0]  phi_hi;
  logic [9:0]  eta;
  logic [9:0]  phi;
  logic        eta_inside;
  logic        phi_inside;
  logic        survivor;
  logic        write;

  assign window = bounds[frame_slot];
  assign {eta_lo, eta_hi, phi_lo, phi_hi} = window;
  assign eta = in_data[47:38];
  assign phi = in_data[37:28];

  assign eta_inside = ($signed(eta) >= $signed(eta_lo)) & ($signed(eta) <= $signed(eta_hi));

  always_comb begin
    if (phi_lo <= phi_hi) begin
      phi_inside = (phi >= phi_lo) & (phi <= phi_hi);
    end else begin
      phi_inside = (phi >= phi_lo) | (phi <= phi_hi);
    end
  end

  assign survivor = data_word & frame_open & eta_inside & phi_inside & ~hold;
  assign write    = survivor & (survivors != SURVIVOR_LIMIT);

  // Check the frame and commit its trailer
  logic [1:0]  state_next;
  logic        commit_next;
  logic [5:0]  commit_count_next;
  logic        commit_overflow_next;
  logic        commit_frame_err_next;
  logic [7:0]  commit_l1_err_next;
  logic        stray;

  always_comb begin
    state_next            = live_state;
    commit_next           = 1'b0;
    commit_count_next     = survivors;
    commit_overflow_next  = overflow;
    commit_frame_err_next = 1'b1;
    commit_l1_err_next    = 8'd0;
    stray                 = 1'b0;

    if (hold) begin
      state_next = IDLE;
    end else if (header) begin
      // A header closes an open frame as a count mismatch
      if (frame_open) begin
        commit_next = 1'b1;
      end else if (empty_commit) begin
        commit_next          = 1'b1;
        commit_count_next    = 6'd0;
        commit_overflow_next = 1'b0;
      end
      state_next = IDLE;
    end else begin
      if (empty_commit) begin
        commit_next          = 1'b1;
        commit_count_next    = 6'd0;
        commit_overflow_next = 1'b0;
      end
      if (data_word && (live_state == IDLE)) begin
        stray = 1'b1;
      end
      if (trailer) begin
        if (frame_open) begin
          commit_next           = 1'b1;
          commit_frame_err_next = in_data[15:0] != word_count;
          commit_l1_err_next    = in_data[23:16];
          state_next            = IDLE;
        end else if (live_state == DROP) begin
          state_next = IDLE;
        end else begin
          stray = 1'b1;
        end
      end
    end
  end

  // Update the frame registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      pending       <= 1'b0;
      pending_close <= 1'b0;
      slot          <= 2'd0;
    end else begin
      state         <= state_next;
      pending       <= header & ~hold;
      pending_close <= header & in_last & ~hold;
      slot          <= frame_slot;
    end
  end

  // Gate the frame counts on headers and data words. The enable leaves out the open frame,
  // because that waits for the sequencer's admission, which settles late in the cycle.
  logic count_enable;
  logic count_clk;

  assign count_enable = ~rst_n | header | data_word;

  mrg_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .test_en   (test_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      word_count <= 16'd0;
      survivors  <= 6'd0;
      overflow   <= 1'b0;
    end else begin
      if (header) begin
        word_count <= 16'd0;
        survivors  <= 6'd0;
        overflow   <= 1'b0;
      end else begin
        if (data_word && frame_open) begin
          word_count <= word_count + 16'd1;
        end
        if (write) begin
          survivors <= survivors + 6'd1;
        end
        if (survivor && !write) begin
          overflow <= 1'b1;
        end
      end
    end
  end

  // Commit to the sequencer and the reader
  logic stray_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      stray_q      <= 1'b0;
    end else begin
      commit_valid <= commit_next;
      stray_q      <= stray;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_next) begin
      commit_slot      <= frame_slot;
      commit_count     <= commit_count_next;
      commit_overflow  <= commit_overflow_next;
      commit_frame_err <= commit_frame_err_next;
      commit_l1_err    <= commit_l1_err_next;
    end
  end

  // Write the survivor at {slot, index}
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write;
    end
  end

  logic write_clk;

  mrg_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (write),
    .test_en   (test_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr <= {frame_slot, survivors[4:0]};
    wr_data <= in_data;
  end

  // Show the reader the survivors whose writes have completed, one cycle
  // behind the index so that it never reads the address being written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_slot  <= 2'd0;
      fill_count <= 6'd0;
    end else begin
      fill_valid <= (state == OPEN) & ~pending;
      fill_slot  <= slot;
      fill_count <= survivors;
    end
  end

  // Count the errors of frames that the sequencer takes. A commit that
  // meets the launch of its slot belongs to a cancelled frame.
  logic       commit_taken;
  logic [1:0] frame_err_step;
  logic       overflow_step;

  assign commit_taken   = commit_valid & ~hold & ~(launch_valid & (launch_slot == commit_slot));
  assign frame_err_step = 2'(commit_taken & commit_frame_err) + 2'(stray_q);
  assign overflow_step  = commit_taken & commit_overflow;

  // Gate the error counters on their steps
  logic error_enable;
  logic error_clk;

  assign error_enable = ~rst_n | (frame_err_step != 2'd0) | overflow_step;

  mrg_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (error_enable),
    .test_en   (test_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      frame_err_count <= 16'd0;
      overflow_count  <= 16'd0;
    end else begin
      if (frame_err_step != 2'd0) begin
        frame_err_count <= (frame_err_count > 16'hFFFF - 16'(frame_err_step)) ? 16'hFFFF
                                                                              : frame_err_count + 16'(frame_err_step);
      end
      if (overflow_step && (overflow_count != 16'hFFFF)) begin
        overflow_count <= overflow_count + 16'd1;
      end
    end
  end

endmodule
