// ---------------------------------------------------------------
// llr_crossbar.sv : outer decoder lane crossbar to the LLR banks
// ---------------------------------------------------------------

module llr_crossbar #(
  parameter int NUM_ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  // engine side
  input  logic        rd_en    [NUM_ENGINES],
  input  logic [1:0]  rd_bank  [NUM_ENGINES],
  input  logic [8:0]  rd_word  [NUM_ENGINES],
  input  logic [1:0]  rd_lane  [NUM_ENGINES],
  output logic [6:0]  rd_value [NUM_ENGINES],
  input  logic        wr_en    [NUM_ENGINES],
  input  logic [1:0]  wr_bank  [NUM_ENGINES],
  input  logic [8:0]  wr_word  [NUM_ENGINES],
  input  logic [1:0]  wr_lane  [NUM_ENGINES],
  input  logic [6:0]  wr_value [NUM_ENGINES],
  // bank side
  output logic        a_en     [4],
  output logic [8:0]  a_addr   [4],
  input  logic [31:0] a_result [4],
  output logic        b_en     [4],
  output logic [8:0]  b_addr   [4],
  output logic [1:0]  b_lane   [4],
  output logic [6:0]  b_value  [4]
);

  // ---------------------------------------------------------------
  // Bank selection
  // ---------------------------------------------------------------

  logic [NUM_ENGINES-1:0] read_hit  [4];
  logic [NUM_ENGINES-1:0] write_hit [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        read_hit[b][e]  = rd_en[e] && rd_bank[e] == 2'(b);
        write_hit[b][e] = wr_en[e] && wr_bank[e] == 2'(b);
      end
    end
  end

  // ---------------------------------------------------------------
  // Requests to the banks
  // ---------------------------------------------------------------

  logic [1:0] read_lane [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      a_en[b]      = |read_hit[b];
      b_en[b]      = |write_hit[b];
      a_addr[b]    = '0;
      b_addr[b]    = '0;
      read_lane[b] = '0;
      b_lane[b]    = '0;
      b_value[b]   = '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        a_addr[b]    = a_addr[b]    | (read_hit[b][e]  ? rd_word[e]  : 9'd0);
        read_lane[b] = read_lane[b] | (read_hit[b][e]  ? rd_lane[e]  : 2'd0);
        b_addr[b]    = b_addr[b]    | (write_hit[b][e] ? wr_word[e]  : 9'd0);
        b_lane[b]    = b_lane[b]    | (write_hit[b][e] ? wr_lane[e]  : 2'd0);
        b_value[b]   = b_value[b]   | (write_hit[b][e] ? wr_value[e] : 7'd0);
      end
    end
  end

  // ---------------------------------------------------------------
  // Read data return
  // ---------------------------------------------------------------

  // The bank registers the request, so its data return three cycles
  // after the request.
  logic [1:0] lane_delay1 [4];
  logic [1:0] lane_delay2 [4];
  logic [1:0] lane_delay3 [4];
  logic [1:0] bank_delay1 [NUM_ENGINES];
  logic [1:0] bank_delay2 [NUM_ENGINES];
  logic [1:0] bank_delay3 [NUM_ENGINES];
  logic [6:0] lane_value  [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        lane_delay1[b] <= '0;
        lane_delay2[b] <= '0;
        lane_delay3[b] <= '0;
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        bank_delay1[e] <= '0;
        bank_delay2[e] <= '0;
        bank_delay3[e] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        lane_delay1[b] <= read_lane[b];
        lane_delay2[b] <= lane_delay1[b];
        lane_delay3[b] <= lane_delay2[b];
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        bank_delay1[e] <= rd_bank[e];
        bank_delay2[e] <= bank_delay1[e];
        bank_delay3[e] <= bank_delay2[e];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_value[b] = a_result[b][{lane_delay3[b], 3'd0} +: 7];
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      rd_value[e] = lane_value[bank_delay3[e]];
    end
  end

  // ---------------------------------------------------------------
  // One request a bank and port
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        assert ((read_hit[b] & (read_hit[b] - 1'b1)) == '0);
        assert ((write_hit[b] & (write_hit[b] - 1'b1)) == '0);
      end
    end
  end

endmodule
