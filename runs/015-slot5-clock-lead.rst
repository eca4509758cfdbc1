.. -----------------------------------------------------------------
.. 015-slot5-clock-lead.rst : the short SRAM clock lead of slot 5
.. -----------------------------------------------------------------

==========================================
015 Clock lead of slot macro 5
==========================================

1. Finding
==========

The SRAM clock script (flow/sram_clock.tcl) drives each SRAM clock pin
SRAM_CLOCK_LEAD (1.0 ns) ahead of the registers' mean clock arrival,
within a tolerance of 0.08 ns. In run 014 thirteen of the fourteen SRAM
clock pins lead the mean by 0.75 to 1.06 ns, but the slot macro 5 pin
(u_slot_store/g_macro[5].u_sram/u_macro/A_CLK) leads it by only
0.47 ns. This record gives the cause from run 014's tree and the clock
script, and the slot 5 read paths. No layout was built for it.

2. Cause
========

The lines of the clock tree step in run 014's log give the registers'
mean arrival and the result for each pin at the slow corner.

.. code-block:: text

   sram_clock: registers' mean arrival 2.084 ns at slow, SRAM target 1.084 ns
   sram_clock: 12 nets of the upper tree leave the clock by 0.934 ns
   sram_clock: u_slot_store/g_macro[2].u_sram/u_macro/A_CLK  2.371 -> 1.334 ns (-0.750 from the mean), 4 nets tried
   sram_clock: u_slot_store/g_macro[4].u_sram/u_macro/A_CLK  2.388 -> 1.341 ns (-0.743 from the mean), 4 nets tried
   sram_clock: u_slot_store/g_macro[5].u_sram/u_macro/A_CLK  2.381 -> 1.617 ns (-0.467 from the mean), 4 nets tried

Slot macro 5 lies in the upper right corner of the core, with its
lower left corner at (1,784.0, 2,209.0) um, while core_clk enters on
the west edge at y = 1,105.0 um. The script hangs a pin only on a net
of the upper tree that the clock leaves by the target less the drive
margin (0.934 ns). All twelve such nets lie within the left and middle
of the core, around the trunk. It tries the four nearest, and none
brought the pin within the tolerance, so it took the earliest. That is
clkbuf_leaf_1_core_clk at (1,387.2, 1,576.3) um, which the clock leaves
at 1.14 ns at the slow corner. From there about 1,030 um of wire with
two repeaters and the buffer at the macro (sg13g2_buf_8, repeaters
every 600 um or less) take another 0.54 ns.

The hub buffers beside the clock port leave the clock at about
0.24 ns, but slot 5 is about 2,890 um from them, which takes five
sg13g2_buf_8 stages of about 0.18 ns each and their wire. Estimated from
the stage delays on the present slot 5 line, not tried in a layout,
that reaches the pin at about 1.2 ns, still later than the target with
its tolerance (1.164 ns). The short lead of slot 5 therefore comes from the
distance between the clock port and the far corner of the core. A
dedicated clock line along the top edge, with larger repeaters, could
bring the pin closer to the target. It would move the clock tree and
every later stage of a layout whose setup slack is +0.067 ns and hold
slack +0.088 ns at sign-off.

3. Slot 5 read paths
====================

The lead serves the SRAM read paths, whose access time is about
6.8 ns at the slow corner. The slack of the worst path of each slot
macro is given in the table below, at the slow corner for setup and
at the fast corner for hold, read from run 014's routed database with
sign-off's corner wire loads (flow/parasitics.tcl).

.. table:: Slot macro paths of run 014 (ns)

   ====== ============ ============= ============ ==============
   Slot   Clock lead   Read setup    Input setup  Input hold
   ====== ============ ============= ============ ==============
   0      0.99         +1.582        +1.476       +0.500
   1      1.05         +1.056        +1.538       +0.621
   2      0.75         +1.308        +1.089       +0.483
   3      0.99         +1.773        +1.178       +0.556
   4      0.74         +1.150        +0.718       +0.652
   5      0.47         +1.014        +1.109       +0.387
   ====== ============ ============= ============ ==============

The clock lead is the figure of the clock tree step. The worst read
path of slot 5 ends at u_slot_store/g_macro[5].u_sram/read_q[61] with
the macro clock at 1.679 ns and the capture clock at 2.245 ns, and
meets setup by 1.014 ns. Through the clock tree step, the slot 5 read
setup slack rose from +0.274 ns as the tree left it to +1.057 ns at the
target, and was +1.058 ns after the repair that follows.

4. Outcome
==========

The lead of slot macro 5 stands. Its read paths meet setup by 1.01 ns
at sign-off's slow corner, the block's worst setup slack (+0.067 ns)
lies elsewhere, and moving the tree would put the closed setup and hold
slack at risk for no path that needs it. The clock script reports the
pin as 0.533 ns off its target in every run, and stops the flow only
if a pin arrives no earlier than the registers' mean.
