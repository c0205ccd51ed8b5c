module htf_top (clk, a, y);
  input clk;
  input a;
  output y;
  wire victim;
  wire neighbour;

  DFFHQNx1_ASAP7_75t_R \u_spine_west.index_out[7]$_DFF_P_  (.CLK(clk),
    .D(a),
    .QN(victim));
  INVx1_ASAP7_75t_R u_receiver (.A(victim),
    .Y(y));
  BUFx2_ASAP7_75t_R u_neighbour (.A(a),
    .Y(neighbour));
endmodule
