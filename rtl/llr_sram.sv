// ---------------------------------------------------------------
// llr_sram.sv : two-port 512x32 LLR bank macro wrapper
// ---------------------------------------------------------------

module llr_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_mask,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_mask,
  output logic [31:0] b_rdata,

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
  input  logic        test_port,
  input  logic        test_compare,
  input  logic        test_expect_even,
  input  logic        test_expect_odd,
  output logic        test_fail_a,
  output logic        test_fail_b
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic [31:0] a_read;
  logic [31:0] b_read;
  logic [1:0]  bist_en;
  logic [1:0]  bist_men;
  logic        bist_wen;
  logic [1:0]  bist_ren;
  logic [8:0]  bist_addr;
  logic [31:0] bist_din;
  logic [31:0] bist_bm;

  // ---------------------------------------------------------------
  // Collar
  // ---------------------------------------------------------------

  // One command stage serves both ports, and its port bit steers the
  // access, because the two ports are never tested together.
  mem_collar #(
    .WIDTH (32),
    .PORTS (2)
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
    .test_port        (test_port),
    .test_compare     (test_compare),
    .test_expect_even (test_expect_even),
    .test_expect_odd  (test_expect_odd),
    .read_data        ({b_read, a_read}),
    .fail             ({test_fail_b, test_fail_a}),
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

  // Every write is issued as a write-through, so a write also returns
  // the word as written. The bank access logic uses this to serve a
  // port A read that meets a port B write. BIST_CLK is the functional
  // clock net, so the macro's clock selector never switches between two
  // clocks.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_we),
    .A_REN       (a_en),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en[0]),
    .A_BIST_MEN  (bist_men[0]),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren[0]),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_we),
    .B_REN       (b_en),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en[1]),
    .B_BIST_MEN  (bist_men[1]),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren[1]),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   (bist_bm)
  );

  // ---------------------------------------------------------------
  // Read registers at the pins
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read <= '0;
      b_read <= '0;
    end else begin
      a_read <= a_dout;
      b_read <= b_dout;
    end
  end

  assign a_rdata = a_read;
  assign b_rdata = b_read;

  // ---------------------------------------------------------------
  // Port meeting check
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(a_en && b_en && a_addr == b_addr));
    end
  end

  // ---------------------------------------------------------------
  // BIST_EN rule
  // ---------------------------------------------------------------

  // No access on either port, functional or test, at the edge before or
  // after a change of BIST_EN. Checks begin two edges after a reset
  // release, which leaves out the power-up value of BIST_EN but still
  // covers a reset that stops a test.
  logic access;

  assign access = a_en | b_en | (|bist_men);

  always_ff @(posedge clk) begin
    assert ($isunknown({bist_en, $past(bist_en), access, $past(access), $past(rst_n, 2)})
            || !$past(rst_n, 2) || bist_en == $past(bist_en) || !(access || $past(access)));
  end

endmodule
