module htf_tile_column
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [BINS-1:0] select_next,
  input  logic update_next,
  input  logic record_low_next,
  input  logic record_high_next,
  input  logic clear_next,
  input  logic [LAYER_WIDTH-1:0] layer_next,
  input  logic [BIN_WIDTH-1:0] bin_low,
  input  logic [BIN_WIDTH-1:0] bin_high,
  output logic hit_low,
  output logic hit_high
);

  localparam int GROUP_BINS = 4;

  logic [BINS-1:0] select;
  logic [LAYERS-1:0] layer_onehot;
  logic clear;
  logic update;
  logic record_low;
  logic record_high;
  logic select_clk;
  logic [BINS-1:0][LAYERS-1:0] layer_map;
  logic [BINS-1:0] flag;

  // select enables at the base of the column
  // Select and the layer are clocked only on update_next or update. A nonzero
  // select_next comes only with update_next, so select is zero whenever
  // update is low, and the layer is read only in a cycle in which a cell is
  // selected. Each column has its own layer register to keep its fanout to
  // 64 cells, and select needs no reset because the reset command pipeline
  // loads zeros.
  htf_clock_gate u_select_gate (
    .clk(clk),
    .enable(update_next || update),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select <= select_next;
    layer_onehot <= LAYERS'(1) << layer_next;
  end

  // clear and update are held high in reset so that the maps are cleared and
  // the select gate is open during it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b1;
      update <= 1'b1;
      record_low <= 1'b0;
      record_high <= 1'b0;
    end else begin
      clear <= clear_next;
      update <= 1'b1;
      record_low <= record_low_next;
      record_high <= record_high_next;
    end
  end

  // cell array
  // One gate serves four bins and opens on a clear or a select of any of
  // them. A gate and its clock buffer draw about 0.9 uW with the clock
  // running and a bin is selected in about 1% of the cycles, so groups of
  // two and four draw about the same, and four need half the gates.
  for (genvar group = 0; group < BINS / GROUP_BINS; group++) begin : g_group
    logic group_clk;

    htf_clock_gate u_clock_gate (
      .clk(clk),
      .enable(clear || |select[GROUP_BINS * group +: GROUP_BINS]),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    // the flag rises only when a new layer joins a map of four, so the count
    // comes from the stored map and the layer enters late in the path
    for (genvar offset = 0; offset < GROUP_BINS; offset++) begin : g_cell
      localparam int BIN = GROUP_BINS * group + offset;

      logic four_layers;
      logic new_layer;

      assign four_layers = $countones(layer_map[BIN]) == FLAG_LAYERS - 1;
      assign new_layer = !(|(layer_map[BIN] & layer_onehot));

      always_ff @(posedge group_clk) begin
        if (clear) begin
          layer_map[BIN] <= '0;
          flag[BIN] <= 1'b0;
        end else if (select[BIN]) begin
          layer_map[BIN] <= layer_map[BIN] | layer_onehot;
          flag[BIN] <= flag[BIN] || (four_layers && new_layer);
        end
      end
    end
  end

  // flagged cells of a pass-2 stub
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_low <= 1'b0;
      hit_high <= 1'b0;
    end else begin
      hit_low <= record_low && flag[bin_low];
      hit_high <= record_high && flag[bin_high];
    end
  end

endmodule
