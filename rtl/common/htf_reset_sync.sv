module htf_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  output logic rst_n
);

  // the port is asynchronous; the domain sees it from the second edge
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= rst_port_n;
    rst_n <= stage1;
  end

endmodule
