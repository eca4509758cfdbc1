// ---------------------------------------------------------------
// faulty_sram_core.sv : SRAM array and ports with injected faults
// ---------------------------------------------------------------

module faulty_sram_core
  import sram_fault_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int PORTS = 1
) (
  input  int                           macro_index,
  input  logic [PORTS-1:0]             clk,
  input  logic [PORTS-1:0]             men,
  input  logic [PORTS-1:0]             wen,
  input  logic [PORTS-1:0]             ren,
  input  logic [PORTS-1:0][8:0]        addr,
  input  logic [PORTS-1:0][WIDTH-1:0]  din,
  input  logic [PORTS-1:0][WIDTH-1:0]  bm,
  output logic [PORTS-1:0][WIDTH-1:0]  dout,
  input  logic [PORTS-1:0]             bist_clk,
  input  logic [PORTS-1:0]             bist_en,
  input  logic [PORTS-1:0]             bist_men,
  input  logic [PORTS-1:0]             bist_wen,
  input  logic [PORTS-1:0]             bist_ren,
  input  logic [PORTS-1:0][8:0]        bist_addr,
  input  logic [PORTS-1:0][WIDTH-1:0]  bist_din,
  input  logic [PORTS-1:0][WIDTH-1:0]  bist_bm
);

  // The array starts unknown, as in the PDK's model, unless +sram_fill
  // gives zeros, ones or random words.
  logic [WIDTH-1:0] memory [512];

  // Fault-free copy of the array, to find the first read that a fault changes
  logic [WIDTH-1:0] clean [512];

  initial begin
    string fill;
    if ($value$plusargs("sram_fill=%s", fill)) begin
      for (int row = 0; row < 512; row++) begin
        case (fill)
          "zeros":  memory[row] = '0;
          "ones":   memory[row] = '1;
          "random": for (int word = 0; word < WIDTH; word += 32)
                      memory[row][word +: 32] = $urandom;
          default:  memory[row] = 'x;
        endcase
        clean[row] = memory[row];
      end
    end
  end

  function automatic int nonzero_words();
    int count;
    count = 0;
    for (int row = 0; row < 512; row++)
      count += int'(memory[row] !== '0);
    return count;
  endfunction

  // ---------------------------------------------------------------
  // Faults of the array
  // ---------------------------------------------------------------

  function automatic logic [WIDTH-1:0] stick(input logic [8:0] row, input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result;
    result = word;
    if (fault_on(macro_index) && row == 9'(fault.address)) begin
      if (fault.kind == KIND_STUCK0)
        result[fault.bit_index] = 1'b0;
      if (fault.kind == KIND_STUCK1)
        result[fault.bit_index] = 1'b1;
    end
    return result;
  endfunction

  function automatic logic [8:0] decode(input int port, input logic [8:0] address);
    logic [8:0] row;
    row = address;
    if (port_fault_on(macro_index, port, KIND_DECODER))
      row[fault.address_bit] = 1'b0;
    return row;
  endfunction

  function automatic logic [WIDTH-1:0] write_mask(input int port, input logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] result;
    result = mask;
    if (port_fault_on(macro_index, port, KIND_MASK))
      result[fault.bit_index] = 1'b1;
    return result;
  endfunction

  // ---------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    // BIST input selector
    wire             clk_mux  = (bist_en[p] == 1'b1) ? bist_clk[p]  : clk[p];
    wire             men_mux  = (bist_en[p] == 1'b1) ? bist_men[p]  : men[p];
    wire             wen_mux  = (bist_en[p] == 1'b1) ? bist_wen[p]  : wen[p];
    wire             ren_mux  = (bist_en[p] == 1'b1) ? bist_ren[p]  : ren[p];
    wire [8:0]       addr_mux = (bist_en[p] == 1'b1) ? bist_addr[p] : addr[p];
    wire [WIDTH-1:0] din_mux  = (bist_en[p] == 1'b1) ? bist_din[p]  : din[p];
    wire [WIDTH-1:0] bm_mux   = (bist_en[p] == 1'b1) ? bist_bm[p]   : bm[p];

    logic [WIDTH-1:0] read_q;

    // Write, write-through and read
    always @(posedge clk_mux) begin
      logic [8:0]       row;
      logic [WIDTH-1:0] mask;
      logic [WIDTH-1:0] old_word;
      logic [WIDTH-1:0] new_word;
      row = decode(p, addr_mux);
      if (men_mux == 1'b1 && wen_mux == 1'b1) begin
        mask     = write_mask(p, bm_mux);
        old_word = stick(row, memory[row]);
        new_word = stick(row, (old_word & ~mask) | (din_mux & mask));
        memory[row] <= new_word;
        clean[addr_mux] <= (clean[addr_mux] & ~bm_mux) | (din_mux & bm_mux);
        if (ren_mux == 1'b1)
          read_q <= new_word;

        // Idempotent coupling <up; 1>: the aggressor cell rising sets the victim cell.
        if (fault_on(macro_index) && fault.kind == KIND_COUPLING && row == 9'(fault.aggressor_address)
            && old_word[fault.aggressor_bit] == 1'b0 && new_word[fault.aggressor_bit] == 1'b1)
          memory[fault.address][fault.bit_index] <= 1'b1;
      end
      else if (men_mux == 1'b1 && ren_mux == 1'b1) begin
        read_q <= stick(row, memory[row]);
      end
    end

    assign dout[p] = read_q;

    // BIST_EN count, faulty reads and access rule
    // An access at the edge before or after a change of BIST_EN is
    // counted as a violation, because the macro may take it from
    // either side of its input selector.
    logic previous_en;
    logic previous_access;

    initial begin
      previous_en     = 1'bx;
      previous_access = 1'b0;
    end

    always @(posedge clk[p]) begin
      logic       access;
      logic [8:0] row;
      access = (men[p] === 1'b1) || (bist_men[p] === 1'b1);
      if (bist_en[p] === 1'b1 && macro_index >= 0) begin
        bist_en_edges[macro_index][p]++;

        // The arrays still hold their values from before this edge.
        row = decode(p, bist_addr[p]);
        if (bist_men[p] === 1'b1 && bist_wen[p] === 1'b0 && bist_ren[p] === 1'b1 && fault_read_edge < 0
            && stick(row, memory[row]) !== clean[bist_addr[p]]) begin
          fault_read_edge = bist_en_edges[macro_index][p];
          fault_read_port = p;
        end
      end
      if (!$isunknown(previous_en) && !$isunknown(bist_en[p]) && bist_en[p] != previous_en
          && (access || previous_access)) begin
        rule_violations++;
        $display("SRAM RULE: %m, access next to a change of BIST_EN to %b (at %0t)", bist_en[p], $realtime);
      end
      previous_en     = bist_en[p];
      previous_access = access;
    end

  end

endmodule
