// ---------------------------------------------------------------
// iteration_ctrl.sv : codeword sequence, iterations and decision reads
// ---------------------------------------------------------------

module iteration_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        odd_cycle,

  // Slot buffers
  input  logic [1:0]  buffer_busy,
  input  logic        next_buffer,
  input  logic [7:0]  next_scale,
  input  logic [3:0]  next_iter_limit,
  input  logic        next_early_stop,
  input  logic [15:0] next_sequence,
  output logic        buffer_release,
  output logic        release_index,
  output logic        read_buffer,
  input  logic        ev_framing,

  // Engines, from engine 0
  output logic        inner_start,
  output logic        inner_abandon,
  output logic        first_iter,
  output logic [7:0]  scale,
  input  logic        inner_done,
  input  logic [3:0]  sched_window,
  input  logic        sched_first_half,
  input  logic [1:0]  sched_phase,
  input  logic        sched_active,
  output logic        outer_start,
  output logic        outer_mode,
  input  logic        outer_done,
  input  logic        outer_busy,

  // Decision word reads on port B
  output logic [3:0]  ctrl_en,
  output logic [8:0]  ctrl_addr,
  input  logic [17:0] ctrl_rdata [4],

  // Output stream
  output logic        out_start,
  output logic        out_word_request,
  input  logic        out_word_space,
  output logic        out_word_valid,
  output logic [17:0] out_word_bits,
  output logic        status_valid,
  output logic [31:0] status_word,
  input  logic        status_accepted,

  // Events and status
  output logic        ev_decoded,
  output logic        ev_crc_fail,
  output logic        st_decoding,
  output logic [3:0]  st_last_iterations,
  output logic        st_last_crc
);

  localparam int DECISION_WORD = 398;
  localparam int BANK_WORDS    = 35;

  typedef enum logic [2:0] {
    IDLE,
    INNER_START,
    INNER,
    OUTER,
    OUTPUT_START,
    OUTPUT
  } state_t;

  state_t state;

  // ---------------------------------------------------------------
  // Decision reader
  // ---------------------------------------------------------------

  logic        read_pending;
  logic [1:0]  read_bank;
  logic [5:0]  read_word;
  logic        read_last;
  logic        readback_slot;
  logic        issue;
  logic        issue_last;
  logic [1:0]  ctrl_bank;
  logic        ctrl_last;
  logic        issued_delay1;
  logic        issued_delay2;
  logic [1:0]  bank_delay1;
  logic [1:0]  bank_delay2;
  logic        last_delay1;
  logic        last_delay2;
  logic        decision_valid;
  logic        decision_last;
  logic [17:0] decision_bits;
  logic        check_done;
  logic        crc_clear;
  logic        crc_pass;

  assign read_last = (read_bank == 2'd3) && (read_word == 6'(BANK_WORDS - 1));

  // Phi 2 and 3 of the first half of window b belong to bank b. The
  // request is registered, so it is raised from phi 1 and phi 2.
  assign readback_slot = sched_active && sched_first_half && (sched_window == 4'(read_bank))
                         && ((sched_phase == 2'd1) || (sched_phase == 2'd2));

  always_comb begin
    issue = 1'b0;
    if (read_pending) begin
      if (state == INNER) begin
        issue = readback_slot;
      end else if (state == OUTPUT) begin
        issue = out_word_space && !out_start;
      end
    end
  end

  assign issue_last       = issue && read_last;
  assign out_word_request = issue && (state == OUTPUT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_en       <= '0;
      ctrl_addr     <= '0;
      ctrl_bank     <= '0;
      ctrl_last     <= 1'b0;
      read_bank     <= '0;
      read_word     <= '0;
      issued_delay1 <= 1'b0;
      issued_delay2 <= 1'b0;
      bank_delay1   <= '0;
      bank_delay2   <= '0;
      last_delay1   <= 1'b0;
      last_delay2   <= 1'b0;
    end else begin
      ctrl_en <= '0;
      if (crc_clear) begin
        read_bank <= '0;
        read_word <= '0;
      end else if (issue) begin
        ctrl_en[read_bank] <= 1'b1;
        ctrl_addr          <= 9'(DECISION_WORD) + 9'(read_word);
        ctrl_bank          <= read_bank;
        ctrl_last          <= read_last;
        if (read_word == 6'(BANK_WORDS - 1)) begin
          read_word <= '0;
          read_bank <= read_bank + 2'd1;
        end else begin
          read_word <= read_word + 6'd1;
        end
      end

      // Bank data two cycles after the request
      issued_delay1 <= |ctrl_en;
      issued_delay2 <= issued_delay1;
      bank_delay1   <= ctrl_bank;
      bank_delay2   <= bank_delay1;
      last_delay1   <= |ctrl_en && ctrl_last;
      last_delay2   <= last_delay1;
    end
  end

  // ---------------------------------------------------------------
  // Decision register and CRC
  // ---------------------------------------------------------------

  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (crc_clear | issued_delay2 | decision_valid),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_bits <= '0;
    end else if (issued_delay2) begin
      decision_bits <= ctrl_rdata[bank_delay2];
    end
  end

  crc32_check u_crc (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .clear      (crc_clear),
    .update     (decision_valid),
    .short_word (decision_last),
    .bits       (decision_bits),
    .pass       (crc_pass)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_last  <= 1'b0;
      check_done     <= 1'b0;
    end else begin
      decision_valid <= issued_delay2;
      decision_last  <= last_delay2;
      if (crc_clear) begin
        check_done <= 1'b0;
      end else if (decision_valid && decision_last) begin
        check_done <= 1'b1;
      end
    end
  end

  assign out_word_valid = decision_valid && (state == OUTPUT);
  assign out_word_bits  = decision_bits;

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  logic [3:0]  iteration;
  logic [3:0]  iter_limit;
  logic        early_stop;
  logic [15:0] sequence_number;
  logic [3:0]  iterations_run;
  logic        framing_seen;
  logic        stop_now;

  assign stop_now = early_stop && check_done && crc_pass && !crc_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      read_buffer     <= 1'b0;
      scale           <= '0;
      iter_limit      <= '0;
      early_stop      <= 1'b0;
      sequence_number <= '0;
      iteration       <= '0;
      iterations_run  <= '0;
      first_iter      <= 1'b0;
      inner_start     <= 1'b0;
      inner_abandon   <= 1'b0;
      outer_start     <= 1'b0;
      outer_mode      <= 1'b0;
      buffer_release  <= 1'b0;
      release_index   <= 1'b0;
      read_pending    <= 1'b0;
      crc_clear       <= 1'b0;
      out_start       <= 1'b0;
      status_valid    <= 1'b0;
    end else begin
      inner_start    <= 1'b0;
      inner_abandon  <= 1'b0;
      outer_start    <= 1'b0;
      buffer_release <= 1'b0;
      crc_clear      <= 1'b0;
      out_start      <= 1'b0;

      if (issue_last) begin
        read_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (|buffer_busy) begin
            read_buffer     <= next_buffer;
            scale           <= next_scale;
            iter_limit      <= next_iter_limit;
            early_stop      <= next_early_stop;
            sequence_number <= next_sequence;
            iteration       <= 4'd1;
            first_iter      <= 1'b1;
            state           <= INNER_START;
          end
        end

        // The start pulse falls on an odd cycle, which puts the half's
        // slot reads on even cycles, clear of the packer's writes.
        INNER_START: begin
          if (!odd_cycle) begin
            inner_start  <= 1'b1;
            crc_clear    <= 1'b1;
            read_pending <= !first_iter && early_stop;
            state        <= INNER;
          end
        end

        INNER: begin
          if (stop_now) begin
            inner_abandon  <= 1'b1;
            buffer_release <= 1'b1;
            release_index  <= read_buffer;
            read_pending   <= 1'b0;
            iterations_run <= iteration - 4'd1;
            state          <= OUTPUT_START;
          end else if (inner_done) begin
            if (iteration == iter_limit) begin
              buffer_release <= 1'b1;
              release_index  <= read_buffer;
            end
            read_pending <= 1'b0;
            outer_start  <= 1'b1;
            outer_mode   <= 1'b1;
            state        <= OUTER;
          end
        end

        OUTER: begin
          if (outer_done) begin
            outer_mode <= 1'b0;
            if (iteration == iter_limit) begin
              iterations_run <= iteration;
              state          <= OUTPUT_START;
            end else begin
              iteration  <= iteration + 4'd1;
              first_iter <= 1'b0;
              state      <= INNER_START;
            end
          end
        end

        OUTPUT_START: begin
          out_start    <= 1'b1;
          crc_clear    <= 1'b1;
          read_pending <= 1'b1;
          state        <= OUTPUT;
        end

        OUTPUT: begin
          if (check_done && !crc_clear) begin
            status_valid <= 1'b1;
          end
          if (status_accepted) begin
            status_valid <= 1'b0;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // One read sequence at a time, only the codeword's own buffer is
      // released, and the banks follow the outer half whenever it runs
      assert (!(issue && crc_clear));
      assert (!(buffer_release && !buffer_busy[release_index]));
      assert (!(outer_busy && !outer_mode));
    end
  end

  // ---------------------------------------------------------------
  // Status word and events
  // ---------------------------------------------------------------

  logic status_framing;
  logic status_crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_seen   <= 1'b0;
      status_framing <= 1'b0;
      status_crc     <= 1'b0;
    end else begin
      // The flag goes into the status word formed when the output CRC
      // completes, and an error after that goes into the next one.
      if (state == OUTPUT && check_done && !crc_clear && !status_valid) begin
        status_framing <= framing_seen | ev_framing;
        status_crc     <= crc_pass;
        framing_seen   <= 1'b0;
      end else if (ev_framing) begin
        framing_seen <= 1'b1;
      end
    end
  end

  assign status_word = {sequence_number, 7'd0, status_framing, iterations_run, 3'd0, status_crc};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_decoded         <= 1'b0;
      ev_crc_fail        <= 1'b0;
      st_last_iterations <= '0;
      st_last_crc        <= 1'b0;
    end else begin
      ev_decoded  <= status_accepted;
      ev_crc_fail <= status_accepted & ~status_crc;
      if (status_accepted) begin
        st_last_iterations <= iterations_run;
        st_last_crc        <= status_crc;
      end
    end
  end

  assign st_decoding = (state != IDLE);

endmodule
