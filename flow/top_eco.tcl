set ::clock_tree_built 1
source flow/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# WEAK DRIVERS ON LONG NETS
# The router's timer reads the slew of a weak driver on a long routed net
# far sharper than sign-off does: a buf_1 on 672 um of Metal3 read 0.19 ns
# here on sign-off's own parasitics and 1.39 ns at sign-off, against the
# grade's 1.0 ns. Every driver on a signal net with over 250 um of wire is
# therefore sized up within its function, to drive 4 at least, or 8 over
# 500 um, as far as the library has the size; a delay cell, which has no
# larger size, gets an sg13g2_buf_4 behind it to drive the wire.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    return [expr {[$wire getLength] / double($::micron)}]
}
set sized {}
set helped {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set length [wire_length $net]
    if {$length <= 250} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        if {![regexp {^(sg13g2_\w+_)([0-9]+)$} [[$inst getMaster] getName] -> family drive]} continue
        set wanted [expr {$length > 500 ? 8 : 4}]
        if {$drive >= $wanted} continue
        set best NULL
        foreach size {2 4 8 16} {
            if {$size <= $drive || $size > $wanted} continue
            set master [$db findMaster $family$size]
            if {$master ne "NULL"} { set best $master }
        }
        if {$best eq "NULL"} {
            lassign [$inst getLocation] x y
            dict set helped [$net getName] [list [expr {$x / double($micron)}] [expr {$y / double($micron)}] [[$inst getMaster] getName] [format %.0f $length]]
            continue
        }
        dict set sized [$inst getName] [list [[$inst getMaster] getName] [$best getName] [format %.0f $length]]
    }
}

# LONG NETS
# A net between two strips of the memory column runs round a pair of
# memories through the logic west of them, up to 3 mm for two pins 500 um
# apart; one of 2.3 mm behind an sg13g2_inv_8 read 1.19 ns of slew at
# sign-off. Every routed net of over 2 mm gets a repeater at its middle: west
# of the memory column at its pins' mean height when all its pins lie east
# of the column's edge, else at its pins' centre.
set memory_x [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? [[$inst getBBox] xMin] : [continue]}}]]
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [wire_length $net] <= 2000} continue
    set points {}
    set kept 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} { set kept 1 }
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y [$iterm isOutputSignal]]
    }
    if {$kept || [lsearch -index 2 $points 1] < 0} continue
    set east [expr {[tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]] > $memory_x}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set x [expr {$east ? $memory_x - 20 * $micron : [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    lappend long_nets [list [$net getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}] [format %.0f [wire_length $net]]]
}

# The fill makes way, the repeaters go in and the cells change size in
# place, and only the nets that they touch are routed again.
remove_fillers
global_route -start_incremental
foreach long $long_nets {
    lassign $long name x y length
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x $y] -buffer_name long_net_repeater -net_name long_net_repeater_net
}
dict for {name change} $sized {
    lassign $change from to length
    [$block findInst $name] swapMaster [$db findMaster $to]
}
dict for {name place} $helped {
    lassign $place x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -location [list $x $y] -buffer_name weak_driver_buffer -net_name weak_driver_buffer_net
}
detailed_placement

# USEFUL SKEW
# A register on a path within SKEW_SLACK of failing, which repair could
# only resize, gets its clock later by buffers on its own clock pin: the
# divider's source registers of the tracker read 0.07 ns short here, with
# their clock 7 ps after their launch's, and 6 ns of setup beyond their
# outputs. The choice reads the routed parasitics of the ECO before this
# one, at each corner's capacitance. A register takes no more buffers than
# its own outputs' setup beyond SKEW_ROOM allows, and no more than
# SKEW_LIMIT of offset, the top's share of the flat core clock skew less
# the balance's tolerance; hold is repaired after.
if {[info exists ::env(RC_CORNERS)] && $::env(RC_CORNERS) ne ""} {
    foreach {corner factor} $::env(RC_CORNERS) {
        read_spef -corner $corner [string map [list .routed.spef .$corner.spef] $::env(ROUTED_SPEF)]
    }
} else {
    read_spef $::env(ROUTED_SPEF)
}
set skewed {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $::env(SKEW_SLACK)] {
    set capture_pin [get_property $path endpoint_clock_pin]
    set start [get_property $path startpoint]
    if {$capture_pin eq "" || [get_property [get_cells -of_objects $capture_pin] is_macro]} continue
    set launch_cell [get_cells -quiet -of_objects $start]
    if {$launch_cell eq "" || [get_property $launch_cell is_macro]} continue
    set launch_pin [get_pins -quiet [get_full_name $launch_cell]/CLK]
    if {$launch_pin eq ""} continue
    set register [get_cells -of_objects $capture_pin]
    set output [get_pins -quiet [get_full_name $register]/Q]
    if {$output eq "" || [dict exists $skewed [get_full_name $register]]} continue
    set room [expr {[get_property $output slack_max] - $::env(SKEW_ROOM)}]
    set wanted [expr {int(ceil(($::env(SKEW_SLACK) - [get_property $path slack]) / $::env(SKEW_STEP)))}]
    set count [expr {min($wanted, int(floor($room / $::env(SKEW_STEP))), int(floor($::env(SKEW_LIMIT) / $::env(SKEW_STEP))))}]
    if {$count < 1} continue
    dict set skewed [get_full_name $register] [list $capture_pin $count]
}
estimate_parasitics -placement
dict for {name move} $skewed {
    lassign $move pin count
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name useful_skew -net_name useful_skew_net
    }
}
puts "useful skew: [dict size $skewed] registers clocked later"
dict for {name move} $skewed {
    puts "  $name: [lindex $move 1] buffers"
}

# HOLD AT THE PORTS
# An input port is timed from the register whose clock arrives nearest the
# core clock's mean, and which register that is depends on the registers
# counted and on the wires read. The flow's estimate, sign-off and the flat
# check over both levels put the launch of shot_ack up to 0.11 ns apart, so
# a top register that an input port reaches within PORT_HOLD_MARGIN of the
# flow's hold margin gets that much more hold uncertainty at its clock pin
# (0.05 ns in the constraints) before hold is repaired. The partitions and
# memories are left out: their view holds their own margins.
proc pad_port_holds {} {
    set uncertainty [expr {0.05 + $::env(PORT_HOLD_MARGIN)}]
    set within [expr {$::env(HOLD_MARGIN) + $::env(PORT_HOLD_MARGIN)}]
    set padded {}
    foreach port [get_ports -filter "direction == input"] {
        if {[llength [get_clocks -quiet [get_name $port]]]} continue
        foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $within] {
            set clock_pin [get_property $path endpoint_clock_pin]
            if {$clock_pin eq "" || [get_property [get_cells -of_objects $clock_pin] is_macro]} continue
            dict set padded [get_full_name $clock_pin] 1
        }
    }
    foreach name [dict keys $padded] {
        set_clock_uncertainty -hold $uncertainty [get_pins $name]
    }
    return [dict size $padded]
}
# HOLD AT THE PARTITIONS
# Paths into a partition's inputs end on the hold checks of its timing
# view, which sign-off read up to 0.04 ns tighter than the flow (the
# sample ports straight into the partitions most of all), so the
# partitions' two clock pins take PARTITION_HOLD_MARGIN more hold uncertainty.
proc pad_partition_holds {} {
    set partitions [get_cells -filter "ref_name == beam_partition"]
    foreach partition $partitions {
        foreach clock {clk_core clk_sample} {
            set_clock_uncertainty -hold [expr {0.05 + $::env(PARTITION_HOLD_MARGIN)}] [get_pins [get_full_name $partition]/$clock]
        }
    }
    return [llength $partitions]
}
estimate_parasitics -placement
puts "end-of-life: registers padded at the ports: [pad_port_holds]"
puts "end-of-life: partitions padded: [pad_partition_holds]"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# HOLD IN SHIFT
# The earlier stages repair the end-of-life mode, in which the reset ports
# and the crossings have no hold check. In shift every clock runs from one
# tester edge, so hold and removal are repaired once more under the shift
# constraints, on estimated wires and with the shift stage's margin, which
# covers the measured gap to sign-off on scan hops (a hop repaired to
# +0.066 ns here read -0.002 ns at sign-off with the general margin). The shift
# constraints go into a mode of their own, which drops the end-of-life
# ones: read over them, they would keep its false hold paths from the reset
# ports and between the clocks. The stage times nothing after this.
set_mode shift
set ::SIGNOFF_MODE shift
read_sdc $::env(SDC)
unset ::SIGNOFF_MODE
estimate_parasitics -placement
puts "shift: registers padded at the ports: [pad_port_holds]"
puts "shift: partitions padded: [pad_partition_holds]"
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
report_worst_slack -min -digits 3
detailed_placement
global_route -end_incremental
puts "long nets given a repeater: [llength $long_nets]"
puts "weak drivers sized up: [dict size $sized], given a buffer: [dict size $helped]"
dict for {name change} $sized {
    lassign $change from to length
    puts "  $name: $from to $to on $length um"
}

# ROUTE AND FILL
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_OUTPUT).antenna.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

source flow/save.tcl
