.. -----------------------------------------------------------------
.. 023-rtl-check-names.rst : cause of the rtl check's failure in run 022
.. -----------------------------------------------------------------

==============================================
023 Register names and sign-off's rtl check
==============================================

1. Question
===========

Run 022's whole sign-off failed its rtl check on release 2.0: 1,023 of
23,806 registers' next states and 608 macro inputs differed from the
RTL, and 692 registers of each side had no partner, all in the outer
decoders' backward units (``u_backward.beta``, ``tree`` and
``stage2_sums``, named ``beta[1][0]`` in the netlist and ``pair46``,
``input_zero`` or ``beta[10]`` in the RTL). The flow's equivalence proof
of the same netlist had passed, and releases 1.0 and 1.1 had passed the
rtl check with the same ``outer_backward.sv``. This run found why.

2. Probes
=========

Each probe ran ``signoff run ... --only rtl`` alone, with sign-off
1.6d, on a work tree of the commit named. Probes marked "synthesized"
read a DEF written by OpenROAD from the synthesized netlist (unplaced,
in the frozen outline), so that a probe takes synthesis and the check
only; the others read the flow's final DEF. The variants marked
"probe" changed a copy outside the repository and are not designs:
they only test a cause.

.. code-block:: text

   netlist                                   result   unpaired   time
   494693e, final DEF (release 1.0, rebuilt
     exactly: SHA-256 c85e2ab7...)           PASS     0          1,082 s
   494693e, synthesized                      PASS     0          1,000 s
   d467dc1 (1.1's bit order), synthesized    PASS     0          1,002 s
   116474c (memory test RTL), synthesized    FAIL     692        844 s
     1,024 of 23,806 registers, 608 macro inputs differ
   c352f40 (release 2.0), final DEF, run 022 FAIL     692        778 s
   c352f40, synthesized                      FAIL     8,322      629 s
   probe: c352f40, start of the test tied
     to 0                                    FAIL     8,322      766 s
   probe: 116474c, every BIST_EN pin tied
     to 0                                    FAIL     692        650 s
   116474c with patience = 10                FAIL     692        738 s
   c352f40, synthesized, array bits named
     as Yosys with slang names them          PASS     0          104 s
     24,484 of 24,484 registers' next states proved; 2,952 of 2,952
     macro inputs proved

3. Cause
========

Sign-off reads the RTL through Yosys with slang. Where every element of
an unpacked array is loaded in one always block with its reset, as in
the backward unit's ``beta``, ``tree`` and ``stage2_sums``, that
reading makes one vector of the array and names its bits by a count
over the whole array (``beta[10]``), and opt_clean may keep the name of
a net that the register drives (``pair46`` for ``tree[7]``). Synthesis
named the same registers by element and bit (``beta[1][0]``), its
default. A comparison of the register names in the DEF of c352f40's
synthesized netlist with that reading, made outside the repository,
found 2,980 of the 24,484 registers under a name that the reading
lacks. The check's help says that renamed registers are handled, and in
releases 1.x, with the same names, every register found a partner; from
commit 116474c on, the backward units' registers found none, so that
the registers and macro pins that they feed compared against free
values and differed. The probes rule out three other causes: a test
started by the check's random stimulus (start tied to 0), the BIST_EN
pins (tied to 0), and the check's time limits (patience 10). Which part
of 116474c's added logic changed the pairing of renamed registers was
not found; with names that agree, no pairing by other means is needed.

4. Change
=========

Synthesis now names bits of unpacked arrays as Yosys with slang does:
by element and bit in a memory, and counted over the whole array
elsewhere. The reference of the flow's equivalence proof is written
with the same names. The settings are in tools/ (tools/README.rst,
section 2). The synthesized
netlist of c352f40 then had 133,055 cells (134,468 before), the same
24,484 registers and 3,754,748 um2 of cell area (3,768,884 before):
the different memory inference changed some multiplexers. Every
register then has a partner by name, and the rtl check proved all of
them in 104 s. The names change the layout, which the flow then
rebuilt (section 5).

5. Layout
=========

Commit e2be91e (the renamed synthesis) went through the flow at eight
threads from a clean build folder. Its first run found only 62 of the
168 collar registers, since synthesis now names a register that drives
a module output straight after that output (``bist_addr``,
``bist_wen``, and ``fail`` in a one-port collar), and the placement
script searched for ``cmd_`` and ``fail_`` names only. The floorplan
check passed that run, because it judged only the listed registers.
Commit 99d7d59 makes the check count every flip-flop under a collar
(the first run's DEF now fails it: 106 of 168 not listed) and the
placement script take the new names. The figures of the three runs
are given below (route check: setup at slow, hold at fast, on
sign-off's corner loads).

.. code-block:: text

   run                          collars   placed wns   after tree   route check
   e2be91e, first               62        +0.018       +0.658       setup +0.199, hold +0.062,
                                                                     0 markers, proof exit 0
   e2be91e with the new names   162       +0.012       not run      floorplan check failed:
                                                                     6 fail flags not listed
   99d7d59's scripts            168       +0.046       +0.706       setup -0.835, hold +0.060,
                                                                     0 markers

In the last run the router's repair ended at -0.519 ns on its own
extraction and the ECO stage at -0.929 ns. The worst paths are the
inner lane loops of engine 0 (``u_inner.fwd_lane_q[55]`` to
``fwd_lane_q[61]``, and the backward lane): the launching slice
register, fixed at the LLR pins 110 um from its logic, drives 0.105 pF
with a 0.67 ns slew, and the capture clock arrives 0.23 ns early. The
collar registers of bank 0 stand at the same sites as in run 022, so
the change lies in the netlist: the new names also changed which arrays
became memories, and the lane loops' logic with them. These loops
already had the least margin in run 022 (+0.052 ns).

6. Decision
===========

In the time left before the release, a closure of the renamed
netlist (a new placement of the lane loops and a new release run) could
not be finished and checked. Release 2.0 therefore keeps run 022's
netlist and layout (commit 07e1139 restores the default names), and the
rtl check stays open in ``signoff/pending`` with this cause. The next
step is the renamed netlist's closure: the lane loops' fixed slice
registers should be sized up or their logic kept within reach of them
before routing, and the release run repeated.
