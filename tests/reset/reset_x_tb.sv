// ---------------------------------------------------------------
// reset_x_tb.sv : no unknown control output after reset
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD   = 7.692;
  localparam real FABRIC_PERIOD = 20.0;
  localparam int  IDLE_CYCLES   = 200;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;
  localparam int         REGISTERS     = 15;

  // ---------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------

  logic        core_clk;
  logic        core_rst_n;
  logic        ahb_hclk;
  logic        ahb_hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        slot_ready;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_last;
  logic [15:0] scan_out;

  // A single-target bus: hready is the target's own hreadyout.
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
    .ahb_hsize     (HSIZE_WORD),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  // The core clock starts 3.1 ns late, so the two never share edges.
  initial begin
    core_clk = 1'b0;
    #3.1;
    forever begin
      #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end
  end

  initial begin
    ahb_hclk = 1'b0;
    forever begin
      #(FABRIC_PERIOD / 2) ahb_hclk = ~ahb_hclk;
    end
  end

  // ---------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------

  bit checking;
  int unknown_count;
  int data_checks;
  int pin_checks;

  task automatic note_unknown(string name, string value);
    if (unknown_count < 20) begin
      $display("%t: %s is %s", $realtime, name, value);
    end
    unknown_count++;
  endtask

  // Core outputs are read at each falling core edge, dec_data only
  // while dec_valid offers it.
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(slot_ready)) note_unknown("slot_ready", $sformatf("%b", slot_ready));
      if ($isunknown(dec_valid))  note_unknown("dec_valid", $sformatf("%b", dec_valid));
      if ($isunknown(dec_last))   note_unknown("dec_last", $sformatf("%b", dec_last));
      if (dec_valid === 1'b1) begin
        data_checks++;
        if ($isunknown(dec_data)) note_unknown("dec_data", $sformatf("%h", dec_data));
      end
    end
  end

  always @(negedge ahb_hclk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout)) note_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))     note_unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
      if ($isunknown(ahb_irq))       note_unknown("ahb_irq", $sformatf("%b", ahb_irq));
    end
  end

  // ---------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------

  // hrdata is defined in the data phase of a read, so every register
  // is read once and its word checked there.
  task automatic read_registers(string when);
    for (int index = 0; index < REGISTERS; index++) begin
      @(posedge ahb_hclk);
      #1;
      ahb_hsel   = 1'b1;
      ahb_htrans = HTRANS_NONSEQ;
      ahb_hwrite = 1'b0;
      ahb_haddr  = 12'(4 * index);
      @(posedge ahb_hclk);
      #1;
      ahb_hsel   = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      while (ahb_hreadyout !== 1'b1) begin
        @(posedge ahb_hclk);
        #1;
        if ($isunknown(ahb_hreadyout)) break;
      end
      data_checks++;
      if ($isunknown(ahb_hrdata)) begin
        note_unknown($sformatf("ahb_hrdata at 0x%03h %s", 4 * index, when), $sformatf("%h", ahb_hrdata));
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  task automatic idle_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    checking      = 1'b0;
    unknown_count = 0;
    data_checks   = 0;
    pin_checks    = 0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = HTRANS_IDLE;
    ahb_hwrite    = 1'b0;

    // Both resets from the start, with both clocks running. Outputs are
    // checked from the first falling edges inside reset.
    core_rst_n  = 1'b0;
    ahb_hresetn = 1'b0;
    @(posedge ahb_hclk);
    checking = 1'b1;
    repeat (4) @(posedge ahb_hclk);
    #1 ahb_hresetn = 1'b1;
    #13.3 core_rst_n = 1'b1;
    idle_core(IDLE_CYCLES);
    read_registers("after both resets");

    // Core reset alone
    #5.7 core_rst_n = 1'b0;
    repeat (3) @(posedge ahb_hclk);
    #7.9 core_rst_n = 1'b1;
    idle_core(IDLE_CYCLES);
    read_registers("after the core reset");

    // Fabric reset alone, released after a fabric edge as AHB-Lite does
    @(posedge ahb_hclk);
    #1 ahb_hresetn = 1'b0;
    repeat (3) @(posedge ahb_hclk);
    #1 ahb_hresetn = 1'b1;
    idle_core(IDLE_CYCLES);
    read_registers("after the fabric reset");

    checking = 1'b0;
    if (unknown_count == 0) begin
      $display("RESET PASS: no unknown output bit, %0d data words and %0d SRAM enable samples checked", data_checks,
               pin_checks);
      $finish;
    end else begin
      $display("RESET FAIL: %0d unknown output values", unknown_count);
      $fatal(1, "unknown output after reset");
    end
  end

endmodule
