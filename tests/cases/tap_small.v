// TAP test case, drawn by hand

module tap_small (clk,
    scan_en,
    test_mode,
    trst_n,
    tck,
    tms,
    tdi,
    din,
    scan_in,
    scan_out,
    tdo,
    tdo_en);
 input clk;
 input scan_en;
 input test_mode;
 input trst_n;
 input tck;
 input tms;
 input tdi;
 input din;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output tdo;
 output tdo_en;

 wire tck_n;
 wire tie_one;
 wire state_qn;
 wire select;
 wire status_qn;
 wire status;
 wire shift_d;
 wire shift_qn;
 wire en_qn;
 wire request_d;
 wire request_qn;
 wire request;
 wire sync_qn;

 // Chain 0: the status bit, then the request synchronizer
 SDFHx1_ASAP7_75t_R u_status_q (.CLK(clk),
    .QN(status_qn),
    .D(din),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R u_sync_q (.CLK(clk),
    .QN(sync_qn),
    .D(request),
    .SE(scan_en),
    .SI(status_qn));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(test_mode),
    .B(sync_qn),
    .Y(scan_out[0]));

 // Controller: one state bit, reset by trst_n
 TIEHIx1_ASAP7_75t_R tie_high (.H(tie_one));
 INVx1_ASAP7_75t_R tck_inverter (.A(tck),
    .Y(tck_n));
 DFFASRHQNx1_ASAP7_75t_R u_tap_state_q (.CLK(tck),
    .D(tms),
    .QN(state_qn),
    .RESETN(trst_n),
    .SETN(tie_one));
 INVx1_ASAP7_75t_R select_inverter (.A(state_qn),
    .Y(select));

 // Shift bit without reset: tdi while the state is 1, the status otherwise
 INVx1_ASAP7_75t_R status_inverter (.A(status_qn),
    .Y(status));
 AO22x1_ASAP7_75t_R shift_mux (.A1(select),
    .A2(tdi),
    .B1(state_qn),
    .B2(status),
    .Y(shift_d));
 DFFHQNx1_ASAP7_75t_R u_tap_shift_q (.CLK(tck),
    .D(shift_d),
    .QN(shift_qn));

 // tdo and tdo_en on the falling edge
 DFFASRHQNx1_ASAP7_75t_R u_tap_out_q (.CLK(tck_n),
    .D(shift_qn),
    .QN(tdo),
    .RESETN(trst_n),
    .SETN(tie_one));
 DFFASRHQNx1_ASAP7_75t_R u_tap_en_q (.CLK(tck_n),
    .D(select),
    .QN(en_qn),
    .RESETN(trst_n),
    .SETN(tie_one));
 INVx1_ASAP7_75t_R tdo_en_inverter (.A(en_qn),
    .Y(tdo_en));

 // Request on the falling edge, into the synchronizer on clk
 AND2x2_ASAP7_75t_R request_and (.A(select),
    .B(tdi),
    .Y(request_d));
 DFFASRHQNx1_ASAP7_75t_R u_tap_request_q (.CLK(tck_n),
    .D(request_d),
    .QN(request_qn),
    .RESETN(trst_n),
    .SETN(tie_one));
 INVx1_ASAP7_75t_R request_inverter (.A(request_qn),
    .Y(request));

endmodule
