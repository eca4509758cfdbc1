// ---------------------------------------------------------------
// reg_interface.sv : registers, counters and clock-domain crossings
// ---------------------------------------------------------------

module reg_interface (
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
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  output logic        cfg_rx_enable,
  output logic [7:0]  cfg_scale,
  output logic [3:0]  cfg_iter_limit,
  output logic        cfg_early_stop,
  output logic        cfg_taken,
  output logic        cfg_check,
  output logic [4:0]  cfg_check_macro,
  output logic        mbist_start,
  input  logic        ev_decoded,
  input  logic        ev_crc_fail,
  input  logic        ev_framing,
  input  logic        st_decoding,
  input  logic [1:0]  st_buffers_busy,
  input  logic [3:0]  st_last_iterations,
  input  logic        st_last_crc,
  input  logic        st_receiving,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_refused,
  input  logic        mbist_pending,
  input  logic [13:0] mbist_fail_map,
  input  logic [18:0] mbist_first_fail
);

  localparam logic [21:0] CONFIG_DEFAULT = {5'd0, 1'b0, 2'd0, 1'b1, 8'h10, 4'hA, 1'b0};

  logic [22:0]  config_held;
  logic         config_req;
  logic         config_ack;
  logic [146:0] status_held;
  logic         status_req;
  logic         status_ack;
  logic         fabric_alive;
  logic         core_alive;

  // ---------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------

  ahb_regs u_ahb_regs (
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .config_held   (config_held),
    .config_req    (config_req),
    .config_ack    (config_ack),
    .status_held   (status_held),
    .status_req    (status_req),
    .status_ack    (status_ack),
    .fabric_alive  (fabric_alive),
    .core_alive    (core_alive)
  );

  // ---------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------

  logic        fabric_alive_seen;
  logic        core_settled;
  logic        config_load;
  logic        status_start;
  logic        status_fresh;
  logic        config_seen;
  logic [31:0] codewords;
  logic [31:0] crc_fails;
  logic [31:0] framing_errors;
  logic [1:0]  cfg_sequence;
  logic [1:0]  taken_sequence;

  // Reset state
  // core_settled rises on the second edge after release, when the synchronizers of this side hold real samples.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive   <= 1'b0;
      core_settled <= 1'b0;
    end else begin
      core_alive   <= 1'b1;
      core_settled <= core_alive;
    end
  end

  sync_cell #(
    .WIDTH (1)
  ) u_fabric_state (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_alive),
    .q     (fabric_alive_seen)
  );

  // Configuration link reset
  logic config_link_rst_n;

  reset_sync u_config_link_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n & ahb_hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (config_link_rst_n)
  );

  // Configuration crossing
  // The fresh flag is read from the held word at the load and is not
  // kept.
  handshake_receiver #(
    .WIDTH      (22),
    .RESET_WORD (CONFIG_DEFAULT)
  ) u_config_receiver (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .link_rst_n (config_link_rst_n),
    .held       (config_held[21:0]),
    .req        (config_req),
    .ack        (config_ack),
    .word       ({cfg_check_macro, cfg_check, cfg_sequence, cfg_rx_enable, cfg_scale, cfg_iter_limit, cfg_early_stop}),
    .load       (config_load)
  );

  // Start rule
  // The first word after a core reset may have been held since before the reset, so only the second word, whose
  // transfer starts after the release, sets cfg_taken.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_seen <= 1'b0;
      cfg_taken   <= 1'b0;
    end else begin
      if (config_load) begin
        config_seen <= 1'b1;
      end
      if ((config_load && config_seen) || (core_settled && !fabric_alive_seen)) begin
        cfg_taken <= 1'b1;
      end
    end
  end

  // Memory test start
  // A word with a new start sequence starts a test once the configuration is taken, and the fabric's first word after
  // its own reset never does. The second word after a core reset is only a reference too, because it can carry a START
  // written before or during the reset while the first was held from before it. The taken sequence follows one cycle
  // late, with the controller's answer to the start.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_start    <= 1'b0;
      taken_sequence <= '0;
    end else begin
      mbist_start    <= config_load && cfg_taken && !config_held[22] && config_held[15:14] != cfg_sequence;
      taken_sequence <= cfg_sequence;
    end
  end

  // Counters
  core_counters u_core_counters (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .ev_decoded     (ev_decoded),
    .ev_crc_fail    (ev_crc_fail),
    .ev_framing     (ev_framing),
    .codewords      (codewords),
    .crc_fails      (crc_fails),
    .framing_errors (framing_errors)
  );

  // Fresh flag
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_fresh <= 1'b1;
    end else if (status_start) begin
      status_fresh <= 1'b0;
    end
  end

  // Status crossing
  handshake_sender #(
    .WIDTH (147)
  ) u_status_sender (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .settled (core_settled),
    .word    ({mbist_first_fail, mbist_fail_map, taken_sequence, mbist_pending, mbist_refused, |mbist_fail_map,
               mbist_done, mbist_running, st_receiving,
               status_fresh, cfg_taken, st_decoding, st_buffers_busy, st_last_iterations, st_last_crc,
               framing_errors, crc_fails, codewords}),
    .held    (status_held),
    .req     (status_req),
    .ack     (status_ack),
    .start   (status_start)
  );

endmodule
