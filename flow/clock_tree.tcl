source flow/open.tcl
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# Each memory's clock pin is taken off before the tree is built, so that the
# tree does not give the memories a branch of their own.
set memories {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    lappend memories $inst
    [$inst findITerm A_CLK] disconnect
}

# CLOCK GATES
# Each clock gate goes to the middle of the registers behind it, so that
# its branch of the tree spreads evenly from it. The gates are not copied:
# a copy for every 28 to 36 registers moved the latency by up to 0.3 ns
# from one setting to the next and cost up to 2,300 um2.
source flow/clock_nets.tcl
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![clock_gate $inst]} continue
    set points [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getLocation] : [continue]}}]
    if {![llength $points]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
}

# TEST ENABLE OF THE GATES
# With the gates among their registers, the one gate that makes their test
# enable drove 122 fF across the partition and missed the gates' setup by
# up to 1.9 ns. The repair buffers that placement put on the enable come
# out, the gates are taken in groups of up to 4 along the longer side of
# their box, each group behind an sg13g2_buf_8 at its middle, and the
# enable's gate goes to the middle of the buffers.
set enable_pins [lmap inst [$block getInsts] {expr {[clock_gate $inst] ? [$inst findITerm SCE] : [continue]}}]
set enable_driver [[net_driver [[lindex $enable_pins 0] getNet]] getInst]
while {[regexp {^sg13g2_buf_} [[$enable_driver getMaster] getName]]} {
    set enable_driver [[net_driver [[cell_input $enable_driver] getNet]] getInst]
}
set enable_net [[cell_output $enable_driver] getNet]
proc enable_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} continue
        lappend found [[$iterm getInst] getName] {*}[enable_buffers [[cell_output [$iterm getInst]] getNet]]
    }
    return $found
}
set placed_buffers [enable_buffers $enable_net]
if {[llength $placed_buffers]} { remove_buffers {*}$placed_buffers }
proc enable_groups {loads} {
    if {[llength $loads] <= 4} { return [list $loads] }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [enable_groups [lrange $sorted 0 [expr {$half - 1}]]] [enable_groups [lrange $sorted $half end]]]
}
set loads [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? [concat [list $iterm] [[$iterm getInst] getLocation]] : [continue]}}]
set points {}
foreach group [enable_groups $loads] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
    set name gate_enable_[llength $points]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
    }
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend points [list $x $y]
}
$enable_driver setLocation [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
puts "gate test enable: [llength $points] buffers for [llength $loads] gates, in place of [llength $placed_buffers] from placement"
detailed_placement

# TREES
# The kit's fanout limit of 8 holds on clock nets too, and each memory
# takes a clock cell of its own, so leaf clusters take 8 registers. The
# tree is built of sg13g2_inv_4 alone, which is 0.2 to 0.4 ns faster than
# a tree of buffers and takes back the delay of the clock gates. The routing
# rule goes onto the trunks alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)

# The tree is sized on estimated wires, while sign-off's slow corner reads
# 12% more capacitance than the extraction rules give, and repair leaves
# clock nets alone. So the tree is built to a tighter load limit than the
# design's; the constraints set the design's again once the tree stands.
set_max_capacitance $::env(CTS_MAX_LOAD) [current_design]
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -buf_list $::env(CTS_CELLS) -root_buf [lindex $::env(CTS_CELLS) 0] -apply_ndr none

# FIRST CELLS
# The first cells of each tree stand beside their clock pin, so that the
# trunk from the pin is a short wire under the grade's wide rule. With the
# first cell 230 um away the trunk left 10.5 um of Metal4 at single width
# at the pin.
set core [$block getCoreArea]
foreach net [clock_port_nets] {
    set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![tree_cell [$iterm getInst]]} continue
        set inst [$iterm getInst]
        set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        puts "[$inst getName]: beside the [[lindex [$net getBTerms] 0] getName] pin"
    }
}

# WIDE LEVELS
# The first levels of the core clock, whose cells each clock at least
# CTS_WIDE_SHARE of its sinks (those behind a gate counted under the cell
# that clocks the gate), carry every register's latency. A single inv_4
# there drove 36 to 53 fF, through which the pin's slew moved the latency
# by 0.15 ns, so these cells take CTS_WIDE_CELL.
set port_net [[$block findBTerm clk_core] getNet]
set total [llength [clock_sinks $port_net]]
set net $port_net
set depth 0
while {$net ne "NULL"} {
    set wide NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![tree_cell [$iterm getInst]]} continue
        set below [[cell_output [$iterm getInst]] getNet]
        set clocked [llength [clock_sinks $below]]
        if {$clocked >= $::env(CTS_WIDE_SHARE) * $total} {
            set wide [$iterm getInst]
            break
        }
    }
    if {$wide eq "NULL"} break
    $wide swapMaster [[ord::get_db] findMaster $::env(CTS_WIDE_CELL)]
    puts "clk_core level [incr depth]: [$wide getName] to $::env(CTS_WIDE_CELL), clocking $clocked of $total sinks"
    set net [[cell_output $wide] getNet]
}

# TRUNKS
# A trunk runs from a clock pin to the first cell of its tree, and takes the
# grade's wide rule.
set trunk_rule [long_life_trunk_rule]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_name $source]] getNet]
        assign_ndr -ndr $trunk_rule -net [$net getName]
        puts "clock trunk [$net getName]: rule $trunk_rule"
    }
}

# MEMORY CLOCKS
# A memory's capture registers, which its outputs feed, sit behind a read
# gate. The memory takes a copy, beside its clock pin, of the tree cell
# that drives the clock of that gate, so that it is clocked at the gate's
# input and leaves the gate's delay to the read. Where the capture
# registers are not gated, the copy is of the cell that drives them.
foreach memory $memories {
    set clock_pin [$memory findITerm A_CLK]
    set counts {}
    foreach iterm [$memory getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set register_clock [[$load getInst] findITerm CLK]
            if {[[$load getMTerm] getName] ne "D" || $register_clock eq "NULL"} continue
            set driver [[net_driver [$register_clock getNet]] getInst]
            set cell $driver
            while {[tree_cell $cell]} {
                set above [[cell_input $cell] getNet]
                if {[net_driver $above] eq "NULL"} break
                set cell [[net_driver $above] getInst]
            }
            if {[clock_gate $cell] && [net_driver [[$cell findITerm CLK] getNet]] ne "NULL"} {
                set driver [[net_driver [[$cell findITerm CLK] getNet]] getInst]
            }
            dict incr counts [$driver getName]
        }
    }
    if {![dict size $counts]} { error "[$memory getName] feeds no clocked register" }
    set source [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
    set copy [odb::dbInst_create $block [$source getMaster] [regsub -all {[^A-Za-z0-9]+} [$memory getName] _]_clock]
    set output [odb::dbNet_create $block [$copy getName]_net]
    $output setSigType CLOCK
    [cell_input $copy] connect [[cell_input $source] getNet]
    [cell_output $copy] connect $output
    $clock_pin connect $output
    set pin_box [$clock_pin getBBox]
    $copy setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [[$copy getMaster] getHeight]}]
    $copy setPlacementStatus PLACED
    puts "[$memory getName]: clock from [$copy getName], a copy of [$source getName] ([[$source getMaster] getName])"
}

# SPLIT OF CLOCK NETS
# Placement estimates read the long wires between tree levels 1.3 to 1.4
# times low against extraction, so a net's wire is taken times
# CTS_ESTIMATE_FACTOR. Every split left to the routed ECO comes after its
# clock balance: repeaters halfway on the first levels' wires took the
# latest register from 1.58 to 2.10 ns at the slow corner.
set clock_split_count 0
puts "clock nets split or repeated: [split_clock_nets clk_split $::env(CTS_MAX_LOAD) $::env(CTS_ESTIMATE_FACTOR) 1]"
detailed_placement

# TIMING WITH THE TREE
# The constraints are read again now that the tree is built, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# MEMORY CLOCK SLEW
# A memory's setup and hold tables rise steeply with its clock slew, so its
# clock cell grows, within its own kind, until the slew at its clock pin is
# sharp.
foreach memory $memories {
    set clock_pin [get_pins [$memory getName]/A_CLK]
    set leaf_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set kind [regsub {_[0-9]+$} [get_property [get_lib_cells -of_objects $leaf_cell] name] ""]
    foreach size {2 4 8} {
        if {[get_property $clock_pin slew_max] <= $::env(MEMORY_CLOCK_SLEW)} break
        replace_cell $leaf_cell ${kind}_$size
        estimate_parasitics -placement
    }
    puts "[get_full_name $clock_pin]: slew [format %.3f [get_property $clock_pin slew_max]] ns behind [get_property [get_lib_cells -of_objects $leaf_cell] name]"
}
report_clock_skew -digits 3

source flow/repair.tcl
detailed_placement
check_placement -verbose

# REPORT
# The spread of the sinks is reported without derates, and left as it is:
# the routed ECO balances the branches on extracted wires.
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
unset_timing_derate
foreach net [clock_port_nets] { sink_spread $net "at the tree, without derates" }

source flow/save.tcl
