// ---------------------------------------------------------------
// inner_lane_queue.sv : LLR lane word merge and write queue
// ---------------------------------------------------------------

module inner_lane_queue #(
  parameter bit DESCENDING = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            push,
  input  logic            last,
  input  logic [7:0]      symbol,
  input  logic [4:0][6:0] extrinsic,
  input  logic            pop,
  output logic [2:0]      count,
  output logic [8:0]      head_addr,
  output logic [31:0]     head_data,
  output logic [31:0]     head_mask
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [8:0]      addr;
    logic [3:0]      lanes;
    logic [3:0][6:0] data;
  } entry_t;

  // ---------------------------------------------------------------
  // Symbol placement
  // ---------------------------------------------------------------

  // The five values of symbol l start at lane l mod 4 of word 5l div 4
  // and always reach into the next word. The symbol holds for the four
  // cycles of its stage, so its place is taken a cycle before the push.
  logic [10:0]     first_bit;
  logic [8:0]      low_addr_q;
  logic [1:0]      offset_q;
  logic [7:0][6:0] placed_data;
  logic [7:0]      placed_lanes;

  assign first_bit = {1'b0, symbol, 2'b00} + 11'(symbol);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_addr_q <= '0;
      offset_q   <= '0;
    end else begin
      low_addr_q <= first_bit[10:2];
      offset_q   <= first_bit[1:0];
    end
  end

  always_comb begin
    placed_data  = '0;
    placed_lanes = '0;
    for (int i = 0; i < 5; i++) begin
      placed_data[3'(offset_q) + 3'(i)]  = extrinsic[i];
      placed_lanes[3'(offset_q) + 3'(i)] = 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Merge with the word left open by the previous symbol
  // ---------------------------------------------------------------

  // The last symbol of a window pushes both words, so the carry is empty
  // when the next window starts.
  logic [3:0][6:0] carry_data_q;
  logic [3:0]      carry_lanes_q;
  entry_t          lead;
  entry_t          trail;
  logic            trail_push;

  always_comb begin
    if (DESCENDING) begin
      lead.addr   = low_addr_q + 9'd1;
      lead.lanes  = placed_lanes[7:4];
      lead.data   = placed_data[7:4];
      trail.addr  = low_addr_q;
      trail.lanes = placed_lanes[3:0];
      trail.data  = placed_data[3:0];
    end else begin
      lead.addr   = low_addr_q;
      lead.lanes  = placed_lanes[3:0];
      lead.data   = placed_data[3:0];
      trail.addr  = low_addr_q + 9'd1;
      trail.lanes = placed_lanes[7:4];
      trail.data  = placed_data[7:4];
    end

    for (int n = 0; n < 4; n++) begin
      if (carry_lanes_q[n]) begin
        lead.data[n] = carry_data_q[n];
      end
    end
    lead.lanes = lead.lanes | carry_lanes_q;
  end

  assign trail_push = (trail.lanes == 4'b1111) || last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_data_q  <= '0;
      carry_lanes_q <= '0;
    end else if (clear) begin
      carry_lanes_q <= '0;
    end else if (push) begin
      carry_data_q  <= trail.data;
      carry_lanes_q <= trail_push ? 4'b0000 : trail.lanes;
    end
  end

  // ---------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------

  entry_t     entry_q [DEPTH];
  logic [1:0] write_q;
  logic [1:0] read_q;
  logic [2:0] count_q;
  logic [1:0] pushed;
  logic [2:0] count_next;

  assign pushed     = push ? (trail_push ? 2'd2 : 2'd1) : 2'd0;
  assign count_next = count_q + 3'(pushed) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < DEPTH; n++) begin
        entry_q[n] <= '0;
      end
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else if (clear) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        entry_q[write_q] <= lead;
        if (trail_push) begin
          entry_q[write_q + 2'd1] <= trail;
        end
      end
      write_q <= write_q + pushed;
      read_q  <= read_q + 2'(pop);
      count_q <= count_next;

      assert (!(pop && count_q == 3'd0));
      assert (count_next <= 3'(DEPTH));
    end
  end

  // ---------------------------------------------------------------
  // Head of the queue as a masked bank word
  // ---------------------------------------------------------------

  entry_t head;

  assign head      = entry_q[read_q];
  assign count     = count_q;
  assign head_addr = head.addr;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      head_data[8 * n +: 8] = {1'b0, head.data[n]};
      head_mask[8 * n +: 8] = {1'b0, {7{head.lanes[n]}}};
    end
  end

endmodule
