module htf_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  output logic rst_n
);

  // the port clears both stages at once, and the domain leaves reset at the
  // second edge that samples it high
  logic stage1;

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      stage1 <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_n <= stage1;
    end
  end

endmodule
