module htf_tile (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  BUFx4_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n3), .QN(y));
  INVx1_ASAP7_75t_L g4 (.A(n3), .Y(z));
endmodule
