.. -----------------------------------------------------------------
.. 007-corner-keepouts.rst : routed repair and LLR corner keep-outs
.. -----------------------------------------------------------------

===========================================
007 Routed repair and LLR corner keep-outs
===========================================

1. Cause and change
===================

The first run of the whole flow on the netlist of 132,027 cells (CI
flow of 14:08) routed with 0 router markers but missed setup by
0.236 ns at the slow corner after extraction, on the backward lane
register ``bwd_lane_q[55]`` of engine 2, which had met on estimated
wires. Two changes followed. ``flow/route_repair.tcl`` runs the router's
own repair on extracted wires after detailed routing
(``POST_DETAIL_ROUTE_TCL``) and routes once more so that the router's
marker report belongs to the repaired layout. And, to clear the last
global-route overflow at the west end of L0's pin edge, the floorplan
held placement to 50% density over 60 by 60 um beyond each end of the
four LLR pin edges.

2. Figures
==========

The repair on extracted wires was first tried on the layout of the
first run, restarting from global routing. Both runs on the same
netlist are compared in the table below.

.. table:: Same netlist, without and with the corner keep-outs

   ================================== ================== ==================
   Figure                             Without            With
   ================================== ================== ==================
   placement WNS after repair         +0.017             -0.029
   setup WNS after the tree repair    +0.409             +0.313
   global route overflow, tracks      7 on 7 edges       1 on 1 edge
   routed setup WNS, before repair    -0.235             -0.551
   routed setup WNS, after repair     +0.008             -0.510
   routed setup TNS, after repair     0.000              -4.641
   routed hold WNS, fast              +0.101             +0.100
   router markers                     0                  0
   ================================== ================== ==================

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -0.551, total -4.932, hold slack 0.033, pins at or over limits 11.
   [INFO RCX-0911] Round 1 kept: setup slack -0.509, total -4.418, hold slack 0.100, pins at or over limits 9.
   [INFO RCX-0970] The rounds end short of the target (setup, limits), since repair_timing fell short of the target in round 2

The keep-outs cover the first rows beyond the pin edges, where the
slice script fixes the LLR lane registers, so those registers moved
away from their columns, and the lane feedback paths of engine 2
(``bwd_lane_q[66]`` to ``bwd_lane_q[76]``, -0.510 ns) and the a-priori
paths of engine 3 (-0.384 ns) got longer. The keep-outs were taken out
again. The final netlist of this run was proved equal to the RTL by
the equivalence check in 50 seconds.

The flow from an empty build folder through the route check took 20
minutes 9 seconds on 8 threads, and the equivalence check 50 seconds more.

3. What failed or went unchecked
================================

With the keep-outs the route check failed on setup at the slow corner,
as it should for an unlisted miss, and make stopped before the equivalence check,
which was then run by itself. Global routing without the keep-outs
still ends a few tracks over the adjusted capacity at L0's west end,
all with free tracks; detailed routing there is clean.
