# CLOCK NETWORK
# A clock net drives tree cells (the kit's buffers, inverters and delay
# cells), clock gates, registers and memory clock pins. Nets are walked from
# a clock port down, through the gates.
proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc antenna_cell {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc clock_gate {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

proc cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The net below a load pin of the clock network, or NULL at a sink.
proc net_below {iterm} {
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
        set output [cell_output $inst]
        return [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
    if {[clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        return [[$inst findITerm GCLK] getNet]
    }
    return NULL
}

proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set below [net_below $iterm]
        if {$below ne "NULL"} {
            lappend found {*}[clock_sinks $below]
        } elseif {![tree_cell [$iterm getInst]] && ![clock_gate [$iterm getInst]] && ![antenna_cell [$iterm getInst]]} {
            lappend found $iterm
        }
    }
    return $found
}

# Height of a net above its sinks: 0 where it drives sinks alone. Every net
# met is recorded in clock_net_height.
proc net_height {net} {
    set height 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set below [net_below $iterm]
        if {$below eq "NULL"} continue
        set height [expr {max($height, [net_height $below] + 1)}]
    }
    dict set ::clock_net_height [$net getName] $height
    return $height
}

proc clock_port_nets {} {
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets [[ord::get_db_block] findBTerm [get_name $source]]
        }
    }
    return [lmap bterm $nets {$bterm getNet}]
}

# SPREAD OF THE SINKS
# Rising arrival at every register and memory clock pin of a clock, at the
# corner that reads it latest.
proc sink_spread {net label} {
    set arrivals {}
    foreach iterm [clock_sinks $net] {
        lappend arrivals [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%s %s: %d sinks at %.3f to %.3f ns, skew %.3f, mean %.3f" \
        [$net getName] $label [llength $arrivals] $early $late [expr {$late - $early}] $mean]
}

# SPLIT OF CLOCK NETS
# A net over the load or the fanout limit gets a second driver of the same
# cell beside the first, on the same input, with the half of its loads that
# lies farther along the longer side of their box. A net with one load alone
# is far from it and gets a repeater halfway. A clock gate is not copied, so
# a gate's net gets a repeater beside the gate that takes all its loads.
# The nets go from the sinks up, so that the input of each new driver
# counts in the net above it. The load is the pins' at the corner that
# reads them highest and the wire times factor. Returns the nets that
# changed.
proc split_clock_net {net prefix} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] driver_x driver_y
    if {[clock_gate $inst]} {
        set location [list [expr {$driver_x / double($micron)}] [expr {$driver_y / double($micron)}]]
        set loads [get_pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getName] : [continue]}}]]
        insert_buffer -buffer_cell $::env(CTS_REPEATER) -load_pins $loads -location $location \
            -buffer_name ${prefix}_gate -net_name ${prefix}_gate_net
        return [list [$net getName] [get_name [get_nets -of_objects [lindex $loads 0]]]]
    }
    if {![tree_cell $inst]} { return {} }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] == 1} {
        lassign [lindex $loads 0] iterm x y
        set middle [list [expr {($x + $driver_x) / 2.0 / $micron}] [expr {($y + $driver_y) / 2.0 / $micron}]]
        insert_buffer -buffer_cell $::env(CTS_REPEATER) -load_pins [get_pins [$iterm getName]] \
            -location $middle -buffer_name ${prefix}_half -net_name ${prefix}_half_net
        return [list [$net getName] [[$iterm getNet] getName]]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set name ${prefix}_[incr ::clock_split_count]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [cell_input $copy] connect [[cell_input $inst] getNet]
    [cell_output $copy] connect $output
    foreach load [lrange $loads $half end] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
    }
    $copy setLocation [expr {$driver_x + [[$inst getMaster] getWidth]}] $driver_y
    $copy setPlacementStatus PLACED
    return [list [$net getName] [$output getName]]
}

# A net whose pins change loses its extracted wire, and the timer then
# estimates it, up to 1.4 times low. Wires read before such changes are
# kept in clock_net_wires, and a net's wire is the larger of the two.
proc record_clock_wires {} {
    set ::clock_net_wires {}
    set ::clock_net_height {}
    foreach net [clock_port_nets] { net_height $net }
    foreach name [dict keys $::clock_net_height] {
        dict set ::clock_net_wires $name [get_property [get_nets $name] wire_capacitance]
    }
}

proc clock_net_wire {name} {
    set wire [get_property [get_nets $name] wire_capacitance]
    if {[info exists ::clock_net_wires] && [dict exists $::clock_net_wires $name]} {
        set wire [expr {max($wire, [dict get $::clock_net_wires $name])}]
    }
    return $wire
}

# On placement estimates each level is split until it meets the limits.
# On extracted wires a net that a split has changed has no wires to read,
# so it is judged on its estimate times estimate_factor, the estimates'
# shortfall against extraction, and the others on their extracted wire.
proc split_clock_nets {prefix limit factor estimated {estimate_factor 1.0}} {
    set total 0
    set changed {}
    set height 0
    while {1} {
        set ::clock_net_height {}
        foreach net [clock_port_nets] { net_height $net }
        if {$height > [tcl::mathfunc::max {*}[dict values $::clock_net_height]]} break
        set left {}
        for {set pass 0} {$pass < 20} {incr pass} {
            if {$estimated} { estimate_parasitics -placement }
            set over {}
            dict for {name level} $::clock_net_height {
                if {$level != $height} continue
                if {!$estimated && $pass && $name ni $changed} continue
                set net [[ord::get_db_block] findNet $name]
                if {$net eq "NULL" || [llength [$net getBTerms]]} continue
                set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
                set wire [expr {$name in $changed ? [get_property [get_nets $name] wire_capacitance] * $estimate_factor : [clock_net_wire $name]}]
                set load [expr {$wire * $factor + [get_property [get_nets $name] pin_capacitance]}]
                if {$load > $limit || $loads > $::env(CTS_MAX_FANOUT)} {
                    lappend over [list $net [format %.1f [expr {$load * 1000}]] $loads]
                }
            }
            set split 0
            set left {}
            foreach entry $over {
                lassign $entry net load loads
                set name [$net getName]
                set nets [split_clock_net $net $prefix]
                if {[llength $nets]} {
                    incr split
                    lappend changed {*}$nets
                    if {!$estimated} { puts "  $name: $load fF, $loads loads, split" }
                } else {
                    lappend left "$name ($load fF, $loads loads)"
                }
            }
            incr total $split
            if {!$split} break
            set ::clock_net_height {}
            foreach net [clock_port_nets] { net_height $net }
        }
        foreach entry $left { puts "  left over the limits: $entry" }
        incr height
    }
    return $total
}
