// Extrinsic values and decision of one outer trellis step, pipelined after the backward recursion.
module outer_extrinsic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [1:0]  rate,

  // STEP FROM THE BACKWARD RECURSION
  input  logic        in_valid,
  input  logic [29:0] alpha_difference,   // alpha(t, s) - alpha(t, 0) for s = 1, 2, 3
  input  logic [39:0] beta,               // beta(t + 1, s) for s = 0 to 3
  input  logic [9:0]  gamma_10,           // c0 = 1, c1 = 0
  input  logic [9:0]  gamma_01,           // c0 = 0, c1 = 1
  input  logic [9:0]  gamma_11,           // c0 = 1, c1 = 1
  input  logic [14:0] prior,
  input  logic [13:0] step,
  input  logic [1:0]  tag,                // carried with the step unchanged

  // RESULT
  output logic        out_valid,
  output logic [14:0] out_ext,
  output logic        out_decision,
  output logic [13:0] out_step,
  output logic [1:0]  out_tag
);

  import scppm_pkg::*;

  logic [9:0] alpha_1;
  logic [9:0] alpha_2;
  logic [9:0] alpha_3;
  logic [9:0] beta_0;
  logic [9:0] beta_1;
  logic [9:0] beta_2;
  logic [9:0] beta_3;

  // lambda_<state><input>
  logic [9:0] lambda_00;
  logic [9:0] lambda_01;
  logic [9:0] lambda_10;
  logic [9:0] lambda_11;
  logic [9:0] lambda_20;
  logic [9:0] lambda_21;
  logic [9:0] lambda_30;
  logic [9:0] lambda_31;

  // STAGE 1 REGISTERS
  logic        stage1_valid;
  logic [9:0]  stage1_lambda [8];
  logic [14:0] stage1_prior;
  logic [13:0] stage1_step;
  logic [1:0]  stage1_tag;

  // STAGE 2 REGISTERS
  logic        stage2_valid;
  logic [9:0]  stage2_pair [8];
  logic [14:0] stage2_prior;
  logic [13:0] stage2_step;
  logic [1:0]  stage2_tag;

  // STAGE 3 REGISTERS
  logic        stage3_valid;
  logic [9:0]  stage3_c0_one;
  logic [9:0]  stage3_c0_zero;
  logic [9:0]  stage3_c1_one;
  logic [9:0]  stage3_c1_zero;
  logic [9:0]  stage3_u_one;
  logic [9:0]  stage3_u_zero;
  logic [14:0] stage3_prior;
  logic [13:0] stage3_step;
  logic [1:0]  stage3_tag;

  logic [9:0] difference_c0;
  logic [9:0] difference_c1;
  logic [9:0] difference_u;
  logic       present_c0;
  logic       present_c2;

  assign alpha_1 = alpha_difference[9:0];
  assign alpha_2 = alpha_difference[19:10];
  assign alpha_3 = alpha_difference[29:20];
  assign beta_0 = beta[9:0];
  assign beta_1 = beta[19:10];
  assign beta_2 = beta[29:20];
  assign beta_3 = beta[39:30];

  // BRANCH SUMS, alpha of state 0 taken as zero
  assign lambda_00 = beta_0;
  assign lambda_01 = gamma_11 + beta_2;
  assign lambda_10 = alpha_1 + gamma_11 + beta_0;
  assign lambda_11 = alpha_1 + beta_2;
  assign lambda_20 = alpha_2 + gamma_01 + beta_1;
  assign lambda_21 = alpha_2 + gamma_10 + beta_3;
  assign lambda_30 = alpha_3 + gamma_10 + beta_1;
  assign lambda_31 = alpha_3 + gamma_01 + beta_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_lambda[0] <= lambda_00;
      stage1_lambda[1] <= lambda_01;
      stage1_lambda[2] <= lambda_10;
      stage1_lambda[3] <= lambda_11;
      stage1_lambda[4] <= lambda_20;
      stage1_lambda[5] <= lambda_21;
      stage1_lambda[6] <= lambda_30;
      stage1_lambda[7] <= lambda_31;
      stage1_prior <= prior;
      stage1_step <= step;
      stage1_tag <= tag;
    end
  end

  // FIRST MAX LEVEL
  // 0: (0,1)(1,0)  1: (0,0)(1,1)  2: (2,1)(3,0)  3: (2,0)(3,1)
  // 4: (0,1)(1,1)  5: (2,1)(3,1)  6: (0,0)(1,0)  7: (2,0)(3,0)
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_pair[0] <= metric_max(stage1_lambda[1], stage1_lambda[2]);
      stage2_pair[1] <= metric_max(stage1_lambda[0], stage1_lambda[3]);
      stage2_pair[2] <= metric_max(stage1_lambda[5], stage1_lambda[6]);
      stage2_pair[3] <= metric_max(stage1_lambda[4], stage1_lambda[7]);
      stage2_pair[4] <= metric_max(stage1_lambda[1], stage1_lambda[3]);
      stage2_pair[5] <= metric_max(stage1_lambda[5], stage1_lambda[7]);
      stage2_pair[6] <= metric_max(stage1_lambda[0], stage1_lambda[2]);
      stage2_pair[7] <= metric_max(stage1_lambda[4], stage1_lambda[6]);
      stage2_prior <= stage1_prior;
      stage2_step <= stage1_step;
      stage2_tag <= stage1_tag;
    end
  end

  // SECOND MAX LEVEL
  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_c0_one <= metric_max(stage2_pair[0], stage2_pair[2]);
      stage3_c0_zero <= metric_max(stage2_pair[1], stage2_pair[3]);
      stage3_c1_one <= metric_max(stage2_pair[0], stage2_pair[3]);
      stage3_c1_zero <= metric_max(stage2_pair[1], stage2_pair[2]);
      stage3_u_one <= metric_max(stage2_pair[4], stage2_pair[5]);
      stage3_u_zero <= metric_max(stage2_pair[6], stage2_pair[7]);
      stage3_prior <= stage2_prior;
      stage3_step <= stage2_step;
      stage3_tag <= stage2_tag;
    end
  end

  // EXTRINSICS AND DECISION
  assign difference_c0 = stage3_c0_one - stage3_c0_zero;
  assign difference_c1 = stage3_c1_one - stage3_c1_zero;
  assign difference_u = stage3_u_one - stage3_u_zero;

  // Punctured outputs leave as zero.
  assign present_c0 = !(rate == RATE_2_3 && stage3_step[0]);
  assign present_c2 = (rate == RATE_1_3);

  assign out_valid = stage3_valid;
  assign out_step = stage3_step;
  assign out_tag = stage3_tag;
  assign out_decision = !difference_u[9] && (difference_u != 10'd0);
  assign out_ext[4:0] = present_c0 ? extrinsic_value(difference_c0, stage3_prior[4:0]) : 5'd0;
  assign out_ext[9:5] = extrinsic_value(difference_c1, stage3_prior[9:5]);
  assign out_ext[14:10] = present_c2 ? extrinsic_value(difference_c1, stage3_prior[14:10]) : 5'd0;

endmodule
