// TAP unit bench

`timescale 1ns/1ps

module tap_tb;

  logic       tck = 1'b0;
  logic       trst_n = 1'b1;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       tdo;
  logic       tdo_en;
  logic       bist_request;
  logic       bist_running = 1'b0;
  logic       bist_done = 1'b0;
  logic       bist_pass = 1'b0;
  logic [7:0] bist_fail = '0;
  bit         clock_on = 1'b0;
  int         errors = 0;

  mrg_tap dut (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .bist_request (bist_request),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass),
    .bist_fail    (bist_fail)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("  FAIL %s at %0t", message, $time);
    end
  endtask

  // Run tck at 50 MHz only while the bench wants it
  always begin
    wait (clock_on);
    #10 tck = 1'b1;
    #10 tck = 1'b0;
  end

  // Follow the controller from TMS and check tdo_en after every falling edge
  typedef enum int {
    RESET, IDLE, SEL_DR, CAP_DR, SH_DR, EX1_DR, PA_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PA_IR, EX2_IR, UPD_IR
  } model_state_t;

  model_state_t model = RESET;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      model <= RESET;
    end else begin
      case (model)
        RESET:  model <= tms ? RESET : IDLE;
        IDLE:   model <= tms ? SEL_DR : IDLE;
        SEL_DR: model <= tms ? SEL_IR : CAP_DR;
        CAP_DR: model <= tms ? EX1_DR : SH_DR;
        SH_DR:  model <= tms ? EX1_DR : SH_DR;
        EX1_DR: model <= tms ? UPD_DR : PA_DR;
        PA_DR:  model <= tms ? EX2_DR : PA_DR;
        EX2_DR: model <= tms ? UPD_DR : SH_DR;
        UPD_DR: model <= tms ? SEL_DR : IDLE;
        SEL_IR: model <= tms ? RESET : CAP_IR;
        CAP_IR: model <= tms ? EX1_IR : SH_IR;
        SH_IR:  model <= tms ? EX1_IR : SH_IR;
        EX1_IR: model <= tms ? UPD_IR : PA_IR;
        PA_IR:  model <= tms ? EX2_IR : PA_IR;
        EX2_IR: model <= tms ? UPD_IR : SH_IR;
        UPD_IR: model <= tms ? SEL_DR : IDLE;
        default: model <= RESET;
      endcase
    end
  end

  always @(negedge tck) begin
    #1;
    if (trst_n) begin
      check(tdo_en === (model == SH_DR || model == SH_IR), $sformatf("tdo_en %b in state %s", tdo_en, model.name()));
    end
  end

  // Change TMS and TDI after the falling edge, and sample TDO at the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic steps(input logic [31:0] tms_bits, input int count);
    logic unused;
    for (int index = 0; index < count; index++) begin
      step(tms_bits[index], 1'b0, unused);
    end
  endtask

  // Shift a register from Run-Test/Idle and return to it
  task automatic shift(input bit instruction_register, input logic [31:0] data_in, input int length,
                       output logic [31:0] data_out);
    logic bit_out;
    if (instruction_register) begin
      steps(32'b0011, 4);
    end else begin
      steps(32'b001, 3);
    end
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    steps(32'b01, 2);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [31:0] captured;
    shift(1'b1, {28'd0, code}, 4, captured);
    check(captured[3:0] == 4'b0001, $sformatf("IR captured 0b%04b", captured[3:0]));
  endtask

  initial begin
    logic [31:0] value;

    $display("tap: trst_n with tck stopped");
    #5 trst_n = 1'b0;
    #20;
    check(tdo_en === 1'b0, "tdo_en unknown or high in reset with tck stopped");
    check(bist_request === 1'b0, "bist_request unknown or high in reset with tck stopped");
    check(tdo === 1'b0, "tdo unknown in reset with tck stopped");
    trst_n = 1'b1;
    #5 clock_on = 1'b1;

    $display("tap: IDCODE after reset");
    steps(32'b0, 1);
    shift(1'b0, 32'hFFFF_FFFF, 32, value);
    check(value == 32'h24D5_2001, $sformatf("IDCODE read 0x%08h", value));

    $display("tap: BYPASS for 0b1111 and unused codes");
    for (int code = 0; code < 16; code++) begin
      if (code != 1 && code != 8 && code != 9) begin
        load_instruction(4'(code));
        shift(1'b0, 32'hB5, 9, value);
        check(value[8:0] == {8'hB5, 1'b0}, $sformatf("bypass of code 0b%04b gave 0x%03h", code[3:0], value[8:0]));
      end
    end
    check(bist_request == 1'b0, "request changed outside BIST_CTRL");

    $display("tap: IDCODE by instruction");
    load_instruction(4'b0001);
    shift(1'b0, 32'h0, 32, value);
    check(value == 32'h24D5_2001, $sformatf("IDCODE read 0x%08h", value));

    $display("tap: BIST_CTRL");
    load_instruction(4'b1000);
    shift(1'b0, 32'h1, 1, value);
    check(value[0] == 1'b0, "BIST_CTRL captured 1 before the request");
    check(bist_request == 1'b1, "request not set at Update-DR");
    shift(1'b0, 32'h1, 1, value);
    check(value[0] == 1'b1, "BIST_CTRL did not capture the request");
    shift(1'b0, 32'h0, 1, value);
    check(bist_request == 1'b0, "request not cleared at Update-DR");

    $display("tap: BIST_STATUS");
    load_instruction(4'b1001);
    for (int trial = 0; trial < 6; trial++) begin
      bist_done = 1'($urandom);
      bist_pass = 1'($urandom);
      bist_running = 1'($urandom);
      bist_fail = 8'($urandom);
      #100;
      shift(1'b0, 32'h7FF, 11, value);
      check(value[10:0] == {bist_fail, bist_running, bist_pass, bist_done}, $sformatf("status read 0x%03h", value[10:0]));
    end
    check(bist_request == 1'b0, "BIST_STATUS wrote the request");

    $display("tap: pause in Shift-DR");
    load_instruction(4'b0001);
    steps(32'b001, 3);
    for (int index = 0; index < 8; index++) begin
      logic bit_out;
      step(index == 7, 1'b0, bit_out);
      value[index] = bit_out;
    end
    steps(32'b010, 3);
    for (int index = 8; index < 32; index++) begin
      logic bit_out;
      step(index == 31, 1'b0, bit_out);
      value[index] = bit_out;
    end
    steps(32'b01, 2);
    check(value == 32'h24D5_2001, $sformatf("IDCODE across a pause read 0x%08h", value));

    $display("tap: Test-Logic-Reset by TMS clears the request");
    load_instruction(4'b1000);
    shift(1'b0, 32'h1, 1, value);
    check(bist_request == 1'b1, "request not set");
    steps(32'b11111, 5);
    @(negedge tck);
    #1 check(bist_request == 1'b0, "request not cleared in Test-Logic-Reset");
    steps(32'b0, 1);
    shift(1'b0, 32'h0, 32, value);
    check(value == 32'h24D5_2001, "IDCODE not selected by Test-Logic-Reset");

    $display("tap: trst_n in Shift-DR with tck stopped");
    load_instruction(4'b1000);
    shift(1'b0, 32'h1, 1, value);
    check(bist_request == 1'b1, "request not set");
    steps(32'b001, 3);
    @(negedge tck);
    #2 check(tdo_en == 1'b1, "tdo_en low in Shift-DR");
    clock_on = 1'b0;
    #30 trst_n = 1'b0;
    #1;
    check(tdo_en == 1'b0, "tdo_en not cleared by trst_n at once");
    check(bist_request == 1'b0, "request not cleared by trst_n at once");
    #20 trst_n = 1'b1;
    #5 clock_on = 1'b1;
    tms = 1'b0;
    steps(32'b0, 2);
    shift(1'b0, 32'h0, 32, value);
    check(value == 32'h24D5_2001, "IDCODE not selected after trst_n");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
