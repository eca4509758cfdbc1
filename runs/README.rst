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
the adjusted capacity of global routing, and area is the cell area in
um2 without fill.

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
   ===== ======================== ================= ======== ========= ======== ============ ====== ===========

Run 002 compared three settings of the tree builder outside the flow,
and its figures are in its record. Hold before the tree is shown as
the placement left it, since it is repaired after the tree.
