module htf_spine
  import htf_pkg::*;
(
  input  logic clk,
  input  logic reset_in_n,
  input  logic valid_in,
  input  logic [1:0] cmd_in,
  input  logic [INDEX_WIDTH-1:0] index_in,
  input  logic [PHI_WIDTH-1:0] phi_in,
  input  logic [R_WIDTH-1:0] r_in,
  input  logic [LAYER_WIDTH-1:0] layer_in,
  input  logic [RTERM_WIDTH-1:0] rterm_in,
  output logic reset_out_n,
  output logic valid_out,
  output logic [1:0] cmd_out,
  output logic [INDEX_WIDTH-1:0] index_out,
  output logic [PHI_WIDTH-1:0] phi_out,
  output logic [R_WIDTH-1:0] r_out,
  output logic [LAYER_WIDTH-1:0] layer_out,
  output logic [RTERM_WIDTH-1:0] rterm_out
);

  // the core reset travels with the commands, so each stage is reset by its own copy
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
    valid_out <= valid_in && reset_in_n;
    cmd_out <= cmd_in;
    index_out <= index_in;
    phi_out <= phi_in;
    r_out <= r_in;
    layer_out <= layer_in;
    rterm_out <= rterm_in;
  end

endmodule
