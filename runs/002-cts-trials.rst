.. -----------------------------------------------------------------
.. 002-cts-trials.rst : clock tree settings and the SRAM clock step
.. -----------------------------------------------------------------

===============================================
002 Clock tree settings and the SRAM clock step
===============================================

1. Cause and change
===================

The plan drives the 14 SRAM clock pins about 1 ns ahead of the
registers' mean clock arrival, since an SRAM read takes about 6.5 ns at
the slow corner. Three settings of the tree builder were tried on the
placed database of the first netlist, outside the flow, each followed
by placement parasitics and the slow and fast corners.

* A: ``set_clock_latency -1.0`` on the SRAM pins with
  ``-latency_as_skew``, a buffer distance of 100 um and a skew limit of
  0.3 ns.
* B: only the cluster size of 8.
* C: the cluster size of 8 and a skew limit of 0.3 ns.

2. Figures
==========

The trees that the three settings built are compared in the table
below. Latency and skew are the builder's own figures for core_clk.

.. table:: Tree of core_clk by setting

   ======= ========= ============== ========== ========= ================
   Setting Buffers   Latency (ns)   Skew (ns)  Levels    SRAM pins (ns)
   ======= ========= ============== ========== ========= ================
   A       6,211     3.77 to 4.82   1.05       43 to 61  1.6, far ahead
   B       3,802     1.44 to 2.17   0.73       8 to 12   with the registers
   C       3,821     1.92 to 2.22   0.30       10 to 13  with the registers
   ======= ========= ============== ========== ========= ================

The builder takes no buffer distance under 151.2 um (40 rows), and with
one the tree grew deep and late. Setting A also set the SRAM pins 2.7 ns
ahead instead of 1 ns. Without a skew limit the builder spent 0.73 ns of
skew on the data paths, which would move registers on port paths away
from the mean. Setting C was kept: cluster size 8, a skew limit of
0.3 ns and no buffer distance.

The SRAM pins are therefore moved after the tree by
``flow/sram_clock.tcl``. On tree C each pin went behind a buffer of its
own beside the macro onto an earlier net of the tree, and delay buffers
set it within 0.08 ns of the target. All 14 pins came to 0.93 to 1.07 ns
ahead of the mean of 2.152 ns, with a clock slew under 0.07 ns. The
worst read slack of each SRAM at placement parasitics, before repair,
is given in the table below.

.. table:: Worst read slack before repair (ns)

   ============ =============== ===============
   SRAM         With the tree   1 ns ahead
   ============ =============== ===============
   LLR 0        -0.130          +0.745
   LLR 1        +0.286          +1.080
   LLR 2        -0.087          +0.780
   LLR 3        +0.222          +1.239
   slot 0       +0.263          +1.330
   slot 1       -0.157          +0.914
   slot 4       -0.312          +1.089
   slot 5       +0.287          +1.668
   ============ =============== ===============

3. What failed or went unchecked
================================

The LLR inputs do not have the 4 ns to spare that the plan assumes.
With the pins 1 ns ahead the worst input setup slack of LLR 0 fell from
+0.365 to -0.570 ns and of LLR 3 from +0.515 to -0.392 ns, before
repair. A first version of the step that moved each pin straight onto
a net higher up left clock slews of 0.3 to 0.7 ns at the pins, from the
long wires, and was replaced by the version with a buffer at the macro.
