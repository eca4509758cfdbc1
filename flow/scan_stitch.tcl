# ---------------------------------------------------------------
# scan_stitch.tcl : scan chains by placement, scan_en buffer tree
# ---------------------------------------------------------------

# Run as POST_GLOBAL_PLACE_TCL, with SCAN_CHAINS naming the chain
# order file. The skip-IO hook is too early here, because every pin is
# placed at the floorplan and the flow then skips that step.

# ---------------------------------------------------------------
# Settings
# ---------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set domain_order        {ahb_hclk core_clk}
set fanout_limit        8
set lockup_master       sg13g2_dllrq_1
set tie_master          sg13g2_tiehi
set leaf_buffer         sg13g2_buf_4
set trunk_buffer        sg13g2_buf_8
set inverter_master     sg13g2_inv_4
# The first register of every sync_cell, whatever the instance is called
set sync_first_patterns {*/first_stage*}

if {[info exists ::env(SCAN_CHAINS)]} {
    set chain_file $::env(SCAN_CHAINS)
} else {
    set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
}

# ---------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------
proc scan_fail {message} {
    error "scan_stitch: $message"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver {net} {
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

# Input ports may have a port buffer in front of their loads
proc port_load_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[is_buffer $inst]} {
            return [[output_iterm $inst] getNet]
        }
    }
    return $net
}

# Clock port behind a CLK pin, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            # An inverter or any other cell here would need its own order rule.
            scan_fail "clock of [[$iterm getInst] getName] passes through $master [$inst getName]"
        }
    }
    return ""
}

proc inst_x {inst} {
    return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
    return [lindex [$inst getLocation] 1]
}

proc distance {a b} {
    return [expr {abs([inst_x $a] - [inst_x $b]) + abs([inst_y $a] - [inst_y $b])}]
}

proc hilbert_index {side x y} {
    set index 0
    for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Hook scripts run inside a proc, so what the procs share is global.
# The curve runs on a 1024 x 1024 grid over the core.
set core              [$block getCoreArea]
set ::scan_grid_side  1024
set ::scan_core_x     [$core xMin]
set ::scan_core_y     [$core yMin]
set ::scan_core_scale [expr {double(max([$core dx], [$core dy])) / ($::scan_grid_side - 1)}]

proc curve_key {x y} {
    set side $::scan_grid_side
    set gx [expr {min($side - 1, max(0, int(($x - $::scan_core_x) / $::scan_core_scale)))}]
    set gy [expr {min($side - 1, max(0, int(($y - $::scan_core_y) / $::scan_core_scale)))}]
    return [hilbert_index $side $gx $gy]
}

proc curve_order {insts} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [curve_key [inst_x $inst] [inst_y $inst]] $inst]
    }
    return [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
}

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------
# Scan flops and their clock domains
# ---------------------------------------------------------------
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    lappend flops $inst
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {![llength $flops]} {
    scan_fail "no scan flop found; scan_swap.tcl has not run"
}
# Stitching by location needs a placement, which the skip-io step
# leaves out when the pins are already placed.
if {$unplaced} {
    scan_fail "$unplaced of [llength $flops] scan flops are not placed; run this as POST_GLOBAL_PLACE_TCL"
}

foreach domain $domain_order {
    set members($domain) {}
}
set ::scan_first_stages {}
array unset ::scan_clock_of
foreach inst $flops {
    set domain [clock_root [$inst findITerm CLK]]
    if {![info exists members($domain)]} {
        scan_fail "[$inst getName] is clocked from '$domain', outside '$domain_order'"
    }
    lappend members($domain) $inst
    set ::scan_clock_of($inst) $domain
    set name [$inst getName]
    foreach pattern $sync_first_patterns {
        if {[string match $pattern $name]} {
            dict set ::scan_first_stages $inst 1
            break
        }
    }
}
if {![dict size $::scan_first_stages]} {
    scan_fail "no synchronizer first stage matches '$sync_first_patterns'"
}

# ---------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {!$chain_count} {
    scan_fail "the design has no scan_in ports"
}
for {set c 0} {$c < $chain_count} {incr c} {
    set scan_in($c)  [$block findBTerm "scan_in\[$c\]"]
    set scan_out($c) [$block findBTerm "scan_out\[$c\]"]
    if {$scan_out($c) eq "NULL"} {
        scan_fail "scan_out\[$c\] is missing"
    }
}

# ---------------------------------------------------------------
# Order and cut
# ---------------------------------------------------------------
# The fabric flops and then the core flops follow a Hilbert curve over
# the core, and the sequence is cut into chains whose lengths differ by
# one at most, since the longest chain sets the shift time ("Scan
# design", section on scan insertion). Only the chain that takes the
# domain boundary then needs a lockup latch. Each domain runs in the
# direction that puts the end of the fabric run next to the start of
# the core run.
set first_run  [curve_order $members([lindex $domain_order 0])]
set second_run [curve_order $members([lindex $domain_order 1])]
if {[llength $first_run] && [llength $second_run]} {
    set best {}
    foreach first [list $first_run [lreverse $first_run]] {
        foreach second [list $second_run [lreverse $second_run]] {
            set gap [distance [lindex $first end] [lindex $second 0]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $first $second]
            }
        }
    }
    lassign $best gap first_run second_run
}
set sequence [concat $first_run $second_run]

set flop_count [llength $sequence]
set base       [expr {$flop_count / $chain_count}]
set extra      [expr {$flop_count % $chain_count}]
set segments   {}
set start      0
for {set s 0} {$s < $chain_count} {incr s} {
    set length [expr {$base + ($s < $extra)}]
    lappend segments [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
}

# Segments go to the chains bottom to top, like the scan_in pins
set by_height {}
foreach segment $segments {
    set sum 0
    foreach inst $segment {
        incr sum [inst_y $inst]
    }
    lappend by_height [list [expr {double($sum) / [llength $segment]}] $segment]
}
set segments [lmap pair [lsort -real -index 0 $by_height] { lindex $pair 1 }]

proc pin_inst_distance {bterm inst} {
    set box [$bterm getBBox]
    return [expr {abs([$box xCenter] - [inst_x $inst]) + abs([$box yCenter] - [inst_y $inst])}]
}

# Move the nearest earlier register that is no synchronizer first stage
# to position index. Returns the new order.
proc clear_first_stage {chain index} {
    set inst [lindex $chain $index]
    if {![dict exists $::scan_first_stages $inst]} {
        return $chain
    }
    for {set k [expr {$index - 1}]} {$k >= 0} {incr k -1} {
        set other [lindex $chain $k]
        if {![dict exists $::scan_first_stages $other] && $::scan_clock_of($other) eq $::scan_clock_of($inst)} {
            set chain [lreplace $chain $k $k]
            return [linsert $chain $index $other]
        }
    }
    scan_fail "no register to end chain segment at [$inst getName]"
}

for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $segments $c]
    set domains [lsort -unique [lmap inst $chain { set ::scan_clock_of($inst) }]]
    # A pure segment starts at the end nearer its scan_in pin. The mixed
    # one keeps the fabric part first.
    if {[llength $domains] == 1} {
        set forward [expr {[pin_inst_distance $scan_in($c) [lindex $chain 0]] + [pin_inst_distance $scan_out($c) [lindex $chain end]]}]
        set reverse [expr {[pin_inst_distance $scan_in($c) [lindex $chain end]] + [pin_inst_distance $scan_out($c) [lindex $chain 0]]}]
        if {$reverse < $forward} {
            set chain [lreverse $chain]
        }
    } else {
        for {set k 1} {$k < [llength $chain]} {incr k} {
            if {$::scan_clock_of([lindex $chain $k]) ne $::scan_clock_of([lindex $chain [expr {$k - 1}]])} break
        }
        set chain [clear_first_stage $chain [expr {$k - 1}]]
    }
    set chain [clear_first_stage $chain [expr {[llength $chain] - 1}]]
    set chains($c) $chain
}

# ---------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------
set lockups {}
set hop_length 0
for {set c 0} {$c < $chain_count} {incr c} {
    set previous_net [port_load_net $scan_in($c)]
    if {$previous_net eq "NULL"} {
        scan_fail "scan_in\[$c\] has no net"
    }
    set previous ""
    set position 0
    foreach inst $chains($c) {
        if {$previous ne "" && $::scan_clock_of($previous) ne $::scan_clock_of($inst)} {
            # Transparent while the launching clock is low, so the capturing
            # domain takes the bit half a period late and skew between the
            # two trees cannot race it through.
            set name     "scan_lockup_$c"
            set latch    [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
            set tie      [odb::dbInst_create $block [$db findMaster $tie_master] "${name}_tie"]
            set latch_q  [odb::dbNet_create $block "${name}_q"]
            set tie_net  [odb::dbNet_create $block "${name}_high"]
            [$latch findITerm D]       connect $previous_net
            [$latch findITerm GATE_N]  connect [[$previous findITerm CLK] getNet]
            [$tie findITerm L_HI]      connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm Q]       connect $latch_q
            set mid_x [expr {([inst_x $previous] + [inst_x $inst]) / 2}]
            set mid_y [expr {([inst_y $previous] + [inst_y $inst]) / 2}]
            place_at $latch $mid_x $mid_y
            place_at $tie   $mid_x $mid_y
            lappend lockups [list $c $position $name $::scan_clock_of($previous)]
            set previous_net $latch_q
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        if {$previous ne ""} {
            incr hop_length [distance $previous $inst]
        }
        set previous_net [[$inst findITerm Q] getNet]
        set previous $inst
        incr position
    }

    # The chain tail replaces the tie cell that held scan_out low
    set out_net [$scan_out($c) getNet]
    set driver  [net_driver $out_net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set input   [[$driver getInst] findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $previous_net
    } else {
        set old_net $out_net
        $scan_out($c) disconnect
        $scan_out($c) connect $previous_net
    }
    if {$old_net ne "NULL"} {
        set tie [net_driver $old_net]
        if {$tie ne "NULL" && [[[$tie getInst] getMaster] getName] eq "sg13g2_tielo" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
            odb::dbInst_destroy [$tie getInst]
        }
        if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
            odb::dbNet_destroy $old_net
        }
    }
}

# Every scan data pin must now read another register or a port
foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
        scan_fail "[$inst getName] still reads its own output"
    }
}

# ---------------------------------------------------------------
# scan_en buffer tree
# ---------------------------------------------------------------
# scan_en reaches every scan flop, so it gets a tree of its own like a
# clock ("Scan design", section on what scan asks in return). Whatever
# buffers and inverters placement repair has already hung on it are
# taken out, so the tree is the same with or without timing-driven
# placement. Loads are grouped along the curve, eight to a buffer,
# level by level.
proc build_tree {loads root prefix master_names} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set level 0
    set count 0
    while {[llength $loads] > $::scan_fanout_limit} {
        set keyed {}
        foreach iterm $loads {
            set inst [$iterm getInst]
            lappend keyed [list [curve_key [inst_x $inst] [inst_y $inst]] $iterm]
        }
        set loads  [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
        set master [$db findMaster [lindex $master_names [expr {min($level, 1)}]]]
        set next   {}
        for {set k 0} {$k < [llength $loads]} {incr k $::scan_fanout_limit} {
            set group  [lrange $loads $k [expr {$k + $::scan_fanout_limit - 1}]]
            set index  "${level}_[expr {$k / $::scan_fanout_limit}]"
            set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
            set net    [odb::dbNet_create $block "${prefix}_$index"]
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
                incr sum_x [inst_x [$iterm getInst]]
                incr sum_y [inst_y [$iterm getInst]]
            }
            place_at $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            lappend next [$buffer findITerm A]
            incr count
        }
        set loads $next
        incr level
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root
    }
    return $count
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    scan_fail "the design has no scan_en port"
}
set enable_root [$enable_port getNet]

# Loads by the polarity they see, and the repeaters in between
set true_loads     {}
set inverted_loads {}
set repeaters      {}
set pending        [list [list $enable_root 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set flip   [string match sg13g2_inv_* $master]
            set output [[output_iterm $inst] getNet]
            if {[llength [$output getBTerms]]} {
                scan_fail "scan_en reaches a port through [$inst getName]"
            }
            lappend pending [list $output [expr {$inverted ^ $flip}]]
            lappend repeaters $inst
        } elseif {$inverted} {
            lappend inverted_loads $iterm
        } else {
            lappend true_loads $iterm
        }
    }
}
foreach iterm [concat $true_loads $inverted_loads] {
    $iterm disconnect
}
foreach inst $repeaters {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

set ::scan_fanout_limit $fanout_limit
set tree_buffers [build_tree $true_loads $enable_root scan_en [list $leaf_buffer $trunk_buffer]]
if {[llength $inverted_loads]} {
    set inverter     [odb::dbInst_create $block [$db findMaster $inverter_master] scan_en_inverter]
    set inverted_net [odb::dbNet_create $block scan_en_inverted]
    [$inverter findITerm A] connect $enable_root
    [$inverter findITerm Y] connect $inverted_net
    set port_box [$enable_port getBBox]
    place_at $inverter [$port_box xCenter] [$port_box yCenter]
    incr tree_buffers [build_tree $inverted_loads $inverted_net scan_en_inverted [list $leaf_buffer $trunk_buffer]]
}

# ---------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------
file mkdir [file dirname $chain_file]
set channel [open $chain_file w]
# Names are written as the netlist spells them, without the escapes.
puts $channel "# scan chains of [$block getName], position 0 next to scan_in"
puts $channel "# chain  position  instance  clock"
for {set c 0} {$c < $chain_count} {incr c} {
    set position 0
    foreach inst $chains($c) {
        set name [string map {\\ {}} [$inst getName]]
        puts $channel [format "%-3d %-6d %s %s" $c $position $name $::scan_clock_of($inst)]
        incr position
    }
}
puts $channel "# lockup  chain  before_position  instance  launching_clock"
foreach lockup $lockups {
    puts $channel [format "lockup %-3d %-6d %s %s" {*}$lockup]
}
close $channel

# ---------------------------------------------------------------
# Summary
# ---------------------------------------------------------------
set lengths [lmap c [lsort -integer [array names chains]] { llength $chains($c) }]
puts "scan_stitch: $flop_count scan flops, [llength $members(ahb_hclk)] on ahb_hclk, [llength $members(core_clk)] on core_clk"
puts "scan_stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] stages"
puts "scan_stitch: [llength $lockups] lockup latches, [dict size $::scan_first_stages] synchronizer first stages kept off the chain ends"
puts "scan_stitch: [llength $repeaters] repeaters taken off scan_en, $tree_buffers buffers put on for [llength $true_loads] loads and [llength $inverted_loads] inverted loads"
puts [format "scan_stitch: %.0f um of flop to flop distance, chain order in %s" [expr {double($hop_length) / $dbu}] $chain_file]
