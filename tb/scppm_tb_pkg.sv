// ---------------------------------------------------------------
// scppm_tb_pkg.sv : testbench constants and failure report
// ---------------------------------------------------------------

package scppm_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------
  // Stream sizes
  // ---------------------------------------------------------------

  localparam int BEATS_PER_CODEWORD = 1008;
  localparam int WORDS_PER_CODEWORD = 79;
  localparam int LINK_PERIOD_CYCLES = 32760;

  // dec_ready patterns
  localparam int READY_HIGH         = 0;
  localparam int READY_RANDOM       = 1;
  localparam int READY_LOW          = 2;

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_SCALE          = 12'h008;
  localparam logic [11:0] REG_ITER_LIMIT     = 12'h00C;
  localparam logic [11:0] REG_EARLY_STOP     = 12'h010;
  localparam logic [11:0] REG_STATUS         = 12'h014;
  localparam logic [11:0] REG_INT_STATUS     = 12'h018;
  localparam logic [11:0] REG_INT_ENABLE     = 12'h01C;
  localparam logic [11:0] REG_CODEWORDS      = 12'h020;
  localparam logic [11:0] REG_CRC_FAILS      = 12'h024;
  localparam logic [11:0] REG_FRAMING_ERRORS = 12'h028;
  localparam logic [11:0] REG_MBIST_CTRL     = 12'h02C;
  localparam logic [11:0] REG_MBIST_STATUS   = 12'h030;
  localparam logic [11:0] REG_MBIST_FAIL     = 12'h034;
  localparam logic [11:0] REG_REVISION       = 12'h038;

  localparam logic [31:0] ID_VALUE           = 32'h5343_5050;
  localparam logic [31:0] REVISION_VALUE     = 32'h0002_0000;

  localparam logic [2:0]  INT_DECODED        = 3'b001;
  localparam logic [2:0]  INT_CRC_FAIL       = 3'b010;
  localparam logic [2:0]  INT_FRAMING        = 3'b100;

  // ---------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------

  localparam logic [31:0] MBIST_START        = 32'h0000_0001;
  localparam logic [31:0] MBIST_CHECK        = 32'h0000_0002;

  localparam logic [31:0] MBIST_RUNNING      = 32'h0000_0001;
  localparam logic [31:0] MBIST_DONE         = 32'h0000_0002;
  localparam logic [31:0] MBIST_FAILED       = 32'h0000_0004;
  localparam logic [31:0] MBIST_REFUSED      = 32'h0000_0008;
  localparam logic [31:0] MBIST_PENDING      = 32'h0000_0010;

  // collars, and cycles of RUNNING and of BIST_EN at the macros
  localparam int          MBIST_COLLARS       = 14;
  localparam int          MBIST_TEST_CYCLES   = 24683;
  localparam int          MBIST_CHECK_CYCLES  = 524;
  localparam int          MBIST_ENABLE_CYCLES = 24681;

  // ---------------------------------------------------------------
  // Failure report
  // ---------------------------------------------------------------

  // The message goes out before $error, because Verilator stops at $error.
  function automatic void bench_fail(string message);
    $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    $error("%s", message);
    $finish;
  endfunction

endpackage
