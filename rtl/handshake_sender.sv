// ---------------------------------------------------------------
// handshake_sender.sv : held-word sender of a four-phase crossing
// ---------------------------------------------------------------

module handshake_sender #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             settled,
  input  logic [WIDTH-1:0] word,
  output logic [WIDTH-1:0] held,
  output logic             req,
  input  logic             ack,
  output logic             start
);

  logic ack_seen;

  // Acknowledge synchronizer
  sync_cell #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Request, raised again as soon as the return phase ends
  // settled holds transfers back in reset and until the acknowledge synchronizer has refilled, because its reset
  // value would otherwise let the held word change under a receiver that is still loading it.
  assign start = settled && !req && !ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  // Held word
  // It has no reset, so that a reset of this side cannot change a word that the receiver may be loading.
  always_ff @(posedge clk) begin
    if (start) begin
      held <= word;
    end
  end

endmodule
