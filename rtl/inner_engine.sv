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

  localparam int  WINDOWS     = (NUM_ENGINES == 2) ? 12 : 6;
  localparam bit  FIRST       = (ENGINE == 0);
  localparam bit  LAST        = (ENGINE == NUM_ENGINES - 1);

  // ---------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------

  logic            running;
  logic [3:0]      window;
  logic [5:0]      symbol_time;
  logic [1:0]      phase;
  logic            next_running;
  logic [3:0]      next_window;
  logic [5:0]      next_symbol_time;
  logic [1:0]      next_phase;
  logic [3:1]      stage_valid;
  logic [3:1][3:0] stage_window;
  logic [3:1][5:0] stage_time;

  inner_schedule #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_schedule (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .abandon          (abandon),
    .running          (running),
    .window           (window),
    .symbol_time      (symbol_time),
    .phase            (phase),
    .next_running     (next_running),
    .next_window      (next_window),
    .next_symbol_time (next_symbol_time),
    .next_phase       (next_phase),
    .stage_valid      (stage_valid),
    .stage_window     (stage_window),
    .stage_time       (stage_time),
    .done             (done),
    .slot_rd          (slot_rd),
    .slot_row         (slot_row),
    .slot_field_hi    (slot_field_hi),
    .sched_window     (sched_window),
    .sched_first_half (sched_first_half),
    .sched_phase      (sched_phase),
    .sched_active     (sched_active)
  );

  // ---------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------

  logic [3:1] lane_stage;
  logic       lanes_busy;
  logic       core_clk;
  logic       lane_clk;

  always_comb begin
    for (int n = 1; n <= 3; n++) begin
      lane_stage[n] = stage_valid[n] && (stage_time[n] >= 6'd22);
    end
  end

  assign lanes_busy = (lane_stage != '0)
                      || (running && (window < 4'(WINDOWS)) && (symbol_time >= 6'd22));

  clock_gate u_core_gate (
    .clk     (clk),
    .enable  (running),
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

  // Counts 1, 2 and 4 need only shifts of the scale, and 6 is 3 shifted
  logic [7:2]      scale_q;
  logic [9:3]      scale3_q;
  logic [6:0]      metric5_q;
  logic [6:0]      metric7_q;
  logic [9:0]      scale3;
  logic [10:0]     scale5;
  logic [10:0]     scale7;
  logic [7:0][6:0] slot_metric;

  assign scale3 = 10'(scale) * 10'd3;
  assign scale5 = 11'(scale) * 11'd5;
  assign scale7 = 11'(scale) * 11'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_q   <= '0;
      scale3_q  <= '0;
      metric5_q <= '0;
      metric7_q <= '0;
    end else if (start) begin
      scale_q   <= scale[7:2];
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
      apriori[i] = first_iter ? 7'd0 : apriori_lanes[3'(apriori_offset) + 3'(i)];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_q       <= '0;
      fwd_apriori_q <= '0;
      fwd_terms_q   <= '0;
      bwd_terms_q   <= '0;
    end else begin
      if (!phase[0]) begin
        for (int n = 0; n < 4; n++) begin
          word0_q[n] <= a_rdata[8 * n +: 7];
        end
      end

      if (phase == 2'd3) begin
        fwd_apriori_q <= apriori;
      end

      // Both recursions change symbol after phi 1
      if (phase == 2'd1) begin
        fwd_terms_q <= inner_terms(fwd_apriori_q);
        bwd_terms_q <= inner_terms(apriori);
      end
    end
  end

  // ---------------------------------------------------------------
  // Branch metrics
  // ---------------------------------------------------------------

  // Groups 0 and 2 come from the row read, groups 1 and 3 from the held
  // upper slots. Each recursion takes the half that holds its symbol.
  logic [1:0]       branch_group;
  logic             branch_second;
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

  assign branch_group  = phase + 2'd2;
  assign branch_second = phase[1] ? (symbol_time >= 6'd22) : (stage_time[1] >= 6'd22);
  assign low_counts    = phase[0] ? slot_hold_q[23:0] : slot_field[23:0];
  assign high_counts   = phase[0] ? slot_hold_q[47:24] : slot_field[71:48];

  inner_branch u_fwd_branch (
    .counts      (branch_second ? high_counts : low_counts),
    .group       (branch_group),
    .slot_metric (slot_metric),
    .terms       (fwd_terms_q),
    .branch0     (fwd_branch0),
    .state_step  (fwd_step)
  );

  inner_branch u_bwd_branch (
    .counts      (branch_second ? low_counts : high_counts),
    .group       (branch_group),
    .slot_metric (slot_metric),
    .terms       (bwd_terms_q),
    .branch0     (bwd_branch0),
    .state_step  (bwd_step)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_hold_q  <= '0;
      fwd_branch_q <= '0;
      bwd_branch_q <= '0;
      fwd_step_q   <= '0;
      bwd_step_q   <= '0;
    end else begin
      if (!phase[0]) begin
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
    .accumulate_load (phase == 2'd1),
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
    .accumulate_load (phase == 2'd1),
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
  logic            window_start;
  logic            metric_update;

  always_comb begin
    if (FIRST) begin
      fwd_start = {KNOWN_STATE_METRIC, 10'd0};
    end else if (first_iter) begin
      fwd_start = '0;
    end else begin
      fwd_start = {10'(signed'(alpha_start_in)), 10'd0};
    end

    if (stage_window[1] == 4'(WINDOWS - 1)) begin
      bwd_start = LAST ? '0 : {10'(signed'(beta_end_in)), 10'd0};
    end else if (first_iter) begin
      bwd_start = '0;
    end else begin
      bwd_start = {10'(signed'(end_read_q)), 10'd0};
    end
  end

  // The first symbol's update would come at phi 1 of stage 2, and the
  // starting value is loaded at phi 1 of stage 1.
  assign window_start  = (phase == 2'd1) && stage_valid[1] && (stage_time[1] == 6'd1);
  assign metric_update = (phase == 2'd1) && stage_valid[2];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_metric_q <= '0;
      bwd_metric_q <= '0;
    end else begin
      if (window_start && (stage_window[1] == 4'd0)) begin
        fwd_metric_q <= fwd_start;
      end else if (metric_update) begin
        fwd_metric_q <= fwd_metric_next;
      end

      if (window_start) begin
        bwd_metric_q <= bwd_start;
      end else if (metric_update) begin
        bwd_metric_q <= bwd_metric_next;
      end
    end
  end

  // ---------------------------------------------------------------
  // Stored metrics and window metric reads
  // ---------------------------------------------------------------

  // Pairs 20 and 19 are needed at the start of the second half before
  // they can be read back, so they come from these registers instead.
  logic [8:0]  fwd_stored_q;
  logic [8:0]  bwd_stored_q;
  logic [17:0] metric_read_q;
  logic        in_window;

  assign in_window = running && (window < 4'(WINDOWS));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_stored_q  <= '0;
      bwd_stored_q  <= '0;
      metric_read_q <= '0;
      end_read_q    <= '0;
    end else begin
      fwd_stored_q <= sat9(fwd_metric_q[1] - fwd_metric_q[0]);
      bwd_stored_q <= sat9(bwd_metric_q[1] - bwd_metric_q[0]);

      if (in_window && (phase == 2'd2)) begin
        if (symbol_time == 6'd0) begin
          end_read_q <= b_rdata[8:0];
        end else if (symbol_time == 6'd22) begin
          metric_read_q <= {bwd_stored_q, fwd_stored_q};
        end else if (symbol_time >= 6'd24) begin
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

  assign window_done = (phase == 2'd3) && stage_valid[2] && (stage_time[2] == 6'd42);
  assign end_capture = window_done && (stage_window[2] != 4'd0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_end_q  <= '0;
      beta_start_q <= '0;
    end else if (window_done) begin
      if (stage_window[2] == 4'(WINDOWS - 1)) begin
        alpha_end_q <= fwd_stored_q;
      end
      if (stage_window[2] == 4'd0) begin
        beta_start_q <= bwd_stored_q;
      end
    end
  end

  assign alpha_end_out  = alpha_end_q;
  assign beta_start_out = beta_start_q;

  // ---------------------------------------------------------------
  // LLR lanes
  // ---------------------------------------------------------------

  logic                   crossing;
  logic [4:0][1:0][10:0]  fwd_lane_q;
  logic [4:0][1:0][10:0]  bwd_lane_q;
  logic [4:0][1:0][10:0]  fwd_lane_next;
  logic [4:0][1:0][10:0]  bwd_lane_next;
  logic [4:0][6:0]        fwd_extrinsic;
  logic [4:0][6:0]        bwd_extrinsic;

  assign crossing = (stage_time[1] == 6'd22);

  inner_llr_lane #(
    .FORWARD (1'b1)
  ) u_fwd_lane (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .branch0      (fwd_branch_q),
    .apriori      ({fwd_terms_q.la4, fwd_terms_q.la3, fwd_terms_q.la2, fwd_terms_q.la1, fwd_terms_q.la0}),
    .live_metric  (fwd_metric_q),
    .other_stored (crossing ? bwd_stored_q : metric_read_q[17:9]),
    .lane_sum     (fwd_lane_q),
    .lane_next    (fwd_lane_next),
    .extrinsic    (fwd_extrinsic)
  );

  inner_llr_lane #(
    .FORWARD (1'b0)
  ) u_bwd_lane (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .branch0      (bwd_branch_q),
    .apriori      ({bwd_terms_q.la4, bwd_terms_q.la3, bwd_terms_q.la2, bwd_terms_q.la1, bwd_terms_q.la0}),
    .live_metric  (bwd_metric_q),
    .other_stored (crossing ? fwd_stored_q : metric_read_q[8:0]),
    .lane_sum     (bwd_lane_q),
    .lane_next    (bwd_lane_next),
    .extrinsic    (bwd_extrinsic)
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
    .clk              (clk),
    .rst_n            (rst_n),
    .first_iter       (first_iter),
    .abandon          (abandon),
    .running          (running),
    .phase            (phase),
    .next_running     (next_running),
    .next_window      (next_window),
    .next_symbol_time (next_symbol_time),
    .next_phase       (next_phase),
    .stage_valid      (stage_valid[3]),
    .stage_window     (stage_window[3]),
    .stage_time       (stage_time[3]),
    .fwd_extrinsic    (fwd_extrinsic),
    .bwd_extrinsic    (bwd_extrinsic),
    .lanes_busy       (lanes_busy),
    .fwd_stored       (fwd_stored_q),
    .bwd_stored       (bwd_stored_q),
    .end_capture      (end_capture),
    .end_window       (stage_window[2] - 4'd1),
    .end_value        (bwd_stored_q),
    .bank_hi          (bank_hi),
    .a_en             (a_en),
    .a_addr           (a_addr),
    .a_offset         (apriori_offset),
    .b_bank_hi        (b_bank_hi),
    .b_en             (b_en),
    .b_we             (b_we),
    .b_addr           (b_addr),
    .b_wdata          (b_wdata),
    .b_mask           (b_mask)
  );

endmodule
