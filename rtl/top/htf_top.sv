module htf_top
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ahb_hclk,
  input  logic ahb_hresetn,

  input  logic stub_valid,
  output logic stub_ready,
  input  logic [63:0] stub_data,
  input  logic stub_last,

  output logic track_valid,
  input  logic track_ready,
  output logic [63:0] track_data,
  output logic track_last,

  input  logic ahb_hsel,
  input  logic [AHB_ADDR_WIDTH-1:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int GAINS_WIDTH = GAIN_ORDINALS * 2 * GAIN_WIDTH;
  localparam int TILE_CHAINS = TILES * TILE_SCAN_CHAINS;

  // resets
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_reset_seen_n;

  htf_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_port_n(rst_n),
    .rst_n(core_rst_n)
  );

  htf_reset_sync u_fabric_reset_sync (
    .clk(ahb_hclk),
    .rst_port_n(ahb_hresetn),
    .rst_n(fabric_rst_n)
  );

  htf_reset_sync u_core_reset_fabric_sync (
    .clk(ahb_hclk),
    .rst_port_n(rst_n),
    .rst_n(core_reset_seen_n)
  );

  // configuration
  logic cfg_loaded;
  logic [STEP_WIDTH-1:0] cfg_step;
  logic [GAINS_WIDTH-1:0] cfg_gains;
  logic [CONFIG_TAG_WIDTH-1:0] cfg_tag;

  htf_config u_config (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ahb_hclk(ahb_hclk),
    .fabric_rst_n(fabric_rst_n),
    .core_reset_seen_n(core_reset_seen_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .cfg_loaded(cfg_loaded),
    .cfg_step(cfg_step),
    .cfg_gains(cfg_gains),
    .cfg_tag(cfg_tag),
    .track_valid(track_valid),
    .track_ready(track_ready),
    .track_data(track_data),
    .track_last(track_last)
  );

  // feeder
  logic feed_valid;
  logic [1:0] feed_cmd;
  logic [INDEX_WIDTH-1:0] feed_index;
  logic [PHI_WIDTH-1:0] feed_phi;
  logic [R_WIDTH-1:0] feed_r;
  logic [LAYER_WIDTH-1:0] feed_layer;
  logic [RTERM_WIDTH-1:0] feed_rterm;

  logic event_valid;
  logic [7:0] event_number;
  logic [8:0] event_kept;
  logic [8:0] event_dropped;
  logic event_aborted;
  logic [CONFIG_TAG_WIDTH-1:0] event_tag;
  logic [STEP_WIDTH-1:0] event_step;
  logic [GAINS_WIDTH-1:0] event_gains;
  logic half_free;
  logic trailers_done;

  htf_feeder u_feeder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stub_valid(stub_valid),
    .stub_ready(stub_ready),
    .stub_data(stub_data),
    .stub_last(stub_last),
    .cfg_loaded(cfg_loaded),
    .cfg_step(cfg_step),
    .cfg_gains(cfg_gains),
    .cfg_tag(cfg_tag),
    .spine_valid(feed_valid),
    .spine_cmd(feed_cmd),
    .spine_index(feed_index),
    .spine_phi(feed_phi),
    .spine_r(feed_r),
    .spine_layer(feed_layer),
    .spine_rterm(feed_rterm),
    .event_valid(event_valid),
    .event_number(event_number),
    .event_kept(event_kept),
    .event_dropped(event_dropped),
    .event_aborted(event_aborted),
    .event_tag(event_tag),
    .event_step(event_step),
    .event_gains(event_gains),
    .half_free(half_free),
    .trailers_done(trailers_done)
  );

  // spine, cycle 2 at the west end of the centre channel
  logic west_reset_n;
  logic west_valid;
  logic [1:0] west_cmd;
  logic [INDEX_WIDTH-1:0] west_index;
  logic [PHI_WIDTH-1:0] west_phi;
  logic [R_WIDTH-1:0] west_r;
  logic [LAYER_WIDTH-1:0] west_layer;
  logic [RTERM_WIDTH-1:0] west_rterm;

  htf_spine u_spine_west (
    .clk(clk),
    .reset_in_n(core_rst_n),
    .valid_in(feed_valid),
    .cmd_in(feed_cmd),
    .index_in(feed_index),
    .phi_in(feed_phi),
    .r_in(feed_r),
    .layer_in(feed_layer),
    .rterm_in(feed_rterm),
    .reset_out_n(west_reset_n),
    .valid_out(west_valid),
    .cmd_out(west_cmd),
    .index_out(west_index),
    .phi_out(west_phi),
    .r_out(west_r),
    .layer_out(west_layer),
    .rterm_out(west_rterm)
  );

  // spine, cycle 3 in the centre channel, one stage for each pair of array columns
  logic [1:0] centre_reset_n;
  logic [1:0] centre_valid;
  logic [1:0][1:0] centre_cmd;
  logic [1:0][INDEX_WIDTH-1:0] centre_index;
  logic [1:0][PHI_WIDTH-1:0] centre_phi;
  logic [1:0][R_WIDTH-1:0] centre_r;
  logic [1:0][LAYER_WIDTH-1:0] centre_layer;
  logic [1:0][RTERM_WIDTH-1:0] centre_rterm;

  for (genvar s = 0; s < 2; s++) begin : g_spine_centre
    htf_spine u_spine (
      .clk(clk),
      .reset_in_n(west_reset_n),
      .valid_in(west_valid),
      .cmd_in(west_cmd),
      .index_in(west_index),
      .phi_in(west_phi),
      .r_in(west_r),
      .layer_in(west_layer),
      .rterm_in(west_rterm),
      .reset_out_n(centre_reset_n[s]),
      .valid_out(centre_valid[s]),
      .cmd_out(centre_cmd[s]),
      .index_out(centre_index[s]),
      .phi_out(centre_phi[s]),
      .r_out(centre_r[s]),
      .layer_out(centre_layer[s]),
      .rterm_out(centre_rterm[s])
    );
  end

  // tiles
  logic [TILES-1:0] hit_valid;
  logic [TILES-1:0] hit_last;
  logic [TILES-1:0][HIT_WIDTH-1:0] hit_data;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int SIDE = t / (TILES / 2);

    htf_tile u_tile (
      .clk(clk),
      .rst_n(centre_reset_n[SIDE]),
      .spine_valid(centre_valid[SIDE]),
      .spine_cmd(centre_cmd[SIDE]),
      .spine_index(centre_index[SIDE]),
      .spine_phi(centre_phi[SIDE]),
      .spine_r(centre_r[SIDE]),
      .spine_layer(centre_layer[SIDE]),
      .spine_rterm(centre_rterm[SIDE]),
      .strap_first_column(FIRST_COLUMN_WIDTH'(COLUMNS_PER_TILE * t)),
      .hit_valid(hit_valid[t]),
      .hit_last(hit_last[t]),
      .hit_data(hit_data[t]),
      .scan_en(scan_en),
      .scan_in(scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out(scan_out[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS])
    );
  end

  // hit data clocks
  // The gates stand outside the pipes, because the floorplan fixes every
  // cell of a pipe in its box and the clock tree step then moves each gate
  // to the middle of its registers.
  logic [TILES-1:0] channel_valid;
  logic [TILES-1:0] channel_last;
  logic [TILES-1:0][HIT_WIDTH-1:0] channel_data;
  logic [TILES-1:0] channel_clk;
  logic [TILES-1:0] entry_clk;

  for (genvar t = 0; t < TILES; t++) begin : g_channel_gate
    localparam int ARRAY_COLUMN = t / 2;

    if (ARRAY_COLUMN == 1 || ARRAY_COLUMN == 2) begin : g_stage
      htf_clock_gate u_gate (
        .clk(clk),
        .enable(hit_valid[t]),
        .test_enable(scan_en),
        .gated_clk(channel_clk[t])
      );
    end else begin : g_direct
      assign channel_clk[t] = 1'b0;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_entry_gate
    htf_clock_gate u_gate (
      .clk(clk),
      .enable(channel_valid[t]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[t])
    );
  end

  // hit buses of the inner tiles cross a vertical channel before their side region

  for (genvar t = 0; t < TILES; t++) begin : g_hit_channel
    localparam int ARRAY_COLUMN = t / 2;

    if (ARRAY_COLUMN == 1 || ARRAY_COLUMN == 2) begin : g_stage
      htf_hit_pipe u_hit_pipe (
        .clk(clk),
        .data_clk(channel_clk[t]),
        .rst_n(core_rst_n),
        .valid_in(hit_valid[t]),
        .last_in(hit_last[t]),
        .data_in(hit_data[t]),
        .valid_out(channel_valid[t]),
        .last_out(channel_last[t]),
        .data_out(channel_data[t])
      );
    end else begin : g_direct
      assign channel_valid[t] = hit_valid[t];
      assign channel_last[t] = hit_last[t];
      assign channel_data[t] = hit_data[t];
    end
  end

  logic [TILES-1:0] tile_hit_valid;
  logic [TILES-1:0] tile_hit_last;
  logic [TILES-1:0][HIT_WIDTH-1:0] tile_hit_data;

  for (genvar t = 0; t < TILES; t++) begin : g_hit_entry
    htf_hit_pipe u_hit_pipe (
      .clk(clk),
      .data_clk(entry_clk[t]),
      .rst_n(core_rst_n),
      .valid_in(channel_valid[t]),
      .last_in(channel_last[t]),
      .data_in(channel_data[t]),
      .valid_out(tile_hit_valid[t]),
      .last_out(tile_hit_last[t]),
      .data_out(tile_hit_data[t])
    );
  end

  // hit stores to track link
  htf_back u_back (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tile_hit_valid(tile_hit_valid),
    .tile_hit_last(tile_hit_last),
    .tile_hit_data(tile_hit_data),
    .event_valid(event_valid),
    .event_number(event_number),
    .event_kept(event_kept),
    .event_dropped(event_dropped),
    .event_aborted(event_aborted),
    .event_tag(event_tag),
    .event_step(event_step),
    .event_gains(event_gains),
    .half_free(half_free),
    .trailers_done(trailers_done),
    .track_valid(track_valid),
    .track_ready(track_ready),
    .track_data(track_data),
    .track_last(track_last)
  );

  // the top's own chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:TILE_CHAINS] = '0;

endmodule
