.. -----------------------------------------------------------------
.. 022-release-2.0-signoff.rst : release run of release 2.0
.. -----------------------------------------------------------------

==============================================
022 Release run of release 2.0
==============================================

1. Run
======

A fresh clone of commit c352f40, with build/ linked to an empty folder
and an empty HOME, ran ``make signoff SIGNOFF_ARGS=--record`` on a
machine of 15 cores and 48 GB. It synthesized the RTL, took it through
the flow to GDS with the routed ECO stage, ran the project's own
checks, built the hand-off views and then the whole sign-off. It
started at 05:29:31 and ended at 06:34:02, in 3,871 s (1 h 5 min), with
exit status 2, because the whole sign-off ended **SIGNOFF FAIL** on its
rtl check (section 4). A CI dry run of the same commit (fresh clone, empty HOME, ``.ci/run``)
ran beside it from 05:30 to 06:03 and passed in 1,948 s, and a second
one, of commit 4e0bcad, which adds the probe build of the mbist run to
``make ci``, ran from 06:03 to 06:41 and passed in 2,298 s.

The synthesis (134,468 cells, 24,484 registers) and the final DEF
(SHA-256 6ce6b3f3a41e9465...) are those of run 021's run D, built from
a work tree of the same flow files, so the layout rebuilds exactly.

2. Own checks
=============

Every own check in the make call passed. The main lines are given
below.

.. code-block:: text

   floorplan   13 of 13: die area 6,203,033 um2 (at most 6,203,100),
               aspect 1.070, floorplan utilization 66.0% (66.9% with the
               50,720 um2 of scan cells that this netlist adds to release
               1.1's), placed utilization 68.9% (release 1.1 68.3%);
               1,680 slice and 168 collar registers at their sites
   route       0 router markers, 0 unrouted nets; setup worst 0.052 ns
               (func, slow), hold worst 0.070 ns (func, fast); 9 passed
   equivalence the flow's proof: exit 0, final netlist equal to the RTL
   chains      14 of 14; 16 chains of 1,530 or 1,531, 24,484 stages, one
               lockup latch; CHAIN PASS in both simulators, the copy
               with two stages swapped fails
   reset       RESET PASS on the RTL and the routed netlist, 45 data
               words and 8,590 SRAM enable samples; the broken copies fail
   views       built and read back; make pin-table gives the committed
               doc/pin_table.rst unchanged (259 signal pins)

3. Whole sign-off
=================

The verdict lines were as below.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 1252 s
   PASS  slack        63 of 63 items passed, 1273 s
   PASS  power        4 of 4 items passed, 1518 s
   OPEN  mutants      1 of 2 items passed, 1539 s
   PASS  routing      6 of 6 items passed, 2158 s
   PASS  ir           2 of 2 items passed, 2172 s
   PASS  drc          3 of 3 items passed, 2280 s
   PASS  lvs          11 of 11 items passed, 2305 s
   FAIL  rtl          4 of 6 items passed, 2365 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL scppm_dec (not signed off): 27 passed; failed: rtl;
   open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's slack by mode and corner, in ns, is given below.

.. table:: Sign-off slack of release 2.0

   ======== ========= ========= ========= ========= ========= =========
   Mode     Setup     Setup     Setup     Hold      Hold      Hold
            slow      typical   fast      slow      typical   fast
   ======== ========= ========= ========= ========= ========= =========
   func     +0.052    +2.196    +2.791    +0.290    +0.171    +0.084
   capture  +0.052    +2.196    +2.791    +0.290    +0.171    +0.084
   shift    +17.359   +18.167   +18.616   +0.290    +0.171    +0.084
   ======== ========= ========= ========= ========= ========= =========

Recovery in the capture mode met by +1.281 ns at the slow corner, and
in the func mode by +0.765 ns. The other figures are given in the table
below.

.. table:: Other sign-off figures of run 022

   ============= ============================================================
   Check         Result
   ============= ============================================================
   IR drop       VDD 0.079% (0.944 mV), VSS 0.038% (0.451 mV), limit 3%
   DRC           590 KLayout rules, no marker (extra rules off)
   LVS           597,977 instances, 156,526 nets and 261 ports compared
   crossings     9 of 9 items, no crossing without an entry
   power         104.18 mW on test=workload, func, typical corner; goal
                 102.27 to 104.33 mW (release 1.1: 103.3 mW)
   goals         8 of 8, bench_mbist_cycles 24,683
   equiv         24,484 of 24,484 registers and 2,952 of 2,952 macro inputs
                 of the final netlist equal to the synthesized netlist
   coverage      99.89% of lines, 99.25% of branches
   mutants       70% of 30 (21 caught), 19 of 20 in control
   size          127,470 cells, buffers and ties aside
   ============= ============================================================

``--record`` wrote 20 figures into runs/signoff.csv, which is committed
with them.

4. The rtl check
================

The rtl check, which pairs the final netlist's registers with the
RTL's by name and compares their next states, failed on two items.

.. code-block:: text

   fail registers: 1023 of 23806 registers' next states differ from the RTL:
        g_engine[0].u_engine.u_inner.bwd_terms_q[10], ...
   fail macros: 608 of 2952 macro inputs differ from the RTL:
        u_llr_store.g_bank[3].u_sram.u_macro/A_ADDR[0], ...
   note: 692 registers of the RTL have no partner:
        g_engine[0].u_engine.u_outer.u_backward.pair46[10], ...

Its list of points gives 447 registers unmatched, nearly all in the
engines' outer decoders (own_b_wdata, beta_start_out and the backward
recursion's beta sums), 1,384 registers only in the final netlist, and
71 undecided. The flow's equivalence proof of the same final netlist
against the RTL ended EQUIVALENT (exit 0), and sign-off's equiv check
proved every register and macro input equal to the synthesized
netlist. The outer decoder's RTL is unchanged since release 1.0, whose
release runs passed this check. The cause was not found before the
release, and both items stand in signoff/pending. The check was run
again alone on the same build after the run (``--only rtl``, 778 s) and
gave the same two failures with the same counts, so the result does not
depend on the load of the machine. A copy of the configuration that
listed the outer decoders' registers under ``[[retimed]]`` (``--only
rtl``, 684 s) still failed, on 527 of 16,714 registers and 552 macro
inputs, with 8,322 registers unpaired on each side, so that entry was
not kept.

The kit's extra DRC rules were started at 05:50 on the release run's
GDS with ``make drc-extra``, at the lowest priority, and stopped at
06:20, before any of their six decks had ended, when the machine's
memory ran out during the release run's DRC and LVS. They were not run
to the end on release 2.0's layout.

5. Not run or not finished
==========================

- The kit's extra DRC rules and metal density, as above and in the
  README.
