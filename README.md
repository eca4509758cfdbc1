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
[doc/interface.rst](doc/interface.rst).

![scppm_dec routed, metal layers](doc/layout_routed.png)

The picture shows the routed GDS (Metal1 to TopMetal1) of the flow run
of commit f8c63f6, drawn by `make picture-routed`; the placed view is
[doc/layout_placed.png](doc/layout_placed.png).

The block is **not signed off**. It has been routed with no router
violation and positive slack in the flow, but the sign-off command has
not yet given SIGNOFF PASS; the open items are listed below and in
[signoff/pending](signoff/pending).

## Targets and results

The table gives each target against the measured result and the run
that measured it. Figures marked "flow" come from the layout flow's own
timing with its extraction rules, not from the sign-off command.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 7.692 ns, setup uncertainty 0.23 ns, 5% derate | WNS +0.008 ns, TNS 0 (flow) | runs/008-clean-checkout.rst |
| Hold, fast corner | >= 0 with 0.05 ns uncertainty | WNS +0.101 ns (flow) | runs/008-clean-checkout.rst |
| Placed WNS after placement repair | within 5% of the period (-0.385 ns) | +0.017 ns | runs/008-clean-checkout.rst |
| Iteration | <= 2,600 cycles | 2,482 cycles | bench `test=workload` |
| Latency, last beat to last word | <= 27,000 cycles | 24,970 cycles | bench `test=workload` |
| Codeword interval at 10 iterations | <= 32,760 cycles | 32,760 cycles (link rate) | bench `test=workload` |
| Cells | planned 105,000, ceiling 210,000 | 132,027 synthesized, 24,141 registers | runs/008-clean-checkout.rst |
| Die area | <= 7 mm2 | 6.203 mm2 (2,576.16 x 2,407.86 um) | scripts/check_floorplan.py |
| Aspect ratio | <= 1.3 | 1.07 | scripts/check_floorplan.py |
| Utilization at the floorplan | 66% | 66.0% (68.3% placed) | scripts/check_floorplan.py |
| Slice registers within one row of their site | all | 1,680 of 1,680, largest move 0 um | scripts/check_floorplan.py |
| Scan chains | 16, lengths within one | 16 of 1,508 or 1,509, one lockup latch | flow/scan_stitch.tcl |
| Router violations | 0 | 0, no unrouted net | scripts/check_route.py |
| Equivalence of the final netlist with the RTL | proved | proved | tools/ equivalence target |
| RTL coverage | 90% of lines and branches | 99.9% of lines, 99.1% of branches | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 60% of 30 (open), control passes | sign-off mutant check |
| Static IR drop | <= 3% a rail | not yet measured | open |
| DRC and LVS (IHP decks) | clean | not yet run | open |

The figures in the first rows come from the layout flow's own timing
with its extraction rules, not from the sign-off command. All rows but
the two-engine note below come from the integration run of commit
f8c63f6 on a clean checkout (runs/008-clean-checkout.rst), which took
30 minutes on this machine.

Two engines (the half-rate variant, simulated outside sign-off) give
an iteration of 4,844 cycles, a latency of 48,591 cycles and a codeword
interval of 65,520 cycles.

## What is closed and what is open

Closed: the specification, interface description and review table; the
bit-exact reference model and its cases; the full RTL at four engines;
the ten-run bench, which passes in the sign-off command's bench check;
the floorplan, power grid, slice placement, scan insertion and stitching,
clock tree with the SRAM clocks 1 ns early, routing and GDS in the flow.

Open: the mutant score (60% against 85%); sign-off's own slack check on
the routed design, which reads -0.193 ns of setup at the slow corner on
16 endpoints of an inner lane loop and -1.49 ns of hold in shift mode on
the crossing synchronizers' first stages, and one scan input without a
port buffer; the whole sign-off run in every mode with its IR drop, DRC
and LVS, which has not been run. Each measured miss is listed in
[signoff/pending](signoff/pending). RTL freeze has not been declared.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks,
the reference model's port-calendar check, and the flow at full size
from synthesis through detailed routing and GDS, with the floorplan,
chain and routing checks, the early sign-off on the placed design and
the equivalence of the final netlist with the RTL. `make signoff`
rebuilds the block from a clean checkout and runs the whole sign-off.

The project needs the installed `signoff` command (the project's
sign-off, version 1.6d), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3 with NumPy, and the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst).

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| model/ | reference model and case generator |
| tests/ | generated cases, unit benches, scan and reset benches |
| constraints/ | one SDC a mode |
| flow/ | floorplan, grid, slice, scan, clock, routing and report scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, review table |
| runs/ | run table and records |
| tools/ | tool-specific scripts and notes |
