module htf_event_control
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic event_valid,
  input  logic [7:0] event_number,
  input  logic [8:0] event_kept,
  input  logic [8:0] event_dropped,
  input  logic event_aborted,
  input  logic [CONFIG_TAG_WIDTH-1:0] event_tag,
  input  logic [STEP_WIDTH-1:0] event_step,
  input  logic [GAIN_ORDINALS*2*GAIN_WIDTH-1:0] event_gains,

  input  logic [TILES-1:0][1:0] store_closed,
  input  logic [TILES-1:0][TILE_DROP_WIDTH-1:0] store_tile_drops,
  input  logic [TILES-1:0][STORE_DROP_WIDTH-1:0] store_drops,
  input  logic [TILES-1:0] lane_done,
  input  logic chain_busy,

  output logic half_free,
  output logic trailers_done,

  output logic go,
  output logic lane_half,
  output logic release_half,
  output logic [STEP_WIDTH-1:0] lane_step,
  output logic [GAIN_ORDINALS*2*GAIN_WIDTH-1:0] lane_gains,
  output logic [7:0] lane_number,

  output logic trailer_write,
  output logic [8:0] trailer_kept,
  output logic [8:0] trailer_dropped,
  output logic [TILE_DROP_WIDTH-1:0] trailer_tile_drops,
  output logic [STORE_DROP_WIDTH-1:0] trailer_store_drops,
  output logic [7:0] trailer_number,
  output logic trailer_aborted,
  output logic trailer_half,
  output logic [CONFIG_TAG_WIDTH-1:0] trailer_tag
);

  localparam int DESCRIPTOR_WIDTH = 8 + 9 + 9 + 1 + CONFIG_TAG_WIDTH + STEP_WIDTH + GAIN_ORDINALS * 2 * GAIN_WIDTH;

  // descriptor banks, one per half
  logic next_half;
  logic descriptor_half;
  logic [1:0] busy;
  logic [1:0] busy_next;
  // packed, since each bank is written on its own gated clock
  logic [1:0][DESCRIPTOR_WIDTH-1:0] bank;

  for (genvar h = 0; h < 2; h++) begin : g_bank
    logic bank_clk;

    htf_clock_gate u_gate (
      .clk(clk),
      .enable(event_valid && next_half == h),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank[h] <= {event_number, event_kept, event_dropped, event_aborted, event_tag, event_step, event_gains};
    end
  end

  // The lanes' descriptor is registered, since a bank changes only while its
  // half is free. It follows bank[lane_half] one cycle late, and that value
  // moves only after a bank write, a half switch or the reset, so the
  // register loads in the cycle after each of them.
  logic descriptor_load;
  logic descriptor_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) descriptor_load <= 1'b1;
    else descriptor_load <= event_valid || release_half;
  end

  htf_clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(descriptor_load),
    .test_enable(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    {lane_number, trailer_kept, trailer_dropped, trailer_aborted, trailer_tag, lane_step, lane_gains} <=
        bank[lane_half];
  end
  assign trailer_number = lane_number;
  assign trailer_half = lane_half;

  // tile trailers of the newest event
  logic descriptor_closed;

  always_comb begin
    descriptor_closed = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      descriptor_closed &= store_closed[t][descriptor_half];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_half <= 1'b0;
      descriptor_half <= 1'b0;
      trailers_done <= 1'b1;
    end else if (event_valid) begin
      next_half <= !next_half;
      descriptor_half <= next_half;
      trailers_done <= 1'b0;
    end else if (descriptor_closed) begin
      trailers_done <= 1'b1;
    end
  end

  // drop sums for the lanes' event
  logic lane_closed;
  logic [2:0] closed_delay;
  logic [3:0][TILE_DROP_WIDTH:0] tile_pairs;
  logic [3:0][STORE_DROP_WIDTH:0] store_pairs;
  logic [1:0][TILE_DROP_WIDTH+1:0] tile_quads;
  logic [1:0][STORE_DROP_WIDTH+1:0] store_quads;
  logic [TILE_DROP_WIDTH+2:0] tile_total;
  logic [STORE_DROP_WIDTH+2:0] store_total;

  always_comb begin
    lane_closed = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      lane_closed &= store_closed[t][lane_half];
    end
  end

  assign tile_total = tile_quads[0] + tile_quads[1];
  assign store_total = store_quads[0] + store_quads[1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      tile_pairs[i] <= store_tile_drops[2*i] + store_tile_drops[2*i+1];
      store_pairs[i] <= store_drops[2*i] + store_drops[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      tile_quads[i] <= tile_pairs[2*i] + tile_pairs[2*i+1];
      store_quads[i] <= store_pairs[2*i] + store_pairs[2*i+1];
    end
    trailer_tile_drops <= |tile_total[TILE_DROP_WIDTH +: 3] ? '1 : tile_total[TILE_DROP_WIDTH-1:0];
    trailer_store_drops <= |store_total[STORE_DROP_WIDTH +: 3] ? '1 : store_total[STORE_DROP_WIDTH-1:0];
  end

  // the sums settle three cycles after the last tile trailer of the half
  always_ff @(posedge clk) begin
    if (!rst_n || release_half) closed_delay <= '0;
    else closed_delay <= {closed_delay[1:0], lane_closed};
  end

  // event barrier
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    TRAILER
  } state_t;

  state_t state;
  logic all_done;
  logic chain_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_done <= 1'b0;
      chain_empty <= 1'b1;
    end else begin
      all_done <= &lane_done;
      chain_empty <= !chain_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lane_half <= 1'b0;
      busy <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (busy[lane_half]) state <= RUN;
        end

        RUN: begin
          if (all_done && chain_empty && closed_delay[2]) state <= TRAILER;
        end

        TRAILER: begin
          lane_half <= !lane_half;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      busy <= busy_next;
    end
  end

  // half_free is registered from the next state of the halves
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (event_valid && next_half == h) busy_next[h] = 1'b1;
      else if (state == TRAILER && lane_half == h) busy_next[h] = 1'b0;
      else busy_next[h] = busy[h];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) half_free <= 1'b1;
    else half_free <= !busy_next[event_valid ? !next_half : next_half];
  end

  assign go = state == RUN;
  assign release_half = state == TRAILER;
  assign trailer_write = state == TRAILER;

endmodule
