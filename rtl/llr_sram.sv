// ---------------------------------------------------------------
// llr_sram.sv : two-port 512x32 LLR bank macro wrapper
// ---------------------------------------------------------------

module llr_sram (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic [31:0] a_read;
  logic [31:0] b_read;

  // Macro, BIST ports tied off
  // Every write is issued as a write-through, so a write also returns
  // the word as written. The bank access logic uses this to serve a
  // port A read that meets a port B write.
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
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_we),
    .B_REN       (b_en),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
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

endmodule
