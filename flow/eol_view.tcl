set ::clock_tree_built 1
source flow/open.tcl
read_spef $::env(SPEF)

# END-OF-LIFE VIEW
# The constraints were read as for any timing view, without derates or a
# boundary driver. The grade's end-of-life derates are then set as the
# level's own end-of-life timing sets them, and the view is written. The timer
# that writes a view puts those derates into every check it derives from a
# path (setup, hold, pulse width, period), but writes the clock-to-output and
# clock tree arcs from delays without them. It also writes each delay table
# on points of its own choosing, dropping those where it judges the delay
# straight: on the top's scan_out[11] its rise table kept loads of 0.0015,
# 0.18 and 0.3 pF and clock transitions of 0, 0.097 and 0.33 ns, and between
# them the level's own delay bends by 4 ps on each axis. Those arcs are
# therefore written again here, after the view is written:
#
#   1. At the view's first table point (no input transition, no load beyond
#      the level's own), the level's own timing without the derates (N) must
#      equal the written table's first entry, which shows that the arc and
#      the figure are the same path. The timer writes a clock-to-output arc's
#      late group as its early group moved by one amount, which reads above
#      the level's own spread between its latest and earliest arrival (by 0.6
#      to 10 ps on the top's outputs), so for those arcs the early group's
#      first entry is held to the level's earliest figure and the late
#      group's first entry must be no shorter than the level's latest.
#   2. Each clock-to-output and clock tree table is then written on a grid of
#      its own: the clock transitions of the standard cells' tables up to
#      the 1.0 ns transition limit, with 0 ns first, and, for an output, the
#      standard cells' loads above the output's own capacitance, which comes
#      first. Each entry is the level's own figure with the grade's derates
#      at that point: the latest arrival for a late group, the earliest for
#      an early one, and the clock's latest or earliest latency for a clock
#      tree arc.
#
# A clock whose every sink is a macro pin is not in the latency report, so
# its clock tree arcs keep the timer's points and each entry v becomes
# E + k (v - N0): E and N0 the figure with and without the derates at the
# first point, k the grade's cell factor for the arc's side.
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

# Each output's own capacitance, where its written delay tables start their
# load axis.
set pin ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { continue }
    if {$pin ne "" && [regexp {^\s*(cell_rise|cell_fall)\((\S+)\)} $line -> table tmpl]} {
        if {![info exists template($tmpl)]} { error "end-of-life view: table template $tmpl not found" }
        foreach axis $template($tmpl) {
            lassign $axis variable axis_start
            if {$variable ne "total_output_net_capacitance"} { continue }
            if {[info exists own_load($pin)] && abs($own_load($pin) - $axis_start) > 0.0001} {
                error "end-of-life view: the delay tables of $pin start their load axis at $own_load($pin) and $axis_start"
            }
            set own_load($pin) $axis_start
        }
    }
}

# THE GRID OF STEP 2
# Clock transitions: 0, then the standard cells' table points up to the
# transition limit. Loads: the output's own capacitance, then the standard
# cells' table points.
set grid_transitions {0 0.0186 0.0966 0.174 0.3294 0.6408 1.0}
set grid_loads {0.0234 0.039 0.0648 0.108 0.18 0.3}
foreach pin [array names own_load] {
    if {$own_load($pin) >= [lindex $grid_loads 0]} {
        error "end-of-life view: output $pin has its own capacitance $own_load($pin), above the grid's first load"
    }
    set load_axis($pin) [concat [list $own_load($pin)] $grid_loads]
}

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
# The level's own figures with the derates at the first point and on the
# grid, then without them at the first point.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {[llength [get_ports -quiet $name]] == 1 && [lsearch -exact $clock_ports $name] < 0} { lappend clock_ports $name }
    }
}
eol_figures derated
eol_sink_arrivals derated_sinks
set load_count 1
foreach pin [array names load_axis] { set load_count [llength $load_axis($pin)] }
for {set ti 0} {$ti < [llength $grid_transitions]} {incr ti} {
    foreach port $clock_ports { set_input_transition [lindex $grid_transitions $ti] [get_ports $port] }
    for {set li 0} {$li < $load_count} {incr li} {
        foreach pin [array names load_axis] {
            set_load [expr {[lindex $load_axis($pin) $li] - $own_load($pin)}] [get_ports $pin]
        }
        array unset point
        eol_figures point
        foreach key [array names point] {
            if {![string is double -strict $point($key)]} {
                error "end-of-life view: figure $key reads '$point($key)' at grid point $ti,$li"
            }
            set grid($key,$ti,$li) $point($key)
        }
    }
}
foreach port $clock_ports { set_input_transition 0 [get_ports $port] }
set_load 0 [all_outputs]
# The grid's first point is the first point as timed above.
set worst_first 0.0
foreach key [array names derated] {
    if {![info exists grid($key,0,0)]} { error "end-of-life view: figure $key is missing at the grid's first point" }
    set gap [expr {abs($grid($key,0,0) - $derated($key))}]
    if {$gap > $worst_first} { set worst_first $gap }
}
if {$worst_first > 0.0001} {
    error "end-of-life view: the grid's first point differs from the level's first point by $worst_first ns"
}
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

# 3. THE WRITTEN ARCS
# Two templates of this script's own, placed before the timer's; an
# output's table gives its load axis in the table.
set grid_template_lines [list \
    "  lu_table_template(eol_grid_delay) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"[join $grid_transitions ,]\");" \
    "    index_2(\"[join [concat [list 0.001] $grid_loads] ,]\");" \
    "  \}" \
    "  lu_table_template(eol_grid_tree) \{" \
    "    variable_1 : input_net_transition;" \
    "    index_1(\"[join $grid_transitions ,]\");" \
    "  \}"]

proc eol_write_rows {rows indent} {
    # Same layout as the timer writes: one row a line, continued by a
    # backslash, the last closing the values.
    set out {}
    set count [llength $rows]
    for {set r 0} {$r < $count} {incr r} {
        set head [expr {$r == 0 ? "${indent}values(" : $indent}]
        set tail [expr {$r == $count - 1 ? ");" : ",\\"}]
        lappend out "$head\"[join [lindex $rows $r] ,]\"$tail"
    }
    return $out
}

set out_lines {}
set pin ""
set pin_cap ""
set group ""
set gridded 0
set stepped 0
set templates_placed 0
set worst_match 0.0
set worst_late_move 0.0
set worst_late_arc none
set i 0
set n [llength $lines]
while {$i < $n} {
    set line [lindex $lines $i]
    if {!$templates_placed && [regexp {^\s*lu_table_template\(} $line]} {
        lappend out_lines {*}$grid_template_lines
        set templates_placed 1
    }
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
    if {[regexp {^(\s*)(cell_rise|cell_fall)\((\S+)\)} $line -> table_indent table tmpl]} {
        # A delay table: gather its block up to the end of its values.
        incr i
        set block {}
        while {$i < $n} {
            set v [lindex $lines $i]
            lappend block $v
            incr i
            if {[string match "*);*" $v]} { break }
        }
        set indent [lindex [regexp -inline {^\s*} [lindex $block 0]] 0]
        set side [expr {$early ? "early" : "late"}]
        set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        set tree 0
        switch -- $type {
            rising_edge - falling_edge {
                set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
                set key "$pin,$related,$edge,$rf,$side"
            }
            min_clock_tree_path - max_clock_tree_path {
                set side [expr {$type eq "min_clock_tree_path" ? "early" : "late"}]
                set key "tree,$pin,$rf,$side"
                set tree 1
            }
            default {
                error "end-of-life view: pin $pin has a delay arc of type '$type' from '$related', which this script does not derate"
            }
        }
        set rows [eol_values $block]
        set first [lindex $rows 0 0]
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
        if {$tree && ![info exists derated($key)]} {
            # Clock with only macro sinks: the timer's points, each entry
            # moved by the derates' change at the extreme sink and its step
            # scaled by the grade's cell factor.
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
            puts "end-of-life view: $key has only macro sinks; moved by [format %.5f [expr {$derated_arrival - $nominal_arrival}]] ns at $sink"
            set moved [expr {$first + $derated_arrival - $nominal_arrival}]
            set k $eol_step($side)
            set new_rows [lmap row $rows { lmap v $row { format %.5f [expr {$moved + $k * ($v - $first)}] } }]
            lappend out_lines $line
            lappend out_lines {*}[eol_write_rows $new_rows $indent]
            incr stepped
            continue
        }
        if {![info exists derated($key)]} {
            error "end-of-life view: no figure of the level for the arc $key"
        }
        # Step 1: the written arc is the level's path.
        if {$tree || $side eq "early"} {
            set match [expr {abs($first - $nominal($key))}]
            if {$match > $worst_match} { set worst_match $match }
            if {$match > $eol_tolerance} {
                error "end-of-life view: arc $key starts at $first in the written view, against $nominal($key) in the level's own timing"
            }
        } else {
            if {$first < $nominal($key) - $eol_tolerance} {
                error "end-of-life view: arc $key starts at $first in the written view, shorter than $nominal($key) in the level's own timing"
            }
            set move [expr {$first - $nominal($key)}]
            if {$move > $worst_late_move} { set worst_late_move $move; set worst_late_arc $key }
        }
        # Step 2: the level's own figures on the grid.
        set new_rows {}
        for {set ti 0} {$ti < [llength $grid_transitions]} {incr ti} {
            if {$tree} {
                lappend new_rows [format %.5f $grid($key,$ti,0)]
            } else {
                set row {}
                for {set li 0} {$li < $load_count} {incr li} {
                    lappend row [format %.5f $grid($key,$ti,$li)]
                }
                lappend new_rows $row
            }
        }
        if {$tree} {
            lappend out_lines "$table_indent$table\(eol_grid_tree) \{"
            lappend out_lines {*}[eol_write_rows [list $new_rows] $indent]
        } else {
            if {![info exists load_axis($pin)]} { error "end-of-life view: no load axis for $pin" }
            lappend out_lines "$table_indent$table\(eol_grid_delay) \{"
            lappend out_lines "${indent}index_2(\"[join $load_axis($pin) ,]\");"
            lappend out_lines {*}[eol_write_rows $new_rows $indent]
        }
        incr gridded
        continue
    }
    lappend out_lines $line
    incr i
}
if {$gridded == 0} { error "end-of-life view: no delay table was written on the grid" }
if {!$templates_placed} { error "end-of-life view: the written view has no table template" }
set out [open $::env(STAGE_OUTPUT).lib w]
puts -nonewline $out [join $out_lines \n]
close $out
file delete $raw_view
puts "end-of-life view: wrote $gridded delay tables on the grid from the level's own figures, and moved $stepped clock tree tables of macro-only clocks"
puts "end-of-life view: the written view's early and clock tree first entries were within [format %.4f $worst_match] ns of the level's own timing"
puts "end-of-life view: the written late groups started up to [format %.4f $worst_late_move] ns after the level's own latest figures ($worst_late_arc), not taken into the view"
