// ---------------------------------------------------------------
// handshake_receiver.sv : held-word receiver of a four-phase crossing
// ---------------------------------------------------------------

module handshake_receiver #(
  parameter int               WIDTH      = 1,
  parameter logic [WIDTH-1:0] RESET_WORD = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,
  input  logic [WIDTH-1:0] held,
  input  logic             req,
  output logic             ack,
  output logic [WIDTH-1:0] word,
  output logic             load
);

  logic req_seen;

  // Request synchronizer
  // It and the acknowledge are also cleared by the sender's reset, so that a request caught before that reset cannot
  // be answered after it, where the sender would take the answer for that of its next word.
  sync_cell #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // Load and acknowledge
  assign load = req_seen && !ack;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= RESET_WORD;
    end else if (load) begin
      word <= held;
    end
  end

endmodule
