// ---------------------------------------------------------------
// scppm_dec.sv : SCPPM decoder block top
// ---------------------------------------------------------------

module scppm_dec #(
  parameter int NUM_ENGINES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Slot stream
  input  logic        slot_valid,
  output logic        slot_ready,
  input  logic [95:0] slot_data,
  input  logic        slot_last,

  // Decoded stream
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_last,

  // AHB-Lite subordinate
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // Test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Driven by the chains once they are stitched
  assign scan_out = '0;

  // ---------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------

  logic rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  // ---------------------------------------------------------------
  // Registers and crossings
  // ---------------------------------------------------------------

  logic        cfg_rx_enable;
  logic [7:0]  cfg_scale;
  logic [3:0]  cfg_iter_limit;
  logic        cfg_early_stop;
  logic        cfg_taken;
  logic        ev_decoded;
  logic        ev_crc_fail;
  logic        ev_framing;
  logic        st_decoding;
  logic [1:0]  buffer_busy;
  logic [3:0]  st_last_iterations;
  logic        st_last_crc;
  logic        cfg_check;
  logic [4:0]  cfg_check_macro;
  logic        mbist_start;
  logic        receiving;
  logic        mbist_running;
  logic        mbist_done;
  logic        mbist_refused;
  logic        mbist_pending;
  logic [13:0] fail_map;
  logic [18:0] first_fail;

  reg_interface u_regs (
    .ahb_hclk           (ahb_hclk),
    .ahb_hresetn        (ahb_hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .core_clk           (core_clk),
    .core_rst_n         (rst_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .cfg_rx_enable      (cfg_rx_enable),
    .cfg_scale          (cfg_scale),
    .cfg_iter_limit     (cfg_iter_limit),
    .cfg_early_stop     (cfg_early_stop),
    .cfg_taken          (cfg_taken),
    .ev_decoded         (ev_decoded),
    .ev_crc_fail        (ev_crc_fail),
    .ev_framing         (ev_framing),
    .st_decoding        (st_decoding),
    .st_buffers_busy    (buffer_busy),
    .st_last_iterations (st_last_iterations),
    .st_last_crc        (st_last_crc),
    .cfg_check          (cfg_check),
    .cfg_check_macro    (cfg_check_macro),
    .mbist_start        (mbist_start),
    .st_receiving       (receiving),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_done),
    .mbist_refused      (mbist_refused),
    .mbist_pending      (mbist_pending),
    .mbist_fail_map     (fail_map),
    .mbist_first_fail   (first_fail)
  );

  // ---------------------------------------------------------------
  // Memory test controller
  // ---------------------------------------------------------------

  logic        hold_reception;
  logic        writing;
  logic        test_active;
  logic        cmd_clear;
  logic [9:0]  cmd_select;
  logic        cmd_bist_en;
  logic        cmd_access;
  logic        cmd_write;
  logic [8:0]  cmd_addr;
  logic        cmd_even;
  logic        cmd_odd;
  logic        cmd_masked;
  logic        cmd_port;
  logic        cmp_valid;
  logic        cmp_even;
  logic        cmp_odd;
  logic [5:0]  slot_fail;
  logic [3:0]  bank_fail_a;
  logic [3:0]  bank_fail_b;

  // Collars 0 to 5 are the slot macros, 6 to 9 port A and 10 to 13
  // port B of the banks.
  assign fail_map = {bank_fail_b, bank_fail_a, slot_fail};

  mem_test_ctrl u_mem_test (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (mbist_start),
    .start_rx_enable   (cfg_rx_enable),
    .start_check       (cfg_check),
    .start_check_macro (cfg_check_macro),
    .receiving         (receiving),
    .writing           (writing),
    .slot_ready        (slot_ready),
    .buffer_busy       (buffer_busy),
    .decoding          (st_decoding),
    .hold_reception    (hold_reception),
    .test_active       (test_active),
    .cmd_clear         (cmd_clear),
    .cmd_select        (cmd_select),
    .cmd_bist_en       (cmd_bist_en),
    .cmd_access        (cmd_access),
    .cmd_write         (cmd_write),
    .cmd_addr          (cmd_addr),
    .cmd_even          (cmd_even),
    .cmd_odd           (cmd_odd),
    .cmd_masked        (cmd_masked),
    .cmd_port          (cmd_port),
    .cmp_valid         (cmp_valid),
    .cmp_even          (cmp_even),
    .cmp_odd           (cmp_odd),
    .fail_map          (fail_map),
    .running           (mbist_running),
    .done              (mbist_done),
    .refused           (mbist_refused),
    .pending           (mbist_pending),
    .first_fail        (first_fail)
  );

  // ---------------------------------------------------------------
  // Packer and slot store
  // ---------------------------------------------------------------

  logic                         odd_cycle;
  logic                         write_en;
  logic [8:0]                   write_addr;
  logic [2:0]                   write_slice;
  logic [47:0]                  write_data;
  logic                         next_buffer;
  logic [7:0]                   next_scale;
  logic [3:0]                   next_iter_limit;
  logic                         next_early_stop;
  logic [15:0]                  next_sequence;
  logic                         buffer_release;
  logic                         release_index;
  logic                         read_buffer;
  logic [NUM_ENGINES-1:0][95:0] slot_field;

  input_packer u_packer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_valid      (slot_valid),
    .slot_ready      (slot_ready),
    .slot_data       (slot_data),
    .slot_last       (slot_last),
    .cfg_taken       (cfg_taken),
    .cfg_rx_enable   (cfg_rx_enable),
    .cfg_scale       (cfg_scale),
    .cfg_iter_limit  (cfg_iter_limit),
    .cfg_early_stop  (cfg_early_stop),
    .hold_reception  (hold_reception),
    .receiving       (receiving),
    .writing         (writing),
    .odd_cycle       (odd_cycle),
    .write_en        (write_en),
    .write_addr      (write_addr),
    .write_slice     (write_slice),
    .write_data      (write_data),
    .buffer_busy     (buffer_busy),
    .next_buffer     (next_buffer),
    .next_scale      (next_scale),
    .next_iter_limit (next_iter_limit),
    .next_early_stop (next_early_stop),
    .next_sequence   (next_sequence),
    .buffer_release  (buffer_release),
    .release_index   (release_index),
    .ev_framing      (ev_framing)
  );

  logic       slot_rd           [NUM_ENGINES];
  logic [7:0] slot_row          [NUM_ENGINES];
  logic       slot_field_hi     [NUM_ENGINES];

  slot_store #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_slot_store (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .odd_cycle        (odd_cycle),
    .write_en         (write_en),
    .write_addr       (write_addr),
    .write_slice      (write_slice),
    .write_data       (write_data),
    .read_buffer      (read_buffer),
    .slot_rd          (slot_rd[0]),
    .slot_row         (slot_row[0]),
    .slot_field_hi    (slot_field_hi[0]),
    .slot_field       (slot_field),
    .test_active      (test_active),
    .test_clear       (cmd_clear),
    .test_select      (cmd_select[5:0]),
    .test_bist_en     (cmd_bist_en),
    .test_access      (cmd_access),
    .test_write       (cmd_write),
    .test_addr        (cmd_addr),
    .test_even        (cmd_even),
    .test_odd         (cmd_odd),
    .test_masked      (cmd_masked),
    .test_compare     (cmp_valid),
    .test_expect_even (cmp_even),
    .test_expect_odd  (cmp_odd),
    .test_fail        (slot_fail)
  );

  // ---------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------

  logic        inner_start;
  logic        inner_abandon;
  logic        first_iter;
  logic [7:0]  scale;
  logic        outer_start;
  logic        outer_mode;

  logic        inner_done        [NUM_ENGINES];
  logic [3:0]  sched_window      [NUM_ENGINES];
  logic        sched_first_half  [NUM_ENGINES];
  logic [1:0]  sched_phase       [NUM_ENGINES];
  logic        sched_active      [NUM_ENGINES];
  logic        inner_a_hi        [NUM_ENGINES];
  logic        inner_a_en        [NUM_ENGINES];
  logic        inner_a_we        [NUM_ENGINES];
  logic [8:0]  inner_a_addr      [NUM_ENGINES];
  logic [31:0] inner_a_wdata     [NUM_ENGINES];
  logic [31:0] inner_a_mask      [NUM_ENGINES];
  logic [31:0] inner_a_rdata     [NUM_ENGINES];
  logic        inner_b_hi        [NUM_ENGINES];
  logic        inner_b_en        [NUM_ENGINES];
  logic        inner_b_we        [NUM_ENGINES];
  logic [8:0]  inner_b_addr      [NUM_ENGINES];
  logic [31:0] inner_b_wdata     [NUM_ENGINES];
  logic [31:0] inner_b_mask      [NUM_ENGINES];
  logic [31:0] inner_b_rdata     [NUM_ENGINES];
  logic [8:0]  alpha_end         [NUM_ENGINES];
  logic [8:0]  beta_start        [NUM_ENGINES];
  logic        outer_done        [NUM_ENGINES];
  logic        outer_busy        [NUM_ENGINES];
  logic        outer_rd_en       [NUM_ENGINES];
  logic [1:0]  outer_rd_bank     [NUM_ENGINES];
  logic [8:0]  outer_rd_word     [NUM_ENGINES];
  logic [1:0]  outer_rd_lane     [NUM_ENGINES];
  logic [6:0]  outer_rd_value    [NUM_ENGINES];
  logic        outer_wr_en       [NUM_ENGINES];
  logic [1:0]  outer_wr_bank     [NUM_ENGINES];
  logic [8:0]  outer_wr_word     [NUM_ENGINES];
  logic [1:0]  outer_wr_lane     [NUM_ENGINES];
  logic [6:0]  outer_wr_value    [NUM_ENGINES];
  logic        own_a_en          [NUM_ENGINES];
  logic        own_a_we          [NUM_ENGINES];
  logic        own_a_hi          [NUM_ENGINES];
  logic [8:0]  own_a_addr        [NUM_ENGINES];
  logic [31:0] own_a_wdata       [NUM_ENGINES];
  logic [31:0] own_a_rdata       [NUM_ENGINES];
  logic        own_b_en          [NUM_ENGINES];
  logic        own_b_hi          [NUM_ENGINES];
  logic [8:0]  own_b_addr        [NUM_ENGINES];
  logic [31:0] own_b_wdata       [NUM_ENGINES];
  logic [26:0] outer_alpha_end   [NUM_ENGINES];
  logic [26:0] outer_beta_start  [NUM_ENGINES];

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic [8:0]  alpha_start_in;
    logic [8:0]  beta_end_in;
    logic [26:0] outer_alpha_start_in;
    logic [26:0] outer_beta_end_in;

    // Metrics between neighbours, unused at the codeword ends
    if (e == 0) begin : g_first
      assign alpha_start_in       = '0;
      assign outer_alpha_start_in = '0;
    end else begin : g_inside_start
      assign alpha_start_in       = alpha_end[e-1];
      assign outer_alpha_start_in = outer_alpha_end[e-1];
    end

    if (e == NUM_ENGINES - 1) begin : g_last
      assign beta_end_in       = '0;
      assign outer_beta_end_in = '0;
    end else begin : g_inside_end
      assign beta_end_in       = beta_start[e+1];
      assign outer_beta_end_in = outer_beta_start[e+1];
    end

    siso_engine #(
      .NUM_ENGINES (NUM_ENGINES),
      .ENGINE      (e)
    ) u_engine (
      .clk                  (core_clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .start                (inner_start),
      .abandon              (inner_abandon),
      .first_iter           (first_iter),
      .scale                (scale),
      .done                 (inner_done[e]),
      .slot_rd              (slot_rd[e]),
      .slot_row             (slot_row[e]),
      .slot_field_hi        (slot_field_hi[e]),
      .sched_window         (sched_window[e]),
      .sched_first_half     (sched_first_half[e]),
      .sched_phase          (sched_phase[e]),
      .sched_active         (sched_active[e]),
      .slot_field           (slot_field[e]),
      .bank_hi              (inner_a_hi[e]),
      .a_en                 (inner_a_en[e]),
      .a_we                 (inner_a_we[e]),
      .a_addr               (inner_a_addr[e]),
      .a_wdata              (inner_a_wdata[e]),
      .a_mask               (inner_a_mask[e]),
      .a_rdata              (inner_a_rdata[e]),
      .b_bank_hi            (inner_b_hi[e]),
      .b_en                 (inner_b_en[e]),
      .b_we                 (inner_b_we[e]),
      .b_addr               (inner_b_addr[e]),
      .b_wdata              (inner_b_wdata[e]),
      .b_mask               (inner_b_mask[e]),
      .b_rdata              (inner_b_rdata[e]),
      .alpha_start_in       (alpha_start_in),
      .alpha_end_out        (alpha_end[e]),
      .beta_end_in          (beta_end_in),
      .beta_start_out       (beta_start[e]),
      .outer_start          (outer_start),
      .outer_first_iter     (first_iter),
      .outer_done           (outer_done[e]),
      .outer_busy           (outer_busy[e]),
      .outer_rd_en          (outer_rd_en[e]),
      .outer_rd_bank        (outer_rd_bank[e]),
      .outer_rd_word        (outer_rd_word[e]),
      .outer_rd_lane        (outer_rd_lane[e]),
      .outer_rd_value       (outer_rd_value[e]),
      .outer_wr_en          (outer_wr_en[e]),
      .outer_wr_bank        (outer_wr_bank[e]),
      .outer_wr_word        (outer_wr_word[e]),
      .outer_wr_lane        (outer_wr_lane[e]),
      .outer_wr_value       (outer_wr_value[e]),
      .own_a_en             (own_a_en[e]),
      .own_a_we             (own_a_we[e]),
      .own_a_hi             (own_a_hi[e]),
      .own_a_addr           (own_a_addr[e]),
      .own_a_wdata          (own_a_wdata[e]),
      .own_a_rdata          (own_a_rdata[e]),
      .own_b_en             (own_b_en[e]),
      .own_b_hi             (own_b_hi[e]),
      .own_b_addr           (own_b_addr[e]),
      .own_b_wdata          (own_b_wdata[e]),
      .outer_alpha_start_in (outer_alpha_start_in),
      .outer_alpha_end_out  (outer_alpha_end[e]),
      .outer_beta_end_in    (outer_beta_end_in),
      .outer_beta_start_out (outer_beta_start[e])
    );
  end

  // ---------------------------------------------------------------
  // LLR store
  // ---------------------------------------------------------------

  logic [3:0]  ctrl_en;
  logic [8:0]  ctrl_addr;
  logic        ctrl_bank_en    [4];
  logic [8:0]  ctrl_bank_addr  [4];
  logic [31:0] ctrl_bank_rdata [4];
  logic [17:0] decision_rdata  [4];

  for (genvar b = 0; b < 4; b++) begin : g_ctrl_port
    assign ctrl_bank_en[b]   = ctrl_en[b];
    assign ctrl_bank_addr[b] = ctrl_addr;
    assign decision_rdata[b] = ctrl_bank_rdata[b][17:0];
  end

  llr_store #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_llr_store (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .outer_mode       (outer_mode),
    .inner_a_hi       (inner_a_hi),
    .inner_b_hi       (inner_b_hi),
    .inner_a_en       (inner_a_en),
    .inner_a_we       (inner_a_we),
    .inner_a_addr     (inner_a_addr),
    .inner_a_wdata    (inner_a_wdata),
    .inner_a_mask     (inner_a_mask),
    .inner_a_rdata    (inner_a_rdata),
    .inner_b_en       (inner_b_en),
    .inner_b_we       (inner_b_we),
    .inner_b_addr     (inner_b_addr),
    .inner_b_wdata    (inner_b_wdata),
    .inner_b_mask     (inner_b_mask),
    .inner_b_rdata    (inner_b_rdata),
    .outer_rd_en      (outer_rd_en),
    .outer_rd_bank    (outer_rd_bank),
    .outer_rd_word    (outer_rd_word),
    .outer_rd_lane    (outer_rd_lane),
    .outer_rd_value   (outer_rd_value),
    .outer_wr_en      (outer_wr_en),
    .outer_wr_bank    (outer_wr_bank),
    .outer_wr_word    (outer_wr_word),
    .outer_wr_lane    (outer_wr_lane),
    .outer_wr_value   (outer_wr_value),
    .own_a_en         (own_a_en),
    .own_a_we         (own_a_we),
    .own_a_hi         (own_a_hi),
    .own_a_addr       (own_a_addr),
    .own_a_wdata      (own_a_wdata),
    .own_a_rdata      (own_a_rdata),
    .own_b_en         (own_b_en),
    .own_b_hi         (own_b_hi),
    .own_b_addr       (own_b_addr),
    .own_b_wdata      (own_b_wdata),
    .ctrl_en          (ctrl_bank_en),
    .ctrl_addr        (ctrl_bank_addr),
    .ctrl_rdata       (ctrl_bank_rdata),
    .test_active      (test_active),
    .test_clear       (cmd_clear),
    .test_select      (cmd_select[9:6]),
    .test_bist_en     (cmd_bist_en),
    .test_access      (cmd_access),
    .test_write       (cmd_write),
    .test_addr        (cmd_addr),
    .test_even        (cmd_even),
    .test_odd         (cmd_odd),
    .test_masked      (cmd_masked),
    .test_port        (cmd_port),
    .test_compare     (cmp_valid),
    .test_expect_even (cmp_even),
    .test_expect_odd  (cmp_odd),
    .test_fail_a      (bank_fail_a),
    .test_fail_b      (bank_fail_b)
  );

  // ---------------------------------------------------------------
  // Iteration controller and output
  // ---------------------------------------------------------------

  logic        out_start;
  logic        out_word_request;
  logic        out_word_space;
  logic        out_word_valid;
  logic [17:0] out_word_bits;
  logic        status_valid;
  logic [31:0] status_word;
  logic        status_accepted;

  iteration_ctrl u_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .odd_cycle          (odd_cycle),
    .buffer_busy        (buffer_busy),
    .next_buffer        (next_buffer),
    .next_scale         (next_scale),
    .next_iter_limit    (next_iter_limit),
    .next_early_stop    (next_early_stop),
    .next_sequence      (next_sequence),
    .buffer_release     (buffer_release),
    .release_index      (release_index),
    .read_buffer        (read_buffer),
    .ev_framing         (ev_framing),
    .inner_start        (inner_start),
    .inner_abandon      (inner_abandon),
    .first_iter         (first_iter),
    .scale              (scale),
    .inner_done         (inner_done[0]),
    .sched_window       (sched_window[0]),
    .sched_first_half   (sched_first_half[0]),
    .sched_phase        (sched_phase[0]),
    .sched_active       (sched_active[0]),
    .outer_start        (outer_start),
    .outer_mode         (outer_mode),
    .outer_done         (outer_done[0]),
    .outer_busy         (outer_busy[0]),
    .ctrl_en            (ctrl_en),
    .ctrl_addr          (ctrl_addr),
    .ctrl_rdata         (decision_rdata),
    .out_start          (out_start),
    .out_word_request   (out_word_request),
    .out_word_space     (out_word_space),
    .out_word_valid     (out_word_valid),
    .out_word_bits      (out_word_bits),
    .status_valid       (status_valid),
    .status_word        (status_word),
    .status_accepted    (status_accepted),
    .ev_decoded         (ev_decoded),
    .ev_crc_fail        (ev_crc_fail),
    .st_decoding        (st_decoding),
    .st_last_iterations (st_last_iterations),
    .st_last_crc        (st_last_crc)
  );

  output_stream u_output (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (out_start),
    .word_request    (out_word_request),
    .word_space      (out_word_space),
    .word_valid      (out_word_valid),
    .word_bits       (out_word_bits),
    .status_valid    (status_valid),
    .status_word     (status_word),
    .status_accepted (status_accepted),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_last        (dec_last)
  );

endmodule
