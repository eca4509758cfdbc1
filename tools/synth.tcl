# ---------------------------------------------------------------
# synth.tcl : gatesyn synthesis of scppm_dec, slow corner
# ---------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC
# Paths come from tools.mk through the environment.

lassign $argv out_dir file_list sdc_file

# ---------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------
# The standard cells come first, since the first library sets the
# units; the SRAM views follow.
read_liberty $env(SYNTH_CELL_LIB)
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)

# ---------------------------------------------------------------
# Settings
# ---------------------------------------------------------------
set_thread_count $env(SYNTH_THREADS)
set_flatten_separator /
set_keep_hierarchy -all -across

# Registers stay as the RTL names them, so that sign-off's register
# matching and the slice script find every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_slgcp_1}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
set channel [open $file_list]
set sources [split [string trim [read $channel]] "\n"]
close $channel
# Bits of unpacked arrays keep the default names, by element and bit
# (m[3][7]). Named as Yosys with slang names them (-arrays bits), the
# netlist passed sign-off's rtl check, but its layout missed setup by
# 0.835 ns on the inner lane loops (runs/023), so release 2.0 keeps the
# default.
read_rtl -top scppm_dec {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------
# Synthesis and reports
# ---------------------------------------------------------------
# The inner stages guide the equivalence check of the final netlist.
synthesize -stages [file join $out_dir stages]
report_results       > $out_dir/synth_results.txt
report_cell_usage    > $out_dir/synth_cells.txt
report_design_area   > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/scppm_dec.v
