// ---------------------------------------------------------------
// slot_sram.sv : single-port 512x64 slot macro wrapper
// ---------------------------------------------------------------

module slot_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,
  output logic [63:0] rdata,

  // Memory test
  input  logic        test_active,
  input  logic        test_clear,
  input  logic        test_select,
  input  logic        test_bist_en,
  input  logic        test_access,
  input  logic        test_write,
  input  logic [8:0]  test_addr,
  input  logic        test_even,
  input  logic        test_odd,
  input  logic        test_masked,
  input  logic        test_compare,
  input  logic        test_expect_even,
  input  logic        test_expect_odd,
  output logic        test_fail
);

  logic [63:0] macro_dout;
  logic [63:0] read_q;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;

  // ---------------------------------------------------------------
  // Collar
  // ---------------------------------------------------------------

  mem_collar #(
    .WIDTH (64),
    .PORTS (1)
  ) u_collar (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .test_active      (test_active),
    .test_clear       (test_clear),
    .test_select      (test_select),
    .test_bist_en     (test_bist_en),
    .test_access      (test_access),
    .test_write       (test_write),
    .test_addr        (test_addr),
    .test_even        (test_even),
    .test_odd         (test_odd),
    .test_masked      (test_masked),
    .test_port        (1'b0),
    .test_compare     (test_compare),
    .test_expect_even (test_expect_even),
    .test_expect_odd  (test_expect_odd),
    .read_data        (read_q),
    .fail             (test_fail),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_bm          (bist_bm)
  );

  // ---------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------

  // BIST_CLK is the functional clock net, so the macro's clock
  // selector never switches between two clocks.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Read register at the pins
  // The output only changes after a read, so it is captured every cycle
  // and needs no enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= macro_dout;
    end
  end

  assign rdata = read_q;

  // ---------------------------------------------------------------
  // BIST_EN rule
  // ---------------------------------------------------------------

  // No access, functional or test, at the edge before or after a change
  // of BIST_EN. Checks begin two edges after a reset release, which
  // leaves out the power-up value of BIST_EN but still covers a reset
  // that stops a test.
  logic access;

  assign access = en | bist_men;

  always_ff @(posedge clk) begin
    assert ($isunknown({bist_en, $past(bist_en), access, $past(access), $past(rst_n, 2)})
            || !$past(rst_n, 2) || bist_en == $past(bist_en) || !(access || $past(access)));
  end

endmodule
