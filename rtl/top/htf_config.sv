module htf_config
  import htf_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic ahb_hclk,
  input  logic fabric_rst_n,
  input  logic core_reset_seen_n,
  input  logic scan_en,

  input  logic ahb_hsel,
  input  logic [AHB_ADDR_WIDTH-1:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic cfg_loaded,
  output logic [STEP_WIDTH-1:0] cfg_step,
  output logic [GAIN_ORDINALS*2*GAIN_WIDTH-1:0] cfg_gains,
  output logic [CONFIG_TAG_WIDTH-1:0] cfg_tag,

  input  logic track_valid,
  input  logic track_ready,
  input  logic [63:0] track_data,
  input  logic track_last
);

  logic commit_request;
  logic commit_acknowledge;
  logic [STEP_WIDTH-1:0] committed_step;
  logic [GAIN_ORDINALS*2*GAIN_WIDTH-1:0] committed_gains;
  logic [CONFIG_TAG_WIDTH-1:0] committed_tag;
  logic counter_request;
  logic [2:0] counter_select;
  logic counter_acknowledge;
  logic [31:0] counter_value;

  htf_ahb_slave u_ahb_slave (
    .ahb_hclk(ahb_hclk),
    .rst_n(fabric_rst_n),
    .core_reset_n(core_reset_seen_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .commit_request(commit_request),
    .commit_acknowledge(commit_acknowledge),
    .committed_step(committed_step),
    .committed_gains(committed_gains),
    .committed_tag(committed_tag),
    .counter_request(counter_request),
    .counter_select(counter_select),
    .counter_acknowledge(counter_acknowledge),
    .counter_value(counter_value)
  );

  htf_config_core u_config_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .commit_request(commit_request),
    .commit_acknowledge(commit_acknowledge),
    .committed_step(committed_step),
    .committed_gains(committed_gains),
    .committed_tag(committed_tag),
    .cfg_loaded(cfg_loaded),
    .cfg_step(cfg_step),
    .cfg_gains(cfg_gains),
    .cfg_tag(cfg_tag),
    .counter_request(counter_request),
    .counter_select(counter_select),
    .counter_acknowledge(counter_acknowledge),
    .counter_value(counter_value),
    .track_valid(track_valid),
    .track_ready(track_ready),
    .track_data(track_data),
    .track_last(track_last)
  );

endmodule
