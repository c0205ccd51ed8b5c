module htf_tile (clk, rst_n, spine_valid, strap_first_column, scan_en, scan_in, scan_out, hit_valid);
  input clk;
  input rst_n;
  input spine_valid;
  input [0:0] strap_first_column;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  output hit_valid;
  wire tie_low;

  SDFHx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(spine_valid), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R flop_1 (.CLK(clk), .D(spine_valid), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R flop_2 (.CLK(clk), .D(spine_valid), .SE(scan_en), .SI(tie_low), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R flop_3 (.CLK(clk), .D(spine_valid), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  BUFx2_ASAP7_75t_R hit_buffer (.A(scan_out[0]), .Y(hit_valid));
endmodule
