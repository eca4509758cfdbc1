// ---------------------------------------------------------------
// inner_ports.sv : LLR bank port calendar of the inner half
// ---------------------------------------------------------------

module inner_ports
  import scppm_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            first_iter,
  input  logic            abandon,

  // Calendar of this cycle and of the next, as decoded and after this
  // cycle's start or abandon
  input  logic            running,
  input  logic            push_phase,
  input  inner_slots_t    calendar_slots,
  input  logic            next_running,
  input  inner_slots_t    next_slots,

  // Extrinsic values of the symbols in stage 3
  input  logic            stage_valid,
  input  logic [3:0]      stage_window,
  input  logic [5:0]      stage_time,
  input  logic            stage_second_half,
  input  logic            stage_last,
  input  logic [4:0][6:0] fwd_extrinsic,
  input  logic [4:0][6:0] bwd_extrinsic,
  input  logic            lanes_busy,

  // Window metrics and window-end metrics
  input  logic [8:0]      fwd_stored,
  input  logic [8:0]      bwd_stored,
  input  logic            end_capture,
  input  logic [3:0]      end_window,
  input  logic [8:0]      end_value,

  output logic            bank_hi,
  output logic            a_en,
  output logic [8:0]      a_addr,
  output logic [1:0]      a_offset,
  output logic            b_bank_hi,
  output logic            b_en,
  output logic            b_we,
  output logic [8:0]      b_addr,
  output logic [31:0]     b_wdata,
  output logic [31:0]     b_mask
);

  localparam int WINDOWS = (NUM_ENGINES == 2) ? 12 : 6;

  localparam logic [8:0]  END_WORD        = 9'd357;
  localparam logic [31:0] METRIC_MASK     = 32'h01FF_01FF;
  localparam logic [31:0] END_METRIC_MASK = 32'h0000_01FF;

  function automatic logic upper_bank(input logic [3:0] window);
    return (NUM_ENGINES == 2) && (window >= 4'd6) && (window < 4'(WINDOWS));
  endfunction

  function automatic logic [2:0] bank_window(input logic [3:0] window);
    return (window >= 4'd6) ? 3'(window - 4'd6) : window[2:0];
  endfunction

  // ---------------------------------------------------------------
  // Port A, a priori reads one symbol time ahead
  // ---------------------------------------------------------------

  logic [1:0] offset_q;
  logic [1:0] offset_delay_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_en           <= 1'b0;
      a_addr         <= '0;
      bank_hi        <= 1'b0;
      offset_q       <= '0;
      offset_delay_q <= '0;
      a_offset       <= '0;
    end else begin
      a_en           <= next_slots.a_read && !first_iter && !abandon;
      a_addr         <= next_slots.a_addr;
      bank_hi        <= next_slots.upper_bank;
      offset_q       <= next_slots.a_offset;
      offset_delay_q <= offset_q;
      a_offset       <= offset_delay_q;
    end
  end

  // ---------------------------------------------------------------
  // Lane queues
  // ---------------------------------------------------------------

  logic        push;
  logic [7:0]  push_base;
  logic        fwd_pop;
  logic        bwd_pop;
  logic [2:0]  fwd_count;
  logic [2:0]  bwd_count;
  logic        fwd_empty;
  logic        bwd_empty;
  logic        bwd_fuller;
  logic [8:0]  fwd_addr;
  logic [31:0] fwd_data;
  logic [31:0] fwd_mask;
  logic [8:0]  bwd_addr;
  logic [31:0] bwd_data;
  logic [31:0] bwd_mask;

  assign push      = stage_valid && stage_second_half && push_phase;
  assign push_base = 8'd42 * 8'(bank_window(stage_window));

  inner_lane_queue #(
    .DESCENDING (1'b0)
  ) u_fwd_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (abandon),
    .push      (push),
    .last      (stage_last),
    .symbol    (push_base + 8'(stage_time) - 8'd1),
    .extrinsic (fwd_extrinsic),
    .pop       (fwd_pop),
    .count     (fwd_count),
    .head_addr (fwd_addr),
    .head_data (fwd_data),
    .head_mask (fwd_mask)
  );

  inner_lane_queue #(
    .DESCENDING (1'b1)
  ) u_bwd_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (abandon),
    .push      (push),
    .last      (stage_last),
    .symbol    (push_base + 8'd42 - 8'(stage_time)),
    .extrinsic (bwd_extrinsic),
    .pop       (bwd_pop),
    .count     (bwd_count),
    .head_addr (bwd_addr),
    .head_data (bwd_data),
    .head_mask (bwd_mask)
  );

  // ---------------------------------------------------------------
  // Window-end metric waiting for its write
  // ---------------------------------------------------------------

  logic       pending_q;
  logic [3:0] pending_window_q;
  logic [8:0] pending_value_q;
  logic       end_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q        <= 1'b0;
      pending_window_q <= '0;
      pending_value_q  <= '0;
    end else if (abandon) begin
      pending_q <= 1'b0;
    end else begin
      if (end_capture) begin
        pending_q        <= 1'b1;
        pending_window_q <= end_window;
        pending_value_q  <= end_value;
      end else if (end_write) begin
        pending_q <= 1'b0;
      end

      assert (!(end_capture && pending_q && !end_write));
      assert (!(running && !next_running) || (fwd_empty && bwd_empty && !pending_q));
    end
  end

  // ---------------------------------------------------------------
  // Port B
  // ---------------------------------------------------------------

  // The three metric words take phi 0, the lane writes and the end metric
  // write the other phases, and the end metric waits for empty queues, so
  // the requests exclude each other and are merged without priority. The
  // lane writes come from the decoded calendar, which an abandon cuts.
  logic        end_read;
  logic        pair_write;
  logic        metric_read;
  logic        fwd_pick;
  logic        bwd_pick;
  logic        end_pick;
  logic [8:0]  request_addr;
  logic [31:0] request_data;
  logic [31:0] request_mask;
  logic        request_bank_hi;

  assign end_read    = next_slots.end_read && !first_iter && !abandon;
  assign pair_write  = next_slots.pair_write;
  assign metric_read = next_slots.metric_read;

  // A lane's last words arrive four symbol times after its last step, when
  // only one slot a symbol time is left, so drain slots serve the fuller
  // queue (the forward one on a tie) to keep both within four words.
  assign fwd_empty  = (fwd_count == 3'd0);
  assign bwd_empty  = (bwd_count == 3'd0);
  assign bwd_fuller = calendar_slots.drain_slot && (bwd_count > fwd_count);
  assign fwd_pick   = calendar_slots.fwd_slot && !fwd_empty && !bwd_fuller;
  assign bwd_pick   = calendar_slots.bwd_slot && !fwd_pick && !bwd_empty;
  assign end_pick   = calendar_slots.drain_slot && fwd_empty && bwd_empty && !lanes_busy && pending_q;
  assign fwd_pop    = fwd_pick && !abandon;
  assign bwd_pop    = bwd_pick && !abandon;
  assign end_write  = end_pick && !abandon;

  always_comb begin
    request_addr    = '0;
    request_data    = '0;
    request_mask    = '0;
    request_bank_hi = next_slots.upper_bank;

    if (end_read || pair_write || metric_read) begin
      request_addr = next_slots.b_addr;
    end
    if (pair_write) begin
      request_data = {7'd0, bwd_stored, 7'd0, fwd_stored};
      request_mask = METRIC_MASK;
    end

    // Words of a window drain into the next window's first half
    if (fwd_pop) begin
      request_addr    = request_addr | fwd_addr;
      request_data    = request_data | fwd_data;
      request_mask    = request_mask | fwd_mask;
      request_bank_hi = calendar_slots.pop_upper_bank;
    end
    if (bwd_pop) begin
      request_addr    = request_addr | bwd_addr;
      request_data    = request_data | bwd_data;
      request_mask    = request_mask | bwd_mask;
      request_bank_hi = calendar_slots.pop_upper_bank;
    end

    if (end_write) begin
      request_addr    = request_addr | (END_WORD + 9'(bank_window(pending_window_q)));
      request_data    = request_data | {23'd0, pending_value_q};
      request_mask    = request_mask | END_METRIC_MASK;
      request_bank_hi = upper_bank(pending_window_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_en      <= 1'b0;
      b_we      <= 1'b0;
      b_addr    <= '0;
      b_wdata   <= '0;
      b_mask    <= '0;
      b_bank_hi <= 1'b0;
    end else begin
      b_en      <= end_read || pair_write || metric_read || fwd_pop || bwd_pop || end_write;
      b_we      <= pair_write || fwd_pop || bwd_pop || end_write;
      b_addr    <= request_addr;
      b_wdata   <= request_data;
      b_mask    <= request_mask;
      b_bank_hi <= request_bank_hi;

      assert (4'(end_read) + 4'(pair_write) + 4'(metric_read) + 4'(fwd_pop) + 4'(bwd_pop) + 4'(end_write)
              <= 4'd1);

      // The decision read-back owns port B at phi 2 and 3 of the first half
      assert (!(next_slots.read_back
                && (end_read || pair_write || metric_read || fwd_pop || bwd_pop || end_write)));
    end
  end

endmodule
