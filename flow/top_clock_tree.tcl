source flow/open.tcl
source tools/route_hooks.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site 0.48
set row 3.78

# PARTITIONS AND PINS
proc pin_middle {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "beam_partition"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} { error "expected four partitions, found [llength $partitions]" }
set partition_east [expr {[[[lindex $partitions 0] getBBox] xMax] / double($micron)}]
set core_pins {}
set sample_pins {}
foreach inst $partitions {
    lappend core_pins [$inst findITerm clk_core]
    lappend sample_pins [$inst findITerm clk_sample]
}
set core_y [lmap iterm $core_pins {lindex [pin_middle $iterm] 1}]
set sample_y [lmap iterm $sample_pins {lindex [pin_middle $iterm] 1}]

# MEMORY CLOCK PINS
# Each memory's clock pin is taken off before the tree is built and hung
# afterwards on the leaf buffer of its capture registers, so that the read,
# which leaves only 0.3 ns for clock variation, shares their clock edge.
set memories {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm A_CLK]
    lappend memories $inst
    $pin disconnect
}

# TRUNK CELLS
# Trunk buffers stand at fixed places on the cell grid; detailed placement
# only legalizes them.
proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc add_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round([snap $x $::site] * $::micron)}] [expr {round([snap $y $::row] * $::micron)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $output
    return $output
}
set trunk_cells {}
set trunk_nets {}

# CORE CLOCK TRUNK
# The pin on the east edge feeds a repeater beside it, which drives the
# root buffer in the middle of the spine across the strip between the
# transmit grids. The root drives an H: one level up and down to the
# middle of each pair of partitions, and one more to the height of each
# partition's clock pin. There stand a buffer for the partition's pin, one
# behind it for the spine's boundary registers of that partition, one for
# the top's own registers of that band and one for its clock gates.
set spine_x [expr {$partition_east + 60}]
set trunk_cell sg13g2_buf_16
set middle_y [expr {([tcl::mathfunc::max {*}$core_y] + [tcl::mathfunc::min {*}$core_y]) / 2}]
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set port_x [expr {[[[lindex [$port getBPins] 0] getBBox] xMin] / double($micron)}]
set port_y [lindex [pin_middle [lindex [$port getBPins] 0]] 1]

set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
set core_east [expr {[[$block getCoreArea] xMax] / double($micron)}]
set entry_width [expr {[[$db findMaster sg13g2_buf_16] getWidth] / double($micron)}]
set entry [add_buffer clk_core_entry sg13g2_buf_16 [expr {$core_east - $entry_width}] $port_y $port_net]
set root [add_buffer clk_core_root sg13g2_buf_16 $spine_x $middle_y $entry]
set halves {}
foreach pair {{0 1} {2 3}} side {north south} {
    set y [expr {([lindex $core_y [lindex $pair 0]] + [lindex $core_y [lindex $pair 1]]) / 2}]
    lappend halves [add_buffer clk_core_$side $trunk_cell $spine_x $y $root]
}
set partition_nets {}
set boundary_nets {}
set band_nets {}
set gate_nets {}
foreach inst $partitions y $core_y pin $core_pins {
    set copy [lsearch -exact $partitions $inst]
    set half [lindex $halves [expr {$copy / 2}]]
    set partition_net [add_buffer clk_core_partition_$copy $trunk_cell [expr {$partition_east + 6}] $y $half]
    $pin disconnect
    $pin connect $partition_net
    lappend partition_nets $partition_net
    lappend boundary_nets [add_buffer clk_core_boundary_$copy sg13g2_buf_8 [expr {$partition_east + 24}] [expr {$y - $row}] $partition_net]
    lappend band_nets [add_buffer clk_core_band_$copy $trunk_cell [expr {$spine_x + 12}] $y $half]
    lappend gate_nets [add_buffer clk_core_gates_$copy $trunk_cell [expr {$spine_x + 12}] [expr {$y - $row}] $half]
}

# SPINE BOUNDARY REGISTERS
# A register that drives a partition pin or takes one, through buffers
# alone, is clocked behind that partition's own buffer, near its pin, so
# that launch and capture share the trunk to there.
proc through_buffers {iterm direction} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {$direction eq "back" && ![$other isOutputSignal]} continue
        if {$direction eq "forward" && ![$other isInputSignal]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
            set next [expr {$direction eq "back" ? [$inst findITerm A] : [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]}]
            lappend found {*}[through_buffers $next $direction]
        }
    }
    return $found
}
set boundary_of {}
foreach inst $partitions boundary_net $boundary_nets {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        if {$name in {clk_core clk_sample}} continue
        set direction [expr {[$iterm isInputSignal] ? "back" : "forward"}]
        foreach register [through_buffers $iterm $direction] { dict set boundary_of [$register getName] $boundary_net }
    }
}

# SINKS TO TAPS
# Every other core clock sink goes to a tap of the partition level with it:
# clock gates to the gate tap, registers and lockup latches to the band
# tap. The gates have a tap of their own because the trees behind them are
# deeper than the band's and are padded apart.
set bounds {}
for {set copy 0} {$copy < 3} {incr copy} {
    lappend bounds [expr {([lindex $core_y $copy] + [lindex $core_y [expr {$copy + 1}]]) / 2}]
}
proc band_of {y} {
    set band 0
    foreach bound $::bounds {
        if {$y >= $bound} break
        incr band
    }
    return $band
}

# A memory's read leaves little for clock variation, and the transmit-time
# grids' capture registers lie across the line between the two middle
# bands. Each memory's capture registers go to one band, that of most of
# them, so that the memory and its registers share the trunk down to it.
set memory_band {}
foreach memory $memories {
    set votes {}
    set registers {}
    foreach iterm [$memory getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach register [through_buffers $iterm forward] {
            lappend registers $register
            dict incr votes [band_of [expr {[lindex [$register getLocation] 1] / double($micron)}]]
        }
    }
    set band [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    foreach register $registers { dict set memory_band [$register getName] $band }
    puts "[$memory getName]: capture registers to band $band of bands $votes"
}

set boundary_count 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    $iterm disconnect
    if {[dict exists $boundary_of [$inst getName]]} {
        $iterm connect [dict get $boundary_of [$inst getName]]
        incr boundary_count
        continue
    }
    if {[dict exists $memory_band [$inst getName]]} {
        set band [dict get $memory_band [$inst getName]]
    } else {
        set band [band_of [expr {[lindex [$inst getLocation] 1] / double($micron)}]]
    }
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        $iterm connect [lindex $gate_nets $band]
    } else {
        $iterm connect [lindex $band_nets $band]
    }
}

# A band without clock gates loses its gate tap.
foreach net $gate_nets {
    if {[llength [$net getITerms]] > 1} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $driver]
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
    set gate_nets [lsearch -all -inline -not -exact $gate_nets $net]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "clock sinks: [llength $sinks] on the core clock pin, $boundary_count at spine boundaries"

# SAMPLE CLOCK TRUNK
# The sample clock reaches only the partitions. Its root stands at the west
# pin, and an H in the west channel leads to each partition's pin.
set port [$block findBTerm clk_sample]
set port_net [$port getNet]
set port_y [lindex [pin_middle [lindex [$port getBPins] 0]] 1]
set channel_x [expr {[[$block getCoreArea] xMin] / double($micron)}]
set sample_root [add_buffer clk_sample_root sg13g2_buf_16 $channel_x $port_y $port_net]
foreach pair {{0 1} {2 3}} side {north south} {
    set y [expr {([lindex $sample_y [lindex $pair 0]] + [lindex $sample_y [lindex $pair 1]]) / 2}]
    set half [add_buffer clk_sample_$side sg13g2_buf_16 $channel_x $y $sample_root]
    foreach copy $pair {
        set pin [lindex $sample_pins $copy]
        $pin disconnect
        $pin connect $half
    }
}

# LEGAL PLACES
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }

# LEAF TREES
# The tree builder builds below the taps alone: the band and boundary taps
# of the core clock, the gated clocks, and the register clock. The kit's
# fanout limit of 8 holds on clock nets too, so leaf clusters take at most
# 7 registers, which leaves room for a memory's clock pin. The gate taps
# stay out: the builder balances them against the trees behind the gates
# with chains of its smallest buffers, 1.4 ns to one gate.
set tap_nets [concat $band_nets $boundary_nets]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lappend tap_nets [[$inst findITerm GCLK] getNet]
}
lappend tap_nets [[$block findBTerm clk_reg] getNet]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -buf_list $::env(CTS_CELLS) -apply_ndr none

# SMALL TAPS
# The tree builder leaves a tap of a few dozen sinks unbuffered when its
# slew allows, above the kit's fanout limit of 8, and clock gates count as
# no sinks at all. Such a net gets a buffer for each cluster of up to 7
# nearby loads, split in halves across its longer side, level by level.
proc clusters {loads} {
    if {[llength $loads] <= 7} { return [list $loads] }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]]
}
proc split_fanout {net} {
    set added 0
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            lappend loads [list [$iterm getName] $x $y]
        }
        if {[llength $loads] <= 8} { return $added }
        foreach group [clusters $loads] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($::micron)}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double($::micron)}]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
                -location [list $x $y] -buffer_name clk_fan_[$net getName] -net_name clk_fan_[$net getName]_net
            incr added
        }
    }
}
set fanout_cells 0
foreach net [concat $tap_nets $gate_nets] { incr fanout_cells [split_fanout $net] }
puts "small taps: $fanout_cells buffers for fanout"

# MEMORY CLOCKS
# Each memory's clock pin hangs first on the leaf net that clocks most of
# its capture registers, and once the tree is timed, on the earliest of
# their leaves, so that no capture register is clocked before the memory:
# the read leaves about 0.3 ns for clock variation, and the memory's own
# clock to output keeps its hold. That leaf's buffer is sized up until the
# clock's slew at the memory is under the limit.
foreach memory $memories {
    set counts {}
    foreach iterm [$memory getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach register [through_buffers $iterm forward] {
            dict incr counts [[[$register findITerm CLK] getNet] getName]
        }
    }
    if {![dict size $counts]} { error "[$memory getName] feeds no register" }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    [$memory findITerm A_CLK] connect [$block findNet $leaf]
    puts "[$memory getName]: clock from $leaf, which clocks [dict get $counts $leaf] of its capture registers"
}

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set memory_pins [lmap memory $memories {get_pins [$memory getName]/A_CLK}]
foreach memory $memories {
    set leaves {}
    foreach iterm [$memory getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach register [through_buffers $iterm forward] {
            set clock_pin [get_pins [[$register findITerm CLK] getName]]
            dict set leaves [[[$register findITerm CLK] getNet] getName] [get_property $clock_pin arrival_max_rise]
        }
    }
    set earliest [lindex [lsort -stride 2 -index 1 -real $leaves] 0]
    set clock_pin [$memory findITerm A_CLK]
    if {[[$clock_pin getNet] getName] ne $earliest} {
        $clock_pin disconnect
        $clock_pin connect [$block findNet $earliest]
    }
    puts "[$memory getName]: clock from $earliest, the earliest of [dict size $leaves] leaves of its capture registers"
}
estimate_parasitics -placement
foreach pin $memory_pins {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    regexp {^(.*_)[0-9]+$} [get_property $driver ref_name] -> family
    foreach size {4 8 16} {
        if {[get_property $pin slew_max] < $::env(MEMORY_CLOCK_SLEW)} break
        replace_cell $driver $family$size
        estimate_parasitics -placement
    }
    puts "[get_full_name $pin]: clock slew [format %.3f [get_property $pin slew_max]] ns from [get_property $driver ref_name]"
}

# BALANCE
# Every group of sinks (a partition, a band tap's registers, a boundary
# tap's registers, the registers behind one clock gate) is padded with
# buffers at its root until its mean arrival at the slow corner, without
# derates, meets the latest group's. A partition's registers see the
# latency inside it, which its timing view gives, on top of the arrival at
# its pin, less PARTITION_CLOCK_OFFSET. Its padding goes on the pin alone,
# below the boundary tap: when the boundary tap's registers were the latest
# group, padding ahead of the tap moved the target with it, and six rounds
# took the core clock from 2.6 to 4.1 ns.
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} continue
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend found {*}[clock_sinks [$pin getNet]] }
            }
        } else {
            lappend found [$iterm getName]
        }
    }
    return $found
}

proc gates_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            lappend found [$inst getName]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend found {*}[gates_below [$pin getNet]] }
            }
        }
    }
    return $found
}

proc view_latency {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    foreach file $::env(LIBERTY) {
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {![regexp "cell *\\(\"?$cell\"?\\)" $text]} continue
        set port [get_property [get_property $pin liberty_port] name]
        set start [string first "pin(\"$port\")" $text]
        set block [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
        regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $block -> template values
        regexp "lu_table_template\\($template\\) \\{\[^\\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> slews
        set slews [split $slews ,]
        set values [split $values ,]
        set slew [get_property $pin slew_max]
        for {set index 1} {$index < [llength $slews] - 1} {incr index} {
            if {$slew <= [lindex $slews $index]} break
        }
        set low [lindex $slews [expr {$index - 1}]]
        set high [lindex $slews $index]
        set share [expr {($slew - $low) / ($high - $low)}]
        return [expr {[lindex $values [expr {$index - 1}]] + $share * ([lindex $values $index] - [lindex $values [expr {$index - 1}]])}]
    }
    error "no view holds the clock tree path of [get_full_name $pin]"
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

# Each group: its name, the net or pin where padding goes, and its sinks
# or its partition's clock pin.
set groups {}
foreach net $partition_nets pin $core_pins {
    lappend groups [list [$pin getName] pin [$pin getName] partition [$pin getName]]
}
foreach net [concat $band_nets $boundary_nets] {
    lappend groups [list [$net getName] net [$net getName] sinks [clock_sinks $net]]
}
foreach net $gate_nets {
    lappend groups [list [$net getName] net [$net getName] gates [gates_below $net]]
}

# In shift every clock runs from one tester edge, so the register clock's
# tree is padded to the core clock's insertion too, and the register port's
# crossings keep their hold there.
set register_net [[$block findBTerm clk_reg] getNet]
lappend groups [list clk_reg net [$register_net getName] sinks [clock_sinks $register_net]]
set gate_tap {}
foreach net $gate_nets {
    foreach gate [gates_below $net] { dict set gate_tap $gate [$net getName] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    lappend groups [list [$inst getName] pin [[$inst findITerm CLK] getName] sinks $sinks]
}
# A gate tap is a group of the gates behind it, as late as its latest
# gate. Its padding is shared by all of them, and each gate then takes
# only what it still lacks. The first round takes a buffer for 0.12 ns, and
# later rounds the step that each group's last buffers gave. A group stops
# within 0.06 ns.
set tolerance 0.06
set partition_offset [expr {[info exists ::env(PARTITION_CLOCK_OFFSET)] && $::env(PARTITION_CLOCK_OFFSET) ne "" ? $::env(PARTITION_CLOCK_OFFSET) : 0.0}]
unset_timing_derate
set pad_cell sg13g2_buf_8
set steps {}
set last {}
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set latencies {}
    foreach group $groups {
        lassign $group name kind root measure sinks
        if {$measure eq "partition"} {
            set pin [get_pins $sinks]
            dict set latencies $name [expr {[get_property $pin arrival_max_rise] + [view_latency $pin] - $partition_offset}]
        } elseif {$measure eq "gates"} {
            continue
        } else {
            dict set latencies $name [mean_arrival $sinks]
        }
        if {[dict exists $last $name]} {
            lassign [dict get $last $name] before count
            dict set steps $name [expr {max(0.02, ([dict get $latencies $name] - $before) / $count)}]
        }
    }
    foreach group $groups {
        lassign $group name kind root measure sinks
        if {$measure ne "gates" || ![llength $sinks]} continue
        dict set latencies $name [tcl::mathfunc::max {*}[lmap gate $sinks {dict get $latencies $gate}]]
        if {[dict exists $last $name]} {
            lassign [dict get $last $name] before count
            dict set steps $name [expr {max(0.02, ([dict get $latencies $name] - $before) / $count)}]
        }
    }
    set target [tcl::mathfunc::max {*}[dict values $latencies]]
    set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
    set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $latencies] 0]
    puts "balance round $round: groups from [format %.3f $earliest] to [format %.3f $target] ns, the latest $latest"
    # A gate lies behind its gate tap's padding, so it waits for the next
    # round when its tap has just been padded.
    set last {}
    foreach group $groups {
        lassign $group name kind root measure sinks
        set short [expr {$target - [dict get $latencies $name]}]
        set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 0.12}]
        set count [expr {int(floor($short / $step))}]
        if {$short < $tolerance || $count < 1} continue
        if {![dict exists $latencies $name]} continue
        if {[dict exists $gate_tap $name] && [dict exists $last [dict get $gate_tap $name]]} continue
        set buffer_name clk_pad_[regsub -all {[^A-Za-z0-9]+} $name _]
        for {set index 0} {$index < $count} {incr index} {
            if {$kind eq "net"} {
                insert_buffer -buffer_cell $pad_cell -net $root -buffer_name $buffer_name -net_name ${buffer_name}_net
            } else {
                insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $root] -buffer_name $buffer_name -net_name ${buffer_name}_net
            }
        }
        dict set last $name [list [dict get $latencies $name] $count]
        puts "  [format %-56s $name] [format %.3f [dict get $latencies $name]] ns, [format %.3f $short] short, $count buffers"
    }
    if {![dict size $last]} break
}

# MEMORY CLOCKS, ONCE BALANCED
# Padding moves whole bands, so the leaf that was the earliest before it can
# be late now: a transmit-time grid on a southern leaf read into registers
# on a northern one came 0.46 ns after them at the slow corner. Each memory
# hangs once more on the earliest leaf of its capture registers.
estimate_parasitics -placement
foreach memory $memories {
    set leaves {}
    foreach iterm [$memory getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach register [through_buffers $iterm forward] {
            set clock_pin [get_pins [[$register findITerm CLK] getName]]
            dict set leaves [[[$register findITerm CLK] getNet] getName] [get_property $clock_pin arrival_max_rise]
        }
    }
    set earliest [lindex [lsort -stride 2 -index 1 -real $leaves] 0]
    set clock_pin [$memory findITerm A_CLK]
    if {[[$clock_pin getNet] getName] ne $earliest} {
        $clock_pin disconnect
        $clock_pin connect [$block findNet $earliest]
    }
    puts "[$memory getName]: clock from $earliest once balanced, at [format %.3f [dict get $leaves $earliest]] ns"
}
estimate_parasitics -placement
foreach pin $memory_pins {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    regexp {^(.*_)[0-9]+$} [get_property $driver ref_name] -> family
    foreach size {4 8 16} {
        if {[get_property $pin slew_max] < $::env(MEMORY_CLOCK_SLEW)} break
        replace_cell $driver $family$size
        estimate_parasitics -placement
    }
}

# TRUNK RULE
# Every trunk net, from the clock pins to the partitions' pins and to the
# roots of the leaf trees, padding included, takes the grade's wide rule
# and stays on Metal4 and Metal5: each net on a pin of a trunk cell.
foreach inst [get_cells clk_pad_*] { lappend trunk_cells [$block findInst [get_full_name $inst]] }
set trunk_nets {}
foreach inst $trunk_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $trunk_nets} { lappend trunk_nets $net }
    }
}
set trunk_rule [long_life_trunk_rule]
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    keep_net_layers [$net getName] $::env(TRUNK_LAYERS)
}
puts "clock trunks: [llength $trunk_nets] nets, [join [lmap net $trunk_nets {$net getName}] {, }]"

# Skew and insertion as the plan defines them: arrivals at every register
# and macro clock pin, the partitions' insides included, without derates,
# at each corner.
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "clock latency at the $corner corner, without derates"
    report_clock_latency -include_internal_latency -corner $corner -digits 3 -clock clk_core
}

# RESET TREES
# A reset synchronizer's output reaches every register of its clock over
# the whole column, and the placer's repairs strung it as one chain of up
# to 45 buffers, whose release missed its recovery check by 0.06 ns at
# sign-off. Those buffers are taken out, and the net is built again as a
# tree: its sinks are halved along the longer side of their box until
# eight or fewer remain, with a buffer at the middle of each half.
proc reset_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend ::reset_buffers [$inst getName]
            lappend loads {*}[reset_loads [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc reset_tree {net loads} {
    if {[llength $loads] <= 8} {
        foreach iterm $loads { $iterm connect $net }
        return
    }
    set points [lmap iterm $loads {concat [[$iterm getInst] getLocation] [list $iterm]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
        set x [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / double([llength $part])}]]}]
        set y [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double([llength $part])}]]}]
        set name reset_tree_[incr ::reset_tree_count]
        set master [expr {[llength $part] > 8 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
        set output [odb::dbNet_create $::block ${name}_out]
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        reset_tree $output [lmap point $part {lindex $point 2}]
    }
}

set reset_tree_count 0
set synchronizers [lmap inst [$block getInsts] {expr {[string match *_rst.stage2* [$inst getName]] ? $inst : [continue]}}]
foreach sync $synchronizers {
    foreach iterm [[[$sync findITerm Q] getNet] getITerms] {
        set bypass [$iterm getInst]
        if {![string match sg13g2_mux2_* [[$bypass getMaster] getName]]} continue
        set net [[$bypass findITerm X] getNet]
        set reset_buffers {}
        set loads [reset_loads $net]
        if {[llength $loads] <= 64} continue
        if {[llength $reset_buffers]} { remove_buffers {*}$reset_buffers }
        foreach load $loads { $load disconnect }
        set before $reset_tree_count
        reset_tree $net $loads
        puts "[$sync getName]: [llength $loads] reset loads, [llength $reset_buffers] buffers taken out, [expr {$reset_tree_count - $before}] in the tree"
    }
}

# REPAIR
# The trunk and its padding stay as built.
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
read_sdc $::env(SDC)
estimate_parasitics -placement
source flow/repair.tcl
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

source flow/save.tcl
