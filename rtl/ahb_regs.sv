// ---------------------------------------------------------------
// ahb_regs.sv : fabric-side AHB-Lite register file
// ---------------------------------------------------------------

module ahb_regs (
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  output logic [22:0]  config_held,
  output logic         config_req,
  input  logic         config_ack,
  input  logic [146:0] status_held,
  input  logic         status_req,
  output logic         status_ack,
  output logic         fabric_alive,
  input  logic         core_alive
);

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------

  localparam logic [9:0]  ADDR_ID             = 10'h000;
  localparam logic [9:0]  ADDR_CTRL           = 10'h001;
  localparam logic [9:0]  ADDR_SCALE          = 10'h002;
  localparam logic [9:0]  ADDR_ITER_LIMIT     = 10'h003;
  localparam logic [9:0]  ADDR_EARLY_STOP     = 10'h004;
  localparam logic [9:0]  ADDR_STATUS         = 10'h005;
  localparam logic [9:0]  ADDR_INT_STATUS     = 10'h006;
  localparam logic [9:0]  ADDR_INT_ENABLE     = 10'h007;
  localparam logic [9:0]  ADDR_CODEWORDS      = 10'h008;
  localparam logic [9:0]  ADDR_CRC_FAILS      = 10'h009;
  localparam logic [9:0]  ADDR_FRAMING_ERRORS = 10'h00A;
  localparam logic [9:0]  ADDR_MBIST_CTRL     = 10'h00B;
  localparam logic [9:0]  ADDR_MBIST_STATUS   = 10'h00C;
  localparam logic [9:0]  ADDR_MBIST_FAIL     = 10'h00D;
  localparam logic [9:0]  ADDR_REVISION       = 10'h00E;

  localparam logic [31:0] ID_VALUE            = 32'h5343_5050;
  localparam logic [31:0] REVISION_VALUE      = 32'h0002_0000;

  // ---------------------------------------------------------------
  // Bus
  // ---------------------------------------------------------------

  logic       transfer;
  logic       write_pending;
  logic [9:0] address;

  // Address phase
  // The size is not decoded and the two low address bits are dropped, so every transfer acts on the whole addressed word.
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      write_pending <= 1'b0;
      address       <= '0;
    end else begin
      write_pending <= transfer && ahb_hwrite;
      if (transfer) begin
        address <= ahb_haddr[11:2];
      end
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // ---------------------------------------------------------------
  // Reset state
  // ---------------------------------------------------------------

  logic fabric_settled;
  logic core_alive_seen;

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      fabric_alive   <= 1'b0;
      fabric_settled <= 1'b0;
    end else begin
      fabric_alive   <= 1'b1;
      fabric_settled <= fabric_alive;
    end
  end

  sync_cell #(
    .WIDTH (1)
  ) u_core_state (
    .clk   (ahb_hclk),
    .rst_n (ahb_hresetn),
    .d     (core_alive),
    .q     (core_alive_seen)
  );

  // ---------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------

  logic       file_clk;
  logic       rx_enable;
  logic [7:0] scale;
  logic [3:0] iter_limit;
  logic       early_stop;
  logic [2:0] int_enable;
  logic       check;
  logic [4:0] check_macro;
  logic [1:0] start_sequence;
  logic       start_open;

  // Data phase writes
  clock_gate u_file_gate (
    .clk     (ahb_hclk),
    .enable  (write_pending),
    .scan_en (scan_en),
    .gclk    (file_clk)
  );

  always_ff @(posedge file_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      rx_enable      <= 1'b1;
      scale          <= 8'h10;
      iter_limit     <= 4'hA;
      early_stop     <= 1'b0;
      int_enable     <= 3'b000;
      check          <= 1'b0;
      check_macro    <= '0;
      start_sequence <= '0;
    end else begin
      if (address == ADDR_CTRL) begin
        rx_enable <= ahb_hwdata[0];
      end
      if (address == ADDR_SCALE) begin
        scale <= ahb_hwdata[7:0];
      end
      if (address == ADDR_ITER_LIMIT) begin
        iter_limit <= ahb_hwdata[3:0];
      end
      if (address == ADDR_EARLY_STOP) begin
        early_stop <= ahb_hwdata[0];
      end
      if (address == ADDR_INT_ENABLE) begin
        int_enable <= ahb_hwdata[2:0];
      end
      if (address == ADDR_MBIST_CTRL && !start_open) begin
        check       <= ahb_hwdata[1];
        check_macro <= ahb_hwdata[12:8];
        if (ahb_hwdata[0]) begin
          start_sequence <= start_sequence + 2'd1;
        end
      end
    end
  end

  // Fresh flag
  // The first word after a fabric reset carries the reset value of the start sequence, so a START written before
  // that word leaves makes the next word differ.
  logic config_fresh;
  logic config_start;

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      config_fresh <= 1'b1;
    end else if (config_start) begin
      config_fresh <= 1'b0;
    end
  end

  // Configuration crossing
  handshake_sender #(
    .WIDTH (23)
  ) u_config_sender (
    .clk     (ahb_hclk),
    .rst_n   (ahb_hresetn),
    .settled (fabric_settled),
    .word    ({config_fresh, check_macro, check, config_fresh ? 2'b00 : start_sequence,
               rx_enable, scale, iter_limit, early_stop}),
    .held    (config_held),
    .req     (config_req),
    .ack     (config_ack),
    .start   (config_start)
  );

  // ---------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------

  logic [146:0] status_word;
  logic         status_load;
  logic         status_new;
  logic [1:0]   words_seen;
  logic [95:0]  previous_counts;
  logic [31:0]  codewords;
  logic [31:0]  crc_fails;
  logic [31:0]  framing_errors;
  logic         last_crc;
  logic [3:0]   last_iterations;
  logic [1:0]   buffers_busy;
  logic         decoding;
  logic         config_taken;
  logic         status_fresh;
  logic         receiving;
  logic [4:0]   mbist_flags;
  logic [1:0]   taken_sequence;
  logic [1:0]   shown_sequence;
  logic [13:0]  fail_map;
  logic [18:0]  first_fail;

  // Status link reset
  logic status_link_rst_n;

  reset_sync u_status_link_reset (
    .clk       (ahb_hclk),
    .rst_n_in  (ahb_hresetn & core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (status_link_rst_n)
  );

  // Status crossing
  handshake_receiver #(
    .WIDTH      (147),
    .RESET_WORD ('0)
  ) u_status_receiver (
    .clk        (ahb_hclk),
    .rst_n      (ahb_hresetn),
    .link_rst_n (status_link_rst_n),
    .held       (status_held),
    .req        (status_req),
    .ack        (status_ack),
    .word       (status_word),
    .load       (status_load)
  );

  assign codewords       = status_word[31:0];
  assign crc_fails       = status_word[63:32];
  assign framing_errors  = status_word[95:64];
  assign last_crc        = status_word[96];
  assign last_iterations = status_word[100:97];
  assign buffers_busy    = status_word[102:101];
  assign decoding        = status_word[103];
  assign config_taken    = status_word[104];
  assign status_fresh    = status_word[105];
  assign receiving       = status_word[106];
  assign mbist_flags     = status_word[111:107];
  assign taken_sequence  = status_word[113:112];
  assign fail_map        = status_word[127:114];
  assign first_fail      = status_word[146:128];

  assign shown_sequence  = start_open ? start_sequence - 2'd1 : taken_sequence;

  // Reference counts
  // The previous word's counts trail the received word by one cycle, which is the cycle in which they are compared.
  // The first word after a fabric reset may have been held by the core since before that reset, so the first two
  // words only load the reference.
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      status_new      <= 1'b0;
      words_seen      <= 2'd0;
      previous_counts <= '0;
    end else begin
      status_new      <= status_load;
      previous_counts <= status_word[95:0];
      if (status_new && words_seen != 2'd2) begin
        words_seen <= words_seen + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Start tracking
  // ---------------------------------------------------------------

  // A START stays open until the core's answer to it has arrived, and MBIST_CTRL ignores writes meanwhile. Each step
  // of the start sequence then reaches the core in a word of its own with the CHECK fields written with it, and
  // TAKEN_SEQ shows the step before until the answer, so that it cannot meet SEQ on a value from before a reset. The
  // answer is the second status word loaded after the core acknowledged a word that carries the step, because the
  // first may have been formed before the core loaded it.
  logic start_write;
  logic start_carried;
  logic start_loaded;
  logic start_answer;

  assign start_write = write_pending && address == ADDR_MBIST_CTRL && ahb_hwdata[0] && !start_open;

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      start_open    <= 1'b0;
      start_carried <= 1'b0;
      start_loaded  <= 1'b0;
      start_answer  <= 1'b0;
    end else if (start_write) begin
      start_open    <= 1'b1;
      start_carried <= 1'b0;
      start_loaded  <= 1'b0;
      start_answer  <= 1'b0;
    end else if (start_open) begin
      if (!start_carried) begin
        start_carried <= config_start && !config_fresh;
      end else if (!start_loaded) begin
        start_loaded <= !config_req;
      end else if (status_load) begin
        start_answer <= 1'b1;
        start_open   <= !start_answer;
      end
    end
  end

  // ---------------------------------------------------------------
  // Interrupts
  // ---------------------------------------------------------------

  logic [2:0] int_status;
  logic [2:0] count_changed;
  logic [2:0] int_set;
  logic [2:0] int_clear;

  assign count_changed[0] = codewords != previous_counts[31:0];
  assign count_changed[1] = crc_fails != previous_counts[63:32];
  assign count_changed[2] = framing_errors != previous_counts[95:64];

  // A new event wins over a clear in the same cycle
  assign int_set   = (status_new && words_seen == 2'd2 && !status_fresh) ? count_changed : 3'b000;
  assign int_clear = (write_pending && address == ADDR_INT_STATUS) ? ahb_hwdata[2:0] : 3'b000;

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      int_status <= 3'b000;
    end else begin
      int_status <= (int_status & ~int_clear) | int_set;
    end
  end

  assign ahb_irq = |(int_status & int_enable);

  // ---------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------

  always_comb begin
    case (address)
      ADDR_ID:             ahb_hrdata = ID_VALUE;
      ADDR_CTRL:           ahb_hrdata = {31'd0, rx_enable};
      ADDR_SCALE:          ahb_hrdata = {24'd0, scale};
      ADDR_ITER_LIMIT:     ahb_hrdata = {28'd0, iter_limit};
      ADDR_EARLY_STOP:     ahb_hrdata = {31'd0, early_stop};
      ADDR_STATUS:         ahb_hrdata = {19'd0, last_crc, last_iterations, 2'd0, receiving, buffers_busy, decoding, config_taken, core_alive_seen};
      ADDR_INT_STATUS:     ahb_hrdata = {29'd0, int_status};
      ADDR_INT_ENABLE:     ahb_hrdata = {29'd0, int_enable};
      ADDR_CODEWORDS:      ahb_hrdata = codewords;
      ADDR_CRC_FAILS:      ahb_hrdata = crc_fails;
      ADDR_FRAMING_ERRORS: ahb_hrdata = framing_errors;
      ADDR_MBIST_CTRL:     ahb_hrdata = {19'd0, check_macro, 2'd0, start_sequence, 2'd0, check, 1'b0};
      ADDR_MBIST_STATUS:   ahb_hrdata = {2'd0, fail_map, 6'd0, shown_sequence, 3'd0, mbist_flags};
      ADDR_MBIST_FAIL:     ahb_hrdata = {first_fail[18], 3'd0, first_fail[17:14], 7'd0, first_fail[13:9], 3'd0, first_fail[8:0]};
      ADDR_REVISION:       ahb_hrdata = REVISION_VALUE;
      default:             ahb_hrdata = 32'd0;
    endcase
  end

endmodule
