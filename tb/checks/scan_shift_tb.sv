// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic [7:0]   rgn_tvalid = '0;
  logic [7:0]   rgn_tuser = '0;
  logic [7:0]   rgn_tlast = '0;
  logic [511:0] rgn_tdata = '0;
  logic         list_tvalid;
  logic         list_tuser;
  logic         list_tlast;
  logic [127:0] list_tdata;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  komatiite_mrg dut (.*);

  // Shift clock at 100 MHz
  always #5 clk = ~clk;

  // Drive each chain with 1100 repeated, then its complement from cycle
  // flip on, and print every chain's output once a cycle
  int cycles = 2000;
  int flip = 1000;

  function automatic logic pattern(int cycle);
    return ((cycle % 4) < 2) ^ (cycle >= flip);
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("flip=%d", flip));
    $display("SCAN START cycles %0d flip %0d", cycles, flip);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {16{pattern(cycle)}};
      @(posedge clk);
      @(negedge clk);
      $display("SCAN OUT %0d %b", cycle, scan_out);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
