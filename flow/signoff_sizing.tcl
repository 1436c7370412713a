# SIZING ON SIGN-OFF'S PARASITICS
# The router's timer reads the top's last setup paths and long nets up to
# 0.18 ns better than sign-off does, on sign-off's own parasitics too, so the
# last sizing is chosen in the open timer that sign-off runs, on the
# parasitics that sign-off extracted from the routed layout, with one corner
# and one mode loaded as sign-off has them. It writes a list of cells to
# size; the router's session applies it on the routed database.
#
# Environment: LEF and LIBERTY (lists), STAGE_INPUT (the routed DEF), SDC,
# SPEF, SIGNOFF_MODE and SIGNOFF_ROLE, SETUP_TARGET (ns of setup slack to
# reach), SLEW_TARGET (ns of transition to stay under), MAX_CHANGES, and
# CHANGES, the list written: one line a cell, its name, its master and the
# master it takes.
foreach library $::env(LIBERTY) { read_liberty $library }
foreach lef $::env(LEF) { read_lef $lef }
read_def $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set setup_target $::env(SETUP_TARGET)
set slew_target $::env(SLEW_TARGET)
set max_changes $::env(MAX_CHANGES)

# A cell's larger sizes: the kit names a size by the number after the last
# underscore, and its families keep their function across sizes.
proc larger_masters {cell} {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![regexp {^(sg13g2_[a-z0-9]+_)([0-9]+)$} $master -> family drive]} { return {} }
    set library [library_of $cell]
    set larger {}
    foreach candidate [get_lib_cells $library/$family*] {
        set name [get_property $candidate name]
        if {![regexp "^${family}(\[0-9\]+)\$" $name -> size] || $size <= $drive} continue
        if {[get_property $candidate dont_use]} continue
        lappend larger [list $size $name]
    }
    return [lmap entry [lsort -integer -index 0 $larger] {lindex $entry 1}]
}

proc library_of {cell} {
    return [get_name [get_property [get_lib_cells -of_objects $cell] library]]
}

proc lib_cell_of {cell} {
    return [get_property [get_lib_cells -of_objects $cell] name]
}

proc resize {cell master} {
    replace_cell $cell [get_lib_cells [library_of $cell]/$master]
}

# Path objects last only until the next search, so everything that is
# needed of a path is read from it at once.
proc worst_setup {} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

proc end_slack {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports $name] }
    return [get_property $object slack_max]
}

# Cells that the sizing may change: standard cells on the data path, not
# macros, partitions, clock tree cells or cells held by the flow.
proc sizable {cell} {
    if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} { return 0 }
    set name [get_full_name $cell]
    if {[string match clkbuf* $name] || [string match *clk* [lib_cell_of $cell]]} { return 0 }
    set odb_inst [[ord::get_db_block] findInst $name]
    if {$odb_inst eq "NULL" || [$odb_inst isDoNotTouch]} { return 0 }
    return 1
}

set changes {}
proc record_change {cell from to} {
    global changes
    set name [get_full_name $cell]
    if {[dict exists $changes $name]} {
        dict set changes $name [list [lindex [dict get $changes $name] 0] $to]
    } else {
        dict set changes $name [list $from $to]
    }
}

# SETUP
# The worst path below the target is taken first: each cell on its data
# path is tried at each larger size, and the one size that raises the
# path's end most without lowering the design's worst slack is kept.
puts "sizing: setup before [format %.3f [worst_setup]] ns"
set rounds 0
set tried_out {}
while {[dict size $changes] < $max_changes && $rounds < 4 * $max_changes} {
    incr rounds
    set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_target]
    set paths [lmap path $paths {expr {[get_full_name [get_property $path endpoint]] in $tried_out ? [continue] : $path}}]
    if {[llength $paths] == 0} break
    set paths [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
    set path [lindex $paths 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set before [get_property $path slack]
    set path_pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    set design_before [worst_setup]
    set best {}
    set best_gain 0.0005
    set seen {}
    foreach pin_name $path_pins {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_full_name $cell] in $seen || ![sizable $cell]} continue
        lappend seen [get_full_name $cell]
        set current [lib_cell_of $cell]
        foreach master [larger_masters $cell] {
            resize $cell $master
            set after [end_slack $endpoint]
            set design_after [worst_setup]
            resize $cell $current
            if {$design_after < $design_before - 0.0005 && $design_after < $setup_target} continue
            set gain [expr {$after - $before}]
            if {$gain > $best_gain} {
                set best_gain $gain
                set best [list $cell $current $master]
            }
        }
    }
    if {$best eq ""} {
        puts "sizing: no size helps $endpoint at [format %.3f $before] ns"
        lappend tried_out $endpoint
        continue
    }
    lassign $best cell current master
    resize $cell $master
    record_change $cell $current $master
    puts "sizing: [get_full_name $cell] $current to $master, $endpoint [format %.3f $before] to [format %.3f [end_slack $endpoint]] ns"
}
puts "sizing: setup after [format %.3f [worst_setup]] ns"

# TRANSITION
# A net whose load reads over SLEW_TARGET gets a larger driver, one size at
# a time, while setup stays at or over what it was.
set_max_transition $slew_target [current_design]
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slew slack]} {
            lappend pins $pin
        }
    }
    return $pins
}
set slew_rounds 0
while {$slew_rounds < 20} {
    incr slew_rounds
    set pins [slew_violators]
    if {[llength $pins] == 0} break
    set progress 0
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -of_objects $pin]
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} continue
        set cell [get_cells -of_objects $driver]
        if {![sizable $cell]} continue
        set larger [larger_masters $cell]
        if {[llength $larger] == 0} continue
        set design_before [worst_setup]
        set current [lib_cell_of $cell]
        set master [lindex $larger 0]
        resize $cell $master
        if {[worst_setup] < min($design_before, $setup_target) - 0.0005} {
            resize $cell $current
            continue
        }
        record_change $cell $current $master
        puts "sizing: [get_full_name $cell] $current to $master for the transition at $name"
        set progress 1
    }
    if {!$progress} break
}
set left [slew_violators]
puts "sizing: loads over [format %.3f $slew_target] ns left: [llength $left] [lrange $left 0 9]"
puts "sizing: setup at the end [format %.3f [worst_setup]] ns, [dict size $changes] cells to size"

set file [open $::env(CHANGES) w]
dict for {name change} $changes {
    lassign $change from to
    if {$from ne $to} { puts $file "$name $from $to" }
}
close $file
