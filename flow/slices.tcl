# ---------------------------------------------------------------
# slices.tcl : engine registers in bit columns at the SRAM pins
# ---------------------------------------------------------------
# Each engine's branch-metric and state-metric registers go to the
# rows beside the slot macro pins that feed them, its LLR lane
# registers beside its bank's pins. The pins are found by tracing each
# register's fan-in (for lanes also its fan-out). The registers are
# fixed, and the list goes to SLICE_REPORT.

# Register name patterns under each engine, and the macro kind whose
# pins set their columns. Names are matched with their escapes
# removed.
set engine_pattern {^g_engine\[([0-9]+)\]\.u_engine/u_inner/}
set slice_patterns {
    fwd_branch_q slot
    bwd_branch_q slot
    fwd_metric_q slot
    bwd_metric_q slot
    fwd_lane_q   llr
    bwd_lane_q   llr
}
set macro_kinds {
    RM_IHPSG13_1P_512x64_c2_bm_bist slot
    RM_IHPSG13_2P_512x32_c2_bm_bist llr
}
# Register stages searched between a slice register and an SRAM pin.
set max_stages 6
# How far a register may stand from its column along a row, and how
# many rows beyond the macro's pin edge are searched.
set max_shift  60.0
set max_rows   40

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
interp recursionlimit {} 20000

# ---------------------------------------------------------------
# Connectivity search
# ---------------------------------------------------------------
# Both searches keep their results by net and stage count, since the
# cones of neighbouring registers share most of their logic.
source [file join [file dirname [info script]] site_rows.tcl]

namespace eval slice {
    variable fanin
    variable fanout
    array set fanin  {}
    array set fanout {}
}

proc slice::pin_x {iterm dbu} {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}

# SRAM output pins that reach this net within the stage count.
proc slice::sources {net stages dbu} {
    variable fanin
    set key "[$net getId],$stages"
    if {[info exists fanin($key)]} { return $fanin($key) }
    set fanin($key) {}
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend found [list [$inst getName] [slice::pin_x $iterm $dbu]]
        } elseif {[$master isSequential]} {
            if {$stages == 0} continue
            set data [$inst findITerm D]
            if {$data ne "NULL" && [$data getNet] ne "NULL"} {
                lappend found {*}[slice::sources [$data getNet] [expr {$stages - 1}] $dbu]
            }
        } else {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                lappend found {*}[slice::sources [$input getNet] $stages $dbu]
            }
        }
    }
    set fanin($key) [lsort -unique $found]
}

# SRAM input pins that this net reaches within the stage count.
proc slice::sinks {net stages dbu} {
    variable fanout
    set key "[$net getId],$stages"
    if {[info exists fanout($key)]} { return $fanout($key) }
    set fanout($key) {}
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set outputs {}
        if {[$master isBlock]} {
            lappend found [list [$inst getName] [slice::pin_x $iterm $dbu]]
            continue
        } elseif {[$master isSequential]} {
            if {$stages == 0 || [[$iterm getMTerm] getName] ne "D"} continue
            set next [expr {$stages - 1}]
        } else {
            set next $stages
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lappend found {*}[slice::sinks [$output getNet] $next $dbu]
        }
    }
    set fanout($key) [lsort -unique $found]
}


# ---------------------------------------------------------------
# Registers by engine and pattern
# ---------------------------------------------------------------
set macro_kind {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_kinds $master]} {
        dict set macro_kind [$inst getName] [dict get $macro_kinds $master]
    }
}

set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp "${engine_pattern}(.*)\$" $name -> engine local]} continue
    if {![[$inst getMaster] isSequential]} continue
    foreach {pattern kind} $slice_patterns {
        if {[string match "${pattern}*" $local]} {
            dict lappend registers $engine,$pattern $inst
        }
    }
}

set engines [lsort -integer -unique [lmap key [dict keys $registers] { lindex [split $key ,] 0 }]]
if {![llength $engines]} {
    error "slices: no instance matches $engine_pattern"
}
foreach engine $engines {
    foreach {pattern kind} $slice_patterns {
        if {![dict exists $registers $engine,$pattern]} {
            error "slices: no register of engine $engine matches $pattern"
        }
    }
}

# ---------------------------------------------------------------
# Columns
# ---------------------------------------------------------------
# Each register belongs to the macro of its kind with the most pins
# in its cone, and its own column is the median of those pins. A
# register whose cone holds no such pin takes the middle of its group.
set targets     {}
set orphans     {}
set group_place {}
dict for {key insts} $registers {
    lassign [split $key ,] engine pattern
    set kind [dict get $slice_patterns $pattern]
    set placed {}
    foreach inst $insts {
        set pins {}
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
            set pins [slice::sources [$data getNet] $max_stages $dbu]
            set pins [lmap pin $pins { expr {[dict get $macro_kind [lindex $pin 0]] eq $kind ? $pin : [continue]} }]
        }
        set output [$inst findITerm Q]
        if {![llength $pins] && $kind eq "llr" && [$output getNet] ne "NULL"} {
            set pins [slice::sinks [$output getNet] $max_stages $dbu]
            set pins [lmap pin $pins { expr {[dict get $macro_kind [lindex $pin 0]] eq $kind ? $pin : [continue]} }]
        }
        if {![llength $pins]} {
            lappend orphans [list $inst $key]
            continue
        }
        set count {}
        foreach pin $pins { dict incr count [lindex $pin 0] }
        set macro [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
        set xs [lmap pin $pins { expr {[lindex $pin 0] eq $macro ? [lindex $pin 1] : [continue]} }]
        lappend placed [list $inst $macro [site_rows::median $xs] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    if {![llength $placed]} {
        error "slices: no register of engine $engine matching $pattern reaches a $kind pin within $max_stages stages"
    }

    # Registers of a group mostly share one median, so they are spread
    # over the span of their pins on the group's macro, in the order of
    # their medians and names, one bit column each.
    set count {}
    foreach entry $placed { dict incr count [lindex $entry 1] }
    set macro [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    set group [lmap entry $placed { expr {[lindex $entry 1] eq $macro ? $entry : [continue]} }]
    set low   [tcl::mathfunc::min {*}[lmap entry $group { lindex $entry 3 }]]
    set high  [tcl::mathfunc::max {*}[lmap entry $group { lindex $entry 4 }]]
    set group [lsort -real -index 2 [lsort -dictionary -index 0 [lmap entry $group { lreplace $entry 0 0 [[lindex $entry 0] getName] }]]]
    set step  [expr {($high - $low) / [llength $group]}]
    set rank  0
    foreach entry $group {
        lappend targets [list [$block findInst [lindex $entry 0]] $macro [expr {$low + ($rank + 0.5) * $step}]]
        incr rank
    }
    foreach entry $placed {
        if {[lindex $entry 1] ne $macro} {
            lappend targets [list [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]]
        }
    }
    dict set group_place $key [list $macro [expr {($low + $high) / 2}]]
}
foreach orphan $orphans {
    lassign $orphan inst key
    lappend targets [list $inst {*}[dict get $group_place $key]]
}
if {[llength $orphans]} {
    puts "slices: [llength $orphans] registers reach no SRAM pin and take their group's median column"
}

# ---------------------------------------------------------------
# Sites
# ---------------------------------------------------------------
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}



# Lane register drive
# The lane registers are fixed here, so no later repair can resize
# them, and each drives its lane's loop over long nets: size-1 lane
# registers driving 0.1 to 0.18 pF missed setup after routing in runs
# 023 and 025. They take the double-drive scan flop, before their
# widths are counted.
set lane_master [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set lane_count  0
foreach target $targets {
    set inst [lindex $target 0]
    if {[string match *_lane_q* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        $inst swapMaster $lane_master
        incr lane_count
    }
}
puts "slices: $lane_count lane registers take sg13g2_sdfrbpq_2"

set rows_of  {}
set occupied {}
set report   {}
foreach target [lsort -real -index 2 $targets] {
    lassign $target inst macro column
    set width [[$inst getMaster] getWidth]
    set done 0
    if {![dict exists $rows_of $macro]} {
        dict set rows_of $macro [site_rows::beside $block [$block findInst $macro] $max_rows]
    }
    foreach row [dict get $rows_of $macro] {
        set rbox  [$row getBBox]
        set row_key "[$rbox xMin],[$rbox yMin]"
        if {![dict exists $occupied $row_key]} {
            dict set occupied $row_key {}
        }
        set site  [[$row getSite] getWidth]
        set steps [expr {int($max_shift * $dbu / $site)}]
        set start [expr {[$rbox xMin] + round(($column * $dbu - $width / 2.0 - [$rbox xMin]) / $site) * $site}]
        for {set step 0} {$step <= 2 * $steps && !$done} {incr step} {
            set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            set ux [expr {$x + $width}]
            if {$x < [$rbox xMin] || $ux > [$rbox xMax]} continue
            if {![site_rows::free $x [$rbox yMin] $ux [$rbox yMax] $blockages]} continue
            if {![site_rows::free $x [$rbox yMin] $ux [$rbox yMax] [dict get $occupied $row_key]]} continue
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$rbox yMin]
            $inst setPlacementStatus FIRM
            dict lappend occupied $row_key [list $x [$rbox yMin] $ux [$rbox yMax]]
            lappend report [format "%s %.3f %.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {[$rbox yMin] / double($dbu)}]]
            set done 1
        }
        if {$done} break
    }
    if {!$done} {
        error "slices: no free site for [$inst getName] within $max_rows rows of $macro"
    }
}

file mkdir [file dirname $::env(SLICE_REPORT)]
set channel [open $::env(SLICE_REPORT) w]
puts $channel [join $report \n]
close $channel
puts "slices: [llength $report] registers fixed in [llength $engines] engines, listed in $::env(SLICE_REPORT)"
