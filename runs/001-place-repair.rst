.. -----------------------------------------------------------------
.. 001-place-repair.rst : setup repair at the end of placement
.. -----------------------------------------------------------------

========================================
001 Setup repair at the end of placement
========================================

1. Cause and change
===================

The placed database showed only what the flow's slew, load and
fanout repair left, which hid what the netlist can reach once setup
is repaired. ``flow/place_repair.tcl`` now runs after detailed
placement. It repairs design rules and setup on placement parasitics
with both corners loaded, legalizes, and prints the worst slack and
the worst paths before and after. The scan chains are stitched by
``flow/scan_stitch.tcl`` after global placement in the same run.

2. Figures
==========

The run used the floorplan sized for the earlier netlist of 22,427
registers, with a netlist of 24,063. The figures before and after the
repair are given in the table below.

.. table:: Placed timing at the slow corner

   ========== ========== ============ =========== ===============
   Point      WNS (ns)   TNS (ns)     Hold (ns)   Cell area (um2)
   ========== ========== ============ =========== ===============
   before     -4.115     -307.736     -0.521      4,191,907
   after      +0.011     0.000        -0.523      4,145,549
   ========== ========== ============ =========== ===============

The worst paths before the repair were the backward lane registers of
engine 2 (``bwd_lane_q[88]`` to ``bwd_lane_q[97]``, -4.1 ns) and the
synchronized core reset into the lane registers at recovery (-2.4 ns).
The repair took 24 seconds.

.. code-block:: text

   place_repair: before wns   -4.115  tns   -307.736  hold   -0.521
   place_repair: after  wns    0.011  tns      0.000  hold   -0.523

3. What failed or went unchecked
================================

The floorplan check failed on placed utilization, 69.7% against the
target of 66% with 3 points of tolerance, since the core was sized for
the smaller netlist. ``CELL_AREA_UM2`` was updated for run 004. Hold is
left to the repair after the tree.
