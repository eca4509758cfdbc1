# ---------------------------------------------------------------
# views.tcl : hand-off abstract, constraints and timing models
# ---------------------------------------------------------------

set task  $::env(VIEW_TASK)
set start [clock seconds]

proc view_fail {message} {
    puts "views: $message"
    exit 1
}

# ---------------------------------------------------------------
# Libraries, design and parasitics
# ---------------------------------------------------------------
# A session loads one corner's libraries alone. With several corners
# loaded, the fast model takes the slow corner's clock-to-output, which
# hides hold misses at the chip level.
if {$task in {constraints model}} {
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
}

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

if {$task in {constraints model}} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
}

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------
if {$task eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
}

# ---------------------------------------------------------------
# Resolved constraints
# ---------------------------------------------------------------
# Port budgets come out against the register clock pin nearest the
# mean arrival of the routed tree, so the file runs without the
# sign-off procedures that the mode files source.
if {$task eq "constraints"} {
    write_sdc -digits 4 $::env(VIEW_OUT)
}

# ---------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------
if {$task eq "model"} {
    write_timing_model -library_name scppm_dec_$::env(VIEW_CORNER) -cell_name scppm_dec $::env(VIEW_OUT)
}

# ---------------------------------------------------------------
# Check of the views
# ---------------------------------------------------------------
# The abstract must have the die's size and every port, and each
# timing model must read back with every signal port.
if {$task eq "check"} {
    set die          [$block getDieArea]
    set ports        [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
    set signal_ports [lsort [lmap bterm [$block getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
    }]]

    read_lef -library $::env(VIEW_LEF)
    set master [[ord::get_db] findMaster scppm_dec]
    if {$master eq "NULL"} {
        view_fail "$::env(VIEW_LEF) has no macro scppm_dec"
    }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        view_fail "abstract is [$master getWidth] x [$master getHeight], die is [$die dx] x [$die dy] (database units)"
    }
    set lef_ports [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    if {$lef_ports ne $ports} {
        view_fail "abstract ports differ from the design's ([llength $lef_ports] against [llength $ports])"
    }
    puts "views: abstract [$die dx] x [$die dy] with [llength $lef_ports] ports"

    foreach model $::env(VIEW_MODELS) {
        read_liberty $model
        set library [file rootname [file tail $model]]
        set model_ports [lmap pin [get_lib_pins -quiet $library/scppm_dec/*] { get_property $pin name }]
        set missing [lmap port $signal_ports { expr {$port in $model_ports ? [continue] : $port} }]
        if {[llength $missing]} {
            view_fail "$model lacks [llength $missing] ports, first [lindex $missing 0]"
        }
        puts "views: $library reads back with [llength $signal_ports] signal ports"
    }
}

puts "views: $task finished in [expr {[clock seconds] - $start}] s"
