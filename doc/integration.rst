.. -----------------------------------------------------------------
.. integration.rst : scppm_dec integration notes for the chip
.. -----------------------------------------------------------------

======================================
scppm_dec Integration Notes
======================================

1. Block
========

scppm_dec is one flat hard block on IHP SG13G2, placed in the chip as
a single macro. It holds ten SRAMs and about 132,000 cells, and is timed
at 130 MHz on core_clk at the slow corner. Its function, ports and
clocks are given in the specification (sections 1, Design, and 3,
Interfaces), and its behaviour at the ports in the interface
description.

Release 1.0 hands over the layout of run 017 (commit ca6ca08, record
runs/017-release-signoff.rst), which rebuilt the layout of run 014 from
a clean checkout with the same final DEF. Every figure in these notes
names the run that made it. Figures named after run 014 were measured
on that layout's files outside the release run, and hold unchanged for
run 017's. The whole sign-off of run 017 passed every check but the
mutant score, which stays open, so the block is released not signed
off.

Release 1.1 is release 1.0's layout with a metal-only ECO that sends the
data words most significant bit first (run 018). Section 10 gives what
changes for the chip.

Release 2.0 adds the memory test of section 8.2 and takes release 1.1's
bit order into its RTL. It is a new layout in release 1.1's outline,
with the same pins, and is handed over from the release run 024 (record
runs/024-release-2.0-signoff.rst), which rebuilt run 022's layout. Section 11 gives what changes for the
chip and release 2.0's own figures. The figures of sections 2 to 7 and
9 are those of release 1.0's layout (run 017) where section 11 does not
give release 2.0's.

Release 2.1 mends release 2.0's memory test start handshake and the
reset of both clock-domain crossings, and is a new layout in the same
outline, pins and register map, handed over from the release run 028
(record runs/028-release-2.1.rst). Section 12 gives what changes for
the chip.

Release 2.2 keeps the test bypass of each reset synchronizer as a cell
of its own and is a new layout in the same outline, pins and register
map, handed over from the release run 029 (record
runs/029-release-2.2.rst). Section 13 gives what changes for the chip
and its own figures, which replace those of section 12.

2. Views
========

2.1 Files
---------

``make views`` builds the hand-off views into ``build/flow/views/``,
running the layout flow first where its results are missing or out of
date. Each view is also a make target of its own, by its path. The
views are given in the table below, with how each is made and its size
on run 017's layout.

.. table:: Hand-off views

   ======================= =============================================== ================================================ ==========
   File                    Content                                         Made by                                          Size
   ======================= =============================================== ================================================ ==========
   scppm_dec.gds           layout, with the cells and SRAMs merged         copy of the flow's final GDS                     247 MB
   scppm_dec.lef           abstract with outline, pins and obstructions    abstract writer on the final database            119 kB
   scppm_dec.v             routed netlist, without fill or supply ports    copy of the flow's final netlist                 43 MB
   scppm_dec_typ.spef      parasitics, nominal (``*C_UNIT 1 PF``)          extraction of the final DEF by the kit's rules   194 MB
   scppm_dec_slow.spef     parasitics, ``*C_UNIT 1.12 PF``                 copy of the nominal SPEF with its unit scaled    194 MB
   scppm_dec_fast.spef     parasitics, ``*C_UNIT 0.88 PF``                 copy of the nominal SPEF with its unit scaled    194 MB
   scppm_dec_func.sdc      constraints of the functional mode              constraints written from the routed design       125 kB
   scppm_dec_capture.sdc   constraints of scan capture                     constraints written from the routed design       125 kB
   scppm_dec_shift.sdc     constraints of scan shift                       constraints written from the routed design       123 kB
   scppm_dec_slow.lib      timing model, 1.08 V and 125 C                  model writer, slow libraries, slow SPEF          797 kB
   scppm_dec_typ.lib       timing model, 1.20 V and 25 C                   model writer, typical libraries, nominal SPEF    803 kB
   scppm_dec_fast.lib      timing model, 1.32 V and -40 C (SRAMs -55 C)    model writer, fast libraries, fast SPEF          798 kB
   ======================= =============================================== ================================================ ==========

The GDS, netlist and SPEFs are copies of flow outputs. The final step
of the flow writes the GDS, the DEF and the netlist together, and the
route check extracts the final DEF in OpenROAD with the kit's rules
(``flow/extract.tcl``), as sign-off does. The abstract, constraints and
models are written by ``flow/views.tcl`` from the final database, one
session each.

2.2 Parasitics
--------------

Sign-off times the slow corner with the extracted capacitance scaled by
1.12 and the fast corner with it scaled by 0.88. The route report writes
a copy of the nominal SPEF for each of these corners with the scale in
its ``*C_UNIT`` line (``flow/parasitics.tcl``), and the route check and
the views read these copies. The three SPEFs are otherwise the same
file. Flat timing of the chip with the block's netlist should read
scppm_dec_slow.spef at the slow corner and scppm_dec_fast.spef at the
fast one, so that it applies sign-off's scales.

2.3 Constraints
---------------

The constraint files are the mode constraints of the block resolved on
the routed design at the slow corner and written out whole, so they no
longer source the sign-off procedures. Port delays refer to the
register clock pin nearest to the mean clock arrival
(``-reference_pin``), as the port budgets of the specification
(section 4.2, Port budgets) count from that arrival. They therefore
serve flat timing of the chip with the block's netlist and SPEF.

2.4 Timing models
-----------------

Each timing model is written in the functional mode, in a session that
has only its own corner's libraries loaded, from the functional
constraints without their ``set_driving_cell``, since a driving cell on
the clock port would be counted into every arc. The arcs start at the
ports, so the chip's own drivers and loads apply.

The models keep the rest of the functional constraints, with the
block's on-chip variation derate (0.95 early, 1.05 late). A slow model
written once without the derate, from run 014's layout, was compared
arc by arc with the view. All 139 setup and 138 hold arcs, the minimum
periods and the minimum pulse widths differed, and the 168
clock-to-output arcs and the clock tree paths were the same. The
derated arcs therefore must not be derated again in the chip's timing,
while the clock-to-output arcs and the clock tree paths carry no
derate. The core_clk minimum period of the slow model, 7.626 ns (7.273
ns without the derate), is the functional period less the setup slack
of run 014's sign-off (7.692 - 0.067 ns), so it includes the clock
uncertainty of core_clk as well. The model writer leaves out path
exceptions with ``-through`` or ``-to``, which in the functional mode
are the delay bounds and hold exceptions between the two clocks and the
bound on scan_out, so the models can be tighter than the block's own
timing.

2.5 Checks of the views
-----------------------

``make views`` ends with a read-back check in ``flow/views.mk`` and
``flow/views.tcl``, whose lines go to
``build/flow/views_work/check.txt``. It reads the abstract back and
requires the die's size and every port of the routed database. It reads
each timing model back alone and requires every signal port. It reads
the first 20 lines of each SPEF and requires ``*DESIGN "scppm_dec"``
and the corner's ``*C_UNIT``. In run 017 the views were built by
``make signoff`` from a clean checkout of commit ca6ca08, and the check
passed with the lines below (folder names shortened). The views were
the same, file for file, as those of an earlier clean rebuild of commit
54dbe6d, whose ``make -j 2 views`` took 1 min 22 s.

.. code-block:: text

   views: abstract 2576160 x 2407860 with 261 ports
   views: scppm_dec_slow reads back with 259 signal ports
   views: scppm_dec_fast reads back with 259 signal ports
   views: scppm_dec_typ reads back with 259 signal ports
   views: .../scppm_dec_typ.spef scppm_dec, C_UNIT 1 PF
   views: .../scppm_dec_slow.spef scppm_dec, C_UNIT 1.12 PF
   views: .../scppm_dec_fast.spef scppm_dec, C_UNIT 0.88 PF

The three SPEFs differed only in their ``*C_UNIT`` line.

What was checked on each view, by that check and elsewhere, is given in
the table below. "Sign-off" is the whole sign-off of run 017, which
read the same final GDS, DEF and netlist that the views copy.

.. table:: Checks of the views

   ================= ================================ =============================================== ==========================================
   View              Read-back check                  Elsewhere on run 017                            Not checked
   ================= ================================ =============================================== ==========================================
   GDS               none                             sign-off DRC (590 rules, no marker) and LVS,    the kit's extra DRC rules, metal density,
                                                      both holding the GDS to the database            the SRAMs' insides (kit black boxes)
   LEF               die size, every port name        none                                            pin shapes and layers, obstructions
   netlist           none                             equivalence proof to the RTL and chain check    the scan outputs in the proofs, which run
                                                      on the same file, sign-off equivalence and      with scan_en and scan_mode at 0 (the chains
                                                      gate simulation on the final design             have a check and simulation of their own)
   SPEF              design name, C_UNIT scale        route check on the same files (setup +0.066     that every net of the netlist is in the
                                                      ns, sign-off +0.067 ns)                         view
   SDC               none                             sign-off's constraint checks, on the source     the written files
                                                      constraints
   Liberty           every signal port, per corner    none                                            the arcs' values against the flat timing
   ================= ================================ =============================================== ==========================================

A count of the nominal SPEF of the earlier rebuild (section 2.5), made
for these notes, found 155,499 nets, as many as sign-off found loaded
with parasitics in its own extraction of run 017.

3. Layout scripts
=================

3.1 Rebuild
-----------

The floorplan, power grid, slice and clock scripts are handed over with
the flow that runs them, and the routed database is rebuilt from them
by make. Each stage target of ``flow/flow.mk`` is given in the table
below with the scripts that it runs. The flow does not follow its hook
scripts itself, so a change of a hook script, or of a flow setting that
a stage reads, makes every stage from that one on again.

.. table:: Stage targets

   ================ ========================== ==============================================================
   Target           Result                     Scripts run
   ================ ========================== ==============================================================
   make flow-place  placed database            ``floorplan.tcl``, ``pins.tcl``, ``scan_swap.tcl``,
                                               ``slices.tcl``, ``pdn.tcl``, ``tracks.tcl``, ``fastroute.tcl``,
                                               ``scan_stitch.tcl``, ``place_repair.tcl``
   make flow-cts    clock tree, repaired       ``post_cts.tcl``, which sources ``sram_clock.tcl``
   make flow-grt    global route               ``global_route.tcl``
   make flow-route  detailed route, fill cells ``route_repair.tcl``
   make flow-eco    routed ECO                 ``eco.tcl``, ``parasitics.tcl``
   make flow-final  final database, DEF,       none of the project's
                    netlist and GDS
   make flow        all of the above           with the floorplan check, early sign-off, route check and
                                               equivalence proof
   ================ ========================== ==============================================================

3.2 Scripts
-----------

The scripts of the floorplan, power grid, slices and clocks are given
in the table below, with the flow setting that hooks each into its
stage and the check that holds its result.

.. table:: Floorplan, grid, slice and clock scripts

   ======================= =================== =============================================== ===============================================
   Script                  Hook                Work                                            Check
   ======================= =================== =============================================== ===============================================
   ``flow/config.mk``      none                outline from the cell and macro areas, layers,  floorplan check (aspect, die area, utilization,
                                               settings by stage                               routing layers)
   ``flow/floorplan.tcl``  POST_FLOORPLAN_TCL  macro rows and orientations, keep-outs, core    floorplan check (macro count and orientation,
                                               margins                                         keep-outs), and the script stops on a core too
                                                                                               small for its strips
   ``flow/pins.tcl``       IO_CONSTRAINTS      ports on the west and east edges at the height  floorplan check (pin sides) and the pin table
                                               of the LLR band, 2.52 um apart
   ``flow/pdn.tcl``        PDN_TCL             Metal1 rails, TopMetal1 straps (the supply      sign-off grid and IR drop, and the floorplan
                                               pins), Metal5 straps over the SRAMs             check (no supply on TopMetal2)
   ``flow/slices.tcl``     POST_TAPCELL_TCL    engine registers fixed at sites beside the      floorplan check (slice registers), after
                                               SRAM pins that feed them                        detailed placement
   ``flow/post_cts.tcl``   POST_CTS_TCL        constraints on the built tree, repair, shift    sign-off timing and clock checks
                                               mode hold
   ``flow/sram_clock.tcl`` sourced by          SRAM clock pins driven SRAM_CLOCK_LEAD (1.0     none, but the script prints the lead of each
                           post_cts.tcl        ns) ahead of the registers' mean arrival        pin in the tree log
   ======================= =================== =============================================== ===============================================

The floorplan check, ``scripts/check_floorplan.py``, runs in ``make
flow-check``, which ``make flow`` and continuous integration include.
It reads the placed DEF, written from the database after detailed
placement, together with ``flow/config.mk``, ``flow/floorplan.tcl``,
the slice list and the LEF files. The outline, macros, keep-outs, pins
and slice registers are therefore all checked on the detail-placed
design. On run 017's placed design it passed 11 of 11 items, given in
the table below.

.. table:: Floorplan check of run 017

   ======================= ==========================================================
   Item                    Result
   ======================= ==========================================================
   aspect                  1.070 (at most 1.3)
   die area                6.203 mm2
   floorplan utilization   66.0% (scan cells 2.542 mm2 and macros 1.503 mm2 over
                           the core of 6.127 mm2)
   placed utilization      68.3% (cells 2.681 mm2 with the placement's buffers)
   macros                  6 slot and 4 LLR, all placed, never rotated, rows and pin
                           edges as planned
   keep-outs               no cell within 20 um of a pin edge or 10 um of another edge
   pin sides               259 pins on their edges
   routing layers          signal Metal2 to TopMetal1, supply Metal1 to Metal5 and
                           TopMetal1
   slice registers         1,680 listed, largest move 0.00 um (at most one row,
                           3.78 um)
   ======================= ==========================================================

3.3 Slice registers
-------------------

``flow/slices.tcl`` finds each engine's branch-metric, state-metric and
LLR lane registers by name under ``g_engine[e].u_engine/u_inner/``,
traces each one's fan-in (for lanes also its fan-out) to the SRAM pins
within six register stages, and fixes it at a free site in the rows
beside the pin edge of the macro with the most pins in its cone, in bit
columns over the span of those pins. The list of registers and sites is
written to ``build/flow/slices.txt``. The groups are given in the table
below, with the registers of run 017's list.

.. table:: Slice register groups

   ================ ============ ====================== ==========
   Registers        SRAM         Registers an engine    In all
   ================ ============ ====================== ==========
   fwd_branch_q     slot store   80                     320
   bwd_branch_q     slot store   80                     320
   fwd_metric_q     slot store   20                     80
   bwd_metric_q     slot store   20                     80
   fwd_lane_q       LLR bank     110                    440
   bwd_lane_q       LLR bank     110                    440
   all                           420                    1,680
   ================ ============ ====================== ==========

The registers are fixed once placed, so the repairs after the tree and
the routed ECO do not move them. No flow check reads the slice list
against the final layout, but a comparison made for these notes found
all 1,680 registers at their sites in run 017's final DEF.

4. Outline and pins
===================

4.1 Outline
-----------

The die of run 017 is 2,576.16 x 2,407.86 um with its origin at the
lower left corner, and the core spans (7.68, 7.56) to (2,568.48,
2,400.30) um. The supply feed points of section 5 assume that the block
is placed unrotated. The abstract obstructs Metal1 to TopMetal1 over
the whole die, so the chip routes over the block on TopMetal2 only.

4.2 Pins
--------

The pin table below is generated by ``scripts/pin_table.py`` from the
final DEF (``make pin-table``), here that of run 017. The script stops
with a message, and leaves the table as it was, on a DEF without pins,
a signal pin off the die edge, a pin without a known direction or a pin
reaching outside the die.

.. include:: pin_table.rst

5. Supply and power
===================

5.1 Supply pins
---------------

VDD and VSS are the block's only supplies. Their pins are the 51
TopMetal1 straps of each net given in section 4.2. The SRAMs are fed
from these straps through Metal5 straps over their Metal4 supply pins
(specification section 14.3, Pins and power grid).

5.2 Chip grid
-------------

TopMetal2 belongs to the chip grid, which must land on every TopMetal1
strap of its net with a TopVia2 array at each crossing. The block's IR
drop was judged with the horizontal TopMetal2 grid given in the table
below, in the block's coordinates.

.. table:: Assumed TopMetal2 chip grid

   ====== ============ ========= ========= =====================
   Net    Direction    Width     Pitch     First centre
   ====== ============ ========= ========= =====================
   VDD    horizontal   10.0 um   201.6 um  y = 50.4 um
   VSS    horizontal   10.0 um   201.6 um  y = 151.2 um
   ====== ============ ========= ========= =====================

The VDD and VSS straps thus alternate every 100.8 um. Each crossing
that lies fully inside the core is a feed point, on the centre line of
the TopMetal1 strap. On run 017's straps there are 612 feed points for
each net, 51 straps by 12 rows, from y = 50.4 to 2,268.0 um for VDD and
from y = 151.2 to 2,368.8 um for VSS.

``scripts/power_sources.py`` reads the straps from the final DEF and
writes the feed points into ``signoff/power_sources.toml``, which the
sign-off configuration includes. The grid's pitch, width and offsets
are constants at the top of the script. A chip grid that differs, or a
block placed with another offset or orientation, needs new constants,
a new run of ``make power-sources`` and a new run of sign-off's power
and IR checks.

5.3 IR drop
-----------

The limit on static IR drop is 3% of the supply on each rail
(``ir_drop_pct`` in ``signoff/scppm_dec.limits.toml``). It holds for
the whole rail, from the chip's supply pads to the cells, so the
drop in the chip grid and the drop in the block add. Sign-off measured
the block's own drop, from the feed points of section 5.2 down to the
cells, and judged it against the whole 3%. The chip's grid may take
what remains, from the pads down to the TopVia2 landings on the block's
straps.

The split is given in the table below, for run 017's layout at the
typical corner (1.20 V, so 3% is 36 mV) with the power of section 5.4.

.. table:: IR drop by rail, run 017

   ====== ================== ================== ==============================================
   Rail   Block, measured    Chip, at most      Block's worst point (um)
   ====== ================== ================== ==============================================
   VDD    0.047% (0.56 mV)   2.95% (35.4 mV)    clkbuf_leaf_0_core_clk (1,224.24, 1,205.31)
   VSS    0.128% (1.53 mV)   2.87% (34.5 mV)    clkbuf_1_0_0_core_clk (506.64, 1,134.39)
   ====== ================== ================== ==============================================

The block's share holds only for feeds at every crossing of section
5.2 and for this power. The analysis is static, with ideal supplies at
the feed points, and has no package or decoupling model.

5.4 Power
---------

The power of run 017 was measured by sign-off's power check on the
routed netlist with the extracted parasitics, in the functional mode at
the typical corner (1.20 V, 25 C). The sign-off configuration has no
``[power]`` table, so the check took its defaults, which are the
testbench run named workload, the first mode and the typical corner.
The run ``test=workload`` sends four codewords of case a at the link
rate (a beat every 32 or 33 core_clk cycles) and decodes each at ten
iterations without early stop, then decodes one codeword alone at one
iteration. core_clk ran at 7.692 ns and ahb_hclk at 20 ns. The power is
the mean over the whole run, 1,254.9 us, with the activity of every pin
(565,240 pins) annotated. The simulation has no cell delays, so glitch
power is left out. The figures are given in the table below, with the
total split once by kind and once by group of cells.

.. table:: Power of run 017, workload run, func mode, typical corner

   ============================= ============
   Figure                        Value
   ============================= ============
   total                         103.3 mW
   internal                      81.2 mW
   switching                     22.0 mW
   leakage                       0.04 mW
   clock network                 19.0 mW
   registers                     48.8 mW
   combinational logic           12.8 mW
   SRAMs                         22.6 mW
   energy of the run             129.6 uJ
   ============================= ============

No power was measured at the slow or fast corner.

6. Clocks
=========

core_clk runs at 130 MHz (7.692 ns) and ahb_hclk at 50 MHz (20 ns). The
two clocks are asynchronous, and every crossing between them is inside
the block (specification section 4.4, Crossings). In scan shift the
tester pulses both clocks together at 40 ns. core_clk enters on the west
edge at y = 1,105.02 um and ahb_hclk on the east edge at
y = 1,159.20 um.

The mean clock arrival at the registers, from which the port budgets
count, is given in the table below for each corner, as sign-off
measured it on run 017 with propagated clocks in the functional mode.

.. table:: Mean clock arrival at the registers, run 017 (ns)

   ======== ============== ==============
   Corner   core_clk       ahb_hclk
   ======== ============== ==============
   slow     2.414          0.503
   typ      1.547          0.319
   fast     1.050          0.217
   ======== ============== ==============

The insertion delays from each clock port to its sinks are given in the
table below, read from the clock tree paths of the timing models of run
017, which equal those of the earlier rebuild of section 2.5 file for
file, for a rising edge with a transition of 0.097 ns at the port. They
carry no derate.

.. table:: Clock insertion delay, run 017 (ns)

   ======== ============== ============== ============== ==============
   Corner   core_clk min   core_clk max   ahb_hclk min   ahb_hclk max
   ======== ============== ============== ============== ==============
   slow     0.731          2.555          0.463          0.481
   typ      0.472          1.676          0.301          0.328
   fast     0.327          1.124          0.212          0.230
   ======== ============== ============== ============== ==============

The block drives its fourteen SRAM clock pins ahead of its registers
(specification section 14.4, Clocks), and the earliest core_clk sink is
the clock pin of slot macro S3. After the tree of run 017, on placement
parasitics at the slow corner, the clock step put the SRAM clock pins
0.74 to 1.06 ns ahead of the registers' mean arrival, and that of S5
0.47 ns ahead. The chip's clock tree must allow for the latest arrival
when it balances the block against its own registers.

7. Resets
=========

core_rst_n is asserted asynchronously and released through a two-stage
synchronizer inside the block (specification section 4.3, Resets). The
chip may therefore assert and release it at any time, and the release
takes effect after two core_clk edges. In test mode (scan_mode high)
the synchronizer is bypassed, and the tester holds core_rst_n high
through shift and capture.

ahb_hresetn is used directly as the asynchronous reset of the fabric
domain. The chip's reset controller must release it synchronously to
ahb_hclk, within the AHB input budget of the specification (section
4.2, Port budgets). A transfer in the first cycle after the release is
served.

Each of the two resets must stay asserted for at least two ahb_hclk
cycles (specification section 4.4, Crossings).

8. Test
=======

8.1 Scan
--------

The block has 16 scan chains, from scan_in[15:0] to scan_out[15:0]. The
modes are given in the specification (section 4.1, Modes). scan_mode is
static in every mode and selects the test paths, and scan_en selects
shift. In run 017 the chains hold 24,141 registers, 1,508 in chains 0,
2 and 4 and 1,509 in each of the others, in the order written to
``build/flow/scan_chains.txt``. Chain 3 passes from its first 260
registers, on ahb_hclk, to core_clk registers through a lockup latch
(scan_lockup_3) before its position 260, which is transparent while
ahb_hclk is low.

In shift mode both clocks run at 40 ns, and scan_in, scan_out and
scan_en have input and output budgets of 10 ns against core_clk
(specification section 4.2, Port budgets). scan_en drives the SCE pins
of 24,663 scan flops and clock gates through a buffer tree, whose
latest pin sees the port's edge 7.9 ns later at the slow corner (latest
arrival 20.559 ns, less the 10 ns input delay and the 2.64 ns mean
clock arrival). Its setup slack is +19.955 ns at the slow corner and its
hold slack +0.129 ns at the fast one (run 029). Capture runs at the functional
clocks with scan_en low and scan_mode high. The clock gates take scan_en
as their test enable.

8.2 Memory test
---------------

Release 2.0 tests the ten SRAM arrays with a built-in self-test that
the chip starts and reads through the AHB-Lite registers (interface
description, section 4.4, and specification, section 16). It uses the
macros' BIST pins, runs on core_clk in the func mode, and needs no pin,
clock or mode of the chip. Firmware finds it by REVISION reading
0x0002_0000, since releases 1.x read zero there.

In production test and in flight the chip runs the sequence below,
with both clocks running and both resets released.

#. Write CTRL = 0 (RX_ENABLE 0). A codeword in reception is completed
   and decoded, and no new one starts.
#. Write MBIST_CTRL = 0x1 (START). Read MBIST_CTRL.SEQ.
#. Poll MBIST_STATUS until TAKEN_SEQ equals SEQ and DONE or REFUSED is
   set. The test waits (PENDING) until the decoder and the decoded
   stream have drained, and then runs for 24,683 core cycles, 189.9 us
   at 130 MHz. REFUSED means that RX_ENABLE was still 1 in the start's
   configuration word.
#. The arrays pass when DONE is set and FAIL is clear. Otherwise the
   fail map (MBIST_STATUS bits 29:16) names every failing macro and
   port, and MBIST_FAIL the collar, element, background, pass and
   address of the first failing read.
#. Run the comparator check once for each collar n from 0 to 13: write
   MBIST_CTRL = 0x3 | n << 8 (START and CHECK), and poll as above. A
   later whole test is started with CHECK clear (MBIST_CTRL = 0x1). Each check takes 524 cycles (4 us) and passes when DONE
   and FAIL are set, the fail map holds only bit 16 + n, and MBIST_FAIL
   reads ``0x8000_9000 | n << 24 | pass << 16`` (pass 1 for n = 10 to
   13). This shows that every comparator and fail flag can report a
   failure.
#. Write CTRL = 1 and decode the known-answer codewords below, comparing
   each decoded stream and status word with its expected file. The
   march reaches the arrays through the BIST pins only, so this decode
   is what exercises the macros' functional pins and the wires ahead of
   them. Its fault coverage is not measured.

The known-answer codewords are the cases ``kat_clean`` and ``kat_noisy`` in
``tests/cases`` (slot file ``*.slots.hex``, scale ``*.scale.hex`` and
expected words ``*.expect.hex``), written by ``model/make_cases.py`` and
decoded by the bench run ``test=mbist`` after a memory test.

A test leaves every array holding zeros and both slot buffers free,
and the next codeword decodes exactly as after a core reset. A core
reset stops a test at once, and a fabric reset alone lets it finish
(interface description, section 5.3).

In flight the test can run in a gap of two codeword periods in the
link (504 us at the full rate, 1,008 us at half rate). The START is
held until the codeword received before the gap has been decoded and
sent, up to 27,000 cycles (208 us) after its last beat with dec_ready
high, and the test then runs for 24,683 cycles (190 us). The test
therefore ends within 51,683 cycles (398 us) of that beat, which is
longer than one codeword period of 32,760 cycles. With two engines the
decoding takes up to 54,000 cycles, and the test ends within 78,683
cycles (605 us), longer than one half-rate period of 65,520 cycles.

9. Checks not run
=================

The checks that were not run on run 017, and what they leave to the
chip, are given in the table below.

.. table:: Checks not run

   ========================= ==================================================== ==========================================
   Check                     Reason                                               Left to the chip
   ========================= ==================================================== ==========================================
   metal density and fill    the flow inserts no metal fill, and sign-off runs    metal fill in the block's area and the
                             the kit's density rules only on request after fill   density check of the chip
   the kit's extra DRC rules sign-off leaves them out at this size (see below)    nothing for release 2.0, whose run below
                                                                                  is clean
   memory test of the        the built-in test reaches the arrays through the     the known-answer decode of section 8.2
   functional SRAM pins      BIST pins only, and the coverage of the              in the chip's production test
                             known-answer decode is not measured
   glitch power              the power check's activity has no cell delays        a margin on the power of section 5.4
   ========================= ==================================================== ==========================================

The kit's density deck alone was run once on run 014's GDS, outside
sign-off and continuous integration (38 minutes on two threads). As
expected without fill, every layer missed its
minimum density over the block, as the table below gives. The chip's
fill must bring each layer within its bounds over the block's area.

.. table:: Density of run 014's layout without fill

   ========== ========== ==============
   Layer      Density    Bounds
   ========== ========== ==============
   Activ      24.75%     35% to 55%
   GatPoly    13.00%     15% or more
   Metal1     22.33%     35% to 60%
   Metal2     7.38%      35% to 60%
   Metal3     12.19%     35% to 60%
   Metal4     19.04%     35% to 60%
   Metal5     13.80%     35% to 60%
   TopMetal1  19.39%     25% to 70%
   TopMetal2  0.00%      25% to 70%
   ========== ========== ==============

Sign-off runs the kit's main DRC rules, and leaves out its extra rules
in a design of over 10,000 cells, as at a release, since they run on
one core for over an hour at this size (``[decks] extra_rules = false``
in ``signoff/scppm_dec.toml``). ``make drc-extra`` runs them once on
the built layout, through sign-off's DRC check with a copy of the
configuration that turns them on, and ``make eco-drc-extra`` on release
1.1's. On release 1.1's layout, outside continuous integration, a
first run ended four of the six decks with no marker: the latch-up rules LU.a, LU.d
and LU.d1, and the 88 metal, via, fill and slot rules, which cover the
layers that the ECO changed (runs/018-eco-msb-first.rst, section 9).
A second run on release 1.1's layout ran every deck to its end: the
latch-up rules LU.c and LU.c1 in 2 h 15 min and the 179 front-end and
device rules in 2 h 43 min, with no marker, and sign-off's DRC check
with the extra rules on passed with 862 rules. Release 1.0's layout
differs from release 1.1's only in the wires of 38 nets on Metal1 to
Metal5 and Via1 to Via4. On release 1.0's own GDS three of the decks
did not finish (run 017), so a chip that takes release 1.0 should run
the extra rules over the block's area itself.

On release 2.0's GDS (the layout of runs 022 and 024, GDS SHA-256
af1cf851...), ``make drc-extra`` ran every deck to its end in 2 h 34 min
(9,254 s), beside the probes and layout flows of run 023: sign-off's DRC check
with the extra rules on passed with 862 rules and no marker
(runs/024-release-2.0-signoff.rst, section 5).

10. Release 1.1
===============

Release 1.1 changes only the order of the bits in the data words of the
decoded stream (interface description, section 3.1). The chip's
consumer of the stream must take information bit 32n+b from bit 31-b
of data word n, and find bits 9 to 0 of word 77 zero. The status word is
unchanged. Nothing changes at the pins: their names, places, timing
budgets and loads, the outline, supply, clocks, resets, scan and the
throughput and latency stay as in release 1.0, and the chip needs no
other change.

The layout is release 1.0's with 38 nets rerouted on Metal1 to Metal5
and Via1 to Via4 inside the output stream. No cell was added, removed,
resized or moved, and the clock tree and the base layers are unchanged
(run 018). ``make eco-views`` builds release 1.1's views into
``build/eco/views/`` from the ECO layout, with the same files and
checks as section 2, and compares its abstract with release 1.0's: the
two are equal, so the chip's floorplan and LEF stay as they are. The
GDS, netlist, SPEFs, SDCs and timing models of release 1.1 replace
those of release 1.0. The block's slack at the ports and at its worst
paths is that of release 1.0 (run 018, section 5).

11. Release 2.0
===============

Release 2.0 keeps every pin of release 1.1: names, places, layers,
timing budgets and loads, and the outline of 2,576.16 x 2,407.86 um.
``doc/pin_table.rst``, written again from release 2.0's final DEF by
``make pin-table``, is unchanged. The supply pins, the clocks and
resets, the scan ports and modes and the throughput and latency are
those of release 1.1. The data words are sent most significant bit
first, as in release 1.1.

The chip sees these changes:

- four registers at 0x02C to 0x038 (MBIST_CTRL, MBIST_STATUS,
  MBIST_FAIL, REVISION), where releases 1.x read zero, and STATUS bit 5
  (RECEIVING);
- a memory test that holds slot_ready low while it is pending at beat 1
  and while it runs (section 8.2);
- a new layout, so the GDS, LEF, routed netlist, SPEFs, SDCs and timing
  models of release 2.0 replace those of release 1.1, and the block's
  own figures below replace those of run 017.

Release 2.0's own figures, from the release run 024 (the same layout as
run 022), are given in the table below. The block's timing views, SPEFs
and SDCs of release 2.0 are built by ``make views`` as in section 2.

.. table:: Figures of release 2.0, run 024

   ============================ ================================================
   Figure                       Value
   ============================ ================================================
   cells, registers             134,468 synthesized, 24,484 registers; 127,470
                                cells by sign-off's count, buffers and ties aside
   utilization                  66.0% at the floorplan, 68.9% placed
   setup and hold               +0.052 ns (slow) and +0.084 ns (fast) in every
                                mode
   IR drop                      VDD 0.079%, VSS 0.038%, at the assumed chip
                                grid of section 5.2
   power                        104.18 mW, workload run, func, typical corner
   scan chains                  16 of 1,530 or 1,531 registers, one lockup latch
   SRAM clock lead              0.42 to 0.97 ns, but 0.010 ns at slot macro S5
   DRC, LVS                     clean on the kit's main and extra rules; no
                                metal fill
   ============================ ================================================

The kit's extra DRC rules ran to the end on release 2.0's GDS with no
marker (section 9), and the metal fill and density check stay with the chip as in section 9.
Sign-off's rtl check is listed in signoff/pending: synthesis names the
bits of some unpacked arrays by element, where the check's RTL reading
counts over the whole array, and 692 registers of the outer decoders
find no partner (run 023). The equivalence of the final netlist and the
RTL is proved by the flow's equivalence proof, and sign-off's equiv
check proves the final netlist equal to the synthesized one.

12. Release 2.1
===============

Release 2.1 keeps every pin, the outline, the register map and the
REVISION value of release 2.0. ``doc/pin_table.rst`` is unchanged, written again from release 2.1's final DEF.
The chip sees these changes:

- MBIST_CTRL.SEQ counts the STARTs that the registers take, and a write
  of MBIST_CTRL while the previous START awaits the core's answer is
  ignored. TAKEN_SEQ reads SEQ minus 1 until that answer has arrived
  (interface description, sections 4.4, 5.3 and 6). Firmware that writes
  one START and polls as in section 8.2 works unchanged.
- A reset of either side also clears the other side's end of the
  crossing that it sends on, so no word is lost after a reset at any
  ratio of the two clocks (specification, section 4.4).
- scan_en is timed in shift mode against its 10 ns budget (section 8.1).
- A new layout, so the GDS, LEF, routed netlist, SPEFs, SDCs and timing
  models of release 2.1 replace those of release 2.0.

13. Release 2.2
===============

Release 2.2 keeps every pin, the outline, the register map, the
REVISION value and the function of release 2.1. ``doc/pin_table.rst``
is unchanged, written again from release 2.2's final DEF. The chip sees
these changes:

- The test bypass of each of the three reset synchronizers is a kit
  multiplexer of its own (u_bypass, specification section 4.3). With
  scan_mode held low, core_rst_n reaches nothing but its synchronizer's
  two stages, and each link reset reaches the far end of its handshake
  only through its own synchronizer; in test mode the resets still
  drive the registers directly.
- A new layout, so the GDS, LEF, routed netlist, SPEFs, SDCs and timing
  models of release 2.2 replace those of release 2.1.

Release 2.2's own figures, from the release run 029, are given in the
table below.

.. table:: Figures of release 2.2, run 029

   ============================ ================================================
   Figure                       Value
   ============================ ================================================
   cells, registers             132,780 synthesized, 24,492 registers; 127,238 cells by sign-off's count, buffers and ties aside
   utilization                  66.0% at the floorplan, 68.6% placed
   setup and hold               +0.206 ns (slow) and +0.073 ns (fast) in every mode
   IR drop                      VDD 0.061%, VSS 0.05%, at the assumed chip grid of section 5.2
   power                        103.46 mW, workload run, func, typical corner
   SRAM clock lead              0.905 to 1.062 ns
   crossings                    14 of 14 listed schemes found in the netlist
   DRC, LVS                     clean on the kit's main rules (extra rules not run); no metal fill
   ============================ ================================================

Sign-off's rtl check and the mutant score stay open and are listed in
signoff/pending, as for release 2.0. The kit's extra DRC rules were not
run on release 2.2's GDS.
