// ---------------------------------------------------------------
// inner_engine_tb.sv : inner engines against the reference model dump
// ---------------------------------------------------------------

`timescale 1ns/1ps

module inner_engine_tb;

  parameter int NUM_ENGINES = 4;

  localparam int WINDOWS     = (NUM_ENGINES == 2) ? 12 : 6;
  localparam int BANK_WORDS  = 512;
  localparam int LLR_WORDS   = 315;
  localparam int CODED_BITS  = 5040;
  localparam int BANK_BITS   = 1260;
  localparam int SYMBOLS     = 1008;
  localparam int HALF_CYCLES = WINDOWS * 172 + 40;
  localparam int END_WORD    = 357;

  // ---------------------------------------------------------------
  // Clock, reset and settings
  // ---------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;

  always #3.846 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  string dump_dir;
  string slots_file;
  int    codeword;
  int    scale_value;
  int    iterations;
  int    errors = 0;

  // A failure is counted and the run goes on, so that one run shows every miss
  task automatic fail(input string what);
    errors++;
    $display("ERROR %0d: %s", cycle, what);
  endtask

  // ---------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------

  logic        start;
  logic        abandon;
  logic        first_iter;
  logic [7:0]  scale;
  logic        scan_en = 1'b0;

  logic        done             [NUM_ENGINES];
  logic        slot_rd          [NUM_ENGINES];
  logic [7:0]  slot_row         [NUM_ENGINES];
  logic        slot_field_hi    [NUM_ENGINES];
  logic [3:0]  sched_window     [NUM_ENGINES];
  logic        sched_first_half [NUM_ENGINES];
  logic [1:0]  sched_phase      [NUM_ENGINES];
  logic        sched_active     [NUM_ENGINES];
  logic [95:0] slot_field       [NUM_ENGINES];
  logic        bank_hi          [NUM_ENGINES];
  logic        a_en             [NUM_ENGINES];
  logic        a_we             [NUM_ENGINES];
  logic [8:0]  a_addr           [NUM_ENGINES];
  logic [31:0] a_wdata          [NUM_ENGINES];
  logic [31:0] a_mask           [NUM_ENGINES];
  logic [31:0] a_rdata          [NUM_ENGINES];
  logic        b_bank_hi        [NUM_ENGINES];
  logic        b_en             [NUM_ENGINES];
  logic        b_we             [NUM_ENGINES];
  logic [8:0]  b_addr           [NUM_ENGINES];
  logic [31:0] b_wdata          [NUM_ENGINES];
  logic [31:0] b_mask           [NUM_ENGINES];
  logic [31:0] b_rdata          [NUM_ENGINES];
  logic [8:0]  alpha_end        [NUM_ENGINES];
  logic [8:0]  beta_start       [NUM_ENGINES];

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    inner_engine #(
      .NUM_ENGINES (NUM_ENGINES),
      .ENGINE      (e)
    ) u_inner (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .start            (start),
      .abandon          (abandon),
      .first_iter       (first_iter),
      .scale            (scale),
      .done             (done[e]),
      .slot_rd          (slot_rd[e]),
      .slot_row         (slot_row[e]),
      .slot_field_hi    (slot_field_hi[e]),
      .sched_window     (sched_window[e]),
      .sched_first_half (sched_first_half[e]),
      .sched_phase      (sched_phase[e]),
      .sched_active     (sched_active[e]),
      .slot_field       (slot_field[e]),
      .bank_hi          (bank_hi[e]),
      .a_en             (a_en[e]),
      .a_we             (a_we[e]),
      .a_addr           (a_addr[e]),
      .a_wdata          (a_wdata[e]),
      .a_mask           (a_mask[e]),
      .a_rdata          (a_rdata[e]),
      .b_bank_hi        (b_bank_hi[e]),
      .b_en             (b_en[e]),
      .b_we             (b_we[e]),
      .b_addr           (b_addr[e]),
      .b_wdata          (b_wdata[e]),
      .b_mask           (b_mask[e]),
      .b_rdata          (b_rdata[e]),
      .alpha_start_in   ((e == 0) ? 9'd0 : alpha_end[(e + NUM_ENGINES - 1) % NUM_ENGINES]),
      .alpha_end_out    (alpha_end[e]),
      .beta_end_in      ((e == NUM_ENGINES - 1) ? 9'd0 : beta_start[(e + 1) % NUM_ENGINES]),
      .beta_start_out   (beta_start[e])
    );
  end

  // ---------------------------------------------------------------
  // Slot store
  // ---------------------------------------------------------------

  // Rows are read from engine 0's schedule. The macro output changes
  // after a read and the pin register takes it every cycle.
  logic [95:0]  beats [SYMBOLS * 8];
  logic [383:0] rows  [256];
  logic [383:0] macro_row;
  logic [383:0] read_row;
  logic [1:0]   field_hi_delay;

  always @(posedge clk) begin
    if (slot_rd[0]) begin
      macro_row <= rows[slot_row[0]];
    end
    read_row       <= macro_row;
    field_hi_delay <= {field_hi_delay[0], slot_field_hi[0]};
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_field
    if (NUM_ENGINES == 4) begin : g_four
      assign slot_field[e] = read_row[96 * e +: 96];
    end else begin : g_two
      assign slot_field[e] = read_row[96 * (2 * e + int'(field_hi_delay[1])) +: 96];
    end
  end

  task automatic build_rows();
    for (int m = 0; m < SYMBOLS; m++) begin
      int field;
      int local_symbol;
      int window;
      int in_window;
      int pair;
      int half;
      field        = m / 252;
      local_symbol = m % 252;
      window       = local_symbol / 42;
      in_window    = local_symbol % 42;
      half         = (in_window < 21) ? 0 : 1;
      pair         = (in_window < 21) ? in_window : 41 - in_window;
      for (int h = 0; h < 2; h++) begin
        int row;
        row = 2 * (21 * window + pair) + h;
        rows[row][96 * field + 48 * half +: 48] = beats[SYMBOLS * codeword + m][48 * h +: 48];
      end
    end
  endtask

  // ---------------------------------------------------------------
  // LLR banks
  // ---------------------------------------------------------------

  logic [31:0] bank     [4][BANK_WORDS];
  logic [31:0] snapshot [4][BANK_WORDS];
  logic [31:0] a_dout   [4];
  logic [31:0] b_dout   [4];
  logic [31:0] a_read   [4];
  logic [31:0] b_read   [4];
  logic [1:0]  a_hi_delay [NUM_ENGINES];
  logic [1:0]  b_hi_delay [NUM_ENGINES];

  function automatic int owner(input int b);
    return (NUM_ENGINES == 4) ? b : b / 2;
  endfunction

  function automatic bit a_owns(input int b);
    return (NUM_ENGINES == 4) || (int'(bank_hi[owner(b)]) == b % 2);
  endfunction

  function automatic bit b_owns(input int b);
    return (NUM_ENGINES == 4) || (int'(b_bank_hi[owner(b)]) == b % 2);
  endfunction

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      int          e;
      logic [31:0] written;
      e       = owner(b);
      written = bank[b][b_addr[e]];
      if (b_en[e] && b_owns(b) && b_we[e]) begin
        written = (written & ~b_mask[e]) | (b_wdata[e] & b_mask[e]);
      end

      // A read meeting a write is served by the write-through
      if (a_en[e] && a_owns(b)) begin
        if (b_en[e] && b_owns(b) && b_we[e] && b_addr[e] == a_addr[e]) begin
          a_dout[b] <= written;
        end else begin
          a_dout[b] <= bank[b][a_addr[e]];
        end
      end

      if (b_en[e] && b_owns(b)) begin
        b_dout[b] <= written;
        if (b_we[e]) begin
          bank[b][b_addr[e]] <= written;
        end
      end

      a_read[b] <= a_dout[b];
      b_read[b] <= b_dout[b];
    end

    for (int e = 0; e < NUM_ENGINES; e++) begin
      a_hi_delay[e] <= {a_hi_delay[e][0], bank_hi[e]};
      b_hi_delay[e] <= {b_hi_delay[e][0], b_bank_hi[e]};
    end
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_rdata
    if (NUM_ENGINES == 4) begin : g_four
      assign a_rdata[e] = a_read[e];
      assign b_rdata[e] = b_read[e];
    end else begin : g_two
      assign a_rdata[e] = a_read[2 * e + int'(a_hi_delay[e][1])];
      assign b_rdata[e] = b_read[2 * e + int'(b_hi_delay[e][1])];
    end
  end

  // ---------------------------------------------------------------
  // Checks every cycle
  // ---------------------------------------------------------------

  logic abandoned = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (sched_active[e] != sched_active[0] || sched_window[e] != sched_window[0]
            || sched_phase[e] != sched_phase[0] || sched_first_half[e] != sched_first_half[0]) begin
          fail($sformatf("engine %0d leaves lock step", e));
        end
        if (sched_first_half[e] && sched_phase[e] >= 2'd2 && b_en[e]) begin
          fail($sformatf("engine %0d uses port B in the decision read-back slot", e));
        end
        if (a_en[e] && a_we[e]) begin
          fail($sformatf("engine %0d writes on port A", e));
        end
        if (abandoned && (a_en[e] || b_en[e] || slot_rd[e] || done[e])) begin
          fail($sformatf("engine %0d still active after abandon", e));
        end
      end
      if (slot_rd[0] && cycle[0]) begin
        fail("slot row read on an odd cycle");
      end
    end
  end

  // ---------------------------------------------------------------
  // Model files
  // ---------------------------------------------------------------

  logic [6:0]  expect_llr     [CODED_BITS];
  logic [8:0]  expect_metrics [2 * NUM_ENGINES];
  logic [8:0]  expect_ends    [24];
  logic [6:0]  before_llr     [CODED_BITS];

  function automatic string dump_file(input int iteration, input string name);
    return $sformatf("%s/it%02d_%s", dump_dir, iteration, name);
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_apriori(input int iteration);
    $readmemh(dump_file(iteration, "inner_before.llr.hex"), before_llr);
    for (int y = 0; y < CODED_BITS; y++) begin
      int b;
      int word;
      int lane;
      b    = y / BANK_BITS;
      word = (y % BANK_BITS) / 4;
      lane = y % 4;
      bank[b][word][8 * lane +: 7] = before_llr[y];
    end
  endtask

  // ---------------------------------------------------------------
  // Comparison after a half
  // ---------------------------------------------------------------

  function automatic bit end_word_used(input int b, input int word);
    if (NUM_ENGINES == 4) begin
      return word < END_WORD + 5;
    end
    return (b % 2 == 0) || (word < END_WORD + 5);
  endfunction

  task automatic compare_half(input int iteration);
    int misses;
    misses = 0;
    $readmemh(dump_file(iteration, "inner_after.llr.hex"), expect_llr);
    $readmemh(dump_file(iteration, "inner_after.metrics.hex"), expect_metrics);
    $readmemh(dump_file(iteration, "inner_after.ends.hex"), expect_ends);

    // extrinsic values
    for (int y = 0; y < CODED_BITS; y++) begin
      int          b;
      int          word;
      int          lane;
      logic [6:0]  value;
      b     = y / BANK_BITS;
      word  = (y % BANK_BITS) / 4;
      lane  = y % 4;
      value = bank[b][word][8 * lane +: 7];
      if (value !== expect_llr[y]) begin
        if (misses < 10) begin
          $display("iteration %0d: bit %0d (bank %0d word %0d lane %0d) is %h, model %h",
                   iteration, y, b, word, lane, value, expect_llr[y]);
        end
        misses++;
      end
    end

    // window-end metrics
    for (int b = 0; b < 4; b++) begin
      for (int word = END_WORD; word < END_WORD + 6; word++) begin
        if (end_word_used(b, word) && bank[b][word][8:0] !== expect_ends[6 * b + word - END_WORD]) begin
          if (misses < 10) begin
            $display("iteration %0d: bank %0d end word %0d is %h, model %h", iteration, b, word,
                     bank[b][word][8:0], expect_ends[6 * b + word - END_WORD]);
          end
          misses++;
        end
      end
    end

    // metrics passed between engines
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (alpha_end[e] !== expect_metrics[e] || beta_start[e] !== expect_metrics[NUM_ENGINES + e]) begin
        $display("iteration %0d: engine %0d alpha %h beta %h, model %h %h", iteration, e,
                 alpha_end[e], beta_start[e], expect_metrics[e], expect_metrics[NUM_ENGINES + e]);
        misses++;
      end
    end

    // bits that the inner half must leave alone
    for (int b = 0; b < 4; b++) begin
      for (int word = 0; word < BANK_WORDS; word++) begin
        logic [31:0] keep;
        if (word < LLR_WORDS) begin
          keep = 32'h8080_8080;
        end else if (word < END_WORD) begin
          keep = 32'hFE00_FE00;
        end else if (word < END_WORD + 6) begin
          keep = 32'hFFFF_FE00;
        end else begin
          keep = 32'hFFFF_FFFF;
        end
        if ((bank[b][word] & keep) !== (snapshot[b][word] & keep)) begin
          if (misses < 10) begin
            $display("iteration %0d: bank %0d word %0d changed outside its fields", iteration, b, word);
          end
          misses++;
        end
      end
    end

    if (misses == 0) begin
      $display("iteration %0d: %0d extrinsic values, window-end and engine metrics match the model",
               iteration, CODED_BITS);
    end else begin
      fail($sformatf("iteration %0d: %0d mismatches", iteration, misses));
    end
  endtask

  // ---------------------------------------------------------------
  // Half runs
  // ---------------------------------------------------------------

  // An abandon in the start cycle loses to the start
  task automatic start_half(input bit first, input bit with_abandon = 1'b0);
    // Row reads fall on even cycles, so the start pulse goes on an odd one
    @(negedge clk);
    while (cycle[0] == 1'b0) begin
      @(negedge clk);
    end
    first_iter = first;
    start      = 1'b1;
    abandon    = with_abandon;
    @(negedge clk);
    start      = 1'b0;
    abandon    = 1'b0;
  endtask

  task automatic run_half(input int iteration, input bit with_abandon = 1'b0);
    int waited;
    for (int b = 0; b < 4; b++) begin
      for (int word = 0; word < BANK_WORDS; word++) begin
        snapshot[b][word] = bank[b][word];
      end
    end
    start_half(iteration == 1, with_abandon);
    waited = 0;
    while (!done[0] && waited < 2 * HALF_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!done[0]) begin
      fail($sformatf("iteration %0d: no done within %0d cycles", iteration, 2 * HALF_CYCLES));
    end else begin
      $display("iteration %0d: done %0d cycles after start", iteration, waited + 1);
    end
    @(negedge clk);
    compare_half(iteration);
  endtask

  // Abandon a later half after so many cycles, then see that nothing moves
  task automatic abandon_half(input int delay);
    start_half(1'b0);
    repeat (delay) @(negedge clk);
    abandon = 1'b1;
    @(negedge clk);
    abandon   = 1'b0;
    abandoned = 1'b1;
    repeat (HALF_CYCLES) @(negedge clk);
    abandoned = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (sched_active[e]) begin
        fail($sformatf("engine %0d does not return to idle after abandon", e));
      end
    end
    $display("abandon after %0d cycles: engines idle, no request after the abandon cycle", delay + 1);
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  initial begin
    if (!$value$plusargs("dump=%s", dump_dir) || !$value$plusargs("slots=%s", slots_file)) begin
      $fatal(1, "give +dump=DIR and +slots=FILE");
    end
    if (!$value$plusargs("codeword=%d", codeword)) begin
      codeword = 0;
    end
    if (!$value$plusargs("scale=%d", scale_value)) begin
      $fatal(1, "give +scale=N");
    end
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = 10;
    end

    $readmemh(slots_file, beats);
    build_rows();

    for (int b = 0; b < 4; b++) begin
      for (int word = 0; word < BANK_WORDS; word++) begin
        bank[b][word] = $urandom;
      end
    end

    rst_n      = 1'b0;
    start      = 1'b0;
    abandon    = 1'b0;
    first_iter = 1'b1;
    scale      = 8'(scale_value);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int iteration = 1; iteration <= iterations; iteration++) begin
      if (!file_exists(dump_file(iteration, "inner_after.llr.hex"))) begin
        fail($sformatf("iteration %0d: model dump missing in %s", iteration, dump_dir));
        break;
      end
      if (iteration > 1) begin
        load_apriori(iteration);
      end
      run_half(iteration);
    end

    // Halves abandoned in the first cycle, at a window end, in the first
    // and second half of a window, in the drain and in the last cycle,
    // then the first iteration again from fresh banks with an abandon in
    // its start cycle
    abandon_half(0);
    abandon_half(171);
    abandon_half(2 * 172 + 40);
    abandon_half(3 * 172 + 120);
    abandon_half(HALF_CYCLES - 30);
    abandon_half(HALF_CYCLES - 1);
    for (int b = 0; b < 4; b++) begin
      for (int word = 0; word < BANK_WORDS; word++) begin
        bank[b][word] = $urandom;
      end
    end
    run_half(1, 1'b1);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
