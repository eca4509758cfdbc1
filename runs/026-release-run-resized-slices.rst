.. -----------------------------------------------------------------
.. 026-release-run-resized-slices.rst : release run of run 025's layout
.. -----------------------------------------------------------------

===============================================
026 Release run of run 025's layout
===============================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
8cea17b with an empty HOME, in 1 h 17 min beside other work. The layout
rebuilt exactly (final DEF SHA-256 b5358dfe..., as in run 025), and the
own checks passed: floorplan 13 of 13, route check (setup +0.042 ns,
hold +0.084 ns, no marker), scan enable report, equivalence proof, scan
chains and reset simulation.

2. Result
=========

The whole sign-off ended SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

   FAIL  placement    2 of 3 items passed
         fail legal: check_placement: overlap (15): g_engine[0]...bwd_lane_q[72] (sg13g2_sdfrbpq_1)
         overlaps g_engine[0]...bwd_lane_q[68] (sg13g2_sdfrbpq_2), ... and 13 more
   FAIL  drc          3 of 5 items passed
         fail rule/Act.b: 15 ...   fail rule/M1.b: 15 ...
   FAIL  goals        7 of 8 items passed
         fail power_mw/max: 105.2 (at most 104.33)
   OPEN  mutants      66.667 % (at least 85), 20 of 30 caught
   OPEN  rtl          1024 of 23810 registers, 608 of 2952 macro inputs

The routed repair had given 15 lane registers, which the slice script
fixes at their sites (status FIRM), the next stronger cell. That cell is
one site wider, and since the register stayed fixed the legaliser did
not move it, so it overlapped the next register of its column; the 15
Act.b and 15 M1.b markers lie on those overlaps. The flow's own checks
could not see it: the floorplan check reads the placed DEF, and the
router's rules skip pairs of fixed cells.

Every other check passed: slack 63 of 63 (setup +0.044 ns at the slow
corner, hold +0.084 ns at the fast one, shift setup +17.309 ns),
electrical 28 of 28, IR drop 0.075%, LVS, crossings 11 of 11, coverage
99.89% of lines and 99.26% of branches.

3. Fix
======

The slice script now gives the 880 lane registers the double-drive scan
flop before it looks for their sites, and the routed repair leaves fixed
registers at their cells (commit 9f5acdf, run 028). The power goal and
the mutant score are taken up in run 028.
