module htf_config_core
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic commit_request,
  output logic commit_acknowledge,
  input  logic [STEP_WIDTH-1:0] committed_step,
  input  logic [GAIN_ORDINALS*2*GAIN_WIDTH-1:0] committed_gains,
  input  logic [CONFIG_TAG_WIDTH-1:0] committed_tag,

  output logic cfg_loaded,
  output logic [STEP_WIDTH-1:0] cfg_step,
  output logic [GAIN_ORDINALS*2*GAIN_WIDTH-1:0] cfg_gains,
  output logic [CONFIG_TAG_WIDTH-1:0] cfg_tag,

  input  logic counter_request,
  input  logic [2:0] counter_select,
  output logic counter_acknowledge,
  output logic [31:0] counter_value,

  input  logic track_valid,
  input  logic track_ready,
  input  logic [63:0] track_data,
  input  logic track_last
);

  // requests from the fabric side
  logic commit_request_sync;
  logic counter_request_sync;

  htf_sync u_commit_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(commit_request),
    .q(commit_request_sync)
  );

  htf_sync u_counter_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(counter_request),
    .q(counter_request_sync)
  );

  // configuration load
  logic load;
  logic load_clk;

  assign load = commit_request_sync && !commit_acknowledge;

  htf_clock_gate u_load_clock_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    cfg_step <= committed_step;
    cfg_gains <= committed_gains;
    cfg_tag <= committed_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_acknowledge <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      commit_acknowledge <= commit_request_sync;
      if (load) cfg_loaded <= 1'b1;
    end
  end

  // track link tap, registered to keep the port paths short
  logic tap_track;
  logic tap_trailer;
  logic [8:0] tap_stubs_dropped;
  logic [11:0] tap_tile_drops;
  logic [9:0] tap_store_drops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_track <= 1'b0;
      tap_trailer <= 1'b0;
    end else begin
      tap_track <= track_valid && track_ready && !track_last;
      tap_trailer <= track_valid && track_ready && track_last;
    end
  end

  // the trailer fields count only behind tap_trailer
  logic tap_clk;

  htf_clock_gate u_tap_gate (
    .clk(clk),
    .enable(track_valid),
    .test_enable(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_stubs_dropped <= track_data[17:9];
    tap_tile_drops <= track_data[29:18];
    tap_store_drops <= track_data[39:30];
  end

  // counters
  logic [31:0] events;
  logic [31:0] stubs_dropped;
  logic [31:0] tile_drops;
  logic [31:0] store_drops;
  logic [31:0] tracks;
  logic trailer_count_clk;
  logic track_count_clk;

  htf_clock_gate u_trailer_count_gate (
    .clk(clk),
    .enable(tap_trailer || !rst_n),
    .test_enable(scan_en),
    .gated_clk(trailer_count_clk)
  );

  always_ff @(posedge trailer_count_clk) begin
    if (!rst_n) begin
      events <= '0;
      stubs_dropped <= '0;
      tile_drops <= '0;
      store_drops <= '0;
    end else begin
      events <= events + 32'd1;
      stubs_dropped <= stubs_dropped + 32'(tap_stubs_dropped);
      tile_drops <= tile_drops + 32'(tap_tile_drops);
      store_drops <= store_drops + 32'(tap_store_drops);
    end
  end

  htf_clock_gate u_track_count_gate (
    .clk(clk),
    .enable(tap_track || !rst_n),
    .test_enable(scan_en),
    .gated_clk(track_count_clk)
  );

  always_ff @(posedge track_count_clk) begin
    if (!rst_n) tracks <= '0;
    else tracks <= tracks + 32'd1;
  end

  // counter snapshot, held for the fabric side until the next request
  logic snapshot;

  assign snapshot = counter_request_sync && !counter_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) counter_acknowledge <= 1'b0;
    else counter_acknowledge <= counter_request_sync;
  end

  logic snapshot_clk;

  htf_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    case (counter_select)
      3'd0: counter_value <= events;
      3'd1: counter_value <= stubs_dropped;
      3'd2: counter_value <= tile_drops;
      3'd3: counter_value <= store_drops;
      default: counter_value <= tracks;
    endcase
  end

endmodule
