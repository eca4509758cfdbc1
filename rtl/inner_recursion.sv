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
  input  logic                accumulate_load,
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
  logic [1:0][9:0]           group_term;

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
        group_q[0][t] <= group_term[t];
        group_q[1][t] <= group_term[t] + 10'(signed'(step_q));
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      group_term[t] = pair(pair_q[t][0], pair_q[t][1]);
    end
  end

  // ---------------------------------------------------------------
  // Accumulate loop
  // ---------------------------------------------------------------

  logic [1:0][1:0][9:0] transition_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transition_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int t = 0; t < 2; t++) begin
          if (accumulate_load) begin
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

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      if (FORWARD) begin
        metric_next[x] = maxs_mod(metric[0] + transition_q[0][x], metric[1] + transition_q[1][x]);
      end else begin
        metric_next[x] = maxs_mod(metric[0] + transition_q[x][0], metric[1] + transition_q[x][1]);
      end
    end
  end

endmodule
