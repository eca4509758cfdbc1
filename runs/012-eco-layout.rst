.. -----------------------------------------------------------------
.. 012-eco-layout.rst : layout with the routed ECO stage
.. -----------------------------------------------------------------

=====================================
012 Layout with the routed ECO stage
=====================================

1. Run
======

This run took the RTL of commit 09ff73c from synthesis to GDS with the
flow of commit 1377ae3: the router's repair aiming at 0.45 ns on
nominal wires, and the ECO stage of run 011 on the corners' wires.
``make flow`` ended with exit 0 after 17 minutes 30 seconds, with the
floorplan check (11 of 11), the early sign-off, the route check and
the equivalence proof. Up to the tree, every figure equalled run 010's.

2. Figures
==========

The router's repair reached +0.238 ns on nominal wires in two rounds,
as in run 010, although it was asked for 0.45 ns. The ECO stage then
gave the rounds in the table below, on the corners' wires.

.. table:: ECO rounds of run 012 (slow corner for setup)

   ========= ============================ ============ ============ ==============
   Round     Change                       Setup WNS    Setup TNS    Hold WNS fast
   ========= ============================ ============ ============ ==============
   routed    none                         -0.044       -0.100       +0.083
   1         10 buffers, 20 nets rerouted -0.038       -0.075       +0.083
   2         2 buffers, 4 nets rerouted   -0.207       -0.518       +0.083
   ========= ============================ ============ ============ ==============

Round 2 was taken back. The worst paths left are the accumulate loops
of the inner lanes, ``bwd_lane_q[23]`` to ``bwd_lane_q[42]`` of
engine 3 and ``fwd_lane_q[45]`` to ``fwd_lane_q[52]`` of engine 0. The
second is given below in part, at the slow corner on the corner's wires.

.. code-block:: text

   2.601 ^ .../fwd_lane_q[45]$_DFF_PP0_/CLK   clock network delay 2.601
   3.222 ^ .../fwd_lane_q[45]$_DFF_PP0_/Q     fanout 6, 64 fF, slew 0.411
   ...     ten alternating o21ai_1 and nand2_2 stages of a ripple carry, 1.7 ns
   9.730 ^ .../fwd_lane_q[52]$_DFF_PP0_/D
   2.353   clock network delay at the capture register, 0.215 ns of it common
  -0.038   slack (VIOLATED)

The loop loses 0.25 ns to skew between two bits of one lane, and its
13-bit difference is a ripple carry. Synthesis had estimated about
2.0 ns of slack on these loops with ideal clocks and no wires, so it
had no reason to build them faster.

The route check read the final layout at -0.038 ns of setup (TNS
-0.075 ns) at the slow corner and +0.083 ns of hold at the fast
corner, with no router marker, no unrouted net and 598,979 instances
(cell area 4,303,108 um2 with the macros, no fill).

3. What failed or went unchecked
================================

The router's repair stops near +0.24 ns on nominal wires whatever its
margin, so the higher margin bought nothing. The lane loops stay 38 ps
short in the flow's timing. Run 013 tried a synthesis margin for them and dropped it.
