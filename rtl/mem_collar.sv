// ---------------------------------------------------------------
// mem_collar.sv : memory test command stage and comparators
// ---------------------------------------------------------------

module mem_collar #(
  parameter int WIDTH = 64,
  parameter int PORTS = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         scan_mode,

  // Command bus
  input  logic                         test_active,
  input  logic                         test_clear,
  input  logic                         test_select,
  input  logic                         test_bist_en,
  input  logic                         test_access,
  input  logic                         test_write,
  input  logic [8:0]                   test_addr,
  input  logic                         test_even,
  input  logic                         test_odd,
  input  logic                         test_masked,
  input  logic                         test_port,

  // Compare bus
  input  logic                         test_compare,
  input  logic                         test_expect_even,
  input  logic                         test_expect_odd,
  input  logic [PORTS-1:0][WIDTH-1:0]  read_data,
  output logic [PORTS-1:0]             fail,

  // Macro BIST pins
  output logic [PORTS-1:0]             bist_en,
  output logic [PORTS-1:0]             bist_men,
  output logic                         bist_wen,
  output logic [PORTS-1:0]             bist_ren,
  output logic [8:0]                   bist_addr,
  output logic [WIDTH-1:0]             bist_din,
  output logic [WIDTH-1:0]             bist_bm
);

  // ---------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------

  logic cmd_bist_en;
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (test_active | test_clear),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------
  // Command stage
  // ---------------------------------------------------------------

  logic       cmd_access;
  logic       cmd_write;
  logic [8:0] cmd_addr;
  logic       cmd_even;
  logic       cmd_odd;
  logic       cmd_masked;
  logic       cmd_port;

  // BIST_EN has no asynchronous reset. A core reset clears the access
  // enable at once and BIST_EN at the next edge, so the macro never
  // sees an access next to the change. It runs on the free clock, so
  // that the edge comes in reset whatever the gate's enable.
  always_ff @(posedge clk) begin
    cmd_bist_en <= rst_n & test_bist_en;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_access <= 1'b0;
      cmd_write  <= 1'b0;
      cmd_addr   <= '0;
      cmd_even   <= 1'b0;
      cmd_odd    <= 1'b0;
      cmd_masked <= 1'b0;
    end else begin
      cmd_access <= test_access & test_select;
      cmd_write  <= test_write;
      cmd_addr   <= test_addr;
      cmd_even   <= test_even;
      cmd_odd    <= test_odd;
      cmd_masked <= test_masked;
    end
  end

  // Port bit, for a two-port macro only
  if (PORTS == 2) begin : g_port
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        cmd_port <= 1'b0;
      end else begin
        cmd_port <= test_port;
      end
    end
  end else begin : g_single_port
    assign cmd_port = 1'b0;
  end

  // ---------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------

  logic men;

  assign men = cmd_access & ~scan_mode;

  for (genvar p = 0; p < PORTS; p++) begin : g_pins
    assign bist_en[p]  = cmd_bist_en & ~scan_mode;
    assign bist_men[p] = men & (cmd_port == 1'(p));
    assign bist_ren[p] = bist_men[p] & ~cmd_write;
  end

  assign bist_wen  = cmd_write;
  assign bist_addr = cmd_addr;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign bist_din[i] = (i % 2 == 1) ? cmd_odd : cmd_even;
    assign bist_bm[i]  = ~cmd_masked | ~bist_din[i];
  end

  // ---------------------------------------------------------------
  // Comparators
  // ---------------------------------------------------------------

  logic [PORTS-1:0] mismatch;
  logic [PORTS-1:0] compare;

  for (genvar p = 0; p < PORTS; p++) begin : g_compare
    logic [WIDTH/2-1:0] even_bits;
    logic [WIDTH/2-1:0] odd_bits;

    for (genvar i = 0; i < WIDTH / 2; i++) begin : g_split
      assign even_bits[i] = read_data[p][2*i];
      assign odd_bits[i]  = read_data[p][2*i+1];
    end

    assign mismatch[p] = (test_expect_even ? ~&even_bits : |even_bits)
                         | (test_expect_odd ? ~&odd_bits : |odd_bits);

    // A single-port macro is compared in both passes
    assign compare[p] = test_compare & test_select & (PORTS == 1 || cmd_port == 1'(p));
  end

  // ---------------------------------------------------------------
  // Fail flags
  // ---------------------------------------------------------------

  logic fail_a;
  logic fail_b;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fail_a <= 1'b0;
    end else if (test_clear) begin
      fail_a <= 1'b0;
    end else if (compare[0] && mismatch[0]) begin
      fail_a <= 1'b1;
    end
  end

  if (PORTS == 2) begin : g_fail_b
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        fail_b <= 1'b0;
      end else if (test_clear) begin
        fail_b <= 1'b0;
      end else if (compare[1] && mismatch[1]) begin
        fail_b <= 1'b1;
      end
    end

    assign fail = {fail_b, fail_a};
  end else begin : g_fail_a
    assign fail_b = 1'b0;
    assign fail   = fail_a;
  end

  // ---------------------------------------------------------------
  // Scan mode check
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    assert ($isunknown({scan_mode, bist_en, bist_men}) || !scan_mode || !(|bist_en || |bist_men));
  end

endmodule
