.. -----------------------------------------------------------------
.. 018-eco-msb-first.rst : release 1.1 as an ECO on release 1.0
.. -----------------------------------------------------------------

==========================================
018 Most-significant-first data words
==========================================

1. Change
=========

Release 1.1 sends each data word of the decoded stream most
significant bit first: information bit 32n+b is bit 31-b of data word
n, and word 77 is zero in bits 9 to 0. The status word, the pins, the
timing budgets, throughput and latency stay as in release 1.0. The
change is made as an ECO on release 1.0's routed database (run 017,
final DEF SHA-256 c85e2ab7...), which the flow of this commit rebuilt
byte for byte before the ECO.

The RTL, model, case generator and bench changes stand as two patches
under ``eco/msb_first``. ``make eco-source`` applies them to a copy of
the sources in ``build/eco/source``, makes the cases again with the
patched model, and writes the copy's design.json. The RTL patch
reverses the 32 data bits where output_stream.sv selects the word for
the output register (``push_data``). The patched bench passed its 15
items in sign-off's bench check on the copy (``make eco-bench``), and
failed on release 1.0's RTL in every run (``make eco-bench-unpatched``),
for example:

.. code-block:: text

   FAIL  bench
   BENCH FAIL: build/eco/unpatched/tests/cases/a.full.expect.hex codeword 0 (sequence 0)
   word 0: got 0xbe07673e last 0, expected 0x7ce6e07d last 0

Besides the word-by-word comparison with the patched model, the bench's
sink checks on its own that bits 9 to 0 of data word 77 are zero. A
copy of the RTL that reversed the bits without the mask of word 77
failed that check in all eleven runs, and release 1.1's RTL with
release 1.0's expectation files failed the check of the expectation
files, so each new check was seen to fail once.

2. Gate-level difference
========================

The patched copy was synthesized with release 1.0's script and
settings (``make eco-synth``). ``scripts/eco_plan.py`` then compared it
with release 1.0's synthesized netlist, whose cells and names the routed
database keeps. For each of the 32 bits it takes the cones of the
output register and the skid register of that bit in both netlists,
traced through the hierarchy back to registers and ports, and simulates
them over every pattern of their 17 or 18 roots. A rewiring of release
1.0's cone is kept only where it gives the patched netlist's function
on every pattern.

Moving the pins that read pack bit b to pack bit 31-b is enough for
bits 10 to 21, whose words are never masked. For bits 0 to 9 and 22 to
31 the mask of word 77 moves too. Release 1.0 gates bits 22 to 31 of
the last word with a signal that is high while a data word leaves and
that word is not the last (``_1918_``, ``_1919_``), and bits 0 to 9
with the plain data-word signal (``_1815_``). One pin of each of these
cones moves from one signal to the other. The result is given in the
table below.

.. table:: Gate-level difference

   ============================ =========================================
   Item                         Count
   ============================ =========================================
   pins moved                   52 (32 data pins, 20 mask pins)
   nets touched in the routed   38 (the 32 pack-bit nets, and 6 nets of
   netlist                      the mask signals and their buffered
                                copies)
   cells added                  0
   cells removed                0
   cells resized or moved       0
   ============================ =========================================

No cell is needed, so the ECO is metal-only.

3. ECO script
=============

``eco/msb_first/eco.tcl`` runs in the layout tool on release 1.0's
final database. Its steps are the following:

1. read both corners' libraries, the final database and its SDC, and
   the global-route settings of the flow;
2. keep a signature (length, box and segment count) of every signal
   net's wire;
3. start an incremental global route;
4. for each line of the plan, find the load pin by query, check that it
   still reads the plan's driver behind any buffers that layout added,
   and take it off its net;
5. connect each of these pins to the nearest of the new driver's own
   net and its buffered copies that has room for another load under
   the fanout limit of 8, and stop where none has;
6. give a driver of a new signal that lost every load the nearest moved
   pin that may read it, so that no cell is left idle, and stop if any
   touched net is over the fanout limit;
7. destroy the wires of the touched nets, end the incremental global
   route, route in detail, and repair antennas if any (none were found);
8. stop if the number of instances changed, as an antenna diode would
   change it, count the nets whose wire signature changed, and write
   the database.

The 20 mask pins went to the gate ``_1918_`` (8) and its twin
``_1919_`` (2), and to the inverter ``_1815_`` (4) and its buffers
``_1822_`` (2) and ``_1823_`` (4). The flow's final step then writes the
DEF, the netlist and the GDS under ``build/eco/results``. The script took 7 s. The detailed route
had one Metal2 short after its first pass and none after the second,
with 0 router markers at the end. Of the script's log:

.. code-block:: text

   eco: u_output/_1825_          B1  from u_output/pack_bits[0]$_DFF_PP0_/Q  (u_output/pack_bits\[0\])
        to u_output/pack_bits\[31\]$_DFF_PP0_/Q (u_output/pack_bits\[31\], 54.1 um from its driver)
   eco: u_output/_1827_          A   from u_output/_1815_/Y                  (u_output/_0671_)
        to u_output/_1918_/Y                  (u_output/_0774_, 52.6 um from its driver)
   eco: 52 pins moved, 38 nets touched, 38 nets rerouted, 0 nets left idle
   eco: 599016 instances before and after

4. Frozen layout
================

Sign-off's frozen check compared the ECO's final DEF with release 1.0's
(``--only frozen`` before the whole run). Ports, pins, pin order,
outline, clock tree, placement and base layers are unchanged, as are
TopVia1, TopMetal1, TopVia2 and TopMetal2. The touched nets' wires,
before and after, lie on Metal1 to Metal5 and Via1 to Via4, which are
the layers that changed. A copy of the configuration that also kept
Metal2 failed with 38 changes, the rerouted nets. The check's figures
are cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 38.

5. Timing
=========

Release 1.0's flow ECO (``flow/eco.tcl``) judges routed timing on the
layout tool's own extraction with sign-off's corner scale, which reads
the worst lane path about 0.11 ns worse than sign-off (-0.044 ns against
+0.067 ns in runs 014 and 017). Its stage is left as it is, so that
release 1.0 rebuilds exactly. The route check reads OpenROAD's
extraction of the final DEF (``flow/extract.tcl``) with the same scale.
Release 1.1's ECO changes no cell, so it repairs nothing, and
``eco/msb_first/timing.tcl`` judges it on OpenROAD's extraction with
sign-off's scale (capacitance times 1.12 at the slow corner and 0.88 at
the fast one), in each mode in a session of its own. The decoded-stream
paths before and after are given in the table below, in ns.

.. table:: Slack before and after the ECO

   ======== ============ =========== =========== ============ =========== =========== ============ ===========
   Mode     Stage        All setup   All hold    Output regs  Output regs Ports setup Moved pins   Moved pins
                                                 setup        hold                    setup        hold
   ======== ============ =========== =========== ============ =========== =========== ============ ===========
   func     release 1.0  +0.066      +0.086      +1.380       +0.150      +3.470      +3.64        +0.31
   func     release 1.1  +0.066      +0.086      +1.380       +0.150      +3.470      +3.32        +0.31
   shift    release 1.0  +17.564     +0.086      +33.690      +0.150      +35.770     +35.95       +0.31
   shift    release 1.1  +17.564     +0.086      +33.690      +0.150      +35.770     +35.63       +0.31
   capture  release 1.0  +0.066      +0.086      +1.380       +0.150      +3.470      +3.64        +0.31
   capture  release 1.1  +0.066      +0.086      +1.380       +0.150      +3.470      +3.32        +0.31
   ======== ============ =========== =========== ============ =========== =========== ============ ===========

Setup is at the slow corner and hold at the fast one. The output
registers are out_data and skid_data, the ports dec_data, dec_last and
dec_valid, whose hold slack is +0.090 ns in every row. The moved pins
lose 0.32 ns of setup slack to the longer pack-bit and mask wires, and
their worst path keeps 3.32 ns. The worst paths of the design are elsewhere
and unchanged. The stage fails where any mode misses setup or hold
after the change. Its check was seen to fail once on a copy of the
results with the functional setup slack set to -0.012 ns.

6. Checks of the ECO layout
===========================

The flow's own checks ran on the ECO's build folder (``make
eco-checks``), with the results below.

- Route check: 0 router markers, 0 unrouted nets, 0 supply pins off
  their nets, no name clashes, no unconstrained endpoints; setup +0.066
  ns at the slow corner and hold +0.088 ns at the fast one.
- Equivalence: the flow's equivalence proof found the ECO's final netlist equal to the
  patched RTL (exit 0).
- Chains: the chain check and the chain-integrity simulation passed on
  the ECO netlist, 16 chains and 24,141 stages, and the copy with two
  stages swapped failed in one chain, as it must.
- Reset: the four-state reset simulation passed on the patched RTL and
  on the ECO netlist, and its broken copies failed.
- Views: ``make eco-views`` built release 1.1's views from the ECO
  layout, and the abstract equals release 1.0's byte for byte.

7. Attempts
===========

The first plan run stopped, since the changed module's anonymous ports
are numbered differently in the two netlists. The script now traces
every cone through the hierarchy to named registers and top-level
ports.

The first ECO run stopped at ``u_output/_1827_/A``, which read
``_1815_`` through buffers of layout's own and no longer through the
synthesis buffer ``_1820_`` of the plan. The plan now names each driver
behind its buffers.

The first routed ECO left the driver ``_1919_`` without a load and
rerouted 39 nets, one of them (``u_output/_0674_``) only because the
router moved it to clear a short. With the step that gives an idle
driver a moved pin, the route touched only the 38 nets of the change.

The first whole sign-off of the ECO layout failed its electrical check
on fanout in every mode and corner: the nearest-copy rule had given
the buffer ``_1823_`` of the data-word signal 14 loads and the gate
``_1918_`` 9, against the limit of 8. The run was stopped after the
frozen check. The script now takes all planned pins off their nets
before it connects any, and connects each to the nearest copy with
room for another load. A copy of the script with a limit of 4 stopped
with ``every copy of u_output/_1918_/Y,u_output/_1919_/Y drives 4
loads, so u_output/_1833_/B2 needs a buffer``, so the guard was seen to
fail once. Sign-off's electrical check then passed 28 of 28 items on
the new layout (``--only electrical,frozen``).

A CI dry run of commit ca3ad18, from a fresh clone with an empty HOME,
stopped in release 1.0's own routed ECO stage with ``can't read
"::env(ECO_DIR)"``: ``eco/eco.mk`` defined a make variable ECO_ENV,
which replaced ``flow/flow.mk``'s variable of that name. This checkout
had built release 1.0 before the ECO's make file existed, so it had not
shown. The ECO's own make variables now take the prefix ``MSB_``.
CI dry runs of commits e5010bf and 494693e, each from a fresh clone
with an empty HOME, then passed in 2,394 s and 2,537 s, and each
rebuilt release 1.0's final DEF (SHA-256 c85e2ab7...) and release
1.1's (d41778d2...) byte for byte.

The count of instances was added to the script after the whole
sign-off; the script then wrote the same final DEF (SHA-256
d41778d2...). A copy of the script that placed one fill cell before
the count stopped with ``the database holds 599017 instances after the
change, 599016 before``.

The first timing run read the constraints without the built clock tree,
so the port budgets were those of an ideal clock and the figures
(setup -0.394 ns, hold -0.869 ns) were not sign-off's. Its check also
read the wrong columns and passed them. Both were mended before the
figures above.

8. Whole sign-off
=================

``signoff run signoff/scppm_dec_eco.toml --record`` ran on the ECO
layout alone on the machine, from 16:04 to 16:45, and ended as below.
Its figures are in runs/signoff.csv under scppm_dec_eco.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 818 s
   PASS  electrical   28 of 28 items passed, 843 s
   OPEN  mutants      1 of 2 items passed, 850 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
   PASS  slack        63 of 63 items passed, 889 s
   PASS  ir           2 of 2 items passed, 2114 s
   PASS  lvs          11 of 11 items passed, 2142 s
   PASS  drc          3 of 3 items passed, 2258 s
   PASS  rtl          6 of 6 items passed, 2450 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF OPEN scppm_dec_eco (not signed off): 29 passed; open: mutants; not applicable:
   rebuilt, levels, faults, record

Slack by mode and corner is given in the table below, in ns. It is
release 1.0's to the picosecond (run 017), since the ECO's paths are
not the worst in any mode.

.. table:: Sign-off slack of release 1.1

   ======== ========= ========= ========= ========= ========= =========
   Mode     Setup     Setup     Setup     Hold      Hold      Hold
            slow      typical   fast      slow      typical   fast
   ======== ========= ========= ========= ========= ========= =========
   func     +0.067    +2.074    +2.751    +0.275    +0.163    +0.088
   capture  +0.067    +2.074    +2.751    +0.275    +0.163    +0.088
   shift    +17.564   +18.280   +18.677   +0.275    +0.163    +0.088
   ======== ========= ========= ========= ========= ========= =========

The other figures are given in the table below.

.. table:: Other sign-off figures of release 1.1

   ===================== ==================================================
   Check                 Result
   ===================== ==================================================
   IR drop               VDD 0.0465%, VSS 0.128% (at most 3%)
   DRC                   590 rules of the kit's main deck, no marker
   LVS                   599,016 instances, 155,556 nets and 261 ports
                         compared, no open, short or port fault
   frozen                ports, pins, pin order, outline, clock tree,
                         placement, base layers, TopVia1 to TopMetal2
                         unchanged
   goals                 cells added, removed, resized, moved 0;
                         nets rerouted 38 (at most 38)
   equiv, rtl            proved against the patched synthesis and RTL
   mutants               70% of 30 (21 caught), 19 of 20 in control; the
                         same draw and survivors as release 1.0
   power                 103.3 mW on test=workload, func, typical corner
   ===================== ==================================================

9. The kit's extra DRC rules
============================

The kit's extra rules ran twice on the ECO layout (final DEF
d41778d2...) through sign-off's DRC check, with a copy of release 1.1's
configuration that turns them on (``make eco-drc-extra``, or the same
``signoff run ... --only drc`` on the copy). Sign-off splits the extra
rules into six decks, each on one core, four at a time, beside the
parts of its main deck. Neither the decks nor sign-off print progress
within a deck, so a deck that has not ended can only be given by its
time.

The first run started at 16:50 on an earlier machine of the same size,
beside the CI dry runs of section 7 (at most 28 GB in use of 48). It
ended at 19:10 with that machine, with deck 0 still running. The second
run started at 20:15 on a new machine, on a GDS streamed by a fresh
build of commit 27ec5d0 (SHA-256 d96a98aa...), alone until 20:27 and
then beside run 019's ``make signoff`` (to 22:04) and a CI dry run
(22:08 to 22:42). At the whole sign-offs' DRC and LVS steps the two
needed more than the 48 GB of memory, and a swap file of 32 GB, made
on the machine for these runs, held 13 to 15 GB, at 22:05 about 10 GB
of it the two long decks' own; they ran on at nearly a full core each.
The decks started at 20:18. Their state is given in the table below.

.. table:: Extra DRC decks on release 1.1's layout

   ====== ======================================== ============= ================= =======
   Deck   Rules                                    First run     Second run        Markers
   ====== ======================================== ============= ================= =======
   1      LU.a                                     17:16         20:35 (18 min)    0
   2      LU.d                                     17:29         20:46 (28 min)    0
   3      LU.d1                                    17:47         21:00 (25 min)    0
   5      88 metal, via, fill and slot rules       17:48         21:02 (16 min)    0
          (M1.c to M5.d, M1Fil to TM2Fil, V1.b1
          to V4.c1, Slt)
   4      LU.c and LU.c1                           19:04         22:32 (2 h 15     0
                                                   (2 h 14 min)  min)
   0      179 front-end and device rules           not ended     23:01 (2 h 43     0
                                                   after 2 h 20  min)
                                                   min
   ====== ======================================== ============= ================= =======

The main deck's parts in the second run (wells, front end and back
end) ended between 21:17 and 21:30 with no marker. Deck 5, which did
not finish on run 017's layout within 25 minutes, covers the metal and
via layers that the ECO changed, and is clean in both runs.

In the second run every deck ran to its end: deck 0, the 179 front-end
and device rules, ended at 23:01 after 9,807 s (2 h 43 min), and deck
4 after 8,072 s, each as the deck's own log gives it. Sign-off's DRC
check then passed, as below, so all of the kit's rules but density
(the main deck's 590 and the extra 272) found no marker on release
1.1's layout, and none needed a fix by the ECO script. Density is left
to the chip's fill (doc/integration.rst, section 9).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10232 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL scppm_dec_eco (not signed off): 1 passed; not run: ...

   report.json, check drc, item deck:
   pass  ran 862 KLayout rules; markers in build/signoff/eco_drc_extra/drc
