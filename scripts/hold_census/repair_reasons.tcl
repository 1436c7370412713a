set ::clock_tree_built 1
source flow/open.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ROOT OF EACH REPAIR BUFFER
# Back through the repairs' own buffers to the cell or port that drives the
# net as synthesis left it.
set repair_pattern {^(rebuffer|max_cap|load_slew|fanout|input|output|split|wire)[0-9]+$}
proc is_repair {inst} { return [regexp $::repair_pattern [$inst getName]] }
proc root_of {inst} {
    while {1} {
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set net [$input getNet]
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set bterm [lindex [$net getBTerms] 0]
            return [list port [$bterm getName]]
        }
        if {![is_repair [$driver getInst]]} { return [list pin [$driver getName]] }
        set inst [$driver getInst]
    }
}
set roots {}
set names {}
foreach inst [$block getInsts] {
    if {![is_repair $inst]} continue
    lappend names [$inst getName]
    dict set roots [$inst getName] [root_of $inst]
}
puts "repair buffers: [llength $names]"

# WITHOUT THE REPAIRS
# Every repair buffer is taken out by name (the router keeps those on kept
# nets, such as the ports' and the tie cells'), and each root net is judged on
# the placement's wires at the slow corner in end-of-life mode: the limits
# that it breaks (the kit's fanout limit of 8, the slew and capacitance
# limits, as the checks report them), its extent, the setup slack at its
# driver, and whether it reaches a reset pin or a block.
remove_buffers {*}$names
estimate_parasitics -placement
proc violators {kind} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -max_count 1000000 -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return $pins
}
proc driver_of {name} {
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL"} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} { return $name }
        set net [$bterm getNet]
    } else {
        if {[$iterm isOutputSignal]} { return $name }
        set net [$iterm getNet]
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getName] }
    }
    return [[lindex [$net getBTerms] 0] getName]
}
set broken {}
foreach kind {max_fanout max_slew max_capacitance} {
    foreach pin [violators $kind] { dict set broken [driver_of [string map {\\ {}} $pin]] $kind 1 }
}
set out [open $::env(OUTPUT) w]
puts $out "buffer\troot\tremoved\tfanout\tbroken\textent_um\tsetup_slack\treset_loads\tblock_loads"
set judged {}
dict for {name root} $roots {
    lassign $root kind pin_name
    if {![dict exists $judged $pin_name]} {
        if {$kind eq "port"} {
            set pin [get_ports $pin_name]
            set net [[$block findBTerm $pin_name] getNet]
        } else {
            set pin [get_pins $pin_name]
            set net [[$block findITerm $pin_name] getNet]
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set resets 0
        set blocks 0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { incr resets }
            if {[[[$iterm getInst] getMaster] isBlock]} { incr blocks }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
        set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
        set fanout [expr {[llength $loads] + [llength [$net getBTerms]] - ($kind eq "port" ? 1 : 0)}]
        set limits [expr {[dict exists $broken $pin_name] ? [join [dict keys [dict get $broken $pin_name]] ,] : "-"}]
        set setup [get_property $pin slack_max]
        dict set judged $pin_name [list $fanout $limits [format %.0f $extent] [format %.3f $setup] $resets $blocks]
    }
    set removed [expr {[$block findInst $name] eq "NULL"}]
    puts $out [join [concat [list $name $pin_name $removed] [dict get $judged $pin_name]] \t]
}
close $out
