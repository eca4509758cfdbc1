// ---------------------------------------------------------------
// packer_tb.sv : packer and slot store framing and row bench
// ---------------------------------------------------------------

`timescale 1ns/1ps

module packer_tb #(
  parameter int NUM_ENGINES = 4
);

  localparam int BEATS = 1008;

  logic clk;
  logic rst_n;
  int   errors;
  int   cycle;

  // ---------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------

  logic                         slot_valid;
  logic                         slot_ready;
  logic [95:0]                  slot_data;
  logic                         slot_last;
  logic                         cfg_taken;
  logic                         cfg_rx_enable;
  logic [7:0]                   cfg_scale;
  logic [3:0]                   cfg_iter_limit;
  logic                         cfg_early_stop;
  logic                         odd_cycle;
  logic                         write_en;
  logic [8:0]                   write_addr;
  logic [2:0]                   write_slice;
  logic [47:0]                  write_data;
  logic [1:0]                   buffer_busy;
  logic                         next_buffer;
  logic [7:0]                   next_scale;
  logic [3:0]                   next_iter_limit;
  logic                         next_early_stop;
  logic [15:0]                  next_sequence;
  logic                         buffer_release;
  logic                         release_index;
  logic                         ev_framing;
  logic                         read_buffer;
  logic                         slot_rd;
  logic [7:0]                   slot_row;
  logic                         slot_field_hi;
  logic [NUM_ENGINES-1:0][95:0] slot_field;

  input_packer u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .slot_valid      (slot_valid),
    .slot_ready      (slot_ready),
    .slot_data       (slot_data),
    .slot_last       (slot_last),
    .cfg_taken       (cfg_taken),
    .cfg_rx_enable   (cfg_rx_enable),
    .cfg_scale       (cfg_scale),
    .cfg_iter_limit  (cfg_iter_limit),
    .cfg_early_stop  (cfg_early_stop),
    .odd_cycle       (odd_cycle),
    .write_en        (write_en),
    .write_addr      (write_addr),
    .write_slice     (write_slice),
    .write_data      (write_data),
    .buffer_busy     (buffer_busy),
    .next_buffer     (next_buffer),
    .next_scale      (next_scale),
    .next_iter_limit (next_iter_limit),
    .next_early_stop (next_early_stop),
    .next_sequence   (next_sequence),
    .buffer_release  (buffer_release),
    .release_index   (release_index),
    .ev_framing      (ev_framing)
  );

  slot_store #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_slot_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .odd_cycle     (odd_cycle),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_slice   (write_slice),
    .write_data    (write_data),
    .read_buffer   (read_buffer),
    .slot_rd       (slot_rd),
    .slot_row      (slot_row),
    .slot_field_hi (slot_field_hi),
    .slot_field    (slot_field)
  );

  // ---------------------------------------------------------------
  // Clock, watchdog and monitors
  // ---------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    #20ms;
    $error("watchdog expired");
    $finish;
  end

  int accepted;
  int framing_events;
  int last_accept_cycle;
  int min_spacing;
  int max_spacing;
  logic measure_rate;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && slot_valid && slot_ready) begin
      accepted <= accepted + 1;
      if (measure_rate && accepted > 0 && cycle - last_accept_cycle < min_spacing) begin
        min_spacing <= cycle - last_accept_cycle;
      end
      if (measure_rate && accepted > 0 && cycle - last_accept_cycle > max_spacing) begin
        max_spacing <= cycle - last_accept_cycle;
      end
      last_accept_cycle <= cycle;
    end
    if (ev_framing) begin
      framing_events <= framing_events + 1;
    end
  end

  // ---------------------------------------------------------------
  // Stream driver
  // ---------------------------------------------------------------

  logic [95:0] sent [2][BEATS];

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("MISMATCH at cycle %0d: %s", cycle, what);
    end
  endtask

  // Every bench task starts and ends at a falling edge. A beat is offered
  // there and the task returns after the rising edge that takes it.
  task automatic send_beat(input logic [95:0] data, input logic last, input int gap);
    for (int g = 0; g < gap; g++) begin
      slot_valid = 1'b0;
      @(negedge clk);
    end
    slot_valid = 1'b1;
    slot_data  = data;
    slot_last  = last;
    while (!slot_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic idle_stream();
    slot_valid = 1'b0;
    slot_last  = 1'b0;
  endtask

  function automatic logic [95:0] random_beat();
    return {$urandom, $urandom, $urandom};
  endfunction

  // Codeword from beat first on, into the model copy of a buffer
  task automatic send_codeword(input int buffer, input int gap, input int first = 0);
    for (int m = first; m < BEATS; m++) begin
      sent[buffer][m] = random_beat();
      send_beat(sent[buffer][m], m == BEATS - 1, gap);
    end
    idle_stream();
  endtask

  // Partial codeword, ended by slot_last on beat count
  task automatic send_partial(input int count, input logic last);
    for (int m = 0; m < count; m++) begin
      send_beat(random_beat(), last && (m == count - 1), 0);
    end
    idle_stream();
  endtask

  // Beat 1 offered and held while slot_ready must stay low
  task automatic hold_first_beat(input int buffer, input int count, input string why);
    int accepted_before;
    accepted_before = accepted;
    sent[buffer][0] = random_beat();
    slot_valid      = 1'b1;
    slot_data       = sent[buffer][0];
    slot_last       = 1'b0;
    wait_cycles(count);
    check(!slot_ready && accepted == accepted_before, why);
  endtask

  // Waits for the held beat 1 to be taken
  task automatic take_first_beat();
    while (!slot_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------
  // Row reader, engine 0's side
  // ---------------------------------------------------------------

  function automatic logic [95:0] expected_field(input int buffer, input int field, input int row);
    int window;
    int pair;
    int half;
    int forward;
    int backward;
    window   = row / 42;
    pair     = (row % 42) / 2;
    half     = row % 2;
    forward  = 252 * field + 42 * window + pair;
    backward = 252 * field + 42 * window + 41 - pair;
    return {sent[buffer][backward][48*half +: 48], sent[buffer][forward][48*half +: 48]};
  endfunction

  // Reads rows 0 to 251 on even cycles and checks each engine's field
  // in both cycles that it serves. With two engines and mixed set, the
  // field select changes from read to read and is random in between.
  task automatic read_buffer_rows(input int buffer, input logic field_hi, input logic mixed = 1'b0);
    int   row;
    int   rows_in_flight [$];
    int   ages_in_flight [$];
    logic his_in_flight  [$];
    row           = 0;
    read_buffer   = buffer[0];
    slot_field_hi = (NUM_ENGINES == 2) && field_hi;
    slot_rd       = 1'b0;
    while (row < 252 || rows_in_flight.size() > 0) begin
      if (NUM_ENGINES == 2 && mixed) begin
        slot_field_hi = 1'($urandom);
      end
      for (int i = 0; i < rows_in_flight.size(); i++) begin
        ages_in_flight[i]++;
        if (ages_in_flight[i] >= 2) begin
          for (int e = 0; e < NUM_ENGINES; e++) begin
            int field;
            field = (NUM_ENGINES == 4) ? e : 2 * e + int'(his_in_flight[i]);
            check(slot_field[e] === expected_field(buffer, field, rows_in_flight[i]),
                  $sformatf("buffer %0d row %0d engine %0d got %h", buffer, rows_in_flight[i], e, slot_field[e]));
          end
        end
      end
      if (rows_in_flight.size() > 0 && ages_in_flight[0] >= 3) begin
        void'(rows_in_flight.pop_front());
        void'(ages_in_flight.pop_front());
        void'(his_in_flight.pop_front());
      end
      if (!odd_cycle && row < 252) begin
        slot_rd  = 1'b1;
        slot_row = 8'(row);
        rows_in_flight.push_back(row);
        ages_in_flight.push_back(0);
        his_in_flight.push_back(slot_field_hi);
        row++;
      end
      @(negedge clk);
      slot_rd = 1'b0;
    end
  endtask

  task automatic release_buffer(input int buffer);
    buffer_release = 1'b1;
    release_index  = buffer[0];
    @(negedge clk);
    buffer_release = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset();
    rst_n     = 1'b0;
    cfg_taken = 1'b0;
    wait_cycles(3);
    check(!slot_ready, "slot_ready high in reset");
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------

  int framing_before;

  initial begin
    errors         = 0;
    cycle          = 0;
    accepted       = 0;
    framing_events = 0;
    min_spacing    = 1000;
    max_spacing    = 0;
    measure_rate   = 1'b0;
    rst_n          = 1'b0;
    slot_valid     = 1'b0;
    slot_data      = '0;
    slot_last      = 1'b0;
    cfg_taken      = 1'b0;
    cfg_rx_enable  = 1'b1;
    cfg_scale      = 8'h10;
    cfg_iter_limit = 4'd10;
    cfg_early_stop = 1'b0;
    buffer_release = 1'b0;
    release_index  = 1'b0;
    read_buffer    = 1'b0;
    slot_rd        = 1'b0;
    slot_row       = '0;
    slot_field_hi  = 1'b0;
    @(negedge clk);
    wait_cycles(4);
    rst_n = 1'b1;

    // Ready waits for the configuration
    wait_cycles(10);
    check(!slot_ready, "slot_ready high before cfg_taken");
    cfg_taken = 1'b1;
    wait_cycles(2);
    check(slot_ready, "slot_ready low after cfg_taken");

    // Codeword 0 at full rate into buffer 0
    $display("codeword 0 at full rate");
    cfg_scale      = 8'h23;
    cfg_iter_limit = 4'd0;
    cfg_early_stop = 1'b1;
    measure_rate   = 1'b1;
    sent[0][0]     = random_beat();
    send_beat(sent[0][0], 1'b0, 0);
    cfg_scale = 8'h00;
    send_codeword(0, 0, 1);
    measure_rate = 1'b0;
    wait_cycles(2);
    check(min_spacing == 4 && max_spacing == 4, $sformatf("beat spacing %0d to %0d at full rate", min_spacing, max_spacing));
    check(buffer_busy == 2'b01, $sformatf("busy %b after codeword 0", buffer_busy));
    check(next_buffer == 1'b0, "next buffer after codeword 0");
    check(next_scale == 8'h23 && next_iter_limit == 4'd1 && next_early_stop && next_sequence == 16'd0,
          "settings of codeword 0");

    // Codeword 1 with gaps into buffer 1 while buffer 0 is read
    $display("codeword 1 while buffer 0 is read");
    cfg_scale      = 8'h7f;
    cfg_iter_limit = 4'd15;
    cfg_early_stop = 1'b0;
    fork
      send_codeword(1, 1);
      read_buffer_rows(0, 1'b0);
    join
    wait_cycles(2);
    check(buffer_busy == 2'b11, $sformatf("busy %b after codeword 1", buffer_busy));
    check(next_buffer == 1'b0, "oldest buffer is 0");

    // Beat 1 waits while both buffers are busy, and is not lost
    $display("beat 1 with both buffers busy");
    cfg_scale      = 8'h05;
    cfg_iter_limit = 4'd7;
    hold_first_beat(0, 50, "beat 1 taken with both buffers busy");
    read_buffer_rows(1, 1'b1);
    check(!slot_ready, "beat 1 taken with both buffers busy");
    release_buffer(0);
    check(next_buffer == 1'b1, "next buffer after release");
    check(next_scale == 8'h7f && next_iter_limit == 4'd10 && !next_early_stop && next_sequence == 16'd1,
          "settings of codeword 1");
    take_first_beat();
    send_codeword(0, 2, 1);
    wait_cycles(2);
    check(buffer_busy == 2'b11, "busy after codeword 2");
    check(next_buffer == 1'b1, "oldest buffer is 1");
    release_buffer(1);
    check(next_buffer == 1'b0 && next_scale == 8'h05 && next_iter_limit == 4'd7 && next_sequence == 16'd2,
          "settings of codeword 2");
    read_buffer_rows(0, 1'b0);

    // Early slot_last restarts at the next beat
    $display("framing errors");
    release_buffer(0);
    framing_before = framing_events;
    send_partial(500, 1'b1);
    send_partial(1, 1'b1);
    wait_cycles(3);
    check(framing_events == framing_before + 2, "framing events for early slot_last");
    check(buffer_busy == 2'b00, "busy set by a dropped codeword");
    send_codeword(0, 0);
    wait_cycles(2);
    check(buffer_busy == 2'b01 && next_buffer == 1'b0, "codeword after early slot_last");
    check(next_sequence == 16'd3, "dropped codewords take no sequence number");
    read_buffer_rows(0, 1'b1);
    read_buffer_rows(0, 1'b0, 1'b1);

    // Missing slot_last drops beats up to the next slot_last
    release_buffer(0);
    framing_before = framing_events;
    send_partial(BEATS, 1'b0);
    send_partial(37, 1'b1);
    wait_cycles(3);
    check(framing_events == framing_before + 1, "one framing event for a missing slot_last");
    check(buffer_busy == 2'b00, "busy set by a missing slot_last");
    send_codeword(0, 0);
    wait_cycles(2);
    check(buffer_busy == 2'b01, "codeword after missing slot_last");
    check(next_sequence == 16'd4, "sequence after missing slot_last");
    read_buffer_rows(0, 1'b0);

    // RX_ENABLE holds beat 1 only
    $display("rx enable");
    release_buffer(0);
    cfg_rx_enable = 1'b0;
    wait_cycles(3);
    hold_first_beat(0, 20, "beat 1 taken with RX_ENABLE 0");
    cfg_rx_enable = 1'b1;
    take_first_beat();
    for (int m = 1; m < 10; m++) begin
      sent[0][m] = random_beat();
      send_beat(sent[0][m], 1'b0, 0);
    end
    cfg_rx_enable = 1'b0;
    send_codeword(0, 0, 10);
    wait_cycles(3);
    check(buffer_busy == 2'b01, "codeword completed with RX_ENABLE 0");
    read_buffer_rows(0, 1'b0);
    cfg_rx_enable = 1'b1;
    release_buffer(0);

    // Core reset mid-codeword
    $display("reset");
    send_partial(300, 1'b0);
    apply_reset();
    wait_cycles(5);
    check(!slot_ready, "slot_ready high before cfg_taken after reset");
    check(buffer_busy == 2'b00, "busy after reset");
    cfg_taken = 1'b1;
    send_codeword(0, 3);
    wait_cycles(2);
    check(buffer_busy == 2'b01 && next_sequence == 16'd0, "first codeword after reset");
    read_buffer_rows(0, 1'b0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("packer bench failed");
    end
    $finish;
  end

endmodule
