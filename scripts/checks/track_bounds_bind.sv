bind htf_track_out htf_track_rate_bounds u_track_rate_bounds (
  .clk(clk),
  .rst_n(rst_n),
  .track_ready(track_ready),
  .track_valid(track_valid),
  .buffer_words(occupied)
);
