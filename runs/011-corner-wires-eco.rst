.. -----------------------------------------------------------------
.. 011-corner-wires-eco.rst : corner wire loads and the routed ECO
.. -----------------------------------------------------------------

=========================================
011 Corner wire loads and the routed ECO
=========================================

1. Cause
========

Sign-off read the worst setup path of run 010's layout at -0.157 ns,
where the flow's route check read +0.235 ns. The layout of run 010 was
timed again at the slow corner, with the same libraries and
constraints, on five sets of parasitics. The results are given in the
table below.

.. table:: Worst setup slack of run 010's layout at the slow corner

   ================================================================ ===========
   Parasitics                                                       WNS (ns)
   ================================================================ ===========
   router's extraction handed to the timer (the flow's route check) +0.235
   router's extraction through a SPEF file                          +0.235
   OpenROAD's extraction of the final DEF, through a SPEF file      +0.298
   router's extraction, capacitance times 1.12                      -0.162
   OpenROAD's extraction, capacitance times 1.12                    -0.160
   sign-off's own SPEF                                              -0.160
   ================================================================ ===========

The two extractors read nearly the same wires. The difference is the
corner: sign-off's SPEF files carry ``*C_UNIT 1.12 PF`` at the slow
corner and ``*C_UNIT 0.88 PF`` at the fast corner (max and min RC),
while the flow timed both corners on nominal wires. With the same
factors, the router's extraction read the worst setup path within 5 ps
of sign-off and hold at the fast corner within 5 ps (+0.083 against
+0.088 ns).

The worst path, ``apriori_q[78]`` to ``extrinsic[12]`` in the backward
lane of engine 3, lost 2.3 ns in two single-drive gates on long nets.

.. code-block:: text

   0.082    1.073    0.890    6.550 ^ .../u_bwd_lane/_6564_/Y (sg13g2_xnor2_1)
   0.090    1.279    1.446    7.996 v .../u_bwd_lane/_6565_/Y (sg13g2_nand3_1)

The kit has no larger XNOR2 or NAND3, and the timer's own setup repair
on the scaled wires took back each of its moves, so it changed nothing.

2. Fix
======

``flow/parasitics.tcl`` extracts the routed design once and reads a
copy of the SPEF for each corner with sign-off's capacitance factor.
The route report (``flow/route_report.tcl``) now times the final
layout this way, and writes the final SPEF files.

``flow/eco.tcl`` is a scripted stage on the routed, filled database
(``make flow-eco``). Each round times the design on the corners' wires,
puts a buffer at each driver on a late path that takes over 0.45 ns
into a load of over 30 fF (keeping only buffers that gain 10 ps at the
driver), repairs hold where it misses, legalises the new cells with the
others held in place, routes the touched nets again and times the
result. A round that does not improve the worst setup slack, or breaks
hold, is taken back with its wiring. The router's repair now aims at
0.45 ns on nominal wires (``ROUTE_SETUP_MARGIN``), up from 0.25 ns.

3. Trial on run 010's layout
============================

The ECO stage was tried outside the flow on run 010's routed database.
Its rounds are given in the table below.

.. table:: ECO rounds on run 010's routed database (slow corner, scaled wires)

   ========= ============================ ============ ============ ==============
   Round     Change                       Setup WNS    Setup TNS    Hold WNS fast
   ========= ============================ ============ ============ ==============
   start     none                         -0.162       -0.516       +0.083
   1         34 buffers, 68 nets rerouted -0.045       -0.131       +0.083
   2         10 buffers, 20 nets rerouted -0.212       -0.690       +0.083
   ========= ============================ ============ ============ ==============

Round 2 was taken back: a lane loop of engine 0 that no buffer touched
lost 0.17 ns after the incremental routing. The first trials, with the
timer's own setup repair in place of the buffers, changed no cell, and
their incremental routing of 2,456 nets that the trial moves had marked
took setup to -0.775 ns.

4. What failed or went unchecked
================================

The lane loops (``bwd_lane_q`` and ``fwd_lane_q``, 28 gates and about
5 ns of logic) stay at -0.05 ns after the ECO on this layout; no buffer
gains there. The scaled factors are read from sign-off's SPEF files and
are stated only in a note of its parasitics check. The ECO repairs only
the functional mode.
