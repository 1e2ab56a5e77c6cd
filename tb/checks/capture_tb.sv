// Scan capture bench

`timescale 1ns/1ps

module capture_tb;

  // Sizes, timing, port positions and output names of this pattern set
  `include "capture_ports.svh"

  localparam int NONE = 16'hffff;

  logic                clk = 1'b0;
  logic [INPUTS-1:0]   inputs;
  wire  [OUTPUTS-1:0]  outputs;

  `include "capture_dut.svh"

  // Vectors from the pattern file
  logic [INPUTS-1:0]                     setup_vector [0:0];
  logic [INPUTS-1:0]                     shift_vector [0:0];
  logic [INPUTS-1:0]                     reset_vector [0:0];
  logic [49:0]                           call_rows [0:CALLS-1];
  logic [3*CHAINS-1:0]                   shift_rows [0:SHIFT_ROWS-1];
  logic [INPUTS+2*OUTPUTS-1:0]           capture_rows [0:CAPTURE_ROWS-1];
  logic [INPUTS+2*OUTPUTS+1:0]           tap_rows [0:TAP_ROWS-1];

  int cycle = 0;
  int shift_index = 0;
  int capture_index = 0;
  int tap_index = 0;
  int mismatches = 0;
  int definite = 0;  // mismatches whose output is 0 or 1, not unknown
  int reported = 0;
  int report_limit = 0;  // 0 prints every mismatch
  int patterns_done = 0;
  bit stop_on_first = 1'b0;

  // Every mismatch fails a run of the patterns as written. A planted fault
  // counts as detected only where an output is 0 or 1 against the other
  // value, so a run told to stop does so at the first such mismatch.
  task automatic mismatch(int pattern, string place, logic expected, logic got);
    mismatches++;
    if (!$isunknown(got))
      definite++;
    if (report_limit == 0 || reported < report_limit) begin
      reported++;
      $display("MISMATCH pattern %0d cycle %0d %s expected %b got %b", pattern, cycle, place, expected, got);
    end
    if (stop_on_first && !$isunknown(got)) begin
      $display("CAPTURE STOPPED pattern %0d", pattern);
      $display("CAPTURE DONE patterns %0d mismatches %0d definite %0d cycles %0d", patterns_done, mismatches,
               definite, cycle);
      $finish;
    end
  endtask

  // Finish one cycle after the strobe: clock high from the rise to the end
  // of the period
  task automatic pulse();
    #(RISE - STROBE);
    clk = 1'b1;
    #(PERIOD - RISE);
    clk = 1'b0;
    cycle++;
  endtask

  // One TAP vector: clocks low from the start of the period, the TAP's
  // inputs driven later, the strobe, then tck or clk high to the end
  task automatic tap_vector(int pattern, int vector, logic [INPUTS+2*OUTPUTS+1:0] tap_row);
    logic tck_pulse;
    logic clk_pulse;
    logic [INPUTS-1:0] driven;
    logic [OUTPUTS-1:0] expected;
    logic [OUTPUTS-1:0] care;
    {tck_pulse, clk_pulse, driven, expected, care} = tap_row;
    inputs = (inputs & TAP_DRIVEN) | (driven & ~TAP_DRIVEN);
    inputs[TCK_BIT] = 1'b0;
    #(TAP_DRIVE);
    inputs = driven;
    #(TAP_STROBE - TAP_DRIVE);
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++)
      if (care[bit_index] && outputs[bit_index] !== expected[bit_index])
        mismatch(pattern, $sformatf("tap %0d output %s", vector, OUTPUT_NAMES[bit_index]),
                 expected[bit_index], outputs[bit_index]);
    #(TAP_RISE - TAP_STROBE);
    inputs[TCK_BIT] = tck_pulse;
    clk = clk_pulse;
    #(TAP_PERIOD - TAP_RISE);
    inputs[TCK_BIT] = 1'b0;
    clk = 1'b0;
    cycle++;
  endtask

  initial begin
    logic [3*CHAINS-1:0] row;
    logic [INPUTS+2*OUTPUTS-1:0] capture;
    logic [OUTPUTS-1:0] expected;
    logic [OUTPUTS-1:0] care;
    logic capture_after;
    logic reset_first;
    int tap_count;
    int load_pattern;
    int unload_pattern;

    void'($value$plusargs("report_limit=%d", report_limit));
    stop_on_first = $test$plusargs("stop_on_first");
    $readmemb("setup.mem", setup_vector);
    $readmemb("shift_vector.mem", shift_vector);
    $readmemb("reset_vector.mem", reset_vector);
    $readmemb("calls.mem", call_rows);
    $readmemb("shift.mem", shift_rows);
    $readmemb("capture.mem", capture_rows);
    $readmemb("tap.mem", tap_rows);
    $display("CAPTURE START calls %0d shift %0d chains %0d inputs %0d outputs %0d",
             CALLS, SHIFT_LENGTH, CHAINS, INPUTS, OUTPUTS);

    // A row left unknown by a short file would switch its compares off
    if ($isunknown({setup_vector[0], shift_vector[0], reset_vector[0], call_rows[CALLS-1]}))
      $fatal(1, "CAPTURE VECTORS setup, shift, reset or call rows are missing");

    // Hold the setup values, then flush the reset synchronizers
    inputs = setup_vector[0];
    #(PERIOD);
    cycle++;
    repeat (FLUSH_CYCLES) begin
      #(STROBE);
      pulse();
    end

    for (int call = 0; call < CALLS; call++) begin
      reset_first = call_rows[call][49];
      capture_after = call_rows[call][48];
      tap_count = call_rows[call][47:32];
      load_pattern = call_rows[call][31:16];
      unload_pattern = call_rows[call][15:0];

      // Shift the next load in while this unload comes out
      for (int shift = 0; shift < SHIFT_LENGTH; shift++) begin
        row = shift_rows[shift_index];
        shift_index++;
        if ($isunknown(row))
          $fatal(1, "CAPTURE VECTORS shift row %0d is not in shift.mem", shift_index - 1);
        // The resets go low in the first cycle of the chain test's unload
        inputs = (reset_first && shift == 0) ? reset_vector[0] : shift_vector[0];
        for (int chain = 0; chain < CHAINS; chain++)
          inputs[SCAN_IN_BIT[chain]] = row[2*CHAINS + chain];
        #(STROBE);
        for (int chain = 0; chain < CHAINS; chain++)
          if (row[chain] && outputs[SCAN_OUT_BIT[chain]] !== row[CHAINS + chain])
            mismatch(unload_pattern, $sformatf("shift %0d chain %0d", shift, chain),
                     row[CHAINS + chain], outputs[SCAN_OUT_BIT[chain]]);
        pulse();
      end
      if (unload_pattern != NONE) begin
        patterns_done++;
        $display("CAPTURE UNLOADED pattern %0d mismatches %0d", unload_pattern, mismatches);
      end

      // TAP vectors of the pattern just loaded
      for (int vector = 0; vector < tap_count; vector++) begin
        if ($isunknown(tap_rows[tap_index]))
          $fatal(1, "CAPTURE VECTORS tap row %0d is not in tap.mem", tap_index);
        tap_vector(load_pattern, vector, tap_rows[tap_index]);
        tap_index++;
      end

      // Capture cycle
      if (capture_after) begin
        capture = capture_rows[capture_index];
        capture_index++;
        if ($isunknown(capture))
          $fatal(1, "CAPTURE VECTORS capture row %0d is not in capture.mem", capture_index - 1);
        {inputs, expected, care} = capture;
        #(STROBE);
        for (int bit_index = 0; bit_index < OUTPUTS; bit_index++)
          if (care[bit_index] && outputs[bit_index] !== expected[bit_index])
            mismatch(load_pattern, $sformatf("capture output %s", OUTPUT_NAMES[bit_index]),
                     expected[bit_index], outputs[bit_index]);
        pulse();
      end
    end

    $display("CAPTURE DONE patterns %0d mismatches %0d definite %0d cycles %0d", patterns_done, mismatches,
             definite, cycle);
    $finish;
  end

endmodule
