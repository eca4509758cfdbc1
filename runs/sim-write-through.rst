.. -----------------------------------------------------------------
.. sim-write-through.rst : LLR bank write-through activity by bank
.. -----------------------------------------------------------------

=========================================
LLR bank write-through activity by bank
=========================================

1. Question
===========

The LLR store serves a port A read that meets a port B write on one
word with a write-through on port B (rtl/llr_store.sv, ``through``,
``through_delay1``, ``through_delay2`` and the ``a_result`` select).
Run 016 found ``through_delay2`` never active on banks 2 and 3 in the
eleven bench runs, and did not trace banks 0 and 1. This record counts
the activity on each of the four banks and asks which stimulus at the
ports makes it active.

2. Method
=========

A probe module outside the bench instantiates scppm_dec_tb and counts,
in every core_clk cycle and for each bank, the cycles with
``through_delay2`` high, the cycles with ``through`` high, and the
distance in cycles between a port A read and a port B write of the same
word. It was built with Verilator and the kit's SRAM models on the RTL
and bench of commit 22fa127, and ran the eleven runs with four engines.
A second build with ``NUM_ENGINES`` set to 2 on the design, made as
``scripts/two_engines.sh`` makes its bench copy, ran the workload,
early_stop and crc_fail runs with ``+engines=2``. Every run ended with
``BENCH PASS``. A port trace of the early_stop run gave the access
pattern of each half.

Sign-off's coverage check agrees: the then-arm of the ``a_result``
select (llr_store.sv, line 303) is one of the four uncovered branches.
Coverage counts the four banks as one point, so it cannot tell them
apart.

3. Results
==========

The counts with four engines are given in the table below. "Pairs" is
the number of times port A reads a word one cycle before or after port
B writes it, the closest that the two ports come on one word; it is the
same on every bank.

.. table:: Write-through activity, four engines

   ============== ============================== ======== ==============
   Run            through_delay2 cycles,         through  Pairs one cycle
                  banks 0 / 1 / 2 / 3            cycles   apart, a bank
   ============== ============================== ======== ==============
   workload       0 / 0 / 0 / 0                  0        2,788
   early_stop     0 / 0 / 0 / 0                  0        1,904
   crc_fail       0 / 0 / 0 / 0                  0        2,040
   framing        0 / 0 / 0 / 0                  0        340
   backpressure   0 / 0 / 0 / 0                  0        272
   registers      0 / 0 / 0 / 0                  0        2,244
   core_reset     0 / 0 / 0 / 0                  0        1,020
   fabric_reset   0 / 0 / 0 / 0                  0        408
   back_to_back   0 / 0 / 0 / 0                  0        1,292
   limit_change   0 / 0 / 0 / 0                  0        1,156
   test_mode      0 / 0 / 0 / 0                  0        138
   ============== ============================== ======== ==============

With two engines the three runs also gave 0 on every bank. The path is
therefore not active on any bank, not only on banks 2 and 3.

Every complete outer half has the same 68 pairs one cycle apart on each
bank, 34 with the read first and 34 with the write first, and further
pairs 4 and 7 cycles apart. In the inner halves the closest read and
write of one word are 18 cycles apart. In the port trace every outer
half after the first iteration made the same accesses (enables and the
addresses of enabled ports, cycle by cycle), the same on all four banks,
and so did every outer half of a first iteration, which lacks the start
metric reads.

4. Why no stimulus reaches it
=============================

With four engines no order of requests at the ports makes ``through``
high on any bank, so ``through_delay2`` stays low and ``a_result``
always takes the port A data. The reasons follow.

Every bank access is placed by counters that the half's start pulse
starts. In the outer half these are the slot and cycle counters of
outer_decoder: crossbar reads in cycles 0 to 35 of slots 0 to 34,
extrinsic writes from the backward pipeline, whose valid bits follow the
reads at a fixed delay, from cycle 7 of slot W+1 to cycle 4 of slot
W+2, start metric reads (words 363 to 397) in cycle 37 and decision
writes (words 398 to 432) in cycle 36 on port A, and window-end writes
(words 363 to 397) in cycle 5 on port B. The crossbar addresses come
from qpp_address, which advances with the read and write enables alone.
In the inner half the calendar of inner_schedule places the a priori
reads on port A and the lane writes on port B, and the lane queues are
filled and emptied at fixed calendar slots. Port A of the inner half
never writes.

The inputs decide only whether a half runs and whether it is cut. The
slot counts and SCALE change data, not addresses. ITER_LIMIT and
EARLY_STOP decide the number of halves. The first iteration gates off
the inner a priori reads and the outer start metric reads. An early stop
abandons an inner half, which removes its remaining reads and clears
its lane queues. RX_ENABLE, dec_ready and the slot stream only delay the
start of a codeword, and the next codeword starts only after the status
word has been taken. A core reset clears every request register. None
of these moves one access against another inside a half, and
``mode_a`` and ``mode_b`` never mix inner and outer requests on one
bank. scan_en is 0 in the functional mode, and scan_mode only bypasses
the reset synchronizer.

Within the fixed pattern the two ports never share a word in a cycle.
The own-bank words 363 to 432 are read and written in different cycles
of the slot, and the crossbar words 0 to 314 come closest one cycle
apart, as the table shows. The inner half keeps 18 cycles between a
read and a write of one word.

The four banks behave alike. The interleaver gives
``pi(x + 1260) = pi(x) + 3 x 1260 mod 5040`` for every coded bit x,
because ``11 x 1260 = 3780 mod 5040`` and
``(x + 1260)^2 - x^2 = 2520 x + 1260^2`` is a multiple of 24, so the
term ``210 (x^2 mod 24)`` does not change. Engine e's coded bit
therefore lies at the same word and lane as engine 0's, in bank
``b0 + 3e mod 4`` for engine 0's bank b0. In each cycle of the outer
half all four banks therefore see the same word on port A and the same
word on port B. In the inner half engine b uses bank b with the same
local addresses. A meeting on one bank would be a meeting on all four
in the same cycle, and there is none.

5. Outcome
==========

No bench run was added and no run was changed, since no stimulus at
the ports reaches the path. The write-through logic stays in the RTL,
which is frozen. The then-arm of the ``a_result`` select stays among
the uncovered branches, and coverage stays at 99.876% of lines (1,616
of 1,618) and 99.317% of branches (582 of 586).
