// ---------------------------------------------------------------
// reset_sync.sv : reset synchronizer with test bypass
// ---------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  // Asserted at once, released on the second edge
  sync_cell #(
    .WIDTH (1)
  ) u_release (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // The tester drives the reset pin straight through in test mode. The
  // bypass is a kit multiplexer of its own, so that synthesis keeps it
  // apart from the logic that the reset feeds, and holding scan_mode at
  // 0 cuts the raw reset off from everything but the two stages.
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
