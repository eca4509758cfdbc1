.. -----------------------------------------------------------------
.. 003-cts-distance.rst : first clock tree in the flow
.. -----------------------------------------------------------------

================================
003 First clock tree in the flow
================================

1. Cause and change
===================

The first run of the tree in the flow used a cluster size of 8, a
buffer distance of 151.2 um and a skew limit of 0.3 ns, on the
placement of run 001. The SRAM clock step then moved each SRAM pin up
its own way back to the root, behind a buffer beside the macro, trying
each net in turn with a trial that was taken back when it missed.

2. Figures
==========

The tree and the repair before it are summarized in the table below.

.. table:: Tree of core_clk with a buffer distance

   ================================== ===================
   Figure                             Value
   ================================== ===================
   buffers                            6,570
   levels                             42 to 54
   latency                            3.50 to 3.85 ns
   skew                               0.36 ns
   setup WNS after the tree           -0.133 ns
   hold WNS after the tree            -0.546 ns
   ================================== ===================

.. code-block:: text

   [INFO CTS-0901]  Latency 3495.8 - 3851.0 ps, skew 355.2 ps, largest slew at a register 86.0 ps
   sram_clock: registers' mean arrival 3.784 ns at slow, SRAM target 2.784 ns
   Error: cts.tcl, 90 sram_clock: no net ahead of u_slot_store/g_macro[5].u_sram/u_macro/A_CLK brings it to the target

3. What failed or went unchecked
================================

The step brought 13 of the 14 pins to within 0.08 ns of the target
but found no net on the way back from slot 5 that reached it, and the
stage stopped after 6.5 minutes, most of it in taken-back trials. The
buffer distance was dropped (see run 002), and the step now ranks the
nets of the upper tree by their distance to the macro, tries at most
eight with the buffer taken out again by hand, and keeps the earliest
if none reaches the target. On the tree of run 002's setting C it
placed all 14 pins within 0.08 ns in 34 seconds. A second attempt on
the next netlist, with a tree of 13 to 18 levels, stopped on LLR 0
with the earlier version of the step, before the upper tree was
searched as a whole.
