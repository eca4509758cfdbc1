# ---------------------------------------------------------------
# test_place.tcl : memory test collars and controller placement
# ---------------------------------------------------------------
# Each collar's command stage and fail flags are fixed in the rows
# beyond its own macro's pin edge, at the column of the pins that they
# drive or read, on sites that the slice registers left free. The
# controller gets a fence in the centre column between the LLR banks,
# and the reset synchronizer one beside the reset pin. The list of
# fixed registers goes to COLLAR_REPORT.

# The command stage goes by cmd_ or, where a register drives the
# collar's output straight, by that output's bist_ name. The fail flags
# are fail_a and fail_b, or fail in a one-port collar.
set collar_pattern     {^(.*)/u_collar/(cmd_|bist_|fail)}
set controller_pattern {^u_mem_test/}
set reset_pattern      {^u_core_reset/}
set reset_port         core_rst_n
set llr_master         RM_IHPSG13_2P_512x32_c2_bm_bist
# Search window of a register, as for the slice registers
set max_shift  60.0
set max_rows   40
# Fences are left half empty, so that the repairs can size up their
# cells without pushing them out.
set fence_fill 0.5

source [file join [file dirname [info script]] site_rows.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc test_name {object} {
    string map {\\ {}} [$object getName]
}

proc test_flop {inst} {
    expr {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"}
}

# ---------------------------------------------------------------
# Macro pins of a register
# ---------------------------------------------------------------
# Macro input pins that the net reaches through logic, or, backwards,
# macro output pins that reach it through logic and at most the given
# number of registers.
proc test_macro_pins {net forward stages} {
    set found {}
    set seen  {}
    set queue [list [list $net $stages]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net left
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            if {[[$inst getMaster] isBlock]} {
                lappend found $iterm
                continue
            }
            if {[test_flop $inst]} {
                if {$forward || $left == 0} continue
                set data [[$inst findITerm D] getNet]
                if {$data ne "NULL"} {
                    lappend queue [list $data [expr {$left - 1}]]
                }
                continue
            }
            foreach other [$inst getITerms] {
                if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                    lappend queue [list [$other getNet] $left]
                }
            }
        }
    }
    return $found
}

# ---------------------------------------------------------------
# Collar registers and their columns
# ---------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [test_name $inst] $inst
    }
}


# A register whose pins were optimized away, such as the port bit of a
# one-port collar, takes the middle column of its collar.
set targets {}
set orphans {}
set columns {}
foreach inst [$block getInsts] {
    if {![regexp $collar_pattern [test_name $inst] -> prefix kind]} continue
    if {![test_flop $inst]} continue
    if {$kind ne "fail"} {
        set net  [[$inst findITerm Q] getNet]
        set pins [expr {$net eq "NULL" ? {} : [test_macro_pins $net 1 0]}]
    } else {
        set net  [[$inst findITerm D] getNet]
        set pins [expr {$net eq "NULL" ? {} : [test_macro_pins $net 0 1]}]
    }
    set own [lmap iterm $pins { expr {[string first "$prefix/" [test_name [$iterm getInst]]] == 0 ? $iterm : [continue]} }]
    if {![llength $own]} {
        lappend orphans [list $inst $prefix]
        continue
    }
    set column [site_rows::median [lmap iterm $own { expr {[[$iterm getBBox] xCenter] / double($dbu)} }]]
    set macro  [[lindex $own 0] getInst]
    lappend targets [list $inst $macro $column $prefix]
    dict lappend columns $prefix [list $macro $column]
}
if {![llength $targets]} {
    error "test_place: no register matches $collar_pattern and reaches a pin of its macro"
}
foreach orphan $orphans {
    lassign $orphan inst prefix
    if {![dict exists $columns $prefix]} {
        error "test_place: no register of the collar under $prefix reaches a pin of its macro"
    }
    set found [dict get $columns $prefix]
    lappend targets [list $inst [lindex $found 0 0] [site_rows::median [lmap entry $found { lindex $entry 1 }]] $prefix]
}
if {[llength $orphans]} {
    puts "test_place: [llength $orphans] collar registers reach no macro pin and take their collar's middle column"
}

# ---------------------------------------------------------------
# Sites
# ---------------------------------------------------------------
# Macros and keep-outs block every row; placed cells only their own.
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set placed {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$inst isPlaced]} {
        dict lappend placed [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}



set rows_of {}
set report  {}
set fixed   {}
foreach target [lsort -real -index 2 $targets] {
    lassign $target inst macro column prefix
    set width [[$inst getMaster] getWidth]
    if {![dict exists $rows_of $macro]} {
        dict set rows_of $macro [site_rows::beside $block $macro $max_rows]
    }
    set done 0
    foreach row [dict get $rows_of $macro] {
        set rbox  [$row getBBox]
        set y     [$rbox yMin]
        set site  [[$row getSite] getWidth]
        set steps [expr {int($max_shift * $dbu / $site)}]
        set start [expr {[$rbox xMin] + round(($column * $dbu - $width / 2.0 - [$rbox xMin]) / $site) * $site}]
        set taken [expr {[dict exists $placed $y] ? [dict get $placed $y] : {}}]
        for {set step 0} {$step <= 2 * $steps && !$done} {incr step} {
            set x  [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            set ux [expr {$x + $width}]
            if {$x < [$rbox xMin] || $ux > [$rbox xMax]} continue
            if {![site_rows::free $x $y $ux [$rbox yMax] $blocked] || ![site_rows::free $x $y $ux [$rbox yMax] $taken]} continue
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend placed $y [list $x $y $ux [$rbox yMax]]
            lappend report [format "%s %.3f %.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            dict lappend fixed $prefix $inst
            set done 1
        }
        if {$done} break
    }
    if {!$done} {
        error "test_place: no free site for [test_name $inst] within $max_rows rows of [test_name $macro]"
    }
}

file mkdir [file dirname $::env(COLLAR_REPORT)]
set channel [open $::env(COLLAR_REPORT) w]
puts $channel [join $report \n]
close $channel
puts "test_place: [llength $report] collar registers fixed beside [dict size $rows_of] macros, listed in $::env(COLLAR_REPORT)"

# ---------------------------------------------------------------
# Fences
# ---------------------------------------------------------------
# The rest of each collar is left free: the comparators read the
# wrapper's read registers beside the pins, and the gates in front of
# the command stage read the controller's bus. The keep-out of a macro
# bounds the centre column of the controller's fence.
proc test_keepout {block box} {
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {[$keep xMin] <= [$box xMin] && [$keep yMin] <= [$box yMin] && [$keep xMax] >= [$box xMax] && [$keep yMax] >= [$box yMax]} {
            return $keep
        }
    }
    return $box
}

proc test_area {insts dbu} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    return $area
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core       [$block getCoreArea]

# ---------------------------------------------------------------
# Controller fence
# ---------------------------------------------------------------
# The column lies between the keep-outs of the west and east banks,
# and the fence is centred in the band of the four banks.
set members [lmap inst [$block getInsts] {
    expr {[regexp $controller_pattern [test_name $inst]] && ![[$inst getMaster] isBlock] ? $inst : [continue]}
}]
if {![llength $members]} {
    error "test_place: no cell matches $controller_pattern"
}
set area [test_area $members $dbu]

set banks [lmap inst [dict values $macros] { expr {[[$inst getMaster] getName] eq $llr_master ? $inst : [continue]} }]
if {[llength $banks] != 4} {
    error "test_place: found [llength $banks] $llr_master, expected 4"
}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set column_lx [$core xMin]
set column_ux [$core xMax]
set band_ly   [$core yMax]
set band_uy   [$core yMin]
foreach bank $banks {
    set box  [$bank getBBox]
    set keep [test_keepout $block $box]
    if {[$box xCenter] < $middle_x} {
        set column_lx [expr {max($column_lx, [$keep xMax])}]
    } else {
        set column_ux [expr {min($column_ux, [$keep xMin])}]
    }
    set band_ly [expr {min($band_ly, [$box yMin])}]
    set band_uy [expr {max($band_uy, [$box yMax])}]
}

set width      [expr {($column_ux - $column_lx) / double($dbu)}]
set fence_rows [expr {int(ceil($area / $fence_fill / $width / ($row_height / double($dbu))))}]
set fence_ly   [expr {[$core yMin] + round((($band_ly + $band_uy) / 2.0 - $fence_rows * $row_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
set fence_uy   [expr {$fence_ly + $fence_rows * $row_height}]
if {$width <= 0 || $fence_ly < $band_ly || $fence_uy > $band_uy} {
    error [format "test_place: a fence of %.0f um2 does not fit in the centre column of %.1f um" [expr {$area / $fence_fill}] $width]
}

set region [odb::dbRegion_create $block mem_test_fence]
odb::dbBox_create $region $column_lx $fence_ly $column_ux $fence_uy
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region mem_test]
foreach inst $members {
    $group addInst $inst
}
puts [format "test_place: controller of %d cells, %.0f um2, fenced in %.2f %.2f %.2f %.2f" [llength $members] $area \
          [expr {$column_lx / double($dbu)}] [expr {$fence_ly / double($dbu)}] \
          [expr {$column_ux / double($dbu)}] [expr {$fence_uy / double($dbu)}]]

# ---------------------------------------------------------------
# Reset fence
# ---------------------------------------------------------------
# Every collar clears its BIST_EN register from the synchronized reset
# as data, and that net drew the reset synchronizer and its test bypass
# from the reset pin into the centre. In capture mode core_rst_n then
# ran to the centre and out again to the far registers, and recovery
# missed by 0.56 ns at sign-off. Both stay beside the pin, as in
# release 1.1. The test bypass is the kit multiplexer of the
# synchronizer's module, so the pattern takes it with the two stages.
set members  [lmap inst [$block getInsts] { expr {[regexp $reset_pattern [test_name $inst]] ? $inst : [continue]} }]
set bypass   [lmap inst $members { expr {[string match sg13g2_mux2_* [[$inst getMaster] getName]] ? $inst : [continue]} }]
if {[llength $bypass] != 1} {
    error "test_place: [llength $bypass] bypass multiplexers match $reset_pattern, not one"
}

set pin_box   [lindex [[lindex [[$block findBTerm $reset_port] getBPins] 0] getBoxes] 0]
set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set side      [expr {int(ceil(sqrt([test_area $members $dbu] / $fence_fill) / ($row_height / double($dbu))))}]
set reset_ly  [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height - $side / 2) * $row_height}]
set reset_uy  [expr {$reset_ly + $side * $row_height}]
set reset_lx  [$core xMin]
set reset_ux  [expr {$reset_lx + $side * $row_height}]
if {[$pin_box xMax] > $reset_lx} {
    error "test_place: $reset_port is not on the west edge"
}
set region [odb::dbRegion_create $block reset_fence]
odb::dbBox_create $region $reset_lx $reset_ly $reset_ux $reset_uy
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region reset]
foreach inst $members {
    $group addInst $inst
}
puts [format "test_place: reset synchronizer and bypass, %d cells, fenced in %.2f %.2f %.2f %.2f" [llength $members] \
          [expr {$reset_lx / double($dbu)}] [expr {$reset_ly / double($dbu)}] \
          [expr {$reset_ux / double($dbu)}] [expr {$reset_uy / double($dbu)}]]
