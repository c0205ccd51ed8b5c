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

  // rterm, ahead of the slots
  logic [1:0] pre_valid;
  logic [META_WIDTH-1:0] pre_meta [2];
  logic [1:0] pre_first;
  logic [BIN_WIDTH+COLUMN_WIDTH-1:0] pre_cell [2];
  logic [PHI_WIDTH-1:0] pre_phi [2];
  logic [2:0] pre_ordinal [2];
  logic [R_WIDTH+4:0] step_low;
  logic [R_WIDTH+4:0] step_high;
  logic [R_WIDTH+STEP_WIDTH-1:0] step_product;
  logic [RTERM_WIDTH-1:0] pre_rterm;

  assign step_product = step_low + (step_high << 5);

  always_ff @(posedge clk) begin
    if (!rst_n) pre_valid <= '0;
    else pre_valid <= {pre_valid[0], in_valid};
  end

  // local copy of the event's step, which crosses the east region; the step
  // changes only as the lanes start an event, well before its first record
  logic [STEP_WIDTH-1:0] step_near;

  always_ff @(posedge clk) begin
    step_near <= step;
  end

  always_ff @(posedge clk) begin
    pre_meta[0] <= {in_lane, in_entry, in_half, in_last, in_count, in_cell};
    pre_first[0] <= in_first;
    pre_cell[0] <= in_cell;
    pre_phi[0] <= in_phi;
    pre_ordinal[0] <= in_ordinal;
    step_low <= in_r * step_near[4:0];
    step_high <= in_r * step_near[9:5];

    pre_meta[1] <= pre_meta[0];
    pre_first[1] <= pre_first[0];
    pre_cell[1] <= pre_cell[0];
    pre_phi[1] <= pre_phi[0];
    pre_ordinal[1] <= pre_ordinal[0];
    pre_rterm <= step_product[RTERM_SHIFT +: RTERM_WIDTH];
  end

  // initial state from the cell
  logic [BIN_WIDTH-1:0] first_bin;
  logic [COLUMN_WIDTH-1:0] first_column;
  logic signed [FIT_WIDTH-1:0] init_angle;
  logic signed [FIT_WIDTH-1:0] init_curvature;

  assign {first_column, first_bin} = pre_cell[1];
  assign init_angle = {2'b00, first_bin, 1'b1, 9'd0};
  assign init_curvature = {6'(first_column) - 6'(COLUMN_OFFSET), 1'b1, 11'd0};

  // slot bookkeeping
  logic [STAGES-1:0] valid;
  logic [META_WIDTH-1:0] meta [STAGES];
  logic signed [FIT_WIDTH-1:0] angle [STAGES];
  logic signed [FIT_WIDTH-1:0] curvature [STAGES];
  logic [GAIN_WIDTH-1:0] gain_angle [STAGES];
  logic [GAIN_WIDTH-1:0] gain_curvature [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) valid <= '0;
    else valid <= {valid[STAGES-2:0], pre_valid[1]};
  end

  always_ff @(posedge clk) begin
    meta[0] <= pre_meta[1];
    {gain_curvature[0], gain_angle[0]} <= gains[pre_ordinal[1] * 2 * GAIN_WIDTH +: 2 * GAIN_WIDTH];
    for (int s = 1; s < STAGES; s++) begin
      meta[s] <= meta[s-1];
      gain_angle[s] <= gain_angle[s-1];
      gain_curvature[s] <= gain_curvature[s-1];
    end
  end

  // stage 0: state returns from stage 7 as the next record of the slot enters
  logic [RTERM_WIDTH-1:0] rterm0;
  logic [PHI_WIDTH-1:0] phi0;

  always_ff @(posedge clk) begin
    rterm0 <= pre_rterm;
    phi0 <= pre_phi[1];
  end

  // stage 1: K * rterm as three partial products, phi - A
  logic signed [22:0] bend_part1 [3];
  logic signed [FIT_WIDTH-1:0] offset1;

  always_ff @(posedge clk) begin
    bend_part1[0] <= curvature[0] * $signed({1'b0, rterm0[3:0]});
    bend_part1[1] <= curvature[0] * $signed({1'b0, rterm0[7:4]});
    bend_part1[2] <= curvature[0] * $signed({1'b0, rterm0[9:8]});
    offset1 <= {2'b00, phi0} - angle[0];
  end

  // stage 2: the offset joins the sum at 2^12, so the floor below yields
  // phi - (A - floor(K * rterm / 4096)) directly
  logic signed [29:0] bend_low2;
  logic signed [29:0] bend_high2;

  always_ff @(posedge clk) begin
    bend_low2 <= bend_part1[0] + (bend_part1[1] <<< 4);
    bend_high2 <= (bend_part1[2] <<< 8) + {offset1, 12'd0};
  end

  // stage 3: residual
  logic signed [29:0] residual_sum;
  logic signed [FIT_WIDTH-1:0] residual3;

  assign residual_sum = bend_low2 + bend_high2;

  always_ff @(posedge clk) begin
    residual3 <= residual_sum[RTERM_SHIFT +: FIT_WIDTH];
  end

  // stage 4: gain products, each as three partial products
  logic signed [22:0] angle_part4 [3];
  logic signed [22:0] curvature_part4 [3];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      angle_part4[j] <= residual3 * $signed({1'b0, gain_angle[3][4*j +: 4]});
      curvature_part4[j] <= residual3 * $signed({1'b0, gain_curvature[3][4*j +: 4]});
    end
  end

  // stage 5: first two partial products summed
  logic signed [30:0] angle_low5;
  logic signed [30:0] curvature_low5;
  logic signed [22:0] angle_high5;
  logic signed [22:0] curvature_high5;

  always_ff @(posedge clk) begin
    angle_low5 <= angle_part4[0] + (angle_part4[1] <<< 4);
    curvature_low5 <= curvature_part4[0] + (curvature_part4[1] <<< 4);
    angle_high5 <= angle_part4[2];
    curvature_high5 <= curvature_part4[2];
  end

  // stage 6: floor(gA * res / 4096) and floor(gK * res / 256)
  logic signed [30:0] angle_product;
  logic signed [30:0] curvature_product;
  logic signed [FIT_WIDTH-1:0] angle_step6;
  logic signed [FIT_WIDTH-1:0] curvature_step6;

  assign angle_product = angle_low5 + (angle_high5 <<< 8);
  assign curvature_product = curvature_low5 + (curvature_high5 <<< 8);

  always_ff @(posedge clk) begin
    angle_step6 <= angle_product[12 +: FIT_WIDTH];
    curvature_step6 <= curvature_product[8 +: FIT_WIDTH];
  end

  // fit state: loaded at stage 0, carried beside the arithmetic, updated at stage 7
  always_ff @(posedge clk) begin
    angle[0] <= pre_first[1] ? init_angle : angle[STAGES-1];
    curvature[0] <= pre_first[1] ? init_curvature : curvature[STAGES-1];

    for (int s = 1; s < STAGES - 1; s++) begin
      angle[s] <= angle[s-1];
      curvature[s] <= curvature[s-1];
    end

    angle[STAGES-1] <= angle[STAGES-2] + angle_step6;
    curvature[STAGES-1] <= curvature[STAGES-2] - curvature_step6;
  end

  // outputs
  logic result_last;

  assign start = in_valid && in_first;
  assign busy = |pre_valid || |valid;
  assign {result_lane, result_entry, result_half, result_last, result_count, result_cell} = meta[STAGES-1];
  assign result_valid = valid[STAGES-1] && result_last;
  assign result_angle = angle[STAGES-1];
  assign result_curvature = curvature[STAGES-1];

endmodule
