// ---------------------------------------------------------------
// llr_store.sv : four LLR banks with their access muxing
// ---------------------------------------------------------------

module llr_store #(
  parameter int NUM_ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        outer_mode,
  // inner engines, own bank
  input  logic        inner_a_hi     [NUM_ENGINES],
  input  logic        inner_b_hi     [NUM_ENGINES],
  input  logic        inner_a_en     [NUM_ENGINES],
  input  logic        inner_a_we     [NUM_ENGINES],
  input  logic [8:0]  inner_a_addr   [NUM_ENGINES],
  input  logic [31:0] inner_a_wdata  [NUM_ENGINES],
  input  logic [31:0] inner_a_mask   [NUM_ENGINES],
  output logic [31:0] inner_a_rdata  [NUM_ENGINES],
  input  logic        inner_b_en     [NUM_ENGINES],
  input  logic        inner_b_we     [NUM_ENGINES],
  input  logic [8:0]  inner_b_addr   [NUM_ENGINES],
  input  logic [31:0] inner_b_wdata  [NUM_ENGINES],
  input  logic [31:0] inner_b_mask   [NUM_ENGINES],
  output logic [31:0] inner_b_rdata  [NUM_ENGINES],
  // outer decoders, crossbar
  input  logic        outer_rd_en    [NUM_ENGINES],
  input  logic [1:0]  outer_rd_bank  [NUM_ENGINES],
  input  logic [8:0]  outer_rd_word  [NUM_ENGINES],
  input  logic [1:0]  outer_rd_lane  [NUM_ENGINES],
  output logic [6:0]  outer_rd_value [NUM_ENGINES],
  input  logic        outer_wr_en    [NUM_ENGINES],
  input  logic [1:0]  outer_wr_bank  [NUM_ENGINES],
  input  logic [8:0]  outer_wr_word  [NUM_ENGINES],
  input  logic [1:0]  outer_wr_lane  [NUM_ENGINES],
  input  logic [6:0]  outer_wr_value [NUM_ENGINES],
  // outer decoders, own bank
  input  logic        own_a_en       [NUM_ENGINES],
  input  logic        own_a_we       [NUM_ENGINES],
  input  logic        own_a_hi       [NUM_ENGINES],
  input  logic [8:0]  own_a_addr     [NUM_ENGINES],
  input  logic [31:0] own_a_wdata    [NUM_ENGINES],
  output logic [31:0] own_a_rdata    [NUM_ENGINES],
  input  logic        own_b_en       [NUM_ENGINES],
  input  logic        own_b_hi       [NUM_ENGINES],
  input  logic [8:0]  own_b_addr     [NUM_ENGINES],
  input  logic [31:0] own_b_wdata    [NUM_ENGINES],
  // controller reads, port B
  input  logic        ctrl_en        [4],
  input  logic [8:0]  ctrl_addr      [4],
  output logic [31:0] ctrl_rdata     [4],
  // memory test, one select a bank and one fail flag a port
  input  logic        test_active,
  input  logic        test_clear,
  input  logic [3:0]  test_select,
  input  logic        test_bist_en,
  input  logic        test_access,
  input  logic        test_write,
  input  logic [8:0]  test_addr,
  input  logic        test_even,
  input  logic        test_odd,
  input  logic        test_masked,
  input  logic        test_port,
  input  logic        test_compare,
  input  logic        test_expect_even,
  input  logic        test_expect_odd,
  output logic [3:0]  test_fail_a,
  output logic [3:0]  test_fail_b
);

  // ---------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------

  logic        cross_a_en    [4];
  logic [8:0]  cross_a_addr  [4];
  logic        cross_b_en    [4];
  logic [8:0]  cross_b_addr  [4];
  logic [1:0]  cross_b_lane  [4];
  logic [6:0]  cross_b_value [4];
  logic [31:0] a_result      [4];

  llr_crossbar #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_crossbar (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_en    (outer_rd_en),
    .rd_bank  (outer_rd_bank),
    .rd_word  (outer_rd_word),
    .rd_lane  (outer_rd_lane),
    .rd_value (outer_rd_value),
    .wr_en    (outer_wr_en),
    .wr_bank  (outer_wr_bank),
    .wr_word  (outer_wr_word),
    .wr_lane  (outer_wr_lane),
    .wr_value (outer_wr_value),
    .a_en     (cross_a_en),
    .a_addr   (cross_a_addr),
    .a_result (a_result),
    .b_en     (cross_b_en),
    .b_addr   (cross_b_addr),
    .b_lane   (cross_b_lane),
    .b_value  (cross_b_value)
  );

  // ---------------------------------------------------------------
  // Bank owners
  // ---------------------------------------------------------------

  // With two engines, engine e owns banks 2e and 2e+1 and names one of
  // them on each port by its hi bit.
  function automatic int owner(input int bank);
    return NUM_ENGINES == 4 ? bank : bank / 2;
  endfunction

  function automatic logic owns(input int bank, input logic hi);
    return NUM_ENGINES == 4 || hi == 1'(bank % 2);
  endfunction

  // ---------------------------------------------------------------
  // Outer requests
  // ---------------------------------------------------------------

  // The outer requests are registered here and reach the banks one
  // cycle after the decoders issue them. A port A read of the word
  // that port B writes in the same cycle is dropped, and the
  // write-through data of port B is returned to the port A requester.
  logic       own_a          [4];
  logic       own_b          [4];
  logic       request_a_en   [4];
  logic       request_a_we   [4];
  logic [8:0] request_a_addr [4];
  logic       request_b_en   [4];
  logic [8:0] request_b_addr [4];
  logic       outer_meet     [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      own_a[b]          = own_a_en[owner(b)] && owns(b, own_a_hi[owner(b)]);
      own_b[b]          = own_b_en[owner(b)] && owns(b, own_b_hi[owner(b)]);
      request_a_en[b]   = cross_a_en[b] || own_a[b];
      request_a_we[b]   = own_a[b] && own_a_we[owner(b)];
      request_a_addr[b] = cross_a_en[b] ? cross_a_addr[b] : own_a_addr[owner(b)];
      request_b_en[b]   = cross_b_en[b] || own_b[b];
      request_b_addr[b] = cross_b_en[b] ? cross_b_addr[b] : own_b_addr[owner(b)];
      outer_meet[b]     = request_a_en[b] && !request_a_we[b] && request_b_en[b]
                          && request_a_addr[b] == request_b_addr[b];
    end
  end

  logic       outer_a_en    [4];
  logic       outer_a_we    [4];
  logic [8:0] outer_a_addr  [4];
  logic       outer_through [4];
  logic       outer_b_en    [4];
  logic [8:0] outer_b_addr  [4];
  logic       outer_b_cross [4];
  logic [1:0] outer_b_lane  [4];
  logic [6:0] outer_b_value [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        outer_a_en[b]    <= 1'b0;
        outer_a_we[b]    <= 1'b0;
        outer_a_addr[b]  <= '0;
        outer_through[b] <= 1'b0;
        outer_b_en[b]    <= 1'b0;
        outer_b_addr[b]  <= '0;
        outer_b_cross[b] <= 1'b0;
        outer_b_lane[b]  <= '0;
        outer_b_value[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        outer_a_en[b]    <= request_a_en[b] && !outer_meet[b];
        outer_a_we[b]    <= request_a_we[b];
        outer_a_addr[b]  <= request_a_addr[b];
        outer_through[b] <= outer_meet[b];
        outer_b_en[b]    <= request_b_en[b];
        outer_b_addr[b]  <= request_b_addr[b];
        outer_b_cross[b] <= cross_b_en[b];
        outer_b_lane[b]  <= cross_b_lane[b];
        outer_b_value[b] <= cross_b_value[b];
      end
    end
  end

  // ---------------------------------------------------------------
  // Mode
  // ---------------------------------------------------------------

  // Each port has its own copy of outer_mode, one cycle late, which
  // matches the registered outer requests. The controller leaves the
  // cycle after the outer half free of inner and read-back requests.
  logic mode_a [4];
  logic mode_b [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        mode_a[b] <= 1'b0;
        mode_b[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        mode_a[b] <= outer_mode;
        mode_b[b] <= outer_mode;
      end
    end
  end

  // ---------------------------------------------------------------
  // Port requests by mode
  // ---------------------------------------------------------------

  // The own-bank write data stay in the decoders' registers for the
  // whole slot, so they are taken from there without a register here.
  logic        inner_a       [4];
  logic        inner_b       [4];
  logic        inner_through [4];
  logic        through       [4];
  logic        a_en          [4];
  logic        a_we          [4];
  logic [8:0]  a_addr        [4];
  logic [31:0] a_wdata       [4];
  logic [31:0] a_mask        [4];
  logic        b_en          [4];
  logic        b_we          [4];
  logic [8:0]  b_addr        [4];
  logic [31:0] b_wdata       [4];
  logic [31:0] b_mask        [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      inner_a[b]       = inner_a_en[owner(b)] && owns(b, inner_a_hi[owner(b)]);
      inner_b[b]       = inner_b_en[owner(b)] && owns(b, inner_b_hi[owner(b)]);
      inner_through[b] = inner_a[b] && !inner_a_we[owner(b)] && inner_b[b] && inner_b_we[owner(b)]
                         && !ctrl_en[b] && inner_a_addr[owner(b)] == inner_b_addr[owner(b)];

      if (mode_a[b]) begin
        through[b] = outer_through[b];
        a_en[b]    = outer_a_en[b];
        a_we[b]    = outer_a_we[b];
        a_addr[b]  = outer_a_addr[b];
        a_wdata[b] = own_a_wdata[owner(b)];
        a_mask[b]  = '1;
      end else begin
        through[b] = inner_through[b];
        a_en[b]    = inner_a[b] && !inner_through[b];
        a_we[b]    = inner_a_we[owner(b)];
        a_addr[b]  = inner_a_addr[owner(b)];
        a_wdata[b] = inner_a_wdata[owner(b)];
        a_mask[b]  = inner_a_mask[owner(b)];
      end

      if (mode_b[b]) begin
        b_en[b]    = outer_b_en[b];
        b_we[b]    = 1'b1;
        b_addr[b]  = outer_b_addr[b];
        b_wdata[b] = outer_b_cross[b] ? {4{1'b0, outer_b_value[b]}} : own_b_wdata[owner(b)];
        b_mask[b]  = outer_b_cross[b] ? 32'h7f << {outer_b_lane[b], 3'd0} : '1;
      end else begin
        b_en[b]    = ctrl_en[b] || inner_b[b];
        b_we[b]    = !ctrl_en[b] && inner_b_we[owner(b)];
        b_addr[b]  = ctrl_en[b] ? ctrl_addr[b] : inner_b_addr[owner(b)];
        b_wdata[b] = inner_b_wdata[owner(b)];
        b_mask[b]  = inner_b_mask[owner(b)];
      end
    end
  end

  // ---------------------------------------------------------------
  // Write-through delay
  // ---------------------------------------------------------------

  logic through_delay1 [4];
  logic through_delay2 [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        through_delay1[b] <= 1'b0;
        through_delay2[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        through_delay1[b] <= through[b];
        through_delay2[b] <= through_delay1[b];
      end
    end
  end

  // ---------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------

  logic [31:0] a_rdata [4];
  logic [31:0] b_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    llr_sram u_sram (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .a_en             (a_en[b]),
      .a_we             (a_we[b]),
      .a_addr           (a_addr[b]),
      .a_wdata          (a_wdata[b]),
      .a_mask           (a_mask[b]),
      .a_rdata          (a_rdata[b]),
      .b_en             (b_en[b]),
      .b_we             (b_we[b]),
      .b_addr           (b_addr[b]),
      .b_wdata          (b_wdata[b]),
      .b_mask           (b_mask[b]),
      .b_rdata          (b_rdata[b]),
      .test_active      (test_active),
      .test_clear       (test_clear),
      .test_select      (test_select[b]),
      .test_bist_en     (test_bist_en),
      .test_access      (test_access),
      .test_write       (test_write),
      .test_addr        (test_addr),
      .test_even        (test_even),
      .test_odd         (test_odd),
      .test_masked      (test_masked),
      .test_port        (test_port),
      .test_compare     (test_compare),
      .test_expect_even (test_expect_even),
      .test_expect_odd  (test_expect_odd),
      .test_fail_a      (test_fail_a[b]),
      .test_fail_b      (test_fail_b[b])
    );

    assign a_result[b]   = through_delay2[b] ? b_rdata[b] : a_rdata[b];
    assign ctrl_rdata[b] = b_rdata[b];
  end

  // ---------------------------------------------------------------
  // Read data to the engines
  // ---------------------------------------------------------------

  if (NUM_ENGINES == 4) begin : g_four
    for (genvar e = 0; e < 4; e++) begin : g_engine
      assign inner_a_rdata[e] = a_result[e];
      assign inner_b_rdata[e] = b_rdata[e];
      assign own_a_rdata[e]   = a_result[e];
    end
  end else begin : g_two
    logic outer_a_hi  [2];
    logic a_hi_delay1 [2];
    logic a_hi_delay2 [2];
    logic b_hi_delay1 [2];
    logic b_hi_delay2 [2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int e = 0; e < 2; e++) begin
          outer_a_hi[e]  <= 1'b0;
          a_hi_delay1[e] <= 1'b0;
          a_hi_delay2[e] <= 1'b0;
          b_hi_delay1[e] <= 1'b0;
          b_hi_delay2[e] <= 1'b0;
        end
      end else begin
        for (int e = 0; e < 2; e++) begin
          outer_a_hi[e]  <= own_a_hi[e];
          a_hi_delay1[e] <= mode_a[2 * e] ? outer_a_hi[e] : inner_a_hi[e];
          a_hi_delay2[e] <= a_hi_delay1[e];
          b_hi_delay1[e] <= inner_b_hi[e];
          b_hi_delay2[e] <= b_hi_delay1[e];
        end
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_engine
      assign inner_a_rdata[e] = a_result[2 * e + 32'(a_hi_delay2[e])];
      assign inner_b_rdata[e] = b_rdata[2 * e + 32'(b_hi_delay2[e])];
      assign own_a_rdata[e]   = a_result[2 * e + 32'(a_hi_delay2[e])];
    end
  end

  // ---------------------------------------------------------------
  // Request checks
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        assert (!(cross_a_en[b] && own_a[b]));
        assert (!(cross_b_en[b] && own_b[b]));
        assert (!(!mode_a[b] && (outer_a_en[b] || outer_through[b])));
        assert (!(!mode_b[b] && outer_b_en[b]));
        assert (!((outer_mode || mode_a[b]) && inner_a[b]));
        assert (!((outer_mode || mode_b[b]) && (inner_b[b] || ctrl_en[b])));
        assert (!(!mode_b[b] && ctrl_en[b] && inner_b[b]));
      end
    end
  end

endmodule
