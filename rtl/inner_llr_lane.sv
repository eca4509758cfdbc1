// ---------------------------------------------------------------
// inner_llr_lane.sv : inner LLR lane, sums, trees and extrinsic values
// ---------------------------------------------------------------

module inner_llr_lane
  import scppm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            phase_is,
  input  logic [7:0][9:0]       branch0,
  input  logic [4:0][6:0]       apriori,
  input  logic [8:0]            parity_term,
  input  logic [8:0]            state_term,
  input  logic [4:0][1:0][10:0] lane_sum,
  output logic [4:0][1:0][10:0] lane_next,
  output logic [4:0][6:0]       extrinsic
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

      if (phase_is[1]) begin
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
  // states is the state 0 node plus the gain maxs(0, step). The parity
  // term B1 is taken at phi 2 and the state term A1 at phi 3. Groups 0
  // and 1 take the + step, groups 2 and 3 the - step.
  logic [8:0]      parity_q;
  logic [1:0][9:0] step_q;
  logic [9:0]      step_high_q;
  logic [8:0]      gain_high_q;
  logic [9:0]      term_step_q;
  logic [8:0]      term_gain_q;

  function automatic logic [8:0] gain(input logic [9:0] step);
    return 9'(pair(11'd0, 11'(signed'(step))));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_q    <= '0;
      step_q      <= '0;
      step_high_q <= '0;
      gain_high_q <= '0;
      term_step_q <= '0;
      term_gain_q <= '0;
    end else begin
      if (phase_is[2]) begin
        parity_q <= parity_term;
      end

      if (phase_is[3]) begin
        step_q[0] <= 10'(signed'(state_term)) + 10'(signed'(apriori_q[0][0]));
        step_q[1] <= 10'(signed'(state_term)) - 10'(signed'(apriori_q[0][0]));
      end

      if (phase_is[0]) begin
        step_high_q <= step_q[1];
        gain_high_q <= gain(step_q[1]);
        term_step_q <= step_q[0];
        term_gain_q <= gain(step_q[0]);
      end else if (phase_is[2]) begin
        term_step_q <= step_high_q;
        term_gain_q <= gain_high_q;
      end
    end
  end

  // ---------------------------------------------------------------
  // State 0 branch sums and first tree level
  // ---------------------------------------------------------------

  // Branch sum k is branch k plus the parity term for odd k. Each pair
  // joins an even and an odd sum, so the parity term goes into the
  // max-star difference instead of a sum ahead of it. A branch metric
  // and the parity term always fit in 11 bits together.
  function automatic logic [10:0] sum_pair(input logic [11:0] a, input logic [11:0] x,
                                           input logic [11:0] b, input logic [11:0] y);
    return 11'(maxs_offset(a, x, b, y));
  endfunction

  logic [7:0][11:0] branch;
  logic [7:0][11:0] offset;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      branch[k] = 12'(signed'(branch_delay_q[3][k]));
      offset[k] = k[0] ? 12'(signed'(parity_q)) : 12'd0;
    end
  end

  // Pairs 01, 23, 45, 67, then 03, 47, 12, 56
  logic [7:0][10:0] level1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level1_q <= '0;
    end else begin
      level1_q[0] <= sum_pair(branch[0], offset[0], branch[1], offset[1]);
      level1_q[1] <= sum_pair(branch[2], offset[2], branch[3], offset[3]);
      level1_q[2] <= sum_pair(branch[4], offset[4], branch[5], offset[5]);
      level1_q[3] <= sum_pair(branch[6], offset[6], branch[7], offset[7]);
      level1_q[4] <= sum_pair(branch[0], offset[0], branch[3], offset[3]);
      level1_q[5] <= sum_pair(branch[4], offset[4], branch[7], offset[7]);
      level1_q[6] <= sum_pair(branch[1], offset[1], branch[2], offset[2]);
      level1_q[7] <= sum_pair(branch[5], offset[5], branch[6], offset[6]);
    end
  end

  // ---------------------------------------------------------------
  // Second tree level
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

  // ---------------------------------------------------------------
  // Group selects
  // ---------------------------------------------------------------

  // The selects of the next cycle are registered here, so that the data
  // paths see registers of small fanout. In the first cycle after a gap
  // of the lane clock they may be stale, which only touches symbols of
  // the first half, whose values are never written.
  logic term_high_q;
  logic term_odd_q;
  logic loop_load_q;
  logic bit1_value_q;
  logic bit1_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_high_q  <= 1'b0;
      term_odd_q   <= 1'b0;
      loop_load_q  <= 1'b0;
      bit1_value_q <= 1'b0;
      bit1_first_q <= 1'b0;
    end else begin
      term_high_q  <= phase_is[2] || phase_is[3];
      term_odd_q   <= phase_is[1] || phase_is[3];
      loop_load_q  <= phase_is[1];
      bit1_value_q <= phase_is[2] || phase_is[3];
      bit1_first_q <= phase_is[1] || phase_is[2];
    end
  end

  // ---------------------------------------------------------------
  // Group terms, the state 0 tree with the step or the gain
  // ---------------------------------------------------------------

  // Group g reaches this level at phi g + 1 and the accumulate loops
  // one cycle later.
  logic [11:0]            tree0;
  logic [11:0]            tree1;
  logic [10:0]            state0;
  logic [10:0]            state1;
  logic [10:0]            both_states;
  logic [10:0]            slot_gain;
  logic [1:0][10:0]       bit0_term_q;
  logic [10:0]            both_term_q;
  logic [2:0][1:0][10:0]  slot_term_q;

  assign tree0       = 12'(signed'(level2_q[0]));
  assign tree1       = 12'(signed'(level2_q[1]));
  assign state0      = pair(level2_q[0], level2_q[1]);
  assign state1      = 11'(maxs_plus(tree0, tree1, 12'(signed'(term_step_q))));
  assign both_states = 11'(maxs_plus(tree0, tree1, 12'(term_gain_q)));
  assign slot_gain   = 11'(term_gain_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit0_term_q <= '0;
      both_term_q <= '0;
      slot_term_q <= '0;
    end else begin
      // bit 0: the branches of state q1 xor v
      bit0_term_q[0] <= term_high_q ? state1 : state0;
      bit0_term_q[1] <= term_high_q ? state0 : state1;

      // bit 1: all sixteen branches or none
      both_term_q <= both_states;

      // bit 2: slots with k2 = v xor q0
      slot_term_q[0][0] <= (term_odd_q ? level2_q[1] : level2_q[0]) + slot_gain;
      slot_term_q[0][1] <= (term_odd_q ? level2_q[0] : level2_q[1]) + slot_gain;

      // bits 3 and 4
      slot_term_q[1][0] <= level2_q[2] + slot_gain;
      slot_term_q[1][1] <= level2_q[3] + slot_gain;
      slot_term_q[2][0] <= level2_q[4] + slot_gain;
      slot_term_q[2][1] <= level2_q[5] + slot_gain;
    end
  end

  // ---------------------------------------------------------------
  // Accumulate loops
  // ---------------------------------------------------------------

  logic [4:0][1:0][10:0] group_term;

  assign group_term = {slot_term_q, both_term_q, both_term_q, bit0_term_q};

  // Bit 1 has members in groups 0 and 3 for value 0 and in groups 1 and 2
  // for value 1, so its two loops share one max-star.
  logic [10:0] bit1_fold;

  assign bit1_fold = pair(lane_sum[1][bit1_value_q], both_term_q);

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int v = 0; v < 2; v++) begin
        if (i == 1) begin
          if (v[0] != bit1_value_q) begin
            lane_next[i][v] = lane_sum[i][v];
          end else if (bit1_first_q) begin
            lane_next[i][v] = both_term_q;
          end else begin
            lane_next[i][v] = bit1_fold;
          end
        end else if (loop_load_q) begin
          lane_next[i][v] = group_term[i][v];
        end else begin
          lane_next[i][v] = pair(lane_sum[i][v], group_term[i][v]);
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Extrinsic values, final at phi 2 and held from phi 3
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extrinsic <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        extrinsic[i] <= sat63(13'(signed'(lane_sum[i][1])) - 13'(signed'(lane_sum[i][0]))
                              - 13'(signed'(apriori_q[2][i])));
      end
    end
  end

endmodule
