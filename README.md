# scppm_dec

scppm_dec is the SCPPM decoder of a space optical relay receiver. It is
one flat hard block on IHP SG13G2 that takes symbol-aligned slot counts
from the photon-counting front end, runs up to ten turbo iterations
between an inner accumulator-PPM decoder and an outer rate-1/2
convolutional decoder on four SISO engines, checks a 32-bit CRC after
each iteration and streams the decoded bits out. It holds ten SRAMs and
about 132,000 cells, and is built for 130 MHz at the slow corner
(1.08 V, 125 C). The specification is [doc/spec.rst](doc/spec.rst) and
the port and register behaviour is in
[doc/interface.rst](doc/interface.rst). Release 1.1 sends the data
words of the decoded stream most significant bit first, as a metal-only
ECO on release 1.0's routed layout; nothing else changes at the ports.

![scppm_dec routed, metal layers](doc/layout_routed.png)

The picture shows the routed GDS (Metal1 to TopMetal1) of run 014,
drawn by `make picture-routed`; run 017, the release run of release
1.0, rebuilt that layout with the same final DEF, and release 1.1
reroutes 38 of its nets inside the output stream, which the picture's
scale does not show. The placed view is
[doc/layout_placed.png](doc/layout_placed.png).

Release 1.1's whole sign-off (run 018) ran in all three modes at the
slow, typical and fast corners on the ECO layout, with release 1.0's
final database as the frozen start, and ended **SIGNOFF OPEN**: 29
checks passed, among them frozen (ports, pins, pin order, outline,
clock tree, placement, base layers and TopVia1 to TopMetal2 unchanged)
and the ECO's goals (no cell added, removed, resized or moved, 38 nets
rerouted), and only the mutant score stays open in
[signoff/pending](signoff/pending). Release 1.0's (run 017, from a
clean checkout of commit ca6ca08 with `make signoff`) ended the same
way on the layout that this commit's flow still rebuilds byte for byte.
A clean checkout of commit 27ec5d0 then rebuilt both layouts byte for
byte and ran both whole sign-offs in one `make signoff` call, with the
same verdicts and figures (run 019). Neither release is therefore
**signed off**. The reports' lines are in
[runs/019-release-signoff-both.rst](runs/019-release-signoff-both.rst),
[runs/018-eco-msb-first.rst](runs/018-eco-msb-first.rst) and
[runs/017-release-signoff.rst](runs/017-release-signoff.rst), and their
main figures in [runs/signoff.csv](runs/signoff.csv).

## Targets and results

The table gives each target against the measured result of release
1.1 (run 018), with release 1.0's (run 017, commit ca6ca08) beside it
where the two differ, and its source. "Sign-off" is the run's whole
sign-off, and "flow" the layout flow, the ECO and the own checks, whose
route checks read setup within 1 ps of sign-off's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode, slow corner | >= 0 at 7.692 ns, 0.23 ns uncertainty | +0.067 ns (capture and func) | sign-off |
| Hold, every mode, fast corner | >= 0, 0.05 ns uncertainty | +0.088 ns | sign-off |
| Slew, capacitance, fanout, port buffers | no violation | 28 of 28 items pass | sign-off |
| Static IR drop, each rail | <= 3% | VDD 0.05%, VSS 0.13% | sign-off, fed at an assumed TopMetal2 grid (doc/integration.rst) |
| DRC (kit deck, no waiver), LVS, antennas | clean | clean (590 rules; LVS of 599,016 instances, 155,556 nets, 261 ports); extra rules: all 272 in six decks with no marker on release 1.1's layout (sign-off's DRC check with them on, 862 rules, run 018, section 9); density fails without fill, left to the chip | sign-off, `make eco-drc-extra` |
| Router markers, opens, shorts | 0 | 0 | sign-off, scripts/check_route.py |
| Clock-domain crossings | every crossing listed and checked | 9 of 9 items pass | sign-off |
| Equivalence, final netlist to RTL | proved | proved against the patched RTL (sign-off equiv and rtl, the flow's equivalence proof); 1.0: proved against its RTL | sign-off, flow |
| ECO: cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; 38, from the gate-level difference | 0, 0, 0, 0; 38 | sign-off frozen and goals |
| Iteration | <= 2,600 cycles | 2,482 cycles | bench `test=workload` |
| Latency, last beat to last word | <= 27,000 cycles | 24,970 cycles | bench `test=workload` |
| Codeword interval at 10 iterations | <= 32,760 cycles | 32,760 cycles (link rate) | bench `test=workload` |
| Cells | planned 105,000, ceiling 210,000 | release 1.0's layout, 132,027 synthesized (132,017 by sign-off's count), 24,141 registers; the patched synthesis that sign-off counts for 1.1 has 131,681, but the ECO layout keeps 1.0's cells | flow (synthesis), sign-off |
| Die area | <= 6,203,100 um2, the outline frozen with the RTL (requirements: <= 7 mm2) | 6,203,033 um2 | sign-off goals, scripts/check_floorplan.py |
| Aspect ratio | <= 1.3 | 1.07 | scripts/check_floorplan.py |
| Utilization at the floorplan | 66% | 66.0% (68.3% placed) | scripts/check_floorplan.py |
| Slice registers within one row of their site | all | 1,680 of 1,680, largest move 0 um | scripts/check_floorplan.py |
| Scan chains | 16, lengths within one | 16 of 1,508 or 1,509, one lockup latch; all 16 pass the integrity simulation | scripts/check_chains.py, `make flow-chains` |
| No control output unknown after reset | none | none, RTL and routed netlist | `make flow-reset-sim` |
| RTL coverage | 90% of lines and branches | 99.9% of lines, 99.3% of branches | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 70% of 30 (open), 19 of 20 in control | sign-off |

The bench figures come from the bench runs in sign-off and are the
same as those of runs 008 to 018, since the RTL has not changed since
commit 09ff73c but for release 1.1's bit order, which moves no cycle. Two engines (the half-rate variant, simulated outside
sign-off) give an iteration of 4,844 cycles, a latency of 48,591
cycles and a codeword interval of 65,520 cycles
([runs/sim-two-engines.rst](runs/sim-two-engines.rst)).

The block is one level of hierarchy in layout, so sign-off's timing of
it is already flat, and the project has no timing script across a
hierarchy.

## RTL freeze

The RTL is frozen at the content of `rtl/` in commit 09ff73c. After the
freeze, a change of `rtl/` needs a reason from a report, a review or a
failing test, recorded with the change. The RTL changes after the first
full synthesis, each with its reason, are given below.

| Commit | Change | Reason |
|---|---|---|
| 0aeaab7 | outer read data and LLR bank requests registered, outer recursions over two cycles | placed setup path of the first netlist, crossbar read data into the forward step sum (-2.21 ns) |
| 01286f8 | configuration taken at the second word after a core reset, first two status words after a fabric reset only load the reference | failing bench runs core_reset and fabric_reset, second review (doc/design_review.rst, R10 to R14) |
| 09ff73c | inner schedule decoded a cycle ahead, lane group terms registered | placed setup paths of the same netlist, schedule phase into the lane registers (-1.3 ns), port calendar (-1.9 ns), live metric into the lane step (-1.8 ns) |

The last setup miss on the inner lane loops (-0.157 ns at sign-off on
run 010's layout) was closed in layout, by timing on the corners' wire
loads and a routed ECO stage (runs 011, 012 and 014), without an RTL
change. Run 013 tried a synthesis margin for those loops and dropped it.

The frozen outline, measured by `scripts/check_floorplan.py` in the
flow of run 014, is given below.

| Figure | Value |
|---|---|
| Die | 2,576.16 x 2,407.86 um, 6.203 mm2 |
| Core | 2,560.80 x 2,392.74 um, 6.127 mm2, margins of 7.68 um (x) and 7.56 um (y) |
| Aspect ratio | 1.07 |
| Utilization at the floorplan | 66.0% (scan cells 2.542 mm2 and macros 1.503 mm2 over the core) |

## What is closed and what is open

Closed: the specification, interface description, review table and
integration notes; the bit-exact reference model and its cases; the
full RTL at four engines, frozen; the eleven-run bench; the floorplan,
power grid, slice placement, scan insertion and stitching, clock tree
with the SRAM clocks about 1 ns early, routing, the routed ECO stage
and GDS; the hand-off views; and every sign-off check of the release
run but the mutant score. The layout rebuilds exactly from a clean
checkout at the pinned thread count (runs 014 and 017 have the same
final DEF, and this commit's flow gives it again). Release 1.1's ECO,
its equivalence proof against the patched RTL, its frozen check and
its views are closed as well (run 018), and one `make signoff` from a
clean checkout rebuilt both releases exactly and ran both whole
sign-offs to the same verdicts (run 019).

Open: the mutant score, 70% of 30 against 85%. Each of the nine
survivors was traced cycle by cycle on all eleven bench runs, and none
reaches a port ([runs/016-mutant-survivors.rst](runs/016-mutant-survivors.rst));
seven change nothing that the design uses, against the four that the
bar allows, and two are of the kind that sign-off sets aside but whose
analysis did not finish on this design. The item stays in
[signoff/pending](signoff/pending) for both releases, with the same draw
and survivors, so neither is signed off.

A weakness of the bench that stays: the LLR store's write-through from
port B to port A is never active. A probe counted it on each of the
four banks in every bench run and found it idle on all of them, and no
order of requests at the ports can reach it, since the calendars never
bring a read and a write of one word into the same cycle
([runs/sim-write-through.rst](runs/sim-write-through.rst)). The logic
stays in the frozen RTL, and its branch is one of the four that
coverage misses.

Not checked by sign-off: the kit's extra DRC rules (left out by
`[decks] extra_rules = false`, as at a release of this size) and metal
density, since the flow inserts no metal fill and leaves it to the
chip. `make eco-drc-extra` ran sign-off's DRC check with the extra
rules on release 1.1's layout, and it passed: all six of their decks
ran to the end with no marker, the longest, 179 front-end and device
rules, in 2 h 43 min
([runs/018-eco-msb-first.rst](runs/018-eco-msb-first.rst), section
9). Release 1.0's layout differs from it only in the wires of 38 nets
on Metal1 to Metal5 and Via1 to Via4, but the extra rules were not run
to the end on release 1.0's own GDS (three of six decks did not finish on run 017's,
[runs/017-release-signoff.rst](runs/017-release-signoff.rst), section
5). The density deck, run once outside sign-off, found every layer
below its minimum without fill (doc/integration.rst, section 9). The
SRAM clock pin of slot macro 5 leads the registers by only 0.47 ns,
against 0.74 to 1.06 ns for the others, because of its distance from
the clock port; its read paths meet setup by 1.01 ns, so it stands
([runs/015-slot5-clock-lead.rst](runs/015-slot5-clock-lead.rst)).

## Releases

The two releases are given in the table below.

| | Release 1.0 | Release 1.1 |
|---|---|---|
| Commit | ca6ca08 | 494693e |
| Run of its whole sign-off | 017 and 019, SIGNOFF OPEN, mutant score open | 018 and 019, SIGNOFF OPEN, mutant score open |
| At the ports | information bit 32n+b in bit b of data word n | information bit 32n+b in bit 31-b of data word n; pins, timing budgets, throughput and latency as in 1.0 |
| Layout | run 014's, rebuilt exactly | 1.0's with 52 pins moved and 38 nets rerouted on Metal1 to Metal5 and Via1 to Via4; no cell added, removed, resized or moved |
| Built by | `make flow` (`build/flow/`) | `make eco` after `make flow` (`build/eco/`) |

Both are released **not signed off**, with the mutant score listed.
Release 1.0 still rebuilds exactly: the flow of this commit gives run
017's final DEF byte for byte. Release 1.1 is release 1.0 plus the
scripted ECO of [eco/](eco/): `make eco` applies the patches in
`eco/msb_first/` to a copy of the sources, synthesizes the copy, finds
the pins to move (`scripts/eco_plan.py`), moves and routes them on
release 1.0's final database (`eco/msb_first/eco.tcl`), and checks the
result: timing in every mode, the route check, the equivalence proof
against the patched RTL, the chains and the reset simulation
([runs/018-eco-msb-first.rst](runs/018-eco-msb-first.rst)).

The hand-off views are GDS, LEF, the routed netlist, a SPEF for each
corner (typical nominal, slow and fast with sign-off's capacitance
scales), an SDC for each mode and a timing model at the slow, typical
and fast corners. None is committed.

    make views

builds release 1.0's views into `build/flow/views/` and release 1.1's
into `build/eco/views/`, running the flow and the ECO first where
their results are missing, checks each set by reading it back, and
holds release 1.1's abstract equal to release 1.0's. Their making,
checks and limits, the pins, supply, clocks, resets, test, what the
chip does differently for release 1.1 and the checks left to the chip
are in [doc/integration.rst](doc/integration.rst).

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, release 1.1's bench on its patched copy and, once more, on
release 1.0's RTL, where it must fail, the reference model's
port-calendar check, and the flow at full size from synthesis through
detailed routing, the routed ECO stage and GDS. With it run the
floorplan check, which must also miss a die wider than the frozen
outline and a turned macro, the early sign-off on the placed design,
the route check on OpenROAD's extraction at sign-off's corner wire
loads (which fails on any router marker, unrouted net or negative slack
that signoff/pending does not list), the equivalence proof of the final
netlist, the scan chain checks and integrity simulation, and the
four-state reset simulation. The ECO of release 1.1 follows, with its
timing in every mode, the route check, the equivalence proof, the
chain checks and the reset simulation on the ECO layout. `.ci/run`
installs what it needs and runs `make ci`. On a fresh clone of commit
2e57d1d with an empty HOME it passed in 34 minutes (2,028 s) on a
machine of 15 cores and 48 GB, with two of the kit's extra DRC decks
running beside it, and rebuilt release 1.0's final DEF (SHA-256
c85e2ab7...) and release 1.1's (d41778d2...) byte for byte (run 019,
section 5). On an earlier machine of the same size, the same run of
commit 494693e took 42 minutes (run 018, section 7).

    make signoff SIGNOFF_ARGS=--record

rebuilds release 1.0 to GDS, applies the ECO, runs the project's own
checks on both layouts, builds both sets of hand-off views, and then
runs the whole sign-off of release 1.0 into `build/signoff/full/` and
of release 1.1 into `build/signoff/eco_full/`, one after the other.
`--record` writes their figures into `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` applies the release bars. Its time depends on
the machine and on what else runs on it. On a clean checkout of commit
27ec5d0, on a machine of 15 cores and 48 GB, it took 1 h 37 min (5,816
s, run 019): release 1.0 to GDS with its own checks and views 21
minutes at the flow's 8 threads, release 1.1's ECO with its checks and
views 10 minutes, and the two whole sign-offs 33 and 32 minutes. The
kit's extra DRC rules ran beside it all the while, so the machine was
loaded. On an earlier machine of the same size, the target took 2 h 7
min for release 1.0 alone with other jobs beside it (run 017). Each
whole sign-off needs about 31 GB of memory at its DRC and LVS steps; a
first clean run was ended by the out-of-memory killer there while other
large jobs ran beside it, so it should run alone, or with swap beside
other large jobs (run 019 used a swap file of 32 GB, made on the
machine). The build takes about 15 GB of disk with both sign-offs, and `build/` may be a link to a
larger disk. `make pin-table` writes the pin table of the integration
notes from the final DEF, and `make power-sources` the IR feed points
of the assumed chip grid. `make drc-extra` and `make eco-drc-extra` run
the kit's extra DRC rules on each release's layout (section "What is
closed and what is open").

The project needs the installed `signoff` command (the project's
sign-off, version 1.6d), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3 with
NumPy, and the synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst). No sign-off item is
replaced by an own check.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| model/ | reference model and case generator |
| tests/ | generated cases, unit benches, scan and reset benches |
| constraints/ | one SDC a mode |
| flow/ | floorplan, grid, slice, scan, clock, routing, ECO, view and report scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and records |
| tools/ | tool-specific scripts and notes |
