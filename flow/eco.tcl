# ---------------------------------------------------------------
# eco.tcl : timing repair of the routed design on extracted wires
# ---------------------------------------------------------------
# The router's repair times nominal wires, which read the lane paths of
# run 010 0.39 ns better than sign-off's corners do. Each round here
# times the routed design on the corners' extracted wires, buffers slow
# stages of late paths, repairs hold where it misses, and routes the
# touched nets again. Cells that the round leaves alone keep their
# places.

set flow_dir [file dirname [file normalize [info script]]]
set eco_dir  $::env(ECO_DIR)

# Stage settings, one 'NAME = value' line each
set settings {}
set channel [open $::env(ECO_SETTINGS)]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+) = (.*)$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS} {
    if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
        error "eco: no $name in $::env(ECO_SETTINGS)"
    }
    set ::env($name) [dict get $settings $name]
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set rounds       $::env(ECO_ROUNDS)

source $flow_dir/parasitics.tcl
read_corner_libraries
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SCPPM_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow_dir/fastroute.tcl
source $flow_dir/global_route.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------
proc routed_timing {label} {
    corner_parasitics $::eco_dir/$label.spef
    set figures [list \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene slow] [worst_slack -min -scene fast] [llength [limit_nets]]]
    puts [format "eco: %-10s setup wns %8.3f tns %9.3f  hold wns %8.3f (slow) %8.3f (fast)  nets over limits %d" \
              $label {*}$figures]
    foreach spef [glob -nocomplain $::eco_dir/$label*.spef] {
        file delete $spef
    }
    return $figures
}

# ---------------------------------------------------------------
# Nets whose pins change
# ---------------------------------------------------------------
proc signal_nets {} {
    lmap net [$::block getNets] {
        expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ? [continue] : $net}
    }
}

proc net_shapes {} {
    set shapes {}
    foreach net [signal_nets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# ---------------------------------------------------------------
# Buffer at a driver
# ---------------------------------------------------------------
# Cells and nets of every round are numbered in one series, so that no
# name comes twice.
set eco_cells 0

proc buffer_at_driver {driver net cell name net_name} {
    set location [$driver getLocation]
    set x [expr {[lindex $location 0] / double([$::block getDbUnitsPerMicron])}]
    set y [expr {[lindex $location 1] / double([$::block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $cell -net $net -buffer_name $name -net_name $net_name -location [list $x $y]
}

# ---------------------------------------------------------------
# Slow stages of late paths
# ---------------------------------------------------------------
# The timer's repair weighs its moves on estimated wires and took each
# one back here. The late paths of run 010 lost most of their time in
# single-drive gates (xnor2_1, nand3_1) on long nets. Each such driver
# is first given the next stronger cell of its kind, and where that
# gains too little a buffer goes in at it, and the long net keeps its
# extracted load. Register outputs are only resized: a buffer behind a
# lane register of run 012 cost its own loop 0.17 ns once routed.
set slow_stage_delay 0.45
set slow_stage_load  0.030
set late_path_count  400
set least_gain       0.010

# Cells that the platform bars from the flow
set barred_cells {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1}

proc stronger_masters {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> stem size]} {
        return {}
    }
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet ${stem}_*] {
        set name [get_name $lib_cell]
        if {[regexp {^(.*)_([0-9]+)$} $name -> other_stem other] && $other_stem eq $stem && $other > $size
            && $name ni $::barred_cells} {
            dict set sizes $other $name
        }
    }
    lmap other [lsort -integer [dict keys $sizes]] { dict get $sizes $other }
}

# Registers fixed at their slice or collar sites keep their cells, since
# a wider one would overlap the fixed neighbours in their columns.
proc resize_driver {db_inst inst pin} {
    if {[$db_inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
        return {}
    }
    set before [get_property [get_pins $inst/$pin] slack_max]
    set original [[$db_inst getMaster] getName]
    foreach name [lrange [stronger_masters $original] 0 1] {
        begin_trial
        $db_inst swapMaster [[ord::get_db] findMaster $name]
        set after [get_property [get_pins $inst/$pin] slack_max]
        if {$after >= $before + $::least_gain} {
            end_trial -keep
            return [list $name [expr {$after - $before}]]
        }
        end_trial -undo
    }
    return {}
}

proc repair_slow_stages {} {
    with_output_to_variable text {
        report_checks -path_delay max -scene slow -group_path_count $::late_path_count -endpoint_path_count 1 \
            -slack_max $::setup_margin -fields {cap slew} -digits 3
    }
    set handled {}
    set kept 0
    foreach line [split $text \n] {
        if {![regexp {^\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)} \
                  $line -> load slew delay inst pin master]} continue
        if {$delay < $::slow_stage_delay || $load < $::slow_stage_load} continue
        if {[string match *clk* $master] || [string match sg13g2_dlygate* $master]} continue
        set db_inst [$::block findInst $inst]
        if {$db_inst eq "NULL"} continue
        set net [[$db_inst findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $handled [$net getName]]} continue
        set net_name [$net getName]
        dict set handled $net_name $master

        set resized [resize_driver $db_inst $inst $pin]
        if {[llength $resized]} {
            incr kept
            puts [format "eco: resized %s (%s to %s), load %.3f pF, stage %.3f ns, gain %.3f ns" \
                      $inst $master [lindex $resized 0] $load $delay [lindex $resized 1]]
            continue
        }
        if {$pin in {Q Q_N}} continue

        # A buffer that does not gain at its driver is taken back.
        set cell [expr {$load > 0.1 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        set number [incr ::eco_cells]
        set before [get_property [get_pins $inst/$pin] slack_max]
        begin_trial
        buffer_at_driver $db_inst $net_name $cell eco_buffer_$number eco_buffer_net_$number
        set after [get_property [get_pins $inst/$pin] slack_max]
        if {$after < $before + $::least_gain} {
            end_trial -undo
            continue
        }
        end_trial -keep
        incr kept
        puts [format "eco: buffer at %s/%s (%s), load %.3f pF, stage %.3f ns, gain %.3f ns" \
                  $inst $pin $master $load $delay [expr {$after - $before}]]
    }
    return $kept
}

# ---------------------------------------------------------------
# Drivers over their limits
# ---------------------------------------------------------------
# The repairs before this stage read nominal wires, so a net can pass
# the capacitance or slew limit there and break it on the slow
# corner's wires. Its driver gets a buffer of its own.
proc limit_nets {} {
    with_output_to_variable text {
        report_check_types -max_capacitance -max_slew -violators
    }
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst pin]} continue
        set db_inst [$::block findInst $inst]
        if {$db_inst eq "NULL"} continue
        set net [[$db_inst findITerm $pin] getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc buffer_limit_nets {} {
    set count 0
    foreach net [limit_nets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        set number [incr ::eco_cells]
        buffer_at_driver $driver [$net getName] sg13g2_buf_8 eco_limit_$number eco_limit_net_$number
        incr count
    }
    return $count
}

# ---------------------------------------------------------------
# One round of repair
# ---------------------------------------------------------------
proc repair_round {label setup hold} {
    remove_fillers
    set before [net_shapes]
    set masters {}
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Nets over their limits are mended in a round of their own, so that
    # a round of late-path buffers that loses cannot take them back.
    global_route -start_incremental
    set limits  [buffer_limit_nets]
    set buffers 0
    if {$limits == 0 && $setup < $::setup_margin} {
        set buffers [repair_slow_stages]
        # A stronger cell loads its input net more, so a net that the
        # resizing took over its limits gets its buffer in this round.
        set limits [buffer_limit_nets]
    }
    if {$hold < $::hold_margin} {
        repair_timing -hold -hold_margin $::hold_margin -hold_missed_only
    }

    # Only new and resized cells move in legalisation.
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched 0
    set after [net_shapes]
    foreach net [signal_nets] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "eco: $label put in $limits buffers at limits and mended $buffers slow stages, [expr {[llength [$::block getInsts]] - [dict size $masters]}] cells in all, rerouting $touched nets"

    # The round's markers go to a report of its own, which becomes the
    # design's report only if the round is kept.
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::eco_dir/$label.drc.rpt -droute_end_iter 64 -verbose 1
    if {[check_antennas]} {
        repair_antennas
        detailed_route -output_drc $::eco_dir/$label.drc.rpt -droute_end_iter 64 -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
}

# ---------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------
# A round that gains neither setup slack nor nets within their limits,
# or loses either, or breaks hold, is taken back with its wiring, and
# the repair ends there. A round that cuts the total negative slack by
# more than 0.3 ns may lose up to 0.05 ns of worst slack,
# since its reroute can slow another path of the ones it mended, which
# the next round then takes up (run 028: -0.286 to -0.315 ns worst,
# -4.66 to -2.53 ns total). Rerouting can take a net near its limits over
# them, so a round that ends with more such nets than it began with
# first buffers them in a pass of its own and is judged after it.
proc worst_path {label} {
    with_output_to_variable text {
        report_checks -path_delay max -scene slow -group_path_count 1 -fields {cap slew} -digits 3
    }
    set worst {}
    set least 1e9
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
        if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack] && $slack < $least} {
            set least $slack
            set worst "$start to $end, slack $slack"
        }
    }
    puts "eco: $label worst path $worst"
}

set total_gain 0.3
set setup_loss 0.05
set figures [routed_timing routed]
worst_path routed
for {set round 1} {$round <= $rounds} {incr round} {
    lassign $figures setup total hold_slow hold_fast limits
    set hold [expr {min($hold_slow, $hold_fast)}]
    if {$setup >= $setup_margin && $hold >= $hold_margin && $limits == 0} break
    begin_trial
    set label round$round
    repair_round $label $setup $hold
    set next [routed_timing $label]
    worst_path $label
    if {[lindex $next 4] > $limits} {
        set label round${round}_limits
        repair_round $label $setup_margin $hold_margin
        set next [routed_timing $label]
        worst_path $label
    }
    lassign $next next_setup next_total next_hold_slow next_hold_fast next_limits
    set next_hold [expr {min($next_hold_slow, $next_hold_fast)}]
    set spread [expr {$next_total > $total + $total_gain}]
    set gained [expr {$next_setup > min($setup, $setup_margin) + 0.001 || $next_limits < $limits || $spread}]
    set lost   [expr {$next_setup < min($setup, $setup_margin) - ($spread ? $setup_loss : 0.001)
                      || $next_hold < min($hold, $hold_margin) || $next_limits > $limits}]
    if {$lost || !$gained} {
        end_trial -undo
        foreach report [glob $eco_dir/round$round*.drc.rpt] {
            file rename -force $report [file rootname $report].undone
        }
        puts "eco: round$round taken back"
        break
    }
    end_trial -keep
    file copy -force $eco_dir/$label.drc.rpt $eco_dir/drc.rpt
    set figures $next
}
lassign $figures setup - hold_slow hold_fast limits
puts [format "eco: kept       setup wns %8.3f  hold wns %8.3f (slow) %8.3f (fast)  nets over limits %d" \
          $setup $hold_slow $hold_fast $limits]

write_db $::env(ECO_OUTPUT)
puts "eco: wrote $::env(ECO_OUTPUT)"
