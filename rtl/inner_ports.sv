// ---------------------------------------------------------------
// inner_ports.sv : LLR bank port calendar of the inner half
// ---------------------------------------------------------------

module inner_ports #(
  parameter int NUM_ENGINES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            first_iter,
  input  logic            abandon,

  // Position of this cycle and of the next
  input  logic            running,
  input  logic [1:0]      phase,
  input  logic            next_running,
  input  logic [3:0]      next_window,
  input  logic [5:0]      next_symbol_time,
  input  logic [1:0]      next_phase,

  // Extrinsic values of the symbols in stage 3
  input  logic            stage_valid,
  input  logic [3:0]      stage_window,
  input  logic [5:0]      stage_time,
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

  localparam logic [8:0]  METRIC_WORD     = 9'd315;
  localparam logic [8:0]  END_WORD        = 9'd357;
  localparam logic [31:0] METRIC_MASK     = 32'h01FF_01FF;
  localparam logic [31:0] END_METRIC_MASK = 32'h0000_01FF;

  function automatic logic upper_bank(input logic [3:0] window);
    return (NUM_ENGINES == 2) && (window >= 4'd6) && (window < 4'(WINDOWS));
  endfunction

  function automatic logic [2:0] bank_window(input logic [3:0] window);
    return (window >= 4'd6) ? 3'(window - 4'd6) : window[2:0];
  endfunction

  function automatic logic [7:0] window_symbol(input logic [3:0] window);
    return 8'd42 * 8'(bank_window(window));
  endfunction

  // ---------------------------------------------------------------
  // Next cycle's place in the calendar
  // ---------------------------------------------------------------

  logic       in_window;
  logic       in_drain;
  logic       second_half;
  logic [7:0] first_symbol;
  logic [8:0] metric_set;

  assign in_window    = next_running && (next_window < 4'(WINDOWS));
  assign in_drain     = next_running && (next_window == 4'(WINDOWS));
  assign second_half  = in_window && (next_symbol_time >= 6'd22);
  assign first_symbol = window_symbol(next_window);
  assign metric_set   = METRIC_WORD + (next_window[0] ? 9'd21 : 9'd0);

  // ---------------------------------------------------------------
  // Port A, a priori reads one symbol time ahead
  // ---------------------------------------------------------------

  logic        read_next;
  logic [7:0]  read_symbol;
  logic [10:0] read_bit;
  logic [1:0]  offset_q;
  logic [1:0]  offset_delay_q;

  assign read_next   = in_window && (next_symbol_time <= 6'd41) && !first_iter;
  assign read_symbol = next_phase[1] ? (first_symbol + 8'd41 - 8'(next_symbol_time))
                                     : (first_symbol + 8'(next_symbol_time));
  assign read_bit    = {1'b0, read_symbol, 2'b00} + 11'(read_symbol);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_en           <= 1'b0;
      a_addr         <= '0;
      bank_hi        <= 1'b0;
      offset_q       <= '0;
      offset_delay_q <= '0;
      a_offset       <= '0;
    end else begin
      a_en           <= read_next && !abandon;
      a_addr         <= read_bit[10:2] + 9'(next_phase[0]);
      bank_hi        <= upper_bank(next_window);
      offset_q       <= read_bit[1:0];
      offset_delay_q <= offset_q;
      a_offset       <= offset_delay_q;
    end
  end

  // ---------------------------------------------------------------
  // Lane queues
  // ---------------------------------------------------------------

  logic        push;
  logic        push_last;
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

  assign push       = stage_valid && (stage_time >= 6'd22) && (phase == 2'd2);
  assign push_last  = (stage_time == 6'd42);
  assign push_base  = window_symbol(stage_window);

  inner_lane_queue #(
    .DESCENDING (1'b0)
  ) u_fwd_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (abandon),
    .push      (push),
    .last      (push_last),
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
    .last      (push_last),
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

  logic drain_slot;
  logic fwd_slot;
  logic bwd_slot;
  logic end_read;
  logic pair_write;
  logic metric_read;

  assign drain_slot = (in_window && (next_symbol_time == 6'd0) && (next_phase != 2'd0))
                      || (in_window && (next_symbol_time >= 6'd1) && (next_symbol_time <= 6'd21)
                          && (next_phase == 2'd1))
                      || (in_drain && (next_phase != 2'd0));
  assign fwd_slot   = second_half ? next_phase[0] : drain_slot;
  assign bwd_slot   = second_half ? next_phase[1] : drain_slot;

  // Pair p is written at phi 0 of symbol time p + 3, once its metrics are
  // known, so pairs 19 and 20 take the phi 0 slots of the first two steps
  // of the second half. Those steps take the two pairs from registers.
  assign end_read    = in_window && (next_symbol_time == 6'd0) && (next_phase == 2'd0)
                       && (next_window < 4'(WINDOWS - 1)) && !first_iter;
  assign pair_write  = in_window && (next_symbol_time >= 6'd3) && (next_symbol_time <= 6'd23)
                       && (next_phase == 2'd0);
  assign metric_read = second_half && (next_symbol_time >= 6'd24) && (next_phase == 2'd0);

  // A lane's last words arrive four symbol times after its last step, when
  // only one slot a symbol time is left, so drain slots serve the fuller
  // queue (the forward one on a tie) to keep both within four words.
  assign fwd_empty  = (fwd_count == 3'd0);
  assign bwd_empty  = (bwd_count == 3'd0);
  assign bwd_fuller = drain_slot && (bwd_count > fwd_count);
  assign fwd_pop    = fwd_slot && !fwd_empty && !bwd_fuller && !abandon;
  assign bwd_pop    = bwd_slot && !fwd_pop && !bwd_empty && !abandon;
  assign end_write  = drain_slot && fwd_empty && bwd_empty && !lanes_busy && pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_en      <= 1'b0;
      b_we      <= 1'b0;
      b_addr    <= '0;
      b_wdata   <= '0;
      b_mask    <= '0;
      b_bank_hi <= 1'b0;
    end else begin
      b_en      <= 1'b0;
      b_we      <= 1'b0;
      b_addr    <= '0;
      b_wdata   <= '0;
      b_mask    <= '0;
      b_bank_hi <= upper_bank(next_window);

      if (!abandon) begin
        if (end_read) begin
          b_en   <= 1'b1;
          b_addr <= END_WORD + 9'(bank_window(next_window));
        end else if (pair_write) begin
          b_en    <= 1'b1;
          b_we    <= 1'b1;
          b_addr  <= metric_set + 9'(next_symbol_time) - 9'd3;
          b_wdata <= {7'd0, bwd_stored, 7'd0, fwd_stored};
          b_mask  <= METRIC_MASK;
        end else if (metric_read) begin
          b_en   <= 1'b1;
          b_addr <= metric_set + 9'd42 - 9'(next_symbol_time);
        end else if (fwd_pop || bwd_pop) begin
          // Words of a window drain into the next window's first half
          b_en      <= 1'b1;
          b_we      <= 1'b1;
          b_addr    <= fwd_pop ? fwd_addr : bwd_addr;
          b_wdata   <= fwd_pop ? fwd_data : bwd_data;
          b_mask    <= fwd_pop ? fwd_mask : bwd_mask;
          b_bank_hi <= second_half ? upper_bank(next_window) : upper_bank(next_window - 4'd1);
        end else if (end_write) begin
          b_en      <= 1'b1;
          b_we      <= 1'b1;
          b_addr    <= END_WORD + 9'(bank_window(pending_window_q));
          b_wdata   <= {23'd0, pending_value_q};
          b_mask    <= END_METRIC_MASK;
          b_bank_hi <= upper_bank(pending_window_q);
        end
      end

      // The decision read-back owns port B at phi 2 and 3 of the first half
      assert (!(in_window && (next_symbol_time >= 6'd1) && (next_symbol_time <= 6'd21) && next_phase[1]
                && (end_read || pair_write || metric_read || fwd_pop || bwd_pop || end_write)));
    end
  end

endmodule
