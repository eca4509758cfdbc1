.. -----------------------------------------------------------------
.. 008-clean-checkout.rst : integration run from a clean checkout
.. -----------------------------------------------------------------

=========================================
008 Integration run from a clean checkout
=========================================

1. Run
======

``.ci/run`` was run on a fresh clone of commit f8c63f6, beside the
locked limits and with an empty HOME, as continuous integration runs it.
It ran the sign-off command's lock, design, bench, coverage and mutant
checks, the model's calendar check, and the flow from synthesis through
detailed routing and GDS with the floorplan check, the early sign-off,
the route check and the equivalence of the final netlist with the RTL.
The whole run took 30 minutes on 8 threads and passed.

2. Figures
==========

The figures of the run are given in the table below.

.. table:: Figures of the clean-checkout run

   ===================================== ============================
   Figure                                Value
   ===================================== ============================
   cells, registers after synthesis      132,027, 24,141
   setup WNS before placement repair     -6.089 ns
   setup WNS after placement repair      +0.017 ns
   setup WNS routed, slow corner         +0.008 ns (flow)
   hold WNS routed, fast corner          +0.101 ns (flow)
   router markers, unrouted nets         0, 0
   floorplan and placed utilization      66.0%, 68.3%
   scan chains                           16 of 1,508 or 1,509 stages
   equivalence                           proved
   mutants caught                        18 of 30 (open)
   ===================================== ============================

.. code-block:: text

   place_repair: before wns   -6.089  tns   -126.625  hold   -0.532  area 4229017 um2
   place_repair: after  wns    0.017  tns      0.000  hold   -0.530  area 4184296 um2
   pass  scppm_dec:slack:setup/func/slow_1p08V_125C  worst 0.008 ns, total 0.000 ns
   pass  scppm_dec:slack:hold/func/fast_1p32V_m40C   worst 0.101 ns, total 0.000 ns
   check_route: 0 router markers in all, 0 misses listed in pending
   Verdict: EQUIVALENT (exit 0)

3. Diagnosis
============

Before placement repair the worst paths ran from the a priori registers
of engine 2's backward lane to its extrinsic registers, about 6 ns over,
on long unbuffered wires between the slice-placed lane registers and
the lane logic. Repair buffered and sized them, and the worst paths
after it are the LLR bank read data into the registers at the macro
pins, whose 6.56 ns clock-to-output leaves about 0.02 ns. The routed
slack is the flow's own figure with its extraction rules, and the
sign-off command's timing was not part of this run.

4. What failed or went unchecked
================================

The mutant score stays below its bar and is listed in signoff/pending.
``scripts/check_chains.py`` on the final netlist passed 12 of 14 items
and failed the stage-clock and lockup-clock items, because it does not
trace clocks through the built clock tree; it passed all 14 on the
placed database before the tree. The chain-integrity simulation, the
reset simulation, IR drop, DRC and LVS are not part of this run.
