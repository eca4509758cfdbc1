// ---------------------------------------------------------------
// inner_branch.sv : inner branch metrics of one slot group
// ---------------------------------------------------------------

module inner_branch
  import scppm_pkg::*;
(
  input  logic [23:0]             counts,
  input  logic [1:0]              group,
  input  logic [7:0][6:0]         slot_metric,
  input  inner_terms_t            terms,
  output logic [7:0][9:0]         branch0,
  output logic [6:0]              state_step
);

  // ---------------------------------------------------------------
  // Terms of the group
  // ---------------------------------------------------------------

  // b0 for state 0 and b1 depend on the group only, and state 1 differs
  // from state 0 by La0 in b0 alone
  logic signed [7:0] group_base;

  always_comb begin
    case (group)
      2'd0:    group_base = 8'sd0;
      2'd1:    group_base = 8'(terms.la1);
      2'd2:    group_base = terms.sum01;
      default: group_base = 8'(terms.la0);
    endcase
  end

  assign state_step = group[1] ? -terms.la0 : terms.la0;

  // ---------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic              b2;
      logic              b3;
      logic              b4;
      logic signed [8:0] low_sum;
      logic        [6:0] metric;

      b2 = group[0] ^ k[2];
      b3 = k[2] ^ k[1];
      b4 = k[1] ^ k[0];

      case ({b2, b3, b4})
        3'b000:  low_sum = 9'sd0;
        3'b100:  low_sum = 9'(terms.la2);
        3'b010:  low_sum = 9'(terms.la3);
        3'b001:  low_sum = 9'(terms.la4);
        3'b110:  low_sum = terms.sum23;
        3'b101:  low_sum = terms.sum24;
        3'b011:  low_sum = terms.sum34;
        default: low_sum = terms.sum234;
      endcase

      metric     = slot_metric[counts[3 * k +: 3]];
      branch0[k] = 10'(metric) + 10'(group_base) + 10'(low_sum);
    end
  end

endmodule
