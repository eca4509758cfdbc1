.. -----------------------------------------------------------------
.. sim-two-engines.rst : sustained workload of the two-engine variant
.. -----------------------------------------------------------------

============================================
Sustained workload of the two-engine variant
============================================

1. Run
======

The two-engine variant is simulated outside sign-off, because the bench
overrides no parameter. ``scripts/two_engines.sh`` (``make
two-engines``) copies the bench, sets ``NUM_ENGINES`` to 2 on the
design, and runs the workload, early-stop and failing-CRC runs with
``+engines=2`` against the model's two-engine cases (``full_e2``,
``early_e2``). The run was made on the RTL of commit f8c63f6.

2. Figures
==========

The figures of the two-engine run, beside the four-engine ones of the
sign-off bench, are given in the table below.

.. table:: Workload figures

   ====================== ============= ============= ==================
   Figure                 Two engines   Four engines  Limit (four)
   ====================== ============= ============= ==================
   iteration_cycles       4,844         2,482         2,600
   latency_cycles         48,591        24,970        27,000
   codeword_cycles        65,520        32,760        32,760
   ====================== ============= ============= ==================

.. code-block:: text

   workload: BENCH PASS
   FIGURE iteration_cycles 4844
   FIGURE latency_cycles 48591
   FIGURE codeword_cycles 65520
   early_stop: BENCH PASS
   crc_fail: BENCH PASS

The two-engine iteration matches the specification's estimate of about
4,860 cycles, and the codeword interval is the half-rate link period.

3. What was not run
===================

The other seven runs of the bench were not run at two engines, and the
variant was not synthesized or laid out. The limit-2, limit-3 and
limit-6 comparisons of the failing-CRC and limit-change runs are skipped
at two engines, since the cases hold them for four engines only.
