// ---------------------------------------------------------------
// inner_engine.sv : inner SISO decoder of one engine
// ---------------------------------------------------------------

module inner_engine
  import scppm_pkg::*;
#(
  parameter int NUM_ENGINES = 4,
  parameter int ENGINE      = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        abandon,
  input  logic        first_iter,
  input  logic [7:0]  scale,
  output logic        done,

  // Schedule
  output logic        slot_rd,
  output logic [7:0]  slot_row,
  output logic        slot_field_hi,
  output logic [3:0]  sched_window,
  output logic        sched_first_half,
  output logic [1:0]  sched_phase,
  output logic        sched_active,
  input  logic [95:0] slot_field,

  // LLR bank, port A on bank_hi and port B on b_bank_hi
  output logic        bank_hi,
  output logic        a_en,
  output logic        a_we,
  output logic [8:0]  a_addr,
  output logic [31:0] a_wdata,
  output logic [31:0] a_mask,
  input  logic [31:0] a_rdata,
  output logic        b_bank_hi,
  output logic        b_en,
  output logic        b_we,
  output logic [8:0]  b_addr,
  output logic [31:0] b_wdata,
  output logic [31:0] b_mask,
  input  logic [31:0] b_rdata,

  // Metrics passed between engines
  input  logic [8:0]  alpha_start_in,
  output logic [8:0]  alpha_end_out,
  input  logic [8:0]  beta_end_in,
  output logic [8:0]  beta_start_out
);

  localparam bit  FIRST       = (ENGINE == 0);
  localparam bit  LAST        = (ENGINE == NUM_ENGINES - 1);

  // ---------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------

  inner_slots_t    calendar_slots;
  logic            next_running;
  inner_slots_t    next_slots;
  inner_time_t     now;
  logic [3:1]      stage_valid;
  logic [3:1][3:0] stage_window;
  logic [3:1][5:0] stage_time;
  logic [3:1]      stage_second_half;
  logic [3:2]      stage_last;
  logic [2:1]      stage_window_first;
  logic [2:1]      stage_window_last;
  logic            stage1_first;
  logic            stage1_crossing;

  inner_schedule #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_schedule (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .abandon            (abandon),
    .calendar_slots     (calendar_slots),
    .next_running       (next_running),
    .next_slots         (next_slots),
    .now                (now),
    .stage_valid        (stage_valid),
    .stage_window       (stage_window),
    .stage_time         (stage_time),
    .stage_second_half  (stage_second_half),
    .stage_last         (stage_last),
    .stage_window_first (stage_window_first),
    .stage_window_last  (stage_window_last),
    .stage1_first       (stage1_first),
    .stage1_crossing    (stage1_crossing),
    .done               (done),
    .slot_rd            (slot_rd),
    .slot_row           (slot_row),
    .slot_field_hi      (slot_field_hi),
    .sched_window       (sched_window),
    .sched_first_half   (sched_first_half),
    .sched_phase        (sched_phase),
    .sched_active       (sched_active)
  );

  // ---------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------

  logic lanes_busy;
  logic core_clk;
  logic lane_clk;

  assign lanes_busy = ((stage_valid & stage_second_half) != '0) || now.second_half;

  clock_gate u_core_gate (
    .clk     (clk),
    .enable  (now.running),
    .scan_en (scan_en),
    .gclk    (core_clk)
  );

  clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (lanes_busy),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // ---------------------------------------------------------------
  // Slot metric table
  // ---------------------------------------------------------------

  // The scale is taken with the start and the table built from it in
  // the next cycles, well before the first slot data arrive. Counts 1,
  // 2 and 4 need only shifts of the scale, and 6 is 3 shifted.
  logic [7:0]      scale_q;
  logic [9:3]      scale3_q;
  logic [6:0]      metric5_q;
  logic [6:0]      metric7_q;
  logic [9:0]      scale3;
  logic [10:0]     scale5;
  logic [10:0]     scale7;
  logic [7:0][6:0] slot_metric;

  assign scale3 = 10'(scale_q) * 10'd3;
  assign scale5 = 11'(scale_q) * 11'd5;
  assign scale7 = 11'(scale_q) * 11'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_q <= '0;
    end else if (start) begin
      scale_q <= scale;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale3_q  <= '0;
      metric5_q <= '0;
      metric7_q <= '0;
    end else begin
      scale3_q  <= scale3[9:3];
      metric5_q <= scale5[10:4];
      metric7_q <= scale7[10:4];
    end
  end

  assign slot_metric[0] = 7'd0;
  assign slot_metric[1] = 7'(scale_q[7:4]);
  assign slot_metric[2] = 7'(scale_q[7:3]);
  assign slot_metric[3] = 7'(scale3_q[9:4]);
  assign slot_metric[4] = 7'(scale_q[7:2]);
  assign slot_metric[5] = metric5_q;
  assign slot_metric[6] = scale3_q[9:3];
  assign slot_metric[7] = metric7_q;

  // ---------------------------------------------------------------
  // A priori values
  // ---------------------------------------------------------------

  // Word m0 arrives at phi 2 (forward) or phi 0 (backward), word m0 + 1
  // one cycle later, and the five values start at the read's offset.
  // The first iteration's zero values are applied at the registers.
  logic [3:0][6:0] word0_q;
  logic [7:0][6:0] apriori_lanes;
  logic [4:0][6:0] apriori;
  logic [1:0]      apriori_offset;
  logic [4:0][6:0] fwd_apriori_q;
  inner_terms_t    fwd_terms_q;
  inner_terms_t    bwd_terms_q;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      apriori_lanes[n]     = word0_q[n];
      apriori_lanes[n + 4] = a_rdata[8 * n +: 7];
    end
    for (int i = 0; i < 5; i++) begin
      apriori[i] = apriori_lanes[3'(apriori_offset) + 3'(i)];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_q       <= '0;
      fwd_apriori_q <= '0;
      fwd_terms_q   <= '0;
      bwd_terms_q   <= '0;
    end else begin
      if (now.phase_is[0] || now.phase_is[2]) begin
        for (int n = 0; n < 4; n++) begin
          word0_q[n] <= a_rdata[8 * n +: 7];
        end
      end

      if (now.phase_is[3]) begin
        fwd_apriori_q <= first_iter ? '0 : apriori;
      end

      // Both recursions change symbol after phi 1
      if (now.phase_is[1]) begin
        fwd_terms_q <= inner_terms(fwd_apriori_q);
        bwd_terms_q <= first_iter ? '0 : inner_terms(apriori);
      end
    end
  end

  // ---------------------------------------------------------------
  // Branch metrics
  // ---------------------------------------------------------------

  // Groups 0 and 2 come from the row read, groups 1 and 3 from the held
  // upper slots. Each recursion takes the half that holds its symbol,
  // which is known from phi 1 of the symbol time for its four groups.
  // Group g is built at phi g + 2, and its selects are registered a
  // cycle ahead, the group once for each recursion. They are stale only
  // in the first cycle of a half, which builds no symbol's metrics.
  logic [1:0]       fwd_group_q;
  logic [1:0]       bwd_group_q;
  logic             branch_held_q;
  logic             branch_second_q;
  logic [47:0]      slot_hold_q;
  logic [23:0]      low_counts;
  logic [23:0]      high_counts;
  logic [7:0][9:0]  fwd_branch0;
  logic [7:0][9:0]  bwd_branch0;
  logic [6:0]       fwd_step;
  logic [6:0]       bwd_step;
  logic [6:0]       fwd_step_q;
  logic [6:0]       bwd_step_q;
  logic [7:0][9:0]  fwd_branch_q;
  logic [7:0][9:0]  bwd_branch_q;

  assign low_counts  = branch_held_q ? slot_hold_q[23:0] : slot_field[23:0];
  assign high_counts = branch_held_q ? slot_hold_q[47:24] : slot_field[71:48];

  inner_branch u_fwd_branch (
    .counts      (branch_second_q ? high_counts : low_counts),
    .group       (fwd_group_q),
    .slot_metric (slot_metric),
    .terms       (fwd_terms_q),
    .branch0     (fwd_branch0),
    .state_step  (fwd_step)
  );

  inner_branch u_bwd_branch (
    .counts      (branch_second_q ? low_counts : high_counts),
    .group       (bwd_group_q),
    .slot_metric (slot_metric),
    .terms       (bwd_terms_q),
    .branch0     (bwd_branch0),
    .state_step  (bwd_step)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_group_q     <= '0;
      bwd_group_q     <= '0;
      branch_held_q   <= 1'b0;
      branch_second_q <= 1'b0;
      slot_hold_q     <= '0;
      fwd_branch_q    <= '0;
      bwd_branch_q    <= '0;
      fwd_step_q      <= '0;
      bwd_step_q      <= '0;
    end else begin
      fwd_group_q   <= now.phase + 2'd3;
      bwd_group_q   <= now.phase + 2'd3;
      branch_held_q <= now.phase_is[0] || now.phase_is[2];
      if (now.phase_is[1]) begin
        branch_second_q <= now.second_half;
      end
      if (now.phase_is[0] || now.phase_is[2]) begin
        slot_hold_q <= {slot_field[95:72], slot_field[47:24]};
      end
      fwd_branch_q <= fwd_branch0;
      bwd_branch_q <= bwd_branch0;
      fwd_step_q   <= fwd_step;
      bwd_step_q   <= bwd_step;
    end
  end

  // ---------------------------------------------------------------
  // Recursions
  // ---------------------------------------------------------------

  logic [1:0][9:0] fwd_metric_q;
  logic [1:0][9:0] bwd_metric_q;
  logic [1:0][9:0] fwd_metric_next;
  logic [1:0][9:0] bwd_metric_next;

  inner_recursion #(
    .FORWARD (1'b1)
  ) u_fwd_recursion (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .branch0         (fwd_branch_q),
    .state_step      (fwd_step_q),
    .load_next       (now.phase_is[0]),
    .metric          (fwd_metric_q),
    .metric_next     (fwd_metric_next)
  );

  inner_recursion #(
    .FORWARD (1'b0)
  ) u_bwd_recursion (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .branch0         (bwd_branch_q),
    .state_step      (bwd_step_q),
    .load_next       (now.phase_is[0]),
    .metric          (bwd_metric_q),
    .metric_next     (bwd_metric_next)
  );

  // ---------------------------------------------------------------
  // Starting values
  // ---------------------------------------------------------------

  // A stored metric starts state 0 at zero
  logic [8:0]      end_read_q;
  logic [1:0][9:0] fwd_start;
  logic [1:0][9:0] bwd_start;
  logic            window_start_q;
  logic            metric_update_q;

  always_comb begin
    if (FIRST) begin
      fwd_start = {KNOWN_STATE_METRIC, 10'd0};
    end else if (first_iter) begin
      fwd_start = '0;
    end else begin
      fwd_start = {10'(signed'(alpha_start_in)), 10'd0};
    end

    if (stage_window_last[1]) begin
      bwd_start = LAST ? '0 : {10'(signed'(beta_end_in)), 10'd0};
    end else if (first_iter) begin
      bwd_start = '0;
    end else begin
      bwd_start = {10'(signed'(end_read_q)), 10'd0};
    end
  end

  // The first symbol's update would come at phi 1 of stage 2, and the
  // starting value is loaded at phi 1 of stage 1. Both enables are
  // registered at phi 0, when the stages hold.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start_q  <= 1'b0;
      metric_update_q <= 1'b0;
    end else begin
      window_start_q  <= now.phase_is[0] && stage_valid[1] && stage1_first && !abandon;
      metric_update_q <= now.phase_is[0] && stage_valid[2] && !abandon;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_metric_q <= '0;
      bwd_metric_q <= '0;
    end else begin
      if (window_start_q && stage_window_first[1]) begin
        fwd_metric_q <= fwd_start;
      end else if (metric_update_q) begin
        fwd_metric_q <= fwd_metric_next;
      end

      if (window_start_q) begin
        bwd_metric_q <= bwd_start;
      end else if (metric_update_q) begin
        bwd_metric_q <= bwd_metric_next;
      end
    end
  end

  // ---------------------------------------------------------------
  // Stored metrics and window metric reads
  // ---------------------------------------------------------------

  // Pairs 20 and 19 are needed at the start of the second half before
  // they can be read back, so they come from these registers instead.
  logic [8:0]  fwd_live;
  logic [8:0]  bwd_live;
  logic [8:0]  fwd_stored_q;
  logic [8:0]  bwd_stored_q;
  logic [17:0] metric_read_q;

  assign fwd_live = sat9(fwd_metric_q[1] - fwd_metric_q[0]);
  assign bwd_live = sat9(bwd_metric_q[1] - bwd_metric_q[0]);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_stored_q  <= '0;
      bwd_stored_q  <= '0;
      metric_read_q <= '0;
      end_read_q    <= '0;
    end else begin
      fwd_stored_q <= fwd_live;
      bwd_stored_q <= bwd_live;

      if (now.phase_is[2]) begin
        if (now.start_time) begin
          end_read_q <= b_rdata[8:0];
        end else if (now.crossing_time) begin
          metric_read_q <= {bwd_stored_q, fwd_stored_q};
        end else if (now.metric_time) begin
          metric_read_q <= {b_rdata[24:16], b_rdata[8:0]};
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Engine boundary metrics
  // ---------------------------------------------------------------

  logic       end_capture;
  logic       window_done;
  logic [8:0] alpha_end_q;
  logic [8:0] beta_start_q;

  assign window_done = now.phase_is[3] && stage_valid[2] && stage_last[2];
  assign end_capture = window_done && !stage_window_first[2];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_end_q  <= '0;
      beta_start_q <= '0;
    end else if (window_done) begin
      if (stage_window_last[2]) begin
        alpha_end_q <= fwd_stored_q;
      end
      if (stage_window_first[2]) begin
        beta_start_q <= bwd_stored_q;
      end
    end
  end

  assign alpha_end_out  = alpha_end_q;
  assign beta_start_out = beta_start_q;

  // ---------------------------------------------------------------
  // LLR lanes
  // ---------------------------------------------------------------

  // Each lane takes the other recursion's stored metric as its parity
  // (forward) or state (backward) term at phi 2, and its own live metric
  // as the other term. The forward lane takes its live metric a cycle
  // later from the stored register, so the backward lane's state term
  // is held for that cycle too.
  logic [8:0]             fwd_other;
  logic [8:0]             bwd_other;
  logic [8:0]             bwd_other_q;
  logic [4:0][1:0][10:0]  fwd_lane_q;
  logic [4:0][1:0][10:0]  bwd_lane_q;
  logic [4:0][1:0][10:0]  fwd_lane_next;
  logic [4:0][1:0][10:0]  bwd_lane_next;
  logic [4:0][6:0]        fwd_extrinsic;
  logic [4:0][6:0]        bwd_extrinsic;

  assign fwd_other = stage1_crossing ? bwd_stored_q : metric_read_q[17:9];
  assign bwd_other = stage1_crossing ? fwd_stored_q : metric_read_q[8:0];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bwd_other_q <= '0;
    end else if (now.phase_is[2]) begin
      bwd_other_q <= bwd_other;
    end
  end

  inner_llr_lane u_fwd_lane (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .phase_is    (now.phase_is),
    .branch0     (fwd_branch_q),
    .apriori     ({fwd_terms_q.la4, fwd_terms_q.la3, fwd_terms_q.la2, fwd_terms_q.la1, fwd_terms_q.la0}),
    .parity_term (fwd_other),
    .state_term  (fwd_stored_q),
    .lane_sum    (fwd_lane_q),
    .lane_next   (fwd_lane_next),
    .extrinsic   (fwd_extrinsic)
  );

  inner_llr_lane u_bwd_lane (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .phase_is    (now.phase_is),
    .branch0     (bwd_branch_q),
    .apriori     ({bwd_terms_q.la4, bwd_terms_q.la3, bwd_terms_q.la2, bwd_terms_q.la1, bwd_terms_q.la0}),
    .parity_term (bwd_live),
    .state_term  (bwd_other_q),
    .lane_sum    (bwd_lane_q),
    .lane_next   (bwd_lane_next),
    .extrinsic   (bwd_extrinsic)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_lane_q <= '0;
      bwd_lane_q <= '0;
    end else begin
      fwd_lane_q <= fwd_lane_next;
      bwd_lane_q <= bwd_lane_next;
    end
  end

  // ---------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------

  assign a_we    = 1'b0;
  assign a_wdata = '0;
  assign a_mask  = '0;

  inner_ports #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_ports (
    .clk               (clk),
    .rst_n             (rst_n),
    .first_iter        (first_iter),
    .abandon           (abandon),
    .running           (now.running),
    .push_phase        (now.phase_is[3]),
    .calendar_slots    (calendar_slots),
    .next_running      (next_running),
    .next_slots        (next_slots),
    .stage_valid       (stage_valid[3]),
    .stage_window      (stage_window[3]),
    .stage_time        (stage_time[3]),
    .stage_second_half (stage_second_half[3]),
    .stage_last        (stage_last[3]),
    .fwd_extrinsic     (fwd_extrinsic),
    .bwd_extrinsic     (bwd_extrinsic),
    .lanes_busy        (lanes_busy),
    .fwd_stored        (fwd_stored_q),
    .bwd_stored        (bwd_stored_q),
    .end_capture       (end_capture),
    .end_window        (stage_window[2] - 4'd1),
    .end_value         (bwd_stored_q),
    .bank_hi           (bank_hi),
    .a_en              (a_en),
    .a_addr            (a_addr),
    .a_offset          (apriori_offset),
    .b_bank_hi         (b_bank_hi),
    .b_en              (b_en),
    .b_we              (b_we),
    .b_addr            (b_addr),
    .b_wdata           (b_wdata),
    .b_mask            (b_mask)
  );

endmodule
