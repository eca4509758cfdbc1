// ---------------------------------------------------------------
// sram_pin_check.sv : unknown enables at the SRAM pins
// ---------------------------------------------------------------

module sram_pin_check #(
  parameter int PORTS = 1
) (
  input logic             clk,
  input logic [PORTS-1:0] men,
  input logic [PORTS-1:0] wen,
  input logic [PORTS-1:0] ren,
  input logic [PORTS-1:0] bist_en,
  input logic [PORTS-1:0] bist_men,
  input logic [PORTS-1:0] bist_wen,
  input logic [PORTS-1:0] bist_ren
);

  // Read at the falling edge, as the block's outputs are
  always @(negedge clk) begin
    if ($root.reset_x_tb.checking) begin
      $root.reset_x_tb.pin_checks++;
      if ($isunknown({men, wen, ren, bist_en, bist_men, bist_wen, bist_ren})) begin
        $root.reset_x_tb.note_unknown($sformatf("enables of %m"),
                                      $sformatf("%b %b %b %b %b %b %b", men, wen, ren, bist_en, bist_men, bist_wen,
                                                bist_ren));
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_pin_check #(
  .PORTS (1)
) u_pin_check (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_pin_check #(
  .PORTS (2)
) u_pin_check (
  .clk      (A_CLK),
  .men      ({B_MEN, A_MEN}),
  .wen      ({B_WEN, A_WEN}),
  .ren      ({B_REN, A_REN}),
  .bist_en  ({B_BIST_EN, A_BIST_EN}),
  .bist_men ({B_BIST_MEN, A_BIST_MEN}),
  .bist_wen ({B_BIST_WEN, A_BIST_WEN}),
  .bist_ren ({B_BIST_REN, A_BIST_REN})
);
