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

  // The tester drives the reset pin straight through in test mode
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
