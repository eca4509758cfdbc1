// ---------------------------------------------------------------
// outer_decoder.sv : one engine's outer sliding-window SISO decoder
// ---------------------------------------------------------------

module outer_decoder
  import scppm_pkg::*;
#(
  parameter int NUM_ENGINES = 4,
  parameter int ENGINE      = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        first_iter,
  output logic        done,
  output logic        busy,
  // crossbar read, port A
  output logic        rd_en,
  output logic [1:0]  rd_bank,
  output logic [8:0]  rd_word,
  output logic [1:0]  rd_lane,
  input  logic [6:0]  rd_value,
  // crossbar write, port B
  output logic        wr_en,
  output logic [1:0]  wr_bank,
  output logic [8:0]  wr_word,
  output logic [1:0]  wr_lane,
  output logic [6:0]  wr_value,
  // own bank
  output logic        own_a_en,
  output logic        own_a_we,
  output logic        own_a_hi,
  output logic [8:0]  own_a_addr,
  output logic [31:0] own_a_wdata,
  input  logic [31:0] own_a_rdata,
  output logic        own_b_en,
  output logic        own_b_hi,
  output logic [8:0]  own_b_addr,
  output logic [31:0] own_b_wdata,
  // stored metrics between engines
  input  logic [26:0] alpha_start_in,
  output logic [26:0] alpha_end_out,
  input  logic [26:0] beta_end_in,
  output logic [26:0] beta_start_out
);

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam int          WINDOWS       = 140 / NUM_ENGINES;
  localparam int          LAST_SLOT     = WINDOWS + 1;
  localparam int          BANK_WINDOWS  = 35;
  localparam int          END_WORD      = 363;
  localparam int          DECISION_WORD = 398;
  localparam logic [26:0] KNOWN_STATE   = {3{KNOWN_STATE_METRIC[8:0]}};

  // ---------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------

  logic gclk;
  logic running;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (start | running),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------
  // Window slot counters
  // ---------------------------------------------------------------

  // A slot is 38 cycles. Cycles 0 to 35 read the a priori values of
  // window slot, and cycles 36 and 37 serve the engine's own bank.
  logic [6:0] slot;
  logic [5:0] cycle;
  logic       slot_end;
  logic       finish;
  logic       active_next;
  logic [6:0] slot_next;
  logic [5:0] cycle_next;

  assign slot_end    = cycle == 6'd37;
  assign finish      = running && slot_end && slot == 7'(LAST_SLOT);
  assign active_next = start || (running && !finish);
  assign cycle_next  = (running && !slot_end) ? cycle + 6'd1 : 6'd0;
  assign slot_next   = (running && slot_end) ? slot + 7'd1 : (running ? slot : 7'd0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot    <= '0;
      cycle   <= '0;
    end else begin
      running <= active_next;
      slot    <= active_next ? slot_next : 7'd0;
      cycle   <= active_next ? cycle_next : 6'd0;
    end
  end

  assign busy = running;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && running));
    end
  end

  // ---------------------------------------------------------------
  // Own bank addressing
  // ---------------------------------------------------------------

  // Window w lies in bank 2e + w div 35 with two engines.
  function automatic logic [6:0] bank_window(input logic [6:0] window);
    return (NUM_ENGINES == 2 && window >= 7'(BANK_WINDOWS)) ? window - 7'(BANK_WINDOWS) : window;
  endfunction

  function automatic logic upper_bank(input logic [6:0] window);
    return NUM_ENGINES == 2 && window >= 7'(BANK_WINDOWS);
  endfunction

  // Own-bank requests fall inside a slot, so the slot count stands for
  // slot_next in their addresses.
  logic [6:0] decision_window;
  logic [6:0] end_window;

  assign decision_window = slot - 7'd2;
  assign end_window      = slot - 7'd3;

  // ---------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------

  // The bank takes a request one cycle after it is issued here and
  // returns read data two cycles after that. The backward recursion
  // issues the writes of window w from cycle 7 of slot w+1 to cycle 4
  // of slot w+2, so port B serves the own bank at cycle 5. Port A
  // serves it at cycles 36 and 37, with the decision word first so
  // that the last one reaches the bank by done.
  logic end_read_next;
  logic decision_write_next;
  logic end_write_next;
  logic end_capture;
  logic decision_capture;

  assign end_read_next       = active_next && cycle_next == 6'd37
                               && slot_next < 7'(WINDOWS - 1) && !first_iter;
  assign decision_write_next = active_next && cycle_next == 6'd36 && slot_next >= 7'd2;
  assign end_write_next      = active_next && cycle_next == 6'd5 && slot_next >= 7'd3;
  assign end_capture         = running && cycle == 6'd1 && slot >= 7'd2;
  assign decision_capture    = running && cycle == 6'd3 && slot >= 7'd2;

  logic rd_odd;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done       <= 1'b0;
      rd_en      <= 1'b0;
      rd_odd     <= 1'b0;
      own_a_en   <= 1'b0;
      own_a_we   <= 1'b0;
      own_a_hi   <= 1'b0;
      own_a_addr <= '0;
      own_b_en   <= 1'b0;
      own_b_hi   <= 1'b0;
      own_b_addr <= '0;
    end else begin
      done     <= active_next && slot_next == 7'(LAST_SLOT) && cycle_next == 6'd37;
      rd_en    <= active_next && slot_next < 7'(WINDOWS) && cycle_next < 6'd36;
      rd_odd   <= cycle_next[0];
      own_a_en <= end_read_next || decision_write_next;
      own_a_we <= decision_write_next;
      own_b_en <= end_write_next;
      if (end_read_next) begin
        own_a_hi   <= upper_bank(slot);
        own_a_addr <= 9'(END_WORD) + 9'(bank_window(slot));
      end else if (decision_write_next) begin
        own_a_hi   <= upper_bank(decision_window);
        own_a_addr <= 9'(DECISION_WORD) + 9'(bank_window(decision_window));
      end
      if (end_write_next) begin
        own_b_hi   <= upper_bank(end_window);
        own_b_addr <= 9'(END_WORD) + 9'(bank_window(end_window));
      end
    end
  end

  // ---------------------------------------------------------------
  // Interleaver addresses
  // ---------------------------------------------------------------

  logic write_window_start;

  assign write_window_start = running && cycle == 6'd6 && slot >= 7'd1 && slot <= 7'(WINDOWS);

  qpp_address #(
    .NUM_ENGINES (NUM_ENGINES),
    .ENGINE      (ENGINE),
    .DESCENDING  (1'b0)
  ) u_read_address (
    .clk          (gclk),
    .rst_n        (rst_n),
    .restart      (start),
    .window_start (1'b0),
    .advance      (rd_en),
    .bank         (rd_bank),
    .word         (rd_word),
    .lane         (rd_lane)
  );

  qpp_address #(
    .NUM_ENGINES (NUM_ENGINES),
    .ENGINE      (ENGINE),
    .DESCENDING  (1'b1)
  ) u_write_address (
    .clk          (gclk),
    .rst_n        (rst_n),
    .restart      (start),
    .window_start (write_window_start),
    .advance      (wr_en),
    .bank         (wr_bank),
    .word         (wr_word),
    .lane         (wr_lane)
  );

  // ---------------------------------------------------------------
  // A priori values
  // ---------------------------------------------------------------

  // Read data arrive three cycles after the request and go straight
  // into registers. The step registers load every cycle and hold a
  // step's pair in the cycle after its odd value arrived.
  logic              read_valid1;
  logic              read_odd1;
  logic              read_valid2;
  logic              read_odd2;
  logic              read_valid3;
  logic              read_odd3;
  logic signed [6:0] previous_la;
  logic              step_valid;
  logic signed [6:0] step_la0;
  logic signed [6:0] step_la1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_odd1   <= 1'b0;
      read_valid2 <= 1'b0;
      read_odd2   <= 1'b0;
      read_valid3 <= 1'b0;
      read_odd3   <= 1'b0;
      previous_la <= '0;
      step_valid  <= 1'b0;
      step_la0    <= '0;
      step_la1    <= '0;
    end else begin
      read_valid1 <= rd_en;
      read_odd1   <= rd_odd;
      read_valid2 <= read_valid1;
      read_odd2   <= read_odd1;
      read_valid3 <= read_valid2;
      read_odd3   <= read_odd2;
      previous_la <= rd_value;
      step_valid  <= read_valid3 && read_odd3;
      step_la0    <= previous_la;
      step_la1    <= rd_value;
    end
  end

  // ---------------------------------------------------------------
  // Forward recursion
  // ---------------------------------------------------------------

  // A step takes two cycles, one for the branch sums and one for the
  // max-star, which fits because steps are two cycles apart.
  logic [9:0]  alpha [4];
  logic [26:0] alpha_stored;
  logic [26:0] alpha_start;
  logic [9:0]  forward_sum;
  logic [9:0]  forward_la0;
  logic [9:0]  forward_la1;

  always_comb begin
    for (int s = 1; s < 4; s++) begin
      alpha_stored[9 * s - 9 +: 9] = sat9(alpha[s] - alpha[0]);
    end
  end

  if (ENGINE == 0) begin : g_known_start
    assign alpha_start = KNOWN_STATE;
  end else begin : g_passed_start
    assign alpha_start = first_iter ? 27'd0 : alpha_start_in;
  end

  assign forward_la0 = 10'(step_la0);
  assign forward_la1 = 10'(step_la1);
  assign forward_sum = forward_la0 + forward_la1;

  logic       forward_update;
  logic [9:0] alpha1_sum;
  logic [9:0] alpha0_sum;
  logic [9:0] alpha2_la1;
  logic [9:0] alpha3_la0;
  logic [9:0] alpha2_la0;
  logic [9:0] alpha3_la1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      forward_update <= 1'b0;
      alpha1_sum     <= '0;
      alpha0_sum     <= '0;
      alpha2_la1     <= '0;
      alpha3_la0     <= '0;
      alpha2_la0     <= '0;
      alpha3_la1     <= '0;
    end else begin
      forward_update <= step_valid;
      alpha1_sum     <= alpha[1] + forward_sum;
      alpha0_sum     <= alpha[0] + forward_sum;
      alpha2_la1     <= alpha[2] + forward_la1;
      alpha3_la0     <= alpha[3] + forward_la0;
      alpha2_la0     <= alpha[2] + forward_la0;
      alpha3_la1     <= alpha[3] + forward_la1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        alpha[s] <= '0;
      end
    end else if (start) begin
      alpha[0] <= '0;
      for (int s = 1; s < 4; s++) begin
        alpha[s] <= 10'($signed(alpha_start[9 * s - 9 +: 9]));
      end
    end else if (forward_update) begin
      alpha[0] <= maxs_mod(alpha[0], alpha1_sum);
      alpha[1] <= maxs_mod(alpha2_la1, alpha3_la0);
      alpha[2] <= maxs_mod(alpha0_sum, alpha[1]);
      alpha[3] <= maxs_mod(alpha2_la0, alpha3_la1);
    end
  end

  // The last step of the share ends at cycle 2 of the slot after the
  // last window.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_end_out <= '0;
    end else if (running && cycle == 6'd3 && slot == 7'(WINDOWS)) begin
      alpha_end_out <= alpha_stored;
    end
  end

  // ---------------------------------------------------------------
  // Window registers
  // ---------------------------------------------------------------

  logic        window_load;
  logic        backward_step;
  logic        pop;
  logic [40:0] head;

  assign window_load   = running && cycle == 6'd1 && slot >= 7'd1 && slot <= 7'(WINDOWS);
  assign backward_step = running && slot >= 7'd1 && slot <= 7'(WINDOWS)
                         && !cycle[0] && cycle >= 6'd2 && cycle <= 6'd36;

  outer_window u_window (
    .clk        (gclk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (start),
    .push       (step_valid),
    .push_entry ({alpha_stored, step_la1, step_la0}),
    .load       (window_load),
    .pop        (pop),
    .head       (head)
  );

  // ---------------------------------------------------------------
  // Backward recursion and extrinsic values
  // ---------------------------------------------------------------

  // The backward metric of window slot-1 is loaded at cycle 2, from the
  // bank word read at cycle 37 of the previous slot.
  logic        beta_load;
  logic [26:0] beta_start;
  logic [26:0] beta_metric;
  logic [17:0] decisions;

  assign beta_load = running && cycle == 6'd2 && slot >= 7'd1 && slot <= 7'(WINDOWS);

  if (ENGINE == NUM_ENGINES - 1) begin : g_tail_end
    assign beta_start = (slot == 7'(WINDOWS)) ? KNOWN_STATE
                                             : (first_iter ? 27'd0 : own_a_rdata[26:0]);
  end else begin : g_passed_end
    assign beta_start = (slot == 7'(WINDOWS)) ? beta_end_in
                                             : (first_iter ? 27'd0 : own_a_rdata[26:0]);
  end

  outer_backward u_backward (
    .clk          (gclk),
    .rst_n        (rst_n),
    .load         (beta_load),
    .start_metric (beta_start),
    .step_valid   (backward_step),
    .entry        (head),
    .pop          (pop),
    .metric       (beta_metric),
    .wr_en        (wr_en),
    .wr_value     (wr_value),
    .decisions    (decisions)
  );

  // ---------------------------------------------------------------
  // Window-end metrics and decision words
  // ---------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      own_a_wdata    <= '0;
      own_b_wdata    <= '0;
      beta_start_out <= '0;
    end else begin
      if (decision_capture) begin
        own_a_wdata <= {14'd0, decisions};
      end
      if (end_capture) begin
        own_b_wdata <= {5'd0, beta_metric};
      end
      if (end_capture && slot == 7'd2) begin
        beta_start_out <= beta_metric;
      end
    end
  end

endmodule
