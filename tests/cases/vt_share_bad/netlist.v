// Small partition with half of its cells SLVT

module vt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;

  TAPCELL_ASAP7_75t_L tap_0 ();
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_1 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u_2 (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_SL u_3 (.A(n3), .B(a), .Y(n4));
  INVx1_ASAP7_75t_L u_4 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_L u_5 (.A(n5), .B(b), .Y(n6));
  BUFx2_ASAP7_75t_R u_6 (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_L u_7 (.CLK(clk), .D(n7), .QN(y));
endmodule
