// ---------------------------------------------------------------
// output_stream.sv : decision words packed into the decoded stream
// ---------------------------------------------------------------

module output_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Decision words in bit order
  input  logic        start,
  input  logic        word_request,
  output logic        word_space,
  input  logic        word_valid,
  input  logic [17:0] word_bits,

  // Status word, sent after the data words
  input  logic        status_valid,
  input  logic [31:0] status_word,
  output logic        status_accepted,

  // Decoded stream
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_last
);

  localparam int          POINTER     = 3;
  localparam int          COUNT       = POINTER + 1;
  localparam int          QUEUE_DEPTH = 1 << POINTER;
  localparam int          DATA_WORDS  = 78;
  localparam logic [31:0] LAST_MASK   = 32'h003F_FFFF;

  // ---------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------

  logic active;
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (start | active),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------
  // Word queue with read credits
  // ---------------------------------------------------------------

  // A read is issued only against a free queue entry, so the words in
  // flight from the banks always find room. Eight entries cover the six
  // cycles from a read to the return of its credit.
  logic [17:0]        queue      [QUEUE_DEPTH];
  logic [POINTER-1:0] queue_head;
  logic [POINTER-1:0] queue_tail;
  logic [COUNT-1:0]   queue_count;
  logic [COUNT-1:0]   credits;
  logic               pop;
  logic [17:0]        head_bits;

  assign head_bits  = queue[queue_head];
  assign word_space = (credits != '0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      credits     <= COUNT'(QUEUE_DEPTH);
    end else if (start) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      credits     <= COUNT'(QUEUE_DEPTH);
    end else begin
      if (word_valid) begin
        queue[queue_tail] <= word_bits;
        queue_tail        <= queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + COUNT'(word_valid) - COUNT'(pop);
      credits     <= credits - COUNT'(word_request) + COUNT'(pop);

      assert (!(word_request && credits == '0));
      assert (!(word_valid && queue_count == COUNT'(QUEUE_DEPTH) && !pop));
    end
  end

  // ---------------------------------------------------------------
  // Bit packing
  // ---------------------------------------------------------------

  logic [49:0] pack_bits;
  logic [5:0]  pack_count;
  logic [6:0]  data_count;
  logic        data_done;
  logic        status_sent;
  logic        take;
  logic        drain;
  logic        drain_last;
  logic        merge;
  logic [49:0] bits_after;
  logic [5:0]  count_after;
  logic        push;
  logic [31:0] push_data;
  logic        push_last;

  assign data_done   = (data_count == 7'(DATA_WORDS));
  assign drain       = ~data_done & (pack_count >= 6'd32) & take;
  assign drain_last  = drain & (data_count == 7'(DATA_WORDS - 1));
  assign bits_after  = drain ? (pack_bits >> 32) : pack_bits;
  assign count_after = drain ? (pack_count - 6'd32) : pack_count;

  // Words after the last data word are only counted out
  assign pop   = (queue_count != '0) & (data_done | (count_after < 6'd32));
  assign merge = pop & ~data_done & ~drain_last;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pack_bits   <= '0;
      pack_count  <= '0;
      data_count  <= '0;
      status_sent <= 1'b0;
    end else if (start) begin
      pack_bits   <= '0;
      pack_count  <= '0;
      data_count  <= '0;
      status_sent <= 1'b0;
    end else begin
      if (drain_last) begin
        pack_bits  <= '0;
        pack_count <= '0;
      end else if (merge) begin
        pack_bits  <= bits_after | (50'(head_bits) << count_after);
        pack_count <= count_after + 6'd18;
      end else begin
        pack_bits  <= bits_after;
        pack_count <= count_after;
      end
      if (drain) begin
        data_count <= data_count + 7'd1;
      end
      if (push && push_last) begin
        status_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (push && push_last) begin
      active <= 1'b0;
    end
  end

  assign push      = drain | (data_done & status_valid & ~status_sent & take);
  assign push_last = ~drain;

  // Data words most significant bit first
  logic [31:0] data_bits;
  logic [31:0] data_word;

  assign data_bits = drain_last ? (pack_bits[31:0] & LAST_MASK) : pack_bits[31:0];

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      data_word[31 - b] = data_bits[b];
    end
  end

  assign push_data = drain ? data_word : status_word;

  // ---------------------------------------------------------------
  // Output register with a skid entry
  // ---------------------------------------------------------------

  // The skid entry keeps dec_ready out of the packing logic, which only
  // sees the registered take.
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;

  assign take = ~skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_data   <= '0;
      out_last   <= 1'b0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_last  <= 1'b0;
    end else if (!out_valid || dec_ready) begin
      if (skid_valid) begin
        out_valid  <= 1'b1;
        out_data   <= skid_data;
        out_last   <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= push;
        if (push) begin
          out_data <= push_data;
          out_last <= push_last;
        end
      end
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_data  <= push_data;
      skid_last  <= push_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_accepted <= 1'b0;
    end else begin
      status_accepted <= out_valid & dec_ready & out_last;
    end
  end

  assign dec_valid = out_valid;
  assign dec_data  = out_data;
  assign dec_last  = out_last;

endmodule
