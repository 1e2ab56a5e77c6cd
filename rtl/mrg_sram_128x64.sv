// Staging SRAM wrapper

module mrg_sram_128x64 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  // Write whole words, so the mask is tied high
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (rd_en),
    .wen_in    (wr_en),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data)
  );

endmodule
