# ---------------------------------------------------------------
# pins.tcl : port placement on the west and east edges
# ---------------------------------------------------------------

# Bottom to top on each edge. The slot stream and test inputs meet
# the packer at the west end of the centre band, the decoded stream,
# AHB-Lite and scan outputs the output and register logic at the east.
set west_ports {scan_mode scan_en scan_in[*] core_rst_n core_clk
                slot_valid slot_ready slot_last slot_data[*]}
set east_ports {scan_out[*] dec_valid dec_ready dec_last dec_data[*]
                ahb_hclk ahb_hresetn ahb_hsel ahb_hready ahb_htrans[*]
                ahb_hwrite ahb_hsize[*] ahb_haddr[*] ahb_hwdata[*]
                ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}
# Six Metal3 tracks a pin.
set pin_pitch 2.52
set pin_layer Metal3

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc ports_in_order {block patterns} {
    set names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
    set ordered {}
    foreach pattern $patterns {
        if {[string match {*\[\*\]} $pattern]} {
            set base [string range $pattern 0 end-3]
            set matched [lsearch -all -inline -regexp $names "^${base}\\\[\[0-9\]+\\\]\$"]
        } else {
            set matched [lsearch -all -inline -exact $names $pattern]
        }
        if {![llength $matched]} {
            error "pins: no port matches $pattern"
        }
        lappend ordered {*}$matched
    }
    return $ordered
}

# ---------------------------------------------------------------
# Height of the centre band
# ---------------------------------------------------------------
set band_ly {}
set band_uy {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
    set box [$inst getBBox]
    lappend band_ly [expr {[$box yMin] / double($dbu)}]
    lappend band_uy [expr {[$box yMax] / double($dbu)}]
}
if {![llength $band_ly]} {
    error "pins: the LLR macros are not placed"
}
set band_centre [expr {([tcl::mathfunc::min {*}$band_ly] + [tcl::mathfunc::max {*}$band_uy]) / 2}]

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set west [ports_in_order $block $west_ports]
set east [ports_in_order $block $east_ports]
set placed [concat $west $east]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "pins: port [$bterm getName] has no edge"
    }
}

foreach {ports x} [list $west [expr {[$die xMin] / double($dbu)}] \
                        $east [expr {[$die xMax] / double($dbu)}]] {
    set y [expr {$band_centre - ([llength $ports] - 1) * $pin_pitch / 2}]
    foreach name $ports {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pin_pitch}]
    }
}
puts "pins: [llength $west] on the west edge, [llength $east] on the east edge"
