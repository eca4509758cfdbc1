# scppm_dec

scppm_dec is the SCPPM decoder of a space optical relay receiver. It is
one flat hard block on IHP SG13G2 that takes symbol-aligned slot counts
from the photon-counting front end, runs up to ten turbo iterations
between an inner accumulator-PPM decoder and an outer rate-1/2
convolutional decoder on four SISO engines, checks a 32-bit CRC after
each iteration and streams the decoded bits out. It holds ten SRAMs and
about 134,000 cells, and is built for 130 MHz at the slow corner
(1.08 V, 125 C). Release 2.0 adds a built-in self-test of the ten SRAMs,
started and read through AHB-Lite registers, inside release 1.1's
outline and pins. The specification is [doc/spec.rst](doc/spec.rst),
the port and register behaviour [doc/interface.rst](doc/interface.rst)
and the notes for the chip [doc/integration.rst](doc/integration.rst).

![scppm_dec release 2.0, routed, metal layers](doc/layout_routed.png)

The picture shows release 2.0's routed GDS (Metal1 to TopMetal1) of
run 022, drawn by `make picture-routed`.

## Targets and results

The table gives each target against release 2.0's result and the run
that measured it. "Sign-off" is the whole sign-off of run 022, and
"flow" the layout flow with the project's own checks in the same run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode, slow corner | >= 0 at 7.692 ns, 0.23 ns uncertainty | +0.052 ns (func and capture) | sign-off |
| Hold, every mode, fast corner | >= 0, 0.05 ns uncertainty | +0.084 ns | sign-off |
| Slew, capacitance, fanout, port buffers | no violation | 28 of 28 items pass | sign-off |
| Static IR drop, each rail | <= 3% | VDD 0.079%, VSS 0.038% | sign-off, fed at an assumed TopMetal2 grid (doc/integration.rst) |
| DRC (kit deck, no waiver), LVS, antennas | clean | clean: DRC on 590 rules, LVS of 597,977 instances, 156,526 nets and 261 ports, no antenna fault; the kit's extra rules not run to the end, density fails without fill, left to the chip | sign-off |
| Router markers, opens, shorts | 0 | 0 | sign-off, scripts/check_route.py |
| Clock-domain crossings | every crossing listed and checked | 9 of 9 items pass | sign-off |
| Equivalence, final netlist to RTL | proved | proved by the flow's proof (exit 0) and, to the synthesized netlist, by sign-off's equiv check; sign-off's rtl check fails on 1,023 registers of the outer decoders (listed, run 022) | sign-off, flow |
| Memory test | 24,683 cycles (own goal, specification 16.3) | 24,683 cycles; 14 comparator checks of 524 cycles; 9 of 9 fault cases found with the model's fail map and first address | bench `test=mbist`, `make unit-mbist` |
| Workload power | within 1% of release 1.1's 103.3 mW (own goal) | 104.18 mW | sign-off |
| Iteration | <= 2,600 cycles | 2,482 cycles | bench `test=workload` |
| Latency, last beat to last word | <= 27,000 cycles | 24,970 cycles | bench `test=workload` |
| Codeword interval at 10 iterations | <= 32,760 cycles | 32,760 cycles (link rate) | bench `test=workload` |
| Cells | planned 105,000, ceiling 210,000 | 134,468 synthesized, 24,484 registers | flow (synthesis) |
| Memory test area | 35,000 um2 with scan | about 32,080 um2 (run 021) | synthesis by module |
| Die area | <= 6,203,100 um2, frozen with the RTL | 6,203,033 um2, as release 1.1 | sign-off goals, scripts/check_floorplan.py |
| Aspect ratio | <= 1.3 | 1.07 | scripts/check_floorplan.py |
| Utilization | 66% at the floorplan, 63% to 69% placed | 66.0% (66.9% with the added cells), 68.9% placed; release 1.1 66.0% and 68.3% | scripts/check_floorplan.py |
| Slice and collar registers within one row of their site | all | 1,680 and 168 of them, largest move 0 um | scripts/check_floorplan.py |
| Pins | release 1.1's | 259 signal pins on their edges; pin table unchanged | scripts/check_floorplan.py, `make pin-table` |
| Scan chains | 16, lengths within one | 16 of 1,530 or 1,531, one lockup latch; all 16 pass the integrity simulation | scripts/check_chains.py, `make flow-chains` |
| No control output unknown after reset | none, SRAM enables included | none, RTL and routed netlist | `make flow-reset-sim` |
| RTL coverage | 90% of lines and branches | 99.9% of lines, 99.3% of branches | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 70% of 30 (open), 19 of 20 in control | sign-off |

## Releases

| | Release 1.0 | Release 1.1 | Release 2.0 |
|---|---|---|---|
| Commit | ca6ca08 | 494693e | c352f40 |
| Change | first release | data words most significant bit first, as a metal-only ECO on 1.0's layout | memory built-in self-test of the ten SRAMs (MBIST_CTRL, MBIST_STATUS, MBIST_FAIL, REVISION, STATUS.RECEIVING); 1.1's bit order in the RTL; new layout in the same outline and pins |
| Sign-off | runs 017 and 019, SIGNOFF OPEN (mutants) | runs 018 and 019, SIGNOFF OPEN (mutants) | run 022, SIGNOFF FAIL on the rtl check (listed), mutants open |
| Build | `git checkout ca6ca08; make signoff` | `git checkout 494693e; make signoff` (`make eco` for the layout) | `make signoff` on this commit |

None of the three is signed off, since the mutant score is below its
bar in each. The RTL changes after the freeze (commit 09ff73c), each
with its reason, are given below.

| Commit | Change | Reason |
|---|---|---|
| 0aeaab7 | outer read data and LLR bank requests registered | placed setup path of the first netlist (-2.21 ns) |
| 01286f8 | configuration taken at the second word after a core reset | failing bench runs core_reset and fabric_reset, review rows R10 to R14 |
| 09ff73c | inner schedule decoded a cycle ahead, lane terms registered | placed setup paths of the same netlist (-1.3 to -1.9 ns) |
| d467dc1 | release 1.1's bit order of the data words moved from its ECO patch into the RTL | release 1.1 |
| 116474c, 6abe251 | memory test: collars, controller, registers, start field | integration notes of release 1.x, section 8: the arrays had no test; review rows R15 to R20 |

## What is closed and what is open

Closed: the specification with the memory test, the interface
description, the review table (rows R15 to R20 for the memory test
plan's review) and the integration notes; the reference model of the
decoder and of the memory test; the RTL with the memory test; the
twelve-run bench, the memory test unit bench with faulty SRAM models and
the probe build of the mbist run; the layout in release 1.1's outline
and pins, with every timing, electrical, grid, DRC, LVS and crossing
check of sign-off passing (run 022); and the hand-off views.

Open: the mutant score, 70% of 30 against 85%. Each of the nine
survivors was simulated beside the unmutated design on all twelve runs
with no difference at any port
([runs/020-mutant-survivors-2.0.rst](runs/020-mutant-survivors-2.0.rst));
one of them (16, the memory test's data value stuck at 0) shows only
with faulty memories, and `make unit-mbist` catches it, but sign-off
does not count that bench. The item stays in
[signoff/pending](signoff/pending). Sign-off's rtl check also failed in
run 022: it finds 1,023 registers of the engines' outer decoders whose
next states differ from the RTL and 608 macro inputs behind them, while
the flow's equivalence proof of the same final netlist against the RTL
passed and sign-off's own equiv check proved it equal to the
synthesized netlist; its cause was not found, and both items are listed
in signoff/pending
([runs/022-release-2.0-signoff.rst](runs/022-release-2.0-signoff.rst),
section 4). Release 2.0 is therefore **not signed off**. Run 022 ended SIGNOFF
FAIL, since the rtl items were listed only after it, and no whole
sign-off has run with them listed.

Weaknesses that stay: the march reaches the arrays through the BIST
pins only, and the known-answer decode that exercises the functional
pins has no measured coverage (doc/integration.rst, section 8.2); the
LLR store's write-through from port B to port A is never active in any
bench run, and no order of requests at the ports reaches it
([runs/sim-write-through.rst](runs/sim-write-through.rst)).

Not checked by sign-off: metal density, since the flow inserts no metal
fill and leaves it to the chip, and the kit's extra DRC rules (left out
by `[decks] extra_rules = false`, as at a release of this size). They were started once on
release 2.0's GDS beside the release run and stopped after half an hour,
before any of their six decks had ended, so that the release run's DRC
and LVS kept within the machine's memory: they were **not run to the
end** on release 2.0's layout, and the chip must run them over the
block's area (run 022). The density deck, run once on release 1.0's
layout, found every layer below its minimum without fill
(doc/integration.rst, section 9).

Weaknesses of the layout: the SRAM clock of slot macro S5 leads the
registers by only 0.010 ns instead of about 1 ns, and 36 of the 720
collar cells lie up to 1,056 um from their macro
([runs/021-mbist-layout.rst](runs/021-mbist-layout.rst)); setup on the
inner lane loops (+0.052 ns) and placed utilization (68.9% of 69%) have
little margin.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
reference model's port-calendar and memory test checks, the memory test
unit bench with faulty SRAM models, the probe build of the mbist run,
and the flow at full size from
synthesis through detailed routing, the routed ECO stage and GDS, with
the floorplan check (which must also miss a wider die and a turned
macro), the early sign-off, the route check, the equivalence proof of
the final netlist, the scan chain checks and integrity simulation, and
the four-state reset simulation. `.ci/run` installs what it needs and
runs `make ci`. On fresh clones with an empty HOME, on
this machine of 15 cores and 48 GB, it passed for commit c352f40 in 32
minutes (1,948 s) and for commit 4e0bcad, which adds the probe build, in
38 minutes (2,298 s), each with the release run of run 022 beside it
for part of the time.

    make signoff SIGNOFF_ARGS=--record

rebuilds the layout from a clean checkout to GDS, runs the own checks,
builds the hand-off views (`make views`) and runs the whole sign-off
into `build/signoff/full/`; `--record` writes its figures into
`runs/signoff.csv`. On a clean checkout of commit c352f40 it took 1 h 5 min (3,871 s, run 022) on this machine, with a CI dry run beside it. Two later commits share placement helpers between `flow/slices.tcl` and `flow/test_place.tcl` and register offsets between the benches; a flow of the later commit gave the same slice and collar lists and the same placement figures as run 022, but was stopped by a full disk before routing, so its final DEF was not compared. The whole sign-off needs about 31 GB
of memory at its DRC and LVS steps. `make drc-extra` runs the kit's
extra DRC rules on the layout, and `make pin-table` writes the pin
table of the integration notes from the final DEF.

The project needs the installed `signoff` command (the project's
sign-off, version 1.6d), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator,
Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| model/ | reference model, memory test model and case generator |
| tests/ | generated cases, unit benches, scan and reset benches |
| constraints/ | one SDC a mode |
| flow/ | floorplan, grid, slice, test placement, scan, clock, routing, ECO, view and report scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and records |
| tools/ | tool-specific scripts and notes |
