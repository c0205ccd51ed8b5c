// simulation model of the kit's clock gate, for the project's own runs only
module ICGx1_ASAP7_75t_SL (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
