// ---------------------------------------------------------------
// chain_tb.sv : scan chain integrity simulation of the netlist
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module chain_tb;

  localparam real PERIOD = 40.0;

  // ---------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------

  logic        clock;
  logic        core_rst_n;
  logic        ahb_hresetn;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        slot_ready;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_last;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  scppm_dec dut (
    .core_clk      (clock),
    .core_rst_n    (core_rst_n),
    .slot_valid    (1'b0),
    .slot_ready    (slot_ready),
    .slot_data     (96'd0),
    .slot_last     (1'b0),
    .dec_valid     (dec_valid),
    .dec_ready     (1'b0),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .ahb_hclk      (clock),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths and a probe on every stage, written beside the
  // netlist by scripts/make_chain_tb.py from the stitching's chain order
  `include "chain_map.svh"

  // ---------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------

  // Both clock ports take the one tester clock, as in shift mode.
  initial begin
    clock = 1'b0;
    forever begin
      #(PERIOD / 2) clock = ~clock;
    end
  end

  // ---------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------

  int walk_errors  [CHAIN_COUNT];
  int walk_first   [CHAIN_COUNT];
  int walk_suspect [CHAIN_COUNT];
  int port_errors  [CHAIN_COUNT];
  int order_errors [CHAIN_COUNT];
  int order_first  [CHAIN_COUNT];
  int unknown_bits;

  function automatic logic walk_bit(int chain, int cycle);
    return logic'(((cycle + chain) >> 1) & 1);
  endfunction

  function automatic logic number_bit(int chain, int position, int bit_index);
    if (position < 0 || position >= CHAIN_LENGTH[chain]) begin
      return 1'b0;
    end
    return logic'((position >> bit_index) & 1);
  endfunction

  // ---------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------

  // Every task starts and ends at a falling edge, where outputs are
  // read and inputs change, half a period from the capturing edge.
  task automatic next_cycle(input logic [15:0] bits);
    scan_in = bits;
    @(posedge clock);
    @(negedge clock);
  endtask

  function automatic int port_mismatch(int chain, logic expected);
    if ($isunknown(scan_out[chain])) begin
      unknown_bits++;
    end
    return int'(scan_out[chain] !== expected);
  endfunction

  // Walking 0011 pattern, compared at scan_out while shifting ("Scan
  // chain integrity simulation", sections 2 and 3). Each chain runs a
  // cycle apart from its neighbour, so that a short or swap between
  // chains breaks the phase. The suspect stage is reckoned from the
  // first failing cycle as section 3 gives it.
  task automatic walk_test(int cycles);
    logic [15:0] bits;
    int          mismatch;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          mismatch = port_mismatch(chain, walk_bit(chain, cycle - CHAIN_LENGTH[chain]));
          if (mismatch && walk_errors[chain] == 0) begin
            walk_first[chain]   = cycle;
            walk_suspect[chain] = CHAIN_LENGTH[chain] - (cycles - cycle);
          end
          walk_errors[chain] += mismatch;
        end
        bits[chain] = walk_bit(chain, cycle);
      end
      next_cycle(bits);
    end
  endtask

  // Stage-numbered sequence: each load puts bit bit_index of every
  // stage's position number into that stage, while the previous load
  // comes out at scan_out. bit_index = -1 only unloads.
  task automatic number_load(int bit_index, int previous);
    logic [15:0] bits;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (previous >= 0 && cycle < CHAIN_LENGTH[chain]) begin
          port_errors[chain] += port_mismatch(chain, number_bit(chain, CHAIN_LENGTH[chain] - 1 - cycle, previous));
        end
        bits[chain] = bit_index < 0 ? 1'b0 : number_bit(chain, LONGEST - 1 - cycle, bit_index);
      end
      next_cycle(bits);
    end
  endtask

  // Every stage must hold its own position's bit, so the order that
  // the stitching wrote is checked instance by instance.
  task automatic number_check(int bit_index);
    logic value;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        value = stage_value[CHAIN_OFFSET[chain] + position];
        if ($isunknown(value)) begin
          unknown_bits++;
        end
        if (value !== number_bit(chain, position, bit_index)) begin
          if (order_errors[chain] == 0) begin
            order_first[chain] = position;
          end
          order_errors[chain]++;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  int failed_chains;

  initial begin
    scan_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = '0;
    core_rst_n  = 1'b0;
    ahb_hresetn = 1'b0;
    unknown_bits = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      walk_errors[chain]  = 0;
      walk_first[chain]   = -1;
      walk_suspect[chain] = -1;
      port_errors[chain]  = 0;
      order_errors[chain] = 0;
      order_first[chain]  = -1;
    end

    // Reset with scan_mode high reaches both domains from the pins.
    repeat (3) @(posedge clock);
    @(negedge clock);
    core_rst_n  = 1'b1;
    ahb_hresetn = 1'b1;
    @(posedge clock);
    @(negedge clock);

    walk_test(2 * LONGEST + 8);
    for (int bit_index = 0; bit_index < STAGE_BITS; bit_index++) begin
      number_load(bit_index, bit_index - 1);
      number_check(bit_index);
    end
    number_load(-1, STAGE_BITS - 1);

    // Summary
    failed_chains = 0;
    $display("chain  length  walk_errors  first_cycle  suspect_stage  port_errors  order_errors  first_position");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d  %6d  %11d  %11d  %13d  %11d  %12d  %14d", chain, CHAIN_LENGTH[chain],
               walk_errors[chain], walk_first[chain], walk_suspect[chain],
               port_errors[chain], order_errors[chain], order_first[chain]);
      if (walk_errors[chain] || port_errors[chain] || order_errors[chain]) begin
        failed_chains++;
      end
    end
    $display("unknown bits seen: %0d", unknown_bits);
    if (failed_chains == 0 && unknown_bits == 0) begin
      $display("CHAIN PASS: %0d chains, %0d stages, walk and %0d stage-number loads", CHAIN_COUNT, STAGE_COUNT, STAGE_BITS);
      $finish;
    end else begin
      $display("CHAIN FAIL: %0d of %0d chains failed", failed_chains, CHAIN_COUNT);
      $fatal(1, "scan chain integrity failed");
    end
  end

endmodule
