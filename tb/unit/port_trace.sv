// Port trace of the top

`timescale 1ns/1ps

// Write every output of the block at each core clock edge, so that two RTL
// versions can be compared cycle by cycle on the same run
module port_trace (
  input logic         clk,
  input logic         list_tvalid,
  input logic         list_tuser,
  input logic         list_tlast,
  input logic [127:0] list_tdata,
  input logic         axil_awready,
  input logic         axil_wready,
  input logic         axil_bvalid,
  input logic [1:0]   axil_bresp,
  input logic         axil_arready,
  input logic         axil_rvalid,
  input logic [31:0]  axil_rdata,
  input logic [1:0]   axil_rresp,
  input logic         tdo,
  input logic         tdo_en
);

  int    file = 0;
  string path;
  longint unsigned edges = 0;

  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
    end
  end

  always @(posedge clk) begin
    edges++;
    if (file != 0) begin
      $fdisplay(file, "%0d %b%b%b %h %b%b%b%h %b%b%h%h %b%b", edges, list_tvalid, list_tuser, list_tlast,
                list_tdata, axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid,
                axil_rdata, axil_rresp, tdo, tdo_en);
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

endmodule

bind komatiite_mrg port_trace u_port_trace (.*);
