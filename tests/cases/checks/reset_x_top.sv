// stub_ready has no reset, so it stays unknown after both resets
module htf_top (
  input  logic clk,
  input  logic rst_n,
  input  logic ahb_hclk,
  input  logic ahb_hresetn,
  input  logic stub_valid,
  output logic stub_ready,
  input  logic [63:0] stub_data,
  input  logic stub_last,
  output logic track_valid,
  input  logic track_ready,
  output logic [63:0] track_data,
  output logic track_last,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic scan_en,
  input  logic [37:0] scan_in,
  output logic [37:0] scan_out
);

  logic [7:0] hit_valid;
  logic [7:0] hit_last;
  logic ready_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
      track_last <= 1'b0;
      hit_valid <= '0;
      hit_last <= '0;
    end else begin
      ready_held <= ready_held;
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  assign stub_ready = ready_held;
  assign track_data = '0;
  assign ahb_hrdata = '0;
  assign scan_out = scan_in;

endmodule
