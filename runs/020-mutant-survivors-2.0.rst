.. -----------------------------------------------------------------
.. 020-mutant-survivors-2.0.rst : surviving mutants of release 2.0
.. -----------------------------------------------------------------

==========================================
020 Surviving mutants of release 2.0
==========================================

1. Starting point
=================

Release 2.0 adds the memory test to the RTL, so sign-off's mutant check
draws a new set of 30 mutants over all modules. With the bench of
release 2.0 (twelve runs, the mbist run included) the check caught 21
of 30, proved one equivalent (12) and caught 19 of 20 in control logic.
The bar is 26 of 30. The nine survivors are given in the table below.
Eight of them are the survivors of run 016 in new places of the draw,
on modules that release 2.0 left unchanged (inner, outer and CRC
logic) or changed only by the memory test's pins (LLR banks). Mutant 16
is new and sits in the memory test controller.

.. table:: Survivors of the draw

   ====== ================================================================ ==============
   Number Mutant                                                           Run 016
   ====== ================================================================ ==============
   3      engine 2 LLR port B enable (inner_ports.sv:259) stuck at 1       2
   5      engine 1 alpha_end_q[1] inverted (inner_engine.sv:445)           4
   6      engine 1 calendar_time ignores lead_valid_q                      5
          (inner_schedule.sv:232)
   7      engine 3 backward lane level2_q never reset                      6
          (inner_llr_lane.sv:145)
   10     engine 0 forward queue carry_lanes_q[1] inverted                 9
          (inner_lane_queue.sv:103)
   16     memory test value stuck at 0 (mem_test_ctrl.sv:142)              new
   19     engine 1 window entry 24 clocked by the inverted clock           17
          (clock_gate.sv:12)
   25     LLR bank 3 port B bit mask 7 stuck at 1 (llr_sram.sv:102)        23
   27     CRC feedback term of the short-word update stuck at 0            25
          (crc32_check.sv:25)
   ====== ================================================================ ==============

2. Method
=========

Each survivor was simulated beside the unmutated design on all twelve
bench runs, in two builds outside the repository.

The first build takes sign-off's own flattened mutant netlist
(mutants/mutated.v, one mutant chosen by a plusarg) as ``dut`` and the
unmutated RTL top as a second instance on the same inputs. It compares
every output at each falling edge of its clock, and at every SRAM macro
it compares the enables and addresses, the data and mask of each
effective write (after the BIST selection) and the read data. Its port
verdict is therefore that of the mutant that sign-off runs.

The mutated netlist keeps no internal names, so the internal cycles of
mutants 5, 6, 7, 10, 19 and 27 come from a second build: a copy of the
RTL in which each of these mutants is written by hand behind a plusarg,
run once with and once without it, with the mutated register and its
readers printed at every change. The inverted registers (5, 10) feed
their inverted output back into the hold path, as sign-off builds them.
Cycles count core_clk rising edges from the first release of
core_rst_n, with 0 the first edge after the release, as in run 016.

Both builds start from all ones (``+verilator+rand+reset+1``), as
sign-off's mutant runs do. Every run passed in both builds with every
mutant, and the unmutated pair had no difference at any output or SRAM
pin.

3. Findings
===========

3.1 Result at the ports
-----------------------

No survivor changes any output in any of the 108 runs (nine mutants,
twelve runs). Every pair log ends like this one, from mutant 3 in the
backpressure run::

   PAIR llr2b pins 107852 (first 2), dout 103830 (first 4201), writes 0 (first -1), functional reads 108448 against 596
   PAIR summary: 115898 cycles, core port differences 0, fabric port differences 0

No test was therefore added to the bench. The verdict on each survivor
is given in the table below.

.. table:: Verdicts

   ====== ======================================================== =================================
   Number Why no port shows it                                     Verdict
   ====== ======================================================== =================================
   3      Extra port B reads of bank 2 (word 0) that no consumer   not observable, of the kind set
          samples. During a memory test BIST_EN selects the BIST    aside, analysis stopped at its
          pins, so the stuck enable reaches no test access and no   CPU limit
          comparator.
   5      The bit flips on every gated edge and is read after an   not observable
          odd number of edges, where it equals the true value
          (run 016, section 3.2).
   6      One extra schedule cycle after each abandon, and the     not observable
          idle time while the core is in reset. The loads it adds
          are reloaded before use.
   7      The start value reaches the lane sums once after each    not observable
          reset, and is reloaded before the first push that reads
          the extrinsic register.
   10     The bit flips on every edge and is read only at odd      not observable
          cycles, where it equals the true value (run 016,
          section 3.2).
   16     The march writes and expects value 0 at every step.      not observable with fault-free
          With fault-free memories every read matches, and the     memories, caught by the memory
          addresses, enables, cycle count and result registers     test unit bench
          are unchanged.
   19     Entry 24 is written half a cycle early with the same     not observable
          value. The window's read never sees the difference.
   25     Bit 7 of bank 3 words is written with 0. No reader       not observable, kept by sign-off's
          uses bit 7, and the memory test drives its own mask      analysis (the read data differs)
          pins.
   27     The pass flag is the same for every remainder and word   not observable (SAT proof in run
          (run 016, section 3.1); only a failing remainder         016)
          changes.
   ====== ======================================================== =================================

3.2 Memory test value (16)
--------------------------

With ``value`` at 0 the checkerboard passes write the background
pattern and the solid passes write zeros in every element, and every
read expects the same. In the mbist run the two designs write different
data from cycle 7,513 (the first w1 of the held start's test), on all
six slot macros and on port A of the LLR banks, and on port B of the
banks from cycle 19,853. Addresses and enables never differ, so the test
takes the same 24,683 cycles. The comparator check is unchanged as well,
since it runs only element 0 and the read of address 0 in element 1,
where ``value`` is 0 in both designs. The contents left by a stopped
test differ, but the decoder writes every word before it reads it.

A copy of the repository with ``value = 1'b0`` added after the case
statement in mem_test_ctrl.sv was run through the memory test unit bench
(``make unit-mbist``), whose own macro models carry faults. Five of its
nine cases fail in both simulators, for example::

   FAIL  s4_coupling_down   MBIST_STATUS 0x00000002, expected 0x00100006; MBIST_FAIL 0x00000000 (none), expected 0x8400b07b (collar 4, element 3, checkerboard, pass A, address 123); first faulty read issued in cycle 0, expected 3349
   FAIL  l2_stuck1          MBIST_FAIL 0x8800112c (collar 8, element 1, solid, pass A, address 300), expected 0x8800a12c (collar 8, element 2, checkerboard, pass A, address 300); first faulty read issued in cycle 6261, expected 2145
   cases: 4 passed, 5 failed

The coupling and decoder faults go unseen, and the stuck-at-1 cell is
found one element late. The same target on an unmodified copy passed
all nine cases in both simulators, and its two wrong-expectation cases
failed as designed. The unit bench is not a bench of the top level, so
sign-off's mutant check does not count it.

3.3 Other survivors
-------------------

Mutant 3 enables port B of bank 2 in every cycle and adds 11,910
(test_mode) to 107,852 (backpressure) functional reads a run. Mutant 25
changes the mask of every port B write to bank 3 from cycle 4,292 in
crc_fail, and port A of bank 3 then returns a different bit 7 from
cycle 5,263. Neither changes a write address, an enable or a BIST pin.
Sign-off's analysis of mutant 3 stopped at its CPU limit without a
result, as in run 016. For mutant 25 it found a difference beyond the
pins (frame 4,144 in its spread25 proof). Bit 7 of the bank's read
data differs and is loaded into its read registers, so that mutant is
no longer of the kind set aside.

Mutant 6 differs after each abandon for one cycle (17,199, 30,357,
41,033 and 51,709 in early_stop, 17,193 and 52,857 in back_to_back)
and while the core is held in reset (core_reset, fabric_reset and the
48 resets after a START in the mbist run). Mutant 7 changes engine 3's
backward lane_next at its first lane edge (4,276 in crc_fail) and the
extrinsic register two cycles later, once after power-up and once after
every core reset that interrupts decoding. Mutant 19 is seen at the
rising edge from cycle 5,317 in crc_fail, one half cycle before the
true write, and the window's head never differs. Mutant 27 changes the
remainder from cycle 6,813 in limit_change and never the pass flag.
These cycles equal those of run 016 where the runs are the same, as
the modules are unchanged.

4. First internal difference
============================

The first internal difference of each survivor is given in the table
below. No port differs in any run.

.. table:: First internal difference

   ====== ================ ====================================================
   Number Run              First difference (cycle)
   ====== ================ ====================================================
   3      every run        2, the enable at the pins of bank 2 port B; port B
                           data from 4,201 in crc_fail
   5      every run        0, the register reads 1 through reset and flips on
                           every gated edge
   6      early_stop       17,199, one cycle after the abandon; during reset
                           in every run
   7      crc_fail         4,276, lane_next at the first lane edge; extrinsic
                           at 4,278
   10     every run        3, the queue's lead lanes
   16     mbist            7,513, write data of the memory test; read data
                           from 8,541
   19     crc_fail         5,317, half a cycle
   25     crc_fail         4,292, port B write mask of bank 3; port A data
                           from 5,263
   27     limit_change     6,813, remainder only
   ====== ================ ====================================================

5. Score
========

The mutant check before and after this record is given in the table
below. The bench is unchanged, so the figures after are those expected
from the unchanged RTL and the unchanged draw. The check was not run
again for this record.

.. table:: Mutant check

   ======================== ================ ========================
   Figure                   Release 2.0      After this record
   ======================== ================ ========================
   caught of 30             21               21 (expected)
   proved equivalent        1                1
   control, caught of 20    19               19
   bench time               about 31 s       unchanged
   ======================== ================ ========================

The score stays at 70% against 85%, and the item stays in
signoff/pending. Seven survivors change nothing that an output ever
uses (5, 6, 7, 10, 19, 25 and 27), one changes only idle reads of a RAM
(3, the kind that sign-off sets aside when its analysis finishes, which
it did not), and one (16) needs a faulty memory, which only the unit
bench has. The internal cycles of mutant 5
were not probed at the reader, in engine 2, and rest on the reasoning of
run 016 with the ports compared.
