# ---------------------------------------------------------------
# route_report.tcl : routed timing, wiring and supply connections
# ---------------------------------------------------------------
# Writes ROUTE_REPORT, one 'name value' line each, for the route check.

source [file join [file dirname [file normalize [info script]]] parasitics.tcl]
read_corner_libraries
read_db  $::env(FINAL_ODB)
read_sdc $::env(FINAL_SDC)
set_propagated_clock [all_clocks]
read_corner_parasitics $::env(FINAL_SPEF)

set block [ord::get_db_block]
set figures {}

# ---------------------------------------------------------------
# Slack by corner
# ---------------------------------------------------------------
foreach scene {slow fast} {
    dict set figures setup_wns_$scene [format %.3f [worst_slack -max -scene $scene]]
    dict set figures setup_tns_$scene [format %.3f [total_negative_slack -max -scene $scene]]
    dict set figures hold_wns_$scene  [format %.3f [worst_slack -min -scene $scene]]
    dict set figures hold_tns_$scene  [format %.3f [total_negative_slack -min -scene $scene]]
}

# Inputs that the RTL reads in part (AHB write data, address and size
# bits) drive no net, and the timer lists them as endpoints too. They
# are counted apart; the early sign-off passed them.
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set unconstrained {}
set unread_inputs 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
        && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
        incr unread_inputs
        continue
    }
    lappend unconstrained $name
}
dict set figures unconstrained_endpoints [llength $unconstrained]
dict set figures unread_inputs $unread_inputs

# ---------------------------------------------------------------
# Wiring and supplies
# ---------------------------------------------------------------
# A signal net with two or more pins and no wire is unrouted.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
dict set figures unrouted_nets [llength $unrouted]
dict set figures wiring_faults [check_wiring]

set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
dict set figures unconnected_supply_pins [llength $open_supplies]

# The final netlist may not give a cell and a wire one name, which
# Verilog readers refuse.
set net_names {}
foreach net [$block getNets] {
    dict set net_names [$net getName] 1
}
set clashes [lmap inst [$block getInsts] { expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]} }]
dict set figures name_clashes [llength $clashes]
dict set figures instances [llength [$block getInsts]]
dict set figures cell_area_um2 [format %.0f [expr {[rsz::design_area] * 1e12}]]

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
set channel [open $::env(ROUTE_REPORT) w]
dict for {name value} $figures {
    puts $channel "$name $value"
    puts "route_report: $name $value"
}
close $channel
foreach name [lrange $unconstrained 0 9] {
    puts "route_report: unconstrained $name"
}
foreach name [lrange $unrouted 0 9] {
    puts "route_report: unrouted $name"
}
foreach name [lrange $clashes 0 9] {
    puts "route_report: cell and wire both named $name"
}
foreach name [lrange $open_supplies 0 9] {
    puts "route_report: supply pin not on its net $name"
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
