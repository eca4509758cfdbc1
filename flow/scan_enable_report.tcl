# ---------------------------------------------------------------
# scan_enable_report.tcl : scan_en paths in shift mode
# ---------------------------------------------------------------
# Times every path from scan_en to the scan flops and clock gates of
# the routed design against the shift mode's 10 ns input budget, at
# both corners. Exits 1 when a scan enable pin is left untimed or a
# path misses, and 2 when the design has no such pin.

source [file join [file dirname [file normalize [info script]]] parasitics.tcl]
read_corner_libraries
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
read_corner_parasitics $::env(FINAL_SPEF)

set block [ord::get_db_block]

# ---------------------------------------------------------------
# Scan enable pins
# ---------------------------------------------------------------
# The scan flops and the clock gates take the enable on SCE. The
# database escapes brackets in names, which the timer does not.
set enable_pins {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set enable_pins "[string map {\\ {}} [$inst getName]]/SCE" 1
}
set pin_count [dict size $enable_pins]
if {$pin_count == 0} {
    puts "scan_enable: no SCE pin in the design"
    exit 2
}

# ---------------------------------------------------------------
# Paths by corner and check
# ---------------------------------------------------------------
set figures [dict create sce_pins $pin_count]
set misses 0
foreach {check delay} {setup max hold min} {
    foreach scene {slow fast} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -scene $scene \
                       -group_path_count [expr {2 * $pin_count}] -endpoint_path_count 1]
        set timed {}
        set worst 1e9
        set latest 0.0
        foreach path $paths {
            set pin [get_full_name [get_property $path endpoint]]
            if {![dict exists $enable_pins $pin]} continue
            dict set timed $pin 1
            set worst  [expr {min($worst, [get_property $path slack])}]
            set latest [expr {max($latest, [get_property $path arrival])}]
        }
        set untimed [expr {$pin_count - [dict size $timed]}]
        dict set figures ${check}_timed_$scene [dict size $timed]
        dict set figures ${check}_wns_$scene [format %.3f [expr {[dict size $timed] ? $worst : 0.0}]]
        dict set figures ${check}_latest_arrival_$scene [format %.3f $latest]
        if {$untimed > 0} {
            puts "scan_enable: MISS $untimed of $pin_count SCE pins have no $check path from scan_en at the $scene corner"
            incr misses
        }
        if {[dict size $timed] && $worst < 0.0} {
            puts [format "scan_enable: MISS %s slack %.3f ns at the %s corner" $check $worst $scene]
            incr misses
        }
    }
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
set channel [open $::env(SCAN_ENABLE_REPORT) w]
dict for {name value} $figures {
    puts $channel "$name $value"
    puts "scan_enable: $name $value"
}
close $channel

foreach scene {slow fast} {
    report_checks -from [get_ports scan_en] -path_delay max -scene $scene -fields {slew cap fanout} -digits 3
    report_checks -from [get_ports scan_en] -path_delay min -scene $scene -fields {slew cap fanout} -digits 3
}

if {$misses} {
    puts "scan_enable: FAIL"
    exit 1
}
puts "scan_enable: PASS"
