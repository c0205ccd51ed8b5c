module htf_tile_arbiter
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [FIRST_COLUMN_WIDTH-1:0] first_column,
  input  logic end_command,
  input  logic [COLUMNS_PER_TILE-1:0] nonempty,
  input  logic [COLUMNS_PER_TILE-1:0][BIN_WIDTH-1:0] head_bin,
  input  logic [COLUMNS_PER_TILE-1:0][HIT_WIDTH-HIT_INDEX_LSB-1:0] head_fields,
  input  logic [COLUMNS_PER_TILE-1:0][1:0] drops,
  output logic [COLUMNS_PER_TILE-1:0] read,
  output logic hit_valid,
  output logic hit_last,
  output logic [HIT_WIDTH-1:0] hit_data
);

  localparam int POINTER_WIDTH = $clog2(COLUMNS_PER_TILE);
  localparam int DROP_SUM_WIDTH = $clog2(2 * COLUMNS_PER_TILE + 1);
  localparam logic [TILE_DROP_WIDTH-1:0] DROP_LIMIT = '1;

  // round robin from the pointer, on the fill state at the start of the cycle
  logic [POINTER_WIDTH-1:0] pointer;
  logic [POINTER_WIDTH-1:0] granted;

  logic [COLUMNS_PER_TILE-1:0] from_pointer;
  logic [POINTER_WIDTH-1:0] first_from_pointer;
  logic [POINTER_WIDTH-1:0] first_overall;

  always_comb begin
    first_from_pointer = '0;
    first_overall = '0;
    for (int column = COLUMNS_PER_TILE - 1; column >= 0; column--) begin
      from_pointer[column] = nonempty[column] && POINTER_WIDTH'(column) >= pointer;
      if (from_pointer[column]) begin
        first_from_pointer = POINTER_WIDTH'(column);
      end
      if (nonempty[column]) begin
        first_overall = POINTER_WIDTH'(column);
      end
    end
  end

  assign granted = |from_pointer ? first_from_pointer : first_overall;

  for (genvar column = 0; column < COLUMNS_PER_TILE; column++) begin : g_read
    assign read[column] = nonempty[column] && granted == POINTER_WIDTH'(column);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (|nonempty) begin
      pointer <= granted == POINTER_WIDTH'(COLUMNS_PER_TILE - 1) ? '0 : granted + 1'b1;
    end
  end

  // drops are summed in one cycle and counted in the next, so the trailer
  // waits one cycle after the end command for the drops of the last stub
  logic [DROP_SUM_WIDTH-1:0] cycle_drops;
  logic [DROP_SUM_WIDTH-1:0] drop_sum;
  logic [TILE_DROP_WIDTH-1:0] drop_count;
  logic [TILE_DROP_WIDTH:0] drop_total;
  logic end_pending;
  logic trailer;

  always_comb begin
    cycle_drops = '0;
    for (int column = 0; column < COLUMNS_PER_TILE; column++) begin
      cycle_drops = cycle_drops + DROP_SUM_WIDTH'(drops[column]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_sum <= '0;
    end else begin
      drop_sum <= cycle_drops;
    end
  end

  assign trailer = end_pending && !(|nonempty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= end_command || (end_pending && !trailer);
    end
  end

  assign drop_total = {1'b0, drop_count} + (TILE_DROP_WIDTH + 1)'(drop_sum);

  // drops of the cycle before a trailer count in the next event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (trailer) begin
      drop_count <= TILE_DROP_WIDTH'(drop_sum);
    end else begin
      drop_count <= drop_total[TILE_DROP_WIDTH] ? DROP_LIMIT : drop_total[TILE_DROP_WIDTH-1:0];
    end
  end

  // output register
  logic [COLUMN_WIDTH-1:0] column_number;

  assign column_number = first_column + COLUMN_WIDTH'(granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_last <= 1'b0;
      hit_data <= '0;
    end else begin
      hit_valid <= trailer || |nonempty;
      hit_last <= trailer;
      if (trailer) begin
        hit_data <= HIT_WIDTH'(drop_count);
      end else if (|nonempty) begin
        hit_data <= {head_fields[granted], column_number, head_bin[granted]};
      end
    end
  end

endmodule
