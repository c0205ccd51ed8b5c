module htf_commit_sync_lost_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // the synchronizer with the reset of its first stage lost
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    if (!rst_n) q <= 1'b0;
    else q <= stage1;
  end

endmodule

module htf_commit_proof_core
  import htf_pkg::*;
(
  input  logic clk,
  input  logic ahb_hclk,
  input  logic rst_n,
  input  logic ahb_hresetn,
  input  logic ahb_hsel,
  input  logic [AHB_ADDR_WIDTH-1:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  input  logic track_valid,
  input  logic track_ready,
  input  logic [63:0] track_data,
  input  logic track_last,
  output logic core_rst_n,
  output logic commit_request,
  output logic original_sync,
  output logic mutated_sync
);

  logic fabric_rst_n;
  logic core_reset_seen_n;

  htf_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_port_n(rst_n),
    .rst_n(core_rst_n)
  );

  htf_reset_sync u_fabric_reset_sync (
    .clk(ahb_hclk),
    .rst_port_n(ahb_hresetn),
    .rst_n(fabric_rst_n)
  );

  htf_reset_sync u_core_reset_fabric_sync (
    .clk(ahb_hclk),
    .rst_port_n(rst_n),
    .rst_n(core_reset_seen_n)
  );

  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic cfg_loaded;
  logic [STEP_WIDTH-1:0] cfg_step;
  logic [GAIN_ORDINALS*2*GAIN_WIDTH-1:0] cfg_gains;
  logic [CONFIG_TAG_WIDTH-1:0] cfg_tag;

  htf_config u_config (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ahb_hclk(ahb_hclk),
    .fabric_rst_n(fabric_rst_n),
    .core_reset_seen_n(core_reset_seen_n),
    .scan_en(1'b0),
    .*
  );

  assign commit_request = u_config.commit_request;
  assign original_sync = u_config.u_config_core.commit_request_sync;

  htf_commit_sync_lost_reset u_mutated_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(commit_request),
    .q(mutated_sync)
  );

endmodule
