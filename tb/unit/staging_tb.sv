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
  int          errors = 0;
  logic [63:0] pattern [0:127];

  always #0.47 clk = ~clk;

  mrg_staging dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (1'b0),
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

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("  FAIL %s at %0t", message, $time);
    end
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

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
