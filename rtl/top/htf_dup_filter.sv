module htf_dup_filter
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic result_valid,
  input  logic signed [FIT_WIDTH-1:0] result_angle,
  input  logic signed [FIT_WIDTH-1:0] result_curvature,
  input  logic [2:0] result_lane,
  input  logic [3:0] result_entry,
  input  logic result_half,
  input  logic [6:0] result_count,
  input  logic [BIN_WIDTH+COLUMN_WIDTH-1:0] result_cell,
  input  logic [7:0] event_number,

  output logic complete,
  output logic track_write,
  output logic [63:0] track_word
);

  logic [BIN_WIDTH-1:0] bin;
  logic [COLUMN_WIDTH-1:0] column;
  logic signed [7:0] angle_bin;
  logic signed [5:0] curvature_step;
  logic signed [FIT_WIDTH-1:0] rounded;
  logic [CURVATURE_OUT_WIDTH-1:0] curvature_out;
  logic keep;

  assign {column, bin} = result_cell;

  // cell that the fit lands in, from the full values
  assign angle_bin = result_angle[FIT_WIDTH-1:BIN_SHIFT];
  assign curvature_step = result_curvature[FIT_WIDTH-1:RTERM_SHIFT];
  assign keep = angle_bin == {2'b00, bin} && curvature_step == 6'(column) - 6'(COLUMN_OFFSET);

  // round half up to six fractional bits
  assign rounded = result_curvature + FIT_WIDTH'(32);
  assign curvature_out = rounded[FIT_WIDTH-1:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
      track_write <= 1'b0;
    end else begin
      complete <= result_valid;
      track_write <= result_valid && keep;
    end
  end

  // the track buffer takes the word only with track_write
  logic word_clk;

  htf_clock_gate u_word_gate (
    .clk(clk),
    .enable(result_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    track_word <= {result_entry, result_half, result_lane, event_number, curvature_out,
                   result_angle, result_count, column, bin};
  end

endmodule
