.. -----------------------------------------------------------------
.. 025-start-handshake-layout.rst : layout of the mended start handshake
.. -----------------------------------------------------------------

=================================================
025 Layout of the mended memory test start
=================================================

1. Change
=========

Release 2.0's memory test start lost a START when four were written
between two configuration loads, and let a poll end on a status word
from before a fabric or core reset. The fabric register file now holds
each START open until the core's answer comes back (commit 31b17ce).
The same change times scan_en in shift mode (608a095) and makes the
route check read the router's rules checked on the final database
(a76970f). Synthesis gave 132,972 cells and 24,488 registers, four
more registers than release 2.0, and the layout was built anew in the
same outline, pins and scripts.

2. Setup after routing
======================

The flow with the routed repair of release 2.0 missed setup at the
route check. Its late paths were the inner lanes' own loops and one
LLR bank enable, as the route timing shows:

.. code-block:: text

   g_engine[1]...bwd_lane_q[0]  -> bwd_lane_q[9]     -0.083
     bwd_lane_q[0]/Q (sg13g2_sdfrbpq_1)  fanout 5, 0.179 pF, slew 1.130, delay 1.122
   g_engine[1]...bwd_lane_q[12] -> bwd_lane_q[19]    -0.022
     bwd_lane_q[12]/Q (sg13g2_sdfrbpq_1) fanout 5, 0.143 pF, slew 0.902, delay 0.975
   u_ctrl/ctrl_en[0] -> u_llr_store/g_bank[0] A_MEN  -0.012
     u_llr_store/_0694_/Y (sg13g2_inv_1)  0.148 pF, slew 0.930, delay 1.310

The lane registers are fixed at their slice sites by the floorplan
script, so neither the placement nor the tree's repair had resized them,
and the routed repair leaves register outputs alone because a buffer
behind a lane register cost its own loop 0.17 ns in run 012. Run 023's
miss had the same cause (a size-1 slice register driving 0.105 pF).
The routed repair now first gives a slow driver of a late path the next
stronger cell of its kind, registers included, and buffers it only if
that gains too little. A resized slice register is freed for the
legaliser and fixed again; all 15 resized in this run kept their sites,
which run 026 then found to overlap their neighbours.
The first try of it lost its round to one net that the reroute took
over its capacitance limit, so a round that ends with more such nets
now buffers them before it is judged (commit 8cea17b).

.. table:: Routed repair of the three flows

   ====================== ============ ============ ============== =========
   Repair                 Router       Repair kept  Route check    Hold
   ====================== ============ ============ ============== =========
   buffers only (7adac00) -0.387       -0.167       -0.083 (TNS    +0.081
                                                    -0.117)
   resizing, round 2      -0.387       -0.384       -0.425 (TNS    +0.080
   taken back for a net                             -4.056)
   over its limits
   resizing, limits       -0.387       +0.061       +0.042         +0.084
   buffered in the round
   ====================== ============ ============ ============== =========

The repair's figures are on the router's extraction and the route
check's on OpenROAD's, as in run 014. The kept repair resized 54
drivers (18 of them registers), and put in 52 buffers at slow stages
and 6 at nets over their limits. Global routing ended with
an overflow of 22 tracks on 22 edges, none short of tracks, and the
final database has no router marker.

3. scan_en in shift mode
========================

With scan_en free in shift, every one of the 24,659 SCE pins has a
setup and a hold path from the port (``make flow-scan-enable``):

.. code-block:: text

   sce_pins                   24659
   setup_timed_slow           24659   setup_wns_slow   21.630
   hold_timed_fast            24659   hold_wns_fast     0.226
   setup_latest_arrival_slow  18.686  (10 ns input delay, 2.65 ns mean clock arrival)

The tree reaches its last pin 6.0 ns after the port at the slow corner.
The flow's tree stage already repaired shift hold with the shift SDC, so
it saw these paths from this change on. The same report with a shift
SDC that holds scan_en finds no path at any pin and fails.

4. Route check
==============

``drt::check_drc`` on the final database took 2 to 3 s and found no
marker. On a copy with a Metal2 strap of VDD drawn across 40 um of
signal wiring it found 26 (21 shorts, 5 spacing), and the route check
failed on them. ``make route-check-faults`` leaves a taken-back round's
report with one short in the repair's folder: the route check passes on
the kept layout, and fails when given that report.

5. Not checked here
===================

The slice registers' sites are checked on the placed DEF only. The
resized ones were compared with it by hand on the final DEF and had not
moved, which was the fault: each now overlapped its neighbour, as the
whole sign-off of this layout found (run 026). The flow's router rule
check skips pairs of fixed cells and did not see it.
