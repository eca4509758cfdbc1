.. -----------------------------------------------------------------
.. 019-release-signoff-both.rst : clean-checkout make signoff of both
..                                releases
.. -----------------------------------------------------------------

==============================================================
019 Both releases from a clean checkout with ``make signoff``
==============================================================

1. Run
======

A fresh clone of commit 27ec5d0 (release 1.1's build is that of commit
494693e; the later commit changes only the README), with an empty
build folder and an empty HOME, ran ``make signoff
SIGNOFF_ARGS=--record`` on a machine of 15 cores and 48 GB. In one make
call it rebuilt release 1.0 from synthesis to GDS, ran the project's own
checks on it, built its hand-off views, applied release 1.1's ECO to
release 1.0's final database with the ECO's own checks and views, and
then ran the whole sign-off of release 1.0 and of release 1.1, one
after the other. It started at 20:27:16 and ended at 22:04:12, exit
status 0, in 5,816 s (1 h 37 min). The flow ran at 8 threads, as pinned
in flow/config.mk.

The kit's extra DRC rules ran beside it on release 1.1's layout of an
earlier build of the same commit (runs/018-eco-msb-first.rst, section
9), from 20:15 to the end of this run. Both together needed more than
the 48 GB of memory at the whole sign-offs' DRC and LVS steps: a swap
file of 32 GB, made on the machine for these runs and not part of the
project, held 13 to 15 GB in the readings taken from 21:17 to 22:05, and no
process was stopped. The times below are therefore those of a loaded
machine.

.. table:: Steps of the run

   ================================================ =========== ===========
   Step                                             Ended       Minutes
   ================================================ =========== ===========
   release 1.0: synthesis to GDS, floorplan check,  20:40       13
   early sign-off, route check, equivalence proof
   release 1.0: chain checks and integrity          20:48       8
   simulation, reset simulation, views
   release 1.1: patched sources, synthesis, plan,   20:58       10
   ECO, timing, route check, equivalence proof,
   chains, reset simulation, views
   whole sign-off of release 1.0                    21:31:50    33
   whole sign-off of release 1.1                    22:03:56    32
   ================================================ =========== ===========

2. Rebuilt layouts
==================

The SHA-256 sums of the rebuilt files are those that sign-off recorded
before, so both layouts were rebuilt exactly.

.. code-block:: text

   release 1.0 final DEF     c85e2ab7c2242a0d...   (runs 014, 017)
   release 1.0 synthesis     d6d22aba6a2b6ebb...   (runs 014, 017)
   release 1.1 final DEF     d41778d28172a66f...   (run 018)

3. Own checks
=============

Every own check in the same make call passed. The main lines are given
below.

.. code-block:: text

   floorplan   11 of 11: die area 6,203,033 um2 (at most 6,203,100),
               aspect 1.070, floorplan utilization 66.0%
   route       release 1.0 and release 1.1: 0 router markers, 0
               unrouted nets; setup worst 0.066 ns (func, slow), hold
               worst 0.088 ns (func, fast); 9 passed, 0 failed
   equivalence proved (exit 0), release 1.0 against its RTL and release
               1.1 against the patched RTL
   chains      CHAIN PASS: 16 chains, 24141 stages, on both layouts;
               the copy with two stages swapped fails in one chain
   reset       RESET PASS on the RTL and the routed netlist of each
               release; the broken copies fail
   views       release 1.1's abstract equals release 1.0's

The ECO's timing on sign-off's extraction and corner loads, before and
after the change, in ns, was that of run 018:

.. code-block:: text

   func     all setup   0.066 hold   0.086  moved pins setup    3.64 hold    0.31   before
   func     all setup   0.066 hold   0.086  moved pins setup    3.32 hold    0.31   after
   shift    all setup  17.564 hold   0.086  moved pins setup   35.63 hold    0.31   after
   capture  all setup   0.066 hold   0.086  moved pins setup    3.32 hold    0.31   after

4. Whole sign-off
=================

Both ended **SIGNOFF OPEN** with only the mutant score open, as listed
in signoff/pending for each name. ``--record`` wrote 19 figures for each
into runs/signoff.csv, and the file came out unchanged from the
committed one, so every recorded figure of runs 017 and 018 was met
again. The verdict lines were as below.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1090 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
   PASS  rtl          6 of 6 items passed, 2007 s
   SIGNOFF OPEN scppm_dec (not signed off): 28 passed; open: mutants; not
   applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       11 of 11 items passed, 741 s
   OPEN  mutants      1 of 2 items passed, 613 s
   PASS  rtl          6 of 6 items passed, 1910 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF OPEN scppm_dec_eco (not signed off): 29 passed; open: mutants;
   not applicable: rebuilt, levels, faults, record

Sign-off's slack by mode and corner, in ns, was the same in both
releases to the picosecond, and the same as in runs 017 and 018.

.. table:: Sign-off slack of both releases

   ======== ========= ========= ========= ========= ========= =========
   Mode     Setup     Setup     Setup     Hold      Hold      Hold
            slow      typical   fast      slow      typical   fast
   ======== ========= ========= ========= ========= ========= =========
   func     +0.067    +2.074    +2.751    +0.275    +0.163    +0.088
   capture  +0.067    +2.074    +2.751    +0.275    +0.163    +0.088
   shift    +17.564   +18.280   +18.677   +0.275    +0.163    +0.088
   ======== ========= ========= ========= ========= ========= =========

The other figures are given in the table below; they are the same for
both releases but where a column says otherwise.

.. table:: Other sign-off figures of run 019

   ============= ==================================== ====================================
   Check         Release 1.0 (scppm_dec)              Release 1.1 (scppm_dec_eco)
   ============= ==================================== ====================================
   IR drop       VDD 0.0465% (0.558 mV), VSS 0.128%   same
                 (1.53 mV), limit 3%
   DRC           590 rules of the kit's main deck,    same
                 no marker; GDS equal to the database
   LVS           599,016 instances, 155,556 nets,     same
                 261 ports; 0 opens, shorts, port
                 faults
   frozen        not applicable                       11 of 11: ports, pins, pin order,
                                                      outline, clock tree, placement,
                                                      base layers, TopVia1 to TopMetal2
   goals         4 of 4                               9 of 9: cells added, removed,
                                                      resized, moved 0; nets rerouted 38
   mutants       70% of 30 (21 caught), 19 of 20 in   same draw and figure
                 control (95%); open
   coverage      99.88% of lines, 99.32% of branches  same
   power         103.29 mW (test=workload, func,      103.29 mW
                 typical)
   synthesis     132,017 cells                        131,681 cells (patched copy; the
                                                      layout keeps 1.0's cells)
   ============= ==================================== ====================================

5. Continuous integration
=========================

``.ci/run`` then ran on a fresh clone of commit 2e57d1d, which adds
this record, with an empty HOME, from 22:08:16 on the same machine,
beside the two extra DRC decks still running. It passed (exit status
0) in 2,028 s (34 min) and rebuilt both final DEFs with the sums of
section 2 (c85e2ab7... and d41778d2...).

The same ran again on a fresh clone of commit a443a01, which adds the
extra DRC results to the records, from 23:25 with nothing else running:
it passed in 2,008 s (33 min) and rebuilt both final DEFs with the same
sums.
