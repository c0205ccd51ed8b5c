// the edge step at 1,000, under the 1,022 that the bins test reaches
bind htf_tile htf_edge_bounds #(.STEP_MOST(1000)) u_edge_bounds (
  .clk(clk),
  .rst_n(rst_n),
  .pass1(pass1_6),
  .edge_3(edge_6[3]),
  .edge_4(edge_6[4])
);
