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
set density $::env(PLACE_DENSITY)
global_placement -timing_driven -routability_driven -density $density
foreach net $synchronizer_nets {
    $net setDoNotTouch 0
}

source flow/save.tcl
