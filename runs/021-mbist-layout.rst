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

   ===== ================================= ========= ========= ==========================================
   Run   Placement of the test cells       Setup     Hold      Sign-off slack and electrical
   ===== ================================= ========= ========= ==========================================
   A     collar registers fixed, controller +0.046   +0.085    recovery in capture -0.563 ns (32
         fenced                                                endpoints), all else passed, 28 of 28
                                                               electrical
   B     as A, gates of each collar fenced  -0.782   +0.082    not run
         beside it, reset synchronizer
         fenced
   C     as B, comparators left out of the  -0.233   +0.063    setup -0.233 ns, 3 pins over 300 fF
         collar fences
   C2    as C, second placement seed        -0.818   +0.073    not run
   D     as A, reset synchronizer fenced    +0.052   +0.070    63 of 63 slack items, 28 of 28 electrical,
         beside core_rst_n                                     recovery in capture +1.281 ns
   ===== ================================= ========= ========= ==========================================

Run A used the RTL of commit 116474c, whose clock gates took the reset
as part of their enable; runs B to D used commit 6abe251's, which
removed that term.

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

4. Fences around the collars
============================

Runs B and C also fenced the gates of each collar at its macro, to
keep them out of the engines' strips. Both missed setup on the inner
lane loops of engine 3 by 0.23 to 0.78 ns, and run C broke the
capacitance limit on three lane outputs (313.3 fF against 300). A
second placement seed of run C (C2) missed by 0.82 ns, while release
1.1 with the same second seed met by +0.308 ns, so the misses came from
the fences, which took rows from the strips next to the slot macros.
The collar fences were dropped. In run D the gates of each collar are
placed freely, and only the registers that the specification places at
the pins are fixed there.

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

The layout was then rebuilt from a clean checkout of the same commit
in the release run (runs/022-release-2.0-signoff.rst).
