module htf_match_proof
  import htf_pkg::*;
#(
  parameter int BIN = 45
) (
  input logic clk,
  input logic rst_n,
  input logic spine_valid,
  input logic [1:0] spine_cmd,
  input logic [INDEX_WIDTH-1:0] spine_index,
  input logic [PHI_WIDTH-1:0] spine_phi,
  input logic [R_WIDTH-1:0] spine_r,
  input logic [LAYER_WIDTH-1:0] spine_layer,
  input logic [RTERM_WIDTH-1:0] spine_rterm,
  input logic [FIRST_COLUMN_WIDTH-1:0] strap_first_column,
  input logic scan_en,
  input logic [TILE_SCAN_CHAINS-1:0] scan_in
);

  logic hit_valid;
  logic hit_last;
  logic [HIT_WIDTH-1:0] hit_data;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  htf_tile u_tile (.*);

  // match of edge 4 against one bin, as written and with bit 16 read as 0
  logic [EDGE_WIDTH-1:0] edge_4;
  logic original;
  logic mutated;

  assign edge_4 = u_tile.edge_6[4];
  assign original = edge_4[EDGE_WIDTH-1:BIN_SHIFT] == (EDGE_WIDTH - BIN_SHIFT)'(BIN);
  assign mutated = {edge_4[17], 1'b0, edge_4[15:BIN_SHIFT]} == (EDGE_WIDTH - BIN_SHIFT)'(BIN);

  // edge_6 has no reset and holds inputs of two cycles before, from any start
  logic [1:0] cycles = '0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd2) cycles <= cycles + 2'd1;
    if (cycles == 2'd2) assert (mutated == original);
  end

endmodule
