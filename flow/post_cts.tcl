# ---------------------------------------------------------------
# post_cts.tcl : constraints on the built tree, SRAM clocks, repair
# ---------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which
# only exists once the tree is built, so the SDC is read again here.
# The functional constraints get a mode of their own, beside the shift
# mode further down.
set ::clock_tree_built 1
set_mode func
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

# ---------------------------------------------------------------
# Shift mode hold
# ---------------------------------------------------------------
# The tester pulses both clocks together in shift mode, so hold is
# checked between the fabric tree (0.6 ns) and the core tree (2.1 ns):
# the crossings into the synchronizers and receivers missed by up to
# 1.5 ns. Hold is repaired with the shift constraints in scenes of their
# own, while the functional scenes keep their setup.
read_sdc -mode shift [file join [file dirname $::env(SCPPM_SDC)] shift.sdc]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement
puts [format "post_cts: shift mode    hold wns %8.3f (slow) %8.3f (fast)" \
          [worst_slack -min -scene shift_slow] [worst_slack -min -scene shift_fast]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
puts [format "post_cts: shift mode    hold wns %8.3f (slow) %8.3f (fast) after repair" \
          [worst_slack -min -scene shift_slow] [worst_slack -min -scene shift_fast]]
cts_summary "shift repaired"
