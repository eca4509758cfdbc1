# ---------------------------------------------------------------
# sram_clock.tcl : SRAM clock pins ahead of the register tree
# ---------------------------------------------------------------
# An SRAM read takes about 6.5 ns at the slow corner, while address
# and write data have time to spare, so each SRAM clock pin is driven
# SRAM_CLOCK_LEAD ahead of the registers' mean arrival.
# Needs the tree, propagated clocks and placement parasitics.
# The BIST clock pin of each port is wired to the same clock, and the
# macro times its BIST inputs at it, so the two pins of a port move as
# one sink.

set sram_clock         core_clk
set sram_scene         slow
set sram_clock_pins    {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
set sram_hub_cell      sg13g2_buf_16
set sram_drive_cell    sg13g2_buf_8
set sram_delay_cell    sg13g2_buf_2
set sram_repeat        600.0
set sram_tolerance     0.08
# A net is tried only if the clock leaves it this much before the
# target, what the buffer at the macro and the wire take at least.
set sram_drive_margin  0.15
set sram_tries         6
set sram_max_steps     16
set sram_fanout_limit  8
# New loads on one net, since each is a long wire
set sram_net_loads     2
# The two pins of a port are 1.5 um apart on one net.
set sram_pair_tolerance 0.005

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram_mean   [mean_clock_arrival $sram_clock $sram_scene]
set sram_target [expr {$sram_mean - $::env(SRAM_CLOCK_LEAD)}]
puts [format "sram_clock: registers' mean arrival %.3f ns at %s, SRAM target %.3f ns" $sram_mean $sram_scene $sram_target]

# Timer names carry no escapes.
proc sram_name {object} {
    string map {\\ {}} [$object getName]
}

# Rising clock arrival at the pin, midway between early and late, as
# the registers' mean counts it.
proc sram_arrival {iterm clock scene} {
    set pin [get_pins "[sram_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "sram_clock: no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc sram_loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# Worst read path out of each SRAM and worst setup and hold into it.
proc sram_paths {label} {
    puts "sram_clock: SRAM paths $label: instance  read setup  input setup  input hold"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set cell [get_cells [sram_name $inst]]
        set figures {}
        foreach {side option} {max -from max -to min -to} {
            set path [lindex [find_timing_paths -path_delay $side $option $cell -group_path_count 1] 0]
            lappend figures [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        }
        puts [format "  %-50s %8s %8s %8s" [sram_name $inst] {*}$figures]
    }
}

proc sram_label {iterm} {
    return "[sram_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc sram_pins {sink} {
    get_pins [lmap iterm $sink { sram_label $iterm }]
}

# ---------------------------------------------------------------
# Clock pins of the SRAMs
# ---------------------------------------------------------------
# One sink for each port: its functional clock pin, then its BIST
# clock pin.
set sram_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach {name bist_name} $sram_clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set bist [$inst findITerm $bist_name]
        if {$bist eq "NULL" || [$bist getNet] eq "NULL"} {
            error "sram_clock: [sram_label $iterm] has no BIST clock pin on a net"
        }
        set pin [get_pins [sram_label $bist]]
        with_output_to_variable text { report_arrival -scene $sram_scene $pin }
        if {![regexp "\\($sram_clock \\^\\)" $text]} {
            error "sram_clock: [sram_label $bist] is not clocked by $sram_clock"
        }
        lappend sram_sinks [list $iterm $bist]
    }
}
if {![llength $sram_sinks]} {
    error "sram_clock: no SRAM clock pin found"
}

# ---------------------------------------------------------------
# Attach
# ---------------------------------------------------------------
# Each sink goes behind a buffer of its own beside the macro onto a net
# of the upper tree that the clock leaves early enough and that has
# room for one more load, with repeaters on the way where the wire is
# long. Hub buffers beside the clock port give the root more room,
# since the trunk of the register tree reaches its first branch late.
# The nets nearest the macro are tried first, each in a trial that is
# taken back, and the first that brings the pin within the tolerance of
# the target stays; failing that, the earliest one. Once all pins hang
# on their nets, delay buffers bring each up to the target.
sram_paths "as the tree left them"

proc sram_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sram_net_arrival {net clock scene} {
    set driver [sram_driver $net]
    if {$driver eq "NULL"} {
        return 0.0
    }
    set pin [get_pins "[sram_name [$driver getInst]]/[[$driver getMTerm] getName]"]
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# A netlist may not give a cell and a wire one name, so the two differ.
proc sram_buffer {pins name cell x y} {
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net -location [list $x $y]
}

# Puts the pins of a sink on the net behind one buffer at the macro and
# repeaters every repeat microns or less back towards (x, y), in microns.
proc sram_attach {sink net label x y cell repeat dbu} {
    foreach iterm $sink {
        $iterm disconnect
        $iterm connect $net
    }
    set box  [[lindex $sink 0] getBBox]
    set px   [expr {[$box xCenter] / double($dbu)}]
    set py   [expr {[$box yCenter] / double($dbu)}]
    set name [string map {/ _ [ _ ] _ . _} "sram_clock_$label"]
    set inst [sram_buffer [sram_pins $sink] $name $cell $px $py]
    set count [expr {int(ceil((abs($x - $px) + abs($y - $py)) / $repeat)) - 1}]
    for {set k 1} {$k <= $count} {incr k} {
        set share [expr {double($k) / ($count + 1)}]
        set input [get_pins "[get_full_name $inst]/A"]
        set inst  [sram_buffer $input ${name}_repeat $cell \
                       [expr {$px + ($x - $px) * $share}] [expr {$py + ($y - $py) * $share}]]
    }
    estimate_parasitics -placement
}

# Nets of the tree, from the root down through its buffers, that the
# clock leaves by the latest time given: {net arrival x y}, in microns.
proc sram_upper_tree {root clock scene latest dbu} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaves [sram_net_arrival $net $clock $scene]
        if {$leaves eq "" || $leaves > $latest} continue
        set driver [sram_driver $net]
        if {$driver eq "NULL"} {
            set box [[lindex [$net getBTerms] 0] getBBox]
        } else {
            set box [[$driver getInst] getBBox]
        }
        lappend found [list $net $leaves [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

set sram_root [[$block findBTerm $sram_clock] getNet]
set port_box  [[$block findBTerm $sram_clock] getBBox]
set hubs [expr {min($sram_fanout_limit - [sram_loads $sram_root],
                    int(ceil(double([llength $sram_sinks]) / $sram_net_loads)))}]
for {set k 0} {$k < $hubs} {incr k} {
    set hub     [odb::dbInst_create $block [[ord::get_db] findMaster $sram_hub_cell] sram_clock_hub_$k]
    set hub_net [odb::dbNet_create $block sram_clock_hub_net_$k]
    [$hub findITerm A] connect $sram_root
    [$hub findITerm X] connect $hub_net
    $hub setLocation [$port_box xCenter] [$port_box yCenter]
    $hub setPlacementStatus PLACED
}
estimate_parasitics -placement
set sram_latest [expr {$sram_target - $sram_drive_margin}]
set sram_tree   [sram_upper_tree $sram_root $sram_clock $sram_scene $sram_latest $dbu]
puts "sram_clock: [llength $sram_tree] nets of the upper tree leave the clock by [format %.3f $sram_latest] ns"

set sram_added      0
set sram_misses     {}
set sram_taken      {}
set sram_start      {}
set sram_tries_made {}
foreach sink $sram_sinks {
    set iterm [lindex $sink 0]
    set label [sram_label $iterm]
    set start [sram_arrival $iterm $sram_clock $sram_scene]
    set box   [$iterm getBBox]
    set px    [expr {[$box xCenter] / double($dbu)}]
    set py    [expr {[$box yCenter] / double($dbu)}]

    set ranked {}
    foreach entry $sram_tree {
        lassign $entry net leaves x y
        if {[sram_loads $net] >= $sram_fanout_limit} continue
        if {[dict exists $sram_taken $net] && [dict get $sram_taken $net] >= $sram_net_loads} continue
        lappend ranked [list [expr {abs($x - $px) + abs($y - $py)}] $net $x $y]
    }
    set tried {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_tries - 1}]] {
        lassign $entry distance net x y
        begin_trial
        sram_attach $sink $net $label $x $y $sram_drive_cell $sram_repeat $dbu
        set arrival [sram_arrival $iterm $sram_clock $sram_scene]
        end_trial -undo
        lappend tried [list $arrival $net $x $y]
        if {$arrival <= $sram_target + $sram_tolerance} break
    }
    if {![llength $tried]} {
        error "sram_clock: no net of the upper tree has room for $label"
    }
    set fitting [lmap entry $tried { expr {[lindex $entry 0] <= $sram_target + $sram_tolerance ? $entry : [continue]} }]
    set chosen  [expr {[llength $fitting] ? [lindex $fitting 0] : [lindex [lsort -real -index 0 $tried] 0]}]
    lassign $chosen arrival net x y
    sram_attach $sink $net $label $x $y $sram_drive_cell $sram_repeat $dbu
    dict incr sram_taken $net
    dict set sram_start $label $start
    dict set sram_tries_made $label [llength $tried]
    incr sram_added
}

# Delay buffers, once every sink hangs on its net
foreach sink $sram_sinks {
    set iterm [lindex $sink 0]
    set label [sram_label $iterm]
    set box   [$iterm getBBox]
    set name  [string map {/ _ [ _ ] _ . _} "sram_clock_delay_$label"]
    for {set steps 0} {$steps < $sram_max_steps} {incr steps} {
        if {[sram_arrival $iterm $sram_clock $sram_scene] >= $sram_target - $sram_tolerance} break
        sram_buffer [sram_pins $sink] $name $sram_delay_cell [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
        estimate_parasitics -placement
        incr sram_added
    }
}

set sram_split {}
foreach sink $sram_sinks {
    lassign $sink iterm bist
    set label   [sram_label $iterm]
    set arrival [sram_arrival $iterm $sram_clock $sram_scene]
    set apart   [expr {[sram_arrival $bist $sram_clock $sram_scene] - $arrival}]
    set slew    [get_property [get_pins $label] slew_max]
    if {[$iterm getNet] ne [$bist getNet] || abs($apart) > $sram_pair_tolerance} {
        lappend sram_split [sram_label $bist]
    }
    puts [format "sram_clock: %-55s %.3f -> %.3f ns (%+.3f from the mean), BIST pin %+.3f, slew %.3f ns, %d nets tried" \
              $label [dict get $sram_start $label] $arrival [expr {$arrival - $sram_mean}] $apart $slew \
              [dict get $sram_tries_made $label]]
    if {abs($arrival - $sram_target) > $sram_tolerance} {
        lappend sram_misses [list $label [expr {$arrival - $sram_target}]]
    }
}
if {[llength $sram_split]} {
    error "sram_clock: [llength $sram_split] BIST clock pins apart from their port's clock pin, such as [lindex $sram_split 0]"
}
puts "sram_clock: [llength $sram_sinks] sinks of two pins moved, $hubs hubs at the clock port, $sram_added buffers and repeaters added"
sram_paths "at the target"

# A pin that misses the target is reported and kept: the far macros
# lie over 2 mm from the clock port, and the wire there takes most of
# the lead. One that ends no earlier than the mean stops the flow.
set late {}
foreach miss $sram_misses {
    lassign $miss label offset
    puts [format "sram_clock: %s is %+.3f ns off the target" $label $offset]
    if {$offset >= $::env(SRAM_CLOCK_LEAD)} {
        lappend late $label
    }
}
if {[llength $late]} {
    error "sram_clock: [llength $late] pins no earlier than the registers' mean, such as [lindex $late 0]"
}
