// ---------------------------------------------------------------
// reg_interface_tb.sv : unit testbench of the register interface
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module reg_interface_tb;

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------

  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CTRL           = 12'h004;
  localparam logic [11:0] SCALE          = 12'h008;
  localparam logic [11:0] ITER_LIMIT     = 12'h00C;
  localparam logic [11:0] EARLY_STOP     = 12'h010;
  localparam logic [11:0] STATUS         = 12'h014;
  localparam logic [11:0] INT_STATUS     = 12'h018;
  localparam logic [11:0] INT_ENABLE     = 12'h01C;
  localparam logic [11:0] CODEWORDS      = 12'h020;
  localparam logic [11:0] CRC_FAILS      = 12'h024;
  localparam logic [11:0] FRAMING_ERRORS = 12'h028;

  localparam logic [31:0] ID_VALUE       = 32'h5343_5050;
  localparam real         CONFIG_LIMIT   = 300.0;

  // ---------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------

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
  logic        core_clk;
  logic        core_rst_n;
  logic        scan_en;
  logic        cfg_rx_enable;
  logic [7:0]  cfg_scale;
  logic [3:0]  cfg_iter_limit;
  logic        cfg_early_stop;
  logic        cfg_taken;
  logic        ev_decoded;
  logic        ev_crc_fail;
  logic        ev_framing;
  logic        st_decoding;
  logic [1:0]  st_buffers_busy;
  logic [3:0]  st_last_iterations;
  logic        st_last_crc;

  reg_interface dut (
    .ahb_hclk           (ahb_hclk),
    .ahb_hresetn        (ahb_hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .cfg_rx_enable      (cfg_rx_enable),
    .cfg_scale          (cfg_scale),
    .cfg_iter_limit     (cfg_iter_limit),
    .cfg_early_stop     (cfg_early_stop),
    .cfg_taken          (cfg_taken),
    .ev_decoded         (ev_decoded),
    .ev_crc_fail        (ev_crc_fail),
    .ev_framing         (ev_framing),
    .st_decoding        (st_decoding),
    .st_buffers_busy    (st_buffers_busy),
    .st_last_iterations (st_last_iterations),
    .st_last_crc        (st_last_crc)
  );

  logic raw_rst_n;
  logic scan_mode;
  logic synced_rst_n;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (raw_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (synced_rst_n)
  );

  // ---------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------

  int checks_passed;
  int checks_failed;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $error("%0.1f ns: %s", $realtime, what);
    end
  endtask

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  real fabric_period;
  real core_period;
  real core_phase;

  task automatic start_clocks();
    int value;
    int seed;
    fabric_period = 20.0;
    core_period   = 7.692;
    core_phase    = 0.0;
    seed          = 1;
    if ($value$plusargs("fabric_period_ps=%d", value)) begin
      fabric_period = value / 1000.0;
    end
    if ($value$plusargs("core_period_ps=%d", value)) begin
      core_period = value / 1000.0;
    end
    if ($value$plusargs("phase_ps=%d", value)) begin
      core_phase = value / 1000.0;
    end
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    void'($urandom(seed));
    $display("clocks: fabric %0.3f ns, core %0.3f ns, core phase %0.3f ns, seed %0d",
             fabric_period, core_period, core_phase, seed);
    ahb_hclk = 1'b0;
    core_clk = 1'b0;
    fork
      forever begin
        #(fabric_period / 2.0);
        ahb_hclk = ~ahb_hclk;
      end
      begin
        #(core_phase);
        forever begin
          #(core_period / 2.0);
          core_clk = ~core_clk;
        end
      end
    join_none
  endtask

  // Watchdog
  initial begin
    #400us;
    $error("watchdog: the bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------
  // Bus driver
  // ---------------------------------------------------------------

  bit          transfer_write   [16];
  logic [11:0] transfer_address [16];
  logic [31:0] transfer_data    [16];
  logic [2:0]  transfer_size    [16];
  logic [31:0] transfer_read    [16];
  real         write_done_time;

  task automatic fabric_edge();
    @(posedge ahb_hclk);
    #1;
  endtask

  // Idle cycles carry random address and data, which must change nothing
  task automatic bus_idle();
    ahb_hsel   = 1'($urandom_range(0, 1));
    ahb_htrans = 2'($urandom_range(0, 1));
    ahb_haddr  = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize  = 3'($urandom);
    ahb_hready = 1'b1;
  endtask

  task automatic set_transfer(input int index, input bit write, input logic [11:0] address, input logic [31:0] data);
    transfer_write[index]   = write;
    transfer_address[index] = address;
    transfer_data[index]    = data;
    transfer_size[index]    = 3'b010;
  endtask

  // Back-to-back transfers, each data phase overlapping the next address phase
  // A caller that is not just past a fabric edge leaves aligned at 0, so that the first address phase starts on one.
  task automatic run_transfers(input int count, input bit aligned);
    if (!aligned) begin
      fabric_edge();
    end
    for (int i = 0; i <= count; i++) begin
      if (i < count) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = transfer_write[i];
        ahb_haddr  = transfer_address[i];
        ahb_hsize  = transfer_size[i];
        ahb_hready = 1'b1;
      end else begin
        bus_idle();
      end
      if (i > 0 && transfer_write[i - 1]) begin
        ahb_hwdata = transfer_data[i - 1];
      end else begin
        ahb_hwdata = $urandom;
      end
      @(negedge ahb_hclk);
      if (i > 0) begin
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "hreadyout or hresp not OKAY");
        if (!transfer_write[i - 1]) begin
          transfer_read[i - 1] = ahb_hrdata;
        end
      end
      fabric_edge();
      if (i > 0 && transfer_write[i - 1]) begin
        write_done_time = $realtime - 1.0;
      end
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    set_transfer(0, 1'b1, address, data);
    run_transfers(1, 1'b0);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    set_transfer(0, 1'b0, address, 32'd0);
    run_transfers(1, 1'b0);
    data = transfer_read[0];
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    check(data === expected, $sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // ---------------------------------------------------------------
  // Fabric register model
  // ---------------------------------------------------------------

  logic        model_rx_enable;
  logic [7:0]  model_scale;
  logic [3:0]  model_iter_limit;
  logic        model_early_stop;
  logic [2:0]  model_int_enable;
  logic [31:0] model_codewords;
  logic [31:0] model_crc_fails;
  logic [31:0] model_framing_errors;

  task automatic model_defaults();
    model_rx_enable  = 1'b1;
    model_scale      = 8'h10;
    model_iter_limit = 4'hA;
    model_early_stop = 1'b0;
    model_int_enable = 3'b000;
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      CTRL:       model_rx_enable  = data[0];
      SCALE:      model_scale      = data[7:0];
      ITER_LIMIT: model_iter_limit = data[3:0];
      EARLY_STOP: model_early_stop = data[0];
      INT_ENABLE: model_int_enable = data[2:0];
      default:    ;
    endcase
  endtask

  function automatic logic [31:0] model_status();
    return {19'd0, st_last_crc, st_last_iterations, 3'd0, st_buffers_busy, st_decoding, 1'b1, 1'b1};
  endfunction

  // Every register once the core is running and the status word has settled
  task automatic expect_all_registers(input string what);
    expect_reg(ID,             ID_VALUE,                   what);
    expect_reg(CTRL,           {31'd0, model_rx_enable},   what);
    expect_reg(SCALE,          {24'd0, model_scale},       what);
    expect_reg(ITER_LIMIT,     {28'd0, model_iter_limit},  what);
    expect_reg(EARLY_STOP,     {31'd0, model_early_stop},  what);
    expect_reg(STATUS,         model_status(),             what);
    expect_reg(INT_ENABLE,     {29'd0, model_int_enable},  what);
    expect_reg(CODEWORDS,      model_codewords,            what);
    expect_reg(CRC_FAILS,      model_crc_fails,            what);
    expect_reg(FRAMING_ERRORS, model_framing_errors,       what);
  endtask

  // Wait until the core holds the model's settings, at most CONFIG_LIMIT after the reference time
  task automatic expect_core_config(input real since, input string what);
    bit matched;
    matched = 1'b0;
    while (!matched && $realtime - since <= CONFIG_LIMIT) begin
      @(negedge core_clk);
      matched = cfg_rx_enable === model_rx_enable && cfg_scale === model_scale
             && cfg_iter_limit === model_iter_limit && cfg_early_stop === model_early_stop;
    end
    check(matched, $sformatf("%s: configuration not in the core %0.0f ns after 0x%02h", what, CONFIG_LIMIT, model_scale));
    if (matched) begin
      $display("%s: configuration in the core after %0.1f ns", what, $realtime - since);
    end
  endtask

  task automatic write_config(input logic [11:0] address, input logic [31:0] data, input string what);
    write_reg(address, data);
    model_write(address, data);
    expect_core_config(write_done_time, what);
  endtask

  // ---------------------------------------------------------------
  // Core stimulus
  // ---------------------------------------------------------------

  task automatic core_edge();
    @(posedge core_clk);
    #0.5;
  endtask

  // One-cycle pulses at random spacing, the three kinds interleaved
  task automatic send_events(input int decoded, input int crc_fails, input int framing);
    int left_decoded;
    int left_crc;
    int left_framing;
    left_decoded = decoded;
    left_crc     = crc_fails;
    left_framing = framing;
    while (left_decoded + left_crc + left_framing > 0) begin
      core_edge();
      ev_decoded  = left_decoded > 0 && $urandom_range(0, 2) != 0;
      ev_crc_fail = left_crc > 0 && $urandom_range(0, 2) != 0;
      ev_framing  = left_framing > 0 && $urandom_range(0, 2) != 0;
      left_decoded -= int'(ev_decoded);
      left_crc     -= int'(ev_crc_fail);
      left_framing -= int'(ev_framing);
    end
    core_edge();
    ev_decoded  = 1'b0;
    ev_crc_fail = 1'b0;
    ev_framing  = 1'b0;
    model_codewords      += decoded;
    model_crc_fails      += crc_fails;
    model_framing_errors += framing;
  endtask

  task automatic random_status();
    st_decoding        = 1'($urandom);
    st_buffers_busy    = 2'($urandom);
    st_last_iterations = 4'($urandom);
    st_last_crc        = 1'($urandom);
  endtask

  // Asserted at any point of the cycle, released after a core edge as the synchronizer does
  task automatic core_reset_assert();
    #($urandom_range(0, 7000) / 1000.0);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    core_edge();
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_assert();
    #($urandom_range(0, 19000) / 1000.0);
    ahb_hresetn = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------

  bit irq_must_be_low;
  bit outputs_known;

  always @(posedge ahb_hclk) begin
    if (irq_must_be_low) begin
      check(ahb_irq === 1'b0, "interrupt raised by a reset");
    end
    if (outputs_known) begin
      check(!$isunknown({ahb_hrdata, ahb_hreadyout, ahb_hresp, ahb_irq}), "unknown fabric output");
    end
  end

  always @(posedge core_clk) begin
    if (outputs_known) begin
      check(!$isunknown({cfg_rx_enable, cfg_scale, cfg_iter_limit, cfg_early_stop, cfg_taken}), "unknown core output");
    end
  end

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------

  // Core leaves reset while the fabric is still in reset
  // The resets fall at 1 ns, because a two-state simulator sees no edge on a reset that starts low.
  task automatic test_power_up();
    int cycles;
    ahb_hresetn = 1'b1;
    core_rst_n  = 1'b1;
    #1;
    ahb_hresetn = 1'b0;
    core_rst_n  = 1'b0;
    scan_en     = 1'b0;
    ev_decoded  = 1'b0;
    ev_crc_fail = 1'b0;
    ev_framing  = 1'b0;
    ahb_hwdata  = '0;
    bus_idle();
    random_status();
    model_defaults();
    model_codewords      = '0;
    model_crc_fails      = '0;
    model_framing_errors = '0;
    repeat (4) begin
      fabric_edge();
    end
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ahb_irq === 1'b0, "bus outputs in reset");
    check(cfg_taken === 1'b0, "cfg_taken high in reset");

    core_reset_release();
    cycles = 0;
    while (cfg_taken !== 1'b1 && cycles < 10) begin
      core_edge();
      cycles++;
    end
    check(cfg_taken === 1'b1, "cfg_taken did not rise while the fabric is in reset");
    check(cfg_rx_enable === 1'b1 && cfg_scale === 8'h10 && cfg_iter_limit === 4'hA && cfg_early_stop === 1'b0,
          "core does not start with the defaults");
    $display("power up: cfg_taken after %0d core cycles with the fabric in reset", cycles);
  endtask

  // Write in the first cycle after the fabric reset ends, read in the second
  task automatic test_first_cycles_write_read();
    @(posedge ahb_hclk);
    #1;
    ahb_hresetn = 1'b1;
    set_transfer(0, 1'b1, SCALE, 32'h0000_005A);
    set_transfer(1, 1'b0, SCALE, 32'd0);
    run_transfers(2, 1'b1);
    check(transfer_read[1] === 32'h0000_005A, $sformatf("first-cycle write then read gave 0x%08h", transfer_read[1]));
    model_write(SCALE, 32'h0000_005A);
    expect_core_config(write_done_time, "first-cycle write");
    outputs_known = 1'b1;
  endtask

  task automatic test_registers();
    logic [31:0] patterns [4];
    logic [11:0] settings [5];
    logic [11:0] read_only [5];
    logic [11:0] unmapped [4];
    logic [31:0] data;

    repeat (20) begin
      fabric_edge();
    end
    expect_all_registers("after power up");
    expect_reg(INT_STATUS, 32'd0, "after power up");

    // Settings with several patterns
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = $urandom;
    patterns[3] = $urandom;
    settings[0] = CTRL;
    settings[1] = SCALE;
    settings[2] = ITER_LIMIT;
    settings[3] = EARLY_STOP;
    settings[4] = INT_ENABLE;
    foreach (settings[r]) begin
      foreach (patterns[p]) begin
        if (settings[r] == INT_ENABLE) begin
          write_reg(settings[r], patterns[p]);
          model_write(settings[r], patterns[p]);
        end else begin
          write_config(settings[r], patterns[p], $sformatf("write 0x%03h", settings[r]));
        end
        expect_all_registers($sformatf("after writing 0x%08h to 0x%03h", patterns[p], settings[r]));
      end
    end

    // Read-only and unmapped words ignore writes
    read_only[0] = ID;
    read_only[1] = STATUS;
    read_only[2] = CODEWORDS;
    read_only[3] = CRC_FAILS;
    read_only[4] = FRAMING_ERRORS;
    unmapped[0]  = 12'h02C;
    unmapped[1]  = 12'h040;
    unmapped[2]  = 12'h404;
    unmapped[3]  = 12'hFFC;
    foreach (read_only[r]) begin
      write_reg(read_only[r], $urandom);
    end
    foreach (unmapped[r]) begin
      write_reg(unmapped[r], $urandom);
      expect_reg(unmapped[r], 32'd0, "unmapped word");
    end
    repeat (20) begin
      fabric_edge();
    end
    expect_all_registers("after writes to read-only and unmapped words");

    // Pipelined writes and reads, including a read right behind a write of the same word
    set_transfer(0, 1'b1, SCALE,      32'h0000_00C3);
    set_transfer(1, 1'b0, SCALE,      32'd0);
    set_transfer(2, 1'b1, ITER_LIMIT, 32'h0000_0005);
    set_transfer(3, 1'b1, CTRL,       32'h0000_0000);
    set_transfer(4, 1'b0, ITER_LIMIT, 32'd0);
    set_transfer(5, 1'b0, CTRL,       32'd0);
    set_transfer(6, 1'b0, ID,         32'd0);
    run_transfers(7, 1'b0);
    check(transfer_read[1] === 32'h0000_00C3, "pipelined read of SCALE");
    check(transfer_read[4] === 32'h0000_0005, "pipelined read of ITER_LIMIT");
    check(transfer_read[5] === 32'h0000_0000, "pipelined read of CTRL");
    check(transfer_read[6] === ID_VALUE, "pipelined read of ID");
    model_write(SCALE, 32'h0000_00C3);
    model_write(ITER_LIMIT, 32'h0000_0005);
    model_write(CTRL, 32'h0000_0000);
    expect_core_config(write_done_time, "pipelined writes");

    // Byte and halfword transfers act on the whole word
    set_transfer(0, 1'b1, SCALE + 12'h001, 32'h0000_0077);
    transfer_size[0] = 3'b000;
    run_transfers(1, 1'b0);
    model_write(SCALE, 32'h0000_0077);
    set_transfer(0, 1'b1, EARLY_STOP + 12'h002, 32'h0000_0001);
    transfer_size[0] = 3'b001;
    run_transfers(1, 1'b0);
    model_write(EARLY_STOP, 32'h0000_0001);
    expect_core_config(write_done_time, "byte and halfword writes");

    // Transfers that must not be taken: IDLE, BUSY, not selected, hready low
    fabric_edge();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    ahb_haddr  = SCALE;
    fabric_edge();
    ahb_hwdata = 32'h0000_0011;
    ahb_htrans = 2'b01;
    fabric_edge();
    ahb_hwdata = 32'h0000_0022;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b10;
    fabric_edge();
    ahb_hwdata = 32'h0000_0033;
    ahb_hsel   = 1'b1;
    ahb_hready = 1'b0;
    fabric_edge();
    ahb_hwdata = 32'h0000_0044;
    bus_idle();
    fabric_edge();
    expect_reg(SCALE, {24'd0, model_scale}, "transfers that must be ignored");

    data = '0;
    read_reg(ID, data);
    check(data === ID_VALUE, "ID");
  endtask

  task automatic test_status_fields();
    repeat (3) begin
      random_status();
      #400;
      fabric_edge();
      expect_reg(STATUS, model_status(), "status fields");
    end
  endtask

  task automatic test_events();
    write_reg(INT_ENABLE, 32'h0000_0007);
    model_write(INT_ENABLE, 32'h0000_0007);
    write_reg(INT_STATUS, 32'h0000_0007);
    expect_reg(INT_STATUS, 32'd0, "interrupts clear before events");
    check(ahb_irq === 1'b0, "irq low before events");

    // Each kind alone raises its own bit
    send_events(3, 0, 0);
    #400;
    fabric_edge();
    expect_reg(INT_STATUS, 32'h0000_0001, "codeword events");
    expect_reg(CODEWORDS, model_codewords, "codeword count");
    check(ahb_irq === 1'b1, "irq for a codeword event");
    write_reg(INT_STATUS, 32'h0000_0001);
    expect_reg(INT_STATUS, 32'd0, "W1C of DECODED");
    check(ahb_irq === 1'b0, "irq after W1C");

    send_events(0, 1, 0);
    #400;
    fabric_edge();
    expect_reg(INT_STATUS, 32'h0000_0002, "CRC failure event");
    send_events(0, 0, 5);
    #400;
    fabric_edge();
    expect_reg(INT_STATUS, 32'h0000_0006, "framing events");

    // W1C clears only the bits written with one
    write_reg(INT_STATUS, 32'hFFFF_FFFC);
    expect_reg(INT_STATUS, 32'h0000_0002, "W1C of FRAMING only");
    write_reg(INT_STATUS, 32'h0000_0000);
    expect_reg(INT_STATUS, 32'h0000_0002, "W1C with zero");

    // Enable masks the interrupt line, not the status
    write_reg(INT_ENABLE, 32'h0000_0005);
    model_write(INT_ENABLE, 32'h0000_0005);
    fabric_edge();
    check(ahb_irq === 1'b0, "irq with CRC_FAIL masked");
    write_reg(INT_ENABLE, 32'h0000_0002);
    model_write(INT_ENABLE, 32'h0000_0002);
    fabric_edge();
    check(ahb_irq === 1'b1, "irq with CRC_FAIL enabled");
    write_reg(INT_STATUS, 32'h0000_0002);
    fabric_edge();
    check(ahb_irq === 1'b0, "irq after clearing CRC_FAIL");

    // All kinds together, back to back
    send_events(7, 4, 9);
    #400;
    fabric_edge();
    expect_reg(INT_STATUS, 32'h0000_0007, "mixed events");
    expect_all_registers("after events");
    write_reg(INT_STATUS, 32'h0000_0007);
    expect_reg(INT_STATUS, 32'd0, "W1C of all bits");
    write_reg(INT_ENABLE, 32'h0000_0007);
    model_write(INT_ENABLE, 32'h0000_0007);
  endtask

  // Core reset alone, in mid-traffic on the bus
  // With write_in_reset set, SCALE is written during the reset. The core may then start with the word that was
  // in flight before the write, and must hold the new value within CONFIG_LIMIT of the release.
  task automatic test_core_reset(input int events, input logic [7:0] programmed_scale, input bit write_in_reset);
    logic [31:0] status;
    logic [7:0]  old_scale;
    real         release_time;
    bit          taken_seen;

    write_config(CTRL,       32'h0000_0000,                 "core reset set-up");
    write_config(SCALE,      {24'd0, programmed_scale},     "core reset set-up");
    write_config(ITER_LIMIT, 32'h0000_0003,                 "core reset set-up");
    write_config(EARLY_STOP, 32'h0000_0001,                 "core reset set-up");
    send_events(events, events, events);
    #400;
    fabric_edge();
    expect_reg(INT_STATUS, 32'h0000_0007, "events before core reset");
    write_reg(INT_STATUS, 32'h0000_0007);
    expect_reg(INT_STATUS, 32'd0, "clear before core reset");

    irq_must_be_low = 1'b1;
    old_scale = programmed_scale;
    core_reset_assert();
    #1;
    check(cfg_taken === 1'b0, "cfg_taken in core reset");
    check(cfg_rx_enable === 1'b1 && cfg_scale === 8'h10 && cfg_iter_limit === 4'hA && cfg_early_stop === 1'b0,
          "core outputs in core reset are not the defaults");
    expect_reg(SCALE, {24'd0, programmed_scale}, "fabric accessible in core reset");
    if (write_in_reset) begin
      write_reg(SCALE, {24'd0, ~programmed_scale});
      model_write(SCALE, {24'd0, ~programmed_scale});
    end
    #200;
    read_reg(STATUS, status);
    check(status[0] === 1'b0, "CORE_ALIVE high in core reset");
    check(cfg_taken === 1'b0, "cfg_taken high in core reset");

    core_reset_release();
    model_codewords      = '0;
    model_crc_fails      = '0;
    model_framing_errors = '0;
    release_time = $realtime;
    taken_seen   = 1'b0;
    while (!taken_seen && $realtime - release_time <= CONFIG_LIMIT) begin
      @(negedge core_clk);
      taken_seen = cfg_taken === 1'b1;
    end
    check(taken_seen, "cfg_taken did not rise after core reset");
    $display("core reset with %0d events: cfg_taken %0.1f ns after release, cfg_scale 0x%02h", events,
             $realtime - release_time, cfg_scale);
    if (write_in_reset) begin
      check(cfg_scale === model_scale, "core reset: a write made in the core reset missed the first taken word");
      check(cfg_rx_enable === model_rx_enable && cfg_iter_limit === model_iter_limit
            && cfg_early_stop === model_early_stop, "core reset: settings other than SCALE lost");
      expect_core_config(release_time, "write in core reset");
    end else begin
      check(cfg_scale === programmed_scale && cfg_rx_enable === model_rx_enable && cfg_iter_limit === model_iter_limit
            && cfg_early_stop === model_early_stop,
            $sformatf("core reset: cfg_scale 0x%02h when cfg_taken rose, expected 0x%02h", cfg_scale, programmed_scale));
    end

    #600;
    fabric_edge();
    expect_reg(INT_STATUS, 32'd0, "no interrupt after core reset");
    expect_all_registers("after core reset");
    irq_must_be_low = 1'b0;

    send_events(1, 0, 0);
    #400;
    fabric_edge();
    expect_reg(INT_STATUS, 32'h0000_0001, "event after core reset");
    expect_reg(CODEWORDS, 32'd1, "count after core reset");
    write_reg(INT_STATUS, 32'h0000_0001);
  endtask

  // Fabric reset alone, with the core's status changing during the reset
  // With events_in_reset set, counter events also arrive during the reset. Whether they set their interrupt bits
  // depends on whether the status word in flight at the reset predates them, so only other bits are checked.
  task automatic test_fabric_reset(input int events, input bit events_in_reset);
    logic        old_rx_enable;
    logic [7:0]  old_scale;
    logic [3:0]  old_iter_limit;
    logic        old_early_stop;
    real         release_time;
    bit          defaults_seen;
    bit          mixed_seen;
    logic [31:0] status;
    logic [31:0] interrupts;

    write_config(CTRL,       32'h0000_0000, "fabric reset set-up");
    write_config(SCALE,      32'h0000_0045, "fabric reset set-up");
    write_config(ITER_LIMIT, 32'h0000_0007, "fabric reset set-up");
    write_config(EARLY_STOP, 32'h0000_0001, "fabric reset set-up");
    old_rx_enable  = cfg_rx_enable;
    old_scale      = cfg_scale;
    old_iter_limit = cfg_iter_limit;
    old_early_stop = cfg_early_stop;
    send_events(events, events, events);
    #400;
    fabric_edge();
    write_reg(INT_STATUS, 32'h0000_0007);
    expect_reg(INT_STATUS, 32'd0, "clear before fabric reset");

    irq_must_be_low = !events_in_reset;
    outputs_known   = 1'b0;
    fabric_reset_assert();
    model_defaults();
    fork
      if (events_in_reset) begin
        send_events(events, events, 0);
      end
      repeat (8) begin
        @(posedge core_clk);
        #1;
        random_status();
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "bus outputs in fabric reset");
        check(cfg_taken === 1'b1 && cfg_scale === old_scale && cfg_rx_enable === old_rx_enable
              && cfg_iter_limit === old_iter_limit && cfg_early_stop === old_early_stop,
              "core lost its settings in fabric reset");
      end
    join
    repeat (3) begin
      fabric_edge();
    end

    // Read in the first cycle after release, write and read back in the next two
    ahb_hresetn = 1'b1;
    release_time = $realtime;
    set_transfer(0, 1'b0, ID,         32'd0);
    set_transfer(1, 1'b1, INT_ENABLE, 32'h0000_0007);
    set_transfer(2, 1'b0, INT_ENABLE, 32'd0);
    fork
      run_transfers(3, 1'b1);
      begin
        defaults_seen = 1'b0;
        mixed_seen    = 1'b0;
        while (!defaults_seen && $realtime - release_time <= CONFIG_LIMIT) begin
          @(negedge core_clk);
          defaults_seen = cfg_rx_enable === 1'b1 && cfg_scale === 8'h10 && cfg_iter_limit === 4'hA
                       && cfg_early_stop === 1'b0;
          if (!defaults_seen && !(cfg_scale === old_scale && cfg_rx_enable === old_rx_enable
                                  && cfg_iter_limit === old_iter_limit && cfg_early_stop === old_early_stop)) begin
            mixed_seen = 1'b1;
          end
          check(cfg_taken === 1'b1, "cfg_taken fell in fabric reset");
        end
      end
    join
    outputs_known = 1'b1;
    model_write(INT_ENABLE, 32'h0000_0007);
    check(transfer_read[0] === ID_VALUE, "first-cycle read after fabric reset");
    check(transfer_read[2] === 32'h0000_0007, "second-cycle write after fabric reset");
    check(defaults_seen, "defaults did not reach the core after fabric reset");
    check(!mixed_seen, "core held neither its settings nor the defaults");
    $display("fabric reset with %0d events: defaults in the core %0.1f ns after release", events,
             $realtime - release_time);

    #1000;
    fabric_edge();
    read_reg(INT_STATUS, interrupts);
    if (events_in_reset) begin
      check((interrupts & 32'hFFFF_FFFC) === 32'd0, "interrupt of a kind that had no event in fabric reset");
    end else begin
      check(interrupts === 32'd0, "interrupt after fabric reset");
    end
    write_reg(INT_STATUS, 32'h0000_0007);
    expect_all_registers("after fabric reset");
    read_reg(STATUS, status);
    check(status[1:0] === 2'b11, "CORE_ALIVE and CONFIG_TAKEN after fabric reset");
    irq_must_be_low = 1'b0;

    send_events(0, 0, 1);
    #400;
    fabric_edge();
    expect_reg(INT_STATUS, 32'h0000_0004, "event after fabric reset");
    check(ahb_irq === 1'b1, "irq for an event after fabric reset");
    write_reg(INT_STATUS, 32'h0000_0004);
    check(ahb_irq === 1'b0, "irq after clearing");
  endtask

  // Resets of either side at random points of the handshake
  // The core may only ever hold the settings written before a fabric reset or the defaults, and after a core
  // reset it must take the programmed settings as its first word.
  task automatic test_reset_storm(input int rounds);
    logic [7:0] programmed;
    bit         other_seen;
    bit         taken_seen;
    bit         defaults_seen;
    real        release_time;

    for (int round = 0; round < rounds; round++) begin
      programmed = 8'($urandom_range(32, 255));
      write_config(SCALE, {24'd0, programmed}, "storm set-up");

      // Fabric reset
      outputs_known = 1'b0;
      #($urandom_range(0, 150));
      fabric_reset_assert();
      model_defaults();
      other_seen = 1'b0;
      repeat ($urandom_range(8, 20)) begin
        @(negedge core_clk);
        if (cfg_scale !== programmed || cfg_taken !== 1'b1) begin
          other_seen = 1'b1;
        end
      end
      check(!other_seen, $sformatf("storm round %0d: core settings changed in fabric reset", round));
      fabric_edge();
      ahb_hresetn   = 1'b1;
      release_time  = $realtime;
      defaults_seen = 1'b0;
      other_seen    = 1'b0;
      while (!defaults_seen && $realtime - release_time <= CONFIG_LIMIT) begin
        @(negedge core_clk);
        defaults_seen = cfg_scale === 8'h10;
        if (!defaults_seen && cfg_scale !== programmed) begin
          other_seen = 1'b1;
        end
      end
      check(defaults_seen && !other_seen, $sformatf("storm round %0d: defaults not taken cleanly", round));
      outputs_known = 1'b1;

      // Core reset
      write_config(SCALE, {24'd0, programmed}, "storm set-up");
      #($urandom_range(0, 150));
      core_reset_assert();
      repeat ($urandom_range(2, 10)) begin
        @(posedge core_clk);
      end
      core_reset_release();
      release_time = $realtime;
      taken_seen   = 1'b0;
      while (!taken_seen && $realtime - release_time <= CONFIG_LIMIT) begin
        @(negedge core_clk);
        taken_seen = cfg_taken === 1'b1;
      end
      check(taken_seen && cfg_scale === programmed,
            $sformatf("storm round %0d: core took 0x%02h after its reset, expected 0x%02h", round, cfg_scale, programmed));
      model_codewords      = '0;
      model_crc_fails      = '0;
      model_framing_errors = '0;
    end
    #1000;
    fabric_edge();
    model_write(INT_ENABLE, 32'd0);
    expect_all_registers("after the reset storm");
    expect_reg(INT_STATUS, 32'd0, "no interrupt from the reset storm");
  endtask

  // Reset synchronizer: assertion at once, release on the second edge, bypass in test mode
  task automatic test_reset_sync();
    int edges;
    scan_mode = 1'b0;
    raw_rst_n = 1'b1;
    repeat (3) begin
      core_edge();
    end
    check(synced_rst_n === 1'b1, "reset_sync output low while its input is high");
    #($urandom_range(100, 3000) / 1000.0);
    raw_rst_n = 1'b0;
    #0.1;
    check(synced_rst_n === 1'b0, "reset_sync did not assert at once");
    repeat (2) begin
      core_edge();
    end
    #($urandom_range(100, 3000) / 1000.0);
    raw_rst_n = 1'b1;
    edges = 0;
    while (synced_rst_n !== 1'b1 && edges < 5) begin
      @(posedge core_clk);
      #0.1;
      edges++;
    end
    check(edges == 2, $sformatf("reset_sync released after %0d edges", edges));

    scan_mode = 1'b1;
    #0.1;
    raw_rst_n = 1'b0;
    #0.1;
    check(synced_rst_n === 1'b0, "reset_sync bypass did not assert");
    core_edge();
    raw_rst_n = 1'b1;
    #0.1;
    check(synced_rst_n === 1'b1, "reset_sync bypass did not release at once");
    scan_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  initial begin
    checks_passed   = 0;
    checks_failed   = 0;
    irq_must_be_low = 1'b0;
    outputs_known   = 1'b0;
    start_clocks();
    raw_rst_n = 1'b1;
    scan_mode = 1'b0;

    test_power_up();
    test_first_cycles_write_read();
    test_registers();
    test_status_fields();
    test_events();
    test_core_reset(1, 8'h37, 1'b0);
    test_core_reset(2, 8'h38, 1'b0);
    test_core_reset(3, 8'h39, 1'b1);
    test_fabric_reset(3, 1'b0);
    test_fabric_reset(4, 1'b0);
    test_fabric_reset(1, 1'b1);
    test_reset_storm(40);
    test_reset_sync();

    $display("reg_interface_tb: %0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
