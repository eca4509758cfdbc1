.. -----------------------------------------------------------------
.. 006-route.rst : global and detailed routing, final views
.. -----------------------------------------------------------------

============================================
006 Global and detailed routing, final views
============================================

1. Cause and change
===================

With the layer adjustments that the placement steers by (Metal2 0.65,
Metal3 0.5, the upper layers 0.15) global routing on the tree of run
005 overflowed: 3,045 tracks over the adjusted capacity on 2,281 gcell
edges, 2,170 of them on Metal2. Global routing alone takes seconds
here, so six sets of adjustments were judged on the database after the
tree. ``flow/global_route.tcl`` now sets them for the routing stage
alone (``PRE_GLOBAL_ROUTE_TCL``), and the placement keeps
``flow/fastroute.tcl``.

2. Figures
==========

The overflow of each set is given in the table below, in tracks over
the adjusted capacity and gcell edges.

.. table:: Global routing by layer adjustment

   ============ ============ ============ ================= ===========
   Metal2       Metal3       Upper        Overflow          Time (s)
   ============ ============ ============ ================= ===========
   0.65         0.50         0.15         3,045 on 2,281    11
   0.50         0.40         0.15         839 on 731        19
   0.40         0.30         0.15         294 on 264        12
   0.30         0.30         0.30         1,386 on 1,093    5
   0.30         0.20         0.10         67 on 64          8
   0.20         0.10         0.00         10 on 8           2
   0.15         0.10         0.00         5 on 5            3
   0.10         0.05         0.00         3 on 3            2
   ============ ============ ============ ================= ===========

The last edges lie at the west end of LLR 0's pin edge, at (518, 907)
to (547, 965) um, just beyond its keep-out, where 20 of its pins come
down among crossbar logic. With 0.15, 0.10 and 0 the flow's global
route ended with 1 track over on 1 edge, and its incremental reroutes
after the repairs stored no congestion marker. The route stage then
gave the figures below.

.. code-block:: text

   [INFO GRT-0012] Found 56 antenna violations.
   [INFO GRT-0015] Inserted 3 diodes.
   [INFO DRT-0199]   Number of violations = 853.
   [INFO DRT-0199]   Number of violations = 0.
   Took 48 seconds: detailed_route ...
   pass  scppm_dec:routing:router_violations         no router markers
   pass  scppm_dec:slack:setup/func/slow_1p08V_125C  worst 0.050 ns, total 0.000 ns
   pass  scppm_dec:slack:hold/func/fast_1p32V_m40C   worst 0.015 ns, total 0.000 ns

The routed design's figures from ``flow/route_report.tcl``, with the
flow's extraction rules, are given in the table below.

.. table:: Routed design

   ================================== ==========================
   Figure                             Value
   ================================== ==========================
   setup WNS, slow / fast             +0.050 / +2.719 ns
   hold WNS, slow / fast              +0.130 / +0.015 ns
   router markers                     0
   unrouted nets                      0
   supply pins off their nets         0
   cell area                          4,257,213 um2
   instances, fill included           609,057
   ================================== ==========================

3. What failed or went unchecked
================================

The first route check counted 30 unconstrained endpoints: AHB inputs
that the register file does not read (``ahb_hwdata[31:8]``, address
bits 1 and 0, ``ahb_hsize``, ``ahb_htrans[0]``) drive no net, and the
timer lists such ports as endpoints. The report now counts them apart.
The equivalence check of this layout failed on ``slot_ready``. Its
netlist had been kept while the RTL changed under it, and the
synthesized netlist failed against the same reference, so synthesis
and the reference now read one copy of the RTL taken when synthesis
starts. The global route overflow is not zero; a partial placement
blockage at LLR 0's west corner is untried.
