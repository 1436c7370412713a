# END-OF-LIFE FIGURES OF A LEVEL OR OF ITS VIEW
# EOL_SIDE=level times the routed level itself at the slow corner with the
# grade's end-of-life derates. EOL_SIDE=view times one instance of the
# level's end-of-life view, as a chip would, with no derate. Both sides get
# the same port constraints below, so that each figure is comparable.

if {$::env(EOL_SIDE) eq "level"} {
    set ::clock_tree_built 1
    source flow/open.tcl
    read_spef $::env(SPEF)
    unset ::env(SDC_TIMING_VIEW)
    source $::env(GRADE)
} else {
    # HARNESS
    # One instance of the view, its ports brought out under the same names,
    # written from the port declarations of the level's netlist.
    read_liberty $::env(EOL_VIEW)
    set in [open $::env(LEVEL_NETLIST) r]
    set ports {}
    set declarations {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "    $direction $range $name;"
        }
        if {[regexp {^\s*endmodule} $line]} { break }
    }
    close $in
    if {[llength $ports] == 0} { error "no port declarations found in $::env(LEVEL_NETLIST)" }
    set harness $::env(EOL_OUTPUT).harness.v
    set out [open $harness w]
    puts $out "module eol_harness ([join $ports {, }]);"
    puts $out [join $declarations \n]
    puts $out "    $::env(LEVEL) u_view ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $harness
    link_design eol_harness
    # Each figure is taken against the clock's own period, so any period
    # serves here.
    foreach {kind port clock} $::env(EOL_PATHS) {
        if {[llength [get_clocks -quiet $clock]] == 0} {
            create_clock -name $clock -period 10.0 [get_ports $clock]
        }
    }
    set_propagated_clock [all_clocks]
}

# PATHS
# Port constraints at each condition: no uncertainty, a zero input or output
# delay on the port under test, the condition's transition on it and on its
# clock, and the condition's load on an output.
set results {}
proc figure {name value} {
    lappend ::results [format "%s %.5f" $name $value]
}
proc worst_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no path for $args" }
    return $worst
}
foreach clock [all_clocks] { set_clock_uncertainty 0 $clock }
foreach {condition transition load} $::env(EOL_CONDITIONS) {
    foreach {kind port clock} $::env(EOL_PATHS) {
        set period [get_property [get_clocks $clock] period]
        set_input_transition $transition [get_ports $clock]
        switch -- $kind {
            input {
                set_input_delay 0 -clock $clock [get_ports $port]
                set_input_transition $transition [get_ports $port]
                figure "$condition,$port,setup" [expr {$period - [worst_slack -from [get_ports $port] -to [get_clocks $clock] -path_delay max]}]
                figure "$condition,$port,hold" [expr {-[worst_slack -from [get_ports $port] -to [get_clocks $clock] -path_delay min]}]
            }
            output {
                set_output_delay 0 -clock $clock [get_ports $port]
                set_load $load [get_ports $port]
                figure "$condition,$port,late" [expr {$period - [worst_slack -from [get_clocks $clock] -to [get_ports $port] -path_delay max]}]
                figure "$condition,$port,early" [worst_slack -from [get_clocks $clock] -to [get_ports $port] -path_delay min]
            }
            clock {
                sta::with_output_to_variable text {
                    report_clock_latency -include_internal_latency -clock $clock -digits 6
                }
                if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
                    error "no clock latency read for $clock"
                }
                figure "$condition,$clock,tree_early" $early
                figure "$condition,$clock,tree_late" $late
            }
            default { error "unknown path kind $kind" }
        }
    }
}
set out [open $::env(EOL_OUTPUT) w]
puts $out [join $results \n]
close $out
