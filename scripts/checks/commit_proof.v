module htf_commit_proof #(
  parameter RESET_STEPS = 40
) (
  input clk_toggle,
  input hclk_toggle,
  input rst_n,
  input ahb_hresetn,
  input ahb_hsel,
  input [11:0] ahb_haddr,
  input [1:0] ahb_htrans,
  input ahb_hwrite,
  input [2:0] ahb_hsize,
  input [31:0] ahb_hwdata,
  input ahb_hready,
  input track_valid,
  input track_ready,
  input [63:0] track_data,
  input track_last
);

  // Time runs in steps of 0.25 ns. Each level of clk lasts one or two steps
  // (a period of 0.5 to 1.0 ns) and each level of ahb_hclk four to six (2.0
  // to 3.0 ns), so both grades and any phase between the clocks are covered.
  reg clk = 1'b0;
  reg ahb_hclk = 1'b0;
  reg clk_held = 1'b0;
  reg [2:0] hclk_held = 3'd0;

  always @($global_clock) begin
    if (clk_toggle || clk_held) begin
      clk <= !clk;
      clk_held <= 1'b0;
    end else begin
      clk_held <= 1'b1;
    end
    if ((hclk_toggle && hclk_held >= 3'd3) || hclk_held == 3'd5) begin
      ahb_hclk <= !ahb_hclk;
      hclk_held <= 3'd0;
    end else begin
      hclk_held <= hclk_held + 3'd1;
    end
  end

  // reset ports: low from the start, and low for RESET_STEPS once they fall
  reg [7:0] core_low = 8'd0;
  reg [7:0] fabric_low = 8'd0;

  always @($global_clock) begin
    core_low <= rst_n ? 8'd0 : core_low + (core_low < RESET_STEPS);
    fabric_low <= ahb_hresetn ? 8'd0 : fabric_low + (fabric_low < RESET_STEPS);
  end

  initial assume (!rst_n && !ahb_hresetn);

  always @* begin
    if (core_low != 8'd0 && core_low < RESET_STEPS) assume (!rst_n);
    if (fabric_low != 8'd0 && fabric_low < RESET_STEPS) assume (!ahb_hresetn);
  end

  wire core_rst_n;
  wire commit_request;
  wire original_sync;
  wire mutated_sync;

  htf_commit_proof_core u_core (
    .clk(clk),
    .ahb_hclk(ahb_hclk),
    .rst_n(rst_n),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .track_valid(track_valid),
    .track_ready(track_ready),
    .track_data(track_data),
    .track_last(track_last),
    .core_rst_n(core_rst_n),
    .commit_request(commit_request),
    .original_sync(original_sync),
    .mutated_sync(mutated_sync)
  );

  // Registers start at any value. The power-up reset has reached the core's
  // registers by the third edge of clk, and the comparison starts after it.
  reg clk_before = 1'b0;
  reg core_rst_n_before = 1'b0;
  reg commit_request_before = 1'b0;
  reg [1:0] edges = 2'd0;
  reg core_ran = 1'b0;

  always @($global_clock) begin
    clk_before <= clk;
    core_rst_n_before <= core_rst_n;
    commit_request_before <= commit_request;
    if (clk && !clk_before && edges != 2'd3) edges <= edges + 2'd1;
    if (edges == 2'd3 && core_rst_n) core_ran <= 1'b1;
  end

  // the request is low on the last edge of every core reset, so the
  // synchronizer's output is the same with or without its first stage reset
  always @* begin
    if (edges == 2'd3) begin
      assert (mutated_sync == original_sync);
      if (clk && !clk_before && !core_rst_n_before && core_rst_n) assert (!commit_request_before);
      cover (core_ran && commit_request && !core_rst_n);
    end
  end

endmodule
