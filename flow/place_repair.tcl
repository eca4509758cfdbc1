# ---------------------------------------------------------------
# place_repair.tcl : slow-corner repair at the end of placement
# ---------------------------------------------------------------
# The flow's own repair after global placement only mends slew, load
# and fanout. Setup is repaired here as well, on placement parasitics,
# so that the placed database shows what the netlist can reach.

proc place_summary {label} {
    puts [format "place_repair: %-6s wns %8.3f  tns %10.3f  hold %8.3f  area %.0f um2" $label \
              [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
              [expr {[rsz::design_area] * 1e12}]]
}

proc place_worst_paths {label count} {
    puts "place_repair: worst setup paths $label: slack start end"
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        puts [format "  %8.3f  %-60s %s" [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# ---------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------
# The scan outputs are tied low until the chains are stitched after
# global placement, so the flow's port buffering passed them by, and
# repairs took the buffer off one scan input whose chain head stands
# near its pin. Each port other than a clock gets a buffer of its own
# at its pin where a gate meets it directly, and the repairs from here
# on keep port buffers.
set port_buffer sg13g2_buf_4
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc port_direct {net direction} {
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$direction eq "OUTPUT" && [$iterm isOutputSignal] && ![string match sg13g2_buf_* $master]
            && ![string match sg13g2_tie* $master]} {
            return 1
        }
        if {$direction eq "INPUT" && [$iterm isInputSignal] && ![string match sg13g2_buf_* $master]} {
            return 1
        }
    }
    return 0
}

set added 0
foreach bterm [$block getBTerms] {
    set direction [$bterm getIoType]
    set net [$bterm getNet]
    if {$net eq "NULL" || $direction ni {INPUT OUTPUT} || [$bterm getName] in $clock_ports} continue
    if {![port_direct $net $direction]} continue
    set name   [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "${name}_buffer"]
    set port   [odb::dbNet_create $block "${name}_port"]
    if {$direction eq "OUTPUT"} {
        $bterm disconnect
        $bterm connect $port
    } else {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $port
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port
    set box [$bterm getBBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    incr added
}
puts "place_repair: $added ports buffered"
set_opt_config -keep_port_buffers 1

estimate_parasitics -placement
place_summary before
place_worst_paths before 10

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
# Hold waits for the tree.
repair_design_helper
repair_timing_helper -setup

set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
utl::info FLW 912 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -placement
place_summary after
place_worst_paths after 20
