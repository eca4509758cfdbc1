// ---------------------------------------------------------------
// faulty_sram_2p.sv : two-port 512x32 macro with faults
// ---------------------------------------------------------------

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // Set by the testbench, 6 to 9 for L0 to L3
  int macro_index = -1;

  logic [1:0][31:0] dout;

  // Port B is index 1 of every bus
  faulty_sram_core #(
    .WIDTH (32),
    .PORTS (2)
  ) u_core (
    .macro_index (macro_index),
    .clk         ({B_CLK, A_CLK}),
    .men         ({B_MEN, A_MEN}),
    .wen         ({B_WEN, A_WEN}),
    .ren         ({B_REN, A_REN}),
    .addr        ({B_ADDR, A_ADDR}),
    .din         ({B_DIN, A_DIN}),
    .bm          ({B_BM, A_BM}),
    .dout        (dout),
    .bist_clk    ({B_BIST_CLK, A_BIST_CLK}),
    .bist_en     ({B_BIST_EN, A_BIST_EN}),
    .bist_men    ({B_BIST_MEN, A_BIST_MEN}),
    .bist_wen    ({B_BIST_WEN, A_BIST_WEN}),
    .bist_ren    ({B_BIST_REN, A_BIST_REN}),
    .bist_addr   ({B_BIST_ADDR, A_BIST_ADDR}),
    .bist_din    ({B_BIST_DIN, A_BIST_DIN}),
    .bist_bm     ({B_BIST_BM, A_BIST_BM})
  );

  assign A_DOUT = dout[0];
  assign B_DOUT = dout[1];

endmodule
