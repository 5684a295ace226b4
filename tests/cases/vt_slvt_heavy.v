module vt_slvt_heavy (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 TAPCELL_ASAP7_75t_L tap_0 ();
 TAPCELL_ASAP7_75t_L tap_1 ();
 NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_SL u_and (.A(n3), .B(a), .Y(n4));
 OR2x2_ASAP7_75t_SL u_or (.A(n4), .B(b), .Y(n5));
 DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n5), .QN(y));
endmodule
