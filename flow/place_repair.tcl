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
# Output port buffers
# ---------------------------------------------------------------
# The scan outputs are tied low until the chains are stitched after
# global placement, so the flow's port buffering passed them by. Each
# output that a register or gate drives directly gets a buffer of its
# own at the port.
set port_buffer sg13g2_buf_4
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        }
    }
    if {$driver eq "" || [string match sg13g2_buf_* $driver] || [string match sg13g2_tie* $driver]} continue
    set name   [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "${name}_buffer"]
    set output [odb::dbNet_create $block "${name}_port"]
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set box [$bterm getBBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    incr added
}
puts "place_repair: $added output ports buffered"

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
