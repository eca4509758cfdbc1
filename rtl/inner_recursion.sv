// ---------------------------------------------------------------
// inner_recursion.sv : inner transition terms and state update
// ---------------------------------------------------------------

module inner_recursion
  import scppm_pkg::*;
#(
  parameter bit FORWARD = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0][9:0]     branch0,
  input  logic [6:0]          state_step,
  input  logic                load_next,
  input  logic [1:0][9:0]     metric,
  output logic [1:0][9:0]     metric_next
);

  function automatic logic [9:0] pair(input logic [9:0] a, input logic [9:0] b);
    return 10'(maxs(12'(signed'(a)), 12'(signed'(b))));
  endfunction

  // ---------------------------------------------------------------
  // Group terms, two tree levels
  // ---------------------------------------------------------------

  // The state 1 branches of a group are the state 0 branches plus one
  // step, and maxs(a + c, b + c) = maxs(a, b) + c, so the state 1 terms
  // are the state 0 terms plus that step. Pair [t][h] joins branches
  // t + 4h and t + 4h + 2 of state 0.
  logic [1:0][1:0][9:0]      pair_q;
  logic [6:0]                step_q;
  logic [1:0][1:0][9:0]      group_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q  <= '0;
      step_q  <= '0;
      group_q <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        pair_q[t][0] <= pair(branch0[t], branch0[t + 2]);
        pair_q[t][1] <= pair(branch0[t + 4], branch0[t + 6]);
      end
      step_q <= state_step;

      for (int t = 0; t < 2; t++) begin
        group_q[0][t] <= pair(pair_q[t][0], pair_q[t][1]);
        group_q[1][t] <= 10'(maxs_plus(12'(signed'(pair_q[t][0])), 12'(signed'(pair_q[t][1])),
                                       12'(signed'(step_q))));
      end
    end
  end

  // ---------------------------------------------------------------
  // Accumulate loop
  // ---------------------------------------------------------------

  // The first group of a symbol is loaded in the cycle after load_next
  logic                 load_q;
  logic [1:0][1:0][9:0] transition_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q       <= 1'b0;
      transition_q <= '0;
    end else begin
      load_q <= load_next;
      for (int s = 0; s < 2; s++) begin
        for (int t = 0; t < 2; t++) begin
          if (load_q) begin
            transition_q[s][t] <= group_q[s][t];
          end else begin
            transition_q[s][t] <= pair(transition_q[s][t], group_q[s][t]);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------

  // maxs_mod(m0 + t0, m1 + t1) takes its choice and correction from the
  // difference (m0 - m1) + (t0 - t1). The metrics hold for four cycles,
  // so their difference is registered and the update needs one
  // three-input sum before the correction.
  logic [9:0] difference_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_q <= '0;
    end else begin
      difference_q <= metric[0] - metric[1];
    end
  end

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      logic [9:0] term0;
      logic [9:0] term1;
      logic [9:0] sum0;
      logic [9:0] sum1;
      logic [9:0] d;
      term0          = FORWARD ? transition_q[0][x] : transition_q[x][0];
      term1          = FORWARD ? transition_q[1][x] : transition_q[x][1];
      sum0           = metric[0] + term0;
      sum1           = metric[1] + term1;
      d              = difference_q + term0 - term1;
      metric_next[x] = (d[9] ? sum1 : sum0) + 10'(corr(13'(signed'(d))));
    end
  end

endmodule
