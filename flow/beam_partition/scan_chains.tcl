source flow/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# OUTPUT REGISTERS
# The placer puts a register that drives an output port beside the logic
# that feeds it, up to 1,265 um from its port (acq_ready), and its wire out
# then reaches the port through a string of small repair buffers, which the
# timing view reads apart from the level's own timing. Such a register is
# pulled straight towards its port until it lies within OUTPUT_REACH, and
# detailed placement legalizes it with the rest. The chains below are
# stitched on the pulled places.
set reach [expr {$::env(OUTPUT_REACH) * $micron}]
set pulled 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set net [$bterm getNet]
    set register NULL
    while {$net ne "NULL" && $register eq "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                set register $inst
            } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    if {$register eq "NULL"} continue
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance <= $reach} continue
    set share [expr {double($reach) / $distance}]
    $register setLocation [expr {round($pin_x + ($x - $pin_x) * $share)}] [expr {round($pin_y + ($y - $pin_y) * $share)}]
    puts "[$register getName]: pulled from [format %.0f [expr {$distance / double($micron)}]] um to within $::env(OUTPUT_REACH) um of [$bterm getName]"
    incr pulled
}
puts "output registers pulled towards their ports: $pulled"

# CLOCK OF A NET
# The port that a net comes from, back through buffers, inverters and
# clock gates.
proc source_port {net} {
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
# The scan ports are timed against the core clock, so every chain starts
# and ends on a core flop.
set port_clock clk_core
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { error "[$inst getName] has a clock that reaches no port" }
    lassign [$inst getLocation] x y
    dict set flops [$inst getName] [list $inst $clock $x $y]
}

# SYNCHRONIZER STAGES
# Both synchronizer modules name their first stage stage1. It goes into the
# chain right ahead of the flop that it feeds, so that its output still
# reaches one flop alone and no chain can end on it.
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
set units {}
dict for {name flop} $flops {
    if {$name in $followers} continue
    lassign $flop inst clock x y
    set names [list $name]
    if {[dict exists $follower $name]} { lappend names [dict get $follower $name] }
    lappend units [list $names $clock $x $y]
}

# CHAIN SHARES
# Chain 1 takes the northern core flops, chain 0 the rest of the core and
# every flop of the other clocks, in equal counts.
set total [dict size $flops]
set core_units [lsort -real -decreasing -index 3 [lsearch -all -inline -index 1 -exact $units $port_clock]]
set other_units [lsearch -all -inline -index 1 -not -exact $units $port_clock]
set shares {{} {}}
set count 0
foreach unit $core_units {
    if {$count < $total / 2} {
        lset shares 1 [concat [lindex $shares 1] [list $unit]]
        incr count [llength [lindex $unit 0]]
    } else {
        lset shares 0 [concat [lindex $shares 0] [list $unit]]
    }
}

# ORDER
# Both scan ports of a chain lie on the east edge, so each chain runs west
# through the northern half of its core flops and back east through the
# southern half, in columns 40 um wide, up one and down the next. Chain 0
# takes the other clocks' flops at its western end.
proc serpentine {units westward} {
    set width [expr {40 * $::micron}]
    set columns {}
    foreach unit $units { dict lappend columns [expr {int([lindex $unit 2] / $width)}] $unit }
    set keys [lsort -integer [dict keys $columns]]
    if {$westward} { set keys [lreverse $keys] }
    set ordered {}
    set upward 1
    foreach key $keys {
        set column [lsort -real -index 3 [dict get $columns $key]]
        if {!$upward} { set column [lreverse $column] }
        lappend ordered {*}$column
        set upward [expr {!$upward}]
    }
    return $ordered
}

set orders {}
foreach chain {0 1} {
    set share [lsort -real -decreasing -index 3 [lindex $shares $chain]]
    set half [expr {[llength $share] / 2}]
    set order [serpentine [lrange $share 0 [expr {$half - 1}]] 1]
    if {$chain == 0} { lappend order {*}[serpentine $other_units 0] }
    lappend order {*}[serpentine [lrange $share $half end] 0]
    lappend orders $order
}

# STITCHING
# Each scan input takes the output of the flop before it. Where the clock
# changes, a lockup latch clocked by the flop before it, open while that
# clock is low, holds the bit for half a period, so the two clocks may be
# pulsed together in shift. Its reset is tied off.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_1]

proc place_beside {inst x y} {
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
    place_beside $latch $x $y
    place_beside $tie $x $y
    return [list $name $output]
}

# The constant that stood in for a chain's output goes, with its tie cell
# once that drives nothing else.
proc drop_constant_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : [continue]}}]
        odb::dbInst_destroy $driver
        foreach input $inputs {
            if {$input eq "NULL"} continue
            set loads [lmap pin [$input getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $loads] || [llength [$input getBTerms]]} continue
            foreach pin [$input getITerms] { odb::dbInst_destroy [$pin getInst] }
            odb::dbNet_destroy $input
        }
    }
}

set listing [open $::env(SCAN_CHAINS) w]
puts $listing "chain\tposition\tkind\tclock\tinstance"
foreach chain {0 1} order $orders {
    set data [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clock $port_clock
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
    if {$clock ne $port_clock} { error "chain $chain ends on $clock" }
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set output [$output_port getNet]
    drop_constant_driver $output
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $data
    [$buffer findITerm X] connect $output
    set pin_box [[lindex [$output_port getBPins] 0] getBBox]
    place_beside $buffer [expr {[$pin_box xMin] - 20 * $micron}] [$pin_box yMin]
    puts "scan chain $chain: $position flops, $lockups lockup latches"
}
close $listing

# SCAN ENABLE TREE
# The scan enable reaches every flop's scan enable and the clock gates' test
# enable, 1,859 loads. Left to repair, it became a string of up to 27
# buffers, and its path to the sample clock's held words missed their 8 ns
# bound by 0.66 ns on the routed partition. It takes a tree instead, built
# bottom up. The loads of a level are cut across the longer side of their
# box into groups of a level's size, and a buffer at the middle of each
# group drives it. A group of 8 scan enables alone takes 35 fF of the
# 51 fF that repair leaves a net, so the scan enables go in groups of 6
# behind sg13g2_buf_1, and the levels above in groups of 4. The buffers of
# one level are the loads of the next, up to a single root. The root
# stands beside the port, which would otherwise drive 163 fF of wire to the
# middle of the partition. The gate that makes the clock gates' test enable
# is not a scan enable: it hangs on the root, and the clock tree stage
# places it among the gates. Repair may size and rebuild the tree: kept as
# built, it could only be buffered around, which cost more cells for less
# slack on the path to the held words.
set enable_net [[$block findBTerm scan_en] getNet]
proc groups {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set count [expr {([llength $sorted] + $size - 1) / $size}]
    set first [expr {$size * ($count / 2)}]
    return [concat [groups [lrange $sorted 0 [expr {$first - 1}]] $size] [groups [lrange $sorted $first end] $size]]
}
set level_loads {}
set other_loads {}
foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "SCE"} {
        lappend other_loads $iterm
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend level_loads [list $iterm $x $y]
}
set tree_cells {}
set level 0
while {[llength $level_loads] > 1} {
    incr level
    set master [$db findMaster [lindex {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} [expr {min($level, 4) - 1}]]]
    set next {}
    foreach group [groups $level_loads [expr {$level == 1 ? 6 : 4}]] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set name scan_en_tree_${level}_[llength $tree_cells]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_out]
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $enable_net
        place_beside $buffer [expr {round($x)}] [expr {round($y)}]
        lappend tree_cells $name
        lappend next [list [$buffer findITerm A] $x $y]
    }
    set level_loads $next
}
set root [$block findInst [lindex $tree_cells end]]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
place_beside $root [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
foreach iterm $other_loads {
    $iterm disconnect
    $iterm connect [[$root findITerm X] getNet]
}
puts "scan enable tree: [llength $tree_cells] buffers in $level levels, root beside the port, [llength $other_loads] other loads on the root"

# TIES
source flow/tie_groups.tcl
group_ties 8

source flow/save.tcl
