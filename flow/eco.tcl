set ::clock_tree_built 1
source flow/open.tcl
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The last repairs see the routed wires, not estimates.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT).routed.spef

# RC CORNERS
# Sign-off reads the slow corner with 1.12 times the extracted capacitance
# and the fast one with 0.88 times it. A level that names RC_CORNERS (a
# corner and its factor, in turn) is repaired on such copies, one a corner.
if {[info exists ::env(RC_CORNERS)] && $::env(RC_CORNERS) ne ""} {
    foreach {corner factor} $::env(RC_CORNERS) {
        exec python3 flow/spef_corner.py $::env(STAGE_OUTPUT).routed.spef --cap-factor $factor --out $::env(STAGE_OUTPUT).$corner.spef
        read_spef -corner $corner $::env(STAGE_OUTPUT).$corner.spef
    }
} else {
    read_spef $::env(STAGE_OUTPUT).routed.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR ON THE ROUTED DATABASE
# The fill makes way, the repairs of the earlier stages run with the same
# margins, and only the nets that they touched are routed again.
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        lappend state [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return [lsort -index 0 $state]
}
set before [cell_state]
remove_fillers
global_route -start_incremental
source flow/repair.tcl
detailed_placement
global_route -end_incremental
set after [cell_state]
set added [llength [lmap cell $after {expr {[lsearch -exact -index 0 -sorted $before [lindex $cell 0]] < 0 ? $cell : [continue]}}]]
set changed [llength [lmap cell $after {expr {$cell ni $before ? $cell : [continue]}}]]
puts "routed repair: $added cells added, [expr {$changed - $added}] resized or moved"

# ROUTE AND FILL
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_OUTPUT).antenna.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

source flow/save.tcl
