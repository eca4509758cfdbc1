// ---------------------------------------------------------------
// crc32_check.sv : CRC of the decision words, 18 bits a cycle
// ---------------------------------------------------------------

module crc32_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        update,
  input  logic        short_word,
  input  logic [17:0] bits,
  output logic        pass
);

  localparam logic [31:0] POLY   = 32'h00A0_0805;
  localparam logic [31:0] PRESET = 32'hFFFF_FFFF;

  // Bit 0 of the word is shifted in first
  function automatic logic [31:0] shift_in(input logic [31:0] start, input logic [17:0] data, input int count);
    logic [31:0] register;
    logic        feedback;
    register = start;
    for (int i = 0; i < count; i++) begin
      feedback = register[31] ^ data[i];
      register = {register[30:0], 1'b0} ^ (feedback ? POLY : 32'd0);
    end
    return register;
  endfunction

  logic [31:0] remainder;
  logic [31:0] after_full;
  logic [31:0] after_short;

  assign after_full  = shift_in(remainder, bits, 18);
  assign after_short = shift_in(remainder, bits, 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= PRESET;
    end else if (clear) begin
      remainder <= PRESET;
    end else if (update) begin
      remainder <= short_word ? after_short : after_full;
    end
  end

  assign pass = (remainder == 32'd0);

endmodule
