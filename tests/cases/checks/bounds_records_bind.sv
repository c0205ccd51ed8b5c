// the store-half bound at 300 records, under the 318 that the workload reaches
bind htf_hit_store htf_store_bounds #(.RECORDS_MOST(300)) u_store_bounds (
  .clk(clk),
  .rst_n(rst_n),
  .in_valid(in_valid),
  .in_last(in_last),
  .write_half(write_half),
  .read_half(read_half),
  .release_half(release_half),
  .store_drops(store_drops)
);
