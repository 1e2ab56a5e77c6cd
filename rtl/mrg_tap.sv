// IEEE 1149.1 test access port

module mrg_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_en,
  output logic       bist_request,
  input  logic       bist_running,
  input  logic       bist_done,
  input  logic       bist_pass,
  input  logic [7:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0]  IDCODE      = 4'b0001;
  localparam logic [3:0]  BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  BIST_STATUS = 4'b1001;
  localparam logic [31:0] ID_VALUE    = 32'h24D5_2001;

  // Controller
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Status from the core domain. The synchronizer runs without reset,
  // because its word is only captured in Capture-DR, at least three edges
  // after any TAP reset.
  logic [10:0] status_sync;

  mrg_sync #(
    .WIDTH (11)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     ({bist_fail, bist_running, bist_pass, bist_done}),
    .q     (status_sync)
  );

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Load the instruction on the falling edge in Update-IR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Data registers share one shift register, entered at the top bit of
  // the selected length
  logic [31:0] dr_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      dr_shift <= ID_VALUE;
        BIST_CTRL:   dr_shift <= {31'd0, bist_request};
        BIST_STATUS: dr_shift <= {21'd0, status_sync};
        default:     dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        BIST_STATUS: dr_shift <= {21'd0, tdi, dr_shift[10:1]};
        default:     dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // BIST request level, set on the falling edge in Update-DR and cleared
  // in Test-Logic-Reset
  logic request_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_q <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      request_q <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_CTRL) begin
      request_q <= dr_shift[0];
    end
  end

  assign bist_request = request_q;

  // Drive TDO on the falling edge, only while shifting
  logic tdo_q;
  logic tdo_en_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q    <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_en_q <= (state == SHIFT_IR) || (state == SHIFT_DR);
      if (state == SHIFT_IR) begin
        tdo_q <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo_q <= dr_shift[0];
      end else begin
        tdo_q <= 1'b0;
      end
    end
  end

  assign tdo    = tdo_q;
  assign tdo_en = tdo_en_q;

endmodule
