# scppm_dec

scppm_dec is the SCPPM decoder of a space optical relay receiver: one
flat hard block on IHP SG13G2 with four SISO engines, ten SRAMs and
about 134,000 cells, built for 130 MHz at the slow corner (1.08 V,
125 C). It decodes symbol-aligned slot counts from the photon-counting
front end in up to ten turbo iterations, checks a 32-bit CRC and streams
the decoded bits out. Release 2.0 adds a built-in self-test of the ten
SRAMs, run through AHB-Lite registers, in release 1.1's outline and
pins. The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers [doc/interface.rst](doc/interface.rst), and the notes for the
chip [doc/integration.rst](doc/integration.rst).

![scppm_dec release 2.0, routed, metal layers](doc/layout_routed.png)

Release 2.0's routed GDS (Metal1 to TopMetal1), drawn by
`make picture-routed` from the release run's layout.

## Targets and results

"Sign-off" is the whole sign-off of release run 024 (same layout as run
022, DEF SHA-256 6ce6b3f3...); "flow" is the flow's own checks in that
run. Records are in [runs/](runs/README.rst).

| Target | Limit | Release 2.0 | Source |
|---|---|---|---|
| Setup, every mode, slow corner | >= 0 at 7.692 ns | +0.052 ns | sign-off, run 024 |
| Hold, every mode, fast corner | >= 0 | +0.084 ns | sign-off, run 024 |
| Slew, capacitance, fanout, port buffers | no violation | 28 of 28 | sign-off, run 024 |
| Static IR drop, each rail | <= 3% | VDD 0.079%, VSS 0.038% | sign-off, run 024 |
| DRC, LVS, antennas | clean | clean (590 rules); LVS of 597,977 instances | sign-off, run 024 |
| Kit's extra DRC rules | clean | clean: 862 rules, 0 markers | `make drc-extra`, run 024 section 5 |
| Router markers | 0 | 0 | flow, run 024 |
| Clock-domain crossings | every one listed | 9 of 9 | sign-off, run 024 |
| Final netlist equal to the RTL | proved | flow's proof exit 0; sign-off equiv 6 of 6; **sign-off rtl fails** (listed, run 023) | sign-off, flow |
| Memory test | 24,683 cycles | 24,683; 14 comparator checks; 9 of 9 fault cases | bench, `make unit-mbist` |
| Workload power | 102.267 to 104.333 mW | 104.18 mW | sign-off, run 024 |
| Iteration, latency, codeword interval | 2,600 / 27,000 / 32,760 cycles | 2,482 / 24,970 / 32,760 | bench `test=workload` |
| Cells | planned 105,000, at most 210,000 | 134,468, 24,484 registers | synthesis |
| Memory test area | 35,000 um2 with scan | about 32,080 um2 | run 021 |
| Die area, aspect | <= 6,203,100 um2, <= 1.3 | 6,203,033 um2, 1.07 | floorplan check |
| Utilization | 66% floorplan, 63% to 69% placed | 66.0%, 68.9% (release 1.1 66.0%, 68.3%) | floorplan check |
| Slice and collar registers at their sites | all | 1,680 and 168 of 168 collar flip-flops | floorplan check |
| Pins | release 1.1's | pin table unchanged | `make pin-table` |
| Scan | 16 chains within one | 16 of 1,530 or 1,531; integrity simulation passes | `make flow-chains` |
| Control outputs after reset | none unknown | none, SRAM enables included | `make flow-reset-sim` |
| Coverage | 90% lines and branches | 99.9%, 99.3% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 | **70% of 30 (open)**, 19 of 20 | sign-off |

## Releases

| | 1.0 | 1.1 | 2.0 |
|---|---|---|---|
| Commit | ca6ca08 | 494693e | 3d94c34 (release run 024; later commits change only documents) |
| Change | first release | data words most significant bit first, metal-only ECO on 1.0 | memory built-in self-test; 1.1's bit order in the RTL; new layout in the same outline and pins |
| Verdict | SIGNOFF OPEN (mutants), runs 017, 019 | SIGNOFF OPEN (mutants), runs 018, 019 | SIGNOFF OPEN (mutants, rtl), run 024 |
| Build | `git checkout ca6ca08; make signoff` | `git checkout 494693e; make signoff` | `make signoff` |

None is signed off. RTL changes after the freeze (commit 09ff73c):

| Commit | Change | Reason |
|---|---|---|
| 0aeaab7 | outer read data and LLR bank requests registered | placed setup path of the first netlist (-2.21 ns) |
| 01286f8 | configuration taken at the second word after a core reset | failing bench runs, review rows R10 to R14 |
| 09ff73c | inner schedule decoded a cycle ahead, lane terms registered | placed setup paths (-1.3 to -1.9 ns) |
| d467dc1 | release 1.1's bit order moved from its ECO patch into the RTL | release 1.1 |
| 116474c, 6abe251 | memory test: collars, controller, registers, start field | integration notes of 1.x, section 8: the arrays had no test; review rows R15 to R20 |

## Closed and open

Closed: specification, interface, review table (R15 to R20 for the
memory test), integration notes; reference models of the decoder and the
memory test; RTL; the twelve-run bench, the memory test unit bench with
faulty SRAM models and the probe build; the layout in 1.1's outline and
pins with every timing, electrical, grid, DRC (main and extra rules),
LVS and crossing check passing; the hand-off views.

Open, in [signoff/pending](signoff/pending):

- **Mutants**, 70% of 30 against 85%. Each survivor was simulated beside
  the unmutated design with no port difference (runs/020); survivor 16
  shows only with faulty memories and fails `make unit-mbist`, which
  sign-off does not count.
- **rtl check**, 1,023 registers and 608 macro inputs. Synthesis names
  array bits by element, where sign-off's RTL reading counts over the
  whole array, and 692 registers of the outer decoders find no partner.
  Synthesis with the reading's names passed the check (6 of 6), but
  its layout missed setup by 0.835 ns, so release 2.0 keeps the old
  netlist (runs/023). The flow's equivalence proof passes.

Weaknesses: the functional SRAM pins are exercised only by the
known-answer decode, with no measured coverage (integration notes 8.2);
the LLR write-through is never active (runs/sim-write-through.rst);
slot macro S5's SRAM clock leads by only 0.010 ns; 36 collar cells lie
up to 1,056 um from their macro; setup (+0.052 ns), placed utilization
(68.9% of 69%) and power (0.15 mW under its bound) have little margin.
Metal fill and density are left to the chip.

## Build and test

    make ci                          # the test command; .ci/run installs and runs it

runs sign-off's lock, design, bench, coverage and mutant checks, the
model checks, the memory test unit bench, the probe build, and the flow
at full size to GDS with the floorplan check, early sign-off, route
check, equivalence proof, scan chain checks and reset simulation
(run 024 section 1 gives its time).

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
