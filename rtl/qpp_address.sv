// ---------------------------------------------------------------
// qpp_address.sv : incremental QPP interleaver address generator
// ---------------------------------------------------------------

module qpp_address #(
  parameter int NUM_ENGINES = 4,
  parameter int ENGINE      = 0,
  parameter bit DESCENDING  = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       window_start,
  input  logic       advance,
  output logic [1:0] bank,
  output logic [8:0] word,
  output logic [1:0] lane
);

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  // Positions and increments are kept as {bank, offset in bank}, a
  // mixed radix of 4 x 1260, so that bank, word and lane need no
  // division.
  localparam int CODED_BITS  = 5040;
  localparam int BANK_BITS   = 1260;
  localparam int SHARE       = CODED_BITS / NUM_ENGINES;
  localparam int FIRST       = ENGINE * SHARE;
  localparam int STEP_CHANGE = 420;
  localparam int WINDOW_MOVE = 396;

  function automatic int qpp(input int x);
    return (11 * x + 210 * ((x * x) % 24)) % CODED_BITS;
  endfunction

  // pi(x + 1) - pi(x) = 221 + 420 x mod 5040, which repeats every 12
  // coded bits.
  function automatic int increment(input int x);
    return (221 + STEP_CHANGE * (x % 12)) % CODED_BITS;
  endfunction

  function automatic logic [12:0] mixed(input int value);
    logic [1:0]  value_bank;
    logic [10:0] value_offset;
    value_bank   = 2'(value / BANK_BITS);
    value_offset = 11'(value % BANK_BITS);
    return {value_bank, value_offset};
  endfunction

  // Ascending: position of the first coded bit and its increment.
  // Descending: top of window 0 and the increment below it, which is
  // the same at the top of every window.
  localparam logic [12:0] START_POSITION = DESCENDING ? mixed(qpp(FIRST + 35))
                                                      : mixed(qpp(FIRST));
  localparam logic [12:0] START_STEP     = DESCENDING ? mixed(increment(FIRST + 34))
                                                      : mixed(increment(FIRST));

  // ---------------------------------------------------------------
  // Mixed radix arithmetic modulo 5040
  // ---------------------------------------------------------------

  function automatic logic [12:0] add_mod(input logic [12:0] a, input logic [12:0] b);
    logic [11:0] sum;
    logic [11:0] reduced;
    logic        carry;
    sum     = {1'b0, a[10:0]} + {1'b0, b[10:0]};
    reduced = sum - 12'(BANK_BITS);
    carry   = !reduced[11];
    return {a[12:11] + b[12:11] + {1'b0, carry}, carry ? reduced[10:0] : sum[10:0]};
  endfunction

  function automatic logic [12:0] sub_mod(input logic [12:0] a, input logic [12:0] b);
    logic [11:0] difference;
    logic [11:0] restored;
    logic        borrow;
    difference = {1'b0, a[10:0]} - {1'b0, b[10:0]};
    restored   = difference + 12'(BANK_BITS);
    borrow     = difference[11];
    return {a[12:11] - b[12:11] - {1'b0, borrow}, borrow ? restored[10:0] : difference[10:0]};
  endfunction

  // ---------------------------------------------------------------
  // Generator
  // ---------------------------------------------------------------

  localparam logic [12:0] CHANGE = mixed(STEP_CHANGE);
  localparam logic [12:0] MOVE   = mixed(WINDOW_MOVE);

  logic [12:0] position;
  logic [12:0] step;
  logic [12:0] top;
  logic [12:0] next_position;
  logic [12:0] next_step;

  assign next_position = DESCENDING ? sub_mod(position, step) : add_mod(position, step);
  assign next_step     = DESCENDING ? sub_mod(step, CHANGE) : add_mod(step, CHANGE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      step     <= '0;
    end else if (restart) begin
      position <= START_POSITION;
      step     <= START_STEP;
    end else if (window_start) begin
      position <= top;
      step     <= START_STEP;
    end else if (advance) begin
      position <= next_position;
      step     <= next_step;
    end
  end

  // Window tops move by 396 from one window to the next, because
  // pi(x + 36) - pi(x) = 396 mod 5040 for every x.
  if (DESCENDING) begin : g_top
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        top <= '0;
      end else if (restart) begin
        top <= START_POSITION;
      end else if (window_start) begin
        top <= add_mod(top, MOVE);
      end
    end
  end else begin : g_no_top
    assign top = START_POSITION;
  end

  assign bank = position[12:11];
  assign word = position[10:2];
  assign lane = position[1:0];

endmodule
