.. -----------------------------------------------------------------
.. 005-sram-clocks.rst : SRAM clock branch and repair after the tree
.. -----------------------------------------------------------------

===============================================
005 SRAM clock branch and repair after the tree
===============================================

1. Cause and change
===================

On the placement of run 004 the tree (cluster size 8, skew limit
0.3 ns) took 13 to 18 levels, and its trunk from the clock port on the
west edge reached its first branch later than the SRAMs need. The
version of ``flow/sram_clock.tcl`` from run 003 found only the root
early enough, filled it to the fanout limit of 8 and stopped. The step
now puts hub buffers (``sg13g2_buf_16``) beside the clock port, each
taking up to three SRAM branches, tries the nets nearest each macro
behind a buffer at the macro with repeaters every 600 um, and adds
delay buffers once every pin hangs on its net. ``flow/post_cts.tcl``
then repairs setup and hold at both corners with a hold margin of
0.1 ns.

2. Figures
==========

The registers' mean arrival was 2.068 ns at the slow corner, so the
target was 1.068 ns. The lead that each SRAM clock pin reached is given
in the table below.

.. table:: SRAM clock pins (slow corner, placement parasitics)

   ========================== ============== ============== ============
   Pin                        From the tree  After the step Lead (ns)
   ========================== ============== ============== ============
   LLR 0, A and B             2.059, 2.050   1.009, 1.002   1.06, 1.07
   LLR 1, A and B             2.021, 2.018   1.296, 1.289   0.77, 0.78
   LLR 2, A and B             2.044, 2.035   1.062, 1.015   1.01, 1.05
   LLR 3, A and B             2.049, 2.140   1.024, 1.021   1.04, 1.05
   slot 0                     2.286          1.042          1.03
   slot 1                     2.231          1.404          0.67
   slot 2                     2.324          1.831          0.24
   slot 3                     2.300          1.097          0.97
   slot 4                     2.225          1.469          0.60
   slot 5                     2.349          1.891          0.18
   ========================== ============== ============== ============

The worst read, input setup and input hold slack of each SRAM is
given in the table below, as the tree left it, with the pins moved
and after the repair.

.. table:: SRAM paths (ns)

   ======== ================== ================== ==================
   SRAM     Read, tree/step/   Input setup,       Input hold,
            repaired           tree/step/repaired tree/step/repaired
   ======== ================== ================== ==================
   LLR 0    -0.027/1.151/0.698 1.960/0.770/1.281  -0.488/0.332/0.277
   LLR 1    0.195/1.026/0.907  4.203/3.279/3.374  -0.416/0.138/0.100
   LLR 2    0.180/1.163/0.832  3.957/2.709/2.752  -0.422/0.295/0.278
   LLR 3    -0.073/1.089/0.750 4.520/3.299/3.054  -0.473/0.344/0.295
   slot 0   0.315/1.408/1.412  2.989/1.738/1.895  0.295/0.850/0.696
   slot 1   0.074/0.883/0.680  1.885/1.030/1.526  0.161/0.465/0.483
   slot 2   0.215/0.632/0.644  1.165/0.627/0.751  0.532/0.654/0.536
   slot 3   0.281/1.354/1.359  1.977/0.710/1.254  0.275/0.810/0.838
   slot 4   0.066/0.782/0.541  1.801/0.921/1.202  0.514/0.748/0.708
   slot 5   0.290/0.566/0.579  1.041/0.540/1.074  0.793/0.856/0.848
   ======== ================== ================== ==================

The design as a whole is summarized in the table below.

.. table:: Timing through the clock tree stage

   ================== ============ ============= =============== =================
   Point              Setup WNS    Hold WNS      Hold TNS        Cell area (um2)
   ================== ============ ============= =============== =================
   after the tree     -0.073       -0.488        -220.564        4,228,803
   SRAM pins moved    +0.134       -0.443        -180.317        4,230,264
   repaired           +0.389       +0.100        0.000           4,241,070
   ================== ============ ============= =============== =================

The hold repair put in 937 buffers. The tree of core_clk had a latency
of 1.86 to 2.14 ns and a skew of 0.27 ns; that of ahb_hclk 0.56 to
0.57 ns.

3. What failed or went unchecked
================================

Slots 2 and 5, at the east end of the die 2.4 mm from the clock port,
reached only 0.24 and 0.18 ns of lead, and slots 1 and 4 and LLR 1
between 0.6 and 0.8 ns: the wire from the port takes most of the time
that the lead needs. A pin that ends no earlier than the mean would
stop the flow; the misses above are printed and kept. A register tree
entered from the middle of the die, or a faster trunk on the upper
metals, would give the far macros their lead. The figures are at
placement parasitics; the routed ones are in run 006.
