// ---------------------------------------------------------------
// faulty_sram_1p.sv : single-port 512x64 macro with faults
// ---------------------------------------------------------------

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // Set by the testbench, 0 to 5 for S0 to S5
  int macro_index = -1;

  faulty_sram_core #(
    .WIDTH (64),
    .PORTS (1)
  ) u_core (
    .macro_index (macro_index),
    .clk         (A_CLK),
    .men         (A_MEN),
    .wen         (A_WEN),
    .ren         (A_REN),
    .addr        (A_ADDR),
    .din         (A_DIN),
    .bm          (A_BM),
    .dout        (A_DOUT),
    .bist_clk    (A_BIST_CLK),
    .bist_en     (A_BIST_EN),
    .bist_men    (A_BIST_MEN),
    .bist_wen    (A_BIST_WEN),
    .bist_ren    (A_BIST_REN),
    .bist_addr   (A_BIST_ADDR),
    .bist_din    (A_BIST_DIN),
    .bist_bm     (A_BIST_BM)
  );

endmodule
