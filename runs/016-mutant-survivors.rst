.. -----------------------------------------------------------------
.. 016-mutant-survivors.rst : the nine surviving mutants, by class
.. -----------------------------------------------------------------

==========================================
016 Surviving mutants
==========================================

1. Starting point
=================

Sign-off's mutant check draws 30 mutants over the RTL and requires 26 to
be caught by the bench, and 14 of 20 more in control logic. On the RTL
frozen at commit 09ff73c, the bench of run 014 caught 21 of 30 (one more
was proved equivalent) and 19 of 20 in control. Nine mutants survived.
They are given in the table below with the class that each belongs to.

.. table:: Survivors of the draw

   ====== ================================================================ ======================================
   Number Mutant                                                           Class
   ====== ================================================================ ======================================
   2      engine 2 LLR port B enable (inner_ports.sv:259) stuck at 1       idle RAM reads
   4      engine 1 alpha_end_q[1] inverted (inner_engine.sv:445)           register bit that flips every cycle
   5      engine 1 calendar_time ignores lead_valid_q                      schedule cycle after an early stop
          (inner_schedule.sv:232)
   6      engine 3 backward lane level2_q never reset                      pipeline register reloaded before use
          (inner_llr_lane.sv:145)
   9      engine 0 forward queue carry_lanes_q[1] inverted                 register bit that flips every cycle
          (inner_lane_queue.sv:103)
   17     engine 1 window entry 24 clocked by the inverted clock           window entry written half a cycle early
          (clock_gate.sv:12)
   23     LLR bank 3 port B bit mask 7 stuck at 1 (llr_sram.sv:31)         unused bit of LLR words
   25     CRC feedback term of the short-word update stuck at 0            CRC feedback term
          (crc32_check.sv:25)
   29     engine 0 window entry 12 enabled at every write_step 12          window entry overwritten after its read
          (outer_window.sv:77)
   ====== ================================================================ ======================================

2. Method
=========

Each class was first read in the RTL and in the flattened design that
sign-off simulates (its mutants/mutated.v, in which a plusarg selects
one mutant). The mutant bench was then rebuilt from that file outside
the repository, and each survivor was simulated beside the unmutated
design on all eleven bench runs, with probes on the mutated signal, the
registers that read it, the SRAM writes and every port. Cycles below
count core_clk rising edges from the first release of core_rst_n, with
0 the first edge after the release.

Concurrent assertions in the RTL modules were considered for the rules
of the window buffer and the port calendar, and not added. Sign-off
reads the RTL for its mutants with assertions ignored and removed
(read_slang --ignore-assertions and chformal -remove in its mutants
log), so an assertion inside the design cannot catch a mutant. Only the
bench's checks at the ports count.

3. Findings by class
====================

3.1 CRC feedback term (25)
--------------------------

The mutant drops bit 21 of the polynomial term at step 4 of the 16-bit
update of the last, short decision word, when that step's feedback is
1. It then leaves the remainder as the true remainder XOR the
polynomial (0x00A00805). The remainder is seen only through its zero
test. After the 16 steps of a short word the remainder is
S x^16 + P F (mod x^32), where F holds the 16 feedback bits and P is
the polynomial, which is invertible modulo x^32 since its bit 0 is set.
A remainder of 0 therefore needs F = 0, so a passing codeword never
has feedback 1 at step 4, and a remainder equal to P needs F = 1, with
feedback only at step 15. Both designs thus give the same pass flag
for every remainder and word, and no codeword can show the mutant. A
SAT proof on the mutant's cone cut from mutated.v (next remainder zero
with the mutant on and off, for all inputs) succeeded, and the same
proof on the full remainder failed, as it must. The remainder is cleared
before any update that follows a short word.

3.2 Registers that flip every cycle (4, 9)
------------------------------------------

Sign-off builds these mutants with the inverted output fed back into the
register's hold path, so the bit flips on every clock edge between
loads. Mutant 4 is on engine 1's gated inner clock. The register is
loaded at phase 3 of drain symbol time 1 of each inner half and read
only by engine 2's forward start metric at window 0 of the next inner
half, after exactly 41 gated edges in every iteration, since an inner
half always takes 1,072 cycles. An odd count means that the value read
equals the true one, which the probe saw at all 154 reads of the eleven
runs. Mutant 9 is on the free-running clock. The controller starts
every inner half on an even cycle, so each push and each clear of the
queue falls on an odd cycle after the reset, where the flipped value
equals the true one (25,830 pushes and 8 clears, no difference).
Only scan_en, the test enable of the clock gates, adds edges, and it
is 0 in the functional and capture modes.

3.3 Pipeline register reloaded before use (6)
---------------------------------------------

The register matters only until the first edge of its lane clock after
a reset, at symbol time 22, phase 0 of window 0 (cycle 4,276 in
crc_fail). The difference reaches the group terms at the first lane
edge and the lane sums at the second, which the third and fourth
reload. The extrinsic register differs only between the third and
fourth edges (crc_fail cycles 4,278 and 4,279), and the first push
that reads it comes at cycle 4,291. Every window already starts with
old contents in this register in the unmutated design. Four random
start values gave identical bank writes.

3.4 Schedule cycle after an early stop (5)
------------------------------------------

The mutant adds one running cycle to engine 1's schedule after an
abandon, at window 3, symbol time 20, phase 1 of the first half. In
that cycle the stages hold (they shift only at phase 3), the lane clock
is off and no port request is made, so only engine 1's term, branch and
recursion pipeline registers take one extra load. They are reloaded 3
to 7 cycles after the next inner start, before the first recursion
load 10 cycles after it. The abandon can only come after the fixed
decision read-back, so every early stop gives this same position (8 in
the bench: 4 in early_stop, 2 in back_to_back, 2 in core_reset). In
early_stop the abandon is at cycle 17,199, the schedule differs at
17,200 and the registers from 17,202 to 17,358.

3.5 Window buffer (17, 29)
--------------------------

Window W uses register set W mod 2, step k is written at the edge that
ends cycle 5 + 2k of slot W and read in cycles 36 - 2k and 37 - 2k of
slot W+1 (specification section 12.2). Mutant 17 writes entry 24 (set
1, step 6) at the falling edge inside cycle 17 instead of the rising
edge that ends it, with the same value, so the two designs differ for
half a cycle. The entry is read at cycles 24 and 25 of the next slot.
Mutant 29 enables entry 12 (set 0, step 12) at every write_step 12,
which writes it at cycles 28 and 29 of every slot. In even slots the
real write at cycle 29 corrects it. In odd slots it overwrites window
W-1's value 15 cycles after its last read, and the entry is written
again before its next read. A core reset clears the entries, and with
the outer clock gated off no push is pending.

3.6 Idle port-B reads and bit 7 of LLR words (2, 23)
----------------------------------------------------

Mutant 2 enables engine 2's LLR port B in every cycle, so bank 2 reads
word 0 where the design is idle (11,910 to 107,852 extra reads a run),
and its port B data changes. Every consumer samples port B two edges
after its own read, which is the same in both designs, and the store
gives the controller's read-back priority on the port, so its pins are
unchanged there. The one register that loads the changed data is
engine 2's end_read_q, at each window's start, in the first iteration
and in window 5, where the backward starting metric does not use it
(0 in the first iteration, the next engine's in the last window).
Mutant 23 writes bit 7 of LLR bank 3 on every port-B write, always
with 0, since both write sources carry a 7-bit value. It changes bit 7
of words 0 to 314 from the all-ones start, and every reader of those
words takes only the 7-bit lanes. The RTL assertions of the LLR store
would fail on mutant 2, but they do not count (section 2).

Sign-off replaces, as set aside, a survivor whose
only change is a RAM's pins while idle or reads that no output uses,
when its analysis finishes. On this design that analysis did not
finish: its proof (mutants/proofs/spread2.log and spread23.log) stopped
at a fixed 59 s CPU limit, with patience 2 as configured and again with
patience 10 in a trial run, although `patience` is documented to
multiply every tool's time-out. The equivalence proofs of the other
survivors kept their 20 s limit in both runs too.

4. Cycles of the first difference
=================================

The first cycle at which each mutant differs inside the block, and the
first run that shows it, are given in the table below. No port differs
in any run.

.. table:: First internal difference

   ====== ================ ================================================
   Number Run              First difference (cycle)
   ====== ================ ================================================
   2      every run        0, the enable term; engine 2's b_en register at
                           2; bank 2's port B data from 4,201 in crc_fail
   4      every run        0, the register reads 1 through reset; first
                           load in crc_fail at 5,227, first read that
                           counts at 6,679 (equal values)
   5      every run        0, calendar_time while the reset synchronizer
                           holds the core, the schedule at 3 (idle); after
                           the early stop of early_stop at 17,200, the
                           pipeline registers from 17,202 to 17,358
   6      every run        0, the register keeps its start value; first
                           lane edge in crc_fail at 4,276
   9      every run        0, and every other cycle after it; first push
                           in crc_fail at 4,291 (equal values)
   17     back_to_back     5,317 (half a cycle)
   23     every run        0, the mask pin; bit 7 of word 26 of bank 3 at
                           4,293 in crc_fail, the first stored difference
   25     limit_change     6,813 (remainder), no pass-flag difference
   29     back_to_back     5,291
   ====== ================ ================================================

A weakness of the bench was seen on the way: the port-B to port-A
write-through path of the LLR store (through_delay2) was never active
on banks 2 and 3 in any of the eleven runs. Banks 0 and 1 were not
traced for it.

5. Tests added
==============

The bench now checks dec_data and dec_last in every core_clk cycle of
every run: they must be zero from a core reset and keep the last word
presented while dec_valid is low (doc/interface.rst, section 3.1). A
copy of the design that loads dec_data while idle fails the framing run
with "dec_data 0x00000010, dec_last 0 with dec_valid low". ahb_hrdata
has no fixed value outside a read, and the interface description now
says so. The specification gives the window buffer's write and read
cycles. No new bench run was added, since no stimulus at the ports
reaches any of the nine differences.

6. Score
========

The mutant check before and after these changes is given in the table
below. "This record" is ``signoff run --only bench,coverage,mutants`` at
commit 4a15d39, with the bench of this record on the unchanged RTL:
every bench run passed, and its survivors were the same nine.

.. table:: Mutant check

   ======================== ================ ========================
   Figure                   Run 014          This record
   ======================== ================ ========================
   caught of 30             21               21
   proved equivalent        1                1
   control, caught of 20    19               19
   lines covered            99.9%            99.9% (1,616 of 1,618)
   branches covered         99.3%            99.3% (582 of 586)
   ======================== ================ ========================

The score stays at 70% against 85%, and the item stays in
signoff/pending with the reason of each survivor. Three attempts were
made: stimulus for each class from the analysis above (none reaches a
port), patience 10 for sign-off's own proofs (their limits did not
change), and a check of the outputs in every cycle (it catches none of
the nine). Seven survivors change nothing that the design ever uses
(4, 5, 6, 9, 17, 25, 29), against the four that the bar allows. A
readable CRC remainder, or registers without the parity and timing
slack that hide 4, 9, 17 and 29, would need an RTL change, which the
freeze excludes without a failing test.
