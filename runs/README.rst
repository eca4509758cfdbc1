.. -----------------------------------------------------------------
.. README.rst : layout runs of scppm_dec and their figures
.. -----------------------------------------------------------------

===========
Layout runs
===========

1. Runs
=======

Each run that decided something about the layout flow has a record in
this folder, named by its number. The figures of each run are given in
the table below. Slack is at the slow corner for setup and at the
worse corner for hold, in ns, on placement parasitics up to the clock
tree and on extracted wires after routing. Overflow is in tracks over
the adjusted capacity of global routing, and area is that of the cells and
macros in um2, without fill.

.. table:: Runs

   ===== ======================== ================= ======== ========= ======== ============ ====== ===========
   Run   Record                   Stage reached     WNS      TNS       Hold     Overflow     DRC    Area
   ===== ======================== ================= ======== ========= ======== ============ ====== ===========
   001   001-place-repair         placement         +0.011   0.000     -0.523   not routed   none   4,145,549
   002   002-cts-trials           tree, outside     none     none      none     not routed   none   none
   003   003-cts-distance         tree, stopped     -0.133   -3.773    -0.546   not routed   none   4,233,335
   004   004-floorplan-scan-      placement         -0.047   -0.116    -0.540   not routed   none   4,158,553
         bounds
   005   005-sram-clocks          tree, repaired    +0.389   0.000     +0.100   3,045        none   4,241,070
   006   006-route                GDS               +0.050   0.000     +0.015   1            0      4,257,213
   007   007-corner-keepouts      GDS               -0.510   -4.641    +0.100   1            0      4,283,181
   008   008-clean-checkout       GDS               +0.008   0.000     +0.101   not kept     0      4,184,296
   009   009-signoff-slack        GDS               -0.194   -1.281    +0.100   8            0      4,293,731
   010   010-final-layout         GDS               +0.235   0.000     +0.101   7            0      4,302,283
   011   011-corner-wires-eco     ECO, outside      -0.045   -0.131    +0.083   none         none   none
   012   012-eco-layout           GDS               -0.038   -0.075    +0.083   7            0      4,303,108
   013   013-synthesis-margin     routed, stopped   -0.196   -1.041    +0.101   not kept     none   none
   014   014-signoff-layout       GDS               +0.066   0.000     +0.088   7            0      4,302,941
   015   015-slot5-clock-lead     study of 014      +0.067   0.000     +0.088   none         none   none
   016   016-mutant-survivors     bench, mutants    none     none      none     none         none   none
   017   017-release-signoff      GDS, clean        +0.066   0.000     +0.088   7            0      4,302,941
   018   018-eco-msb-first        ECO on 017, GDS   +0.066   0.000     +0.088   none         0      4,302,941
   019   019-release-signoff-both both, GDS, clean  +0.066   0.000     +0.088   7            0      4,302,941
   020   020-mutant-survivors-2.0 bench, mutants    none     none      none     none         none   none
   021   021-mbist-layout         GDS (run D)       +0.052   0.000     +0.070   8            0      4,311,487
   022   022-release-2.0-signoff  GDS, clean        +0.052   0.000     +0.070   8            0      4,311,487
   023   023-rtl-check-names      GDS, not kept     -0.835   -15.584   +0.060   19           0      4,347,966
   024   024-release-2.0-signoff  GDS, clean        +0.052   0.000     +0.070   8            0      4,311,487
   025   025-start-handshake-     GDS               +0.042   0.000     +0.084   22           0      4,318,418
         layout
   026   026-release-run-resized- GDS, sign-off     +0.044   0.000     +0.084   22           30     4,318,418
         slices                   failed
   027   027-mutant-survivors-2.1 bench, mutants    none     none      none     none         none   none
   028   028-release-2.1          GDS, setup open   -0.189   -0.708    +0.043   38           0      4,325,367
   029   029-release-2.2          GDS, clean        +0.207   0.000     +0.073   8            0      4,317,649
   ===== ======================== ================= ======== ========= ======== ============ ====== ===========

Run 002 compared three settings of the tree builder outside the flow,
and its figures are in its record. From run 011 on, routed slack is read
on the corners' wire loads that sign-off uses (capacitance times 1.12
at the slow corner and 0.88 at the fast one), and run 011 tried the ECO
stage on run 010's routed database outside the flow. Runs 011 to 013
read them through the router's extraction, and run 014 through
OpenROAD's, as sign-off does. Run 013 is given on nominal wires, since
it stopped after the router's repair. Run 015 built no layout: it
traced the short clock lead of slot macro 5 in run 014's tree and gives
sign-off's slack of run 014. Run 016 changed only the bench and the
documents: it traced each surviving mutant of the sign-off draw and
gives the mutant score. Run 017 rebuilt run 014's layout exactly from a
clean checkout of commit ca6ca08 with ``make signoff``, which ran the
own checks, the views and the whole sign-off. It is the release run of
release 1.0. Run 018 is release 1.1, a metal-only ECO on run 017's
layout that moved 52 pins and rerouted 38 nets with no global-route
overflow, timed on OpenROAD's extraction at sign-off's corner loads.
Run 019 rebuilt both releases from a clean checkout of commit 27ec5d0
with one ``make signoff`` call, exactly, and ran both whole sign-offs;
its figures are those of runs 017 and 018.
Run 023 traced sign-off's rtl check failure to register names, built
the layout of a renamed netlist (its last flow is given) and kept
release 2.0 on run 022's netlist. Run 024 rebuilt run 022's layout from
a clean checkout and is the release run of release 2.0. Run 026 is the
release run of run 025's layout, and its DRC count is sign-off's. Run
027 changed only the bench. Run 028 gives the released flow of release
2.1 (flow E of its record) and its release run. Run 029 is the layout
of the reset bypass kept as a cell (commit 029e344) and its release run
of release 2.2.
Hold before the tree is shown as the placement left it, since it is
repaired after the tree.

2. Simulation records
=====================

Three records cover simulations outside the layout runs.
``sim-two-engines.rst`` gives the sustained workload of the two-engine
variant, ``sim-scan-reset.rst`` the chain-integrity simulation, the
chain checks and the four-state reset simulation on the routed design,
and ``sim-write-through.rst`` the activity of the LLR banks'
write-through on each bank over the bench runs.
Run 014's layout is checked by ``make flow-chains flow-reset-sim``, and
its record gives the result, as does run 017's for its rebuild.
