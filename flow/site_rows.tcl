# ---------------------------------------------------------------
# site_rows.tcl : row and site helpers of the placement scripts
# ---------------------------------------------------------------

namespace eval site_rows {}

proc site_rows::median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# A box is free when it meets none of the given boxes.
proc site_rows::free {lx ly ux uy boxes} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$lx < $bx2 && $ux > $bx1 && $ly < $by2 && $uy > $by1} { return 0 }
    }
    return 1
}

# Rows beyond a macro's pin edge, nearest first
proc site_rows::beside {block macro max_rows} {
    set box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]
    set rows {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} continue
        if {$pins_up && [$rbox yMin] >= [$box yMax]} {
            lappend rows [list [expr {[$rbox yMin] - [$box yMax]}] $row]
        } elseif {!$pins_up && [$rbox yMax] <= [$box yMin]} {
            lappend rows [list [expr {[$box yMin] - [$rbox yMax]}] $row]
        }
    }
    lrange [lmap pair [lsort -integer -index 0 $rows] { lindex $pair 1 }] 0 [expr {$max_rows - 1}]
}
