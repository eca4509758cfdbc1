# ---------------------------------------------------------------
# post_cts.tcl : constraints on the built tree, SRAM clocks, repair
# ---------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which
# only exists once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(SCPPM_SDC)
estimate_parasitics -placement

proc cts_summary {label} {
    puts [format "post_cts: %-13s setup wns %8.3f  tns %10.3f  hold wns %8.3f  tns %10.3f  area %.0f um2" $label \
              [sta::worst_slack -max] [sta::total_negative_slack -max] \
              [sta::worst_slack -min] [sta::total_negative_slack -min] [expr {[rsz::design_area] * 1e12}]]
}

cts_summary "after the tree"
source [file join [file dirname [info script]] sram_clock.tcl]
cts_summary "SRAM clocks"

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
# Setup at the slow corner and hold at both; the hold margin covers
# the SRAM inputs, whose hold times are long at the fast corner.
repair_timing_helper
set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 913 "Placement violations after the tree [check_placement -verbose]."

estimate_parasitics -placement
cts_summary "repaired"
sram_paths "after repair"
