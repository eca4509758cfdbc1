.. -----------------------------------------------------------------
.. 029-release-2.2.rst : reset bypass as a cell, layout and release run
.. -----------------------------------------------------------------

==============================================
029 Release 2.2: reset bypass and release run
==============================================

1. Change
=========

Release run 028 failed sign-off's crossings check on core_rst_n and
missed setup by 0.188 ns at the slow corner. Synthesis of f8f1f66 had
merged the core reset synchroniser's test bypass
(``scan_mode ? core_rst_n : released``) into the ten collars' BIST_EN
term through shared gates, so holding scan_mode at 0 no longer cut the
path from the port to the collars' cmd_bist_en registers, which the
check then took for first synchroniser stages.

Commit 029e344 makes the bypass of reset_sync a kit multiplexer
(sg13g2_mux2_1, instance u_bypass). Synthesis keeps instantiated cells,
so each of the three reset synchronisers (u_core_reset,
u_regs.u_config_link_reset, u_regs.u_ahb_regs.u_status_link_reset) has
its bypass as a cell of its own in the netlist, with the raw reset on
A1 and the second stage on A0. The function is unchanged: the bench
passes 16 of 16 items in sign-off and synthesis gives 132,780 cells and
24,492 registers.

The reset fence of the placement looked for the bypass as a loose cell
that read both the pin and the synchroniser's output, and stopped the
first flow with "no cell reads both core_rst_n and the synchronizer's
output", since the multiplexer is now inside the synchroniser's module.
It now takes the multiplexer by that module (the floorplan's repair
had sized it up to sg13g2_mux2_2), and fences the four cells beside
core_rst_n as before.

2. Layout
=========

One flow, in the work tree with the files of 029e344 at 8 threads,
took about 28 minutes from synthesis to the route check. No setting,
hook or ECO script changed.

.. table:: Flow of release 2.2 (setup at the slow corner, ns)

   ============================== ========= =====================================
   Point                          Setup     Note
   ============================== ========= =====================================
   after the tree, repaired       +0.415    hold +0.100 (repair margin)
   SRAM clocks                    leads     0.905 (S2) to 1.062 ns from the mean
   routed, extracted wires        -0.033    u_packer/write_half to slot macro 5
   routed repair, round 1 kept    +0.195    five drivers resized, 9 nets rerouted
   route check                    +0.207    hold +0.073 (fast), 0 router markers
   ============================== ========= =====================================

Global routing ended with an overflow of 8 tracks on 7 edges, none
short of tracks. The placement is 68.6% of the core (floorplan check 13
of 13). The five worst setup paths of the route report are the memory
test's pending flag to the fail flag of slot collar 3 (+0.207 ns) and
the packer's write_half to slot macros 2 and 5 (+0.242 to +0.322 ns);
no path of the inner lanes is among them. The SRAM clock pins lead the
registers' mean by 0.905 to 1.062 ns, where run 028 left S2 and S5 at
0.099 and 0.032 ns.

Before this flow, a routed repair that splits far loads that have time
to spare off late drivers was tried on run 028's routed database,
outside the flow. It split 33 drivers and ended at -0.300 ns worst and
-5.278 ns total, against -0.286 and -4.660 ns before, so it was not
kept and is not in the tree.

3. Release run
==============

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
029e344 with an empty HOME, in 57 minutes, beside the dry run of
continuous integration. It rebuilt the flow's layout exactly (final DEF
SHA-256 acfe1277..., the same as the work tree's). The own checks
passed: floorplan 13 of 13, route check (setup +0.207 ns, hold
+0.073 ns, no marker, nothing listed), scan enable report (24,663 of
24,663 SCE pins, setup +19.955 ns at the slow corner, hold +0.129 ns at
the fast one), equivalence proof (exit 0), scan chains (16 chains,
24,492 stages) and reset simulation. The pin table written from the
final DEF is unchanged.

The whole sign-off ended SIGNOFF OPEN with 27 checks passed:

.. code-block:: text

   PASS  crossings    14 of 14 items passed
   PASS  slack        63 of 63 items passed
         setup +0.206342 ns (func and capture, slow), shift +17.404883 ns;
         hold +0.072806 ns (fast)
   PASS  electrical   28 of 28     PASS  ir     VDD 0.061%, VSS 0.05%
   PASS  drc          590 rules    PASS  lvs    595,122 instances, 155,481 nets, 261 ports
   PASS  power        103.5 mW     PASS  goals  8 of 8
   OPEN  mutants      66.667 % (at least 85), 20 of 30 caught
   OPEN  rtl          1022 of 23813 registers, 608 of 2952 macro inputs

The other checks passed: lock, design, size (127,238 cells, buffers and
ties aside), bench 16 of 16, structure, placement, antenna, coverage
(99.89% of lines, 99.26% of branches), equiv 6 of 6, grid, parasitics,
corners, macros, exceptions, clocks, constrained, sdc, routing and
gatesim 24 of 24. ``--record`` wrote 20 figures into runs/signoff.csv.
The mutant draw has the survivors of run 028 under the same numbers (4,
6, 7, 8, 11, 16, 19, 24, 26, 28), and both open items keep their rows
in signoff/pending. The kit's extra DRC rules were not run on this GDS.

The dry run of continuous integration (fresh clone of 029e344, empty
HOME, ``.ci/run``) passed in 29 minutes with the same final DEF.
