// ---------------------------------------------------------------
// inner_llr_lane.sv : inner LLR lane, sums, trees and extrinsic values
// ---------------------------------------------------------------

module inner_llr_lane
  import scppm_pkg::*;
#(
  parameter bit FORWARD = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           phase,
  input  logic [7:0][9:0]      branch0,
  input  logic [4:0][6:0]      apriori,
  input  logic [1:0][9:0]      live_metric,
  input  logic [8:0]           other_stored,
  input  logic [4:0][1:0][10:0] lane_sum,
  output logic [4:0][1:0][10:0] lane_next,
  output logic [4:0][6:0]      extrinsic
);

  function automatic logic [10:0] pair(input logic [10:0] a, input logic [10:0] b);
    return 11'(maxs(12'(signed'(a)), 12'(signed'(b))));
  endfunction

  // ---------------------------------------------------------------
  // Branch metrics and a priori values of the lane's symbol
  // ---------------------------------------------------------------

  // The live metric of a symbol is known four cycles after its branch
  // metrics, so the branch metrics wait in a delay line.
  logic [3:0][7:0][9:0] branch_delay_q;
  logic [2:0][4:0][6:0] apriori_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_delay_q <= '0;
      apriori_q      <= '0;
    end else begin
      branch_delay_q <= {branch_delay_q[2:0], branch0};

      if (phase == 2'd1) begin
        apriori_q <= {apriori_q[1:0], apriori};
      end
    end
  end

  // ---------------------------------------------------------------
  // Metric terms of the symbol
  // ---------------------------------------------------------------

  // Branch sum n = 8 s + k is x(k) + s (A1 +- La0) + k0 B1. Since
  // maxs(a + c, b + c) = maxs(a, b) + c, the state 1 nodes of a group are
  // the state 0 nodes plus the step A1 +- La0, and a node that joins both
  // states is the state 0 node plus the gain maxs(0, step).
  logic signed [8:0] live_stored;
  logic signed [8:0] state_term;
  logic signed [8:0] parity_term;
  logic [8:0]        parity_q;
  logic [1:0][9:0]   step_q;
  logic [1:0][9:0]   fold_step_q;
  logic [1:0][8:0]   fold_gain_q;

  assign live_stored = sat9(live_metric[1] - live_metric[0]);
  assign state_term  = FORWARD ? live_stored : other_stored;
  assign parity_term = FORWARD ? other_stored : live_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_q    <= '0;
      step_q      <= '0;
      fold_step_q <= '0;
      fold_gain_q <= '0;
    end else begin
      if (phase == 2'd2) begin
        parity_q  <= parity_term;
        step_q[0] <= 10'(state_term) + 10'(signed'(apriori_q[0][0]));
        step_q[1] <= 10'(state_term) - 10'(signed'(apriori_q[0][0]));
      end

      if (phase == 2'd1) begin
        fold_step_q <= step_q;
        for (int h = 0; h < 2; h++) begin
          fold_gain_q[h] <= 9'(pair(11'd0, 11'(signed'(step_q[h]))));
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // State 0 branch sums and first tree level
  // ---------------------------------------------------------------

  logic [7:0][10:0] branch_sum;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      branch_sum[k] = 11'(signed'(branch_delay_q[3][k])) + (k[0] ? 11'(signed'(parity_q)) : 11'd0);
    end
  end

  // Pairs 01, 23, 45, 67, then 03, 47, 12, 56
  logic [7:0][10:0] level1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level1_q <= '0;
    end else begin
      level1_q[0] <= pair(branch_sum[0], branch_sum[1]);
      level1_q[1] <= pair(branch_sum[2], branch_sum[3]);
      level1_q[2] <= pair(branch_sum[4], branch_sum[5]);
      level1_q[3] <= pair(branch_sum[6], branch_sum[7]);
      level1_q[4] <= pair(branch_sum[0], branch_sum[3]);
      level1_q[5] <= pair(branch_sum[4], branch_sum[7]);
      level1_q[6] <= pair(branch_sum[1], branch_sum[2]);
      level1_q[7] <= pair(branch_sum[5], branch_sum[6]);
    end
  end

  // ---------------------------------------------------------------
  // Second and third tree levels
  // ---------------------------------------------------------------

  // Slots 0-3, slots 4-7, bit 3 value 0 and 1, bit 4 value 0 and 1
  logic [5:0][10:0] level2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level2_q <= '0;
    end else begin
      level2_q[0] <= pair(level1_q[0], level1_q[1]);
      level2_q[1] <= pair(level1_q[2], level1_q[3]);
      level2_q[2] <= pair(level1_q[0], level1_q[3]);
      level2_q[3] <= pair(level1_q[1], level1_q[2]);
      level2_q[4] <= pair(level1_q[4], level1_q[5]);
      level2_q[5] <= pair(level1_q[6], level1_q[7]);
    end
  end

  // The state 0 tree, then the second level one cycle later
  logic [6:0][10:0] level3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level3_q <= '0;
    end else begin
      level3_q <= {level2_q, pair(level2_q[0], level2_q[1])};
    end
  end

  // ---------------------------------------------------------------
  // Group terms and accumulate loops
  // ---------------------------------------------------------------

  logic [1:0]             fold_group;
  logic [10:0]            fold_step;
  logic [10:0]            fold_gain;
  logic [10:0]            state0;
  logic [10:0]            state1;
  logic [10:0]            both_states;
  logic [4:0][1:0][10:0]  group_term;

  assign fold_group  = phase + 2'd2;
  assign fold_step   = 11'(signed'(fold_step_q[fold_group[1]]));
  assign fold_gain   = 11'(fold_gain_q[fold_group[1]]);
  assign state0      = level3_q[0];
  assign state1      = state0 + fold_step;
  assign both_states = state0 + fold_gain;

  always_comb begin
    // bit 0: the branches of state q1 xor v
    group_term[0][0] = fold_group[1] ? state1 : state0;
    group_term[0][1] = fold_group[1] ? state0 : state1;

    // bit 1: all sixteen branches or none
    group_term[1][0] = both_states;
    group_term[1][1] = both_states;

    // bit 2: slots with k2 = v xor q0
    group_term[2][0] = (fold_group[0] ? level3_q[2] : level3_q[1]) + fold_gain;
    group_term[2][1] = (fold_group[0] ? level3_q[1] : level3_q[2]) + fold_gain;

    // bits 3 and 4
    group_term[3][0] = level3_q[3] + fold_gain;
    group_term[3][1] = level3_q[4] + fold_gain;
    group_term[4][0] = level3_q[5] + fold_gain;
    group_term[4][1] = level3_q[6] + fold_gain;
  end

  // Bit 1 has members in groups 0 and 3 for value 0 and in groups 1 and 2
  // for value 1, so its two loops share one max-star.
  logic        bit1_value;
  logic        bit1_first;
  logic [10:0] bit1_fold;

  assign bit1_value = fold_group[1] ^ fold_group[0];
  assign bit1_first = !fold_group[1];
  assign bit1_fold  = pair(lane_sum[1][bit1_value], both_states);

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int v = 0; v < 2; v++) begin
        if (i == 1) begin
          if (v[0] != bit1_value) begin
            lane_next[i][v] = lane_sum[i][v];
          end else if (bit1_first) begin
            lane_next[i][v] = both_states;
          end else begin
            lane_next[i][v] = bit1_fold;
          end
        end else if (fold_group == 2'd0) begin
          lane_next[i][v] = group_term[i][v];
        end else begin
          lane_next[i][v] = pair(lane_sum[i][v], group_term[i][v]);
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Extrinsic values, final at phi 2
  // ---------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      extrinsic[i] = sat63(13'(signed'(lane_sum[i][1])) - 13'(signed'(lane_sum[i][0]))
                           - 13'(signed'(apriori_q[2][i])));
    end
  end

endmodule
