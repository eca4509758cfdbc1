// ---------------------------------------------------------------
// scppm_dec_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------

module scppm_dec_tb;

  import scppm_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------
  // Expectation sets
  // ---------------------------------------------------------------

  localparam int CASE_A     = 0;
  localparam int CASE_F     = 1;
  localparam int CASE_N     = 2;
  localparam int CASE_CLEAN = 3;
  localparam int CASE_NOISY = 4;
  localparam int CASE_COUNT = 5;

  localparam int SET_A_FULL  = 0;
  localparam int SET_A_EARLY = 1;
  localparam int SET_A_LIM1  = 2;
  localparam int SET_A_S0    = 3;
  localparam int SET_A_S255  = 4;
  localparam int SET_F_FULL  = 5;
  localparam int SET_A_LIM6  = 6;
  localparam int SET_F_LIM2  = 7;
  localparam int SET_F_LIM3  = 8;
  localparam int SET_N_EARLY = 9;
  localparam int SET_CLEAN   = 10;
  localparam int SET_NOISY   = 11;
  localparam int SET_COUNT   = 12;

  localparam int SET_WORDS   = 4 * WORDS_PER_CODEWORD;
  localparam int CASE_BEATS  = 4 * BEATS_PER_CODEWORD;

  // ---------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------

  logic        core_clk;
  logic        core_rst_n;
  logic        slot_valid;
  logic        slot_ready;
  logic [95:0] slot_data;
  logic        slot_last;
  logic        dec_valid;
  logic        dec_ready;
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
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scppm_dec dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .slot_valid    (slot_valid),
    .slot_ready    (slot_ready),
    .slot_data     (slot_data),
    .slot_last     (slot_last),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  slot_source source (
    .clk        (core_clk),
    .slot_ready (slot_ready),
    .slot_valid (slot_valid),
    .slot_data  (slot_data),
    .slot_last  (slot_last)
  );

  dec_sink sink (
    .clk       (core_clk),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_last  (dec_last),
    .dec_ready (dec_ready)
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
  // Bench state
  // ---------------------------------------------------------------

  string       test_name;
  string       run_names [$];
  int          run_turn;
  int          engines;
  realtime     core_period;
  realtime     ahb_period;
  longint      watchdog_cycles;

  logic [95:0] slot_memory   [CASE_COUNT * CASE_BEATS];
  logic [31:0] expect_memory [SET_COUNT * SET_WORDS];
  logic [31:0] scale_memory  [1];
  logic [7:0]  case_scale    [CASE_COUNT];
  bit          set_loaded    [SET_COUNT];
  int          case_codewords [CASE_COUNT];

  // registers as last written, with the defaults after a fabric reset
  logic [31:0] reg_ctrl;
  logic [7:0]  reg_scale;
  logic [3:0]  reg_limit;
  logic        reg_early;
  logic [2:0]  reg_int_enable;
  logic [31:0] reg_mbist_ctrl;
  int          mbist_sequence;
  bit          mbist_open;
  bit          mbist_known;
  realtime     config_time;

  // expected core state since the last core reset
  int          next_sequence;
  bit          framing_pending;
  longint      count_codewords;
  longint      count_crc_fails;
  longint      count_framing;
  bit          framing_event;
  longint      decoded_from;
  longint      crc_fail_from;
  longint      last_first_beat;
  longint      sent_at_core_reset;

  // last beat of every codeword queued since time 0, in output order
  longint      codeword_last_beat [$];

  bit          core_clock_run;
  bit          ahb_clock_run;
  bit          started;
  bit          irq_quiet;
  bit          core_checking;
  bit          ahb_checking;

  logic [11:0] unmapped_addresses  [5];
  logic [11:0] read_only_addresses [8];

  initial begin
    engines             = 4;
    core_period         = 7.692;
    ahb_period          = 20.0;
    watchdog_cycles     = 400000;
    reg_ctrl            = 32'h1;
    reg_scale           = 8'h10;
    reg_limit           = 4'hA;
    reg_early           = 0;
    reg_int_enable      = 3'b000;
    reg_mbist_ctrl      = 32'h0;
    mbist_sequence      = 0;
    mbist_open          = 0;
    mbist_known         = 1;
    config_time         = 0.0;
    next_sequence       = 0;
    framing_pending     = 0;
    count_codewords     = 0;
    count_crc_fails     = 0;
    count_framing       = 0;
    framing_event       = 0;
    decoded_from        = 0;
    crc_fail_from       = 0;
    last_first_beat     = 0;
    sent_at_core_reset  = 0;
    core_clock_run      = 1;
    ahb_clock_run       = 1;
    started             = 0;
    irq_quiet           = 0;
    core_checking       = 0;
    ahb_checking        = 0;
    unmapped_addresses  = '{12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    read_only_addresses = '{REG_ID, REG_STATUS, REG_CODEWORDS, REG_CRC_FAILS, REG_FRAMING_ERRORS,
                            REG_MBIST_STATUS, REG_MBIST_FAIL, REG_REVISION};
    for (int s = 0; s < SET_COUNT; s++)
      set_loaded[s] = 0;

    core_clk    = 0;
    ahb_hclk    = 0;
    core_rst_n  = 1;
    ahb_hresetn = 1;
    scan_en     = 0;
    scan_mode   = 0;
    scan_in     = '0;
  end

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  // A stopped clock stays low and starts again on its own grid.
  initial begin
    #1.0;
    forever begin
      #(0.5 * core_period);
      if (core_clock_run || core_clk)
        core_clk = ~core_clk;
    end
  end

  // The fabric clock starts off the core grid to keep the domains apart.
  initial begin
    #3.3;
    forever begin
      #(0.5 * ahb_period);
      if (ahb_clock_run || ahb_hclk)
        ahb_hclk = ~ahb_hclk;
    end
  end

  task automatic clocks_stop();
    core_drive_point();
    core_clock_run = 0;
    ahb_clock_run  = 0;
    #(ahb_period);
  endtask

  task automatic clocks_start();
    core_clock_run = 1;
    ahb_clock_run  = 1;
  endtask

  // The core reset rises with both clocks stopped, as a tester does it,
  // and the clocks start again.
  task automatic core_release_clocks_stopped(output longint restart_edge);
    #(2.0 * ahb_period);
    core_rst_n = 1;
    #(ahb_period);
    restart_edge = source.edges;
    clocks_start();
  endtask

  task automatic core_drive_point();
    @(posedge core_clk);
    #(0.25 * core_period);
  endtask

  task automatic ahb_drive_point();
    @(posedge ahb_hclk);
    #(0.25 * ahb_period);
  endtask

  task automatic core_cycles(input longint count);
    repeat (count) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------
  // Output monitors
  // ---------------------------------------------------------------

  // slot_ready and dec_valid stay low from a core reset's assertion.
  initial begin
    forever begin
      @(posedge core_clk);
      #(0.75 * core_period);
      if (core_checking && core_rst_n === 1'b0) begin
        if (slot_ready !== 1'b0)
          bench_fail("slot_ready high during core reset");
        if (dec_valid !== 1'b0)
          bench_fail("dec_valid high during core reset");
      end
    end
  end

  // dec_data and dec_last are zero from a core reset and keep the last
  // word presented while dec_valid is low.
  logic [31:0] kept_data;
  logic        kept_last;

  // A reset pulse can fall between two edges while the clocks are stopped
  always @(negedge core_rst_n) begin
    kept_data = '0;
    kept_last = 1'b0;
  end

  initial begin
    kept_data = '0;
    kept_last = 1'b0;
    forever begin
      @(posedge core_clk);
      #(0.75 * core_period);
      if (core_rst_n === 1'b0) begin
        if (core_checking && (dec_data !== '0 || dec_last !== 1'b0))
          bench_fail($sformatf("dec_data 0x%08h, dec_last %b during core reset", dec_data, dec_last));
      end else if (dec_valid === 1'b1) begin
        kept_data = dec_data;
        kept_last = dec_last;
      end else if (core_checking && (dec_data !== kept_data || dec_last !== kept_last)) begin
        bench_fail($sformatf("dec_data 0x%08h, dec_last %b with dec_valid low, kept 0x%08h, %b",
                             dec_data, dec_last, kept_data, kept_last));
      end
    end
  end

  initial begin
    forever begin
      @(posedge ahb_hclk);
      #(0.75 * ahb_period);
      if (ahb_checking) begin
        if ($isunknown(ahb_irq))
          bench_fail("ahb_irq unknown");
        if (irq_quiet && ahb_irq)
          bench_fail("ahb_irq raised where no event took place");
      end
    end
  end

  // ---------------------------------------------------------------
  // Memory test monitors
  // ---------------------------------------------------------------

  // Sign-off's bench must not reach inside the design, so the running
  // flag of the controller and the BIST_EN pins of the macros are probed
  // only in a build with MBIST_PROBES defined. Without it the run judges
  // the test at the ports and registers alone.
  localparam int ENABLE_PINS = 14;

  bit                     probes_on;
  logic                   probe_running;
  logic [ENABLE_PINS-1:0] probe_enable;

`ifdef MBIST_PROBES
  assign probe_running = dut.u_mem_test.test_running;

  for (genvar m = 0; m < 6; m++) begin : g_slot_probe
    assign probe_enable[m] = dut.u_slot_store.g_macro[m].u_sram.u_macro.A_BIST_EN;
  end

  for (genvar b = 0; b < 4; b++) begin : g_llr_probe
    assign probe_enable[6 + b]  = dut.u_llr_store.g_bank[b].u_sram.u_macro.A_BIST_EN;
    assign probe_enable[10 + b] = dut.u_llr_store.g_bank[b].u_sram.u_macro.B_BIST_EN;
  end

  initial probes_on = 1;
`else
  assign probe_running = 1'b0;
  assign probe_enable  = '0;

  initial probes_on = 0;
`endif

  // lengths of the last high period, and the number of periods
  int          running_length;
  int          running_last;
  int          running_count;
  int          enable_length [ENABLE_PINS];
  int          enable_last   [ENABLE_PINS];
  int          enable_count  [ENABLE_PINS];

  // test_running must stay low while set
  bit          running_forbidden;

  // slot_ready and dec_valid must be low from quiet_first to quiet_last
  longint      quiet_first;
  longint      quiet_last;

  initial begin
    longint cycle;

    running_length    = 0;
    running_last      = 0;
    running_count     = 0;
    running_forbidden = 0;
    quiet_first       = 1;
    quiet_last        = 0;
    for (int p = 0; p < ENABLE_PINS; p++) begin
      enable_length[p] = 0;
      enable_last[p]   = 0;
      enable_count[p]  = 0;
    end
    forever begin
      @(posedge core_clk);
      #(0.75 * core_period);
      cycle = source.edges + 1;
      if (cycle >= quiet_first && cycle <= quiet_last && (slot_ready !== 1'b0 || dec_valid !== 1'b0))
        bench_fail($sformatf("slot_ready %b, dec_valid %b at edge %0d, inside the memory test (edges %0d to %0d)",
                             slot_ready, dec_valid, cycle, quiet_first, quiet_last));

      if (probe_running === 1'b1) begin
        if (slot_ready !== 1'b0 || dec_valid !== 1'b0)
          bench_fail($sformatf("slot_ready %b, dec_valid %b while test_running is high", slot_ready, dec_valid));
        if (running_forbidden)
          bench_fail("test_running high after a core reset stopped or dropped the test");
        running_length++;
      end
      else if (running_length > 0) begin
        running_last   = running_length;
        running_length = 0;
        running_count++;
      end

      for (int p = 0; p < ENABLE_PINS; p++) begin
        if (probe_enable[p] === 1'b1)
          enable_length[p]++;
        else if (enable_length[p] > 0) begin
          enable_last[p]   = enable_length[p];
          enable_length[p] = 0;
          enable_count[p]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Test data
  // ---------------------------------------------------------------

  function automatic string set_file(input int set);
    string suffix;
    suffix = (engines == 2) ? "_e2" : "";
    case (set)
      SET_A_FULL:  return {"tests/cases/a.full", suffix, ".expect.hex"};
      SET_A_EARLY: return {"tests/cases/a.early", suffix, ".expect.hex"};
      SET_A_LIM1:  return {"tests/cases/a.lim1", suffix, ".expect.hex"};
      SET_A_S0:    return {"tests/cases/a.s0", suffix, ".expect.hex"};
      SET_A_S255:  return {"tests/cases/a.s255", suffix, ".expect.hex"};
      SET_A_LIM6:  return {"tests/cases/a.lim6", suffix, ".expect.hex"};
      SET_F_LIM2:  return {"tests/cases/f.lim2", suffix, ".expect.hex"};
      SET_F_LIM3:  return {"tests/cases/f.lim3", suffix, ".expect.hex"};
      SET_N_EARLY: return {"tests/cases/n.early", suffix, ".expect.hex"};
      SET_CLEAN:   return {"tests/cases/kat_clean.early", suffix, ".expect.hex"};
      SET_NOISY:   return {"tests/cases/kat_noisy.early", suffix, ".expect.hex"};
      default:     return {"tests/cases/f.full", suffix, ".expect.hex"};
    endcase
  endfunction

  function automatic int set_case(input int set);
    case (set)
      SET_F_FULL, SET_F_LIM2, SET_F_LIM3: return CASE_F;
      SET_N_EARLY:                        return CASE_N;
      SET_CLEAN:                          return CASE_CLEAN;
      SET_NOISY:                          return CASE_NOISY;
      default:                            return CASE_A;
    endcase
  endfunction

  function automatic string case_file(input int data_case, input string kind);
    case (data_case)
      CASE_A:     return {"tests/cases/a.", kind, ".hex"};
      CASE_F:     return {"tests/cases/f.", kind, ".hex"};
      CASE_CLEAN: return {"tests/cases/kat_clean.", kind, ".hex"};
      CASE_NOISY: return {"tests/cases/kat_noisy.", kind, ".hex"};
      default:    return {"tests/cases/n.", kind, ".hex"};
    endcase
  endfunction

  // The model decodes only the first codeword at SCALE 0.
  function automatic int set_codewords(input int set);
    return (set == SET_A_S0) ? 1 : case_codewords[set_case(set)];
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      bench_fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_cases();
    string path;

    case_codewords[CASE_A]     = 4;
    case_codewords[CASE_F]     = 2;
    case_codewords[CASE_N]     = 1;
    case_codewords[CASE_CLEAN] = 1;
    case_codewords[CASE_NOISY] = 1;

    // slot counts, with a sentinel that shows a short file
    for (int i = 0; i < CASE_COUNT * CASE_BEATS; i++)
      slot_memory[i] = '1;
    for (int c = 0; c < CASE_COUNT; c++) begin
      path = case_file(c, "slots");
      require_file(path);
      $readmemh(path, slot_memory, c * CASE_BEATS,
                c * CASE_BEATS + case_codewords[c] * BEATS_PER_CODEWORD - 1);
      if (&slot_memory[c * CASE_BEATS + case_codewords[c] * BEATS_PER_CODEWORD - 1])
        bench_fail($sformatf("%s holds fewer than %0d beats", path, case_codewords[c] * BEATS_PER_CODEWORD));

      path = case_file(c, "scale");
      require_file(path);
      scale_memory[0] = '1;
      $readmemh(path, scale_memory);
      if (scale_memory[0][31:8] != 0)
        bench_fail($sformatf("%s holds no 8-bit scale", path));
      case_scale[c] = scale_memory[0][7:0];
    end
  endtask

  task automatic load_set(input int set);
    string path;
    int    base;
    int    words;
    logic [31:0] status;

    if (set_loaded[set])
      return;
    path  = set_file(set);
    base  = set * SET_WORDS;
    words = set_codewords(set) * WORDS_PER_CODEWORD;
    require_file(path);
    for (int i = 0; i < words; i++)
      expect_memory[base + i] = '1;
    $readmemh(path, expect_memory, base, base + words - 1);

    // status words carry no sequence number or framing flag
    for (int n = 0; n < set_codewords(set); n++) begin
      status = expect_memory[base + n * WORDS_PER_CODEWORD + WORDS_PER_CODEWORD - 1];
      if (status[31:16] != 0 || status[15:8] != 0 || status[3:1] != 0
          || status[7:4] == 0 || status[7:4] > 10)
        bench_fail($sformatf("%s: status word %0d is 0x%08h", path, n, status));
      if (expect_memory[base + n * WORDS_PER_CODEWORD + 77][9:0] != 0)
        bench_fail($sformatf("%s: data word 77 of codeword %0d has bits 9 to 0 set", path, n));
    end
    set_loaded[set] = 1;
  endtask

  // Register values that each set was made with
  task automatic set_config(input int set, output logic [7:0] scale, output int limit, output bit early);
    scale = case_scale[set_case(set)];
    limit = 10;
    early = 0;
    case (set)
      SET_A_EARLY: early = 1;
      SET_N_EARLY: early = 1;
      SET_CLEAN:   early = 1;
      SET_NOISY:   early = 1;
      SET_A_LIM1:  limit = 1;
      SET_A_LIM6:  limit = 6;
      SET_F_LIM2:  limit = 2;
      SET_F_LIM3:  limit = 3;
      SET_A_S0:    scale = 8'd0;
      SET_A_S255:  scale = 8'd255;
      default:     ;
    endcase
  endtask

  function automatic int decoded_limit(input logic [3:0] value);
    if (value == 0)
      return 1;
    if (value > 10)
      return 10;
    return value;
  endfunction

  // ---------------------------------------------------------------
  // Interrupt events
  // ---------------------------------------------------------------

  // DECODED and CRC_FAIL follow the status words taken since the bit was
  // last cleared. Clears are made only when the crossing has settled.
  function automatic logic [2:0] int_expected();
    logic [2:0] bits;
    bits = {framing_event, 1'b0, sink.codewords > decoded_from};
    for (longint k = crc_fail_from; k < sink.codewords; k++)
      if (!sink.status_word[k][0])
        bits[1] = 1;
    return bits;
  endfunction

  // CRC result and iterations of the last status word taken
  function automatic logic [4:0] last_result();
    logic [31:0] word;
    word = sink.status_word[sink.codewords - 1];
    return {word[0], word[7:4]};
  endfunction

  function automatic void clear_interrupts(input logic [2:0] bits);
    if (bits[0])
      decoded_from = sink.codewords;
    if (bits[1])
      crc_fail_from = sink.codewords;
    if (bits[2])
      framing_event = 0;
  endfunction

  // ---------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------

  // A START counts only when no earlier one awaits the core's answer.
  // While one may still be open the count is unknown until SEQ is read.
  function automatic void mbist_counted();
    if (mbist_open)
      mbist_known = 0;
    else
      mbist_sequence = (mbist_sequence + 1) % 4;
    mbist_open = 1;
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bus.write(address, data);
    case (address)
      REG_CTRL:       reg_ctrl       = data & 32'h1;
      REG_SCALE:      reg_scale      = data[7:0];
      REG_ITER_LIMIT: reg_limit      = data[3:0];
      REG_EARLY_STOP: reg_early      = data[0];
      REG_INT_ENABLE: reg_int_enable = data[2:0];
      REG_INT_STATUS: clear_interrupts(data[2:0]);
      REG_MBIST_CTRL: reg_mbist_ctrl = data & 32'h0000_1F02;
      default:        ;
    endcase
    if (address == REG_MBIST_CTRL && data[0])
      mbist_counted();
    if (address inside {REG_CTRL, REG_SCALE, REG_ITER_LIMIT, REG_EARLY_STOP})
      config_time = $realtime;
  endtask

  // TAKEN_SEQ equal to SEQ shows that the core has answered the last START
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bus.read(address, data);
    if (address == REG_MBIST_STATUS && mbist_known && data[9:8] == 2'(mbist_sequence))
      mbist_open = 0;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    bus.expect_read(address, expected, what);
    if (address == REG_MBIST_STATUS && mbist_known && expected[9:8] == 2'(mbist_sequence))
      mbist_open = 0;
  endtask

  // SEQ read back, or taken as read where a START may have been ignored
  task automatic mbist_sequence_read(input string what);
    logic [31:0] ctrl;
    int          value;
    bus.read(REG_MBIST_CTRL, ctrl);
    value = int'(ctrl[5:4]);
    if (mbist_known && value != mbist_sequence)
      bench_fail($sformatf("%s: MBIST_CTRL 0x%08h, SEQ %0d expected", what, ctrl, mbist_sequence));
    if (!mbist_known && value != mbist_sequence && value != (mbist_sequence + 1) % 4)
      bench_fail($sformatf("%s: MBIST_CTRL 0x%08h, SEQ %0d or %0d expected", what, ctrl, mbist_sequence,
                           (mbist_sequence + 1) % 4));
    mbist_sequence = value;
    mbist_known    = 1;
  endtask

  // Writes the settings that differ, after the last codeword's beat 1
  // has been taken, so that they apply to the next codeword only.
  task automatic configure(input logic [7:0] scale, input int limit, input bit early);
    wait_first_beat_taken();
    if (scale != reg_scale)
      reg_write(REG_SCALE, {24'h0, scale});
    if (decoded_limit(reg_limit) != limit)
      reg_write(REG_ITER_LIMIT, limit);
    if (early != reg_early)
      reg_write(REG_EARLY_STOP, {31'h0, early});
  endtask

  task automatic configure_set(input int set);
    logic [7:0] scale;
    int         limit;
    bit         early;
    set_config(set, scale, limit, early);
    configure(scale, limit, early);
  endtask

  task automatic wait_first_beat_taken();
    longint start;
    start = source.edges;
    while (source.accepted < last_first_beat) begin
      @(posedge core_clk);
      if (source.edges - start > 200000)
        bench_fail($sformatf("beat %0d, the first of a codeword, not taken", last_first_beat));
    end
  endtask

  // ---------------------------------------------------------------
  // Codewords
  // ---------------------------------------------------------------

  function automatic longint next_beat_number();
    return source.accepted + source.beats.size() + 1;
  endfunction

  // Queues a whole codeword and its 79 expected words. The settings in
  // the registers must be the ones the set was made with.
  task automatic push_codeword(input int set, input int index);
    logic [7:0]  scale;
    int          limit;
    bit          early;
    int          data_case;
    int          beat_base;
    int          word_base;
    logic [31:0] word;
    string       name;

    load_set(set);
    if (index >= set_codewords(set))
      bench_fail($sformatf("bench: %s has no codeword %0d", set_file(set), index));
    set_config(set, scale, limit, early);
    if (scale != reg_scale || limit != decoded_limit(reg_limit) || early != reg_early)
      bench_fail($sformatf("bench: registers do not match %s", set_file(set)));

    // a write must end 1 us before beat 1 is taken
    while ($realtime < config_time + 1100.0)
      @(posedge core_clk);

    data_case = set_case(set);
    beat_base = data_case * CASE_BEATS + index * BEATS_PER_CODEWORD;
    last_first_beat = next_beat_number();
    for (int b = 0; b < BEATS_PER_CODEWORD; b++)
      source.push(slot_memory[beat_base + b], b == BEATS_PER_CODEWORD - 1, b == 0);
    codeword_last_beat.push_back(last_first_beat + BEATS_PER_CODEWORD - 1);

    name = $sformatf("%s codeword %0d (sequence %0d)", set_file(set), index, next_sequence);
    word_base = set * SET_WORDS + index * WORDS_PER_CODEWORD;
    sink.expect_label(name);
    for (int n = 0; n < WORDS_PER_CODEWORD - 1; n++)
      sink.expect_word(expect_memory[word_base + n], 0);
    word = expect_memory[word_base + WORDS_PER_CODEWORD - 1];
    word[31:16] = next_sequence[15:0];
    word[8]     = framing_pending;
    sink.expect_word(word, 1);

    next_sequence++;
    framing_pending = 0;
    count_codewords++;
    if (!word[0])
      count_crc_fails++;
  endtask

  // Beats first to first+count-1 of a codeword, the final one with
  // slot_last as given. Used for the framing errors.
  task automatic push_beats(input int data_case, input int index, input int first, input int count,
                            input bit last_at_end, input bit starts_codeword);
    int beat_base;
    beat_base = data_case * CASE_BEATS + index * BEATS_PER_CODEWORD;
    if (starts_codeword)
      last_first_beat = next_beat_number();
    for (int b = 0; b < count; b++)
      source.push(slot_memory[beat_base + first + b], last_at_end && b == count - 1,
                  starts_codeword && b == 0);
  endtask

  // The flag goes to the next status word sent, which may already be
  // expected when the output is held back.
  task automatic framing_error();
    if (!sink.mark_framing())
      framing_pending = 1;
    count_framing++;
    framing_event = 1;
  endtask

  // ---------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------

  task automatic wait_idle(input longint limit_cycles, input string what);
    longint start;
    start = source.edges;
    while (!source.idle() || !sink.idle()) begin
      @(posedge core_clk);
      if (source.edges - start > limit_cycles)
        bench_fail($sformatf("%s: not done after %0d cycles, %0d beats and %0d words still pending",
                             what, limit_cycles, source.beats.size(), sink.expected.size()));
    end
  endtask

  task automatic wait_words(input longint words, input longint limit_cycles, input string what);
    longint start;
    start = source.edges;
    while (sink.words < words) begin
      @(posedge core_clk);
      if (source.edges - start > limit_cycles)
        bench_fail($sformatf("%s: word %0d not received after %0d cycles", what, words, limit_cycles));
    end
  endtask

  task automatic wait_beats(input longint beats, input longint limit_cycles, input string what);
    longint start;
    start = source.edges;
    while (source.accepted < beats) begin
      @(posedge core_clk);
      if (source.edges - start > limit_cycles)
        bench_fail($sformatf("%s: beat %0d not taken after %0d cycles", what, beats, limit_cycles));
    end
  endtask

  // ---------------------------------------------------------------
  // State checks
  // ---------------------------------------------------------------

  // Counters, STATUS, INT_STATUS and ahb_irq once all traffic is done
  // and the status crossing has settled.
  task automatic check_state(input string what);
    logic [31:0] status;
    logic [31:0] interrupts;

    #1200.0;
    reg_expect(REG_CODEWORDS, count_codewords[31:0], {what, ", CODEWORDS"});
    reg_expect(REG_CRC_FAILS, count_crc_fails[31:0], {what, ", CRC_FAILS"});
    reg_expect(REG_FRAMING_ERRORS, count_framing[31:0], {what, ", FRAMING_ERRORS"});

    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b011 || status[4:3] !== 2'b00 || status[7:5] !== 0 || status[31:13] !== 0)
      bench_fail($sformatf("%s: STATUS 0x%08h when idle", what, status));
    if (sink.codewords > sent_at_core_reset && status[12:8] !== last_result())
      bench_fail($sformatf("%s: STATUS 0x%08h, last codeword gave CRC %b and %0d iterations",
                           what, status, last_result() >> 4, last_result() & 15));

    reg_read(REG_INT_STATUS, interrupts);
    if (interrupts !== {29'h0, int_expected()})
      bench_fail($sformatf("%s: INT_STATUS 0x%08h, expected 0x%08h", what, interrupts, int_expected()));
    if (ahb_irq !== |(int_expected() & reg_int_enable))
      bench_fail($sformatf("%s: ahb_irq %b with INT_STATUS 0x%0h and INT_ENABLE 0x%0h",
                           what, ahb_irq, int_expected(), reg_int_enable));
  endtask

  function automatic void fabric_defaults();
    reg_ctrl       = 32'h1;
    reg_scale      = 8'h10;
    reg_limit      = 4'hA;
    reg_early      = 0;
    reg_int_enable = 3'b000;
    reg_mbist_ctrl = 32'h0;
    mbist_sequence = 0;
    mbist_open     = 0;
    mbist_known    = 1;
    clear_interrupts(3'b111);
  endfunction

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  // Both resets start high and fall, so that every asynchronous reset
  // sees its edge, also in a two-state simulator.
  task automatic power_up();
    #2.0;
    core_rst_n  = 0;
    ahb_hresetn = 0;
    repeat (4) ahb_drive_point();
    core_checking   = 1;
    ahb_checking    = 1;
    bus.checking    = 1;
    source.checking = 1;
    sink.checking   = 1;

    ahb_drive_point();
    ahb_hresetn = 1;
    repeat (3) core_drive_point();
    core_rst_n  = 1;
    config_time = $realtime;
  endtask

  // Asserts the core reset between a drive point and a sample point,
  // so no transfer is half seen.
  task automatic core_reset_assert();
    core_drive_point();
    #(0.1 * core_period);
    core_reset_enter();
  endtask

  // The core reset falls, and the bench drops what the core loses.
  task automatic core_reset_enter();
    core_rst_n = 0;
    source.clear();
    sink.clear();
    next_sequence      = 0;
    framing_pending    = 0;
    count_codewords    = 0;
    count_crc_fails    = 0;
    count_framing      = 0;
    last_first_beat    = 0;
    sent_at_core_reset = sink.codewords;
    while (codeword_last_beat.size() > sink.codewords)
      void'(codeword_last_beat.pop_back());
  endtask

  task automatic core_reset_release();
    core_drive_point();
    core_rst_n  = 1;
    config_time = $realtime;
  endtask

  // ---------------------------------------------------------------
  // Run 1: sustained workload
  // ---------------------------------------------------------------

  // One codeword decoded alone: cycles from its last beat to its first
  // word, and the iterations its status word reports.
  task automatic isolated_decode(input int set, input int index, output longint cycles, output int iterations);
    longint last_beat_edge;
    configure_set(set);
    wait_idle(200000, "before a lone decode");
    push_codeword(set, index);
    wait_idle(200000, "lone decode");
    last_beat_edge = source.accept_edge[codeword_last_beat[sink.codewords - 1] - 1];
    cycles         = sink.first_valid_edge[sink.codewords - 1] - last_beat_edge;
    iterations     = sink.status_word[sink.codewords - 1][7:4];
  endtask

  task automatic run_workload();
    int     count;
    longint decode_long;
    longint decode_short;
    longint latency;
    longint interval;
    longint last_beat_edge;
    longint iteration;
    int     iterations_long;
    int     iterations_short;
    int     first;
    realtime start_ns;

    if (!$value$plusargs("codewords=%d", count))
      count = 4;
    watchdog_cycles = (count + 2) * (engines == 2 ? 2 : 1) * LINK_PERIOD_CYCLES + 60000;

    reg_write(REG_INT_ENABLE, 32'h7);
    configure_set(SET_A_FULL);
    if (engines == 2) begin
      source.gap_even = 65;
      source.gap_odd  = 65;
    end
    else begin
      source.gap_even = 32;
      source.gap_odd  = 33;
    end

    start_ns = $realtime;
    first    = sink.codewords;
    for (int n = 0; n < count; n++)
      push_codeword(SET_A_FULL, n % case_codewords[CASE_A]);
    wait_idle(longint'(count + 2) * 2 * LINK_PERIOD_CYCLES, "workload");
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    if (source.wait_cycles != 0)
      bench_fail($sformatf("slot_ready was low for %0d cycles of arriving beats at the link rate",
                           source.wait_cycles));

    // decode times and latency at ten iterations
    decode_long = 0;
    latency     = 0;
    interval    = 0;
    for (int k = first; k < first + count; k++) begin
      last_beat_edge = source.accept_edge[codeword_last_beat[k] - 1];
      if (sink.first_valid_edge[k] - last_beat_edge > decode_long)
        decode_long = sink.first_valid_edge[k] - last_beat_edge;
      if (sink.status_edge[k] - last_beat_edge > latency)
        latency = sink.status_edge[k] - last_beat_edge;
      if (k > first && sink.status_edge[k] - sink.status_edge[k - 1] > interval)
        interval = sink.status_edge[k] - sink.status_edge[k - 1];
    end

    // Iteration time from two decodes with the decoder idle at the last
    // beat: one iteration against ten, or with two engines, whose cases
    // hold no limit 1, a five-iteration against a four-iteration early stop.
    source.gap_even = 1;
    source.gap_odd  = 1;
    if (engines == 2) begin
      isolated_decode(SET_A_EARLY, 0, decode_long, iterations_long);
      isolated_decode(SET_A_EARLY, 2, decode_short, iterations_short);
    end
    else begin
      iterations_long = 10;
      isolated_decode(SET_A_LIM1, 0, decode_short, iterations_short);
    end
    iteration = (decode_long - decode_short + (iterations_long - iterations_short) - 1)
                / (iterations_long - iterations_short);

    $display("FIGURE iteration_cycles %0d", iteration);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE codeword_cycles %0d", interval);
    $display("decode to first word: %0d cycles at %0d iterations, %0d at %0d", decode_long, iterations_long,
             decode_short, iterations_short);

    if (engines == 4) begin
      if (iteration > 2600)
        bench_fail($sformatf("an iteration takes %0d cycles, above 2,600", iteration));
      if (latency > 27000)
        bench_fail($sformatf("last word %0d cycles after the last beat, above 27,000", latency));
    end
    check_state("workload");
  endtask

  // ---------------------------------------------------------------
  // Run 2: early stop
  // ---------------------------------------------------------------

  // Longest decode of one codeword, 27,000 cycles with four engines
  function automatic longint decode_bound();
    return (engines == 2) ? 54000 : 27000;
  endfunction

  // The noise codeword of case n follows the last early stop at once. It
  // never converges, so its words after ten iterations change with any
  // value that differs from the model in any iteration, also one left
  // over from the abandoned inner half.
  task automatic run_early_stop();
    watchdog_cycles = 5 * decode_bound() + 40000;
    reg_write(REG_INT_ENABLE, 32'h1);
    configure_set(SET_A_EARLY);
    for (int n = 0; n < case_codewords[CASE_A]; n++)
      push_codeword(SET_A_EARLY, n);
    configure_set(SET_N_EARLY);
    push_codeword(SET_N_EARLY, 0);
    wait_idle(5 * decode_bound() + 20000, "early stop");
    check_state("early stop");
  endtask

  // ---------------------------------------------------------------
  // Run 3: failing CRC
  // ---------------------------------------------------------------

  task automatic run_crc_fail();
    longint pulses;

    watchdog_cycles = 6 * decode_bound() + 40000;
    reg_write(REG_INT_ENABLE, {29'h0, INT_CRC_FAIL});
    configure_set(SET_F_FULL);
    push_codeword(SET_F_FULL, 0);
    wait_idle(decode_bound() + 20000, "failing CRC");
    if (count_crc_fails == 0)
      bench_fail("case f holds no failing codeword");
    check_state("failing CRC");
    if (ahb_irq !== 1'b1)
      bench_fail("no interrupt for the failed CRC");

    // clearing CRC_FAIL alone drops the interrupt and keeps DECODED
    reg_write(REG_INT_STATUS, {29'h0, INT_CRC_FAIL});
    reg_expect(REG_INT_STATUS, {29'h0, INT_DECODED}, "INT_STATUS after clearing CRC_FAIL");
    #100.0;
    if (ahb_irq !== 1'b0)
      bench_fail("ahb_irq still high after CRC_FAIL was cleared");

    // DECODED cleared in every cycle while the next codeword is counted:
    // the event must win over the clear in its own cycle, and ahb_irq
    // shows it for one cycle.
    reg_write(REG_INT_STATUS, 32'h7);
    reg_write(REG_INT_ENABLE, {29'h0, INT_DECODED});
    push_codeword(SET_F_FULL, 1);
    while (sink.codewords < sent_at_core_reset + count_codewords)
      @(posedge core_clk);
    repeat (150)
      void'(bus.queue(1, REG_INT_STATUS, {29'h0, INT_DECODED}, 3'b010, 1, 2'b10, 0));
    pulses = 0;
    while (bus.completed < bus.issued) begin
      @(posedge ahb_hclk);
      #(0.75 * ahb_period);
      if (ahb_irq === 1'b1)
        pulses++;
    end
    clear_interrupts(INT_DECODED);
    if (pulses == 0)
      bench_fail("DECODED lost to a clear in the cycle of its event");
    wait_idle(decode_bound() + 20000, "failing CRC, clear against event");
    check_state("failing CRC, clear against event");

    // Short decodes of case f, whose words still show every extrinsic
    // value and every metric passed between engines. The cases hold them
    // for four engines only.
    if (engines == 4) begin
      configure_set(SET_F_LIM2);
      for (int n = 0; n < case_codewords[CASE_F]; n++)
        push_codeword(SET_F_LIM2, n);
      configure_set(SET_F_LIM3);
      for (int n = 0; n < case_codewords[CASE_F]; n++)
        push_codeword(SET_F_LIM3, n);
      wait_idle(4 * decode_bound() + 20000, "failing CRC, two and three iterations");
      check_state("failing CRC, two and three iterations");
    end
  endtask

  // ---------------------------------------------------------------
  // Run 4: framing errors
  // ---------------------------------------------------------------

  task automatic run_framing();
    watchdog_cycles = 120000;
    reg_write(REG_INT_ENABLE, {29'h0, INT_FRAMING});
    configure_set(SET_A_LIM1);

    push_codeword(SET_A_LIM1, 0);
    wait_idle(40000, "framing, first codeword");
    check_state("framing, before errors");

    // slot_last early on beat 500: that beat ends the dropped part
    push_beats(CASE_A, 1, 0, 500, 1, 1);
    framing_error();
    push_codeword(SET_A_LIM1, 1);
    wait_idle(40000, "framing, early slot_last");
    check_state("framing, early slot_last");
    if (ahb_irq !== 1'b1)
      bench_fail("no interrupt for the framing error");

    // slot_last missing on beat 1,008: dropped through the next slot_last
    push_beats(CASE_A, 2, 0, BEATS_PER_CODEWORD, 0, 1);
    push_beats(CASE_A, 3, 0, 300, 1, 0);
    framing_error();
    push_codeword(SET_A_LIM1, 3);
    wait_idle(40000, "framing, missing slot_last");
    check_state("framing, missing slot_last");

    // slot_last on beat 1
    push_beats(CASE_A, 0, 0, 1, 1, 1);
    framing_error();
    push_codeword(SET_A_LIM1, 2);
    push_codeword(SET_A_LIM1, 0);
    wait_idle(40000, "framing, slot_last on beat 1");

    reg_write(REG_INT_STATUS, {29'h0, INT_FRAMING});
    check_state("framing, after clearing");
  endtask

  // ---------------------------------------------------------------
  // Run 5: output held back
  // ---------------------------------------------------------------

  task automatic run_backpressure();
    longint stall_start;
    longint release_edge;
    longint stalled_beat;
    longint taken_edge;

    watchdog_cycles = 250000;
    configure_set(SET_A_LIM1);
    sink.ready_mode = READY_LOW;

    // the first codeword fast, the others at the link rate
    push_codeword(SET_A_LIM1, 0);
    wait_beats(codeword_last_beat[codeword_last_beat.size() - 1], 20000, "output held back, first codeword");
    source.gap_even = 32;
    source.gap_odd  = 33;
    for (int n = 1; n < case_codewords[CASE_A]; n++)
      push_codeword(SET_A_LIM1, n);

    // hold the output from its first word for over 100,000 cycles
    while (sink.first_valid_edge.size() == 0)
      @(posedge core_clk);
    stall_start = source.edges;
    while (source.edges - stall_start < 101000)
      @(posedge core_clk);
    if (!(source.presenting && source.beats[0].first))
      bench_fail("slot_ready did not fall at beat 1 while the output was held back");
    stalled_beat = source.accepted + 1;
    if (sink.words != 0)
      bench_fail("words taken while dec_ready was low");

    sink.ready_mode = READY_HIGH;
    release_edge    = source.edges;
    source.gap_even = 1;
    source.gap_odd  = 1;
    wait_idle(200000, "after the output was released");

    taken_edge = source.accept_edge[stalled_beat - 1];
    $display("beat 1 held off for %0d cycles, taken %0d cycles after dec_ready rose",
             source.first_wait_max, taken_edge - release_edge);
    if (taken_edge - release_edge > 27000)
      bench_fail($sformatf("beat 1 taken %0d cycles after dec_ready rose, above 27,000",
                           taken_edge - release_edge));
    check_state("output held back");
  endtask

  // ---------------------------------------------------------------
  // Run 6: registers
  // ---------------------------------------------------------------

  task automatic check_rw(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] keep);
    reg_write(address, 32'hFFFF_FFFF);
    reg_expect(address, mask, "all ones written");
    reg_write(address, 32'hA5A5_A5A5);
    reg_expect(address, 32'hA5A5_A5A5 & mask, "0xA5A5A5A5 written");
    reg_write(address, 32'h5A5A_5A5A);
    reg_expect(address, 32'h5A5A_5A5A & mask, "0x5A5A5A5A written");
    reg_write(address, 32'h0);
    reg_expect(address, 32'h0, "zero written");
    reg_write(address, keep);
  endtask

  task automatic check_all_registers(input string what, input logic [31:0] status);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CTRL, reg_ctrl, what);
    reg_expect(REG_SCALE, {24'h0, reg_scale}, what);
    reg_expect(REG_ITER_LIMIT, {28'h0, reg_limit}, what);
    reg_expect(REG_EARLY_STOP, {31'h0, reg_early}, what);
    reg_expect(REG_STATUS, status, what);
    reg_expect(REG_INT_STATUS, {29'h0, int_expected()}, what);
    reg_expect(REG_INT_ENABLE, {29'h0, reg_int_enable}, what);
    reg_expect(REG_CODEWORDS, count_codewords[31:0], what);
    reg_expect(REG_CRC_FAILS, count_crc_fails[31:0], what);
    reg_expect(REG_FRAMING_ERRORS, count_framing[31:0], what);
    reg_expect(REG_MBIST_CTRL, 32'h0, what);
    reg_expect(REG_MBIST_STATUS, 32'h0, what);
    reg_expect(REG_MBIST_FAIL, 32'h0, what);
    reg_expect(REG_REVISION, REVISION_VALUE, what);
  endtask

  task automatic run_registers();
    logic [31:0] status;
    longint      held_beat;

    watchdog_cycles = 4 * 27000 + 60000;

    // reset values
    #2000.0;
    check_all_registers("reset value", 32'h3);
    foreach (unmapped_addresses[i])
      reg_expect(unmapped_addresses[i], 32'h0, "unmapped address");

    // read/write registers
    check_rw(REG_CTRL, 32'h1, 32'h1);
    check_rw(REG_SCALE, 32'hFF, 32'h10);
    check_rw(REG_ITER_LIMIT, 32'hF, 32'hA);
    check_rw(REG_EARLY_STOP, 32'h1, 32'h0);
    check_rw(REG_INT_ENABLE, 32'h7, 32'h0);

    // read-only registers and unmapped addresses ignore writes
    foreach (read_only_addresses[i])
      bus.write(read_only_addresses[i], 32'hFFFF_FFFF);
    foreach (unmapped_addresses[i])
      bus.write(unmapped_addresses[i], 32'hFFFF_FFFF);
    reg_write(REG_INT_STATUS, 32'hFFFF_FFFF);
    #1200.0;
    check_all_registers("after writes to read-only and unmapped addresses", 32'h3);
    foreach (unmapped_addresses[i])
      reg_expect(unmapped_addresses[i], 32'h0, "unmapped address after a write");

    run_bus_forms();

    // ITER_LIMIT 15 decodes as 10
    reg_write(REG_SCALE, {24'h0, case_scale[CASE_A]});
    reg_write(REG_ITER_LIMIT, 32'hF);
    push_codeword(SET_A_FULL, 1);
    wait_beats(codeword_last_beat[codeword_last_beat.size() - 1], 20000, "ITER_LIMIT 15");
    core_cycles(2000);
    reg_read(REG_STATUS, status);
    if (status[2] !== 1'b1 || status[4:3] === 2'b00)
      bench_fail($sformatf("STATUS 0x%08h while a codeword is decoded", status));
    reg_expect(REG_ITER_LIMIT, 32'hF, "ITER_LIMIT 15");

    // ITER_LIMIT 0 decodes as 1
    reg_write(REG_ITER_LIMIT, 32'h0);
    push_codeword(SET_A_LIM1, 2);

    // SCALE 0 and 255
    configure_set(SET_A_S0);
    push_codeword(SET_A_S0, 0);
    configure_set(SET_A_S255);
    push_codeword(SET_A_S255, 3);
    wait_idle(4 * 27000, "register settings");
    check_state("register settings");

    // RX_ENABLE 0 completes the codeword in reception and holds off the next
    configure_set(SET_A_LIM1);
    push_codeword(SET_A_LIM1, 0);
    wait_beats(last_first_beat + 99, 20000, "RX_ENABLE");
    reg_write(REG_CTRL, 32'h0);
    wait_beats(codeword_last_beat[codeword_last_beat.size() - 1], 20000, "RX_ENABLE 0, codeword in reception");
    held_beat = source.accepted + 1;
    push_codeword(SET_A_LIM1, 1);
    core_cycles(3000);
    if (source.accepted >= held_beat)
      bench_fail("beat 1 taken while RX_ENABLE was 0");
    reg_write(REG_CTRL, 32'h1);
    wait_beats(held_beat, 200, "RX_ENABLE back to 1");
    wait_idle(40000, "RX_ENABLE");
    check_state("RX_ENABLE");

    // INT_STATUS bits clear one at a time
    reg_write(REG_INT_ENABLE, 32'h2);
    if (int_expected() & INT_CRC_FAIL)
      run_clear_interrupts();
    else
      bench_fail("no failing codeword in the register run to raise CRC_FAIL");
  endtask

  // Back-to-back transfers, ignored transfers, byte addresses and sizes.
  // Transfers queued together run in consecutive cycles.
  task automatic run_bus_forms();
    longint first;
    longint second;
    longint third;

    // write then read of one register in consecutive cycles
    void'(bus.queue(1, REG_SCALE, 32'h0000_005A, 3'b010, 1, 2'b10, 0));
    first = bus.queue(0, REG_SCALE, '0, 3'b010, 1, 2'b10, 0);
    void'(bus.queue(1, REG_ITER_LIMIT, 32'h0000_0003, 3'b010, 1, 2'b10, 0));
    second = bus.queue(0, REG_ITER_LIMIT, '0, 3'b010, 1, 2'b10, 0);
    third = bus.queue(0, REG_SCALE, '0, 3'b010, 1, 2'b10, 0);
    bus.wait_done();
    if (bus.results[first] !== 32'h5A || bus.results[second] !== 32'h3 || bus.results[third] !== 32'h5A)
      bench_fail($sformatf("back-to-back write and read gave 0x%08h, 0x%08h, 0x%08h",
                           bus.results[first], bus.results[second], bus.results[third]));
    reg_scale = 8'h5A;
    reg_limit = 4'h3;

    // not selected, IDLE and BUSY are ignored
    void'(bus.queue(1, REG_SCALE, 32'h11, 3'b010, 0, 2'b10, 0));
    void'(bus.queue(1, REG_SCALE, 32'h22, 3'b010, 1, 2'b00, 0));
    void'(bus.queue(1, REG_SCALE, 32'h33, 3'b010, 1, 2'b01, 0));
    first = bus.queue(0, REG_SCALE, '0, 3'b010, 1, 2'b10, 0);
    bus.wait_done();
    if (bus.results[first] !== 32'h5A)
      bench_fail($sformatf("SCALE 0x%08h after transfers that must be ignored", bus.results[first]));

    // ahb_hready low holds the address phase
    void'(bus.queue(1, REG_SCALE, 32'h0000_00C3, 3'b010, 1, 2'b10, 2));
    first = bus.queue(0, REG_SCALE, '0, 3'b010, 1, 2'b10, 0);
    bus.wait_done();
    if (bus.results[first] !== 32'hC3)
      bench_fail($sformatf("SCALE 0x%08h after a write behind wait states", bus.results[first]));
    first = bus.queue(0, REG_SCALE, '0, 3'b010, 1, 2'b10, 3);
    bus.wait_done();
    if (bus.results[first] !== 32'hC3)
      bench_fail($sformatf("SCALE read behind wait states gave 0x%08h", bus.results[first]));
    reg_scale = 8'hC3;

    // every access is a word access at haddr[11:2]
    void'(bus.queue(1, REG_SCALE | 12'h3, 32'hFFFF_FF96, 3'b000, 1, 2'b10, 0));
    first = bus.queue(0, REG_SCALE | 12'h2, '0, 3'b001, 1, 2'b10, 0);
    void'(bus.queue(1, REG_INT_ENABLE | 12'h1, 32'h0000_0005, 3'b000, 1, 2'b10, 0));
    second = bus.queue(0, REG_INT_ENABLE, '0, 3'b010, 1, 2'b10, 0);
    bus.wait_done();
    if (bus.results[first] !== 32'h96 || bus.results[second] !== 32'h5)
      bench_fail($sformatf("sub-word accesses gave SCALE 0x%08h and INT_ENABLE 0x%08h",
                           bus.results[first], bus.results[second]));
    reg_scale      = 8'h96;
    reg_int_enable = 3'b101;
    reg_write(REG_SCALE, 32'h10);
    reg_write(REG_ITER_LIMIT, 32'hA);
    reg_write(REG_INT_ENABLE, 32'h0);
    reg_expect(REG_SCALE, 32'h10, "SCALE restored");
  endtask

  task automatic run_clear_interrupts();
    logic [2:0] previous;
    previous = int_expected();
    reg_expect(REG_INT_STATUS, {29'h0, previous}, "INT_STATUS before clearing");
    if (ahb_irq !== 1'b1)
      bench_fail("ahb_irq low with CRC_FAIL set and enabled");

    // writing zeros clears nothing, also behind wait states
    void'(bus.queue(1, REG_INT_STATUS, 32'h0, 3'b010, 1, 2'b10, 2));
    bus.wait_done();
    reg_expect(REG_INT_STATUS, {29'h0, previous}, "INT_STATUS after writing zeros");

    // DECODED alone, CRC_FAIL stays and keeps the interrupt
    reg_write(REG_INT_STATUS, {29'h0, INT_DECODED});
    reg_expect(REG_INT_STATUS, {29'h0, previous & ~INT_DECODED}, "INT_STATUS after clearing DECODED");
    if (ahb_irq !== 1'b1)
      bench_fail("ahb_irq fell when DECODED was cleared");

    // masked by INT_ENABLE
    reg_write(REG_INT_ENABLE, 32'h5);
    #60.0;
    if (ahb_irq !== 1'b0)
      bench_fail("ahb_irq high for a disabled bit");
    reg_write(REG_INT_ENABLE, 32'h2);
    #60.0;
    if (ahb_irq !== 1'b1)
      bench_fail("ahb_irq low after CRC_FAIL was enabled again");

    reg_write(REG_INT_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_INT_STATUS, 32'h0, "INT_STATUS after clearing all");
    #60.0;
    if (ahb_irq !== 1'b0)
      bench_fail("ahb_irq high after INT_STATUS was cleared");
    check_state("interrupts cleared");
  endtask

  // ---------------------------------------------------------------
  // Run 7: core reset alone
  // ---------------------------------------------------------------

  // When the core reset hits, one codeword has been sent, the next is
  // held after cut_words words, a third waits in its buffer and a fourth
  // is in reception. The codeword after the reset waits at the port from
  // the first cycle after the release, and a register is read in the
  // first fabric cycle after it. With write_in_reset the settings for
  // that codeword are written during the reset.
  task automatic core_reset_in_traffic(input int set, input int index, input int cut_words,
                                       input int parity, input bit write_in_reset);
    longint      release_edge;
    longint      words_before;
    logic [4:0]  result_before;
    logic [31:0] status;
    longint      read_number;

    words_before = sink.words;
    push_codeword(set, index);
    push_codeword(set, (index + 1) % 4);
    push_codeword(set, (index + 2) % 4);
    wait_words(words_before + WORDS_PER_CODEWORD + cut_words, 80000, "core reset, traffic");
    sink.ready_mode = READY_LOW;
    push_codeword(set, (index + 3) % 4);
    wait_beats(last_first_beat + 300, 20000, "core reset, reception");
    if ((bus.config_writes % 2) != parity)
      bench_fail("bench: configuration write count has the wrong parity");
    if (cut_words == WORDS_PER_CODEWORD - 1) begin
      core_drive_point();
      #(0.5 * core_period);
      if (dec_valid !== 1'b1 || dec_last !== 1'b1)
        bench_fail("bench: no status word offered at the core reset");
    end

    // events so far counted and cleared, none from here on
    #1200.0;
    reg_write(REG_INT_STATUS, 32'h7);
    reg_expect(REG_INT_STATUS, 32'h0, "INT_STATUS cleared before the core reset");
    irq_quiet = 1;
    result_before = last_result();

    core_reset_assert();
    sink.ready_mode = READY_HIGH;
    #100.0;
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[1] !== 1'b1 || status[12:8] !== result_before)
      bench_fail($sformatf("STATUS 0x%08h 100 ns into the core reset", status));
    if (write_in_reset) begin
      reg_write(REG_EARLY_STOP, 32'h0);
      reg_write(REG_ITER_LIMIT, 32'h1);
    end
    core_cycles(100);

    // beat 1 offered through the release
    push_codeword(SET_A_LIM1, (index + 3) % 4);
    core_reset_release();
    release_edge = source.edges;
    @(posedge ahb_hclk);
    #(0.1 * ahb_period);
    read_number = bus.queue(0, REG_SCALE, '0, 3'b010, 1, 2'b10, 0);
    bus.wait_done();
    if (bus.results[read_number] !== {24'h0, reg_scale})
      bench_fail($sformatf("SCALE read 0x%08h in the first fabric cycle after the core reset",
                           bus.results[read_number]));

    wait_beats(last_first_beat, 200, "beat 1 after the core reset");
    if (source.accept_edge[last_first_beat - 1] - release_edge > 140)
      bench_fail("slot_ready rose more than 1 us after the core reset");

    // counters read zero before the first status word
    #1200.0;
    if (sink.codewords == sent_at_core_reset)
      reg_expect(REG_CODEWORDS, 32'h0, "CODEWORDS after the core reset");
    reg_expect(REG_INT_STATUS, 32'h0, "INT_STATUS after the core reset");

    wait_idle(40000, "first codeword after the core reset");
    irq_quiet = 0;
    check_state("after the core reset");
  endtask

  task automatic run_core_reset();
    watchdog_cycles = 150000;
    reg_write(REG_INT_ENABLE, 32'h7);

    // even number of configuration writes, one codeword sent
    reg_write(REG_SCALE, {24'h0, case_scale[CASE_A]});
    reg_write(REG_ITER_LIMIT, 32'h1);
    core_reset_in_traffic(SET_A_LIM1, 0, 40, 0, 0);
    if (count_codewords != 1)
      bench_fail("bench: expected one codeword after the first core reset");

    // odd number of writes, two codewords sent, status word held
    reg_write(REG_EARLY_STOP, 32'h0);
    core_reset_in_traffic(SET_A_LIM1, 1, WORDS_PER_CODEWORD - 1, 1, 0);

    // settings written during the reset apply to the first codeword after it
    configure_set(SET_A_EARLY);
    core_reset_in_traffic(SET_A_EARLY, 2, 40, bus.config_writes % 2, 1);
  endtask

  // ---------------------------------------------------------------
  // Run 8: fabric reset alone
  // ---------------------------------------------------------------

  // Fabric reset with one codeword decoded and the next in reception,
  // the output held back so that no event falls into the reset window.
  // With rx_held, RX_ENABLE is 0 before the reset and a two-beat partial
  // codeword waits at beat 1, which the default RX_ENABLE lets in after
  // the release.
  task automatic fabric_reset_in_traffic(input int index, input bit rx_held);
    longint      first;
    longint      second;
    longint      third;
    longint      held_beat;
    longint      release_edge;
    logic [31:0] enable;
    logic [31:0] interrupts;

    push_codeword(SET_A_LIM1, index);
    push_codeword(SET_A_LIM1, (index + 1) % 4);
    wait_beats(last_first_beat + 400, 20000, "fabric reset, traffic");
    sink.ready_mode = READY_LOW;
    held_beat = 0;
    if (rx_held) begin
      wait_beats(codeword_last_beat[codeword_last_beat.size() - 1], 20000, "fabric reset, reception");
      reg_write(REG_CTRL, 32'h0);
      #1100.0;
      push_beats(CASE_A, 2, 0, 2, 1, 1);
      held_beat = last_first_beat;
      core_cycles(1000);
      if (source.accepted >= held_beat)
        bench_fail("beat 1 taken while RX_ENABLE was 0");
    end

    ahb_drive_point();
    #(0.4 * ahb_period);
    ahb_hresetn = 0;
    irq_quiet   = 1;
    fabric_defaults();
    repeat (6) ahb_drive_point();

    // Released shortly after an edge, so that the write takes the first
    // cycle after the release and the read the second. FRAMING stays
    // disabled while the partial codeword may raise it.
    enable = rx_held ? 32'h3 : 32'h7;
    @(posedge ahb_hclk);
    #(0.1 * ahb_period);
    ahb_hresetn = 1;
    release_edge = source.edges;
    void'(bus.queue(1, REG_INT_ENABLE, enable, 3'b010, 1, 2'b10, 0));
    first = bus.queue(0, REG_ITER_LIMIT, '0, 3'b010, 1, 2'b10, 0);
    second = bus.queue(0, REG_INT_ENABLE, '0, 3'b010, 1, 2'b10, 0);
    third = bus.queue(0, REG_SCALE, '0, 3'b010, 1, 2'b10, 0);
    bus.wait_done();
    reg_int_enable = enable[2:0];
    if (bus.results[first] !== 32'hA || bus.results[second] !== enable || bus.results[third] !== 32'h10)
      bench_fail($sformatf("after the fabric reset ITER_LIMIT 0x%08h, INT_ENABLE 0x%08h, SCALE 0x%08h",
                           bus.results[first], bus.results[second], bus.results[third]));
    reg_expect(REG_ID, ID_VALUE, "after the fabric reset");
    reg_expect(REG_CTRL, 32'h1, "after the fabric reset");
    reg_expect(REG_EARLY_STOP, 32'h0, "after the fabric reset");

    // the default RX_ENABLE reaches the core
    if (rx_held) begin
      wait_beats(held_beat + 1, 400, "beat 1 after the fabric reset");
      if (source.accept_edge[held_beat - 1] - release_edge > 140)
        bench_fail("the default RX_ENABLE took more than 1 us to reach the core");
      framing_error();
    end

    // counters back with the core's values, no event
    #1200.0;
    reg_expect(REG_CODEWORDS, 32'(sink.codewords - sent_at_core_reset), "CODEWORDS after the fabric reset");
    reg_expect(REG_FRAMING_ERRORS, count_framing[31:0], "FRAMING_ERRORS after the fabric reset");
    reg_read(REG_INT_STATUS, interrupts);
    if ((interrupts & ~(rx_held ? 32'h4 : 32'h0)) !== 32'h0)
      bench_fail($sformatf("INT_STATUS 0x%08h after the fabric reset", interrupts));
    if (rx_held) begin
      reg_write(REG_INT_STATUS, 32'h4);
      reg_write(REG_INT_ENABLE, 32'h7);
    end
    irq_quiet = 0;

    // settings again, then the held words
    reg_write(REG_SCALE, {24'h0, case_scale[CASE_A]});
    reg_write(REG_ITER_LIMIT, 32'h1);
    sink.ready_mode = READY_HIGH;
    wait_idle(40000, "after the fabric reset");
    check_state("after the fabric reset");
  endtask

  // The fabric reset ends. The dropped partial codeword shows as one
  // framing error, with no interrupt raised.
  task automatic fabric_release_after_framing(input string when);
    ahb_drive_point();
    ahb_hresetn = 1;
    #1200.0;
    reg_expect(REG_FRAMING_ERRORS, 32'h1, {"FRAMING_ERRORS ", when});
    reg_expect(REG_INT_STATUS, 32'h0, {"INT_STATUS ", when});
    framing_event = 0;
    irq_quiet     = 0;
  endtask

  // The core leaves its own reset while the fabric is in reset, starts
  // with the defaults and takes beat 1. The partial codeword is dropped
  // as a framing error, which the first status word after the fabric
  // reset carries without an interrupt.
  task automatic core_start_in_fabric_reset();
    longint release_edge;

    ahb_drive_point();
    #(0.4 * ahb_period);
    ahb_hresetn = 0;
    irq_quiet   = 1;
    fabric_defaults();
    core_reset_assert();
    core_cycles(20);
    push_beats(CASE_A, 0, 0, 2, 1, 1);
    framing_error();
    core_reset_release();
    release_edge = source.edges;
    wait_beats(last_first_beat + 1, 400, "beats with the fabric in reset");
    if (source.accept_edge[last_first_beat - 1] - release_edge > 140)
      bench_fail("slot_ready rose more than 1 us after the core reset with the fabric in reset");
    if (ahb_hresetn !== 1'b0)
      bench_fail("bench: fabric reset ended too early");

    fabric_release_after_framing("after the fabric reset");
  endtask

  task automatic run_fabric_reset();
    watchdog_cycles = 150000;
    core_start_in_fabric_reset();
    reg_write(REG_INT_ENABLE, 32'h7);
    configure_set(SET_A_LIM1);

    // odd number of events
    push_codeword(SET_A_LIM1, 0);
    wait_idle(40000, "fabric reset, first codeword");
    fabric_reset_in_traffic(1, 0);

    // even number of events
    push_codeword(SET_A_LIM1, 3);
    wait_idle(40000, "fabric reset, second round");
    if (count_codewords % 2 != 0)
      bench_fail("bench: expected an even codeword count");
    fabric_reset_in_traffic(0, 1);
  endtask

  // ---------------------------------------------------------------
  // Run 9: converging codeword followed at once by the next
  // ---------------------------------------------------------------

  task automatic run_back_to_back();
    watchdog_cycles    = 100000;
    sink.ready_mode    = READY_RANDOM;
    sink.ready_percent = 70;
    configure_set(SET_A_EARLY);
    push_codeword(SET_A_EARLY, 0);
    configure_set(SET_A_FULL);
    push_codeword(SET_A_FULL, 1);
    configure_set(SET_A_EARLY);
    push_codeword(SET_A_EARLY, 2);
    wait_idle(80000, "back to back");
    check_state("back to back");
  endtask

  // ---------------------------------------------------------------
  // Run 10: iteration limit changed during decoding
  // ---------------------------------------------------------------

  task automatic run_limit_change();
    watchdog_cycles = 100000;
    configure_set(SET_A_LIM1);
    push_codeword(SET_A_LIM1, 0);

    // raised during reception and again during decoding
    wait_beats(last_first_beat, 20000, "limit raised, beat 1");
    reg_write(REG_ITER_LIMIT, 32'h6);
    wait_beats(codeword_last_beat[codeword_last_beat.size() - 1], 20000, "limit raised, last beat");
    core_cycles(300);
    reg_write(REG_ITER_LIMIT, 32'hA);
    wait_idle(40000, "limit raised");

    // lowered during decoding
    push_codeword(SET_A_FULL, 1);
    wait_beats(codeword_last_beat[codeword_last_beat.size() - 1], 20000, "limit lowered, last beat");
    core_cycles(3000);
    reg_write(REG_ITER_LIMIT, 32'h6);
    core_cycles(3000);
    reg_write(REG_ITER_LIMIT, 32'h1);
    wait_idle(40000, "limit lowered");

    // Limit 6 at beat 1, raised and lowered during decoding. The cases
    // hold limit 6 for four engines only.
    if (engines == 4) begin
      configure_set(SET_A_LIM6);
      push_codeword(SET_A_LIM6, 2);
      wait_beats(codeword_last_beat[codeword_last_beat.size() - 1], 20000, "limit 6, last beat");
      core_cycles(3000);
      reg_write(REG_ITER_LIMIT, 32'hA);
      core_cycles(3000);
      reg_write(REG_ITER_LIMIT, 32'h1);
      wait_idle(40000, "limit 6");
    end
    check_state("limit change");
  endtask

  // ---------------------------------------------------------------
  // Run 11: test mode
  // ---------------------------------------------------------------

  // A tester changes core_rst_n only with both clocks stopped. Both
  // resets fall and the core reset rises while the clocks stand, and a
  // two-beat partial codeword waits at the port. With the fabric still
  // in reset the core starts with the defaults, takes the beats and
  // drops them as a framing error. Returns the core edges from the
  // restart of the clocks to the acceptance of beat 1.
  task automatic start_with_clocks_stopped(input logic mode, output longint cycles);
    longint restart_edge;

    clocks_stop();
    ahb_hresetn = 0;
    irq_quiet   = 1;
    fabric_defaults();
    core_reset_enter();
    scan_mode = mode;
    push_beats(CASE_A, 0, 0, 2, 1, 1);
    framing_error();
    core_release_clocks_stopped(restart_edge);
    wait_beats(last_first_beat + 1, 400, "beats after a release with the clocks stopped");
    cycles = source.accept_edge[last_first_beat - 1] - restart_edge;
    fabric_release_after_framing("after a release with the clocks stopped");
  endtask

  // Capture mode decodes as the functional mode does. In test mode the
  // reset synchronizer is bypassed, so the core leaves reset at the
  // release itself and takes beat 1 exactly two edges earlier than
  // through the two synchronizer stages.
  task automatic run_test_mode();
    longint functional_cycles;
    longint test_cycles;
    longint release_edge;

    watchdog_cycles = 60000;
    start_with_clocks_stopped(1'b0, functional_cycles);
    start_with_clocks_stopped(1'b1, test_cycles);
    $display("beat 1 taken %0d edges after the restart in functional mode, %0d in test mode",
             functional_cycles, test_cycles);
    if (functional_cycles - test_cycles != 2)
      bench_fail($sformatf("beat 1 taken %0d edges after the restart in functional mode and %0d in test mode",
                           functional_cycles, test_cycles));

    // A core reset with the clocks stopped while the second codeword is
    // decoded. The next codeword waits at the port through the release
    // and must be decoded with the register settings.
    reg_write(REG_INT_ENABLE, 32'h7);
    configure_set(SET_A_LIM1);
    push_codeword(SET_A_LIM1, 0);
    push_codeword(SET_A_LIM1, 1);
    wait_beats(codeword_last_beat[codeword_last_beat.size() - 1], 20000, "test mode, reception");
    core_cycles(1000);
    if (sink.codewords - sent_at_core_reset != 1)
      bench_fail("bench: the second codeword is not in decoding at the core reset");

    #1200.0;
    reg_write(REG_INT_STATUS, 32'h7);
    irq_quiet = 1;
    clocks_stop();
    core_reset_enter();
    push_codeword(SET_A_LIM1, 2);
    core_release_clocks_stopped(release_edge);

    wait_beats(last_first_beat, 200, "beat 1 after a core reset in test mode");
    if (source.accept_edge[last_first_beat - 1] - release_edge > 140)
      bench_fail("slot_ready rose more than 1 us after a core reset in test mode");
    reg_expect(REG_INT_STATUS, 32'h0, "INT_STATUS after a core reset in test mode");
    wait_idle(40000, "first codeword after a core reset in test mode");
    irq_quiet = 0;
    check_state("test mode");
  endtask

  // ---------------------------------------------------------------
  // Run 12: memory test
  // ---------------------------------------------------------------

  function automatic logic [31:0] mbist_word(input logic [31:0] flags, input logic [13:0] fail_map);
    return flags | (32'(mbist_sequence) << 8) | (32'(fail_map) << 16);
  endfunction

  // A comparator check fails at element 1, checkerboard, address 0, in
  // the pass of its port.
  function automatic logic [31:0] check_result(input int collar);
    return mbist_word(MBIST_DONE | MBIST_FAILED, 14'(1) << collar);
  endfunction

  function automatic logic [31:0] check_failure(input int collar);
    return 32'h8000_9000 | (32'(collar) << 24) | ((collar >= 10) ? 32'h0001_0000 : 32'h0);
  endfunction

  function automatic logic [31:0] start_word(input bit check, input int collar);
    return (32'(collar) << 8) | (check ? MBIST_CHECK : 32'h0) | MBIST_START;
  endfunction

  // The write alone, where a reset or a count must follow it at once
  task automatic mbist_start_write(input bit check, input int collar);
    reg_write(REG_MBIST_CTRL, start_word(check, collar));
  endtask

  task automatic mbist_start(input bit check, input int collar);
    mbist_start_write(check, collar);
    if (check)
      mbist_sequence_read($sformatf("START of the check of collar %0d", collar));
    else
      mbist_sequence_read("START of a whole test");
  endtask

  // The start reaches the core within 300 ns and TAKEN_SEQ comes back
  // within 1 us.
  task automatic mbist_wait_taken(input string what, output logic [31:0] status);
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_MBIST_STATUS, status);
      if (status[9:8] == 2'(mbist_sequence))
        break;
      if ($realtime - start > 1500.0)
        bench_fail($sformatf("%s: MBIST_STATUS 0x%08h 1.5 us after the start, SEQ %0d",
                             what, status, mbist_sequence));
    end
  endtask

  task automatic mbist_wait_end(input realtime limit_ns, input string what, output logic [31:0] status);
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_MBIST_STATUS, status);
      if (status[9:8] == 2'(mbist_sequence) && (status & (MBIST_DONE | MBIST_REFUSED)) != 0)
        break;
      if ($realtime - start > limit_ns)
        bench_fail($sformatf("%s: MBIST_STATUS 0x%08h, no end or refusal within %0.0f ns",
                             what, status, limit_ns));
      #200.0;
    end
  endtask

  task automatic mbist_result(input logic [31:0] status, input logic [31:0] expected,
                              input logic [31:0] failure, input string what);
    if (status !== expected)
      bench_fail($sformatf("%s: MBIST_STATUS 0x%08h, expected 0x%08h", what, status, expected));
    reg_expect(REG_MBIST_FAIL, failure, {what, ", MBIST_FAIL"});
  endtask

  // Probe counts before a test, and the test's own afterwards
  int          running_mark;
  int          enable_mark [ENABLE_PINS];

  function automatic void probe_mark();
    running_mark = running_count;
    for (int p = 0; p < ENABLE_PINS; p++)
      enable_mark[p] = enable_count[p];
  endfunction

  task automatic probe_check(input int cycles, input int enable_cycles, input string what);
    if (!probes_on)
      return;
    if (running_count != running_mark + 1 || running_last != cycles)
      bench_fail($sformatf("%s: %0d periods of test_running, the last %0d cycles, expected one of %0d",
                           what, running_count - running_mark, running_last, cycles));
    $display("%s: test_running high for %0d cycles", what, running_last);
    if (enable_cycles == 0)
      return;
    for (int p = 0; p < ENABLE_PINS; p++)
      if (enable_count[p] != enable_mark[p] + 1 || enable_last[p] != enable_cycles)
        bench_fail($sformatf("%s: BIST_EN pin %0d had %0d periods, the last %0d cycles, expected one of %0d",
                             what, p, enable_count[p] - enable_mark[p], enable_last[p], enable_cycles));
    $display("%s: BIST_EN high for %0d cycles at all %0d pins", what, enable_cycles, ENABLE_PINS);
  endtask

  task automatic wait_probe_rise(input string what);
    longint start;
    start = source.edges;
    forever begin
      @(posedge core_clk);
      #(0.75 * core_period);
      if (probe_running === 1'b1)
        break;
      if (source.edges - start > 400)
        bench_fail($sformatf("%s: test_running not high 400 cycles after the start", what));
    end
  endtask

  // A start written during reception with RX_ENABLE written 0 just
  // before is held while the codeword is received, decoded and sent.
  // RX_ENABLE is then set again, so that only the test holds the next
  // beat 1. Returns the edges from the status word taken to that beat
  // taken.
  task automatic mbist_behind_codeword(input bit check, input int set, input int index,
                                       input int next_set, input int next_index, output longint window);
    logic [31:0] status;
    logic [31:0] expected;
    int          first;
    int          phase;
    int          polls [3];
    longint      held_beat;
    longint      drain_edge;
    int          cycles;
    string       what;

    what   = check ? "check behind a codeword" : "test behind a codeword";
    cycles = check ? MBIST_CHECK_CYCLES : MBIST_TEST_CYCLES;
    probe_mark();
    configure_set(set);
    first = sink.codewords;
    push_codeword(set, index);
    wait_beats(last_first_beat + 300, 20000, {what, ", reception"});
    reg_write(REG_CTRL, 32'h0);
    mbist_start_write(check, 0);
    reg_expect(REG_MBIST_CTRL, (check ? MBIST_CHECK : 32'h0) | (32'(mbist_sequence) << 4),
               {what, ", MBIST_CTRL"});
    mbist_wait_taken(what, status);
    if (status !== mbist_word(MBIST_PENDING, 0))
      bench_fail($sformatf("%s: MBIST_STATUS 0x%08h once taken during reception", what, status));

    configure_set(next_set);
    reg_write(REG_CTRL, 32'h1);
    push_codeword(next_set, next_index);
    held_beat = last_first_beat;

    // Every read that ends before the status word is taken must show PENDING
    polls = '{0, 0, 0};
    while (sink.codewords == first) begin
      if (source.accepted < codeword_last_beat[first])
        phase = 0;
      else if (!sink.first_seen)
        phase = 1;
      else
        phase = 2;
      reg_read(REG_MBIST_STATUS, status);
      if (sink.codewords == first) begin
        if (status !== mbist_word(MBIST_PENDING, 0))
          bench_fail($sformatf("%s: MBIST_STATUS 0x%08h before the output drained", what, status));
        polls[phase]++;
      end
    end
    drain_edge  = sink.status_edge[first];
    quiet_first = drain_edge + 1;
    quiet_last  = drain_edge + cycles;
    $display("%s: PENDING read %0d times in reception, %0d in decoding, %0d in output",
             what, polls[0], polls[1], polls[2]);
    if (polls[0] == 0 || polls[1] == 0 || polls[2] == 0)
      bench_fail($sformatf("%s: PENDING not read in every phase", what));
    if (source.accepted >= held_beat)
      bench_fail($sformatf("%s: beat 1 taken before the output drained", what));

    #1100.0;
    reg_read(REG_MBIST_STATUS, status);
    if (status !== mbist_word(MBIST_RUNNING, 0))
      bench_fail($sformatf("%s: MBIST_STATUS 0x%08h 1.1 us after the output drained", what, status));

    // The test holds beat 1 for its length, plus one to four edges of
    // control between the drain, the running flag and slot_ready.
    wait_beats(held_beat, cycles + 2000, {what, ", beat 1 after the test"});
    window = source.accept_edge[held_beat - 1] - drain_edge;
    $display("%s: beat 1 taken %0d edges after the status word", what, window);
    if (window <= cycles || window > cycles + 4)
      bench_fail($sformatf("%s: beat 1 taken %0d edges after the status word, expected %0d to %0d",
                           what, window, cycles + 1, cycles + 4));
    quiet_last = 0;

    mbist_wait_end(1500.0, what, status);
    expected = check ? check_result(0) : mbist_word(MBIST_DONE, 0);
    mbist_result(status, expected, check ? check_failure(0) : 32'h0, what);
    probe_check(cycles, check ? 0 : MBIST_ENABLE_CYCLES, what);
    wait_idle(40000, {what, ", next codeword"});
    check_state(what);
  endtask

  // A start whose word has RX_ENABLE set is refused while a codeword
  // streams in.
  task automatic mbist_refused();
    logic [31:0] status;
    longint      offer_edge;
    longint      last_beat;

    probe_mark();
    configure_set(SET_A_LIM1);
    push_codeword(SET_A_LIM1, 3);
    offer_edge = source.edges;
    last_beat  = codeword_last_beat[codeword_last_beat.size() - 1];
    mbist_start(0, 0);
    mbist_wait_taken("start with RX_ENABLE set", status);
    mbist_result(status, mbist_word(MBIST_REFUSED, 0), 32'h0, "start with RX_ENABLE set");
    while (source.accepted < last_beat) begin
      reg_read(REG_MBIST_STATUS, status);
      if (status !== mbist_word(MBIST_REFUSED, 0))
        bench_fail($sformatf("MBIST_STATUS 0x%08h after a refused start", status));
    end
    if (source.accept_edge[last_first_beat - 1] - offer_edge > 3)
      bench_fail($sformatf("beat 1 taken %0d edges after it was offered, with a refused start",
                           source.accept_edge[last_first_beat - 1] - offer_edge));
    wait_idle(40000, "refused start");
    if (probes_on && running_count != running_mark)
      bench_fail("test_running rose for a refused start");
    check_state("refused start");
  endtask

  // A whole test from idle. RX_ENABLE is set once it runs, and a
  // codeword waits at beat 1 until it ends.
  task automatic mbist_from_idle();
    logic [31:0] status;
    longint      start_edge;
    longint      held_beat;
    longint      window;

    probe_mark();
    reg_write(REG_CTRL, 32'h0);
    mbist_start_write(0, 0);
    start_edge = source.edges;
    mbist_sequence_read("test from idle");
    mbist_wait_taken("test from idle", status);
    if (status !== mbist_word(MBIST_RUNNING, 0) && status !== mbist_word(MBIST_PENDING, 0))
      bench_fail($sformatf("test from idle: MBIST_STATUS 0x%08h once taken", status));

    // The test runs from before TAKEN_SEQ is read until at least its
    // length after the write.
    quiet_first = source.edges + 1;
    quiet_last  = start_edge + MBIST_TEST_CYCLES;
    #1100.0;
    reg_read(REG_MBIST_STATUS, status);
    if (status !== mbist_word(MBIST_RUNNING, 0))
      bench_fail($sformatf("test from idle: MBIST_STATUS 0x%08h 1.1 us after it was taken", status));

    reg_write(REG_CTRL, 32'h1);
    push_codeword(SET_A_LIM1, 0);
    held_beat = last_first_beat;

    // The start is taken within 300 ns of the write (39 edges)
    wait_beats(held_beat, MBIST_TEST_CYCLES + 2000, "test from idle, beat 1 after the test");
    window = source.accept_edge[held_beat - 1] - start_edge;
    $display("test from idle: beat 1 taken %0d edges after the start was written", window);
    if (window <= MBIST_TEST_CYCLES || window > MBIST_TEST_CYCLES + 45)
      bench_fail($sformatf("test from idle: beat 1 taken %0d edges after the start, expected %0d to %0d",
                           window, MBIST_TEST_CYCLES + 1, MBIST_TEST_CYCLES + 45));
    quiet_last = 0;

    mbist_wait_end(1500.0, "test from idle", status);
    mbist_result(status, mbist_word(MBIST_DONE, 0), 32'h0, "test from idle");
    probe_check(MBIST_TEST_CYCLES, MBIST_ENABLE_CYCLES, "test from idle");
    wait_idle(40000, "codeword after the test from idle");
    check_state("test from idle");
  endtask

  // The check of collar 0 is held behind a codeword as the whole test
  // was, so the two windows differ by exactly the two test lengths. The
  // other collars run from idle.
  task automatic mbist_checks(input longint whole_window);
    logic [31:0] status;
    longint      window;
    string       what;

    mbist_behind_codeword(1, SET_A_LIM1, 1, SET_A_LIM1, 2, window);
    if (whole_window - window != MBIST_TEST_CYCLES - MBIST_CHECK_CYCLES)
      bench_fail($sformatf("beat 1 held %0d edges longer behind a whole test than behind a check, expected %0d",
                           whole_window - window, MBIST_TEST_CYCLES - MBIST_CHECK_CYCLES));
    $display("FIGURE mbist_cycles %0d", MBIST_CHECK_CYCLES + whole_window - window);

    reg_write(REG_CTRL, 32'h0);
    for (int collar = 1; collar < MBIST_COLLARS; collar++) begin
      what = $sformatf("check of collar %0d", collar);
      probe_mark();
      mbist_start_write(1, collar);
      reg_expect(REG_MBIST_CTRL, MBIST_CHECK | (32'(collar) << 8) | (32'(mbist_sequence) << 4),
                 {what, ", MBIST_CTRL"});
      mbist_wait_end(6000.0, what, status);
      mbist_result(status, check_result(collar), check_failure(collar), what);
      probe_check(MBIST_CHECK_CYCLES, 0, what);
    end

    // collar numbers above 13 are refused
    for (int collar = 14; collar < 32; collar += 17) begin
      what = $sformatf("check of collar %0d", collar);
      probe_mark();
      mbist_start(1, collar);
      mbist_wait_end(1500.0, what, status);
      mbist_result(status, mbist_word(MBIST_REFUSED, 0), 32'h0, what);
      if (probes_on && running_count != running_mark)
        bench_fail($sformatf("%s: test_running rose for a refused start", what));
    end
  endtask

  // ---------------------------------------------------------------
  // Memory test and the resets
  // ---------------------------------------------------------------

  // After a core reset the status words show no test and TAKEN_SEQ of
  // the fresh configuration word. The fabric copy can hold a word from
  // before the reset until the core's first word arrives.
  task automatic mbist_after_core_reset(input string what);
    #1500.0;
    reg_expect(REG_MBIST_STATUS, mbist_word(32'h0, 0), {what, ", MBIST_STATUS"});
    reg_expect(REG_MBIST_FAIL, 32'h0, {what, ", MBIST_FAIL"});
  endtask

  task automatic mbist_core_resets();
    logic [31:0] status;
    longint      release_edge;
    longint      read_number;
    int          late;
    bit          taken;
    string       what;

    // whole test stopped in mid-test
    reg_write(REG_CTRL, 32'h0);
    running_forbidden = 0;
    mbist_start(0, 0);
    mbist_wait_taken("core reset in mid-test", status);
    #1100.0;
    reg_read(REG_MBIST_STATUS, status);
    if (status !== mbist_word(MBIST_RUNNING, 0))
      bench_fail($sformatf("core reset in mid-test: MBIST_STATUS 0x%08h before the reset", status));
    core_cycles(1000);
    if (probes_on && probe_running !== 1'b1)
      bench_fail("core reset in mid-test: test_running low before the reset");
    core_reset_assert();
    running_forbidden = 1;
    #100.0;
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0)
      bench_fail($sformatf("STATUS 0x%08h 100 ns into the core reset", status));

    // RX_ENABLE written in the reset, and beat 1 offered through the release
    reg_write(REG_CTRL, 32'h1);
    push_codeword(SET_A_LIM1, 1);
    core_reset_release();
    release_edge = source.edges;
    @(posedge ahb_hclk);
    #(0.1 * ahb_period);
    read_number = bus.queue(0, REG_MBIST_CTRL, '0, 3'b010, 1, 2'b10, 0);
    bus.wait_done();
    if (bus.results[read_number] !== (32'(mbist_sequence) << 4))
      bench_fail($sformatf("MBIST_CTRL read 0x%08h in the first fabric cycle after the core reset",
                           bus.results[read_number]));
    wait_beats(last_first_beat, 200, "beat 1 after a core reset in mid-test");
    if (source.accept_edge[last_first_beat - 1] - release_edge > 140)
      bench_fail("slot_ready rose more than 1 us after a core reset in mid-test");
    mbist_after_core_reset("core reset in mid-test");
    wait_idle(40000, "codeword after a core reset in mid-test");
    check_state("core reset in mid-test");

    // A core reset at each of the 48 edges after a start is written,
    // which covers the first cycle after it is taken (within 300 ns, 39
    // edges). A start that the core has not taken before the reset is
    // not dropped when a word held from before the reset reaches the
    // core first, so it may run after the release. Such a test is
    // stopped by a second core reset.
    reg_write(REG_CTRL, 32'h0);
    late = 0;
    for (int offset = 0; offset < 48; offset++) begin
      what = $sformatf("core reset %0d edges after a start", offset + 1);
      running_forbidden = 0;
      probe_mark();
      mbist_start_write(0, 0);
      core_cycles(offset);
      core_reset_assert();
      if (probes_on)
        taken = running_length > 0 || running_count != running_mark;
      else
        taken = offset >= 39;
      running_forbidden = taken;
      core_cycles(20);
      core_reset_release();
      mbist_sequence_read({what, ", SEQ kept"});
      #1500.0;
      reg_read(REG_MBIST_STATUS, status);
      if (!taken && status === mbist_word(MBIST_RUNNING, 0)) begin
        $display("%s: the start ran after the release", what);
        late++;
        core_reset_assert();
        running_forbidden = 1;
        core_cycles(20);
        core_reset_release();
        mbist_after_core_reset({what, ", second reset"});
      end
      else begin
        if (status !== mbist_word(32'h0, 0))
          bench_fail($sformatf("%s: MBIST_STATUS 0x%08h, expected 0x%08h", what, status, mbist_word(32'h0, 0)));
        reg_expect(REG_MBIST_FAIL, 32'h0, {what, ", MBIST_FAIL"});
      end
    end
    $display("core reset after a start: the start ran after the release at %0d of 48 offsets", late);

    // With the probes, exactly in the first cycle of test_running
    if (probes_on) begin
      running_forbidden = 0;
      mbist_start_write(0, 0);
      wait_probe_rise("core reset in the first cycle of the test");
      core_reset_enter();
      #(0.1 * core_period);
      running_forbidden = 1;
      core_cycles(20);
      core_reset_release();
      mbist_after_core_reset("core reset in the first cycle of the test");
    end
    running_forbidden = 0;
    check_state("core resets with the memory test");
  endtask

  task automatic fabric_reset_pulse(input bit immediate);
    if (!immediate) begin
      ahb_drive_point();
      #(0.4 * ahb_period);
    end
    ahb_hresetn = 0;
    irq_quiet   = 1;
    fabric_defaults();
    repeat (2) ahb_drive_point();
    @(posedge ahb_hclk);
    #(0.1 * ahb_period);
    ahb_hresetn = 1;
  endtask

  // A comparator check started with RX_ENABLE 0 and followed by a
  // fabric reset. The first transfer after the release is a read of
  // MBIST_CTRL, which the reset has cleared. Returns 1 when the check
  // ran, and 0 when the start was lost with the reset.
  task automatic mbist_fabric_reset_check(input int collar, input int previous, input int offset,
                                          input bit at_rise, output bit ran);
    logic [31:0] status;
    longint      read_number;
    realtime     start;
    realtime     reset_time;
    string       what;

    what = at_rise ? "fabric reset in the first cycle of the check"
                   : $sformatf("fabric reset %0d cycles after a start", offset);
    reg_write(REG_CTRL, 32'h0);
    probe_mark();
    mbist_start_write(1, collar);
    start = $realtime;
    if (at_rise)
      wait_probe_rise(what);
    else
      repeat (offset) ahb_drive_point();
    reset_time = $realtime;
    fabric_reset_pulse(at_rise);
    read_number = bus.queue(0, REG_MBIST_CTRL, '0, 3'b010, 1, 2'b10, 0);
    bus.wait_done();
    if (bus.results[read_number] !== 32'h0)
      bench_fail($sformatf("%s: MBIST_CTRL read 0x%08h in the first cycle after the release",
                           what, bus.results[read_number]));

    // The check ends 524 cycles after it is taken, and its result is seen within 1 us
    while ($realtime < start + MBIST_CHECK_CYCLES * core_period + 1500.0) begin
      reg_read(REG_MBIST_STATUS, status);
      if (status === check_result(collar))
        break;
      #200.0;
    end
    reg_read(REG_MBIST_STATUS, status);
    ran = (status === check_result(collar));
    if (ran)
      reg_expect(REG_MBIST_FAIL, check_failure(collar), {what, ", MBIST_FAIL"});
    else if (reset_time - start < 300.0 && !at_rise && status === check_result(previous))
      reg_expect(REG_MBIST_FAIL, check_failure(previous), {what, ", MBIST_FAIL of the previous check"});
    else
      bench_fail($sformatf("%s: MBIST_STATUS 0x%08h, expected 0x%08h", what, status, check_result(collar)));
    if (ran)
      probe_check(MBIST_CHECK_CYCLES, 0, what);
    irq_quiet = 0;
  endtask

  task automatic mbist_fabric_resets();
    logic [31:0] status;
    longint      first;
    realtime     start;
    int          previous;
    int          taken;
    bit          ran;

    // Mid-check, then a start in the first cycle after the release, which
    // the running check ignores while TAKEN_SEQ follows it
    reg_write(REG_CTRL, 32'h0);
    probe_mark();
    mbist_start(1, 5);
    start = $realtime;
    do
      reg_read(REG_MBIST_STATUS, status);
    while (status !== mbist_word(MBIST_RUNNING, 0) && $realtime - start < 1500.0);
    if (status !== mbist_word(MBIST_RUNNING, 0))
      bench_fail($sformatf("fabric reset in mid-check: MBIST_STATUS 0x%08h 1.5 us after the start", status));
    fabric_reset_pulse(0);
    void'(bus.queue(1, REG_MBIST_CTRL, MBIST_CHECK | (32'd9 << 8) | MBIST_START, 3'b010, 1, 2'b10, 0));
    first = bus.queue(0, REG_MBIST_CTRL, '0, 3'b010, 1, 2'b10, 0);
    bus.wait_done();
    reg_mbist_ctrl = MBIST_CHECK | (32'd9 << 8);
    mbist_counted();
    if (bus.results[first] !== (reg_mbist_ctrl | 32'h10))
      bench_fail($sformatf("MBIST_CTRL 0x%08h after a start in the first cycle after the fabric reset",
                           bus.results[first]));
    if ($realtime - start > 2500.0)
      bench_fail("bench: the fabric reset came too late for the check");
    mbist_wait_end(MBIST_CHECK_CYCLES * core_period + 1500.0, "fabric reset in mid-check", status);
    mbist_result(status, check_result(5), check_failure(5), "fabric reset in mid-check");
    #(MBIST_CHECK_CYCLES * core_period + 1500.0);
    reg_expect(REG_MBIST_STATUS, check_result(5), "start ignored while a check runs, MBIST_STATUS");
    reg_expect(REG_MBIST_FAIL, check_failure(5), "start ignored while a check runs, MBIST_FAIL");
    probe_check(MBIST_CHECK_CYCLES, 0, "fabric reset in mid-check");
    irq_quiet = 0;

    // A fabric reset at each fabric cycle after a start. Within 300 ns
    // the start may be lost, and the status then still shows the last
    // check, so the collar changes every time.
    previous = 5;
    taken    = 0;
    for (int offset = 0; offset < 17; offset++) begin
      mbist_fabric_reset_check((offset + 6) % MBIST_COLLARS, previous, offset, 0, ran);
      if (ran) begin
        previous = (offset + 6) % MBIST_COLLARS;
        taken++;
      end
    end
    $display("fabric reset after a start: the check ran in %0d of 17 offsets", taken);

    if (probes_on)
      mbist_fabric_reset_check((previous + 1) % MBIST_COLLARS, previous, 0, 1, ran);
    check_state("fabric resets with the memory test");
  endtask

  task automatic run_mbist();
    longint whole_window;

    watchdog_cycles = 400000;
    #1200.0;
    reg_expect(REG_REVISION, REVISION_VALUE, "REVISION");
    reg_expect(REG_MBIST_CTRL, 32'h0, "MBIST_CTRL after reset");
    reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after reset");
    reg_expect(REG_MBIST_FAIL, 32'h0, "MBIST_FAIL after reset");

    mbist_behind_codeword(0, SET_A_LIM1, 0, SET_CLEAN, 0, whole_window);
    mbist_refused();
    mbist_from_idle();
    mbist_checks(whole_window);
    mbist_core_resets();
    mbist_fabric_resets();

    // known-answer codeword after the tests and resets
    if (reg_ctrl != 32'h1)
      reg_write(REG_CTRL, 32'h1);
    configure_set(SET_NOISY);
    push_codeword(SET_NOISY, 0);
    wait_idle(40000, "known-answer codeword after the memory tests");
    check_state("known-answer codeword after the memory tests");
  endtask

  // ---------------------------------------------------------------
  // Memory test handshake
  // ---------------------------------------------------------------

  localparam int BURST_OFFSETS = 10;

  // Firmware's poll against the SEQ last read, which also ends on a
  // dropped start (no flag set) and with until_running on RUNNING. Until
  // the core answers, TAKEN_SEQ must read SEQ - 1, and it must not leave
  // SEQ again once it equals it.
  task automatic mbist_poll(input realtime limit_ns, input bit answered_before, input bit until_running,
                            output logic [31:0] status, output logic [4:0] flags, output bit ended,
                            output string fault);
    realtime start;
    bit      answered;

    start    = $realtime;
    answered = answered_before;
    flags    = '0;
    ended    = 0;
    fault    = "";
    forever begin
      reg_read(REG_MBIST_STATUS, status);
      if (status[9:8] == 2'(mbist_sequence)) begin
        answered = 1;
        flags    = flags | status[4:0];
        if ((status & (MBIST_DONE | MBIST_REFUSED)) != 0 || status[4:0] == 0 || (until_running && status[0])) begin
          ended = 1;
          break;
        end
      end
      else if (fault == "") begin
        if (answered)
          fault = $sformatf("TAKEN_SEQ fell back from SEQ %0d in 0x%08h", mbist_sequence, status);
        else if (status[9:8] != 2'(mbist_sequence + 3))
          fault = $sformatf("TAKEN_SEQ %0d in 0x%08h before the answer to SEQ %0d", status[9:8], status,
                            mbist_sequence);
      end
      if ($realtime - start > limit_ns)
        break;
    end
  endtask

  // Result held after the poll
  task automatic mbist_settle(input realtime length_ns, input logic [31:0] status, input logic [31:0] failure,
                              input string what);
    realtime     start;
    logic [31:0] word;

    start = $realtime;
    while ($realtime - start < length_ns + 2000.0) begin
      reg_read(REG_MBIST_STATUS, word);
      if (word !== status)
        bench_fail($sformatf("%s: MBIST_STATUS 0x%08h %0.0f ns after the poll ended on 0x%08h",
                             what, word, $realtime - start, status));
    end
    reg_expect(REG_MBIST_FAIL, failure, {what, ", MBIST_FAIL after the poll"});
  endtask

  function automatic logic [31:0] with_sequence(input logic [31:0] status, input int count);
    return (status & ~32'h0000_0300) | (32'(count % 4) << 8);
  endfunction

  // The poll must end on the start's own outcome or, with may_drop or
  // must_drop, on a drop by a core reset
  task automatic mbist_end_case(input string what, input realtime limit_ns, input logic [31:0] expected,
                                input logic [31:0] failure, input int cycles, input bit may_drop,
                                input bit must_drop, input bit settle);
    logic [31:0] status;
    logic [4:0]  flags;
    bit          ended;
    bit          dropped;
    string       fault;
    string       outcomes;

    mbist_poll(limit_ns, 0, 0, status, flags, ended, fault);
    dropped = ended && status === mbist_word(32'h0, 0);
    if (must_drop)
      outcomes = $sformatf("0x%08h (dropped)", mbist_word(32'h0, 0));
    else if (may_drop)
      outcomes = $sformatf("0x%08h or 0x%08h (dropped)", expected, mbist_word(32'h0, 0));
    else
      outcomes = $sformatf("0x%08h", expected);
    if (fault != "")
      bench_fail($sformatf("%s: %s, expected %s", what, fault, outcomes));
    if (!ended)
      bench_fail($sformatf("%s: the poll had not ended after %0.0f ns, MBIST_STATUS 0x%08h, expected %s",
                           what, limit_ns, status, outcomes));
    if (dropped ? !(may_drop || must_drop) : (must_drop || status !== expected))
      bench_fail($sformatf("%s: the poll ended on 0x%08h with SEQ %0d, expected %s",
                           what, status, mbist_sequence, outcomes));

    // nothing may change for a test's length and 2 us
    if (!settle)
      reg_expect(REG_MBIST_FAIL, dropped ? 32'h0 : failure, {what, ", MBIST_FAIL"});
    else begin
      if (dropped)
        $display("%s: dropped", what);
      else
        $display("%s: ended on 0x%08h", what, status);
      mbist_settle(cycles * core_period, status, dropped ? 32'h0 : failure, what);
    end

    // no test_running for a refused or dropped start
    if (dropped || (expected & MBIST_DONE) == 0) begin
      if (probes_on && (running_count != running_mark || running_length > 0))
        bench_fail($sformatf("%s: test_running rose for a start that did not run", what));
    end
    else
      probe_check(cycles, (cycles == MBIST_TEST_CYCLES) ? MBIST_ENABLE_CYCLES : 0, what);
  endtask

  // Check polled to its result
  task automatic mbist_check_poll(input int collar, input string what);
    probe_mark();
    mbist_start(1, collar);
    mbist_end_case(what, MBIST_CHECK_CYCLES * core_period + 3000.0, check_result(collar), check_failure(collar),
                   MBIST_CHECK_CYCLES, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------
  // Run 13: STARTs in consecutive cycles
  // ---------------------------------------------------------------

  // STARTs in consecutive fabric cycles, offset cycles after a read of SEQ
  task automatic mbist_burst(input int count, input int offset, input logic [31:0] word, input logic [31:0] later,
                             input string what, output int seq_before, output longint start_edge,
                             output logic [31:0] ctrl);
    longint first;

    mbist_sequence_read({what, ", SEQ before"});
    seq_before = mbist_sequence;

    // burst
    repeat (offset) @(posedge ahb_hclk);
    #(0.1 * ahb_period);
    first = bus.queue(1, REG_MBIST_CTRL, word, 3'b010, 1, 2'b10, 0);
    for (int k = 1; k < count; k++)
      void'(bus.queue(1, REG_MBIST_CTRL, later, 3'b010, 1, 2'b10, 0));
    while (bus.completed <= first)
      @(posedge ahb_hclk);
    start_edge = source.edges;
    bus.wait_done();

    // SEQ as firmware reads it
    reg_read(REG_MBIST_CTRL, ctrl);
    mbist_sequence = int'(ctrl[5:4]);
    mbist_open     = 1;
  endtask

  // CHECK and CHECK_MACRO of the first START
  function automatic void burst_fields(input logic [31:0] ctrl, input logic [31:0] word, input string what);
    if ((ctrl & 32'h0000_1F02) !== (word & 32'h0000_1F02))
      bench_fail($sformatf("%s: MBIST_CTRL 0x%08h after the burst, CHECK and CHECK_MACRO of 0x%08h expected",
                           what, ctrl, word));
  endfunction

  // String literals of unequal length are kept out of ?:, since the
  // shorter one is padded in Verilator.
  function automatic string burst_report(input int seq_before, input logic [31:0] status, input bit ended,
                                         input logic [4:0] flags, input string fault, input logic [31:0] expected);
    string report;
    report = $sformatf("SEQ %0d after the burst from %0d, ", mbist_sequence, seq_before);
    if (ended)
      report = {report, $sformatf("the poll ended on 0x%08h", status)};
    else
      report = {report, $sformatf("the poll did not end, MBIST_STATUS 0x%08h", status)};
    if (fault != "")
      report = {report, " (", fault, ")"};
    if (flags[0])
      report = {report, " with RUNNING read"};
    else
      report = {report, " with RUNNING never read"};
    return {report, $sformatf(", expected SEQ %0d and 0x%08h", (seq_before + 1) % 4, expected)};
  endfunction

  // The later STARTs name another collar, so that only the first one's
  // check can give the expected result.
  task automatic mbist_burst_check(input int count, input int offset, input int collar, input int previous);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] ctrl;
    logic [4:0]  flags;
    longint      start_edge;
    int          seq_before;
    bit          ended;
    string       fault;
    string       what;

    what = $sformatf("%0d STARTs in consecutive cycles at offset %0d, check of collar %0d after collar %0d",
                     count, offset, collar, previous);
    probe_mark();
    mbist_burst(count, offset, start_word(1, collar), start_word(1, (collar + 7) % MBIST_COLLARS), what,
                seq_before, start_edge, ctrl);
    mbist_poll(MBIST_CHECK_CYCLES * core_period + 3000.0, 0, 0, status, flags, ended, fault);
    expected = with_sequence(check_result(collar), seq_before + 1);
    if (mbist_sequence != (seq_before + 1) % 4 || !ended || fault != "" || status !== expected || !flags[0])
      bench_fail({what, ": ", burst_report(seq_before, status, ended, flags, fault, expected)});
    burst_fields(ctrl, start_word(1, collar), what);
    reg_expect(REG_MBIST_FAIL, check_failure(collar), {what, ", MBIST_FAIL"});
    mbist_settle(0.0, status, check_failure(collar), what);
    probe_check(MBIST_CHECK_CYCLES, 0, what);
  endtask

  // Four STARTs of a whole test. A codeword waits at beat 1, which one
  // test holds for its length plus up to 45 edges from the first START.
  task automatic mbist_burst_test();
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] ctrl;
    logic [4:0]  flags;
    longint      start_edge;
    longint      held_beat;
    longint      window;
    int          seq_before;
    bit          ended;
    string       fault;
    string       what;

    what = "four STARTs of a whole test in consecutive cycles after the check of collar 9";
    probe_mark();
    mbist_burst(4, 0, MBIST_START, MBIST_START, what, seq_before, start_edge, ctrl);
    mbist_poll(MBIST_TEST_CYCLES * core_period + 3000.0, 0, 1, status, flags, ended, fault);
    expected = with_sequence(MBIST_RUNNING, seq_before + 1);
    if (mbist_sequence != (seq_before + 1) % 4 || !ended || fault != "" || status !== expected)
      bench_fail({what, ": ", burst_report(seq_before, status, ended, flags, fault, expected)});
    burst_fields(ctrl, MBIST_START, what);


    // codeword held through the test
    quiet_first = source.edges + 1;
    quiet_last  = start_edge + MBIST_TEST_CYCLES;
    reg_write(REG_CTRL, 32'h1);
    push_codeword(SET_A_LIM1, 0);
    held_beat = last_first_beat;

    mbist_poll(MBIST_TEST_CYCLES * core_period + 3000.0, 1, 0, status, flags, ended, fault);
    expected = mbist_word(MBIST_DONE, 0);
    if (!ended || fault != "" || status !== expected)
      bench_fail({what, ": ", burst_report(seq_before, status, ended, flags, fault, expected)});
    reg_expect(REG_MBIST_FAIL, 32'h0, {what, ", MBIST_FAIL"});

    wait_beats(held_beat, 2000, {what, ", beat 1 after the test"});
    window = source.accept_edge[held_beat - 1] - start_edge;
    $display("%s: beat 1 taken %0d edges after the first START", what, window);
    if (window <= MBIST_TEST_CYCLES || window > MBIST_TEST_CYCLES + 45)
      bench_fail($sformatf("%s: beat 1 taken %0d edges after the first START, expected %0d to %0d",
                           what, window, MBIST_TEST_CYCLES + 1, MBIST_TEST_CYCLES + 45));
    quiet_last = 0;
    mbist_settle(0.0, status, 32'h0, what);
    probe_check(MBIST_TEST_CYCLES, MBIST_ENABLE_CYCLES, what);
    wait_idle(40000, {what, ", codeword"});
    check_state(what);
  endtask

  task automatic run_mbist_starts();
    int previous;
    int collar;

    watchdog_cycles = source.edges + 120000;
    #1200.0;
    configure_set(SET_A_LIM1);
    reg_write(REG_CTRL, 32'h0);
    mbist_check_poll(9, "check of collar 9 before the burst");
    mbist_burst_test();

    // checks over the offsets
    reg_write(REG_CTRL, 32'h0);
    previous = 9;
    for (int count = 2; count <= 5; count++) begin
      for (int offset = 0; offset < BURST_OFFSETS; offset++) begin
        collar = (previous + 1) % MBIST_COLLARS;
        mbist_burst_check(count, offset, collar, previous);
        previous = collar;
      end
    end
    check_state("STARTs in consecutive cycles");
  endtask

  // ---------------------------------------------------------------
  // Run 14: poll across the resets
  // ---------------------------------------------------------------

  int          next_collar;

  // SEQ brought to 3, so that the next START meets the core's taken
  // sequence after its reset, which is 0
  task automatic mbist_sequence_to_three(input string what);
    do begin
      mbist_check_poll(next_collar, {what, ", check before the reset"});
      next_collar = (next_collar + 1) % MBIST_COLLARS;
    end while (mbist_sequence != 3);
  endtask

  // The check before the reset and the START after it both take SEQ to
  // 1. RX_ENABLE is 1 again after the reset, so the START is refused.
  task automatic mbist_fabric_reset_poll(input int delay, input logic [31:0] word);
    string what;
    int    cycles;

    what   = $sformatf("START 0x%08h %0d cycles after a fabric reset", word, delay);
    cycles = word[1] ? MBIST_CHECK_CYCLES : MBIST_TEST_CYCLES;
    fabric_reset_pulse(0);
    reg_write(REG_CTRL, 32'h0);
    mbist_check_poll(2, {what, ", check of collar 2 before the reset"});


    // START delay cycles after the release
    probe_mark();
    fabric_reset_pulse(0);
    if (delay > 0) begin
      repeat (delay) @(posedge ahb_hclk);
      #(0.1 * ahb_period);
    end
    void'(bus.queue(1, REG_MBIST_CTRL, word, 3'b010, 1, 2'b10, 0));
    bus.wait_done();
    mbist_counted();
    mbist_sequence_read(what);
    mbist_end_case(what, 3000.0, mbist_word(MBIST_REFUSED, 0), 32'h0, cycles, 0, 0, 1);
    irq_quiet = 0;
  endtask

  // START delay fabric cycles after the first edge after the release,
  // which may be dropped only within 1 us of the release
  task automatic mbist_core_reset_poll(input int delay);
    string what;
    int    collar;

    what   = $sformatf("START %0d cycles after a core reset", delay);
    mbist_sequence_to_three(what);
    collar = (next_collar + 4) % MBIST_COLLARS;
    core_reset_assert();
    core_cycles(20);
    core_reset_release();
    probe_mark();
    repeat (delay + 1) @(posedge ahb_hclk);
    #(0.1 * ahb_period);
    mbist_start(1, collar);
    mbist_end_case(what, MBIST_CHECK_CYCLES * core_period + 4000.0, check_result(collar), check_failure(collar),
                   MBIST_CHECK_CYCLES, (delay + 1) * ahb_period < 1000.0, 0, 1);
  endtask

  // The core is released lead fabric cycles before the fabric, or after
  // it for a negative lead. The START in the first cycle after the
  // fabric's release finds RX_ENABLE at 1, so it is refused or dropped.
  task automatic mbist_both_resets_poll(input int lead);
    realtime release_time;
    string   what;

    if (lead < 0)
      what = $sformatf("START after both resets, the core released %0d cycles after the fabric", -lead);
    else
      what = $sformatf("START after both resets, the core released %0d cycles before the fabric", lead);
    fabric_reset_pulse(0);
    reg_write(REG_CTRL, 32'h0);
    mbist_check_poll(next_collar, {what, ", check before the resets"});
    next_collar = (next_collar + 1) % MBIST_COLLARS;


    // both resets
    probe_mark();
    ahb_drive_point();
    #(0.4 * ahb_period);
    ahb_hresetn = 0;
    irq_quiet   = 1;
    fabric_defaults();
    core_reset_enter();
    repeat (3) ahb_drive_point();
    if (lead > 0) begin
      core_rst_n = 1;
      repeat (lead - 1) @(posedge ahb_hclk);
    end
    @(posedge ahb_hclk);
    #(0.1 * ahb_period);
    ahb_hresetn  = 1;
    release_time = $realtime;
    if (lead == 0)
      core_rst_n = 1;
    void'(bus.queue(1, REG_MBIST_CTRL, start_word(1, next_collar), 3'b010, 1, 2'b10, 0));
    bus.wait_done();
    mbist_counted();
    mbist_sequence_read(what);

    // no answer while the core is in reset
    if (lead < 0) begin
      mbist_hold_in_reset(release_time - lead * ahb_period - $realtime, what);
      core_reset_release();
    end
    config_time = $realtime;
    mbist_end_case(what, 4000.0, mbist_word(MBIST_REFUSED, 0), 32'h0, MBIST_CHECK_CYCLES, 1, lead < 0, 1);
    irq_quiet = 0;
  endtask

  // Poll during a core reset
  task automatic mbist_hold_in_reset(input realtime hold_ns, input string what);
    logic [31:0] status;
    logic [4:0]  flags;
    bit          ended;
    string       fault;

    mbist_poll(hold_ns, 0, 0, status, flags, ended, fault);
    if (fault != "")
      bench_fail($sformatf("%s: %s while the core is in reset", what, fault));
    if (ended)
      bench_fail($sformatf("%s: the poll ended on 0x%08h with SEQ %0d while the core is in reset",
                           what, status, mbist_sequence));
  endtask

  // START 20 cycles into a core reset, released hold_ns later
  task automatic mbist_start_in_core_reset(input realtime hold_ns);
    string what;
    int    collar;

    what   = $sformatf("START %0.0f ns before the release of a core reset", hold_ns);
    mbist_sequence_to_three(what);
    collar = (next_collar + 4) % MBIST_COLLARS;
    core_reset_assert();
    core_cycles(20);
    probe_mark();
    mbist_start(1, collar);
    mbist_hold_in_reset(hold_ns, what);
    core_reset_release();
    mbist_end_case(what, MBIST_CHECK_CYCLES * core_period + 4000.0, check_result(collar), check_failure(collar),
                   MBIST_CHECK_CYCLES, 1, 1, 1);
  endtask

  // START against a slow core clock
  localparam int SLOW_OFFSETS = 4;

  // The core clock stops low, takes the new period and starts again on
  // its own grid, with the fabric clock running throughout.
  task automatic core_period_change(input realtime period);
    core_drive_point();
    core_clock_run = 0;
    #(2.0 * core_period);
    core_period    = period;
    source.period  = period;
    sink.period    = period;
    core_clock_run = 1;
  endtask

  // A core reset clears the flags, and a fabric reset moves the status
  // crossing against the configuration crossing. The START written
  // offset cycles after the release is refused, as RX_ENABLE is 1
  // again, and further STARTs are written between reads of MBIST_STATUS
  // until TAKEN_SEQ leaves SEQ - 1. With a slow core clock the first
  // status word after the core took the START can have been formed
  // before its answer. That word must not end the START nor let a later
  // one in, so the first read past SEQ - 1 must hold TAKEN_SEQ equal to
  // SEQ and the refusal, never the cleared flags.
  task automatic mbist_slow_refusal(input int offset, input bit keep_sequence, input string what,
                                    input realtime settle_ns = 2000.0);
    logic [31:0] status;
    logic [31:0] refusal;
    longint      number;
    realtime     start;

    core_reset_assert();
    core_cycles(4);
    core_reset_release();
    #(settle_ns);
    fabric_reset_pulse(0);
    repeat (2 + offset) @(posedge ahb_hclk);
    #(0.1 * ahb_period);

    probe_mark();
    mbist_start_write(1, 0);
    refusal = mbist_word(MBIST_REFUSED, 0);
    start   = $realtime;
    forever begin
      void'(bus.queue(1, REG_MBIST_CTRL, start_word(1, 1), 3'b010, 1, 2'b10, 0));
      number = bus.queue(0, REG_MBIST_STATUS, '0, 3'b010, 1, 2'b10, 0);
      bus.wait_done();
      status = bus.results[number];
      if (status[9:8] != 2'(mbist_sequence + 3))
        break;
      if ($realtime - start > 3000.0)
        bench_fail($sformatf("%s: MBIST_STATUS 0x%08h 3 us after the START, SEQ %0d", what, status,
                             mbist_sequence));
    end
    if (status !== refusal)
      bench_fail($sformatf("%s: MBIST_STATUS 0x%08h after TAKEN_SEQ %0d, expected the refusal 0x%08h",
                           what, status, (mbist_sequence + 3) % 4, refusal));

    // A later START taken after the answer is refused as well. With
    // keep_sequence the core's sequence stays at 1 for the next fabric
    // reset instead.
    mbist_open  = 0;
    mbist_known = 0;
    mbist_sequence_read(what);
    if (mbist_sequence == 1 && !keep_sequence)
      mbist_start(1, 1);
    mbist_end_case({what, ", later START"}, 3000.0, mbist_word(MBIST_REFUSED, 0), 32'h0,
                   MBIST_CHECK_CYCLES, 0, 0, 0);
    irq_quiet = 0;
  endtask

  // The core clock runs at 3.5 fabric periods. The status word that
  // leaves one core edge after the configuration load then reaches the
  // fabric after the START's load is seen there, and a fabric reset
  // before the START puts the two crossings one core edge apart.
  task automatic mbist_slow_core();
    realtime rated;

    rated = core_period;
    core_period_change(3.5 * ahb_period);
    for (int offset = 0; offset < SLOW_OFFSETS; offset++)
      mbist_slow_refusal(offset, 0, $sformatf("refused START %0d cycles after a fabric reset, core clock at %0.1f ns",
                                              2 + offset, core_period));
    core_period_change(rated);
  endtask

  // The same steps at three fabric periods with the core's sequence left
  // at 1, and the fabric reset moved over a whole configuration transfer.
  // A request that the core caught before a fabric reset must not be
  // answered after its release, where the answer would stand for the
  // fresh word and the core would keep sequence 1 and lose the START.
  task automatic run_fabric_reset_slow_core();
    watchdog_cycles = source.edges + 100000;
    #1200.0;
    core_period_change(3.0 * ahb_period);
    for (int step = 0; step < 64; step++)
      mbist_slow_refusal(step % SLOW_OFFSETS, 1,
                         $sformatf("refused START %0d cycles after a fabric reset %0.0f ns late, core clock at %0.1f ns",
                                   2 + step % SLOW_OFFSETS, 2000.0 + 9.0 * step, core_period),
                         2000.0 + 9.0 * step);
    check_state("fabric resets at a slow core clock");
  endtask

  task automatic run_mbist_reset_poll();
    int fabric_delays [8];
    int core_delays   [14];

    watchdog_cycles = source.edges + 150000;
    fabric_delays   = '{1, 2, 3, 5, 8, 13, 21, 40};
    core_delays     = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 13, 20, 40, 70, 100};
    next_collar     = 3;
    #1200.0;

    // fabric reset alone
    mbist_fabric_reset_poll(0, MBIST_START);
    foreach (fabric_delays[i])
      mbist_fabric_reset_poll(fabric_delays[i], start_word(1, i + 4));

    // core reset alone
    reg_write(REG_CTRL, 32'h0);
    foreach (core_delays[i])
      mbist_core_reset_poll(core_delays[i]);

    // both resets
    mbist_both_resets_poll(0);
    mbist_both_resets_poll(10);
    mbist_both_resets_poll(-5);
    mbist_both_resets_poll(-50);

    // START during a core reset
    reg_write(REG_CTRL, 32'h0);
    mbist_start_in_core_reset(1000.0);
    mbist_start_in_core_reset(20.0);

    // slow core clock
    mbist_slow_core();
    check_state("poll across the resets");
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.692;
    if (!$value$plusargs("engines=%d", engines))
      engines = 4;
    source.period = core_period;
    sink.period   = core_period;
    bus.period    = ahb_period;
    run_turn      = 0;
    split_run_names(test_name);
    check_run_names();

    load_cases();
    power_up();

    fork
      begin
        #(1.0);
        while (source.edges < watchdog_cycles)
          #(1000.0 * core_period);
        bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      end
    join_none

    started = 1;
  end

  // ---------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------

  // +test names one run, or several separated by commas, which then run
  // in turn in one simulation, each from the state the one before leaves.
  function automatic void split_run_names(input string names);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        run_names.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  function automatic int run_position(input string name);
    foreach (run_names[i])
      if (run_names[i] == name)
        return i;
    return -1;
  endfunction

  task automatic await_turn(input string name, output bit selected);
    int position;
    wait (started);
    position = run_position(name);
    selected = (position >= 0);
    if (selected)
      wait (run_turn == position);
  endtask

  // One process for each run, because Verilator inlines every task into
  // its caller and a single process grows too large to compile quickly.
  task automatic finish_run();
    run_turn++;
    if (run_turn < run_names.size())
      return;
    $display("FIGURE cycles %0d", source.edges);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void check_run_names();
    foreach (run_names[i]) begin
      if (!(run_names[i] inside {"workload", "early_stop", "crc_fail", "framing", "backpressure", "registers",
                                 "core_reset", "fabric_reset", "back_to_back", "limit_change", "test_mode",
                                 "mbist", "mbist_starts", "mbist_reset_poll", "fabric_reset_slow_core"}))
        bench_fail($sformatf("unknown test %s", run_names[i]));
      if (run_position(run_names[i]) != i)
        bench_fail($sformatf("test %s named twice", run_names[i]));
    end
  endfunction

  initial begin
    bit selected;
    await_turn("workload", selected);
    if (selected) begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("early_stop", selected);
    if (selected) begin
      run_early_stop();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("crc_fail", selected);
    if (selected) begin
      run_crc_fail();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("framing", selected);
    if (selected) begin
      run_framing();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("backpressure", selected);
    if (selected) begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("registers", selected);
    if (selected) begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("core_reset", selected);
    if (selected) begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("fabric_reset", selected);
    if (selected) begin
      run_fabric_reset();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("back_to_back", selected);
    if (selected) begin
      run_back_to_back();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("limit_change", selected);
    if (selected) begin
      run_limit_change();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("test_mode", selected);
    if (selected) begin
      run_test_mode();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("mbist", selected);
    if (selected) begin
      run_mbist();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("mbist_starts", selected);
    if (selected) begin
      run_mbist_starts();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("mbist_reset_poll", selected);
    if (selected) begin
      run_mbist_reset_poll();
      finish_run();
    end
  end

  initial begin
    bit selected;
    await_turn("fabric_reset_slow_core", selected);
    if (selected) begin
      run_fabric_reset_slow_core();
      finish_run();
    end
  end

endmodule
