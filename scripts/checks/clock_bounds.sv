module htf_clock_rise_bounds (
  input logic clk,
  input logic clock
);

  // A clock taken from clk, through a gate or to a macro pin, must rise with
  // clk. An inverted one rises as clk falls, and its registers then load half
  // a cycle early with values that no run tells apart.
  always @(posedge clock) begin
    if (clock === 1'b1)
      assert (clk === 1'b1)
        else $error("bound clock_rise: %m saw its clock rise with clk low");
  end

endmodule

module htf_select_gate_bounds (
  input logic clk,
  input logic rst_n,
  input logic update_next,
  input logic select_clk
);

  // The select gate may open in reset, on an update and in the cycle after
  // one, when the select returns to zero. The update of the cycle before is
  // kept here from the column's input, not taken from its register.
  logic update_seen = 1'b1;

  always @(posedge clk)
    update_seen <= rst_n !== 1'b1 || update_next === 1'b1;

  always @(posedge select_clk) begin
    if (select_clk === 1'b1)
      assert (update_next === 1'b1 || update_seen === 1'b1)
        else $error("bound select_gate: the select gate of %m opened with no update in this cycle or the one before");
  end

endmodule

module htf_record_gate_bounds (
  input logic [3:0] lane_valid,
  input logic record_clk
);

  // a bus loads a record only from a valid lane
  always @(posedge record_clk) begin
    if (record_clk === 1'b1)
      assert ((|lane_valid) === 1'b1)
        else $error("bound record_gate: the record clock of %m rose with no valid lane");
  end

endmodule
