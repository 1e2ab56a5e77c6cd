// Scan test case, drawn by hand

module atpg_small (clk,
    rst_n,
    scan_en,
    test_mode,
    trst_n,
    scan_in,
    din,
    scan_out,
    dout);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input trst_n;
 input [2:0] scan_in;
 input [3:0] din;
 output [2:0] scan_out;
 output [1:0] dout;

 wire reset_n_buf;
 wire pick_a_qn;
 wire pick_b_qn;
 wire enable_qn;
 wire hold_qn_0;
 wire read_qn;
 wire hold_qn_1;
 wire held_qn;
 wire keep_qn;
 wire keep_q;
 wire keep_d;
 wire first_qn;
 wire stay_qn;
 wire stay_q;
 wire tail_qn;
 wire pick_a_d;
 wire pick_b_d;
 wire enable_d;
 wire hold_d_0;
 wire hold_d_1;
 wire held_d;
 wire read_d;
 wire pick_a_n;
 wire term_ab;
 wire term_ac;
 wire term_bc;
 wire select;
 wire trst_gate;
 wire tie_one;
 wire gated_clk;
 wire hold_si_1;
 wire write_enable;
 wire read_data_0;
 wire spare_g01_low_1;
 wire rdata_open_63;
 wire rdata_open_62;
 wire rdata_open_61;
 wire rdata_open_60;
 wire rdata_open_59;
 wire rdata_open_58;
 wire rdata_open_57;
 wire rdata_open_56;
 wire rdata_open_55;
 wire rdata_open_54;
 wire rdata_open_53;
 wire rdata_open_52;
 wire rdata_open_51;
 wire rdata_open_50;
 wire rdata_open_49;
 wire rdata_open_48;
 wire rdata_open_47;
 wire rdata_open_46;
 wire rdata_open_45;
 wire rdata_open_44;
 wire rdata_open_43;
 wire rdata_open_42;
 wire rdata_open_41;
 wire rdata_open_40;
 wire rdata_open_39;
 wire rdata_open_38;
 wire rdata_open_37;
 wire rdata_open_36;
 wire rdata_open_35;
 wire rdata_open_34;
 wire rdata_open_33;
 wire rdata_open_32;
 wire rdata_open_31;
 wire rdata_open_30;
 wire rdata_open_29;
 wire rdata_open_28;
 wire rdata_open_27;
 wire rdata_open_26;
 wire rdata_open_25;
 wire rdata_open_24;
 wire rdata_open_23;
 wire rdata_open_22;
 wire rdata_open_21;
 wire rdata_open_20;
 wire rdata_open_19;
 wire rdata_open_18;
 wire rdata_open_17;
 wire rdata_open_16;
 wire rdata_open_15;
 wire rdata_open_14;
 wire rdata_open_13;
 wire rdata_open_12;
 wire rdata_open_11;
 wire rdata_open_10;
 wire rdata_open_9;
 wire rdata_open_8;
 wire rdata_open_7;
 wire rdata_open_6;
 wire rdata_open_5;
 wire rdata_open_4;
 wire rdata_open_3;
 wire rdata_open_2;
 wire rdata_open_1;

 // Chain 0
 SDFHx1_ASAP7_75t_R u_pick_a_q (.CLK(clk),
    .QN(pick_a_qn),
    .D(pick_a_d),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R u_pick_b_q (.CLK(clk),
    .QN(pick_b_qn),
    .D(pick_b_d),
    .SE(scan_en),
    .SI(pick_a_qn));
 SDFHx1_ASAP7_75t_R u_enable_q (.CLK(clk),
    .QN(enable_qn),
    .D(enable_d),
    .SE(scan_en),
    .SI(pick_b_qn));
 SDFHx1_ASAP7_75t_R u_hold_q_0_ (.CLK(gated_clk),
    .QN(hold_qn_0),
    .D(hold_d_0),
    .SE(scan_en),
    .SI(enable_qn));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(test_mode),
    .B(hold_qn_0),
    .Y(scan_out[0]));

 // Chain 1
 SDFHx1_ASAP7_75t_R u_read_q (.CLK(clk),
    .QN(read_qn),
    .D(read_d),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R chain_inverter_1 (.A(read_qn),
    .Y(hold_si_1));
 SDFHx1_ASAP7_75t_R u_hold_q_1_ (.CLK(gated_clk),
    .QN(hold_qn_1),
    .D(hold_d_1),
    .SE(scan_en),
    .SI(hold_si_1));
 SDFHx1_ASAP7_75t_R u_held_q (.CLK(clk),
    .QN(held_qn),
    .D(held_d),
    .SE(scan_en),
    .SI(hold_qn_1));
 SDFHx1_ASAP7_75t_R u_keep_q (.CLK(clk),
    .QN(keep_qn),
    .D(keep_d),
    .SE(scan_en),
    .SI(held_qn));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(test_mode),
    .B(keep_qn),
    .Y(scan_out[1]));

 // Chain 2
 SDFHx1_ASAP7_75t_R u_first_q (.CLK(clk),
    .QN(first_qn),
    .D(din[2]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R u_stay_q (.CLK(clk),
    .QN(stay_qn),
    .D(stay_q),
    .SE(scan_en),
    .SI(first_qn));
 SDFHx1_ASAP7_75t_R u_tail_q (.CLK(clk),
    .QN(tail_qn),
    .D(stay_q),
    .SE(scan_en),
    .SI(stay_qn));
 AND2x2_ASAP7_75t_R scan_out_gate_2 (.A(test_mode),
    .B(tail_qn),
    .Y(scan_out[2]));

 // Clock gate of the hold register
 ICGx2_ASAP7_75t_L clock_gate (.CLK(clk),
    .ENA(enable_qn),
    .SE(scan_en),
    .GCLK(gated_clk));

 // Synchronous reset
 BUFx2_ASAP7_75t_R reset_buffer (.A(rst_n),
    .Y(reset_n_buf));
 AND2x2_ASAP7_75t_R reset_and_a (.A(select),
    .B(reset_n_buf),
    .Y(pick_a_d));
 AND2x2_ASAP7_75t_R reset_and_b (.A(held_qn),
    .B(reset_n_buf),
    .Y(pick_b_d));
 AND2x2_ASAP7_75t_R reset_and_enable (.A(din[2]),
    .B(reset_n_buf),
    .Y(enable_d));
 AND2x2_ASAP7_75t_R reset_and_hold_0 (.A(din[1]),
    .B(reset_n_buf),
    .Y(hold_d_0));

 // Flop that keeps its own value until a reset
 INVx1_ASAP7_75t_R keep_inverter (.A(keep_qn),
    .Y(keep_q));
 AND2x2_ASAP7_75t_R reset_and_keep (.A(keep_q),
    .B(reset_n_buf),
    .Y(keep_d));

 // Flop without a reset that keeps its own value, second in chain 2
 INVx1_ASAP7_75t_R stay_inverter (.A(stay_qn),
    .Y(stay_q));

 // Select with a consensus term
 // The b&c term is the consensus of a&b and ~a&c, so it never changes select.
 INVx1_ASAP7_75t_R select_inverter (.A(pick_a_qn),
    .Y(pick_a_n));
 AND2x2_ASAP7_75t_R select_and_ab (.A(pick_a_qn),
    .B(pick_b_qn),
    .Y(term_ab));
 AND2x2_ASAP7_75t_R select_and_ac (.A(pick_a_n),
    .B(din[0]),
    .Y(term_ac));
 AND2x2_ASAP7_75t_R select_and_bc (.A(pick_b_qn),
    .B(din[0]),
    .Y(term_bc));
 OR3x1_ASAP7_75t_R select_or (.A(term_ab),
    .B(term_ac),
    .C(term_bc),
    .Y(select));
 BUFx2_ASAP7_75t_R dout_buffer_0 (.A(select),
    .Y(dout[0]));

 // Hold register data
 XOR2xp5_ASAP7_75t_R hold_xor_1 (.A(read_qn),
    .B(hold_qn_0),
    .Y(hold_d_1));

 // Held flop behind the TAP reset
 AND2x2_ASAP7_75t_R trst_and (.A(din[3]),
    .B(trst_n),
    .Y(trst_gate));
 OR2x2_ASAP7_75t_R held_or (.A(trst_gate),
    .B(hold_qn_1),
    .Y(held_d));

 // Output behind a tie cell
 TIEHIx1_ASAP7_75t_R tie_high (.H(tie_one));
 NAND2xp5_ASAP7_75t_R dout_nand_1 (.A(held_qn),
    .B(tie_one),
    .Y(dout[1]));

 // Staging macro
 // Only the write enable and read data bit 0 are connected. Every other
 // data, address and mask pin is left open.
 NOR2xp33_ASAP7_75t_R write_nor (.A(enable_qn),
    .B(hold_qn_0),
    .Y(write_enable));
 fakeregfile_128x64 u_macro (.rclk(clk),
    .wclk(clk),
    .wen_in(write_enable),
    .rdata_out({rdata_open_63,
    rdata_open_62,
    rdata_open_61,
    rdata_open_60,
    rdata_open_59,
    rdata_open_58,
    rdata_open_57,
    rdata_open_56,
    rdata_open_55,
    rdata_open_54,
    rdata_open_53,
    rdata_open_52,
    rdata_open_51,
    rdata_open_50,
    rdata_open_49,
    rdata_open_48,
    rdata_open_47,
    rdata_open_46,
    rdata_open_45,
    rdata_open_44,
    rdata_open_43,
    rdata_open_42,
    rdata_open_41,
    rdata_open_40,
    rdata_open_39,
    rdata_open_38,
    rdata_open_37,
    rdata_open_36,
    rdata_open_35,
    rdata_open_34,
    rdata_open_33,
    rdata_open_32,
    rdata_open_31,
    rdata_open_30,
    rdata_open_29,
    rdata_open_28,
    rdata_open_27,
    rdata_open_26,
    rdata_open_25,
    rdata_open_24,
    rdata_open_23,
    rdata_open_22,
    rdata_open_21,
    rdata_open_20,
    rdata_open_19,
    rdata_open_18,
    rdata_open_17,
    rdata_open_16,
    rdata_open_15,
    rdata_open_14,
    rdata_open_13,
    rdata_open_12,
    rdata_open_11,
    rdata_open_10,
    rdata_open_9,
    rdata_open_8,
    rdata_open_7,
    rdata_open_6,
    rdata_open_5,
    rdata_open_4,
    rdata_open_3,
    rdata_open_2,
    rdata_open_1,
    read_data_0}));
 INVx1_ASAP7_75t_R read_inverter (.A(read_data_0),
    .Y(read_d));

 // Gate left without a load
 AND2x2_ASAP7_75t_R orphan_and (.A(din[1]),
    .B(pick_a_qn));

 // Spare group
 TIELOx1_ASAP7_75t_L spare_g01_tie_1 (.L(spare_g01_low_1));
 NAND2xp5_ASAP7_75t_L spare_g01_nand2_1 (.A(spare_g01_low_1),
    .B(spare_g01_low_1));
endmodule
