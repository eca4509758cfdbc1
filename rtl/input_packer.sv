// ---------------------------------------------------------------
// input_packer.sv : slot stream framing and slot buffer writes
// ---------------------------------------------------------------

module input_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Slot stream
  input  logic        slot_valid,
  output logic        slot_ready,
  input  logic [95:0] slot_data,
  input  logic        slot_last,

  // Settings in the core domain
  input  logic        cfg_taken,
  input  logic        cfg_rx_enable,
  input  logic [7:0]  cfg_scale,
  input  logic [3:0]  cfg_iter_limit,
  input  logic        cfg_early_stop,

  // Memory test
  input  logic        hold_reception,
  output logic        receiving,
  output logic        writing,

  // Slot store write port, odd cycles only
  input  logic        odd_cycle,
  output logic        write_en,
  output logic [8:0]  write_addr,
  output logic [2:0]  write_slice,
  output logic [47:0] write_data,

  // Slot buffers towards the controller
  output logic [1:0]  buffer_busy,
  output logic        next_buffer,
  output logic [7:0]  next_scale,
  output logic [3:0]  next_iter_limit,
  output logic        next_early_stop,
  output logic [15:0] next_sequence,
  input  logic        buffer_release,
  input  logic        release_index,

  output logic        ev_framing
);

  localparam int LAST_FIELD  = 3;
  localparam int LAST_WINDOW = 5;
  localparam int LAST_INDEX  = 41;
  localparam int HALF_WINDOW = 21;
  localparam int HOLD_CYCLES = 3;

  // ---------------------------------------------------------------
  // Beat position
  // ---------------------------------------------------------------

  logic [1:0]  field_count;
  logic [2:0]  window_count;
  logic [5:0]  index_count;
  logic        discard;
  logic        fill_buffer;

  logic        accept;
  logic        beat_first;
  logic        beat_final;
  logic        restart;
  logic        complete;
  logic        error_early_last;
  logic        error_missing_last;
  logic        free_buffer;
  logic [1:0]  busy_q;

  assign accept     = slot_valid & slot_ready;
  assign beat_first = (field_count == 2'd0) & (window_count == 3'd0) & (index_count == 6'd0) & ~discard;
  assign beat_final = (field_count == 2'(LAST_FIELD)) & (window_count == 3'(LAST_WINDOW)) & (index_count == 6'(LAST_INDEX));

  assign error_early_last   = accept & ~discard & slot_last & ~beat_final;
  assign error_missing_last = accept & ~discard & ~slot_last & beat_final;
  assign complete           = accept & ~discard & slot_last & beat_final;
  assign restart            = error_early_last | error_missing_last | complete | (accept & discard & slot_last);

  // A free buffer, buffer 0 first
  assign free_buffer = busy_q[0];

  // Beat 1 accepted and the last beat not, counting a discard
  assign receiving = ~beat_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_count  <= '0;
      window_count <= '0;
      index_count  <= '0;
      discard      <= 1'b0;
      fill_buffer  <= 1'b0;
    end else if (accept) begin
      if (restart) begin
        field_count  <= '0;
        window_count <= '0;
        index_count  <= '0;
      end else if (!discard) begin
        if (index_count == 6'(LAST_INDEX)) begin
          index_count <= '0;
          if (window_count == 3'(LAST_WINDOW)) begin
            window_count <= '0;
            field_count  <= field_count + 2'd1;
          end else begin
            window_count <= window_count + 3'd1;
          end
        end else begin
          index_count <= index_count + 6'd1;
        end
      end

      if (error_missing_last) begin
        discard <= 1'b1;
      end else if (slot_last) begin
        discard <= 1'b0;
      end

      if (beat_first) begin
        fill_buffer <= free_buffer;
      end
    end
  end

  // ---------------------------------------------------------------
  // Buffer flags and sampled settings
  // ---------------------------------------------------------------

  logic        older;
  logic [15:0] sequence_count;
  logic [7:0]  scale_q       [2];
  logic [3:0]  iter_limit_q  [2];
  logic        early_stop_q  [2];
  logic [15:0] sequence_q    [2];
  logic [3:0]  limit_clamped;

  always_comb begin
    if (cfg_iter_limit == 4'd0) begin
      limit_clamped = 4'd1;
    end else if (cfg_iter_limit > 4'd10) begin
      limit_clamped = 4'd10;
    end else begin
      limit_clamped = cfg_iter_limit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q         <= '0;
      older          <= 1'b0;
      sequence_count <= '0;
    end else begin
      if (complete) begin
        busy_q[fill_buffer] <= 1'b1;
        sequence_count      <= sequence_count + 16'd1;
        older               <= busy_q[~fill_buffer] ? ~fill_buffer : fill_buffer;
      end
      if (buffer_release) begin
        busy_q[release_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        scale_q[b]      <= '0;
        iter_limit_q[b] <= '0;
        early_stop_q[b] <= 1'b0;
        sequence_q[b]   <= '0;
      end
    end else if (accept && beat_first) begin
      scale_q[free_buffer]      <= cfg_scale;
      iter_limit_q[free_buffer] <= limit_clamped;
      early_stop_q[free_buffer] <= cfg_early_stop;
      sequence_q[free_buffer]   <= sequence_count;
    end
  end

  // Oldest busy buffer
  assign next_buffer     = (busy_q[0] & busy_q[1]) ? older : busy_q[1];
  assign next_scale      = scale_q[next_buffer];
  assign next_iter_limit = iter_limit_q[next_buffer];
  assign next_early_stop = early_stop_q[next_buffer];
  assign next_sequence   = sequence_q[next_buffer];
  assign buffer_busy     = busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_framing <= 1'b0;
    end else begin
      ev_framing <= error_early_last | error_missing_last;
    end
  end

  // ---------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------

  logic [1:0] hold_count;
  logic [1:0] hold_next;
  logic       first_next;
  logic [1:0] busy_next;
  logic       ready_q;

  assign hold_next  = accept ? 2'(HOLD_CYCLES) : ((hold_count != 2'd0) ? hold_count - 2'd1 : 2'd0);
  assign first_next = accept ? (restart & ~error_missing_last) : beat_first;

  always_comb begin
    busy_next = busy_q;
    if (complete) begin
      busy_next[fill_buffer] = 1'b1;
    end
    if (buffer_release) begin
      busy_next[release_index] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
      ready_q    <= 1'b0;
    end else begin
      hold_count <= hold_next;
      ready_q    <= cfg_taken & (hold_next == 2'd0) & (~first_next | (cfg_rx_enable & ~(&busy_next) & ~hold_reception));
    end
  end

  assign slot_ready = ready_q;

  // ---------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------

  logic        beat_load;
  logic        beat_clk;
  logic [95:0] beat_data;
  logic [6:0]  beat_pair;
  logic [2:0]  beat_slice;
  logic        beat_buffer;
  logic [6:0]  window_base;
  logic [4:0]  pair_in_window;
  logic        high_half;

  // Row pair 21 w + p, with the backward half of the window folded back
  assign high_half      = index_count >= 6'(HALF_WINDOW);
  assign pair_in_window = high_half ? 5'(6'(LAST_INDEX) - index_count) : index_count[4:0];
  assign window_base    = 7'(window_count) * 7'd21;

  assign beat_load = accept & ~discard;

  clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (beat_load),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data   <= '0;
      beat_pair   <= '0;
      beat_slice  <= '0;
      beat_buffer <= 1'b0;
    end else begin
      beat_data   <= slot_data;
      beat_pair   <= window_base + 7'(pair_in_window);
      beat_slice  <= {field_count, high_half};
      beat_buffer <= beat_first ? free_buffer : fill_buffer;
    end
  end

  // ---------------------------------------------------------------
  // Row writes
  // ---------------------------------------------------------------

  logic write_pending;
  logic write_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_half    <= 1'b0;
    end else begin
      if (beat_load) begin
        write_pending <= 1'b1;
        write_half    <= 1'b0;
      end else if (write_en) begin
        write_pending <= ~write_half;
        write_half    <= 1'b1;
      end

      // A new beat never lands on an unwritten one or a busy buffer
      assert (!(beat_load && write_pending && !(write_en && write_half)));
      assert (!(accept && beat_first && busy_q[free_buffer]));
    end
  end

  // The last beat is still being written after reception ends
  assign writing     = write_pending;
  assign write_en    = write_pending & odd_cycle;
  assign write_addr  = {beat_buffer, beat_pair, write_half};
  assign write_slice = beat_slice;
  assign write_data  = write_half ? beat_data[95:48] : beat_data[47:0];

endmodule
