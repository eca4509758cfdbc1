// ---------------------------------------------------------------
// outer_backward.sv : outer backward recursion, extrinsic values, decisions
// ---------------------------------------------------------------

module outer_backward
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [26:0] start_metric,
  input  logic        step_valid,
  input  logic [40:0] entry,
  output logic        pop,
  output logic [26:0] metric,
  output logic        wr_en,
  output logic [6:0]  wr_value,
  output logic [17:0] decisions
);

  // ---------------------------------------------------------------
  // Stored form
  // ---------------------------------------------------------------

  logic [9:0] beta [4];

  always_comb begin
    for (int s = 1; s < 4; s++) begin
      metric[9 * s - 9 +: 9] = sat9(beta[s] - beta[0]);
    end
  end

  // ---------------------------------------------------------------
  // Stage 1: branch metrics plus forward metrics
  // ---------------------------------------------------------------

  logic signed [6:0] entry_la0;
  logic signed [6:0] entry_la1;
  logic signed [7:0] entry_sum;
  logic signed [8:0] entry_alpha [1:3];

  assign entry_la0 = entry[6:0];
  assign entry_la1 = entry[13:7];
  assign entry_sum = 8'(entry_la0) + 8'(entry_la1);

  always_comb begin
    for (int s = 1; s < 4; s++) begin
      entry_alpha[s] = entry[14 + 9 * s - 9 +: 9];
    end
  end

  // Stage registers load every cycle. A step takes two cycles, and
  // each stage is read only in the cycle after its step was loaded.
  logic              stage1_valid;
  logic signed [6:0] stage1_la0;
  logic signed [6:0] stage1_la1;
  logic signed [7:0] stage1_sum;
  logic signed [9:0] stage1_partial [2:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_la0   <= '0;
      stage1_la1   <= '0;
      stage1_sum   <= '0;
      for (int n = 2; n < 8; n++) begin
        stage1_partial[n] <= '0;
      end
    end else begin
      stage1_valid      <= step_valid;
      stage1_la0        <= entry_la0;
      stage1_la1        <= entry_la1;
      stage1_sum        <= entry_sum;
      stage1_partial[2] <= 10'(entry_alpha[1]) + 10'(entry_sum);
      stage1_partial[3] <= 10'(entry_alpha[1]);
      stage1_partial[4] <= 10'(entry_alpha[2]) + 10'(entry_la1);
      stage1_partial[5] <= 10'(entry_alpha[2]) + 10'(entry_la0);
      stage1_partial[6] <= 10'(entry_alpha[3]) + 10'(entry_la0);
      stage1_partial[7] <= 10'(entry_alpha[3]) + 10'(entry_la1);
    end
  end

  assign pop = stage1_valid;

  // ---------------------------------------------------------------
  // Backward recursion
  // ---------------------------------------------------------------

  // A step takes two cycles, one for the branch sums and one for the
  // max-star, which fits because steps are two cycles apart.
  logic [9:0] branch_sum;
  logic [9:0] branch_la0;
  logic [9:0] branch_la1;

  assign branch_sum = 10'(stage1_sum);
  assign branch_la0 = 10'(stage1_la0);
  assign branch_la1 = 10'(stage1_la1);

  logic       backward_update;
  logic [9:0] beta2_sum;
  logic [9:0] beta0_sum;
  logic [9:0] beta1_la1;
  logic [9:0] beta3_la0;
  logic [9:0] beta1_la0;
  logic [9:0] beta3_la1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_update <= 1'b0;
      beta2_sum       <= '0;
      beta0_sum       <= '0;
      beta1_la1       <= '0;
      beta3_la0       <= '0;
      beta1_la0       <= '0;
      beta3_la1       <= '0;
    end else begin
      backward_update <= stage1_valid;
      beta2_sum       <= beta[2] + branch_sum;
      beta0_sum       <= beta[0] + branch_sum;
      beta1_la1       <= beta[1] + branch_la1;
      beta3_la0       <= beta[3] + branch_la0;
      beta1_la0       <= beta[1] + branch_la0;
      beta3_la1       <= beta[3] + branch_la1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        beta[s] <= '0;
      end
    end else if (load) begin
      beta[0] <= '0;
      for (int s = 1; s < 4; s++) begin
        beta[s] <= 10'($signed(start_metric[9 * s - 9 +: 9]));
      end
    end else if (backward_update) begin
      beta[0] <= maxs_mod(beta[0], beta2_sum);
      beta[1] <= maxs_mod(beta0_sum, beta[2]);
      beta[2] <= maxs_mod(beta1_la1, beta3_la0);
      beta[3] <= maxs_mod(beta1_la0, beta3_la1);
    end
  end

  // ---------------------------------------------------------------
  // Stage 2: branch sums L(n), L(0) = 0
  // ---------------------------------------------------------------

  logic signed [8:0]  stored_beta [1:3];
  logic signed [10:0] sums [1:7];

  always_comb begin
    for (int s = 1; s < 4; s++) begin
      stored_beta[s] = metric[9 * s - 9 +: 9];
    end
    sums[1] = 11'(stage1_sum)        + 11'(stored_beta[2]);
    sums[2] = 11'(stage1_partial[2]);
    sums[3] = 11'(stage1_partial[3]) + 11'(stored_beta[2]);
    sums[4] = 11'(stage1_partial[4]) + 11'(stored_beta[1]);
    sums[5] = 11'(stage1_partial[5]) + 11'(stored_beta[3]);
    sums[6] = 11'(stage1_partial[6]) + 11'(stored_beta[1]);
    sums[7] = 11'(stage1_partial[7]) + 11'(stored_beta[3]);
  end

  logic               stage2_valid;
  logic signed [10:0] stage2_sums [1:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      for (int n = 1; n < 8; n++) begin
        stage2_sums[n] <= '0;
      end
    end else begin
      stage2_valid <= stage1_valid;
      for (int n = 1; n < 8; n++) begin
        stage2_sums[n] <= sums[n];
      end
    end
  end

  // ---------------------------------------------------------------
  // Stages 3 and 4: max-star trees
  // ---------------------------------------------------------------

  // Eight max-star units take the first tree level in stage 3 and the
  // second in stage 4, which alternate because a step takes two
  // cycles. Pairs 12, 56, 03 and 47 serve both coded bits, pairs 13,
  // 57, 02 and 46 the decision.
  function automatic logic signed [10:0] pair(input logic signed [10:0] a,
                                              input logic signed [10:0] b);
    return 11'(maxs(12'(a), 12'(b)));
  endfunction

  logic               stage3_valid;
  logic               stage4_valid;
  logic signed [6:0]  stage4_la0;
  logic signed [6:0]  stage4_la1;
  logic signed [10:0] tree [8];
  logic signed [10:0] pair12;
  logic signed [10:0] pair56;
  logic signed [10:0] pair03;
  logic signed [10:0] pair47;
  logic signed [10:0] pair13;
  logic signed [10:0] pair57;
  logic signed [10:0] pair02;
  logic signed [10:0] pair46;
  logic signed [10:0] ones0;
  logic signed [10:0] ones1;
  logic signed [10:0] zeros0;
  logic signed [10:0] zeros1;
  logic signed [10:0] input_one;
  logic signed [10:0] input_zero;

  assign pair12     = tree[0];
  assign pair56     = tree[1];
  assign pair03     = tree[2];
  assign pair47     = tree[3];
  assign pair13     = tree[4];
  assign pair57     = tree[5];
  assign pair02     = tree[6];
  assign pair46     = tree[7];
  assign ones0      = tree[0];
  assign ones1      = tree[1];
  assign zeros0     = tree[2];
  assign zeros1     = tree[3];
  assign input_one  = tree[4];
  assign input_zero = tree[5];

  logic signed [10:0] operand_a [8];
  logic signed [10:0] operand_b [8];

  always_comb begin
    if (stage3_valid) begin
      operand_a[0] = pair12;
      operand_b[0] = pair56;
      operand_a[1] = pair12;
      operand_b[1] = pair47;
      operand_a[2] = pair03;
      operand_b[2] = pair47;
      operand_a[3] = pair03;
      operand_b[3] = pair56;
      operand_a[4] = pair13;
      operand_b[4] = pair57;
      operand_a[5] = pair02;
      operand_b[5] = pair46;
    end else begin
      operand_a[0] = stage2_sums[1];
      operand_b[0] = stage2_sums[2];
      operand_a[1] = stage2_sums[5];
      operand_b[1] = stage2_sums[6];
      operand_a[2] = 11'sd0;
      operand_b[2] = stage2_sums[3];
      operand_a[3] = stage2_sums[4];
      operand_b[3] = stage2_sums[7];
      operand_a[4] = stage2_sums[1];
      operand_b[4] = stage2_sums[3];
      operand_a[5] = stage2_sums[5];
      operand_b[5] = stage2_sums[7];
    end
    operand_a[6] = 11'sd0;
    operand_b[6] = stage2_sums[2];
    operand_a[7] = stage2_sums[4];
    operand_b[7] = stage2_sums[6];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_la0   <= '0;
      stage4_la1   <= '0;
      for (int k = 0; k < 8; k++) begin
        tree[k] <= '0;
      end
    end else begin
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      if (stage2_valid) begin
        stage4_la0 <= stage1_la0;
        stage4_la1 <= stage1_la1;
      end
      for (int k = 0; k < 8; k++) begin
        tree[k] <= pair(operand_a[k], operand_b[k]);
      end
    end
  end

  // ---------------------------------------------------------------
  // Stage 5: extrinsic values and decision
  // ---------------------------------------------------------------

  logic signed [12:0] difference0;
  logic signed [12:0] difference1;
  logic signed [11:0] decision_metric;

  assign difference0     = 13'(ones0) - 13'(zeros0) - 13'(stage4_la0);
  assign difference1     = 13'(ones1) - 13'(zeros1) - 13'(stage4_la1);
  assign decision_metric = 12'(input_one) - 12'(input_zero);

  // Coded bit 2k+1 is written first, then 2k.
  logic       second;
  logic [6:0] held_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en      <= 1'b0;
      wr_value   <= '0;
      second     <= 1'b0;
      held_value <= '0;
      decisions  <= '0;
    end else begin
      wr_en      <= stage4_valid | second;
      second     <= stage4_valid;
      held_value <= sat63(difference0);
      wr_value   <= stage4_valid ? sat63(difference1) : held_value;
      if (stage4_valid) begin
        decisions <= {decisions[16:0], decision_metric > 0};
      end
    end
  end

endmodule
