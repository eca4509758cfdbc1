# scppm_dec

scppm_dec is the SCPPM decoder of a space optical relay receiver: one
flat hard block on IHP SG13G2 with four SISO engines, ten SRAMs and
about 133,000 cells, built for 130 MHz at the slow corner (1.08 V,
125 C). It decodes symbol-aligned slot counts from the photon-counting
front end in up to ten turbo iterations, checks a 32-bit CRC and streams
the decoded bits out. Release 2.0 added a built-in self-test of the ten
SRAMs, run through AHB-Lite registers; release 2.1 mends its start
handshake and the reset of the two clock-domain crossings, and release
2.2 keeps each reset synchronizer's test bypass as a cell of its own, in
the same outline, pins and register map. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers
[doc/interface.rst](doc/interface.rst), and the notes for the chip
[doc/integration.rst](doc/integration.rst).

![scppm_dec release 2.2, routed, metal layers](doc/layout_routed.png)

Release 2.2's routed GDS (Metal1 to TopMetal1), drawn by
`make picture-routed` from the layout of release run 029.

## Targets and results

"Sign-off" is the whole sign-off of release run 029 (commit 029e344,
final DEF SHA-256 acfe1277...); "flow" is the flow's own checks in that
run. Records are in [runs/](runs/README.rst).

| Target | Limit | Release 2.2 | Source |
|---|---|---|---|
| Setup, every mode, slow corner | >= 0 at 7.692 ns | +0.206 ns | sign-off, run 029 |
| Hold, every mode, fast corner | >= 0 | +0.073 ns | sign-off, run 029 |
| scan_en paths in shift, both corners | every SCE pin timed, met | 24,663 of 24,663 SCE pins; setup +19.955 ns, hold +0.129 ns | `make flow-scan-enable`, run 029 |
| Slew, capacitance, fanout, port buffers | no violation | 28 of 28 | sign-off, run 029 |
| Static IR drop, each rail | <= 3% | VDD 0.061%, VSS 0.05% | sign-off, run 029 |
| DRC, LVS, antennas | clean | clean (590 rules); LVS of 595,122 instances, 155,481 nets, 261 ports | sign-off, run 029 |
| Kit's extra DRC rules | clean | not run on this GDS (release 2.0: clean, 862 rules) | run 024 section 5 |
| Router markers on the final database | 0 | 0 | flow, run 029 |
| Clock-domain crossings | every one listed | 14 of 14 | sign-off, run 029 |
| Final netlist equal to the RTL | proved | flow's proof exit 0; sign-off equiv 6 of 6; **sign-off rtl fails** (listed, run 023) | sign-off, flow |
| Memory test | 24,683 cycles | 24,683; 14 comparator checks; 9 of 9 fault cases | bench, `make unit-mbist` |
| Workload power | 102.267 to 104.333 mW | 103.46 mW | sign-off, run 029 |
| Iteration, latency, codeword interval | 2,600 / 27,000 / 32,760 cycles | 2,482 / 24,970 / 32,760 | bench `test=workload` |
| Cells | planned 105,000, at most 210,000 | 132,780 synthesized, 24,492 registers | synthesis |
| Die area, aspect | <= 6,203,100 um2, <= 1.3 | 6,203,033 um2, 1.07 | floorplan check |
| Utilization | 66% floorplan, 63% to 69% placed | 66.0%, 68.6% | floorplan check |
| Slice and collar registers at their sites | all | 1,680 and 168 of 168 collar flip-flops | floorplan check |
| Pins | release 1.1's | pin table unchanged | `make pin-table` |
| Scan | 16 chains within one | 16 chains, 24,492 stages; integrity simulation passes | `make flow-chains` |
| Control outputs after reset | none unknown | none, SRAM enables included | `make flow-reset-sim` |
| Coverage | 90% lines and branches | 99.9%, 99.3% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 | **67% of 30, 19 of 20 (open)** | sign-off |

## Releases

| | 1.0 | 1.1 | 2.0 | 2.1 | 2.2 |
|---|---|---|---|---|---|
| Commit | ca6ca08 | 494693e | 3d94c34 | 8ad278c (release run 028) | 029e344 (release run 029; later commits change only documents and open items) |
| Change | first release | data words most significant bit first, metal-only ECO on 1.0 | memory built-in self-test; new layout in the same outline and pins | memory test start handshake and crossing resets mended; scan_en timed in shift; route check on the kept database; lane registers at double drive; new layout | reset synchronizers' test bypass kept as a kit multiplexer; new layout |
| Verdict | SIGNOFF OPEN (mutants), runs 017, 019 | SIGNOFF OPEN (mutants), runs 018, 019 | SIGNOFF OPEN (mutants, rtl), run 024 | SIGNOFF FAIL (crossings; power goal row stale, since removed; open: mutants, rtl, setup), run 028 | SIGNOFF OPEN (mutants, rtl), run 029 |
| Build | `git checkout ca6ca08; make signoff` | `git checkout 494693e; make signoff` | `git checkout 3d94c34; make signoff` | `git checkout 8ad278c; make signoff` | `make signoff` |

None is signed off. REVISION still reads 0x0002_0000 in releases 2.1
and 2.2, since their register map is release 2.0's; firmware that follows the poll
of the integration notes (section 8.2) works on both. RTL changes after
the freeze (commit 09ff73c):

| Commit | Change | Reason |
|---|---|---|
| 0aeaab7 | outer read data and LLR bank requests registered | placed setup path of the first netlist (-2.21 ns) |
| 01286f8 | configuration taken at the second word after a core reset | failing bench runs, review rows R10 to R14 |
| 09ff73c | inner schedule decoded a cycle ahead, lane terms registered | placed setup paths (-1.3 to -1.9 ns) |
| d467dc1 | release 1.1's bit order moved from its ECO patch into the RTL | release 1.1 |
| 116474c, 6abe251 | memory test: collars, controller, registers, start field | integration notes of 1.x, section 8: the arrays had no test; review rows R15 to R20 |
| 31b17ce | a START is held open until the core's answer; TAKEN_SEQ reads SEQ - 1 until then | STARTs lost between two configuration loads, polls ending on results from before a reset (bench runs mbist_starts, mbist_reset_poll) |
| f8f1f66 | a sender's reset also clears the receiver's end of each handshake | the fresh word lost after a fabric reset at a 60 ns core clock (bench run fabric_reset_slow_core, run 027) |
| 029e344 | each reset synchronizer's test bypass is a kit multiplexer (u_bypass) | synthesis had merged the core reset bypass into the collars' BIST_EN term, failing the crossings check (run 028) |

## Closed and open

Closed: specification, interface, review table, integration notes;
reference models of the decoder and the memory test; RTL; the bench of
fifteen runs (sign-off's twelve entries), the memory test unit bench
with faulty SRAM models and the probe build; the layout in 1.1's outline
and pins with setup, hold, electrical, grid, DRC, LVS and crossing
checks passing (run 029); the hand-off views.

Open, in [signoff/pending](signoff/pending):

- **Mutants**, 67% of 30, 19 of 20 against 85%, the same survivors in
  runs 028 and 029. Every survivor but 26 was simulated beside
  the unmutated design with no port difference (runs/027); survivor 16
  shows only with faulty memories and fails `make unit-mbist`, which
  sign-off does not count.
- **rtl check**, 1,022 registers and 608 macro inputs (run 029). Synthesis names array bits by element, where
  sign-off's RTL reading counts over the whole array (runs/023). The
  flow's equivalence proof passes.

Weaknesses: the functional SRAM pins are exercised only by the
known-answer decode, with no measured coverage (integration notes 8.2);
the LLR write-through is never active (runs/sim-write-through.rst);
36 collar cells lay up to 1,056 um from their macro in run 021, a
distance not measured on later layouts; the
status link's mend (a core reset at a slow fabric clock) was reasoned
out and is not exercised by a bench run; the register unit bench
(tests/unit/reg_interface_tb.sv, run by tools/run_unit_reg.sh, in no
make target) predates the memory test registers and fails on every
commit since 116474c; the kit's extra DRC rules were not run on release
2.2's GDS; survivor 26 of the mutant draw (the status link acknowledge
never reset) has no test. Metal fill and density are left to the chip.

## Build and test

    make ci                          # the test command; .ci/run installs and runs it

runs sign-off's lock, design, bench, coverage and mutant checks, the
model checks, the memory test unit bench, the probe build, and the flow
at full size to GDS with the floorplan check, early sign-off, route
check (with the router's rules checked again on the final database, and
its fault case `make route-check-faults`), the scan_en report of shift
mode (`make flow-scan-enable`), equivalence proof, scan chain checks and
reset simulation (run 029 section 3 gives its time: 29 minutes).

    make signoff SIGNOFF_ARGS=--record

rebuilds the layout from a clean checkout, runs the own checks, builds
the views (`make views`) and runs the whole sign-off (about an hour and
31 GB). `make drc-extra` runs the kit's extra DRC rules (2 h 34 min),
`make pin-table` writes the pin table from the final DEF.

Needed: the installed `signoff` command (the project's sign-off,
1.6d), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3 with NumPy, and the
tools in [tools/README.rst](tools/README.rst).

## Repository

rtl/ RTL, one module per file; tb/ testbench; model/ reference models;
tests/ cases, unit, scan and reset benches; constraints/ one SDC a mode;
flow/ layout scripts; scripts/ own checks; signoff/ configuration,
locked limits, open items; doc/ specification and notes; runs/ records;
tools/ tool-specific scripts and notes.
