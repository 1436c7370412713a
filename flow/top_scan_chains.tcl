source flow/open.tcl
source tools/route_hooks.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CLOCK OF A FLOP
# The port that a clock net comes from, back through buffers, inverters and
# clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                set next [[$inst findITerm CLK] getNet]
                break
            }
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
            }
            if {[llength $inputs] == 1} { set next [lindex $inputs 0] }
        }
        set net $next
    }
    return ""
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk_core clk_reg}} { error "[$inst getName] is clocked from '$clock'" }
    lassign [$inst getLocation] x y
    dict set flops [$inst getName] [list $inst $clock $x $y]
}

# SYNCHRONIZER STAGES
# The first stage of every synchronizer, data or reset, is named stage1. It
# enters the chain right before the flop that it feeds, so its output still
# reaches that flop alone and no chain can end on it.
set follower {}
dict for {name flop} $flops {
    if {![string match *.stage1* $name]} continue
    foreach iterm [[[[lindex $flop 0] findITerm Q] getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops $load]} { dict set follower $name $load }
    }
    if {![dict exists $follower $name]} { error "$name feeds no second stage" }
}
set followers [dict values $follower]

# UNITS
# A unit is a flop, or a first stage with its second, at the place of the
# first.
set core_units {}
set register_units {}
dict for {name flop} $flops {
    if {$name in $followers} continue
    lassign $flop inst clock x y
    set names [list $name]
    if {[dict exists $follower $name]} { lappend names [dict get $follower $name] }
    if {$clock eq "clk_core"} {
        lappend core_units [list $names $clock $x $y]
    } else {
        lappend register_units [list $names $clock $x $y]
    }
}

# CHAIN SHARES
# Four bands of the column from north to south, with equal counts of core
# flops. The register port's flops join the chain of the band that holds
# their middle.
set chains {8 9 10 11}
set core_units [lsort -real -decreasing -index 3 $core_units]
set band_size [expr {int(ceil([llength $core_units] / double([llength $chains])))}]
set bands {}
foreach chain $chains {
    set first [expr {[lsearch -exact $chains $chain] * $band_size}]
    lappend bands [lrange $core_units $first [expr {$first + $band_size - 1}]]
}
set register_y 0.0
foreach unit $register_units { set register_y [expr {$register_y + [lindex $unit 3]}] }
set register_y [expr {$register_y / max(1, [llength $register_units])}]
set register_band 0
foreach band $bands {
    if {$register_y >= [lindex [lindex $band end] 3]} break
    incr register_band
}

# ORDER
# Every scan port is on the north edge, so each chain runs west through the
# northern half of its band and back east through the southern half, in
# columns 40 um wide, down one and up the next.
proc serpentine {units eastward} {
    set width [expr {40 * $::micron}]
    set columns {}
    foreach unit $units { dict lappend columns [expr {int([lindex $unit 2] / $width)}] $unit }
    set keys [lsort -integer [dict keys $columns]]
    if {!$eastward} { set keys [lreverse $keys] }
    set ordered {}
    set downward 1
    foreach key $keys {
        set column [lsort -real -decreasing -index 3 [dict get $columns $key]]
        if {!$downward} { set column [lreverse $column] }
        lappend ordered {*}$column
        set downward [expr {!$downward}]
    }
    return $ordered
}

# The register port's flops go in as one run, at the place in the chain
# nearest their middle, so the chain changes clock twice.
proc insert_run {order run} {
    if {![llength $run]} { return $order }
    set x 0.0
    set y 0.0
    foreach unit $run {
        set x [expr {$x + [lindex $unit 2]}]
        set y [expr {$y + [lindex $unit 3]}]
    }
    set x [expr {$x / [llength $run]}]
    set y [expr {$y / [llength $run]}]
    set best 1
    set best_distance Inf
    for {set index 1} {$index < [llength $order]} {incr index} {
        set unit [lindex $order $index]
        set distance [expr {abs([lindex $unit 2] - $x) + abs([lindex $unit 3] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return [linsert $order $best {*}[serpentine $run 1]]
}

set orders {}
foreach chain $chains band $bands {
    set half [expr {[llength $band] / 2}]
    set order [serpentine [lrange $band 0 [expr {$half - 1}]] 0]
    lappend order {*}[serpentine [lrange $band $half end] 1]
    if {[lsearch -exact $chains $chain] == $register_band} { set order [insert_run $order $register_units] }
    lappend orders $order
}

# STITCHING
# Each scan input takes the output of the flop before it. Where the clock
# changes, a lockup latch clocked by the flop before it, open while that
# clock is low, holds the bit for half a period, so the two clocks may be
# pulsed together in shift. Its reset is tied off.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc add_lockup {chain number data clock_net x y} {
    set name scan_lockup_${chain}_$number
    set latch [odb::dbInst_create $::block $::latch_master $name]
    set tie [odb::dbInst_create $::block $::tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $::block ${name}_reset_b]
    set output [odb::dbNet_create $::block ${name}_q]
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm RESET_B] connect $tie_net
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm Q] connect $output
    place_at $latch $x $y
    place_at $tie $x $y
    return [list $name $output]
}

# The RTL ties the top's scan outputs low. The constant's driver leaves the
# port's net, and goes once it drives nothing else.
proc free_port_net {bterm} {
    set net [$bterm getNet]
    set others [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $others]} {
        set fresh [odb::dbNet_create $::block [$bterm getName]_scan]
        $bterm connect $fresh
        return $fresh
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach pin [$driver getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
    }
    return $net
}

# SCAN ENABLE OF THE PARTITIONS
# The partitions take the scan enable on a net of their own, behind a
# buffer at the port and apart from the top's scan flops, so that repair
# buffers the run down the spine to each partition's pin for its timing
# alone. That run of up to 2 mm has under a quarter of the period, since
# the partition takes 45% of it and the pin's outside 30%, so it keeps to
# Metal4 and Metal5, whose resistance is a quarter of Metal2's.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set partition_enable [odb::dbNet_create $block scan_en_partitions]
set enable_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] scan_en_partition_buffer]
[$enable_buffer findITerm A] connect $enable_net
[$enable_buffer findITerm X] connect $partition_enable
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "beam_partition"} continue
    set pin [$inst findITerm scan_en]
    $pin disconnect
    $pin connect $partition_enable
}
set pin_box [[lindex [$enable_port getBPins] 0] getBBox]
place_at $enable_buffer [$pin_box xMin] [expr {[$pin_box yMin] - 20 * $micron}]
keep_net_layers scan_en_partitions Metal4-Metal5

# RESET OF THE PARTITIONS
# The core reset enters the east edge and reaches the four partitions'
# reset pins over some 1.3 mm. Left to repair, that run was strung with
# small buffers and inverter pairs that sign-off read 0.17 ns past the
# bound into the partitions on one layout and 0.21 ns within it on
# another. It is built here as a trunk of sg13g2_buf_16 on Metal4 and
# Metal5: a buffer at the port, one in the spine level with the middle of
# the partitions' pins, and one for each pair of partitions. Repair leaves
# its cells and nets as they are.
set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "beam_partition" ? $inst : [continue]}}]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set reset_port [$block findBTerm rst_core_n]
set reset_pins [lmap inst $partitions {$inst findITerm rst_core_n}]
set reset_master [$db findMaster sg13g2_buf_16]
set reset_cells {}
set reset_nets {}
proc add_reset_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::reset_master $name]
    set output [odb::dbNet_create $::block ${name}_out]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    place_at $inst [expr {round($x)}] [expr {round($y)}]
    lappend ::reset_cells $inst
    lappend ::reset_nets $output
    return $output
}
proc pin_y {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set pin_box [[lindex [$reset_port getBPins] 0] getBBox]
set spine_x [expr {[[[lindex $partitions 0] getBBox] xMax] + 60 * $micron}]
set reset_ys [lmap pin $reset_pins {pin_y $pin}]
set entry [add_reset_buffer reset_partition_entry [expr {[$pin_box xMin] - 40 * $micron}] [pin_y [lindex [$reset_port getBPins] 0]] [$reset_port getNet]]
set spine [add_reset_buffer reset_partition_spine $spine_x [expr {([tcl::mathfunc::max {*}$reset_ys] + [tcl::mathfunc::min {*}$reset_ys]) / 2}] $entry]
foreach pair {{0 1} {2 3}} side {north south} {
    set y [expr {([lindex $reset_ys [lindex $pair 0]] + [lindex $reset_ys [lindex $pair 1]]) / 2}]
    set half [add_reset_buffer reset_partition_$side [expr {$spine_x - 30 * $micron}] $y $spine]
    foreach copy $pair {
        set pin [lindex $reset_pins $copy]
        $pin disconnect
        $pin connect $half
    }
}
foreach net $reset_nets {
    keep_net_layers [$net getName] Metal4-Metal5
    $net setDoNotTouch 1
}
set_dont_touch [lmap inst $reset_cells {$inst getName}]
puts "partition reset trunk: [llength $reset_cells] buffers"

# SCAN ENABLE TREE
# The top's own loads of scan_en, some 7,600 scan enables over the whole
# column, take it through a tree of sg13g2_buf_8 built here bottom up. The
# loads of a level are taken in rows of 30 um, each row along x in turns
# east and west, and cut into runs of 8, the kit's fanout limit; the
# buffers of one level are the loads of the next, until the port drives at
# most 7. An even tree gives every scan enable about the same delay, so the
# far ones meet setup within the pin's budget and the near ones need no
# hold padding at the port, where repair had put a delay cell of 0.89 ns
# ahead of all. A run never holds loads of two strips of the memory
# column, or of a strip and the logic west of it, which lie close but far
# apart by route. The upper levels, whose nets span the column, use
# sg13g2_buf_16. Repair leaves the tree's cells as they are.
set memory_boxes [lmap inst [$block getInsts] {expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? [$inst getBBox] : [continue]}}]
set memory_x [tcl::mathfunc::min {*}[lmap box $memory_boxes {$box xMin}]]
set memory_ys [lsort -integer [concat {*}[lmap box $memory_boxes {list [$box yMin] [$box yMax]}]]]
proc region {x y} {
    if {$x < $::memory_x} { return west }
    set index 0
    foreach edge $::memory_ys {
        if {$y < $edge} break
        incr index
    }
    return strip_[expr {$index / 4}]
}
set tree_fanout 8
set tree_row [expr {30 * $micron}]
proc clusters {loads} {
    set regions {}
    foreach load $loads { dict lappend regions [region [lindex $load 1] [lindex $load 2]] $load }
    set found {}
    dict for {name members} $regions {
        set keyed {}
        foreach load $members {
            set row [expr {int([lindex $load 2] / $::tree_row)}]
            set along [expr {$row % 2 ? -[lindex $load 1] : [lindex $load 1]}]
            lappend keyed [list $row $along $load]
        }
        set ordered [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
        for {set first 0} {$first < [llength $ordered]} {incr first $::tree_fanout} {
            lappend found [lrange $ordered $first [expr {$first + $::tree_fanout - 1}]]
        }
    }
    return $found
}
proc buffers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $inst eq $::enable_buffer} continue
        lappend found [$inst getName] {*}[buffers_below [[$inst findITerm X] getNet]]
    }
    return $found
}
set placed_buffers [buffers_below $enable_net]
if {[llength $placed_buffers]} { remove_buffers {*}$placed_buffers }
set tree_master [$db findMaster sg13g2_buf_8]
set upper_master [$db findMaster sg13g2_buf_16]
set level_loads {}
foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $enable_buffer} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend level_loads [list $iterm $x $y]
}
set tree_cells {}
set level 0
while {[llength $level_loads] > 7} {
    incr level
    set next {}
    foreach group [clusters $level_loads] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set name scan_en_tree_${level}_[llength $tree_cells]
        set buffer [odb::dbInst_create $block [expr {$level >= 3 ? $upper_master : $tree_master}] $name]
        set net [odb::dbNet_create $block ${name}_out]
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $enable_net
        place_at $buffer [expr {round($x)}] [expr {round($y)}]
        lappend tree_cells $name
        lappend next [list [$buffer findITerm A] $x $y]
    }
    set level_loads $next
}
set_dont_touch $tree_cells
puts "scan enable tree: [llength $tree_cells] buffers in $level levels, in place of [llength $placed_buffers] from placement"

set listing [open $::env(SCAN_CHAINS) w]
puts $listing "chain\tposition\tkind\tclock\tinstance"
foreach chain $chains order $orders {
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set data [$input_port getNet]
    if {$data eq "NULL"} {
        set data [odb::dbNet_create $block "scan_in_$chain"]
        $input_port connect $data
    }
    set clock clk_core
    set clock_net NULL
    set position 0
    set lockups 0
    foreach unit $order {
        foreach name [lindex $unit 0] {
            lassign [dict get $flops $name] inst flop_clock x y
            if {$flop_clock ne $clock} {
                lassign [add_lockup $chain [incr lockups] $data $clock_net $x $y] latch data
                puts $listing "$chain\t$position\tlockup\t$clock\t$latch"
            }
            set scan_input [$inst findITerm SCD]
            $scan_input disconnect
            $scan_input connect $data
            puts $listing "$chain\t[incr position]\tflop\t$flop_clock\t[string map {\\ {}} $name]"
            set data [[$inst findITerm Q] getNet]
            set clock $flop_clock
            set clock_net [[$inst findITerm CLK] getNet]
        }
    }
    if {$clock ne "clk_core"} { error "chain $chain ends on $clock" }
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set output [free_port_net $output_port]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $data
    [$buffer findITerm X] connect $output
    set pin_box [[lindex [$output_port getBPins] 0] getBBox]
    place_at $buffer [$pin_box xMin] [expr {[$pin_box yMin] - 20 * $micron}]
    puts "scan chain $chain: $position flops, $lockups lockup latches"
}
close $listing

# TIES
# Repair gave each of the 1,130 tied pins of the six memories a tie of its
# own, in the strips in front of them.
source flow/tie_groups.tcl
group_ties 8

source flow/save.tcl
