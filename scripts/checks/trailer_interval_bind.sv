bind htf_top htf_trailer_interval u_trailer_interval (
  .clk(clk),
  .rst_n(rst_n),
  .stub_valid(stub_valid),
  .track_valid(track_valid),
  .track_ready(track_ready),
  .track_last(track_last)
);
