source flow/open.tcl
set block [ord::get_db_block]

# FORWARD THROUGH BUFFERS
# A hold cell's output is followed through buffers, delay cells and
# inverters to the pins that they feed. A pin of plain logic is followed on
# through the gate's outputs, up to a register, a latch, a clock gate, a
# macro or a port, which end the trace: these are the timing endpoints that
# the cell serves.
proc passes {master} {
    return [regexp {^sg13g2_(buf|dlygate4sd[123]|inv)_[0-9]+$} [$master getName]]
}
proc clocked {master} {
    foreach pin {CLK GATE GATE_N} {
        if {[$master findMTerm $pin] ne "NULL"} { return 1 }
    }
    return 0
}
proc endpoints {net depth logic} {
    global seen most_logic
    set found {}
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { return {} }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list [$bterm getName] $depth $logic] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [clocked $master]} {
            lappend found [list [$inst getName]/[[$iterm getMTerm] getName] $depth $logic]
            continue
        }
        set next [expr {[passes $master] ? $logic : $logic + 1}]
        if {$next > $most_logic} {
            lappend found [list [$inst getName]/[[$iterm getMTerm] getName] $depth $next]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend found {*}[endpoints [$output getNet] [expr {$depth + 1}] $next] }
        }
    }
    return $found
}

# CELLS OF INTEREST
# Hold cells are traced through up to 8 gates. The repairs' own buffers stop
# at the first gate, which is the load that they were put in for.
set out [open $::env(OUTPUT) w]
puts $out "cell\tmaster\tx_um\ty_um\tendpoint\tdepth\tlogic"
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![regexp {^(hold|rebuffer|max_cap|load_slew|fanout|input|output|split|wire)[0-9]+$} [$inst getName]]} continue
    set seen {}
    set most_logic [expr {[string match hold* [$inst getName]] ? 8 : 0}]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    lassign [$inst getLocation] x y
    set place [list [format %.1f [expr {$x / double($micron)}]] [format %.1f [expr {$y / double($micron)}]]]
    set ends [endpoints [$output getNet] 0 0]
    if {![llength $ends]} { set ends {{- - -}} }
    foreach end $ends {
        puts $out [join [concat [list [$inst getName] [[$inst getMaster] getName]] $place $end] \t]
    }
}
close $out
