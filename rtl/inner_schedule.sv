// ---------------------------------------------------------------
// inner_schedule.sv : inner half window and symbol time counters
// ---------------------------------------------------------------

module inner_schedule #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 abandon,

  // Position of this cycle and of the next
  output logic                 running,
  output logic [3:0]           window,
  output logic [5:0]           symbol_time,
  output logic [1:0]           phase,
  output logic                 next_running,
  output logic [3:0]           next_window,
  output logic [5:0]           next_symbol_time,
  output logic [1:0]           next_phase,

  // Symbols in the pipeline, stage n from cycle 4n of the symbol on
  output logic [3:1]           stage_valid,
  output logic [3:1][3:0]      stage_window,
  output logic [3:1][5:0]      stage_time,

  output logic                 done,
  output logic                 slot_rd,
  output logic [7:0]           slot_row,
  output logic                 slot_field_hi,
  output logic [3:0]           sched_window,
  output logic                 sched_first_half,
  output logic [1:0]           sched_phase,
  output logic                 sched_active
);

  localparam int WINDOWS     = (NUM_ENGINES == 2) ? 12 : 6;
  localparam int LAST_TIME   = 42;
  localparam int DRAIN_TIMES = 10;

  // ---------------------------------------------------------------
  // Position counters
  // ---------------------------------------------------------------

  logic       running_q;
  logic [3:0] window_q;
  logic [5:0] time_q;
  logic [1:0] phase_q;
  logic       in_drain;
  logic       time_wrap;
  logic       half_end;

  assign in_drain  = (window_q == 4'(WINDOWS));
  assign time_wrap = (phase_q == 2'd3) && (time_q == (in_drain ? 6'(DRAIN_TIMES - 1) : 6'(LAST_TIME)));
  assign half_end  = running_q && in_drain && time_wrap;

  always_comb begin
    next_running     = running_q;
    next_window      = window_q;
    next_symbol_time = time_q;
    next_phase       = phase_q;

    if (start) begin
      next_running     = 1'b1;
      next_window      = '0;
      next_symbol_time = '0;
      next_phase       = '0;
    end else if (abandon || half_end) begin
      next_running     = 1'b0;
      next_window      = '0;
      next_symbol_time = '0;
      next_phase       = '0;
    end else if (running_q) begin
      next_phase = phase_q + 2'd1;
      if (time_wrap) begin
        next_symbol_time = '0;
        next_window      = window_q + 4'd1;
      end else if (phase_q == 2'd3) begin
        next_symbol_time = time_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      window_q  <= '0;
      time_q    <= '0;
      phase_q   <= '0;
      done      <= 1'b0;
    end else begin
      running_q <= next_running;
      window_q  <= next_window;
      time_q    <= next_symbol_time;
      phase_q   <= next_phase;
      done      <= half_end && !abandon;
    end
  end

  assign running     = running_q;
  assign window      = window_q;
  assign symbol_time = time_q;
  assign phase       = phase_q;

  // ---------------------------------------------------------------
  // Symbol stages
  // ---------------------------------------------------------------

  logic current_valid;

  assign current_valid = running_q && !in_drain && (time_q != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_window <= '0;
      stage_time   <= '0;
    end else if (abandon) begin
      stage_valid <= '0;
    end else if (phase_q == 2'd3) begin
      stage_valid  <= {stage_valid[2:1], current_valid};
      stage_window <= {stage_window[2:1], window_q};
      stage_time   <= {stage_time[2:1], time_q};
    end
  end

  // ---------------------------------------------------------------
  // Slot store reads
  // ---------------------------------------------------------------

  // Rows of pair p of bank window w are 2 (21 w + p) and 2 (21 w + p) + 1
  logic [2:0] next_bank_window;
  logic [4:0] next_pair;
  logic [6:0] next_pair_index;
  logic       next_read;

  assign next_bank_window = (next_window >= 4'd6) ? 3'(next_window - 4'd6) : next_window[2:0];
  assign next_pair        = (next_symbol_time <= 6'd21) ? 5'(next_symbol_time - 6'd1) : 5'(6'd42 - next_symbol_time);
  assign next_pair_index  = 7'd21 * 7'(next_bank_window) + 7'(next_pair);
  assign next_read        = next_running && (next_window < 4'(WINDOWS)) && (next_symbol_time != '0)
                            && !next_phase[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_rd       <= 1'b0;
      slot_row      <= '0;
      slot_field_hi <= 1'b0;
    end else begin
      slot_rd       <= next_read;
      slot_row      <= {next_pair_index, next_phase[1]};
      slot_field_hi <= (NUM_ENGINES == 2) && (next_window >= 4'd6) && (next_window < 4'(WINDOWS));
    end
  end

  // ---------------------------------------------------------------
  // Schedule outputs
  // ---------------------------------------------------------------

  assign sched_window     = window_q;
  assign sched_phase      = phase_q;
  assign sched_active     = running_q;
  assign sched_first_half = running_q && !in_drain && (time_q >= 6'd1) && (time_q <= 6'd21);

endmodule
