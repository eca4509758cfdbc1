.. -----------------------------------------------------------------
.. 014-signoff-layout.rst : layout of the whole sign-off
.. -----------------------------------------------------------------

=====================================
014 Layout of the whole sign-off
=====================================

1. Run
======

The flow of commit 342a44a restarted from run 012's routed, filled
database (same RTL, netlist and stages up to routing) at the ECO stage,
which now mends nets over their limits in a round of its own. Its
rounds are given below.

.. code-block:: text

   eco: routed     setup wns   -0.044 tns    -0.100  hold wns    0.270 (slow)    0.083 (fast)  nets over limits 1
   eco: round1 put in 1 buffers at limits and 0 at slow stages, 1 cells in all, rerouting 2 nets
   eco: round1     setup wns   -0.044 tns    -0.100  hold wns    0.270 (slow)    0.083 (fast)  nets over limits 0
   eco: round2 put in 0 buffers at limits and 5 at slow stages, 5 cells in all, rerouting 10 nets
   eco: round2     setup wns   -0.044 tns    -0.070  hold wns    0.270 (slow)    0.083 (fast)  nets over limits 0
   eco: round2 taken back

These slacks are read on the router's extraction. The route check, on
OpenROAD's extraction of the final DEF with sign-off's corner factors,
read setup at +0.066 ns at the slow corner and hold at +0.088 ns at the
fast corner, with no router marker, no unrouted net and 599,016
instances. The equivalence proof of the final netlist passed. A run of
``.ci/run`` on a fresh clone of commit 342a44a with an empty HOME
rebuilt the same layout from synthesis, with the same ECO rounds and
route check, and passed in 41 minutes while the sign-off below ran
beside it.

2. Sign-off
===========

``signoff run signoff/scppm_dec.toml --record`` on this layout, from a
checkout of commit 342a44a, took 71 minutes. Its verdict lines are
given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  size         2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
   PASS  electrical   28 of 28 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      15 of 15 items passed
   PASS  crossings    9 of 9 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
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

The main figures of the run are given in the table below. They are the
rows of ``runs/signoff.csv``, which the run wrote.

.. table:: Sign-off figures of run 014's layout

   =============================== ====================
   Figure                          Value
   =============================== ====================
   setup slack, slow corner        +0.067 ns
   hold slack, fast corner         +0.088 ns
   synthesized cells               132,017
   cell area, no fill              2.800 mm2
   core area                       6.127 mm2
   die area                        6.203 mm2
   wire length                     8.83 m
   power, typical corner           103.3 mW
   IR drop, VDD and VSS            0.05% and 0.13%
   timed endpoints                 221,900
   =============================== ====================

The worst setup path at the slow corner, +0.067 ns, is in the capture
and functional modes, and shift mode meets setup by 17.6 ns. Hold is
+0.088 ns at the fast corner and +0.275 ns at the slow one in every
mode.

3. What went unchecked
======================

Sign-off's notes name what it left out. The kit's extra DRC rules were
not run, because ``[decks] extra_rules`` is false in the configuration
(they run on one core for over an hour at this size), and metal density
was not checked: the flow inserts no metal fill, which is left to the
chip. The SRAMs are black boxes in the equivalence and rtl checks,
which compare the functional mode only (scan_en and scan_mode at 0) and
not the scan outputs. The reset's test-mode crossing entry is taken on
its reason alone. Power comes from a run without cell delays, so glitch
power is left out.
