.. -----------------------------------------------------------------
.. 013-synthesis-margin.rst : synthesis with a setup margin, dropped
.. -----------------------------------------------------------------

========================================
013 Synthesis with a setup margin
========================================

1. Idea
=======

Run 012 left the inner lane loops 38 ps short in the flow's own routed
timing. Timed with ideal clocks and no wires, those loops had about
2.0 ns of slack in the synthesized netlist, and their 13-bit
differences were ripple carries. This run synthesized the same RTL
with 0.4 ns more setup uncertainty on core_clk, from an SDC that only
synthesis read, so that it would take the loops as critical.

2. Figures
==========

With ideal clocks and no wires, the lane loops of engines 0 and 3 rose
from 2.00 to 2.12 ns of slack to 2.18 to 2.25 ns, for 60 fewer cells
(131,967). A synthesis at the higher effort alone (128,841 cells) gave
1.98 to 2.02 ns. The margin netlist was taken through the flow of run
012 and gave the figures in the table below.

.. table:: Synthesis margin against run 012 (setup at the slow corner)

   ==================================== ============ ============
   Point                                Run 012      This run
   ==================================== ============ ============
   placement, after repair              +0.015       +0.009
   after the tree, repaired             +0.485       +0.344
   routed, nominal wires                -0.220       -0.458
   router's repair, nominal wires       +0.238       -0.196
   ==================================== ============ ============

3. Outcome
==========

The run was stopped after the router's repair, and the margin was
dropped. Sign-off, whose extraction read the lane loops of run 012
about 40 ps better than the router's, passed setup on run 012's layout
with no margin, so the flow's route check now reads OpenROAD's
extraction (run 014).
