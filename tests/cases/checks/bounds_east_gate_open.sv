module htf_back
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [TILES-1:0] tile_hit_valid,
  input  logic [TILES-1:0] tile_hit_last,
  input  logic [TILES-1:0][HIT_WIDTH-1:0] tile_hit_data,

  input  logic event_valid,
  input  logic [7:0] event_number,
  input  logic [8:0] event_kept,
  input  logic [8:0] event_dropped,
  input  logic event_aborted,
  input  logic [CONFIG_TAG_WIDTH-1:0] event_tag,
  input  logic [STEP_WIDTH-1:0] event_step,
  input  logic [GAIN_ORDINALS*2*GAIN_WIDTH-1:0] event_gains,

  output logic half_free,
  output logic trailers_done,

  output logic track_valid,
  input  logic track_ready,
  output logic [63:0] track_data,
  output logic track_last
);

  localparam int RECORD_WIDTH = 59;
  localparam int CELL_WIDTH = BIN_WIDTH + COLUMN_WIDTH;

  logic go;
  logic lane_half;
  logic release_half;
  logic reserve_ok;

  logic [TILES-1:0][1:0] store_closed;
  logic [TILES-1:0][TILE_DROP_WIDTH-1:0] store_tile_drops;
  logic [TILES-1:0][STORE_DROP_WIDTH-1:0] store_drops;
  logic [TILES-1:0] lane_done;
  logic [TILES-1:0] record_valid;
  logic [TILES-1:0][RECORD_WIDTH-1:0] record;

  // hit stores and lanes
  for (genvar n = 0; n < TILES; n++) begin : g_lane
    logic [3:0] table_index;
    logic [STORE_CANDIDATES-1:0] table_valid;
    logic [CELL_WIDTH-1:0] table_cell;
    logic [6:0] table_count;
    logic [5:0] table_last;
    logic read_enable;
    logic [5:0] read_addr;
    logic [63:0] read_data;

    htf_hit_store u_store (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .hit_valid(tile_hit_valid[n]),
      .hit_last(tile_hit_last[n]),
      .hit_data(tile_hit_data[n]),
      .read_half(lane_half),
      .release_half(release_half),
      .closed(store_closed[n]),
      .read_tile_drops(store_tile_drops[n]),
      .read_store_drops(store_drops[n]),
      .table_index(table_index),
      .table_valid(table_valid),
      .table_cell(table_cell),
      .table_count(table_count),
      .table_last(table_last),
      .read_enable(read_enable),
      .read_addr(read_addr),
      .read_data(read_data)
    );

    htf_lane #(
      .LANE(n)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .go(go),
      .half(lane_half),
      .closed(store_closed[n][lane_half]),
      .reserve_ok(reserve_ok),
      .table_index(table_index),
      .table_valid(table_valid),
      .table_cell(table_cell),
      .table_count(table_count),
      .table_last(table_last),
      .read_enable(read_enable),
      .read_addr(read_addr),
      .read_data(read_data),
      .record_valid(record_valid[n]),
      .record(record[n]),
      .done(lane_done[n])
    );
  end

  // record buses to the refit
  logic west_valid;
  logic east_valid;
  logic [RECORD_WIDTH-1:0] west_record;
  logic [RECORD_WIDTH-1:0] east_record;
  logic west_clk;
  logic east_clk;

  // The refit reads a record only with its valid bit, and an idle refit
  // slot passes no fit state on to a later record, so a bus holds its last
  // record while no lane sends. The gates stand outside the buses, because
  // the floorplan fixes every cell of the west bus in its box and the clock
  // tree step then moves each gate to the middle of its registers.
  htf_clock_gate u_west_gate (
    .clk(clk),
    .enable(|record_valid[3:0]),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  htf_clock_gate u_east_gate (
    .clk(clk),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clk(east_clk)
  );

  htf_record_bus #(
    .WIDTH(RECORD_WIDTH)
  ) u_west_bus (
    .clk(clk),
    .record_clk(west_clk),
    .rst_n(rst_n),
    .lane_valid(record_valid[3:0]),
    .lane_record(record[3:0]),
    .bus_valid(west_valid),
    .bus_record(west_record)
  );

  htf_record_bus #(
    .WIDTH(RECORD_WIDTH)
  ) u_east_bus (
    .clk(clk),
    .record_clk(east_clk),
    .rst_n(rst_n),
    .lane_valid(record_valid[7:4]),
    .lane_record(record[7:4]),
    .bus_valid(east_valid),
    .bus_record(east_record)
  );

  // refit
  logic [STEP_WIDTH-1:0] lane_step;
  logic [GAIN_ORDINALS*2*GAIN_WIDTH-1:0] lane_gains;
  logic [7:0] lane_number;
  logic refit_start;
  logic refit_busy;
  logic result_valid;
  logic signed [FIT_WIDTH-1:0] result_angle;
  logic signed [FIT_WIDTH-1:0] result_curvature;
  logic [2:0] result_lane;
  logic [3:0] result_entry;
  logic result_half;
  logic [6:0] result_count;
  logic [CELL_WIDTH-1:0] result_cell;

  htf_refit u_refit (
    .clk(clk),
    .rst_n(rst_n),
    .west_valid(west_valid),
    .west_record(west_record),
    .east_valid(east_valid),
    .east_record(east_record),
    .step(lane_step),
    .gains(lane_gains),
    .start(refit_start),
    .busy(refit_busy),
    .result_valid(result_valid),
    .result_angle(result_angle),
    .result_curvature(result_curvature),
    .result_lane(result_lane),
    .result_entry(result_entry),
    .result_half(result_half),
    .result_count(result_count),
    .result_cell(result_cell)
  );

  // duplicate removal
  logic complete;
  logic track_write;
  logic [63:0] track_word;

  htf_dup_filter u_dup_filter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_angle(result_angle),
    .result_curvature(result_curvature),
    .result_lane(result_lane),
    .result_entry(result_entry),
    .result_half(result_half),
    .result_count(result_count),
    .result_cell(result_cell),
    .event_number(lane_number),
    .complete(complete),
    .track_write(track_write),
    .track_word(track_word)
  );

  // event flow and trailer
  logic chain_busy;
  logic trailer_write;
  logic [8:0] trailer_kept;
  logic [8:0] trailer_dropped;
  logic [TILE_DROP_WIDTH-1:0] trailer_tile_drops;
  logic [STORE_DROP_WIDTH-1:0] trailer_store_drops;
  logic [7:0] trailer_number;
  logic trailer_aborted;
  logic trailer_half;
  logic [CONFIG_TAG_WIDTH-1:0] trailer_tag;

  assign chain_busy = |record_valid || west_valid || east_valid || refit_busy || complete;

  htf_event_control u_events (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .event_valid(event_valid),
    .event_number(event_number),
    .event_kept(event_kept),
    .event_dropped(event_dropped),
    .event_aborted(event_aborted),
    .event_tag(event_tag),
    .event_step(event_step),
    .event_gains(event_gains),
    .store_closed(store_closed),
    .store_tile_drops(store_tile_drops),
    .store_drops(store_drops),
    .lane_done(lane_done),
    .chain_busy(chain_busy),
    .half_free(half_free),
    .trailers_done(trailers_done),
    .go(go),
    .lane_half(lane_half),
    .release_half(release_half),
    .lane_step(lane_step),
    .lane_gains(lane_gains),
    .lane_number(lane_number),
    .trailer_write(trailer_write),
    .trailer_kept(trailer_kept),
    .trailer_dropped(trailer_dropped),
    .trailer_tile_drops(trailer_tile_drops),
    .trailer_store_drops(trailer_store_drops),
    .trailer_number(trailer_number),
    .trailer_aborted(trailer_aborted),
    .trailer_half(trailer_half),
    .trailer_tag(trailer_tag)
  );

  // track buffer and link
  htf_track_out u_track_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(refit_start),
    .complete(complete),
    .reserve_ok(reserve_ok),
    .track_write(track_write),
    .track_word(track_word),
    .trailer_write(trailer_write),
    .trailer_kept(trailer_kept),
    .trailer_dropped(trailer_dropped),
    .trailer_tile_drops(trailer_tile_drops),
    .trailer_store_drops(trailer_store_drops),
    .trailer_number(trailer_number),
    .trailer_aborted(trailer_aborted),
    .trailer_half(trailer_half),
    .trailer_tag(trailer_tag),
    .track_valid(track_valid),
    .track_ready(track_ready),
    .track_data(track_data),
    .track_last(track_last)
  );

endmodule
