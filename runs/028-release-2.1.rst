.. -----------------------------------------------------------------
.. 028-release-2.1.rst : layouts of release 2.1 and its release run
.. -----------------------------------------------------------------

==============================================
028 Release 2.1: layouts and release run
==============================================

1. Layouts
==========

Run 026 found the lane registers that the routed repair had resized
overlapping their neighbours. Commit 9f5acdf gives all 880 lane
registers the double-drive scan flop in the slice script, which counts
each cell's width when it looks for a free site, and keeps the repair
off fixed registers. Commit f8f1f66 then added the link reset
synchronisers of the two crossings (record 027, section 3.2) and a bound
on ahb_hresetn's path to core_clk registers. The flows of these commits
are given in the table below, with setup and hold at the route check.

.. table:: Flows of release 2.1

   ===== ======== ============== ======== =========== ============== ======
   Flow  Commit   After the tree Router   Repair kept Route check    Hold
   ===== ======== ============== ======== =========== ============== ======
   A     9f5acdf  +0.369         -0.147   +0.129      +0.130         +0.086
   B     f8f1f66  stopped        none     none        none           none
   C     f8f1f66  stopped        none     none        none           none
   D     f8f1f66  +0.270         -0.286   -0.286      -0.191 (TNS    +0.044
                                                      -1.487)
   E     8ad278c  +0.270         -0.286   -0.315      -0.189 (TNS    +0.043
                                                      -0.708)
   F     8ad278c  +0.270         -0.286   -0.286      not run        none
   ===== ======== ============== ======== =========== ============== ======

Flow B stopped at the SRAM clocks (slot macro S2 ended 0.002 ns after
the registers' mean), and flow C, with six nets tried for each pin, did
the same at S5 (+0.052 ns). Flow D hung two pins on each hub and ran the
repair's old round rule, flow E is the released one, and flow F mended
every stage from 0.3 ns and 0.015 pF in the repair.

Before the bound, synthesis timed ahb_hresetn's 10 ns input delay into
the new synchroniser against the crossings' 7.692 ns and reported
core_clk missed by 2.41 ns; the placement then came out at 69.0%,
above the 69% bound, and at 68.8% with the bound.

The SRAM clock script hangs each macro clock pin on a net of the upper
tree near the clock port. With the tree of f8f1f66 the last slot macros
in its order found only nets that left them at the registers' mean or
later. Seven hubs of two loads each (in place of five of three), with
six nets tried for each pin, leave every pin ahead of the mean, S2 by
0.099 ns and S5 by 0.032 ns.

The routed layout of 8ad278c misses setup on five endpoints of the
inner lanes' own loops, all in engine 3:

.. code-block:: text

   g_engine[3]...bwd_lane_q[46] -> bwd_lane_q[48]   -0.189
     bwd_lane_q[46]/Q (sg13g2_sdfrbpq_2) fanout 6, 0.170 pF, delay 0.769
     31 stages of 0.12 to 0.49 ns; capture clock 2.139 ns against launch 2.347 ns

The repair's first round took the total from -4.66 to -2.53 ns and the
worst from -0.286 to -0.315 ns; the second found no stage to mend. A
third try, which mended every stage from 0.3 ns and 0.015 pF, rerouted
166 nets and ended at -0.580 ns, so it was taken back and not kept. The
miss is listed in signoff/pending; the same scripts closed the layout of
9f5acdf at +0.130 ns, so it follows the placement of this netlist.

2. Release run
==============

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
8ad278c with an empty HOME, in 1 h 9 min, beside the dry run of
continuous integration. The layout rebuilt exactly as flow E (final DEF
SHA-256 fdbe8c36...), and the own checks passed: floorplan 13 of 13
(68.8% placed), route check with the setup miss listed (no router
marker), scan enable report (24,663 of 24,663 SCE pins, setup
+22.335 ns, hold +0.094 ns), equivalence proof, scan chains (16 chains,
24,492 stages) and reset simulation. The pin table written from the
final DEF is unchanged.

The whole sign-off ended SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

   OPEN  slack        61 of 63 items passed
         fail setup/func/slow_1p08V_125C: -0.18814 ns, bwd_lane_q[46]/Q to bwd_lane_q[48]/D;
         9 of 52021 endpoints miss, by 0.7033 ns in all   (the same in capture)
   FAIL  crossings    13 of 14 items passed
         fail reset/core_rst_n: core_rst_n to u_llr_store.g_bank[0].u_sram.u_collar.cmd_bist_en:
         stage 1 of 2 must feed one flip-flop of its own clock and nothing else (10 collars)
   FAIL  goals        8 of 9 items passed
         fail pending/power_mw/max: nothing fails under the pending row: remove the row
   OPEN  mutants      66.667 % (at least 85), 20 of 30 caught; control 95%
   OPEN  rtl          1021 of 23813 registers, 608 of 2952 macro inputs

Power is 104.22 mW, within the goal, so its pending row, written from run
026, was removed. The crossings failure is new with f8f1f66: synthesis
merged the core reset synchroniser's test bypass into the collars'
BIST_EN term through shared NAND gates (for bank 0: core_rst_n,
input3406, NAND _3916_, NAND _3974_, two inverters, D), and case
analysis on scan_mode does not cut that path, although it is masked in
func mode. It is listed in signoff/pending with its next step. The
other checks passed: hold +0.016 ns at the fast corner (scan_in[10] to
an SCD pin), shift setup +17.427 ns, electrical 28 of 28, IR drop VDD
0.094% and VSS 0.058%, DRC 590 rules clean, LVS of 594,278 instances,
156,696 nets and 261 ports, placement 3 of 3, equiv 6 of 6, gatesim 24
of 24, coverage 99.89% of lines and 99.26% of branches. The kit's extra
DRC rules were not run on this GDS.

The dry run of continuous integration (fresh clone of 8ad278c, empty
HOME, ``.ci/run``) passed in 37 min beside the release run, with the
same final DEF.
