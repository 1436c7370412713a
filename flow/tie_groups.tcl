# TIED PINS IN GROUPS
# Synthesis leaves one tie cell for each value, and repair then gives every
# tied memory pin a tie of its own and splits the registers' tied resets
# into small ties (in the partition, 568 memory ties and ties of about
# five, 6,546 um2 of ties in all). group_ties puts the tied pins instead in groups of up to
# SIZE, those of one memory along its edge and the others by location, each
# group behind a tie at its middle, and holds these nets from repair. The
# ties of the lockup latches stay as the scan stitching made them.
proc tie_split {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set count [expr {([llength $sorted] + $size - 1) / $size}]
    set first [expr {$size * ($count / 2)}]
    return [concat [tie_split [lrange $sorted 0 [expr {$first - 1}]] $size] [tie_split [lrange $sorted $first end] $size]]
}

proc tie_load_point {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$iterm getInst] getLocation]
}

proc group_ties {size} {
    set block [ord::get_db_block]
    set tie_count 0
    set tied_pins 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_tie* [$master getName]] || [string match scan_lockup_* [$inst getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
        if {$output eq ""} continue
        set net [$output getNet]
        if {[$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        set by_owner {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set owner [expr {[[[$iterm getInst] getMaster] isBlock] ? [[$iterm getInst] getName] : "registers"}]
            dict lappend by_owner $owner [concat [list $iterm] [tie_load_point $iterm]]
        }
        if {[dict size $by_owner] == 0} continue
        set output_name [[$output getMTerm] getName]
        dict for {owner loads} $by_owner {
            foreach group [tie_split $loads $size] {
                set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
                set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
                set name tie_group_$tie_count
                set tie [odb::dbInst_create $block $master $name]
                set group_net [odb::dbNet_create $block ${name}_net]
                foreach load $group {
                    [lindex $load 0] disconnect
                    [lindex $load 0] connect $group_net
                }
                [$tie findITerm $output_name] connect $group_net
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                $group_net setDoNotTouch 1
                incr tie_count
                incr tied_pins [llength $group]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    puts "ties: $tie_count for $tied_pins pins, in groups of up to $size"
}
