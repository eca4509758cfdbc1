// ---------------------------------------------------------------
// scppm_pkg.sv : shared constants and max-star arithmetic
// ---------------------------------------------------------------

package scppm_pkg;

  // ---------------------------------------------------------------
  // Metric constants
  // ---------------------------------------------------------------

  localparam logic signed [9:0] KNOWN_STATE_METRIC = -10'sd128;

  // ---------------------------------------------------------------
  // Inner symbol terms
  // ---------------------------------------------------------------

  // A priori values of one inner symbol with the partial sums that the
  // branch metrics use, registered once a symbol.
  typedef struct packed {
    logic signed [8:0] sum234;
    logic signed [8:0] sum34;
    logic signed [8:0] sum24;
    logic signed [8:0] sum23;
    logic signed [7:0] sum01;
    logic signed [6:0] la4;
    logic signed [6:0] la3;
    logic signed [6:0] la2;
    logic signed [6:0] la1;
    logic signed [6:0] la0;
  } inner_terms_t;

  function automatic inner_terms_t inner_terms(input logic [4:0][6:0] la);
    inner_terms_t terms;
    terms.la0    = la[0];
    terms.la1    = la[1];
    terms.la2    = la[2];
    terms.la3    = la[3];
    terms.la4    = la[4];
    terms.sum01  = 8'(signed'(la[0])) + 8'(signed'(la[1]));
    terms.sum23  = 9'(signed'(la[2])) + 9'(signed'(la[3]));
    terms.sum24  = 9'(signed'(la[2])) + 9'(signed'(la[4]));
    terms.sum34  = 9'(signed'(la[3])) + 9'(signed'(la[4]));
    terms.sum234 = 9'(signed'(la[2])) + 9'(signed'(la[3])) + 9'(signed'(la[4]));
    return terms;
  endfunction

  // ---------------------------------------------------------------
  // Inner calendar
  // ---------------------------------------------------------------

  // Position of one cycle of the inner half and its decoded times
  typedef struct packed {
    logic       running;
    logic [3:0] window;
    logic [5:0] symbol_time;
    logic [1:0] phase;
    logic [3:0] phase_is;
    logic       symbol;
    logic       first_half;
    logic       second_half;
    logic       start_time;
    logic       crossing_time;
    logic       metric_time;
    logic       half_end;
  } inner_time_t;

  // Requests that one cycle of the inner half may make
  typedef struct packed {
    logic       slot_rd;
    logic [7:0] slot_row;
    logic       upper_bank;
    logic       a_read;
    logic [8:0] a_addr;
    logic [1:0] a_offset;
    logic       end_read;
    logic       pair_write;
    logic       metric_read;
    logic [8:0] b_addr;
    logic       drain_slot;
    logic       fwd_slot;
    logic       bwd_slot;
    logic       pop_upper_bank;
    logic       read_back;
  } inner_slots_t;

  // ---------------------------------------------------------------
  // Max-star
  // ---------------------------------------------------------------

  // Correction for |d|, taken from the signed difference d without
  // forming its magnitude.
  function automatic logic [1:0] corr(input logic signed [12:0] d);
    logic [2:0] low;
    low = d[2:0];
    if (!d[12]) begin
      if (d[12:3] != '0) begin
        return 2'd0;
      end
      if (low == 3'd0) begin
        return 2'd3;
      end
      return low[2] ? 2'd1 : 2'd2;
    end
    if (d[12:3] != '1 || low == 3'd0) begin
      return 2'd0;
    end
    return (low >= 3'd5) ? 2'd2 : 2'd1;
  endfunction

  // Plain arithmetic
  function automatic logic signed [11:0] maxs(input logic signed [11:0] a,
                                              input logic signed [11:0] b);
    logic signed [12:0] d;
    d = 13'(a) - 13'(b);
    return (d[12] ? b : a) + 12'(corr(d));
  endfunction

  // maxs(a, b) + c, with c added to both arms ahead of the choice
  function automatic logic signed [11:0] maxs_plus(input logic signed [11:0] a,
                                                   input logic signed [11:0] b,
                                                   input logic signed [11:0] c);
    logic signed [12:0] d;
    d = 13'(a) - 13'(b);
    return (d[12] ? b + c : a + c) + 12'(corr(d));
  endfunction

  // maxs(a + x, b + y), with the offsets summed into the difference. Both
  // sums must fit in 12 bits.
  function automatic logic signed [11:0] maxs_offset(input logic signed [11:0] a,
                                                     input logic signed [11:0] x,
                                                     input logic signed [11:0] b,
                                                     input logic signed [11:0] y);
    logic signed [12:0] d;
    d = 13'(a) + 13'(x) - 13'(b) - 13'(y);
    return (d[12] ? b + y : a + x) + 12'(corr(d));
  endfunction

  // Modulo arithmetic on 10-bit state metrics
  function automatic logic [9:0] maxs_mod(input logic [9:0] a, input logic [9:0] b);
    logic signed [9:0] d;
    d = a - b;
    return (d[9] ? b : a) + 10'(corr(13'(d)));
  endfunction

  // ---------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------

  // Stored metric from a wrapped 10-bit difference
  function automatic logic signed [8:0] sat9(input logic signed [9:0] x);
    if (x > 10'sd255) begin
      return 9'sd255;
    end
    if (x < -10'sd256) begin
      return -9'sd256;
    end
    return x[8:0];
  endfunction

  function automatic logic signed [6:0] sat63(input logic signed [12:0] x);
    if (x > 13'sd63) begin
      return 7'sd63;
    end
    if (x < -13'sd63) begin
      return -7'sd63;
    end
    return x[6:0];
  endfunction

endpackage
