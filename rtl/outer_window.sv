// ---------------------------------------------------------------
// outer_window.sv : outer window registers, two sets in turn
// ---------------------------------------------------------------

module outer_window #(
  parameter int STEPS = 18,
  parameter int WIDTH = 41
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             restart,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             load,
  input  logic             pop,
  output logic [WIDTH-1:0] head
);

  localparam int ENTRIES = 2 * STEPS;

  // ---------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------

  // The forward recursion fills one set in rising step order while the
  // backward recursion reads the other in falling order. A set is
  // loaded for reading with the push of its last step.
  logic       write_set;
  logic [4:0] write_step;
  logic       read_set;
  logic [4:0] read_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_set  <= 1'b0;
      write_step <= '0;
      read_set   <= 1'b0;
      read_step  <= '0;
    end else begin
      if (restart) begin
        write_set  <= 1'b0;
        write_step <= '0;
      end else if (push) begin
        write_set  <= (write_step == 5'(STEPS - 1)) ? !write_set : write_set;
        write_step <= (write_step == 5'(STEPS - 1)) ? 5'd0 : write_step + 5'd1;
      end
      if (load) begin
        read_set  <= write_set;
        read_step <= 5'(STEPS - 1);
      end else if (pop) begin
        read_step <= read_step - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!load || (push && write_step == 5'(STEPS - 1)));
    end
  end

  // ---------------------------------------------------------------
  // Entries, one clock gate each
  // ---------------------------------------------------------------

  logic [WIDTH-1:0] entries [ENTRIES];

  for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
    localparam bit    SET  = n >= STEPS;
    localparam int    STEP = n % STEPS;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_set == SET && write_step == 5'(STEP)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= push_entry;
      end
    end

    assign entries[n] = value;
  end

  // ---------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------

  always_comb begin
    head = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      if (read_set == (n >= STEPS) && read_step == 5'(n % STEPS)) begin
        head = head | entries[n];
      end
    end
  end

endmodule
