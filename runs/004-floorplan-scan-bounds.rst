.. -----------------------------------------------------------------
.. 004-floorplan-scan-bounds.rst : core size and scan port bounds
.. -----------------------------------------------------------------

==================================
004 Core size and scan port bounds
==================================

1. Cause and change
===================

The netlist grew from 22,427 to 24,063 registers, and run 001 placed it
at 69.7% against the target of 66%. ``CELL_AREA_UM2`` in
``flow/config.mk`` now holds the cells of that synthesis with their
scan flops, 2,542,296 um2, which gives a core of 6.127 mm2 and a die of
6.203 mm2.

Once the chains were stitched, the early sign-off failed on one
crossing in the functional and capture modes. Chain 3 begins with the
fabric registers, so ``scan_in[3]``, whose delay counts from core_clk,
reaches ``u_status_receiver/word[95]`` on ahb_hclk, and the false path
on the scan inputs took away the bound that every crossing needs. Both
scan false paths in ``constraints/common.sdc`` became a bound of one
fabric period (20 ns) with ``-ignore_clock_latency``, from scan_in and
to scan_out, which holds a chain end in either domain. Hold stays
checked.

2. Figures
==========

The early sign-off on the placed DEF before and after the change is
given in the table below.

.. table:: Early sign-off

   ============ ============================== ==============================
   Check        Before                         After
   ============ ============================== ==============================
   exceptions   pass (3 of 3)                  pass (3 of 3)
   constrained  fail, crossings/func and       pass (26 of 26)
                crossings/capture
   sdc          pass (30 of 30)                pass (30 of 30)
   verdict      SIGNOFF FAIL                   SIGNOFF PARTIAL
   ============ ============================== ==============================

.. code-block:: text

   fail crossings/func: core_clk to ahb_hclk: no bound on the paths to u_regs/u_ahb_regs/u_status_receiver/word[95]$_DFFE_PN0P_/SCD
   SIGNOFF PARTIAL scppm_dec (not signed off): 4 passed; not applicable: placement

The floorplan check passed all 11 items, with 68.3% placed utilization
against 66% +- 3. Placement repair took the slow corner from -2.272 ns
(TNS -105.2 ns) to -0.047 ns (TNS -0.116 ns); the paths left were LLR
read data into ``a_read`` registers, which the SRAM clocks then
serve.

3. What failed or went unchecked
================================

The early run leaves slack, clock latencies and legal placement to the
whole sign-off. The scan exception was only seen to match a path in
the layout of this run; another chain order moves the crossing to the
other end of a chain, which the bound on scan_out covers.
