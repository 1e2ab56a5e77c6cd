// Staging SRAM wrapper

module mrg_sram_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic        read_clk;
  logic        write_clk;
  logic [63:0] macro_rd_data;
  logic [63:0] bypass_data;

  // Each clock pin of the macro costs energy on every edge, whether or not
  // the port is enabled, so each port's clock runs only in the cycles that
  // it reads or writes. The macro holds its read data between read clocks.
  // Scan shift runs both clocks.
  mrg_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rd_en),
    .test_en   (test_en),
    .gated_clk (read_clk)
  );

  mrg_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_en),
    .test_en   (test_en),
    .gated_clk (write_clk)
  );

  // Write whole words, so the mask is tied high
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (rd_en),
    .wen_in    (wr_en),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rd_data)
  );

  // In test mode the read data come from the write port, so that scan
  // capture sees the port's data and controls and never the macro.
  assign bypass_data[6:0]   = wr_data[6:0] ^ wr_addr;
  assign bypass_data[7]     = wr_data[7] ^ wr_en;
  assign bypass_data[14:8]  = wr_data[14:8] ^ rd_addr;
  assign bypass_data[15]    = wr_data[15] ^ rd_en;
  assign bypass_data[63:16] = wr_data[63:16];

  assign rd_data = test_mode ? bypass_data : macro_rd_data;

endmodule
