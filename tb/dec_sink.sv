// ---------------------------------------------------------------
// dec_sink.sv : decoded stream receiver and word checker
// ---------------------------------------------------------------

module dec_sink
  import scppm_tb_pkg::*;
(
  input  logic        clk,
  input  logic        dec_valid,
  input  logic [31:0] dec_data,
  input  logic        dec_last,
  output logic        dec_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic        last;
    logic [31:0] data;
  } word_t;

  // ---------------------------------------------------------------
  // Settings and state
  // ---------------------------------------------------------------

  realtime     period = 7.692;
  int          ready_mode;
  int          ready_percent;
  bit          checking;

  word_t       expected [$];
  string       label [$];
  longint      edges;
  longint      words;
  longint      codewords;
  int          word_index;
  longint      first_valid_edge [$];
  longint      status_edge [$];
  logic [31:0] status_word [$];
  bit          first_seen;
  bit          holding;
  logic [31:0] held_data;
  logic        held_last;

  initial begin
    ready_mode    = READY_HIGH;
    ready_percent = 100;
    checking      = 0;
    edges         = 0;
    words         = 0;
    codewords     = 0;
    word_index    = 0;
    first_seen    = 0;
    holding       = 0;
    held_data     = '0;
    held_last     = 0;
    dec_ready     = 1;
  end

  // ---------------------------------------------------------------
  // Word loop
  // ---------------------------------------------------------------

  initial begin
    forever begin
      @(posedge clk);
      edges++;
      #(0.25 * period);

      case (ready_mode)
        READY_HIGH:   dec_ready = 1;
        READY_RANDOM: dec_ready = ($urandom_range(99) < ready_percent);
        default:      dec_ready = 0;
      endcase

      #(0.5 * period);

      if (checking) begin
        if ($isunknown(dec_valid))
          bench_fail("dec_valid unknown");
        if ($isunknown(dec_last))
          bench_fail("dec_last unknown");
        if (dec_valid && $isunknown(dec_data))
          bench_fail($sformatf("dec_data unknown in word %0d", word_index));

        if (holding) begin
          if (!dec_valid)
            bench_fail($sformatf("dec_valid withdrawn before word %0d was taken", word_index));
          else if (dec_data !== held_data || dec_last !== held_last)
            bench_fail($sformatf("word %0d changed from 0x%08h to 0x%08h while held",
                                 word_index, held_data, dec_data));
        end

        if (dec_valid && !first_seen) begin
          first_valid_edge.push_back(edges + 1);
          first_seen = 1;
        end

        holding   = dec_valid && !dec_ready;
        held_data = dec_data;
        held_last = dec_last;

        if (dec_valid && dec_ready)
          take_word();
      end
    end
  end

  task automatic take_word();
    word_t want;
    if (expected.size() == 0)
      bench_fail($sformatf("unexpected word 0x%08h (last %b)", dec_data, dec_last));
    want = expected.pop_front();

    // Zero tail of word 77
    if (word_index == WORDS_PER_CODEWORD - 2 && !dec_last && dec_data[9:0] !== '0)
      bench_fail($sformatf("%s word %0d: got 0x%08h, bits 9 to 0 must be zero",
                           label[0], word_index, dec_data));
    if (dec_last !== want.last || dec_data !== want.data)
      bench_fail($sformatf("%s word %0d: got 0x%08h last %b, expected 0x%08h last %b",
                           label[0], word_index, dec_data, dec_last, want.data, want.last));
    words++;
    word_index++;
    if (dec_last) begin
      status_edge.push_back(edges + 1);
      status_word.push_back(dec_data);
      codewords++;
      word_index = 0;
      first_seen = 0;
      void'(label.pop_front());
    end
  endtask

  // ---------------------------------------------------------------
  // Expectations
  // ---------------------------------------------------------------

  task automatic expect_word(input logic [31:0] data, input logic last);
    word_t word;
    word.last = last;
    word.data = data;
    expected.push_back(word);
  endtask

  task automatic expect_label(input string name);
    label.push_back(name);
  endtask

  // A core reset cuts the codeword being sent.
  task automatic clear();
    expected.delete();
    label.delete();
    if (first_seen)
      void'(first_valid_edge.pop_back());
    word_index = 0;
    first_seen = 0;
    holding    = 0;
  endtask

  // Sets the framing flag of the first status word still expected.
  // Returns 0 when no word is expected.
  function automatic bit mark_framing();
    foreach (expected[k])
      if (expected[k].last) begin
        expected[k].data[8] = 1;
        return 1;
      end
    return 0;
  endfunction

  function automatic bit idle();
    return expected.size() == 0;
  endfunction

endmodule
