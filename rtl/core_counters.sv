// ---------------------------------------------------------------
// core_counters.sv : codeword, CRC failure and framing counters
// ---------------------------------------------------------------

module core_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_decoded,
  input  logic        ev_crc_fail,
  input  logic        ev_framing,
  output logic [31:0] codewords,
  output logic [31:0] crc_fails,
  output logic [31:0] framing_errors
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codewords      <= '0;
      crc_fails      <= '0;
      framing_errors <= '0;
    end else begin
      if (ev_decoded) begin
        codewords <= codewords + 32'd1;
      end
      if (ev_crc_fail) begin
        crc_fails <= crc_fails + 32'd1;
      end
      if (ev_framing) begin
        framing_errors <= framing_errors + 32'd1;
      end
    end
  end

endmodule
