module htf_tile
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic spine_valid,
  input  logic [1:0] spine_cmd,
  input  logic [INDEX_WIDTH-1:0] spine_index,
  input  logic [PHI_WIDTH-1:0] spine_phi,
  input  logic [R_WIDTH-1:0] spine_r,
  input  logic [LAYER_WIDTH-1:0] spine_layer,
  input  logic [RTERM_WIDTH-1:0] spine_rterm,
  input  logic [FIRST_COLUMN_WIDTH-1:0] strap_first_column,
  output logic hit_valid,
  output logic hit_last,
  output logic [HIT_WIDTH-1:0] hit_data,
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int EDGES = COLUMNS_PER_TILE + 1;
  localparam int FIELD_WIDTH = HIT_WIDTH - HIT_INDEX_LSB;
  localparam logic signed [FIRST_COLUMN_WIDTH:0] OFFSET = (FIRST_COLUMN_WIDTH + 1)'(COLUMN_OFFSET);

  // chains are stitched after placement
  assign scan_out = '0;

  // the record fields that travel with a stub, in hit record order
  typedef struct packed {
    logic [PHI_WIDTH-1:0] phi;
    logic [R_WIDTH-1:0] r;
    logic [LAYER_WIDTH-1:0] layer;
    logic [INDEX_WIDTH-1:0] index;
  } stub_fields_t;

  // cycle 4: input register
  logic valid_4;
  logic [1:0] cmd_4;
  stub_fields_t fields_4;
  logic [RTERM_WIDTH-1:0] rterm_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= spine_valid;
    end
  end

  // data registers of the pipeline have no reset because a valid bit guards them
  always_ff @(posedge clk) begin
    cmd_4 <= spine_cmd;
    fields_4 <= '{phi: spine_phi, r: spine_r, layer: spine_layer, index: spine_index};
    rterm_4 <= spine_rterm;
  end

  // cycle 5: base and three rterm
  logic valid_5;
  logic [1:0] cmd_5;
  stub_fields_t fields_5;
  logic [RTERM_WIDTH-1:0] rterm_5;
  logic [RTERM_WIDTH+1:0] rterm3_5;
  logic [EDGE_WIDTH-1:0] base_5;
  logic signed [FIRST_COLUMN_WIDTH:0] column_step;

  assign column_step = $signed({1'b0, strap_first_column}) - OFFSET;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    cmd_5 <= cmd_4;
    fields_5 <= fields_4;
    rterm_5 <= rterm_4;
    rterm3_5 <= {1'b0, rterm_4, 1'b0} + (RTERM_WIDTH + 2)'(rterm_4);
    base_5 <= $signed({2'b00, fields_4.phi}) + $signed({1'b0, rterm_4}) * column_step;
  end

  // cycle 6: column edges
  logic valid_6;
  logic [1:0] cmd_6;
  stub_fields_t fields_6;
  logic [EDGE_WIDTH-1:0] edge_6 [EDGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    cmd_6 <= cmd_5;
    fields_6 <= fields_5;
    for (int j = 0; j < EDGES; j++) begin
      edge_6[j] <= base_5 + (j == 3 ? EDGE_WIDTH'(rterm3_5) : EDGE_WIDTH'(j * rterm_5));
    end
  end

  // cycle 7: bins and select enables
  // bins are decoded at their full signed width (Shared Building Blocks,
  // section 3.2.1, MatrixRowDecoder), so a bin outside 0 to 63 selects no cell
  logic clear_6;
  logic pass1_6;
  logic pass2_6;
  logic end_6;
  logic [EDGES-1:0] in_range_6;
  logic [BINS-1:0] match_6 [EDGES];

  assign clear_6 = valid_6 && cmd_6 == CMD_CLEAR;
  assign pass1_6 = valid_6 && cmd_6 == CMD_PASS1;
  assign pass2_6 = valid_6 && cmd_6 == CMD_PASS2;
  assign end_6 = valid_6 && cmd_6 == CMD_END;

  for (genvar j = 0; j < EDGES; j++) begin : g_decode
    assign in_range_6[j] = edge_6[j][EDGE_WIDTH-1:BIN_SHIFT+BIN_WIDTH] == '0;
    for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
      assign match_6[j][bin] = edge_6[j][EDGE_WIDTH-1:BIN_SHIFT] == (EDGE_WIDTH - BIN_SHIFT)'(bin);
    end
  end

  logic end_7;
  stub_fields_t fields_7;
  logic [BIN_WIDTH-1:0] bin_7 [EDGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_7 <= 1'b0;
    end else begin
      end_7 <= end_6;
    end
  end

  always_ff @(posedge clk) begin
    fields_7 <= fields_6;
    for (int j = 0; j < EDGES; j++) begin
      bin_7[j] <= edge_6[j][BIN_SHIFT+:BIN_WIDTH];
    end
  end

  // cycle 8: cell update in the columns, record stage beside them
  logic end_8;
  stub_fields_t fields_8;
  logic [BIN_WIDTH-1:0] bin_8 [EDGES];
  logic [COLUMNS_PER_TILE-1:0] hit_low_8;
  logic [COLUMNS_PER_TILE-1:0] hit_high_8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_8 <= 1'b0;
    end else begin
      end_8 <= end_7;
    end
  end

  always_ff @(posedge clk) begin
    fields_8 <= fields_7;
    bin_8 <= bin_7;
  end

  for (genvar j = 0; j < COLUMNS_PER_TILE; j++) begin : g_column
    logic distinct_6;

    assign distinct_6 = edge_6[j][EDGE_WIDTH-1:BIN_SHIFT] != edge_6[j+1][EDGE_WIDTH-1:BIN_SHIFT];

    htf_tile_column u_column (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .select_next(pass1_6 ? match_6[j] | match_6[j+1] : '0),
      .update_next(clear_6 || (pass1_6 && (in_range_6[j] || in_range_6[j+1]))),
      .record_low_next(pass2_6 && in_range_6[j]),
      .record_high_next(pass2_6 && in_range_6[j+1] && distinct_6),
      .clear_next(clear_6),
      .layer_next(fields_6.layer),
      .bin_low(bin_7[j]),
      .bin_high(bin_7[j+1]),
      .hit_low(hit_low_8[j]),
      .hit_high(hit_high_8[j])
    );
  end

  // cycle 9: column fifos
  logic [COLUMNS_PER_TILE-1:0] fifo_read;
  logic [COLUMNS_PER_TILE-1:0] fifo_nonempty;
  logic [COLUMNS_PER_TILE-1:0][BIN_WIDTH-1:0] head_bin;
  logic [COLUMNS_PER_TILE-1:0][FIELD_WIDTH-1:0] head_fields;
  logic [COLUMNS_PER_TILE-1:0][1:0] fifo_drops;

  for (genvar j = 0; j < COLUMNS_PER_TILE; j++) begin : g_fifo
    htf_tile_fifo u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write_low(hit_low_8[j]),
      .write_high(hit_high_8[j]),
      .bin_low(bin_8[j]),
      .bin_high(bin_8[j+1]),
      .fields(fields_8),
      .read(fifo_read[j]),
      .nonempty(fifo_nonempty[j]),
      .head_bin(head_bin[j]),
      .head_fields(head_fields[j]),
      .drops(fifo_drops[j])
    );
  end

  // output arbiter and trailer
  htf_tile_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .first_column(strap_first_column),
    .end_command(end_8),
    .nonempty(fifo_nonempty),
    .head_bin(head_bin),
    .head_fields(head_fields),
    .drops(fifo_drops),
    .read(fifo_read),
    .hit_valid(hit_valid),
    .hit_last(hit_last),
    .hit_data(hit_data)
  );

endmodule
