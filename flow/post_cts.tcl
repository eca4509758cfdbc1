# ---------------------------------------------------------------
# post_cts.tcl : constraints on the built tree, then repair
# ---------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which
# only exists once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(SCPPM_SDC)
repair_timing_helper
detailed_placement
