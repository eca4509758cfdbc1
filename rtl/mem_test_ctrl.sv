// ---------------------------------------------------------------
// mem_test_ctrl.sv : memory test sequencer and result registers
// ---------------------------------------------------------------

module mem_test_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Start, with the fields of its configuration word
  input  logic        start,
  input  logic        start_rx_enable,
  input  logic        start_check,
  input  logic [4:0]  start_check_macro,

  // Decoder
  input  logic        receiving,
  input  logic        writing,
  input  logic        slot_ready,
  input  logic [1:0]  buffer_busy,
  input  logic        decoding,
  output logic        hold_reception,

  // Command bus
  output logic        test_active,
  output logic        cmd_clear,
  output logic [9:0]  cmd_select,
  output logic        cmd_bist_en,
  output logic        cmd_access,
  output logic        cmd_write,
  output logic [8:0]  cmd_addr,
  output logic        cmd_even,
  output logic        cmd_odd,
  output logic        cmd_masked,
  output logic        cmd_port,

  // Compare bus and fail flags
  output logic        cmp_valid,
  output logic        cmp_even,
  output logic        cmp_odd,
  input  logic [13:0] fail_map,

  // Status
  output logic        running,
  output logic        done,
  output logic        refused,
  output logic        pending,
  output logic [18:0] first_fail
);

  localparam int          COLLARS      = 14;
  localparam int          PORT_B_FIRST = 10;
  localparam logic [2:0]  LAST_MARCH   = 3'd5;
  localparam logic [2:0]  MASK_ELEMENT = 3'd6;
  localparam logic [11:0] CHECK_LAST   = 12'd4;
  localparam logic        CHECKERBOARD = 1'b1;
  localparam logic        SOLID        = 1'b0;

  typedef enum logic [1:0] {
    ENTER,
    STEP,
    LEAVE,
    RELEASE
  } phase_t;

  // ---------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------

  logic test_running;
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (start | pending | test_running),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------
  // Element decode
  // ---------------------------------------------------------------

  phase_t      phase;
  logic        check;
  logic [3:0]  check_collar;
  logic        test_pass;
  logic        background;
  logic [2:0]  element;
  logic [11:0] step;

  logic        single_op;
  logic        four_ops;
  logic        in_gap;
  logic        element_end;
  logic        test_end;
  logic [1:0]  op;
  logic [10:0] fail_step;

  // Elements 0 and 5 take one operation at each address, element 6
  // four and the others two. The gap of four steps follows the last
  // address.
  assign single_op   = (element == 3'd0) || (element == LAST_MARCH);
  assign four_ops    = (element == MASK_ELEMENT);
  assign in_gap      = single_op ? step[9] : (four_ops ? step[11] : step[10]);
  assign element_end = in_gap && (step[1:0] == 2'd3);
  assign op          = single_op ? 2'd0 : (four_ops ? step[1:0] : {1'b0, step[0]});
  assign fail_step   = step[10:0] - 11'd4;

  // The comparator check ends after the gap of the first read of element 1
  assign test_end = check ? (element == 3'd1 && step == CHECK_LAST)
                          : (element_end && element == MASK_ELEMENT && test_pass);

  // Address of a step, elements 3 and 4 running down
  function automatic logic [8:0] step_address(input logic [10:0] at_step, input logic [2:0] at_element);
    logic [8:0] index;
    if (at_element == 3'd0 || at_element == LAST_MARCH) begin
      index = at_step[8:0];
    end else if (at_element == MASK_ELEMENT) begin
      index = at_step[10:2];
    end else begin
      index = at_step[9:1];
    end
    return (at_element == 3'd3 || at_element == 3'd4) ? ~index : index;
  endfunction

  // ---------------------------------------------------------------
  // Command
  // ---------------------------------------------------------------

  logic value;
  logic in_test;

  assign in_test = test_running && (phase == STEP);

  always_comb begin
    cmd_addr = step_address(step[10:0], element);

    // Written value: 0 for w0 and r0, 1 for w1 and r1
    case (element)
      3'd1, 3'd3: value = op[0];
      3'd2, 3'd4: value = ~op[0];
      default:    value = 1'b0;
    endcase

    if (element == MASK_ELEMENT) begin
      cmd_write  = ~op[0];
      cmd_masked = ~op[0];
      cmd_even   = (op == 2'd2);
      cmd_odd    = (op == 2'd0);
    end else begin
      cmd_write  = (element == 3'd0) || ((element != LAST_MARCH) && op[0]);
      cmd_masked = 1'b0;
      cmd_even   = (background == CHECKERBOARD) ? (cmd_addr[0] ^ value) : value;
      cmd_odd    = (background == CHECKERBOARD) ? (~cmd_addr[0] ^ value) : value;
    end
  end

  // Only the read at address 0 of element 1 runs in a comparator check
  assign cmd_bist_en = test_running && (phase == ENTER || phase == STEP);
  assign cmd_access  = in_test && !in_gap && (!check || element == 3'd0 || step == 12'd0);
  assign cmd_port    = test_pass;
  assign test_active = test_running;
  assign cmd_clear   = start && !pending && !test_running;

  // One macro in a comparator check, else all ten
  logic [3:0] check_macro;

  assign check_macro = (check_collar >= 4'(PORT_B_FIRST)) ? check_collar - 4'd4 : check_collar;
  assign cmd_select  = check ? (10'd1 << check_macro) : '1;

  // ---------------------------------------------------------------
  // Compare delay
  // ---------------------------------------------------------------

  // Three stages meet the read word in the wrapper's read register:
  // the collar's command stage, the macro's output and the read
  // register.
  logic [2:0] valid_delay;
  logic [2:0] even_delay;
  logic [2:0] odd_delay;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      even_delay  <= '0;
      odd_delay   <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], cmd_access & ~cmd_write};
      even_delay  <= {even_delay[1:0], cmd_even ^ check};
      odd_delay   <= {odd_delay[1:0], cmd_odd ^ check};
    end
  end

  assign cmp_valid = valid_delay[2];
  assign cmp_even  = even_delay[2];
  assign cmp_odd   = odd_delay[2];

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  logic take;
  logic unfit;
  logic drained;

  assign take    = cmd_clear;
  assign unfit   = start_rx_enable || (start_check && start_check_macro >= 5'(COLLARS));
  assign drained = !receiving && !writing && !slot_ready && (buffer_busy == 2'b00) && !decoding;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      test_running <= 1'b0;
      done         <= 1'b0;
      refused      <= 1'b0;
      check        <= 1'b0;
      check_collar <= '0;
      phase        <= ENTER;
      test_pass    <= 1'b0;
      background   <= CHECKERBOARD;
      element      <= '0;
      step         <= '0;
    end else begin
      if (take) begin
        done         <= 1'b0;
        refused      <= unfit;
        pending      <= !unfit;
        check        <= start_check;
        check_collar <= start_check_macro[3:0];
      end

      if (pending && drained) begin
        pending      <= 1'b0;
        test_running <= 1'b1;
        phase        <= ENTER;
        test_pass    <= check && (check_collar >= 4'(PORT_B_FIRST));
        background   <= CHECKERBOARD;
        element      <= '0;
        step         <= '0;
      end

      if (test_running) begin
        case (phase)
          ENTER: begin
            phase <= STEP;
          end

          STEP: begin
            if (test_end) begin
              phase <= LEAVE;
            end else if (element_end) begin
              step <= '0;
              if (element == MASK_ELEMENT) begin
                test_pass  <= 1'b1;
                background <= CHECKERBOARD;
                element    <= '0;
              end else if (element == LAST_MARCH && background == CHECKERBOARD) begin
                background <= SOLID;
                element    <= '0;
              end else begin
                element <= element + 3'd1;
              end
            end else begin
              step <= step + 12'd1;
            end
          end

          LEAVE: begin
            phase <= RELEASE;
          end

          RELEASE: begin
            test_running <= 1'b0;
            done         <= 1'b1;
          end
        endcase
      end

      // A test is pending or running, never both
      assert (!(pending && test_running));
    end
  end

  assign hold_reception = pending | test_running;
  assign running        = test_running;

  // ---------------------------------------------------------------
  // First failure
  // ---------------------------------------------------------------

  // A flag is seen four steps after its read, inside the same element
  // because of the gap, so the read's address is found from step - 4.
  // The lowest collar wins when several fail at one read.
  logic       fail_valid;
  logic [3:0] fail_collar;
  logic       fail_pass;
  logic       fail_background;
  logic [2:0] fail_element;
  logic [8:0] fail_address;
  logic [3:0] lowest;

  always_comb begin
    lowest = '0;
    for (int c = COLLARS - 1; c >= 0; c--) begin
      if (fail_map[c]) begin
        lowest = 4'(c);
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fail_valid      <= 1'b0;
      fail_collar     <= '0;
      fail_pass       <= 1'b0;
      fail_background <= 1'b0;
      fail_element    <= '0;
      fail_address    <= '0;
    end else if (take) begin
      fail_valid      <= 1'b0;
      fail_collar     <= '0;
      fail_pass       <= 1'b0;
      fail_background <= 1'b0;
      fail_element    <= '0;
      fail_address    <= '0;
    end else if (in_test && !fail_valid && (|fail_map)) begin
      fail_valid      <= 1'b1;
      fail_collar     <= lowest;
      fail_pass       <= test_pass;
      fail_background <= background;
      fail_element    <= element;
      fail_address    <= step_address(fail_step, element);
    end
  end

  assign first_fail = {fail_valid, fail_collar, fail_pass, fail_background, fail_element, fail_address};

endmodule
