module htf_record_bus #(
  parameter int WIDTH = 59
) (
  input  logic clk,
  input  logic record_clk,
  input  logic rst_n,
  input  logic [3:0] lane_valid,
  input  logic [3:0][WIDTH-1:0] lane_record,
  output logic bus_valid,
  output logic [WIDTH-1:0] bus_record
);

  // one lane at most is valid in a cycle, since each has its own slot
  logic [WIDTH-1:0] merged;

  always_comb begin
    merged = '0;
    for (int i = 0; i < 4; i++) begin
      merged |= lane_record[i] & {WIDTH{lane_valid[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) bus_valid <= 1'b0;
    else bus_valid <= |lane_valid;
  end

  // record_clk runs only with a valid lane
  always_ff @(posedge record_clk) begin
    bus_record <= merged;
  end

endmodule
