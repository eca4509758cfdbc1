// ---------------------------------------------------------------
// outer_tb.sv : outer half of all engines against the model dump
// ---------------------------------------------------------------

`timescale 1ns/1ps

module outer_tb #(
  parameter int NUM_ENGINES = 4
);

  localparam int WINDOWS       = 140 / NUM_ENGINES;
  localparam int HALF_LIMIT    = 38 * (WINDOWS + 1) + 40;
  localparam int CODED_BITS    = 5040;
  localparam int LLR_WORDS     = 315;
  localparam int END_WORD      = 363;
  localparam int DECISION_WORD = 398;
  localparam int BANK_WINDOWS  = 35;

  logic clk;
  logic rst_n;
  int   errors;
  int   cycle;

  // ---------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------

  logic        start;
  logic        first_iter;
  logic        outer_mode;
  logic        done           [NUM_ENGINES];
  logic        busy           [NUM_ENGINES];
  logic        rd_en          [NUM_ENGINES];
  logic [1:0]  rd_bank        [NUM_ENGINES];
  logic [8:0]  rd_word        [NUM_ENGINES];
  logic [1:0]  rd_lane        [NUM_ENGINES];
  logic [6:0]  rd_value       [NUM_ENGINES];
  logic        wr_en          [NUM_ENGINES];
  logic [1:0]  wr_bank        [NUM_ENGINES];
  logic [8:0]  wr_word        [NUM_ENGINES];
  logic [1:0]  wr_lane        [NUM_ENGINES];
  logic [6:0]  wr_value       [NUM_ENGINES];
  logic        own_a_en       [NUM_ENGINES];
  logic        own_a_we       [NUM_ENGINES];
  logic        own_a_hi       [NUM_ENGINES];
  logic [8:0]  own_a_addr     [NUM_ENGINES];
  logic [31:0] own_a_wdata    [NUM_ENGINES];
  logic [31:0] own_a_rdata    [NUM_ENGINES];
  logic        own_b_en       [NUM_ENGINES];
  logic        own_b_hi       [NUM_ENGINES];
  logic [8:0]  own_b_addr     [NUM_ENGINES];
  logic [31:0] own_b_wdata    [NUM_ENGINES];
  logic [26:0] alpha_end      [NUM_ENGINES];
  logic [26:0] beta_start     [NUM_ENGINES];
  logic        inner_a_hi     [NUM_ENGINES];
  logic        inner_b_hi     [NUM_ENGINES];
  logic        inner_a_en     [NUM_ENGINES];
  logic        inner_a_we     [NUM_ENGINES];
  logic [8:0]  inner_a_addr   [NUM_ENGINES];
  logic [31:0] inner_a_wdata  [NUM_ENGINES];
  logic [31:0] inner_a_mask   [NUM_ENGINES];
  logic [31:0] inner_a_rdata  [NUM_ENGINES];
  logic        inner_b_en     [NUM_ENGINES];
  logic        inner_b_we     [NUM_ENGINES];
  logic [8:0]  inner_b_addr   [NUM_ENGINES];
  logic [31:0] inner_b_wdata  [NUM_ENGINES];
  logic [31:0] inner_b_mask   [NUM_ENGINES];
  logic [31:0] inner_b_rdata  [NUM_ENGINES];
  logic        ctrl_en        [4];
  logic [8:0]  ctrl_addr      [4];
  logic [31:0] ctrl_rdata     [4];

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    outer_decoder #(
      .NUM_ENGINES (NUM_ENGINES),
      .ENGINE      (e)
    ) u_outer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .start          (start),
      .first_iter     (first_iter),
      .done           (done[e]),
      .busy           (busy[e]),
      .rd_en          (rd_en[e]),
      .rd_bank        (rd_bank[e]),
      .rd_word        (rd_word[e]),
      .rd_lane        (rd_lane[e]),
      .rd_value       (rd_value[e]),
      .wr_en          (wr_en[e]),
      .wr_bank        (wr_bank[e]),
      .wr_word        (wr_word[e]),
      .wr_lane        (wr_lane[e]),
      .wr_value       (wr_value[e]),
      .own_a_en       (own_a_en[e]),
      .own_a_we       (own_a_we[e]),
      .own_a_hi       (own_a_hi[e]),
      .own_a_addr     (own_a_addr[e]),
      .own_a_wdata    (own_a_wdata[e]),
      .own_a_rdata    (own_a_rdata[e]),
      .own_b_en       (own_b_en[e]),
      .own_b_hi       (own_b_hi[e]),
      .own_b_addr     (own_b_addr[e]),
      .own_b_wdata    (own_b_wdata[e]),
      .alpha_start_in (e == 0 ? 27'd0 : alpha_end[(e + NUM_ENGINES - 1) % NUM_ENGINES]),
      .alpha_end_out  (alpha_end[e]),
      .beta_end_in    (e == NUM_ENGINES - 1 ? 27'd0 : beta_start[(e + 1) % NUM_ENGINES]),
      .beta_start_out (beta_start[e])
    );
  end

  assign outer_mode = busy[0];

  llr_store #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .outer_mode     (outer_mode),
    .inner_a_hi     (inner_a_hi),
    .inner_b_hi     (inner_b_hi),
    .inner_a_en     (inner_a_en),
    .inner_a_we     (inner_a_we),
    .inner_a_addr   (inner_a_addr),
    .inner_a_wdata  (inner_a_wdata),
    .inner_a_mask   (inner_a_mask),
    .inner_a_rdata  (inner_a_rdata),
    .inner_b_en     (inner_b_en),
    .inner_b_we     (inner_b_we),
    .inner_b_addr   (inner_b_addr),
    .inner_b_wdata  (inner_b_wdata),
    .inner_b_mask   (inner_b_mask),
    .inner_b_rdata  (inner_b_rdata),
    .outer_rd_en    (rd_en),
    .outer_rd_bank  (rd_bank),
    .outer_rd_word  (rd_word),
    .outer_rd_lane  (rd_lane),
    .outer_rd_value (rd_value),
    .outer_wr_en    (wr_en),
    .outer_wr_bank  (wr_bank),
    .outer_wr_word  (wr_word),
    .outer_wr_lane  (wr_lane),
    .outer_wr_value (wr_value),
    .own_a_en       (own_a_en),
    .own_a_we       (own_a_we),
    .own_a_hi       (own_a_hi),
    .own_a_addr     (own_a_addr),
    .own_a_wdata    (own_a_wdata),
    .own_a_rdata    (own_a_rdata),
    .own_b_en       (own_b_en),
    .own_b_hi       (own_b_hi),
    .own_b_addr     (own_b_addr),
    .own_b_wdata    (own_b_wdata),
    .ctrl_en        (ctrl_en),
    .ctrl_addr      (ctrl_addr),
    .ctrl_rdata     (ctrl_rdata)
  );

  // ---------------------------------------------------------------
  // Clock and cycle count
  // ---------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #3.846 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------
  // Bank access
  // ---------------------------------------------------------------

  task automatic bank_write(input int bank, input int word, input logic [31:0] value);
    case (bank)
      0:       u_store.g_bank[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = value;
      1:       u_store.g_bank[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = value;
      2:       u_store.g_bank[2].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = value;
      default: u_store.g_bank[3].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = value;
    endcase
  endtask

  function automatic logic [31:0] bank_read(input int bank, input int word);
    case (bank)
      0:       return u_store.g_bank[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      1:       return u_store.g_bank[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      2:       return u_store.g_bank[2].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      default: return u_store.g_bank[3].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
    endcase
  endfunction

  // Words that the outer half must leave alone hold this pattern.
  function automatic logic [31:0] filler(input int bank, input int word);
    return 32'hc3000000 ^ (32'(bank) << 16) ^ 32'(word);
  endfunction

  // ---------------------------------------------------------------
  // Expected values
  // ---------------------------------------------------------------

  string       dump;
  int          iterations;
  int          break_check;
  logic [6:0]  llr_in      [CODED_BITS];
  logic [6:0]  llr_out     [CODED_BITS];
  logic [17:0] decisions   [140];
  logic [26:0] ends        [140];
  logic [26:0] metrics     [2 * NUM_ENGINES];

  function automatic string file_name(input int iteration, input string suffix);
    return $sformatf("%s/it%02d_%s", dump, iteration, suffix);
  endfunction

  // Word 397 of a bank is written only where the bank's window 34 is
  // followed by another window of the same engine.
  function automatic bit end_written(input int bank, input int word);
    if (word < END_WORD + BANK_WINDOWS - 1) begin
      return 1'b1;
    end
    return NUM_ENGINES == 2 && bank % 2 == 0;
  endfunction

  task automatic load_expected(input int iteration);
    $readmemh(file_name(iteration, "outer_before.llr.hex"), llr_in);
    $readmemh(file_name(iteration, "outer_after.llr.hex"), llr_out);
    $readmemh(file_name(iteration, "outer_after.decisions.hex"), decisions);
    $readmemh(file_name(iteration, "outer_after.ends.hex"), ends);
    $readmemh(file_name(iteration, "outer_after.metrics.hex"), metrics);
    if (break_check != 0 && iteration == iterations) begin
      llr_out[1234] = llr_out[1234] ^ 7'h01;
    end
  endtask

  function automatic logic [31:0] llr_word(input logic [6:0] values [CODED_BITS],
                                           input int bank, input int word);
    logic [31:0] value;
    value = '0;
    for (int lane = 0; lane < 4; lane++) begin
      value[8 * lane +: 7] = values[1260 * bank + 4 * word + lane];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------
  // Lane write monitor
  // ---------------------------------------------------------------

  int writes [4][LLR_WORDS][4];
  int through_count;

  always @(posedge clk) begin
    if (rst_n && outer_mode) begin
      for (int b = 0; b < 4; b++) begin
        if (u_store.outer_b_cross[b]) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (u_store.b_mask[b][8 * lane]) begin
              writes[b][u_store.b_addr[b]][lane]++;
            end
          end
        end
        if (u_store.through[b]) begin
          through_count++;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  task automatic expect_word(input int bank, input int word, input logic [31:0] expected,
                             input string what);
    logic [31:0] seen;
    seen = bank_read(bank, word);
    if (seen !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s bank %0d word %0d: %08h, expected %08h", what, bank, word,
                 seen, expected);
      end
    end
  endtask

  task automatic check_banks(input int iteration);
    logic [31:0] expected;

    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 512; w++) begin
        if (w < LLR_WORDS) begin
          expected = llr_word(llr_out, b, w);
        end else if (w >= END_WORD && w < DECISION_WORD && end_written(b, w)) begin
          expected = {5'd0, ends[BANK_WINDOWS * b + w - END_WORD]};
        end else if (w >= DECISION_WORD && w < DECISION_WORD + BANK_WINDOWS) begin
          expected = {14'd0, decisions[BANK_WINDOWS * b + w - DECISION_WORD]};
        end else begin
          expected = filler(b, w);
        end
        expect_word(b, w, expected, $sformatf("iteration %0d", iteration));
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < LLR_WORDS; w++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (writes[b][w][lane] != 1) begin
            errors++;
            if (errors <= 20) begin
              $display("MISMATCH iteration %0d bank %0d word %0d lane %0d written %0d times",
                       iteration, b, w, lane, writes[b][w][lane]);
            end
          end
          writes[b][w][lane] = 0;
        end
      end
    end
  endtask

  task automatic check_metrics(input int iteration);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (alpha_end[e] !== metrics[e] || beta_start[e] !== metrics[NUM_ENGINES + e]) begin
        errors++;
        $display("MISMATCH iteration %0d engine %0d alpha %07h beta %07h, expected %07h %07h",
                 iteration, e, alpha_end[e], beta_start[e], metrics[e], metrics[NUM_ENGINES + e]);
      end
    end
  endtask

  // Decision words through the controller port, after the half.
  task automatic check_read_back(input int iteration);
    for (int w = 0; w < BANK_WINDOWS + 2; w++) begin
      @(negedge clk);
      for (int b = 0; b < 4; b++) begin
        ctrl_en[b]   = w < BANK_WINDOWS;
        ctrl_addr[b] = 9'(DECISION_WORD + w);
      end
      if (w >= 2) begin
        for (int b = 0; b < 4; b++) begin
          if (ctrl_rdata[b] !== {14'd0, decisions[BANK_WINDOWS * b + w - 2]}) begin
            errors++;
            $display("MISMATCH iteration %0d read-back bank %0d word %0d: %08h", iteration, b,
                     DECISION_WORD + w - 2, ctrl_rdata[b]);
          end
        end
      end
    end
    @(negedge clk);
    for (int b = 0; b < 4; b++) begin
      ctrl_en[b] = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------
  // Inner engine paths and write-through
  // ---------------------------------------------------------------

  task automatic inner_idle();
    for (int e = 0; e < NUM_ENGINES; e++) begin
      inner_a_en[e] = 1'b0;
      inner_a_we[e] = 1'b0;
      inner_b_en[e] = 1'b0;
      inner_b_we[e] = 1'b0;
    end
  endtask

  function automatic logic [31:0] test_value(input int engine, input int hi, input int step);
    return 32'h5a000000 ^ (32'(engine) << 20) ^ (32'(hi) << 16) ^ (32'(step) << 8) ^ 32'h3c;
  endfunction

  task automatic expect_read(input logic [31:0] seen, input logic [31:0] expected,
                             input string what, input int engine, input int hi);
    if (seen !== expected) begin
      errors++;
      $display("MISMATCH %s engine %0d half %0d: %08h, expected %08h", what, engine, hi, seen,
               expected);
    end
  endtask

  // Each engine writes a word of its bank on port B, then reads it on
  // port A while port B writes one lane of it, then reads it again.
  task automatic check_inner_paths();
    logic [31:0] merged    [NUM_ENGINES];
    logic [31:0] merged_hi [2][NUM_ENGINES];
    int          word;

    for (int hi = 0; hi < (NUM_ENGINES == 2 ? 2 : 1); hi++) begin
      word = 470 + hi;

      @(negedge clk);
      for (int e = 0; e < NUM_ENGINES; e++) begin
        inner_a_hi[e]    = hi[0];
        inner_b_hi[e]    = hi[0];
        inner_b_en[e]    = 1'b1;
        inner_b_we[e]    = 1'b1;
        inner_b_addr[e]  = 9'(word);
        inner_b_wdata[e] = test_value(e, hi, 0);
        inner_b_mask[e]  = '1;
      end

      @(negedge clk);
      for (int e = 0; e < NUM_ENGINES; e++) begin
        inner_a_en[e]    = 1'b1;
        inner_a_we[e]    = 1'b0;
        inner_a_addr[e]  = 9'(word);
        inner_b_wdata[e] = test_value(e, hi, 1);
        inner_b_mask[e]  = 32'h0000ff00;
        merged[e]        = (test_value(e, hi, 0) & ~32'h0000ff00)
                           | (test_value(e, hi, 1) & 32'h0000ff00);
      end

      @(negedge clk);
      inner_idle();
      for (int e = 0; e < NUM_ENGINES; e++) begin
        inner_a_en[e] = 1'b1;
      end

      @(negedge clk);
      inner_idle();
      for (int e = 0; e < NUM_ENGINES; e++) begin
        expect_read(inner_a_rdata[e], merged[e], "write-through port A", e, hi);
        expect_read(inner_b_rdata[e], merged[e], "write-through port B", e, hi);
      end

      @(negedge clk);
      for (int e = 0; e < NUM_ENGINES; e++) begin
        expect_read(inner_a_rdata[e], merged[e], "read after write-through", e, hi);
      end
      merged_hi[hi] = merged;
    end

    // Ports A and B on different banks of an engine
    if (NUM_ENGINES == 2) begin
      @(negedge clk);
      for (int e = 0; e < NUM_ENGINES; e++) begin
        inner_a_en[e]   = 1'b1;
        inner_a_hi[e]   = 1'b0;
        inner_a_addr[e] = 9'd470;
        inner_b_en[e]   = 1'b1;
        inner_b_we[e]   = 1'b0;
        inner_b_hi[e]   = 1'b1;
        inner_b_addr[e] = 9'd471;
      end
      @(negedge clk);
      inner_idle();
      @(negedge clk);
      for (int e = 0; e < NUM_ENGINES; e++) begin
        expect_read(inner_a_rdata[e], merged_hi[0][e], "port A low bank", e, 0);
        expect_read(inner_b_rdata[e], merged_hi[1][e], "port B high bank", e, 1);
      end
    end
    $display("inner paths and write-through checked, %0d errors so far", errors);
  endtask

  // ---------------------------------------------------------------
  // Outer halves
  // ---------------------------------------------------------------

  task automatic run_half(input int iteration);
    int started;
    int length;

    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 512; w++) begin
        if (w < LLR_WORDS) begin
          bank_write(b, w, llr_word(llr_in, b, w));
        end else if (iteration == 1) begin
          bank_write(b, w, filler(b, w));
        end
      end
    end

    @(negedge clk);
    start      = 1'b1;
    first_iter = iteration == 1;
    started    = cycle;
    @(negedge clk);
    start = 1'b0;
    while (!done[0] && cycle - started < 2 * HALF_LIMIT) begin
      for (int e = 1; e < NUM_ENGINES; e++) begin
        if (done[e] !== done[0] || busy[e] !== busy[0]) begin
          errors++;
          $display("MISMATCH iteration %0d engine %0d out of step", iteration, e);
        end
      end
      @(negedge clk);
    end
    length = cycle - started;
    if (!done[0] || length > HALF_LIMIT) begin
      errors++;
      $display("MISMATCH iteration %0d half took %0d cycles, limit %0d", iteration, length,
               HALF_LIMIT);
    end
    @(negedge clk);
    first_iter = 1'b0;
    if (busy[0]) begin
      errors++;
      $display("MISMATCH iteration %0d busy after done", iteration);
    end

    check_banks(iteration);
    check_metrics(iteration);
    check_read_back(iteration);
    $display("iteration %2d: %0d cycles, %0d write-throughs, %0d errors so far", iteration,
             length, through_count, errors);
    through_count = 0;
  endtask

  initial begin
    errors        = 0;
    cycle         = 0;
    through_count = 0;
    rst_n         = 1'b0;
    start         = 1'b0;
    first_iter    = 1'b0;
    for (int b = 0; b < 4; b++) begin
      ctrl_en[b]   = 1'b0;
      ctrl_addr[b] = '0;
    end
    inner_idle();
    for (int e = 0; e < NUM_ENGINES; e++) begin
      inner_a_hi[e]    = 1'b0;
      inner_b_hi[e]    = 1'b0;
      inner_a_addr[e]  = '0;
      inner_a_wdata[e] = '0;
      inner_a_mask[e]  = '0;
      inner_b_addr[e]  = '0;
      inner_b_wdata[e] = '0;
      inner_b_mask[e]  = '0;
    end
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < LLR_WORDS; w++) begin
        for (int lane = 0; lane < 4; lane++) begin
          writes[b][w][lane] = 0;
        end
      end
    end

    if (!$value$plusargs("dump=%s", dump)) begin
      $fatal(1, "no +dump=DIR given");
    end
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = 10;
    end
    if (!$value$plusargs("break=%d", break_check)) begin
      break_check = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int iteration = 1; iteration <= iterations; iteration++) begin
      load_expected(iteration);
      run_half(iteration);
    end
    check_inner_paths();

    $display("outer_tb %0d engines, %0d iterations, %0d mismatches", NUM_ENGINES, iterations,
             errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "outer_tb failed");
    end
  end

endmodule
