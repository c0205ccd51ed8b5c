// the drop bound at 256, which the workload exceeds with 277 drops in one half
bind htf_hit_store htf_store_bounds #(.DROPS_MOST(256)) u_store_bounds (
  .clk(clk),
  .rst_n(rst_n),
  .in_valid(in_valid),
  .in_last(in_last),
  .write_half(write_half),
  .read_half(read_half),
  .release_half(release_half),
  .store_drops(store_drops)
);
