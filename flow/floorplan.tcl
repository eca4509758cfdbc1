# ---------------------------------------------------------------
# floorplan.tcl : macro placement and keep-outs for scppm_dec
# ---------------------------------------------------------------

set slot_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set llr_master   RM_IHPSG13_2P_512x32_c2_bm_bist

# ---------------------------------------------------------------
# Margins and keep-outs
# ---------------------------------------------------------------
# Core margin: about two rows between the die edge and the core hold
# the pin shapes and their first vias. Each is a whole number of
# routing pitches (0.48 um across, 0.42 um up), so that the tracks
# from the die origin meet the cell pins. config.mk reads both values
# from here to size the die.
set core_margin_x 7.68
set core_margin_y 7.56
# Pin edge: a slot macro has about 200 signal pins on its 784 um
# edge, one every 3.9 um, all on Metal2. 20 um (47 Metal3 tracks) is
# left for those wires to turn and spread before they meet cells,
# and the read registers sit in the first rows beyond it.
set pin_halo     20.0
# Other edges: 10 um keeps cells off the macros' Metal1 to Metal4
# obstructions, so that every cell beside a macro keeps pin access.
set side_halo    10.0
# The two LLR rows stand back to back, 4 um apart, inside the side
# halos, so no row between them takes cells.
set bank_gap_y   4.0
# Between L0/L2 and L1/L3 the crossbar and iteration controller
# take a 160 um column across the centre band.
set bank_gap_x   160.0
# An engine strip narrower than this leaves no room for the datapath
# between a slot row and the LLR band.
set min_strip    300.0

# ---------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die     [$block getDieArea]
if {abs($core_lx - [$die xMin] / double($dbu) - $core_margin_x) > 0.001 ||
    abs($core_ly - [$die yMin] / double($dbu) - $core_margin_y) > 0.001} {
    error "floorplan: the core does not stand $core_margin_x by $core_margin_y um inside the die"
}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc snap {value origin pitch} {
    expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

proc place_at {inst x y orient dbu} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

set slots [macros_of $block $slot_master]
set banks [macros_of $block $llr_master]
if {[llength $slots] != 6 || [llength $banks] != 4} {
    error "floorplan: found [llength $slots] $slot_master and [llength $banks] $llr_master, expected 6 and 4"
}

set slot_master_db [[lindex $slots 0] getMaster]
set llr_master_db  [[lindex $banks 0] getMaster]
set slot_w [expr {[$slot_master_db getWidth]  / double($dbu)}]
set slot_h [expr {[$slot_master_db getHeight] / double($dbu)}]
set llr_w  [expr {[$llr_master_db getWidth]   / double($dbu)}]
set llr_h  [expr {[$llr_master_db getHeight]  / double($dbu)}]

# ---------------------------------------------------------------
# Slot rows
# ---------------------------------------------------------------
# S0 to S2 sit on the bottom edge with their pins up (MX), S3 to S5
# on the top edge with their pins down, so that each faces its
# engines. The outer macros are flush with the side edges.
set slot_x [list $core_lx \
                 [snap [expr {($core_lx + $core_ux - $slot_w) / 2}] $core_lx $site_width] \
                 [expr {$core_ux - $slot_w}]]
if {[lindex $slot_x 1] - $core_lx < $slot_w + 2 * $side_halo} {
    error "floorplan: core width [expr {$core_ux - $core_lx}] um leaves no channel between the slot macros"
}
foreach index {0 1 2} x $slot_x {
    place_at [lindex $slots $index]              $x $core_ly                      MX $dbu
    place_at [lindex $slots [expr {$index + 3}]] $x [expr {$core_uy - $slot_h}] R0 $dbu
}

# ---------------------------------------------------------------
# LLR band
# ---------------------------------------------------------------
# L0 and L1 face engines 0 and 1 below them (pins down), L2 and L3
# stand back to back above them and face engines 2 and 3 (MX).
set centre_x [expr {($core_lx + $core_ux) / 2}]
set centre_y [snap [expr {($core_ly + $core_uy) / 2}] $core_ly $row_height]
set lower_y  [expr {$centre_y - $bank_gap_y / 2 - $llr_h}]
set upper_y  [expr {$centre_y + $bank_gap_y / 2}]
set west_x   [snap [expr {$centre_x - $bank_gap_x / 2 - $llr_w}] $core_lx $site_width]
set east_x   [snap [expr {$centre_x + $bank_gap_x / 2}] $core_lx $site_width]
place_at [lindex $banks 0] $west_x $lower_y R0 $dbu
place_at [lindex $banks 1] $east_x $lower_y R0 $dbu
place_at [lindex $banks 2] $west_x $upper_y MX $dbu
place_at [lindex $banks 3] $east_x $upper_y MX $dbu

set strip [expr {$lower_y - ($core_ly + $slot_h) - 2 * $pin_halo}]
if {$strip < $min_strip} {
    error "floorplan: engine strips of [format %.1f $strip] um, under $min_strip um; the core is too low"
}

# ---------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------
# Each macro's pin edge gets pin_halo and the others side_halo,
# clipped to the core.
foreach inst [concat $slots $banks] {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu) - $side_halo}]
    set ux [expr {[$box xMax] / double($dbu) + $side_halo}]
    set ly [expr {[$box yMin] / double($dbu)}]
    set uy [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MX"} {
        set ly [expr {$ly - $side_halo}]
        set uy [expr {$uy + $pin_halo}]
    } else {
        set ly [expr {$ly - $pin_halo}]
        set uy [expr {$uy + $side_halo}]
    }
    create_blockage -region [list [expr {max($lx, $core_lx)}] [expr {max($ly, $core_ly)}] \
                                  [expr {min($ux, $core_ux)}] [expr {min($uy, $core_uy)}]]
}

# The channels between slot macros, about 45 um wide, are blocked
# whole: cells there would leave all their wires through the mouths.
foreach index {0 1} {
    set left  [lindex $slots $index]
    set right [lindex $slots [expr {$index + 1}]]
    set gap_lx [expr {[[$left getBBox] xMax] / double($dbu)}]
    set gap_ux [expr {[[$right getBBox] xMin] / double($dbu)}]
    create_blockage -region [list $gap_lx $core_ly $gap_ux [expr {$core_ly + $slot_h + $pin_halo}]]
    create_blockage -region [list $gap_lx [expr {$core_uy - $slot_h - $pin_halo}] $gap_ux $core_uy]
}

foreach inst [concat $slots $banks] {
    set box [$inst getBBox]
    puts [format "floorplan: %-60s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
