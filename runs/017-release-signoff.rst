.. -----------------------------------------------------------------
.. 017-release-signoff.rst : clean-checkout rebuild and whole sign-off
.. -----------------------------------------------------------------

==============================================
017 Release run from a clean checkout
==============================================

1. Run
======

A fresh clone of commit ca6ca08, with build/ linked to an empty folder
and an empty HOME, ran ``make signoff SIGNOFF_ARGS=--record``. It
synthesized the RTL, took it through the flow to GDS with the routed
ECO stage, ran the project's own checks, built the hand-off views and
then the whole sign-off, in 7,635 s (2 h 7 min) on this machine. The
flow ran at 8 threads, as pinned in flow/config.mk.

The final DEF and the synthesized netlist have the SHA-256 sums that
sign-off recorded for run 014's layout (c85e2ab7... and d6d22aba...),
so this run rebuilt run 014's layout exactly. The route check read the
same figures as in run 014, given below.

.. code-block:: text

   setup_wns_slow 0.066
   hold_wns_fast 0.088
   instances 599016
   cell_area_um2 4302941

2. Own checks
=============

The project's own checks in the same make call all passed. Their
results are given in the table below.

.. table:: Own checks of run 017

   ================================ ==================================================
   Check                            Result
   ================================ ==================================================
   floorplan and outline            11 of 11 items, die 6.203 mm2, aspect 1.07,
   (scripts/check_floorplan.py)     66.0% at the floorplan
   slice registers                  1,680 of 1,680 at their sites, largest move 0 um
   early sign-off, placed design    lock, exceptions, constrained, sdc passed
   route check                      setup +0.066 ns, hold +0.088 ns, no router marker,
   (scripts/check_route.py)         no unrouted net
   equivalence proof                final netlist equal to the RTL
   scan chains                      14 of 14 chain checks, 16 chains of 1,508 or 1,509
   (scripts/check_chains.py)
   chain integrity simulation       CHAIN PASS: 16 chains, 24,141 stages, in both
                                    simulators; the copy with two stages swapped fails
   four-state reset simulation      RTL and routed netlist pass; their faulty copies
                                    fail
   hand-off views                   abstract 2576160 x 2407860 with 261 ports, three
                                    models with 259 signal ports, three SPEFs with
                                    C_UNIT 1, 1.12 and 0.88
   ================================ ==================================================

3. Sign-off
===========

The verdict lines of the whole sign-off are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  size         2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
   PASS  crossings    9 of 9 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      15 of 15 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN scppm_dec (not signed off): 28 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record

The run wrote runs/signoff.csv, whose figures are the same as run 014's,
so the committed file did not change.

3.1 Timing
----------

The worst slack of each mode at each corner is given in the table
below, in ns, for paths between registers. The output paths meet by
more in every case (at least +2.140 ns setup and +0.156 ns hold).

.. table:: Slack by mode and corner (ns)

   ======== ============== ============== ==============
   Mode     Corner         Setup          Hold
   ======== ============== ============== ==============
   func     slow           +0.067         +0.275
   func     typical        +2.074         +0.163
   func     fast           +2.751         +0.088
   capture  slow           +0.067         +0.275
   capture  typical        +2.074         +0.163
   capture  fast           +2.751         +0.088
   shift    slow           +17.564        +0.275
   shift    typical        +18.280        +0.163
   shift    fast           +18.677        +0.088
   ======== ============== ============== ==============

The worst setup path runs from g_engine[2].u_engine/u_inner/u_bwd_lane/
slot_term_q[44] to bwd_lane_q[97] of the same engine. The worst hold
path at the fast corner ends at the scan lockup latch (scan_lockup_3)
from u_regs/u_ahb_regs/u_status_receiver/word[35].

3.2 Power, IR drop, DRC and LVS
-------------------------------

The remaining figures of the run are given in the table below.

.. table:: Power, supply and layout checks of run 017

   ============================ ===========================================================
   Item                         Result
   ============================ ===========================================================
   power                        103.3 mW, run test=workload, mode func, typical corner
   IR drop VDD                  0.0465% (0.558 mV) at clkbuf_leaf_0_core_clk (1224.24,
                                1205.31), limit 3%
   IR drop VSS                  0.128% (1.53 mV) at clkbuf_1_0_0_core_clk (506.64,
                                1134.39), limit 3%
   DRC                          590 KLayout rules of the kit, no marker; GDS equal to
                                the database in wires and cells
   LVS                          599,016 instances, 155,556 nets and 261 ports compared,
                                0 opens, 0 shorts, 0 port faults
   goals                        die 6.203e6 um2 (at most 6,203,100), iteration 2,482,
                                latency 24,970, codeword interval 32,760 cycles
   mutants                      21 of 30 (85% needed), control 19 of 20
   ============================ ===========================================================

4. What went unchecked
======================

Sign-off's notes name what it left out. The kit's extra DRC rules were
not run, since ``[decks] extra_rules`` is false in a design of over
10,000 cells, and density was not checked (the flow inserts no fill).
The SRAMs are black boxes in DRC, LVS and the equivalence checks, which
compare the functional mode only (scan_en and scan_mode at 0). The
crossing entry of core_rst_n is taken on its reason alone. Power comes
from a run without cell delays, so glitch power is left out. The
mutant score stays open (runs/016-mutant-survivors.rst).

5. Extra DRC rules
==================

``make drc-extra`` ran the kit's extra rules once on this layout,
outside continuous integration, through sign-off's DRC check with a
copy of the configuration that turns them on. Sign-off splits them
into six decks. Three finished with no marker: the latch-up rules
LU.a, LU.d and LU.d1 (parts 1 to 3). The other three were still
running when this work was landed and are not judged: part 0 (179
front-end and device rules, Activ to pSD), part 4 (LU.c and LU.c1),
both after 106 minutes, and part 5 (88 metal and via rules, M1 to
TopMetal2 fill), after 25 minutes. A single-threaded run of the kit's
whole extra deck on run 014's GDS had not finished after two hours
either, and was stopped to keep memory for the sign-off of this run.

6. Release bars
===============

``signoff run signoff/scppm_dec.toml --release`` on this layout was not
completed. Four attempts in the same checkout, with ``-j 6``, ran
beside the CI dry run and the extra DRC rules and were stopped to keep
memory and time for those, two by a watch on free memory and two by
hand. The last was stopped after lock, design, size, bench, structure,
placement, antenna and coverage had passed. A release run
with ``--only`` is refused (a release runs every check). Under the
release bars an open item fails, so with the mutant score open a
release run cannot pass. Whether any other check would differ under
the release bars was not seen. Release 1.0 goes ahead from this layout
with the miss listed.

7. Earlier attempt
==================

A first clean-checkout run of commit 54dbe6d, with the bench before run
016, rebuilt the same DEF and passed the own checks and views. Its whole
sign-off was ended by the kernel's out-of-memory killer at the DRC
step, while this run's flow and other jobs ran beside it, and is not
counted.
