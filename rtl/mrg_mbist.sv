// Memory BIST engine

module mrg_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_en,
  input  logic       bist_request,
  output logic       mode_request,
  input  logic       mode_grant,
  output logic       bist_mode,
  output logic       bist_wr_en,
  output logic [6:0] bist_wr_addr,
  output logic       bist_wr_value,
  output logic       bist_rd_en,
  output logic [6:0] bist_rd_addr,
  output logic       bist_rd_expect,
  output logic       bist_clear,
  input  logic [7:0] collar_fail,
  output logic       running,
  output logic       done,
  output logic       pass,
  output logic [7:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_GRANT,
    CLEAR,
    MARCH,
    DRAIN,
    FINISHED
  } state_t;

  // Request synchronizer and edge detector, both resetting to 1 so that a
  // request already high at the end of reset starts nothing
  logic request_sync;
  logic request_prev;
  logic start;

  mrg_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_prev <= 1'b1;
    end else begin
      request_prev <= request_sync;
    end
  end

  assign start = request_sync & ~request_prev;

  // March C- steps
  // element 0: up (w0), 1: up (r0, w1), 2: up (r1, w0),
  // element 3: down (r0, w1), 4: down (r1, w0), 5: up (r0)
  logic [2:0] element;
  logic [6:0] address;
  logic       write_phase;
  logic [1:0] drain_count;
  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       op_read;
  logic       op_write;
  logic       address_done;
  logic       address_last;
  logic       element_last;
  logic       next_descending;

  assign has_read        = (element != 3'd0);
  assign has_write       = (element != 3'd5);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign read_value      = (element == 3'd2) || (element == 3'd4);
  assign write_value     = (element == 3'd1) || (element == 3'd3);
  assign op_read         = has_read & ~write_phase;
  assign op_write        = has_write & (write_phase | ~has_read);
  assign address_done    = ~has_read | ~has_write | write_phase;
  assign address_last    = descending ? (address == 7'd0) : (address == 7'd127);
  assign element_last    = (element == 3'd5);
  assign next_descending = (element == 3'd2) || (element == 3'd3);

  // Sequence control
  state_t state;
  state_t state_next;
  logic   march_end;

  assign march_end = (state == MARCH) & address_done & address_last & element_last;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = WAIT_GRANT;
        end
      end
      WAIT_GRANT: begin
        if (mode_grant) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        state_next = MARCH;
      end
      MARCH: begin
        if (march_end) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_count == 2'd2) begin
          state_next = FINISHED;
        end
      end
      default: begin
        state_next = FINISHED;
      end
    endcase

    // Cancel the run, or leave the result, when the request falls
    if (!request_sync) begin
      state_next = IDLE;
    end
  end

  logic run_next;
  logic mode_next;

  assign run_next  = (state_next == WAIT_GRANT) || (state_next == CLEAR) || (state_next == MARCH) || (state_next == DRAIN);
  assign mode_next = (state_next == CLEAR) || (state_next == MARCH) || (state_next == DRAIN);

  logic       run_q;
  logic       mode_q;
  logic       clear_q;
  logic       done_q;
  logic       pass_q;
  logic [7:0] fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      run_q   <= 1'b0;
      mode_q  <= 1'b0;
      clear_q <= 1'b0;
      done_q  <= 1'b0;
      pass_q  <= 1'b0;
      fail_q  <= '0;
    end else begin
      state   <= state_next;
      run_q   <= run_next;
      mode_q  <= mode_next;
      clear_q <= (state_next == CLEAR);

      // Take the collars' flags once the last compare has landed. Done
      // rises a cycle after the flags and falls a cycle before them, so that
      // the TAP's synchronizers never see done with stale flags.
      done_q <= (state == FINISHED) && (state_next == FINISHED);
      if (state == DRAIN && state_next == FINISHED) begin
        pass_q <= (collar_fail == 8'd0);
        fail_q <= collar_fail;
      end else if (state == IDLE && !done_q) begin
        pass_q <= 1'b0;
        fail_q <= '0;
      end
    end
  end

  // Clock the march counters and collar drive only while the BIST owns
  // the macros
  logic march_clk;

  mrg_clock_gate u_march_gate (
    .clk       (clk),
    .enable    (mode_q | ~rst_n),
    .test_en   (test_en),
    .gated_clk (march_clk)
  );

  logic       march_step;
  logic       rd_en_q;
  logic       wr_en_q;
  logic [6:0] address_q;
  logic       expect_q;
  logic       value_q;

  assign march_step = (state == MARCH) & (state_next != IDLE);

  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
      drain_count <= '0;
      rd_en_q     <= 1'b0;
      wr_en_q     <= 1'b0;
      address_q   <= '0;
      expect_q    <= 1'b0;
      value_q     <= 1'b0;
    end else begin
      // Drive the operation of this step to the collars
      rd_en_q   <= march_step & op_read;
      wr_en_q   <= march_step & op_write;
      address_q <= address;
      expect_q  <= read_value;
      value_q   <= write_value;

      // Advance through the addresses and elements
      if (state != MARCH) begin
        element     <= '0;
        address     <= '0;
        write_phase <= 1'b0;
      end else if (!address_done) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (address_last) begin
          element <= element + 3'd1;
          address <= next_descending ? 7'd127 : 7'd0;
        end else if (descending) begin
          address <= address - 7'd1;
        end else begin
          address <= address + 7'd1;
        end
      end

      // Wait for the last reads to be compared
      if (state == DRAIN) begin
        drain_count <= drain_count + 2'd1;
      end else begin
        drain_count <= '0;
      end
    end
  end

  assign mode_request   = run_q;
  assign running        = run_q;
  assign bist_mode      = mode_q;
  assign bist_clear     = clear_q;
  assign bist_rd_en     = rd_en_q;
  assign bist_wr_en     = wr_en_q;
  assign bist_rd_addr   = address_q;
  assign bist_wr_addr   = address_q;
  assign bist_rd_expect = expect_q;
  assign bist_wr_value  = value_q;
  assign done           = done_q;
  assign pass           = pass_q;
  assign fail           = fail_q;

endmodule
