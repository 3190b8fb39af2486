module maracas (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2x1_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx4_ASAP7_75t_R u3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u4 (.CLK(clk), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
endmodule
