// Staging buffer with BIST collar

module mrg_staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        bist_mode,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic        bist_wr_value,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr,
  input  logic        bist_rd_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        sram_wr_en;
  logic [6:0]  sram_wr_addr;
  logic [63:0] sram_wr_data;
  logic        sram_rd_en;
  logic [6:0]  sram_rd_addr;
  logic        collar_enable;
  logic        collar_clk;
  logic        compare_valid;
  logic        compare_expect;
  logic        fail_q;

  // Give both ports to the BIST in its mode
  assign sram_wr_en   = bist_mode ? bist_wr_en : wr_en;
  assign sram_wr_addr = bist_mode ? bist_wr_addr : wr_addr;
  assign sram_wr_data = bist_mode ? {64{bist_wr_value}} : wr_data;
  assign sram_rd_en   = bist_mode ? bist_rd_en : rd_en;
  assign sram_rd_addr = bist_mode ? bist_rd_addr : rd_addr;

  mrg_sram_128x64 u_sram (
    .clk     (clk),
    .test_en   (test_en),
    .test_mode (test_mode),
    .wr_en     (sram_wr_en),
    .wr_addr   (sram_wr_addr),
    .wr_data   (sram_wr_data),
    .rd_en     (sram_rd_en),
    .rd_addr   (sram_rd_addr),
    .rd_data   (rd_data)
  );

  // Clock the collar only in BIST mode, while a compare is pending and in reset
  assign collar_enable = bist_mode | bist_clear | compare_valid | ~rst_n;

  mrg_clock_gate u_collar_gate (
    .clk       (clk),
    .enable    (collar_enable),
    .test_en   (test_en),
    .gated_clk (collar_clk)
  );

  // Compare the word one cycle after each BIST read
  always_ff @(posedge collar_clk) begin
    if (!rst_n) begin
      compare_valid  <= 1'b0;
      compare_expect <= 1'b0;
      fail_q         <= 1'b0;
    end else begin
      compare_valid  <= bist_mode & bist_rd_en;
      compare_expect <= bist_rd_expect;
      if (bist_clear) begin
        fail_q <= 1'b0;
      end else if (compare_valid && (rd_data != {64{compare_expect}})) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign bist_fail = fail_q;

endmodule
