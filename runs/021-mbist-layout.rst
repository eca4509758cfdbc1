.. -----------------------------------------------------------------
.. 021-mbist-layout.rst : first layouts of release 2.0
.. -----------------------------------------------------------------

==========================================
021 First layouts of release 2.0
==========================================

1. Synthesis against the budget
===============================

Release 2.0's first synthesis (commit 6abe251's RTL, the flow's 8
threads) gave 134,468 cells and 24,484 registers, against 131,691 cells
and 24,141 registers for release 1.1's RTL synthesized on the same
machine. The netlist keeps the hierarchy, so the memory test's cells
can be counted by module. The table below gives the area of the
modules that release 2.0 changed, before scan, from the slow corner's
cell areas.

.. table:: Added area by module, before scan

   ================================= ============ ============ ===========
   Modules                           Release 1.1  Release 2.0  Added
   ================================= ============ ============ ===========
   six slot_sram (with mem_collar)   20,061       28,102       8,041
   four llr_sram (with mem_collar)   21,972       28,544       6,572
   mem_test_ctrl                     none         4,652        4,652
   reg_interface (crossings, regs)   33,321       41,159       7,838
   total                                                       27,103
   ================================= ============ ============ ===========

The 343 added flops gain 14.5 um2 each as scan flops, 4,974 um2, so the
memory test takes about 32,080 um2 with scan against the budget of
35,000 um2 (specification, section 16.7). The whole netlist grew by
45,737 um2, since the unchanged decoder came out 18,634 um2 larger in
this synthesis. That share is the synthesis's spread on logic that did
not change, not a cost of the test.

2. Runs
=======

The layout runs that decided the flow of release 2.0 are given in the
table below. All ran the flow at 8 threads. Setup is at the slow corner
and hold at the fast one, on OpenROAD's extraction at sign-off's corner
wire loads (the route check), and "sign-off" is ``signoff run --only
slack,electrical`` on the routed layout.

.. table:: Layout runs of release 2.0

   ===== =============================== ========= ========= ==========================================
   Run   Change                          Setup     Hold      Sign-off slack and electrical
   ===== =============================== ========= ========= ==========================================
   A     collar registers fixed,         +0.046    +0.085    recovery in capture -0.563 ns (32
         controller fenced                                   endpoints), all else passed, 28 of 28
                                                             electrical
   B     as A, timing repair also in     -0.782    +0.082    not run
         the capture mode
   C     as A, reset synchronizer        -0.233    +0.063    setup -0.233 ns, 3 pins over 300 fF
         fenced, gates of each collar
         fenced beside it (comparators
         left out)
   D     as A, reset synchronizer        +0.052    +0.070    63 of 63 slack items, 28 of 28
         fenced beside core_rst_n                            electrical, recovery in capture
                                                             +1.281 ns
   ===== =============================== ========= ========= ==========================================

Run A used the RTL of commit 116474c, whose clock gates took the reset
as part of their enable; runs B to D used commit 6abe251's, which
removed that term. The figures of runs A to C are read from their logs
in the flow's build folders, and those of the seed study in section 4
from the same runs' route checks.

3. Capture recovery
===================

Run A met every item but one. In the capture mode the reset
synchronizer is bypassed, and core_rst_n must reach every register's
reset within one core period.

.. code-block:: text

   fail recovery/capture/slow_1p08V_125C: -0.56326 ns (at least 0),
        core_rst_n to u_llr_store/g_bank[2].u_sram/a_read[11]$_DFF_PP0_/RESET_B;
        32 of 24304 endpoints miss, by 10.81 ns in all

Release 1.1 met the same item by +1.786 ns. Each collar's BIST_EN
register is cleared by the synchronized reset as data (specification,
section 16.2), and those ten loads drew the synchronizer and its test
bypass from the reset pin towards the centre of the block. In the
capture mode core_rst_n then ran to the centre and back out to the far
registers. ``flow/test_place.tcl`` now fences the synchronizer and the
bypass in a small region beside core_rst_n on the west edge, as the
placer had left them in release 1.1, and run D met the item by
+1.281 ns.

4. Placement seed and collar fences
===================================

Run B's repair in the capture mode was taken back. Run C fenced the
gates of each collar at its macro, to keep them out of the engines'
strips, and missed setup on the inner lane loops of engine 3. The same
variants were also run with a second placement seed (``-random_seed
2``), with the results below, on the route check.

.. table:: Runs with the second placement seed

   ============================================ =========
   Variant                                      Setup
   ============================================ =========
   large collar fences                          -0.818
   no collar fences (run D's flow)              -0.201
   small collar fences, comparators left out    +0.271
   release 1.1                                  +0.308
   ============================================ =========

The inner lane loops, which had 0.05 to 0.07 ns of margin in release
1.x, move by several tenths of a nanosecond from seed to seed, so one
run of each variant does not tell them apart. Run D's flow was kept
because it met every timing and electrical item at the flow's own seed,
and the result is exact from a clean checkout. Its collars' gates are
placed freely: 36 of the 720 collar cells (the select and decode gates
in front of each command stage) lie up to 1,056 um from their macro,
drawn towards the controller. This is listed as a weakness of the
layout, not checked by the floorplan check, which holds only the
registers that the specification places at the pins.

5. Run D
========

Run D is the flow of commit c352f40. Its figures are given below.

.. code-block:: text

   placement      after repair wns +0.005 ns, tns 0.000
   global route   overflow 8 tracks on 8 gcell edges, none short of tracks
   route check    setup +0.052 ns (slow), hold +0.070 ns (fast),
                  0 router markers, 0 unrouted nets
   floorplan      placed utilization 68.9% (release 1.1 68.3%), at the
                  floorplan 66.0% of the frozen outline, 66.9% with the
                  50,720 um2 of scan cells that this netlist adds to
                  release 1.1's; 168 collar registers within one row of
                  their sites; 271 controller cells in the centre column
   equivalence    final netlist equal to the RTL (exit 0)
   cell area      4,311,487 um2 with macros (release 1.1 4,302,941)

The SRAM clock step reached leads of 0.42 to 0.97 ns ahead of the
registers' mean arrival on thirteen of the fourteen clock pins, but only
0.010 ns on slot macro S5 (0.47 ns in release 1.x), farthest from the
clock port. Its read paths still meet setup, since the worst setup
path of the layout (+0.052 ns) is on the inner lane loops, but S5 has
lost the early clock that the specification plans (section 14.4); this
is listed as a weakness.

The layout was then rebuilt from a clean checkout of the same commit
in the release run (runs/022-release-2.0-signoff.rst).
