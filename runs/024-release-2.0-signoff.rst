.. -----------------------------------------------------------------
.. 024-release-2.0-signoff.rst : release run of release 2.0, with the rtl cause listed
.. -----------------------------------------------------------------

==============================================
024 Release run of release 2.0
==============================================

1. Run
======

A fresh clone of commit 3d94c34, with build/ linked to an empty folder
and an empty HOME, ran ``make signoff SIGNOFF_ARGS=--record`` on a
machine of 15 cores and 48 GB. It started at 11:54:10 and ended at
12:40:52, in 2,802 s (47 min), with exit status 0 and the verdict
**SIGNOFF OPEN**: every check passed but the two listed in
``signoff/pending``, the mutant score and the rtl check. A CI dry run
of the same commit (fresh clone, empty HOME, ``.ci/run``) ran beside it
and passed in 1,513 s (25 min).

Commit 3d94c34 holds run 022's RTL, synthesis settings and layout
scripts, with two changes that leave the layout as it was: the
placement script of the memory test also takes collar registers named
after the collar's outputs, which this netlist does not have, and the
floorplan check requires every collar flip-flop to be listed (run 023).
The synthesis (134,468 cells, 24,484 registers) and the final DEF
(SHA-256 6ce6b3f3a41e9465...) equal run 022's, as do the CI dry run's.
The GDS differs from run 022's only in its header: KLayout's strmcmp
found no difference between the two (exit 0), and found the renamed
netlist's GDS of run 023 different (exit 1).

2. Own checks
=============

Every own check in the make call passed, with run 022's figures:
floorplan 13 of 13 (66.0% at the floorplan, 68.9% placed, 1,680 slice
registers and all 168 collar flip-flops at their sites); route check 9
of 9 (0 router markers, setup +0.052 ns at slow, hold +0.070 ns at
fast); the flow's equivalence proof (exit 0); the chain checks and the
integrity simulation of the 16 chains (the swapped copy fails); the
reset simulation of the RTL and the routed netlist (the broken copies
fail); the views and their read-back check; and the pin table, equal
to the committed one.

3. Whole sign-off
=================

.. code-block:: text

   PASS  slack        63 of 63 items passed, 609 s
   PASS  electrical   28 of 28 items passed, 601 s
   OPEN  mutants      1 of 2 items passed, 978 s
   PASS  power        4 of 4 items passed, 1008 s
   PASS  gatesim      24 of 24 items passed, 1132 s
   PASS  ir           2 of 2 items passed, 1431 s
   PASS  drc          3 of 3 items passed, 1663 s
   PASS  lvs          11 of 11 items passed, 1666 s
   OPEN  rtl          4 of 6 items passed, 1679 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN scppm_dec (not signed off): 27 passed; open: mutants, rtl;
   not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off slack of release 2.0, run 024, in ns

   ======== ========= ========= ========= ========= ========= =========
   Mode     Setup     Setup     Setup     Hold      Hold      Hold
            slow      typical   fast      slow      typical   fast
   ======== ========= ========= ========= ========= ========= =========
   func     +0.052    +2.195    +2.791    +0.290    +0.171    +0.084
   capture  +0.052    +2.195    +2.791    +0.290    +0.171    +0.084
   shift    +17.359   +18.167   +18.616   +0.290    +0.171    +0.084
   ======== ========= ========= ========= ========= ========= =========

.. table:: Other sign-off figures of run 024

   ============= ============================================================
   Check         Result
   ============= ============================================================
   IR drop       VDD 0.079% (0.944 mV), VSS 0.038% (0.451 mV), limit 3%
   DRC           590 KLayout rules, no marker (extra rules off; section 5)
   LVS           597,977 instances, 156,526 nets and 261 ports compared
   crossings     9 of 9 items, no crossing without an entry
   power         104.18 mW on test=workload, func, typical corner; goal
                 102.27 to 104.33 mW
   goals         8 of 8, bench_mbist_cycles 24,683
   equiv         24,484 of 24,484 registers and 2,952 of 2,952 macro inputs
                 equal to the synthesized netlist
   coverage      99.89% of lines, 99.25% of branches
   mutants       70% of 30 (21 caught), 19 of 20 in control
   rtl           1,023 of 23,806 registers and 608 of 2,952 macro inputs
                 differ; 692 registers of each side without partner
   size          127,473 cells, buffers and ties aside
   ============= ============================================================

``--record`` wrote 20 figures into runs/signoff.csv; the file is
unchanged from run 022.

4. Open items
=============

Both open items are in ``signoff/pending``. The mutant score is that of
run 020. The rtl check gave run 022's counts; its cause is given in run
023: synthesis names the bits of the outer decoders' fully loaded
arrays by element, where sign-off's RTL reading counts over the whole
array. With the reading's names the check passed on the synthesized
netlist, but that netlist's layout missed setup by 0.835 ns, and its
closure is the next step.

5. The kit's extra DRC rules
============================

``make drc-extra`` ran in a clone of commit c352f40 on run 022's GDS,
whose content equals this run's (section 1). It started at 08:55:43 and
ended at 11:30:02; the DRC check took 9,254 s (2 h 34 min). Every deck
ran to its end: the latch-up rules LU.a, LU.c, LU.c1, LU.d and LU.d1,
the 179 front-end and device rules, the 88 metal, via and fill rules,
and the main deck in tiles. No marker was found:

.. code-block:: text

   PASS  drc          3 of 3 items passed
         deck: ran 862 KLayout rules; drc_violations 0
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
               RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
         note: density was not checked

It ran beside the rtl probes and the layout flows of run 023, never
beside a whole sign-off. Density was not checked, since the flow
inserts no fill.
