# ---------------------------------------------------------------
# timing.tcl : decoded-stream paths in every mode
# ---------------------------------------------------------------
# Times a routed database in one mode on OpenROAD's extraction with
# sign-off's capacitance scale for each corner, and reports the
# worst setup and hold paths into the output registers and out of the
# decoded-stream ports. TIMING_PINS lists the moved pins, whose paths
# are reported too.

source [file join [file dirname [file normalize [info script]]] .. .. flow parasitics.tcl]
read_corner_libraries
read_db $::env(TIMING_ODB)
read_corner_parasitics $::env(TIMING_SPEF)

set endpoints [concat [get_pins -hierarchical u_output/out_data*/D] [get_pins -hierarchical u_output/skid_data*/D]]
set outputs   [get_ports {dec_data* dec_last dec_valid}]
set moved {}
if {[info exists ::env(TIMING_PINS)] && [file exists $::env(TIMING_PINS)]} {
    set channel [open $::env(TIMING_PINS)]
    foreach line [split [read $channel] \n] {
        if {[llength $line] >= 3 && [lindex $line 0] eq "reconnect"} {
            lappend moved [get_pins [string map {[ \\[ ] \\]} [lindex $line 1]]/[lindex $line 2]]
        }
    }
    close $channel
}

proc worst {args} {
    with_output_to_variable text { report_checks {*}$args -group_path_count 1 -format end }
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
            return $slack
        }
    }
    error "timing: no path for report_checks $args"
}

# The port budgets follow the built clock tree.
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set row [list $mode \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] \
    [worst -path_delay max -scene slow -to $endpoints] [worst -path_delay min -scene fast -to $endpoints] \
    [worst -path_delay max -scene slow -to $outputs] [worst -path_delay min -scene fast -to $outputs]]
if {[llength $moved]} {
    lappend row [worst -path_delay max -scene slow -through $moved] [worst -path_delay min -scene fast -through $moved]
} else {
    lappend row - -
}
puts [format "timing: %-8s all setup %7.3f hold %7.3f  registers setup %7.3f hold %7.3f  ports setup %7.3f hold %7.3f  moved pins setup %7s hold %7s" {*}$row]
report_checks -path_delay max -scene slow -to $endpoints -group_path_count 1 -digits 3
report_checks -path_delay min -scene fast -to $endpoints -group_path_count 1 -digits 3
