// ---------------------------------------------------------------
// slot_source.sv : front-end model driving the slot stream
// ---------------------------------------------------------------

module slot_source
  import scppm_tb_pkg::*;
(
  input  logic        clk,
  input  logic        slot_ready,
  output logic        slot_valid,
  output logic [95:0] slot_data,
  output logic        slot_last
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [95:0] data;
  } beat_t;

  // ---------------------------------------------------------------
  // Settings and state
  // ---------------------------------------------------------------

  realtime     period = 7.692;
  int          gap_even;
  int          gap_odd;
  bit          checking;

  beat_t       beats [$];
  longint      accept_edge [$];
  longint      edges;
  longint      accepted;
  longint      offered_edge;
  longint      next_offer;
  longint      previous_accept;
  longint      wait_cycles;
  longint      first_wait_max;
  bit          presenting;

  initial begin
    gap_even        = 1;
    gap_odd         = 1;
    checking        = 0;
    edges           = 0;
    accepted        = 0;
    offered_edge    = 0;
    next_offer      = 0;
    previous_accept = -100;
    wait_cycles     = 0;
    first_wait_max  = 0;
    presenting      = 0;
    slot_valid      = 0;
    slot_data       = '0;
    slot_last       = 0;
  end

  // ---------------------------------------------------------------
  // Beat loop
  // ---------------------------------------------------------------

  // A beat presented after edge n is seen at edge n+1. Spacing follows
  // gap_even and gap_odd by the beat's parity, or slot_ready alone
  // when both are 1.
  initial begin
    forever begin
      @(posedge clk);
      edges++;
      #(0.25 * period);

      if (!presenting && beats.size() > 0 && edges + 1 >= next_offer) begin
        presenting   = 1;
        offered_edge = edges + 1;
      end

      if (presenting) begin
        slot_valid = 1;
        slot_data  = beats[0].data;
        slot_last  = beats[0].last;
      end
      else begin
        slot_valid = 0;
        slot_data  = {$urandom, $urandom, $urandom};
        slot_last  = 1'($urandom);
      end

      #(0.5 * period);
      if (checking && $isunknown(slot_ready))
        bench_fail("slot_ready unknown");

      if (presenting && slot_ready) begin
        wait_cycles += edges + 1 - offered_edge;

        // Only beat 1 may wait longer than three cycles after the beat before.
        if (beats[0].first) begin
          if (edges + 1 - offered_edge > first_wait_max)
            first_wait_max = edges + 1 - offered_edge;
        end
        else if (edges + 1 > offered_edge && edges + 1 > previous_accept + 4)
          bench_fail($sformatf("beat %0d held off %0d cycles inside a codeword",
                               accepted + 1, edges + 1 - offered_edge));

        accept_edge.push_back(edges + 1);
        accepted++;
        previous_accept = edges + 1;
        next_offer      = offered_edge + ((accepted % 2) ? gap_odd : gap_even);
        if (next_offer < edges + 2)
          next_offer = edges + 2;
        void'(beats.pop_front());
        presenting = 0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Queue access
  // ---------------------------------------------------------------

  task automatic push(input logic [95:0] data, input logic last, input logic first);
    beat_t beat;
    beat.first = first;
    beat.last  = last;
    beat.data  = data;
    beats.push_back(beat);
  endtask

  // Used only while the design is in reset, so no transfer is lost.
  task automatic clear();
    beats.delete();
    presenting = 0;
  endtask

  function automatic bit idle();
    return beats.size() == 0 && !presenting;
  endfunction

endmodule
