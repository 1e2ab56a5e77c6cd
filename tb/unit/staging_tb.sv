// Staging buffer unit bench

`timescale 1ns/1ps

module staging_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wr_en = 1'b0;
  logic [6:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic [6:0]  rd_addr = '0;
  logic [63:0] rd_data;
  logic        bist_mode = 1'b0;
  logic        bist_wr_en = 1'b0;
  logic [6:0]  bist_wr_addr = '0;
  logic        bist_wr_value = 1'b0;
  logic        bist_rd_en = 1'b0;
  logic [6:0]  bist_rd_addr = '0;
  logic        bist_rd_expect = 1'b0;
  logic        bist_clear = 1'b0;
  logic        bist_fail;
  logic        test_mode = 1'b0;
  int          errors = 0;
  logic [63:0] pattern [0:127];

  always #0.47 clk = ~clk;

  mrg_staging dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (1'b0),
    .test_mode      (test_mode),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .bist_mode      (bist_mode),
    .bist_wr_en     (bist_wr_en),
    .bist_wr_addr   (bist_wr_addr),
    .bist_wr_value  (bist_wr_value),
    .bist_rd_en     (bist_rd_en),
    .bist_rd_addr   (bist_rd_addr),
    .bist_rd_expect (bist_rd_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // Count a miss, printing the first twenty
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("  FAIL %s at %0t", message, $time);
      end
    end
  endtask

  // Bypass word of the specification's table. +bypass_flip=N inverts bit N
  // of the expectation, which must make the bench fail.
  int bypass_flip = -1;

  function automatic logic [63:0] bypass_word(input logic write_enable, input logic [6:0] write_address,
                                              input logic [63:0] write_data, input logic read_enable,
                                              input logic [6:0] read_address);
    logic [63:0] word;
    word = write_data;
    word[6:0] = write_data[6:0] ^ write_address;
    word[7] = write_data[7] ^ write_enable;
    word[14:8] = write_data[14:8] ^ read_address;
    word[15] = write_data[15] ^ read_enable;
    if (bypass_flip >= 0 && bypass_flip < 64) begin
      word[bypass_flip] = ~word[bypass_flip];
    end
    return word;
  endfunction

  // Wrapper alone, driven at random
  logic        w_test_en = 1'b0;
  logic        w_test_mode = 1'b0;
  logic        w_wr_en = 1'b0;
  logic [6:0]  w_wr_addr = '0;
  logic [63:0] w_wr_data = '0;
  logic        w_rd_en = 1'b0;
  logic [6:0]  w_rd_addr = '0;
  logic [63:0] w_rd_data;

  mrg_sram_128x64 u_wrapper (
    .clk       (clk),
    .test_en   (w_test_en),
    .test_mode (w_test_mode),
    .wr_en     (w_wr_en),
    .wr_addr   (w_wr_addr),
    .wr_data   (w_wr_data),
    .rd_en     (w_rd_en),
    .rd_addr   (w_rd_addr),
    .rd_data   (w_rd_data)
  );

  // Contents of the wrapper's macro and the word that its read port holds.
  // The macro is written and read in test mode too.
  logic [63:0] w_memory [0:127];
  logic [63:0] w_held = '0;
  bit   [127:0] w_written = '0;
  bit          w_held_known = 1'b0;
  int          bypass_checks = 0;
  int          macro_checks = 0;

  always @(posedge clk) begin
    if (w_rd_en) begin
      w_held <= w_memory[w_rd_addr];
      w_held_known <= w_written[w_rd_addr];
    end
    if (w_wr_en) begin
      w_memory[w_wr_addr] <= w_wr_data;
      w_written[w_wr_addr] <= 1'b1;
    end
  end

  // Compare the wrapper's read data with the bypass word or the held word
  task automatic check_wrapper(input string when);
    logic [63:0] expected;
    if (w_test_mode) begin
      expected = bypass_word(w_wr_en, w_wr_addr, w_wr_data, w_rd_en, w_rd_addr);
      check(w_rd_data === expected, $sformatf("wrapper read data %h in test mode %s, bypass word %h", w_rd_data,
                                              when, expected));
      bypass_checks++;
    end else if (w_held_known) begin
      check(w_rd_data === w_held, $sformatf("wrapper read data %h %s, macro word %h", w_rd_data, when, w_held));
      macro_checks++;
    end
  endtask

  // Random ports and random changes of test_mode, in either clock phase
  task automatic random_wrapper(input int cycles);
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      w_wr_en = 1'($urandom);
      w_wr_addr = 7'($urandom);
      w_wr_data = {$urandom, $urandom};
      w_rd_en = 1'($urandom);
      w_rd_addr = 7'($urandom);
      if (w_wr_en && w_rd_en && (w_rd_addr == w_wr_addr)) begin
        w_rd_addr = w_rd_addr + 7'd1;
      end
      if ($urandom_range(0, 5) == 0) begin
        w_test_mode = ~w_test_mode;
      end
      if ($urandom_range(0, 15) == 0) begin
        w_test_en = ~w_test_en;
      end
      #0.05;
      check_wrapper("after the inputs changed");
      if ($urandom_range(0, 7) == 0) begin
        w_test_mode = ~w_test_mode;
        #0.05;
        check_wrapper("after test_mode changed with clk low");
      end
      @(posedge clk);
      #0.05;
      check_wrapper("after the clock edge");
      if ($urandom_range(0, 7) == 0) begin
        w_test_mode = ~w_test_mode;
        #0.05;
        check_wrapper("after test_mode changed with clk high");
      end
    end
  endtask

  // Staging buffer in test mode at random, with the port that the collar
  // selects folded into the bypass word
  task automatic random_staging(input int cycles);
    logic [63:0] expected;
    int bist_checks;
    bist_checks = 0;
    test_mode = 1'b1;
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      bist_mode = 1'($urandom);
      wr_en = 1'($urandom);
      wr_addr = 7'($urandom);
      wr_data = {$urandom, $urandom};
      rd_en = 1'($urandom);
      rd_addr = 7'($urandom);
      bist_wr_en = 1'($urandom);
      bist_wr_addr = 7'($urandom);
      bist_wr_value = 1'($urandom);
      bist_rd_en = 1'($urandom);
      bist_rd_addr = 7'($urandom);
      bist_rd_expect = 1'($urandom);
      #0.05;
      if (bist_mode) begin
        expected = bypass_word(bist_wr_en, bist_wr_addr, {64{bist_wr_value}}, bist_rd_en, bist_rd_addr);
        bist_checks++;
      end else begin
        expected = bypass_word(wr_en, wr_addr, wr_data, rd_en, rd_addr);
      end
      check(rd_data === expected, $sformatf("staging read data %h in test mode with bist_mode %0d, bypass word %h",
                                            rd_data, bist_mode, expected));
    end
    wr_en = 1'b0;
    rd_en = 1'b0;
    bist_wr_en = 1'b0;
    bist_rd_en = 1'b0;
    $display("staging: %0d cycles in test mode, %0d of them with bist_mode", cycles, bist_checks);
  endtask

  // BIST read whose compare cycle sees the given write and read ports
  task automatic collar_compare(input logic [6:0] read_address, input logic expect_value, input logic write_enable,
                                input logic [6:0] write_address, input logic read_again, input logic expected_fail,
                                input string what);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_wr_value = expect_value;
    bist_read(read_address, expect_value);
    bist_wr_en = write_enable;
    bist_wr_addr = write_address;
    bist_rd_en = read_again;
    @(negedge clk);
    bist_wr_en = 1'b0;
    bist_rd_en = 1'b0;
    check(bist_fail == expected_fail, $sformatf("collar in test mode: %s gives fail %0d", what, bist_fail));
  endtask

  // Drive one functional write
  task automatic write_word(input logic [6:0] address, input logic [63:0] value);
    wr_en = 1'b1;
    wr_addr = address;
    wr_data = value;
    @(negedge clk);
    wr_en = 1'b0;
  endtask

  // Drive one functional read and return the word a cycle later
  task automatic read_word(input logic [6:0] address, output logic [63:0] value);
    rd_en = 1'b1;
    rd_addr = address;
    @(negedge clk);
    rd_en = 1'b0;
    value = rd_data;
  endtask

  // Drive one BIST write of a solid word
  task automatic bist_write(input logic [6:0] address, input logic value);
    bist_wr_en = 1'b1;
    bist_wr_addr = address;
    bist_wr_value = value;
    @(negedge clk);
    bist_wr_en = 1'b0;
  endtask

  // Drive one BIST read
  task automatic bist_read(input logic [6:0] address, input logic expect_value);
    bist_rd_en = 1'b1;
    bist_rd_addr = address;
    bist_rd_expect = expect_value;
    @(negedge clk);
    bist_rd_en = 1'b0;
  endtask

  logic [63:0] word;
  int          single_bits [5] = '{0, 1, 31, 62, 63};

  initial begin
    void'($value$plusargs("bypass_flip=%d", bypass_flip));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(bist_fail == 1'b0, "fail flag set after reset");

    $display("staging: functional writes and reads");
    for (int address = 0; address < 128; address++) begin
      pattern[address] = {$urandom, $urandom};
      write_word(address[6:0], pattern[address]);
    end
    for (int address = 127; address >= 0; address--) begin
      read_word(address[6:0], word);
      check(word == pattern[address], $sformatf("read of address %0d", address));
    end

    // Hold the read word while rd_en is low
    repeat (3) @(negedge clk);
    check(rd_data == pattern[0], "read word not held");

    $display("staging: BIST owns both ports");
    bist_mode = 1'b1;
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_write(7'd5, 1'b0);
    write_word(7'd5, 64'h0123_4567_89AB_CDEF);
    bist_read(7'd5, 1'b0);
    @(negedge clk);
    check(bist_fail == 1'b0, "functional write reached the macro in BIST mode");
    bist_read(7'd5, 1'b1);
    @(negedge clk);
    check(bist_fail == 1'b1, "wrong expectation not caught");
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    check(bist_fail == 1'b0, "clear does not clear the flag");

    $display("staging: compare passes on good words");
    for (int address = 0; address < 128; address++) begin
      bist_write(address[6:0], address[0]);
    end
    for (int address = 0; address < 128; address++) begin
      bist_read(address[6:0], address[0]);
    end
    @(negedge clk);
    check(bist_fail == 1'b0, "false fail on good words");

    $display("staging: compare fails on a wrong word");
    bist_read(7'd9, 1'b0);
    check(bist_fail == 1'b0, "fail flag before the compare cycle");
    @(negedge clk);
    check(bist_fail == 1'b1, "wrong word not caught");
    bist_read(7'd10, 1'b0);
    @(negedge clk);
    check(bist_fail == 1'b1, "fail flag not sticky");

    // Catch a single wrong bit anywhere in the word
    foreach (single_bits[index]) begin
      bist_mode = 1'b0;
      write_word(7'd20, 64'd1 << single_bits[index]);
      bist_mode = 1'b1;
      bist_clear = 1'b1;
      @(negedge clk);
      bist_clear = 1'b0;
      bist_read(7'd20, 1'b0);
      @(negedge clk);
      check(bist_fail == 1'b1, $sformatf("wrong bit %0d not caught", single_bits[index]));
      bist_mode = 1'b0;
      write_word(7'd20, ~(64'd1 << single_bits[index]));
      bist_mode = 1'b1;
      bist_clear = 1'b1;
      @(negedge clk);
      bist_clear = 1'b0;
      bist_read(7'd20, 1'b1);
      @(negedge clk);
      check(bist_fail == 1'b1, $sformatf("wrong bit %0d not caught against ones", single_bits[index]));
    end

    // Ignore BIST reads outside BIST mode
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_mode = 1'b0;
    bist_read(7'd9, 1'b0);
    @(negedge clk);
    check(bist_fail == 1'b0, "BIST read compared outside BIST mode");
    read_word(7'd9, word);
    check(word == {64{1'b1}}, "functional read after BIST");

    $display("staging: reset clears the flag");
    bist_mode = 1'b1;
    bist_read(7'd9, 1'b0);
    @(negedge clk);
    check(bist_fail == 1'b1, "wrong word not caught again");
    bist_mode = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    check(bist_fail == 1'b0, "reset does not clear the flag");

    $display("staging: wrapper read data against the bypass word and the macro");
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      w_wr_en = 1'b1;
      w_wr_addr = address[6:0];
      w_wr_data = {$urandom, $urandom};
    end
    random_wrapper(4000);
    w_wr_en = 1'b0;
    w_rd_en = 1'b0;
    $display("staging: %0d wrapper checks in test mode, %0d against the macro", bypass_checks, macro_checks);
    check(bypass_checks > 1000 && macro_checks > 1000, "too few checks in one of the modes");

    $display("staging: staging read data in test mode, functional and BIST ports");
    random_staging(2000);

    // Macro words that the compare would fail on, at address 0
    $display("staging: the collar compares the bypass word in test mode");
    test_mode = 1'b0;
    bist_mode = 1'b0;
    write_word(7'd0, 64'h0123_4567_89AB_CDEF);
    test_mode = 1'b1;
    bist_mode = 1'b1;
    collar_compare(7'd0, 1'b0, 1'b0, 7'd0, 1'b0, 1'b0, "a solid word of zeros");
    collar_compare(7'd0, 1'b1, 1'b0, 7'd0, 1'b0, 1'b0, "a solid word of ones");
    collar_compare(7'd5, 1'b0, 1'b0, 7'd0, 1'b0, 1'b1, "the read address");
    collar_compare(7'd0, 1'b1, 1'b1, 7'd0, 1'b0, 1'b1, "the write enable");
    collar_compare(7'd0, 1'b0, 1'b0, 7'd64, 1'b0, 1'b1, "the write address");
    collar_compare(7'd0, 1'b1, 1'b0, 7'd0, 1'b1, 1'b1, "the read enable");

    $display("staging: functional reads after test mode");
    test_mode = 1'b0;
    bist_mode = 1'b0;
    write_word(7'd3, 64'hFEDC_BA98_7654_3210);
    read_word(7'd3, word);
    check(word == 64'hFEDC_BA98_7654_3210, "functional read after test mode");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #40000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
