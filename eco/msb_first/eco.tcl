# ---------------------------------------------------------------
# eco.tcl : most-significant-first data words on release 1.0
# ---------------------------------------------------------------
# Reads release 1.0's final database, moves the pins that the plan
# lists, and routes the touched nets again. No cell is added, moved or
# resized, so the change stays in the metal and via layers.

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
set work_dir $::env(ECO_WORK)

source $flow_dir/parasitics.tcl
read_corner_libraries
read_db  $::env(ECO_BASE)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow_dir/fastroute.tcl
source $flow_dir/global_route.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------
# Lookups
# ---------------------------------------------------------------
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

proc find_pin {path} {
    set pin  [file tail $path]
    set inst [find_instance [string range $path 0 end-[expr {[string length $pin] + 1}]]]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain {name} {
    return [string map {\\[ [ \\] ]} $name]
}

# The logic driver of a net, looking back through the buffers that
# repair put in after synthesis
proc logic_driver {net stop} {
    while {true} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[plain [pin_name $driver]] eq $stop || ![is_buffer $inst]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A driver's own net and the nets of the buffers behind it
proc copies_of {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend copies $output
                }
            }
        }
    }
    return $copies
}

# The kit's Liberty fanout limit, which sign-off holds on every net
set max_fanout 8

proc fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc distance {iterm net} {
    set driver [driver_of $net]
    set load   [[$iterm getInst] getBBox]
    set source [[$driver getInst] getBBox]
    return [expr {abs([$load xCenter] - [$source xCenter]) + abs([$load yCenter] - [$source yCenter])}]
}

# ---------------------------------------------------------------
# Wires before the change
# ---------------------------------------------------------------
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$wire count]]
}

proc signal_nets {} {
    lmap net [$::block getNets] {
        expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ? [continue] : $net}
    }
}

set wires_before {}
foreach net [signal_nets] {
    dict set wires_before [$net getName] [wire_signature $net]
}
set instances_before [llength [$block getInsts]]

# ---------------------------------------------------------------
# Pin changes
# ---------------------------------------------------------------
global_route -start_incremental

set touched {}
set choices {}
set moved 0
set channel [open $::env(ECO_PLAN)]
set lines [split [read $channel] \n]
close $channel

# Every planned pin leaves its net first, so that the loads it frees
# count before the new ones go on.
set moves {}
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line verb load_path load_pin old_driver new_driver
    if {$verb ne "reconnect"} {
        error "eco: unread plan line '$line'"
    }
    set iterm [find_pin $load_path/$load_pin]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL"} {
        error "eco: $load_path/$load_pin is not connected"
    }

    # The pin must still read the plan's driver
    set found [logic_driver $old_net $old_driver]
    if {$found eq "NULL" || [plain [pin_name $found]] ne $old_driver} {
        error "eco: $load_path/$load_pin reads [expr {$found eq "NULL" ? "no driver" : [pin_name $found]}], not $old_driver"
    }
    $iterm disconnect
    dict set touched [$old_net getName] $old_net
    lappend moves [list $iterm $load_path $load_pin $old_driver $old_net $new_driver]
}

foreach move $moves {
    lassign $move iterm load_path load_pin old_driver old_net new_driver

    # The new signal is taken from its nearest driver or buffered copy
    # that has room for one more load.
    set nets {}
    foreach driver [split $new_driver ,] {
        lappend nets {*}[copies_of [[find_pin $driver] getNet]]
    }
    set best ""
    foreach net $nets {
        if {[fanout $net] >= $max_fanout} continue
        set length [distance $iterm $net]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    if {$best eq ""} {
        error "eco: every copy of $new_driver drives $max_fanout loads, so $load_path/$load_pin needs a buffer"
    }
    $iterm connect $best
    dict set touched [$best getName] $best
    dict set choices [pin_name $iterm] [list $iterm $nets]
    incr moved
    puts [format "eco: %-24s %-3s from %-34s (%s) to %-34s (%s, %.1f um from its driver)" \
              $load_path $load_pin $old_driver [$old_net getName] [pin_name [driver_of $best]] [$best getName] \
              [expr {$best_length / double([$block getDbUnitsPerMicron])}]]
}
if {$moved == 0} {
    error "eco: the plan moves no pin"
}

# A driver of the new signal that lost every load takes the nearest
# moved pin that may read it, so that no cell is left idle.
foreach net [dict values $touched] {
    if {[llength [$net getITerms]] != 1 || [driver_of $net] eq "NULL"} continue
    set best ""
    dict for {name choice} $choices {
        lassign $choice iterm nets
        set current [$iterm getNet]
        if {[lsearch -exact $nets $net] < 0 || [llength [$current getITerms]] < 3} continue
        set length [distance $iterm $net]
        if {$best eq "" || $length < $best_length} {
            set best $iterm
            set best_length $length
        }
    }
    if {$best ne ""} {
        set from [$best getNet]
        $best disconnect
        $best connect $net
        puts [format "eco: %-28s moved on from %s to %s (%s, %.1f um from its driver), which had no load" \
                  [pin_name $best] [$from getName] [pin_name [driver_of $net]] [$net getName] \
                  [expr {$best_length / double([$block getDbUnitsPerMicron])}]]
    }
}

# Drivers left without a load, or over the fanout limit, are counted;
# neither is expected.
set idle 0
foreach net [dict values $touched] {
    if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
        puts "eco: net [$net getName] has [llength [$net getITerms]] pin left"
        incr idle
    }
    if {[fanout $net] > $max_fanout} {
        error "eco: net [$net getName] drives [fanout $net] loads, over the limit of $max_fanout"
    }
}

# ---------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $work_dir/drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $work_dir/drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}

# ---------------------------------------------------------------
# What changed
# ---------------------------------------------------------------
set rerouted {}
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
        lappend rerouted $name
    }
}
# An antenna diode would be a cell of its own, and the change would no
# longer be metal-only.
set instances [llength [$block getInsts]]
if {$instances != $instances_before} {
    error "eco: the database holds $instances instances after the change, $instances_before before"
}
puts "eco: $moved pins moved, [dict size $touched] nets touched, [llength $rerouted] nets rerouted, $idle nets left idle"
puts "eco: $instances instances before and after"
set channel [open $work_dir/rerouted.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
set channel [open $work_dir/touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

write_db $::env(ECO_OUTPUT)
puts "eco: wrote $::env(ECO_OUTPUT)"
