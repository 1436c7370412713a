source flow/open.tcl

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MEMORY OUTPUTS
# Every memory output goes straight into its register. The memories'
# Liberty gives the load limit of these pins as 6.4e-14 in a picofarad
# library, so every repair would buffer them; the nets are kept as they are.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}

# SYNCHRONIZERS
# A synchronizer's first stage must drive its second directly, but the
# placer's timing repair buffered one such net of the top when the two
# flops landed apart. Those nets are kept from repair while the placer runs,
# and released for the scan stitching that follows.
set synchronizer_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *.stage1* [$inst getName]]} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] isDoNotTouch]} continue
    [$output getNet] setDoNotTouch 1
    lappend synchronizer_nets [$output getNet]
}

# GLOBAL PLACEMENT
# The placer's own timing repair keeps the buffers that it adds on the way
# unless a level turns that off. The top has slack to spare at this point,
# so its buffers are left to the repairs after placement, which add only
# what the placed design needs.
set density $::env(PLACE_DENSITY)
set keep_repair {}
if {[info exists ::env(PLACE_KEEP_REPAIR)] && $::env(PLACE_KEEP_REPAIR) ne ""} {
    set keep_repair [list -keep_resize_below_overflow $::env(PLACE_KEEP_REPAIR)]
}
global_placement -timing_driven -routability_driven -density $density {*}$keep_repair
foreach net $synchronizer_nets {
    $net setDoNotTouch 0
}

# MEMORY CAPTURE REGISTERS
# A memory output is kept unbuffered, so a register that the placer put
# beyond MEMORY_REACH of its pin would load it past the 64 fF that the
# constraints allow. Such a register is pulled straight towards the pin
# until it lies within that reach, and legalized with the rest. Moving it
# any further crowds the strips in front of the memories. A register that
# lies behind the edge of the memory that holds the pin is first mirrored
# across that edge: pulled straight, it stopped on the far side of the
# memory, and its net ran round it.
if {[info exists ::env(MEMORY_REACH)] && $::env(MEMORY_REACH) ne ""} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {$::env(MEMORY_REACH) * $micron}]
    set moved 0
    set mirrored 0
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [$iterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            # the memory's edge nearest the pin
            set sides [list \
                south [expr {$pin_y - [$outline yMin]}] north [expr {[$outline yMax] - $pin_y}] \
                west [expr {$pin_x - [$outline xMin]}] east [expr {[$outline xMax] - $pin_x}]]
            set side [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set register [$load getInst]
                if {[[$register getMaster] isBlock]} continue
                lassign [$register getLocation] x y
                set behind 1
                switch -- $side {
                    south { if {$y > [$outline yMin]} { set y [expr {2 * [$outline yMin] - $y}] } else { set behind 0 } }
                    north { if {$y < [$outline yMax]} { set y [expr {2 * [$outline yMax] - $y}] } else { set behind 0 } }
                    west { if {$x > [$outline xMin]} { set x [expr {2 * [$outline xMin] - $x}] } else { set behind 0 } }
                    east { if {$x < [$outline xMax]} { set x [expr {2 * [$outline xMax] - $x}] } else { set behind 0 } }
                }
                if {$behind} {
                    $register setLocation $x $y
                    incr mirrored
                }
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance <= $reach} continue
                set share [expr {double($reach) / $distance}]
                $register setLocation [expr {round($pin_x + ($x - $pin_x) * $share)}] [expr {round($pin_y + ($y - $pin_y) * $share)}]
                incr moved
            }
        }
    }
    puts "memory capture registers mirrored to their pins' side: $mirrored"
    puts "memory capture registers pulled within reach of their pins: $moved"
}

source flow/save.tcl
