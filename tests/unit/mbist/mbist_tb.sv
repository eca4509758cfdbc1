// ---------------------------------------------------------------
// mbist_tb.sv : memory test of scppm_dec on faulty macros
// ---------------------------------------------------------------

`timescale 1ns/1ps

module mbist_tb;

  import sram_fault_pkg::*;
  import scppm_tb_pkg::REG_CTRL;
  import scppm_tb_pkg::REG_STATUS;
  import scppm_tb_pkg::REG_MBIST_CTRL;
  import scppm_tb_pkg::REG_MBIST_STATUS;
  import scppm_tb_pkg::REG_MBIST_FAIL;

  localparam logic [31:0] TAKEN_SEQ_BITS   = 32'h0000_0300;
  localparam longint      BIST_EN_CYCLES   = 24681;

  realtime core_period = 7.692;
  realtime ahb_period  = 20.0;

  // ---------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------

  logic        core_clk;
  logic        core_rst_n;
  logic        slot_ready;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_last;
  logic        ahb_hclk;
  logic        ahb_hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [15:0] scan_out;

  scppm_dec dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .slot_valid    (1'b0),
    .slot_ready    (slot_ready),
    .slot_data     (96'd0),
    .slot_last     (1'b0),
    .dec_valid     (dec_valid),
    .dec_ready     (1'b1),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  ahb_master bus (
    .hclk      (ahb_hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // ---------------------------------------------------------------
  // Macro numbers and array contents
  // ---------------------------------------------------------------

  event count_words;
  int   nonzero_words;

  for (genvar m = 0; m < 6; m++) begin : g_slot_index
    initial dut.u_slot_store.g_macro[m].u_sram.u_macro.macro_index = m;

    always @(count_words)
      nonzero_words += dut.u_slot_store.g_macro[m].u_sram.u_macro.u_core.nonzero_words();
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_index
    initial dut.u_llr_store.g_bank[b].u_sram.u_macro.macro_index = 6 + b;

    always @(count_words)
      nonzero_words += dut.u_llr_store.g_bank[b].u_sram.u_macro.u_core.nonzero_words();
  end

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  initial begin
    core_clk = 0;
    #1.0;
    forever #(0.5 * core_period) core_clk = ~core_clk;
  end

  // The fabric clock starts off the core grid to keep the domains apart.
  initial begin
    ahb_hclk = 0;
    #3.3;
    forever #(0.5 * ahb_period) ahb_hclk = ~ahb_hclk;
  end

  // dec_valid and slot_ready stay low from each start to its result
  bit watching;
  int output_errors;

  initial begin
    watching      = 0;
    output_errors = 0;
  end

  always @(posedge core_clk) begin
    if (watching && (slot_ready !== 1'b0 || dec_valid !== 1'b0)) begin
      if (output_errors < 5)
        $display("slot_ready %b, dec_valid %b during a test at %0t", slot_ready, dec_valid, $realtime);
      output_errors++;
    end
  end

  // ---------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------

  typedef struct {
    string       name;
    fault_t      fault;
    logic [31:0] status;
    logic [31:0] fail;
    int          cycle;
  } test_case_t;

  function automatic bit read_case(input string path, input string name, output test_case_t test);
    int    fd;
    int    fields;
    string key;
    string value;
    string comment;

    test.name  = name;
    test.fault = '{macro: 0, port: PORT_A, kind: KIND_NONE, address: 0, bit_index: 0,
                   aggressor_address: 0, aggressor_bit: 0, address_bit: 0};
    fields     = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    void'($fgets(comment, fd));
    while ($fscanf(fd, "%s %s\n", key, value) == 2) begin
      fields++;
      case (key)
        "macro":             test.fault.macro             = value.atoi();
        "port":              test.fault.port              = value.atoi();
        "kind":              test.fault.kind              = value.atoi();
        "address":           test.fault.address           = value.atoi();
        "bit":               test.fault.bit_index         = value.atoi();
        "aggressor_address": test.fault.aggressor_address = value.atoi();
        "aggressor_bit":     test.fault.aggressor_bit     = value.atoi();
        "address_bit":       test.fault.address_bit       = value.atoi();
        "status":            test.status                  = value.atohex();
        "fail":              test.fail                    = value.atohex();
        "cycle":             test.cycle                   = value.atoi();
        default:             fields--;
      endcase
    end
    $fclose(fd);
    return fields == 11;
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic string fail_text(input logic [31:0] word);
    string background;
    string test_pass;
    if (!word[31])
      return "none";
    background = "solid";
    if (word[15])
      background = "checkerboard";
    test_pass = "A";
    if (word[16])
      test_pass = "B";
    return $sformatf("collar %0d, element %0d, %s, pass %s, address %0d", word[27:24], word[14:12],
                     background, test_pass, word[8:0]);
  endfunction

  // ---------------------------------------------------------------
  // One test
  // ---------------------------------------------------------------

  int passed;
  int failed;

  task automatic run_case(input test_case_t test);
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] fail;
    logic [1:0]  sequence_number;
    longint      edges_before [MACROS][2];
    string       problems;
    int          polls;
    int          wrong_ports;
    int          first_cycle;
    longint      high_cycles;

    fault = test.fault;
    edges_before = bist_en_edges;
    fault_read_edge = -1;
    problems = "";

    // Start and poll
    watching = 1;
    bus.write(REG_MBIST_CTRL, 32'h0000_0001);
    bus.read(REG_MBIST_CTRL, control);
    sequence_number = control[5:4];
    polls = 0;
    do begin
      #1000.0;
      bus.read(REG_MBIST_STATUS, status);
      polls++;
    end while (!(status[9:8] == sequence_number && (status[1] || status[3])) && polls < 400);
    watching = 0;
    bus.read(REG_MBIST_FAIL, fail);

    // Compare
    if (polls >= 400)
      problems = {problems, $sformatf("; no end after %0d us, MBIST_STATUS 0x%08h", polls, status)};
    if ((status & ~TAKEN_SEQ_BITS) !== test.status)
      problems = {problems, $sformatf("; MBIST_STATUS 0x%08h, expected 0x%08h", status & ~TAKEN_SEQ_BITS,
                                      test.status)};
    if (fail !== test.fail)
      problems = {problems, $sformatf("; MBIST_FAIL 0x%08h (%s), expected 0x%08h (%s)", fail, fail_text(fail),
                                      test.fail, fail_text(test.fail))};
    first_cycle = 0;
    if (fault_read_edge >= 0)
      first_cycle = int'(fault_read_edge - edges_before[test.fault.macro][fault_read_port] - 1);
    if (first_cycle != test.cycle)
      problems = {problems, $sformatf("; first faulty read issued in cycle %0d, expected %0d", first_cycle,
                                      test.cycle)};

    // A fault-free test leaves every array holding zeros.
    if (test.fault.kind == KIND_NONE) begin
      nonzero_words = 0;
      -> count_words;
      #1.0;
      if (nonzero_words != 0)
        problems = {problems, $sformatf("; %0d words not zero after the test", nonzero_words)};
    end

    wrong_ports = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int port = 0; port < (macro < 6 ? 1 : 2); port++) begin
        high_cycles = bist_en_edges[macro][port] - edges_before[macro][port];
        if (high_cycles != BIST_EN_CYCLES) begin
          if (wrong_ports == 0)
            problems = {problems, $sformatf("; BIST_EN of macro %0d port %0d high for %0d cycles, expected %0d",
                                            macro, port, high_cycles, BIST_EN_CYCLES)};
          wrong_ports++;
        end
      end
    end
    if (wrong_ports > 1)
      problems = {problems, $sformatf(" (%0d ports wrong)", wrong_ports)};

    if (problems == "") begin
      passed++;
      $display("PASS  %s MBIST_STATUS 0x%08h  MBIST_FAIL 0x%08h  cycle %5d  %s", padded(test.name, 18), status,
               fail, first_cycle, fail_text(fail));
    end
    else begin
      failed++;
      $display("FAIL  %s %s", padded(test.name, 18), problems.substr(2, problems.len() - 1));
    end
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  initial begin
    string       directory;
    string       list_path;
    string       only;
    string       name;
    int          list;
    logic [31:0] status;
    test_case_t  test;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases/mbist";
    if (!$value$plusargs("case=%s", only))
      only = "";

    // Resets
    core_rst_n  = 1;
    ahb_hresetn = 1;
    #2.0;
    core_rst_n  = 0;
    ahb_hresetn = 0;
    repeat (4) @(posedge ahb_hclk);
    ahb_hresetn = 1;
    repeat (3) @(posedge core_clk);
    #(0.25 * core_period);
    core_rst_n = 1;

    // The first word after the resets only loads the start reference.
    do begin
      #500.0;
      bus.read(REG_STATUS, status);
    end while (status[1:0] !== 2'b11 && $realtime < 20000.0);
    if (status[1:0] !== 2'b11)
      $fatal(1, "mbist: core took no configuration word, STATUS 0x%08h", status);
    bus.write(REG_CTRL, 32'h0);
    #2000.0;

    // Cases
    list_path = {directory, "/list.txt"};
    list = $fopen(list_path, "r");
    if (list == 0)
      $fatal(1, "mbist: cannot open %s", list_path);
    while ($fscanf(list, "%s\n", name) == 1) begin
      if (name.substr(0, 1) == "//") begin
        void'($fgets(name, list));
        continue;
      end
      if (only != "" && name != only)
        continue;
      if (!read_case({directory, "/", name, ".txt"}, name, test)) begin
        failed++;
        $display("FAIL  %s case file %s/%s.txt missing or incomplete", padded(name, 18), directory, name);
        continue;
      end
      run_case(test);
    end
    $fclose(list);

    // Summary
    if (output_errors > 0) begin
      failed++;
      $display("FAIL  slot_ready or dec_valid high in %0d cycles", output_errors);
    end
    if (rule_violations > 0) begin
      failed++;
      $display("FAIL  %0d accesses next to a change of BIST_EN", rule_violations);
    end
    if (passed + failed == 0) begin
      failed++;
      $display("FAIL  no case run from %s", list_path);
    end
    $display("cases: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "mbist: %0d failed", failed);
    $finish;
  end

endmodule
