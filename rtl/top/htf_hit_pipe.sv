module htf_hit_pipe
  import htf_pkg::*;
(
  input  logic clk,
  input  logic data_clk,
  input  logic rst_n,
  input  logic valid_in,
  input  logic last_in,
  input  logic [HIT_WIDTH-1:0] data_in,
  output logic valid_out,
  output logic last_out,
  output logic [HIT_WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      last_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
      last_out <= last_in;
    end
  end

  // data_clk runs only with valid_in, and the data is read only beside its valid bit
  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

endmodule
