// ---------------------------------------------------------------
// inner_schedule.sv : inner half window and symbol time calendar
// ---------------------------------------------------------------

module inner_schedule
  import scppm_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            abandon,

  // Calendar of the next cycle, as decoded and after this cycle's
  // start or abandon, and of this cycle
  output inner_slots_t    calendar_slots,
  output logic            next_running,
  output inner_slots_t    next_slots,
  output inner_time_t     now,

  // Symbols in the pipeline, stage n from cycle 4n of the symbol on
  output logic [3:1]      stage_valid,
  output logic [3:1][3:0] stage_window,
  output logic [3:1][5:0] stage_time,
  output logic [3:1]      stage_second_half,
  output logic [3:2]      stage_last,
  output logic [2:1]      stage_window_first,
  output logic [2:1]      stage_window_last,
  output logic            stage1_first,
  output logic            stage1_crossing,

  output logic            done,
  output logic            slot_rd,
  output logic [7:0]      slot_row,
  output logic            slot_field_hi,
  output logic [3:0]      sched_window,
  output logic            sched_first_half,
  output logic [1:0]      sched_phase,
  output logic            sched_active
);

  localparam int WINDOWS     = (NUM_ENGINES == 2) ? 12 : 6;
  localparam int LAST_TIME   = 42;
  localparam int DRAIN_TIMES = 10;

  localparam logic [8:0] METRIC_WORD = 9'd315;
  localparam logic [8:0] END_WORD    = 9'd357;

  typedef struct packed {
    logic       running;
    logic [3:0] window;
    logic [5:0] symbol_time;
    logic [1:0] phase;
  } position_t;

  localparam position_t IDLE  = '0;
  localparam position_t FIRST = '{running: 1'b1, default: '0};

  // ---------------------------------------------------------------
  // Position arithmetic
  // ---------------------------------------------------------------

  function automatic position_t advance(input position_t p);
    position_t n;
    logic      in_drain;
    logic      time_wrap;
    n         = p;
    in_drain  = (p.window == 4'(WINDOWS));
    time_wrap = (p.phase == 2'd3)
                && (p.symbol_time == (in_drain ? 6'(DRAIN_TIMES - 1) : 6'(LAST_TIME)));
    if (p.running && in_drain && time_wrap) begin
      n = IDLE;
    end else if (p.running) begin
      n.phase = p.phase + 2'd1;
      if (time_wrap) begin
        n.symbol_time = '0;
        n.window      = p.window + 4'd1;
      end else if (p.phase == 2'd3) begin
        n.symbol_time = p.symbol_time + 6'd1;
      end
    end
    return n;
  endfunction

  function automatic logic upper_bank(input logic [3:0] window);
    return (NUM_ENGINES == 2) && (window >= 4'd6) && (window < 4'(WINDOWS));
  endfunction

  function automatic logic [2:0] bank_window(input logic [3:0] window);
    return (window >= 4'd6) ? 3'(window - 4'd6) : window[2:0];
  endfunction

  function automatic inner_time_t time_of(input position_t p);
    inner_time_t t;
    logic        in_window;
    logic        in_drain;
    in_window       = p.running && (p.window < 4'(WINDOWS));
    in_drain        = p.running && (p.window == 4'(WINDOWS));
    t.running       = p.running;
    t.window        = p.window;
    t.symbol_time   = p.symbol_time;
    t.phase         = p.phase;
    t.phase_is      = 4'b0001 << p.phase;
    t.symbol        = in_window && (p.symbol_time != '0);
    t.first_half    = in_window && (p.symbol_time >= 6'd1) && (p.symbol_time <= 6'd21);
    t.second_half   = in_window && (p.symbol_time >= 6'd22);
    t.start_time    = in_window && (p.symbol_time == '0);
    t.crossing_time = in_window && (p.symbol_time == 6'd22);
    t.metric_time   = in_window && (p.symbol_time >= 6'd24);
    t.half_end      = in_drain && (p.phase == 2'd3) && (p.symbol_time == 6'(DRAIN_TIMES - 1));
    return t;
  endfunction

  // Rows of pair p of bank window w are 2 (21 w + p) and 2 (21 w + p) + 1.
  // A priori word m0 of local symbol l is (5 l) div 4.
  function automatic inner_slots_t slots_of(input position_t p);
    inner_slots_t s;
    logic         in_window;
    logic         in_drain;
    logic         second_half;
    logic [4:0]   pair;
    logic [7:0]   first_symbol;
    logic [7:0]   read_symbol;
    logic [10:0]  read_bit;
    logic [8:0]   metric_set;

    in_window    = p.running && (p.window < 4'(WINDOWS));
    in_drain     = p.running && (p.window == 4'(WINDOWS));
    second_half  = in_window && (p.symbol_time >= 6'd22);
    pair         = (p.symbol_time <= 6'd21) ? 5'(p.symbol_time - 6'd1) : 5'(6'd42 - p.symbol_time);
    first_symbol = 8'd42 * 8'(bank_window(p.window));
    read_symbol  = p.phase[1] ? (first_symbol + 8'd41 - 8'(p.symbol_time))
                              : (first_symbol + 8'(p.symbol_time));
    read_bit     = {1'b0, read_symbol, 2'b00} + 11'(read_symbol);
    metric_set   = METRIC_WORD + (p.window[0] ? 9'd21 : 9'd0);

    // Slot store
    s.slot_rd    = in_window && (p.symbol_time != '0) && !p.phase[0];
    s.slot_row   = {7'd21 * 7'(bank_window(p.window)) + 7'(pair), p.phase[1]};
    s.upper_bank = upper_bank(p.window);

    // Port A
    s.a_read   = in_window && (p.symbol_time <= 6'd41);
    s.a_addr   = read_bit[10:2] + 9'(p.phase[0]);
    s.a_offset = read_bit[1:0];

    // Port B, one address for the three word requests. Pair p is written
    // at phi 0 of symbol time p + 3, once its metrics are known, so pairs
    // 19 and 20 take the phi 0 slots of the first two steps of the second
    // half. Those steps take the two pairs from registers.
    s.end_read    = in_window && (p.symbol_time == '0) && (p.phase == 2'd0) && (p.window < 4'(WINDOWS - 1));
    s.pair_write  = in_window && (p.symbol_time >= 6'd3) && (p.symbol_time <= 6'd23) && (p.phase == 2'd0);
    s.metric_read = second_half && (p.symbol_time >= 6'd24) && (p.phase == 2'd0);
    if (p.symbol_time == '0) begin
      s.b_addr = END_WORD + 9'(bank_window(p.window));
    end else if (p.symbol_time <= 6'd23) begin
      s.b_addr = metric_set + 9'(p.symbol_time) - 9'd3;
    end else begin
      s.b_addr = metric_set + 9'd42 - 9'(p.symbol_time);
    end

    // Lane drain slots
    s.drain_slot     = (in_window && (p.symbol_time == '0) && (p.phase != 2'd0))
                       || (in_window && (p.symbol_time >= 6'd1) && (p.symbol_time <= 6'd21)
                           && (p.phase == 2'd1))
                       || (in_drain && (p.phase != 2'd0));
    s.fwd_slot       = second_half ? p.phase[0] : s.drain_slot;
    s.bwd_slot       = second_half ? p.phase[1] : s.drain_slot;
    s.pop_upper_bank = second_half ? upper_bank(p.window) : upper_bank(p.window - 4'd1);
    s.read_back      = in_window && (p.symbol_time >= 6'd1) && (p.symbol_time <= 6'd21) && p.phase[1];
    return s;
  endfunction

  // ---------------------------------------------------------------
  // Position two cycles ahead
  // ---------------------------------------------------------------

  // The calendar of the next cycle is decoded a cycle early from the
  // position two cycles ahead, which takes no start or abandon in
  // between. A start or abandon corrects it over the two cycles after.
  position_t    lead_q;
  position_t    lead;
  inner_time_t  lead_time_q;
  inner_slots_t lead_slots_q;
  logic         started_q;
  logic         lead_valid_q;

  always_comb begin
    if (started_q) begin
      lead = advance(advance(FIRST));
    end else if (lead_valid_q) begin
      lead = lead_q;
    end else begin
      lead = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_q       <= IDLE;
      lead_time_q  <= '0;
      lead_slots_q <= '0;
      started_q    <= 1'b0;
      lead_valid_q <= 1'b0;
    end else begin
      lead_q       <= advance(lead);
      lead_time_q  <= time_of(lead);
      lead_slots_q <= slots_of(lead);
      started_q    <= start;
      lead_valid_q <= !abandon;
    end
  end

  // ---------------------------------------------------------------
  // Next cycle
  // ---------------------------------------------------------------

  // A start comes only while the engine is idle, and the first cycle of
  // a half differs from an idle cycle only by bits that it sets, so the
  // start sets just those bits. An abandon makes the next cycle idle.
  localparam inner_time_t  START_TIME  = time_of(FIRST) & ~time_of(IDLE);
  localparam inner_slots_t START_SLOTS = slots_of(FIRST) & ~slots_of(IDLE);

  inner_time_t calendar_time;
  inner_time_t next_time;

  always_comb begin
    if (started_q) begin
      calendar_time  = time_of(advance(FIRST));
      calendar_slots = slots_of(advance(FIRST));
    end else if (lead_valid_q) begin
      calendar_time  = lead_time_q;
      calendar_slots = lead_slots_q;
    end else begin
      calendar_time  = time_of(IDLE);
      calendar_slots = slots_of(IDLE);
    end

    next_time  = (abandon ? time_of(IDLE) : calendar_time) | (start ? START_TIME : '0);
    next_slots = (abandon ? slots_of(IDLE) : calendar_slots) | (start ? START_SLOTS : '0);
  end

  assign next_running = next_time.running;

  // ---------------------------------------------------------------
  // This cycle
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now           <= '0;
      done          <= 1'b0;
      slot_rd       <= 1'b0;
      slot_row      <= '0;
      slot_field_hi <= 1'b0;
    end else begin
      now           <= next_time;
      done          <= now.half_end && !abandon;
      slot_rd       <= next_slots.slot_rd;
      slot_row      <= next_slots.slot_row;
      slot_field_hi <= next_slots.upper_bank;

      assert (!(start && now.running));
    end
  end

  assign sched_window     = now.window;
  assign sched_phase      = now.phase;
  assign sched_active     = now.running;
  assign sched_first_half = now.first_half;

  // ---------------------------------------------------------------
  // Symbol stages
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid        <= '0;
      stage_window       <= '0;
      stage_time         <= '0;
      stage_second_half  <= '0;
      stage_last         <= '0;
      stage_window_first <= '0;
      stage_window_last  <= '0;
      stage1_first       <= 1'b0;
      stage1_crossing    <= 1'b0;
    end else if (abandon) begin
      stage_valid <= '0;
    end else if (now.phase_is[3]) begin
      stage_valid        <= {stage_valid[2:1], now.symbol};
      stage_window       <= {stage_window[2:1], now.window};
      stage_time         <= {stage_time[2:1], now.symbol_time};
      stage_second_half  <= {stage_second_half[2:1], (now.symbol_time >= 6'd22)};
      stage_last         <= {stage_last[2], (stage_time[1] == 6'd42)};
      stage_window_first <= {stage_window_first[1], (now.window == 4'd0)};
      stage_window_last  <= {stage_window_last[1], (now.window == 4'(WINDOWS - 1))};
      stage1_first       <= (now.symbol_time == 6'd1);
      stage1_crossing    <= (now.symbol_time == 6'd22);
    end
  end

endmodule
