# ---------------------------------------------------------------
# parasitics.tcl : libraries and parasitics of the timing corners
# ---------------------------------------------------------------
# Sign-off times the slow corner with the extracted capacitance times
# 1.12 (max RC) and the fast corner times 0.88 (min RC), as the C_UNIT
# of its SPEF files shows. Timing on nominal wires read the routed lane
# paths of run 010 0.39 ns better than sign-off, so every routed check
# of the flow reads copies of one extraction with these units. The ECO
# extracts with the router; the route report reads OpenROAD's SPEF.

set corner_capacitance {slow 1.12 fast 0.88}

proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

proc read_corner_parasitics {spef} {
    foreach {corner scale} $::corner_capacitance {
        set copy [file rootname $spef]_$corner.spef
        set in   [open $spef]
        set out  [open $copy w]
        fconfigure $in -translation binary
        fconfigure $out -translation binary
        set head [read $in 4096]
        if {![regsub {\*C_UNIT 1 PF} $head "*C_UNIT $scale PF" head]} {
            error "parasitics: no '*C_UNIT 1 PF' line at the head of $spef"
        }
        puts -nonewline $out $head
        fcopy $in $out
        close $in
        close $out
        read_spef -corner $corner $copy
    }
}

proc corner_parasitics {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_corner_parasitics $spef
}
