.. -----------------------------------------------------------------
.. sim-scan-reset.rst : scan chain and reset checks on the routed design
.. -----------------------------------------------------------------

=================================================
Scan chain and reset checks on the routed design
=================================================

1. Inputs
=========

All runs read the routed layout of run 010. Its netlist
``6_final.v``, its database ``6_final.odb`` and the chain order that
the stitching wrote were copied to a build folder of their own before
the runs. The layout holds 16 chains of 24,141 stages in all. Chains 0,
2 and 4 have 1,508 stages and the others 1,509. One lockup latch,
``scan_lockup_3``, sits in chain 3 before position 260, where the
chain passes from the fabric clock to the core clock.

2. Chain checks
===============

``scripts/check_chains.py`` followed a stage clock back to its port
through buffers and clock gates only. On the routed netlist of run 008,
whose clock tree is built of inverter pairs, it therefore passed 12 of
14 items, failing the stage clocks and the lockup clock. The script now
follows buffers, delay cells, inverters and clock gates, counts the
inverters, and fails a stage or lockup that sees its clock inverted.
The results are given in the table below.

.. table:: check_chains.py on routed netlists

   ===================================== ========= ======== ========
   Netlist                               Before    After    Time
   ===================================== ========= ======== ========
   run 010, ``6_final.v``                14 of 14  14 of 14 9 s
   run 010, written from the database    14 of 14  14 of 14 12 s
   run 008, ``6_final.v``                12 of 14  14 of 14 9 s
   ===================================== ========= ======== ========

On run 010 the trace found 24,141 scan flops, none missing or extra,
16 chains from ``scan_in`` to ``scan_out`` in the order of the order
file, the lockup latch ``sg13g2_dllrq_1`` with RESET_B tied high and
clocked by ``ahb_hclk``, and ``scan_en`` reaching every scan enable
through 4,487 buffers and inverters with at most 8 loads a net.

``tests/scan/chain_check_faults.py`` makes three faulty copies of
these inputs and runs the script on each. Each copy must fail on the
items named for it, and each did, as the table below shows. The three
runs took 19 s side by side.

.. table:: check_chains.py on faulty inputs

   ============================================ ================================================ ==========
   Faulty copy                                  Items failed                                     Result
   ============================================ ================================================ ==========
   chain 5 shortened by two stages              lengths 1,507 to 1,509, 2 flops not listed,      11 of 14
                                                stage order from position 1,507
   three stages of chain 1 moved to chain 2     lengths 1,506 to 1,511, stage order of both      12 of 14
   clock leaf buffer made an ``sg13g2_inv_4``   stage clocks, chains 0 and 2 see ``!core_clk``   13 of 14
   ============================================ ================================================ ==========

3. Chain integrity simulation
=============================

``tools/run_chain_sim.sh`` writes a netlist from the routed database,
shifts a walking 0011 pattern and then an 11-bit stage number through
all 16 chains, and compares each chain with the order file at
``scan_out`` and at every stage. It runs the simulator in four states
from unknown flops and Verilator in two states from random values. The
pattern, the comparison chain by chain and the suspect stage follow
sections 2 and 3 of *Scan chain integrity simulation: chain continuity,
shift data comparison, X source location and chain break debugging*,
and the swapped copy is the chain order fault of its section 5.

Both simulators passed every chain of run 010 with no unknown bit, as
given in the table below.

.. table:: Chain integrity, run 010 (both simulators)

   ============== ========= ============= ============= ============== ========
   Chains         Length    Walk errors   Port errors   Order errors   Result
   ============== ========= ============= ============= ============== ========
   0, 2, 4        1,508     0             0             0              pass
   the other 13   1,509     0             0             0              pass
   ============== ========= ============= ============= ============== ========

With ``--swap``, stages 754 and 755 of chain 0 were exchanged in a copy
of the netlist. Both simulators then failed chain 0 alone, with 2
order errors from position 754, no walk or port error and no unknown
bit, and reported 1 of 16 chains failed.

The netlist written from the database holds 444,462 fill and antenna
cells beside the 154,686 cells of ``6_final.v``, and with them the
four-state run took 6 min 15 s. The script now takes out every cell
without an output before the simulation, which leaves the same cells
as ``6_final.v``. It also compiles Verilator's C++ without
optimization, and starts each run in an empty folder. The times before
and after, with the machine loaded by other runs (load 12 to 24 on 15
cores), are given in the table below.

.. table:: Chain simulation times

   ============================ =========== =========== ===========
   Step                         Before      After       After,
                                                        ``--swap``
   ============================ =========== =========== ===========
   netlist from the database    4 s         4 s         4 s
   four states                  6 min 15 s  32 s        26 s
   Verilator build              8 min 54 s  5 min 32 s  4 min 50 s
   Verilator run                8 s         31 s        24 s
   whole script                 15 min 22 s 6 min 43 s  5 min 50 s
   ============================ =========== =========== ===========

Verilator's own conversion of the 154,686 cells takes about 4 min of
its build, and the C++ compile took 46 s against 4 min 10 s before.

4. Reset simulation
===================

``tools/run_reset_sim.sh`` runs the reset bench in four states and
fails on any unknown control output or read word after both resets,
the core reset alone and the fabric reset alone. It ran on the RTL
only before. It now also takes a netlist (``RESET_NETLIST``) and was
run on the copy of the RTL that synthesis read for run 010 and on the
routed netlist. The results are given in the table below.

.. table:: Reset simulation

   ============================================= ========== =============================== ======
   Design                                        Result     Unknown values                  Time
   ============================================= ========== =============================== ======
   RTL                                           pass       none, 33 words read             0.3 s
   routed netlist                                pass       none, 33 words read             2.4 s
   RTL, ``ready_q`` without its reset value      fail       15, ``slot_ready`` to 118.5 ns  0.2 s
   routed netlist, RESET_B of ``int_enable[0]``  fail       3, word at 0x01C after each     2.5 s
   tied high                                                reset
   ============================================= ========== =============================== ======

The netlist fault takes another register than the RTL one, because the
``ready_q`` flop is clocked through reset and loads a known 0 at its
first edge, which the bench cannot tell from a reset.

5. Make targets
===============

``make flow-chains`` runs the chain checks with their faulty copies,
the chain simulation and the ``--swap`` run, and passes only where all
of them pass and the swapped run reports one failed chain in both
simulators. ``make flow-reset-sim`` runs the RTL and the routed netlist
and their faulty copies. Both depend on the routed GDS as
``flow-equivalence`` does, and on the routed netlist, which no rule
makes. ``flow-chains`` also depends on the routed database and the
chain order. With any one of these taken away, make stopped at once
with an error.

Both targets were run with ``-j3`` in a separate build folder holding
the copies, with the GDS and the source list marked old, and passed in
7 min 15 s at a load of 21 to 30.

On run 014's layout, ``make -j2 flow-chains flow-reset-sim`` in that
run's build folder passed: 14 of 14 chain checks, the three faulty
inputs failing as named, all 16 chains in both simulators (the four-state
run took 28 s and the random-start run, build included, 590 s at a
load near 15), one failed chain with two stages swapped, and the reset
simulation on the RTL and the routed netlist with their faulty copies.

6. What was not run
===================

No simulation with back-annotated delays was run, so the shift was
checked at zero delay only, and its timing is left to the shift-mode
timing of sign-off. The chain simulation ran on the netlist written
from the database and not on ``6_final.v`` itself, which has the same
cells. The reset bench reads outputs with the decoder idle, from one
seed. Capture and pattern generation were not checked. Both targets
are part of ``make ci`` and ``make signoff``, but not of ``make flow``.
