.. --------------------------------------------------------------------------
.. 027-mutant-survivors-2.1.rst : surviving mutants after the start handshake
.. --------------------------------------------------------------------------

===============================================
027 Surviving mutants after the start handshake
===============================================

1. Starting point
=================

Commit 31b17ce holds a START open in the fabric until the core's answer
has come back. Sign-off's mutant check on that RTL, with the bench of
release 2.0 and its two added memory test runs, caught 20 of 30 (one
more, 13, was proved equivalent) and 19 of 20 in control logic. The bar
is 26 of 30. The ten survivors are given in the table below. Mutant 1 is
new and sits in the start tracking of the fabric registers. The other
nine are the survivors of run 020 under new numbers, on modules that
have not changed since that run (only rtl/ahb_regs.sv differs from
commit ffe0698).

.. table:: Survivors of the draw

   ====== ================================================================ ==============
   Number Mutant                                                           Run 020
   ====== ================================================================ ==============
   1      start_open takes start_answer instead of its inverse, so a       new
          START closes on the first counted status word (ahb_regs.sv:299)
   4      engine 2 LLR port B enable (inner_ports.sv:259) stuck at 1       3
   6      engine 1 alpha_end_q[1] inverted (inner_engine.sv:445)           5
   7      engine 1 calendar_time ignores lead_valid_q                      6
          (inner_schedule.sv:232)
   8      engine 3 backward lane level2_q never reset                      7
          (inner_llr_lane.sv:145)
   11     engine 0 forward queue carry_lanes_q[1] inverted                 10
          (inner_lane_queue.sv:103)
   16     memory test value stuck at 0 (mem_test_ctrl.sv:142)              16
   19     engine 1 window entry 24 clocked by the inverted clock           19
          (clock_gate.sv:12)
   25     LLR bank 3 port B bit mask 7 stuck at 1 (llr_sram.sv:102)        25
   27     CRC feedback term of the short-word update stuck at 0            27
          (crc32_check.sv:25)
   ====== ================================================================ ==============

2. Method
=========

Three builds were made outside the repository, all in Verilator with the
options of sign-off's mutant bench and from all ones
(``+verilator+rand+reset+1``).

The pair build takes sign-off's flattened mutant netlist (mutated.v, one
mutant chosen by ``+signoff_mutant``) as ``dut`` and sign-off's copy of
the unmutated top (rtl32.sv) as a second instance on the same inputs. It
compares every output at each falling edge of its own clock, in every
cycle and whether valid or not. A run of the pair build with mutant 29,
which the framing run catches, reports the first fabric port difference
at 69,583.3 ns, so the comparison is seen to act.

The RTL build takes the repository's RTL, or a copy of it in which
mutant 1 is written by hand (``start_open <= start_answer``). It was
used with probes of the two crossings (configuration load and status
start in the core, status load and the start tracking flags in the
fabric) to find a stimulus, and without them for the evidence below.

The sign-off build is sign-off's own mutant bench, rebuilt with the new
testbench, run with ``+signoff_mutant=1`` and with no mutant.

3. Findings
===========

3.1 Start tracking (1)
----------------------

The configuration load and the status start fall on the same core edge
after every core reset, and stay together, because both four-phase
rounds have the same synchronizers. The status word formed at the load
edge is loaded in the fabric one cycle before start_loaded rises, so it
is never counted. The next word is formed a whole round later and holds
the answer.

At the rated clocks the first counted word already holds the answer,
so the mutant only shows it one status word earlier. The pair build
reads MBIST_STATUS 0x0000_0110 from the mutant and 0x0000_0010 from the
unmutated design at 12,243.3 ns of the mbist run, which no rule of the
documents tells apart.

A fabric reset restarts the fabric side of both crossings and moves the
status start against the configuration load. With a slow core clock the
status start can then fall one core edge after the load of the START's
word (the probes show it at 60 ns). That word still holds the taken
sequence and flags from before the load, and its request reaches the
fabric after start_loaded has risen, so it is the first counted word.
The mutant closes the START on it. As the word's TAKEN_SEQ is SEQ - 1,
MBIST_STATUS shows no difference by itself, but MBIST_CTRL takes the
next write before the answer. The new step of the mbist_reset_poll run
therefore writes STARTs between its reads of MBIST_STATUS, after a core
reset has cleared the flags. The mutant then reads TAKEN_SEQ 1 with no
flag set, where the unmutated design reads the refusal.

In its final form the step was run on the RTL build with the mutant
at 16 START offsets for each core period, at the start of the run and
at its end. The offsets that caught the mutant are given in the table
below. Earlier forms of the step caught it at no offset between 30 and
53 ns. One of them, without the rule that leaves SEQ at 2, caught it
at every offset at 60 ns, where the final form does not.

.. table:: Offsets that catch mutant 1, of 16

   ================================================ ========== ==========
   Core period (ns)                                 Run start  Run end
   ================================================ ========== ==========
   41, 50, 57, 59, 61, 63, 80                       0          not run
   45                                               3          not run
   45.5, 60, 60.5, 61.3, 65, 75                     0          0
   66.7, 68                                         not run    0
   69.7                                             16         16
   70                                               16         16
   70.5                                             14         7
   72                                               not run    16
   ================================================ ========== ==========

Near 3.5 fabric periods the step catches the mutant at every offset,
and elsewhere the result depends on the phase of the two clocks, so the
step uses 70 ns. The unmutated RTL passed all 16 offsets at 70 and
72 ns in both places.

3.2 START lost after a fabric reset at a slow core clock
--------------------------------------------------------

A first form of the step used the core clock at 60 ns without taking
SEQ to 2. It failed on the unmutated RTL in the RTL build, in the
sign-off build with no mutant and in the simulator alike::

   BENCH FAIL: refused START 4 cycles after a fabric reset, core clock at 60.0 ns: MBIST_STATUS 0x00000100 after TAKEN_SEQ 0, expected the refusal 0x00000108 (at 2436413.3 ns)

The probes give the cause. The fabric raised the request of a word with
sequence 1 at 2,435,473.3 ns, and the bench's fabric reset pulse fell
at 2,435,526.3 ns and rose at 2,435,575.3 ns. The first stage of the
core's request synchronizer had taken the request before the reset, so
the core loaded that old word and raised its acknowledge at
2,435,594.7 ns, after the release. The fabric started its fresh word at
2,435,633.3 ns, as soon as its settle rule allowed, saw the acknowledge
of the old word on the next edge and dropped the request after one
cycle. The core never loaded the fresh word, so its sequence stayed 1,
and the START to SEQ 1 changed nothing in the core. The START was lost
with TAKEN_SEQ reading 1 and no flag set.

The sender's rule of two edges after its own reset assumed that the
receiver's acknowledge had settled by then. At a core clock of three
fabric periods the receiver raised it later. The same path could also
let a core whose sequence is not 0 take the first word after a lost
fresh word as a START; that was found by reading the RTL and was not
simulated.

The run fabric_reset_slow_core keeps the failing form: 64 fabric resets
at a core clock of 60 ns, each 9 ns later than the one before, with the
core's sequence left at 1. On the RTL of commit 9f5acdf it fails at the
39th reset::

   BENCH FAIL: refused START 4 cycles after a fabric reset 2342 ns late, core clock at 60.0 ns: MBIST_STATUS 0x00000100 after TAKEN_SEQ 0, expected the refusal 0x00000108 (at 174893.3 ns)

The RTL was then mended (run 028): a sender's reset now also clears the
receiver's request synchronizer and acknowledge through a reset
synchronizer in the receiver's domain, on both crossings. The run then
passes, in Verilator and in the simulator, and joins the memory test
entry of the sign-off's list. The step of section 3.1 still leaves SEQ
at 2 before its fabric resets unless it is run as fabric_reset_slow_core.

3.3 Other survivors
-------------------

The nine other survivors were run through the pair build on the twelve
bench entries, and so was the unmutated netlist as a control. The memory
test entry was run with the new testbench. The eleven other entries
were run with an earlier form of it, whose only difference lies in the
memory test runs. No output differs in any run, and every run passes
with every mutant. Every pair log ends like this one, from
mutant 27 in the memory test entry::

   PAIR summary: 315831 core negedges, core port differences 0, fabric port differences 0

The modules of these mutants are unchanged since run 020, so the
internal cycles of that record still hold. The verdict on each is given
in the table below.

.. table:: Verdicts

   ====== ======================================================== =================================
   Number Why no port shows it                                     Verdict
   ====== ======================================================== =================================
   4      Extra port B reads of bank 2 (b_en stuck at 1). No       not observable, of the kind set
          consumer samples the read data outside its own read      aside, analysis stopped at its
          cycles, and BIST_EN selects the BIST pins during a       CPU limit
          memory test.
   6      The bit flips on every gated edge and is read after an   not observable
          odd number of edges, where it equals the true value.
   7      One extra schedule cycle after each abandon and while    not observable
          the core is in reset. The loads it adds are reloaded
          before use.
   8      The start value of level2_q reaches the lane sums once   not observable
          after each reset and is reloaded before the first push
          that reads the extrinsic register.
   11     The bit flips on every edge and is read only at odd      not observable
          cycles, where it equals the true value.
   16     The march writes and expects value 0 at every step.      not observable with fault-free
          With fault-free memories every read matches.             memories, caught by the memory
                                                                   test unit bench (run 020)
   19     Entry 24 is written half a cycle early with the same     not observable
          value, and the window's read never sees the difference.
   25     Bit 7 of bank 3 words is written with 0, and no reader   not observable, kept by sign-off's
          uses bit 7.                                              analysis (the read data differs)
   27     The pass flag is the same for every remainder and word   not observable (SAT proof in run
          (run 016, section 3.1). Only a failing remainder         016)
          changes.
   ====== ======================================================== =================================

No check was added for these nine, because no stimulus makes a port
differ.

4. Tests added
==============

The mbist_reset_poll run ends with the step given in the table below,
which tb/README.rst section 6.6 describes.

.. table:: Step added

   ==================== ================================================================
   Step                 Checks
   ==================== ================================================================
   slow core clock      Core clock at 70 ns. Four times a core reset of 4 cycles, a
                        fabric reset 2 us later and a refused check written 2 to 5
                        cycles after its release. STARTs and reads of MBIST_STATUS
                        alternate until TAKEN_SEQ leaves 0, and that read must be the
                        refusal 0x0000_0108. A later START is refused too, and SEQ is
                        left at 2. The core clock returns to the rated period.
   ==================== ================================================================

The step fails on mutant 1 in the RTL build and in the sign-off build
with ``+signoff_mutant=1``, and passes on the unmutated RTL in both
simulators. The results and wall times are given in section 5.

5. Results
==========

The outcome of the new step is given in the table below. Every run was
started from all ones.

.. table:: Step results

   ========================================== ======================================= ===========
   Build and design                           Entry                                   Result
   ========================================== ======================================= ===========
   RTL build, unmutated RTL                   mbist, mbist_starts, mbist_reset_poll   pass
   RTL build, mutant 1                        mbist, mbist_starts, mbist_reset_poll   fail
   RTL build, mutant 1                        mbist_reset_poll alone                  fail
   sign-off build, no mutant                  mbist, mbist_starts, mbist_reset_poll   pass
   sign-off build, mutant 1                   mbist, mbist_starts, mbist_reset_poll   fail
   simulator, unmutated RTL                   all twelve entries                      pass
   ========================================== ======================================= ===========

The sign-off build with mutant 1 stops at the first offset::

   BENCH FAIL: refused START 2 cycles after a fabric reset, core clock at 70.0 ns: MBIST_STATUS 0x00000100 after TAKEN_SEQ 0, expected the refusal 0x00000108 (at 2421913.3 ns)

The wall times of the twelve entries in Verilator, one build each with
make -j 4 and the entries run one after another on the same machine,
are given in the table below (two rounds, seconds). They took about
24 s together here, against about 38 s in sign-off on a loaded machine.

.. table:: Wall time in Verilator

   ========================================== ========= ========= ========= =========
   Entry                                      Before 1  After 1   Before 2  After 2
   ========================================== ========= ========= ========= =========
   workload                                   3.74      3.36      3.47      3.22
   early_stop                                 1.58      1.69      1.88      1.60
   crc_fail                                   1.82      1.92      2.11      2.06
   framing                                    0.73      0.75      0.90      0.88
   backpressure                               2.07      2.15      2.13      2.16
   registers                                  2.37      2.38      2.08      1.99
   core_reset                                 1.53      1.51      1.48      1.52
   fabric_reset                               0.74      0.74      0.72      0.87
   back_to_back                               1.15      1.19      1.25      1.26
   limit_change                               1.25      1.33      1.20      1.85
   test_mode                                  0.34      0.34      0.45      0.42
   mbist, mbist_starts, mbist_reset_poll      6.34      5.93      6.29      6.09
   total                                      23.64     23.29     23.97     23.92
   ========================================== ========= ========= ========= =========

The difference lies within the spread between rounds. The step alone
was measured in one build that switches it by a plusarg, with six runs
of mbist_reset_poll each way. The fastest took 1.498 s of CPU without
the step and 1.501 s with it. The step adds 269 core edges and 19 us of
simulated time, and mbist_reset_poll now takes 89,615 edges.

In the simulator all twelve entries pass with the new testbench, three
at a time on a loaded machine, in the wall times of the table below.

.. table:: Wall time in the simulator

   ========================================== =========
   Entry                                      Seconds
   ========================================== =========
   workload                                   28.8
   early_stop                                 17.9
   crc_fail                                   18.7
   framing                                    8.7
   backpressure                               10.7
   registers                                  18.3
   core_reset                                 14.6
   fabric_reset                               10.0
   back_to_back                               17.6
   limit_change                               15.1
   test_mode                                  3.8
   mbist, mbist_starts, mbist_reset_poll      97.3
   ========================================== =========

6. Score
========

The mutant check before and after this record is given in the table
below. The figures before are those of sign-off's mutants.csv for the
draw. The figures after are those expected from the unchanged draw with
mutant 1 caught, as the sign-off build shows. The check itself was not
run again for this record.

.. table:: Mutant check

   ======================== ================ ========================
   Figure                   Commit 31b17ce   After this record
   ======================== ================ ========================
   caught of 30             20               21 (expected)
   proved equivalent        1                1
   control, caught of 20    19               19
   ======================== ================ ========================

The score stays below the bar of 26 of 30. Eight of the nine other
survivors change no output that any stimulus reaches, and mutant 16
needs a faulty memory, which only the memory test unit bench has.
