set ::clock_tree_built 1
source flow/open.tcl
read_spef $::env(SPEF)

# END-OF-LIFE VIEW
# The constraints were read as for any timing view, without derates or a
# boundary driver. The grade's end-of-life derates are then set as the
# level's own end-of-life timing sets them, and the view is written. The timer
# that writes a view puts those derates into every check it derives from a
# path (setup, hold, pulse width, period), but writes the clock-to-output and
# clock tree arcs from delays without them. Those arcs are therefore derated
# here, after the view is written:
#
#   1. At the view's first table point (no input transition, no load beyond
#      the level's own), the level's own timing gives each arc's figure with
#      the derates (E) and without them (N). N must equal the written table's
#      first entry, which shows that the arc and the figure are the same path.
#   2. Each entry v of the arc's delay table becomes E + k (v - N0), where N0
#      is the first entry and k the grade's cell factor for the arc's side
#      (late for the late groups, early for the early ones): the table's
#      steps away from its first point come from the cells that meet the
#      input transition and the load.
#
# The timer writes a clock-to-output arc's late group as its early group
# moved by one amount, and that amount reads above the level's own spread
# between its latest and earliest arrival, even with no derate set: by 0.2 ps
# on a lone flop and by 0.6 to 10 ps on the top's outputs, growing with the
# delay of the path and with the coupled capacitance of its long nets. So
# for these arcs step 1 holds the early group's first entry to the level's
# earliest figure, and the late group must be the early table moved by one
# amount, and no shorter than the level's latest figure. Step 2 takes only
# the late table's steps, never its first entry.
#
# Transition tables are left as they are, as the derates change no slew. The
# script stops on any delay arc of another kind, on a figure it cannot find,
# and on a table that fails step 1.

set eol_tolerance 0.005

# THE GRADE'S DERATES
# The grade's derate commands are recorded as it sets them, so that their
# factors are known here, and then applied.
set eol_derates {}
rename set_timing_derate eol_view_set_timing_derate
proc set_timing_derate {args} { lappend ::eol_derates $args }
unset ::env(SDC_TIMING_VIEW)
source $::env(GRADE)
rename set_timing_derate {}
rename eol_view_set_timing_derate set_timing_derate
foreach command $eol_derates { set_timing_derate {*}$command }

# factor(early|late,cell|net,clock|data), 1.0 unless the grade sets it; a
# later command overrides an earlier one for what it names, as in the timer.
foreach when {early late} {
    foreach kind {cell net} {
        foreach path {clock data} { set factor($when,$kind,$path) 1.0 }
    }
}
foreach command $eol_derates {
    set whens {early late}
    set kinds {cell net}
    set paths {clock data}
    set value ""
    foreach word $command {
        switch -- $word {
            -early { set whens early }
            -late { set whens late }
            -cell_delay { set kinds cell }
            -net_delay { set kinds net }
            -clock { set paths clock }
            -data { set paths data }
            default {
                if {![string is double -strict $word] || $value ne ""} {
                    error "end-of-life view: derate command '$command' has '$word', which this view cannot carry"
                }
                set value $word
            }
        }
    }
    if {$value eq ""} { error "end-of-life view: derate command '$command' has no factor" }
    foreach when $whens {
        foreach kind $kinds {
            foreach path $paths { set factor($when,$kind,$path) $value }
        }
    }
}
# The table steps are cell delays on both clock and data paths, so one
# factor a side must serve both.
foreach when {early late} {
    if {$factor($when,cell,clock) != $factor($when,cell,data)} {
        error "end-of-life view: the grade derates $when cell delays by $factor($when,cell,clock) on clock paths and $factor($when,cell,data) on data paths"
    }
    set eol_step($when) $factor($when,cell,data)
    puts "end-of-life view: $when cell derate $eol_step($when), net derate $factor($when,net,data)"
}

# THE VIEW AS THE TIMER WRITES IT
set raw_view $::env(STAGE_OUTPUT)_written.lib
write_timing_model -library_name $::env(LEVEL)_eol_$::env(SIGNOFF_ROLE) $raw_view

# 1. THE LEVEL'S OWN FIGURES
# At the table's first point: no input transition (none is set) and no load
# on the outputs beyond the level's own.
set_load 0 [all_outputs]

# figure(output,clock_port,edge,rf,early|late) and latency(clock_port,rf,early|late)
proc eol_figures {array_name} {
    upvar 1 $array_name figure
    foreach port [get_ports -quiet [all_outputs]] {
        set name [get_full_name $port]
        sta::with_output_to_variable text {
            report_arrival [get_ports $name] -digits 6
        }
        foreach {all clock edge rise_min rise_max fall_min fall_max} \
            [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
            set sources [get_full_name [get_property [get_clocks $clock] sources]]
            if {[llength $sources] != 1} { error "end-of-life view: clock $clock has sources '$sources'" }
            set key "$name,$sources,[expr {$edge eq "^" ? "rise" : "fall"}]"
            set figure($key,rise,early) $rise_min
            set figure($key,rise,late) $rise_max
            set figure($key,fall,early) $fall_min
            set figure($key,fall,late) $fall_max
        }
    }
    sta::with_output_to_variable text { report_clock_latency -include_internal_latency -digits 6 }
    set clock ""
    set rf ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} { continue }
        if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
            set rf [expr {$from eq $to ? $from : ""}]
            continue
        }
        if {$rf ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+latency\s*$} $line -> early late]} {
            set sources [get_full_name [get_property [get_clocks $clock] sources]]
            set figure(tree,$sources,$rf,early) $early
            set figure(tree,$sources,$rf,late) $late
        }
    }
}
# A clock whose every sink is a macro pin (at the top, clk_sample reaches only
# the partitions) is left out of the latency report. For those, the sinks are
# found by walking the clock network through buffers, inverters and clock
# gates, and the arc is moved by the change that the derates make at the
# latest sink (late) or the earliest (early). The macro's own latency stays
# as its view gives it, as in the latency report.
proc eol_clock_sinks {port} {
    set sinks {}
    set nets [get_nets -of_objects [get_ports $port]]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} { continue }
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
                foreach out [get_pins -of_objects $cell -filter "direction==output"] {
                    set name [get_full_name $out]
                    if {[lsearch -exact $seen $name] < 0} {
                        lappend seen $name
                        lappend nets [get_nets -of_objects $out]
                    }
                }
            } elseif {[get_property $pin is_register_clock] || [get_property $cell is_macro]} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}
proc eol_sink_arrivals {array_name} {
    upvar 1 $array_name arrival
    foreach clock [all_clocks] {
        set port [get_full_name [get_property $clock sources]]
        foreach pin [eol_clock_sinks $port] {
            foreach rf {rise fall} {
                foreach {side minmax} {early min late max} {
                    lappend arrival($port,$rf,$side) [list [get_full_name $pin] [get_property $pin arrival_${minmax}_$rf]]
                }
            }
        }
    }
}
eol_figures derated
eol_sink_arrivals derated_sinks
unset_timing_derate
eol_figures nominal
eol_sink_arrivals nominal_sinks
foreach key [array names derated] {
    foreach value [list $derated($key) $nominal($key)] {
        if {![string is double -strict $value]} {
            error "end-of-life view: figure $key reads '$value'"
        }
    }
}

# 2. THE DERATED ARCS
proc eol_values {lines} {
    # The numbers of a values(...) block, row by row.
    set rows {}
    foreach line $lines {
        foreach row [regexp -all -inline {"[^"]*"} $line] {
            lappend rows [split [string trim $row \"] ,]
        }
    }
    return $rows
}

set in [open $raw_view r]
set lines [split [read $in] \n]
close $in

# Table templates: name -> list of {variable first_index}
set template(scalar) {}
set current_template ""
foreach line $lines {
    if {[regexp {lu_table_template\((\S+)\)} $line -> current_template]} {
        set template($current_template) {}
        set variables($current_template) {}
        continue
    }
    if {$current_template eq ""} { continue }
    if {[regexp {variable_(\d) : (\S+);} $line -> n variable]} {
        lappend variables($current_template) $variable
    } elseif {[regexp {index_(\d)\("([^",]+)} $line -> n first]} {
        lappend template($current_template) [list [lindex $variables($current_template) [expr {$n - 1}]] $first]
    } elseif {[string match "*\}*" $line]} {
        set current_template ""
    }
}

set out_lines {}
set pin ""
set pin_cap ""
set group ""
set scaled 0
set worst_match 0.0
set worst_late_move 0.0
set worst_late_arc none
set i 0
set n [llength $lines]
while {$i < $n} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set pin_cap ""
    }
    regexp {^\s*capacitance : (\S+);} $line -> pin_cap
    if {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
        set early 0
        set group 1
    }
    if {$group ne ""} {
        regexp {related_pin : "([^"]+)"} $line -> related
        regexp {timing_type : (\S+);} $line -> type
        if {[string match "*sdf_cond*" $line]} { set early 1 }
    }
    if {[regexp {^\s*(cell_rise|cell_fall)\((\S+)\)} $line -> table tmpl]} {
        # A delay table: gather its values block.
        lappend out_lines $line
        incr i
        set block {}
        while {$i < $n} {
            set v [lindex $lines $i]
            lappend block $v
            incr i
            if {[string match "*);*" $v]} { break }
        }
        set side [expr {$early ? "early" : "late"}]
        set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        switch -- $type {
            rising_edge - falling_edge {
                set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
                set key "$pin,$related,$edge,$rf,$side"
            }
            min_clock_tree_path - max_clock_tree_path {
                set tree_side [expr {$type eq "min_clock_tree_path" ? "early" : "late"}]
                set key "tree,$pin,$rf,$tree_side"
                set side $tree_side
            }
            default {
                error "end-of-life view: pin $pin has a delay arc of type '$type' from '$related', which this script does not derate"
            }
        }
        set rows [eol_values $block]
        set first [lindex $rows 0 0]
        if {![info exists derated($key)] && [string match "tree,*" $key]} {
            # Clock with only macro sinks: move the arc by the derates' change
            # at its extreme sink.
            lassign [split $key ,] - port rf_key tree_side
            set sink_key "$port,$rf_key,$tree_side"
            if {![info exists nominal_sinks($sink_key)]} {
                error "end-of-life view: no sink found for the clock tree arc $key"
            }
            set order [expr {$tree_side eq "late" ? "-decreasing" : "-increasing"}]
            lassign [lindex [lsort -real -index 1 $order $nominal_sinks($sink_key)] 0] sink nominal_arrival
            set derated_arrival ""
            foreach entry $derated_sinks($sink_key) {
                if {[lindex $entry 0] eq $sink} { set derated_arrival [lindex $entry 1] }
            }
            if {![string is double -strict $nominal_arrival] || ![string is double -strict $derated_arrival]} {
                error "end-of-life view: sink $sink of $key has arrivals '$nominal_arrival' and '$derated_arrival'"
            }
            set nominal($key) $first
            set derated($key) [expr {$first + $derated_arrival - $nominal_arrival}]
            puts "end-of-life view: $key has only macro sinks; moved by [format %.5f [expr {$derated_arrival - $nominal_arrival}]] ns at $sink"
        }
        if {![info exists derated($key)]} {
            error "end-of-life view: no figure of the level for the arc $key"
        }
        if {![info exists template($tmpl)]} { error "end-of-life view: table template $tmpl not found" }
        foreach axis $template($tmpl) {
            lassign $axis variable axis_start
            switch -- $variable {
                input_net_transition { set expected 0.0 }
                total_output_net_capacitance { set expected $pin_cap }
                default { error "end-of-life view: table template $tmpl has axis $variable" }
            }
            if {abs($axis_start - $expected) > 0.0001} {
                error "end-of-life view: table $tmpl of $key starts its $variable axis at $axis_start, not $expected"
            }
        }
        if {[string match "tree,*" $key] || $side eq "early"} {
            set match [expr {abs($first - $nominal($key))}]
            if {$match > $worst_match} { set worst_match $match }
            if {$match > $eol_tolerance} {
                error "end-of-life view: arc $key starts at $first in the written view, against $nominal($key) in the level's own timing"
            }
            set early_rows($key) $rows
        } else {
            set early_key [string range $key 0 end-4]early
            if {![info exists early_rows($early_key)]} {
                error "end-of-life view: the late group of $key comes before its early group"
            }
            set late_entries [concat {*}$rows]
            set early_entries [concat {*}$early_rows($early_key)]
            if {[llength $late_entries] != [llength $early_entries]} {
                error "end-of-life view: the late and early tables of $key differ in size"
            }
            set moves [lsort -real [lmap v $late_entries e $early_entries { expr {$v - $e} }]]
            set spread [expr {[lindex $moves end] - [lindex $moves 0]}]
            if {$spread > $eol_tolerance} {
                error "end-of-life view: the late table of $key is not its early table moved by one amount (spread [format %.5f $spread] ns)"
            }
            if {$first < $nominal($key) - $eol_tolerance} {
                error "end-of-life view: arc $key starts at $first in the written view, shorter than $nominal($key) in the level's own timing"
            }
            set move [expr {$first - $nominal($key)}]
            if {$move > $worst_late_move} { set worst_late_move $move; set worst_late_arc $key }
        }
        set k $eol_step($side)
        set new_rows {}
        foreach row $rows {
            set new_row {}
            foreach v $row {
                lappend new_row [format %.5f [expr {$derated($key) + $k * ($v - $first)}]]
            }
            lappend new_rows "\"[join $new_row ,]\""
        }
        # Same layout as the timer writes: one row a line, continued by a
        # backslash, the last closing the values.
        set indent [lindex [regexp -inline {^\s*} [lindex $block 0]] 0]
        set count [llength $new_rows]
        for {set r 0} {$r < $count} {incr r} {
            set head [expr {$r == 0 ? "${indent}values(" : $indent}]
            set tail [expr {$r == $count - 1 ? ");" : ",\\"}]
            lappend out_lines "$head[lindex $new_rows $r]$tail"
        }
        incr scaled
        continue
    }
    lappend out_lines $line
    incr i
}
if {$scaled == 0} { error "end-of-life view: no delay table was derated" }
set out [open $::env(STAGE_OUTPUT).lib w]
puts -nonewline $out [join $out_lines \n]
close $out
file delete $raw_view
puts "end-of-life view: derated $scaled delay tables; the written view's early and clock tree first entries were within [format %.4f $worst_match] ns of the level's own timing"
puts "end-of-life view: the written late groups started up to [format %.4f $worst_late_move] ns after the level's own latest figures ($worst_late_arc), not taken into the view"
