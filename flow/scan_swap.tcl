# ---------------------------------------------------------------
# scan_swap.tcl : replace every flop by its scan twin
# ---------------------------------------------------------------
# This runs before the power grid, since the kit's own scan command
# crashes once the grid exists. The chains are stitched after global
# placement; until then each scan data pin reads its own flop's Q, so
# no input floats.

set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: port scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $name]} continue
    set twin [$db findMaster [dict get $scan_twin $name]]

    # Keep each pin's net, then put the twin in the flop's place.
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets Q]} {
        set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
        dict set nets Q $output
    }
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${flop_name}_scan"]
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name

    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

if {!$swapped} {
    error "scan_swap: no flop found to swap"
}
puts "scan_swap: $swapped flops swapped to scan flops"
