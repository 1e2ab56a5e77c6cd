// Register file macro as the scan test's protocol sees it

`timescale 1ns/1ps

// The pattern generator takes each macro as a black box whose read data is
// unknown in every cycle, so the capture simulation reads unknown data from
// it too. A pattern whose compared bit hears from read data then fails, and a
// planted fault that lets read data reach a compared bit shows it as unknown,
// not as 0 or 1 against the expected value. The write port is left open.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  assign rdata_out = 'x;

endmodule
