bind htf_clock_gate htf_clock_rise_bounds u_rise_bounds (
  .clk(clk),
  .clock(gated_clk)
);

bind htf_sram_hit htf_clock_rise_bounds u_write_rise_bounds (
  .clk(clk),
  .clock(u_macro.wclk)
);

bind htf_sram_hit htf_clock_rise_bounds u_read_rise_bounds (
  .clk(clk),
  .clock(u_macro.rclk)
);

bind htf_sram_track htf_clock_rise_bounds u_write_rise_bounds (
  .clk(clk),
  .clock(u_macro.wclk)
);

bind htf_sram_track htf_clock_rise_bounds u_read_rise_bounds (
  .clk(clk),
  .clock(u_macro.rclk)
);

bind htf_sram_stub htf_clock_rise_bounds u_rise_bounds (
  .clk(clk),
  .clock(u_macro.clk)
);

bind htf_tile_column htf_select_gate_bounds u_select_gate_bounds (
  .clk(clk),
  .rst_n(rst_n),
  .update_next(update_next),
  .select_clk(u_select_gate.gated_clk)
);

bind htf_record_bus htf_record_gate_bounds u_record_gate_bounds (
  .lane_valid(lane_valid),
  .record_clk(record_clk)
);
