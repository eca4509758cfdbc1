// ---------------------------------------------------------------
// slot_store.sv : six slot macros holding both slot buffers
// ---------------------------------------------------------------

module slot_store #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         scan_mode,
  output logic                         odd_cycle,

  // Packer writes, odd cycles
  input  logic                         write_en,
  input  logic [8:0]                   write_addr,
  input  logic [2:0]                   write_slice,
  input  logic [47:0]                  write_data,

  // Decoder reads from engine 0's schedule, even cycles
  input  logic                         read_buffer,
  input  logic                         slot_rd,
  input  logic [7:0]                   slot_row,
  input  logic                         slot_field_hi,
  output logic [NUM_ENGINES-1:0][95:0] slot_field,

  // Memory test, one select and fail flag per macro
  input  logic                         test_active,
  input  logic                         test_clear,
  input  logic [5:0]                   test_select,
  input  logic                         test_bist_en,
  input  logic                         test_access,
  input  logic                         test_write,
  input  logic [8:0]                   test_addr,
  input  logic                         test_even,
  input  logic                         test_odd,
  input  logic                         test_masked,
  input  logic                         test_compare,
  input  logic                         test_expect_even,
  input  logic                         test_expect_odd,
  output logic [5:0]                   test_fail
);

  localparam int MACROS = 6;

  // ---------------------------------------------------------------
  // Cycle parity
  // ---------------------------------------------------------------

  logic parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= ~parity;

      // Reads and writes keep to their own cycles
      assert (!(slot_rd && parity));
      assert (!(write_en && !parity));
      assert ((NUM_ENGINES == 2) || !slot_field_hi);
    end
  end

  assign odd_cycle = parity;

  // ---------------------------------------------------------------
  // Row requests
  // ---------------------------------------------------------------

  logic [383:0] row_wdata;
  logic [383:0] row_mask;
  logic [383:0] row_rdata;
  logic [8:0]   macro_addr;

  // Every 48-bit slice of the row sees the same data, and the mask picks one
  assign row_wdata  = {8{write_data}};
  assign row_mask   = {336'd0, {48{1'b1}}} << (48 * write_slice);
  assign macro_addr = slot_rd ? {read_buffer, slot_row} : write_addr;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic macro_en;

    assign macro_en = slot_rd | (write_en & (|row_mask[64*m +: 64]));

    slot_sram u_sram (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .en               (macro_en),
      .we               (~slot_rd),
      .addr             (macro_addr),
      .wdata            (row_wdata[64*m +: 64]),
      .mask             (row_mask[64*m +: 64]),
      .rdata            (row_rdata[64*m +: 64]),
      .test_active      (test_active),
      .test_clear       (test_clear),
      .test_select      (test_select[m]),
      .test_bist_en     (test_bist_en),
      .test_access      (test_access),
      .test_write       (test_write),
      .test_addr        (test_addr),
      .test_even        (test_even),
      .test_odd         (test_odd),
      .test_masked      (test_masked),
      .test_compare     (test_compare),
      .test_expect_even (test_expect_even),
      .test_expect_odd  (test_expect_odd),
      .test_fail        (test_fail[m])
    );
  end

  // ---------------------------------------------------------------
  // Fields to the engines
  // ---------------------------------------------------------------

  if (NUM_ENGINES == 4) begin : g_four
    for (genvar e = 0; e < 4; e++) begin : g_engine
      assign slot_field[e] = row_rdata[96*e +: 96];
    end
  end else begin : g_two
    logic field_hi_read;
    logic field_hi_data;

    // Taken with the read and delayed to its data, which serves two cycles
    // because reads come only on even cycles.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        field_hi_read <= 1'b0;
        field_hi_data <= 1'b0;
      end else begin
        if (slot_rd) begin
          field_hi_read <= slot_field_hi;
        end
        field_hi_data <= field_hi_read;
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_engine
      assign slot_field[e] = field_hi_data ? row_rdata[96*(2*e+1) +: 96] : row_rdata[96*(2*e) +: 96];
    end
  end

endmodule
