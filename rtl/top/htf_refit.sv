module htf_refit
  import htf_pkg::*;
#(
  localparam int RECORD_WIDTH = 59,
  localparam int CELL_WIDTH = BIN_WIDTH + COLUMN_WIDTH
) (
  input  logic clk,
  input  logic rst_n,

  input  logic west_valid,
  input  logic [RECORD_WIDTH-1:0] west_record,
  input  logic east_valid,
  input  logic [RECORD_WIDTH-1:0] east_record,

  input  logic [STEP_WIDTH-1:0] step,
  input  logic [GAIN_ORDINALS*2*GAIN_WIDTH-1:0] gains,

  output logic start,
  output logic busy,

  output logic result_valid,
  output logic signed [FIT_WIDTH-1:0] result_angle,
  output logic signed [FIT_WIDTH-1:0] result_curvature,
  output logic [2:0] result_lane,
  output logic [3:0] result_entry,
  output logic result_half,
  output logic [6:0] result_count,
  output logic [CELL_WIDTH-1:0] result_cell
);

  localparam int META_WIDTH = 3 + 4 + 1 + 1 + 7 + CELL_WIDTH;
  localparam int STAGES = REFIT_SLOTS;

  // record fields
  logic in_valid;
  logic [RECORD_WIDTH-1:0] in_record;
  logic [2:0] in_lane;
  logic [3:0] in_entry;
  logic in_half;
  logic in_first;
  logic in_last;
  logic [2:0] in_ordinal;
  logic [6:0] in_count;
  logic [CELL_WIDTH-1:0] in_cell;
  logic [R_WIDTH-1:0] in_r;
  logic [PHI_WIDTH-1:0] in_phi;

  assign in_valid = west_valid || east_valid;
  assign in_record = west_valid ? west_record : east_record;
  assign {in_lane, in_entry, in_half, in_first, in_last, in_ordinal, in_count, in_cell, in_r, in_phi} = in_record;

  // initial state from the cell
  logic [BIN_WIDTH-1:0] in_bin;
  logic [COLUMN_WIDTH-1:0] in_column;
  logic signed [FIT_WIDTH-1:0] init_angle;
  logic signed [FIT_WIDTH-1:0] init_curvature;

  assign {in_column, in_bin} = in_cell;
  assign init_angle = {2'b00, in_bin, 1'b1, 9'd0};
  assign init_curvature = {6'(in_column) - 6'(COLUMN_OFFSET), 1'b1, 11'd0};

  // slot bookkeeping
  logic [STAGES-1:0] valid;
  logic [META_WIDTH-1:0] meta [STAGES];
  logic signed [FIT_WIDTH-1:0] angle [STAGES];
  logic signed [FIT_WIDTH-1:0] curvature [STAGES];
  logic first0;

  always_ff @(posedge clk) begin
    if (!rst_n) valid <= '0;
    else valid <= {valid[STAGES-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    meta[0] <= {in_lane, in_entry, in_half, in_last, in_count, in_cell};
    first0 <= in_first;
    for (int s = 1; s < STAGES; s++) meta[s] <= meta[s-1];
  end

  // stage 0: state returns from stage 7 as the next record of the slot enters
  logic [R_WIDTH-1:0] r0;
  logic [PHI_WIDTH-1:0] phi0;
  logic [2:0] ordinal0;

  always_ff @(posedge clk) begin
    r0 <= in_r;
    phi0 <= in_phi;
    ordinal0 <= in_ordinal;
    angle[0] <= in_first ? init_angle : angle[STAGES-1];
    curvature[0] <= in_first ? init_curvature : curvature[STAGES-1];
  end

  // stage 1: r * step as two partial products, gain pair by ordinal
  logic [R_WIDTH+4:0] step_low1;
  logic [R_WIDTH+4:0] step_high1;
  logic [PHI_WIDTH-1:0] phi1;
  logic [GAIN_WIDTH-1:0] gain_angle1;
  logic [GAIN_WIDTH-1:0] gain_curvature1;

  always_ff @(posedge clk) begin
    step_low1 <= r0 * step[4:0];
    step_high1 <= r0 * step[9:5];
    phi1 <= phi0;
    {gain_curvature1, gain_angle1} <= gains[ordinal0 * 2 * GAIN_WIDTH +: 2 * GAIN_WIDTH];
    angle[1] <= angle[0];
    curvature[1] <= curvature[0];
  end

  // stage 2: rterm
  logic [R_WIDTH+STEP_WIDTH-1:0] step_product;
  logic [RTERM_WIDTH-1:0] rterm2;
  logic [PHI_WIDTH-1:0] phi2;
  logic [GAIN_WIDTH-1:0] gain_angle2;
  logic [GAIN_WIDTH-1:0] gain_curvature2;

  assign step_product = step_low1 + (step_high1 << 5);

  always_ff @(posedge clk) begin
    rterm2 <= step_product[RTERM_SHIFT +: RTERM_WIDTH];
    phi2 <= phi1;
    gain_angle2 <= gain_angle1;
    gain_curvature2 <= gain_curvature1;
    angle[2] <= angle[1];
    curvature[2] <= curvature[1];
  end

  // stage 3: K * rterm as two partial products, phi - A
  logic signed [23:0] bend_low3;
  logic signed [23:0] bend_high3;
  logic signed [FIT_WIDTH-1:0] offset3;
  logic [GAIN_WIDTH-1:0] gain_angle3;
  logic [GAIN_WIDTH-1:0] gain_curvature3;

  always_ff @(posedge clk) begin
    bend_low3 <= curvature[2] * $signed({1'b0, rterm2[4:0]});
    bend_high3 <= curvature[2] * $signed({1'b0, rterm2[9:5]});
    offset3 <= {2'b00, phi2} - angle[2];
    gain_angle3 <= gain_angle2;
    gain_curvature3 <= gain_curvature2;
    angle[3] <= angle[2];
    curvature[3] <= curvature[2];
  end

  // stage 4: residual = phi - (A - floor(K * rterm / 4096))
  logic signed [29:0] bend_product;
  logic signed [FIT_WIDTH-1:0] residual4;
  logic [GAIN_WIDTH-1:0] gain_angle4;
  logic [GAIN_WIDTH-1:0] gain_curvature4;

  assign bend_product = bend_low3 + (bend_high3 <<< 5);

  always_ff @(posedge clk) begin
    residual4 <= offset3 + bend_product[RTERM_SHIFT +: FIT_WIDTH];
    gain_angle4 <= gain_angle3;
    gain_curvature4 <= gain_curvature3;
    angle[4] <= angle[3];
    curvature[4] <= curvature[3];
  end

  // stage 5: gain products, each as three partial products
  logic signed [22:0] angle_part5 [3];
  logic signed [22:0] curvature_part5 [3];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      angle_part5[j] <= residual4 * $signed({1'b0, gain_angle4[4*j +: 4]});
      curvature_part5[j] <= residual4 * $signed({1'b0, gain_curvature4[4*j +: 4]});
    end
    angle[5] <= angle[4];
    curvature[5] <= curvature[4];
  end

  // stage 6: floor(gA * res / 4096) and floor(gK * res / 256)
  logic signed [30:0] angle_product;
  logic signed [30:0] curvature_product;
  logic signed [FIT_WIDTH-1:0] angle_step6;
  logic signed [FIT_WIDTH-1:0] curvature_step6;

  assign angle_product = angle_part5[0] + (angle_part5[1] <<< 4) + (angle_part5[2] <<< 8);
  assign curvature_product = curvature_part5[0] + (curvature_part5[1] <<< 4) + (curvature_part5[2] <<< 8);

  always_ff @(posedge clk) begin
    angle_step6 <= angle_product[12 +: FIT_WIDTH];
    curvature_step6 <= curvature_product[8 +: FIT_WIDTH];
    angle[6] <= angle[5];
    curvature[6] <= curvature[5];
  end

  // stage 7: new state
  always_ff @(posedge clk) begin
    angle[7] <= angle[6] + angle_step6;
    curvature[7] <= curvature[6] - curvature_step6;
  end

  // outputs
  logic result_last;

  assign start = valid[0] && first0;
  assign busy = |valid;
  assign {result_lane, result_entry, result_half, result_last, result_count, result_cell} = meta[STAGES-1];
  assign result_valid = valid[STAGES-1] && result_last;
  assign result_angle = angle[STAGES-1];
  assign result_curvature = curvature[STAGES-1];

endmodule
