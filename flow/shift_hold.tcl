# Reached with the shift constraints: the stage's environment names the mode.
set ::clock_tree_built 1
source flow/open.tcl

# HOLD IN SHIFT
# The end-of-life repairs leave the scan data pins alone, since the scan
# enable is low there. The hops along the chains are repaired here in
# shift, where every clock runs from one tester edge, before the design is
# routed, so that their cells are placed with the rest.
estimate_parasitics -placement
report_worst_slack -min -digits 3
set hold_dont_use {}
if {[info exists ::env(HOLD_DONT_USE)] && $::env(HOLD_DONT_USE) ne ""} {
    set hold_dont_use [get_lib_cells $::env(HOLD_DONT_USE)]
    set_dont_use $hold_dont_use
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {[llength $hold_dont_use]} {
    unset_dont_use $hold_dont_use
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3

source flow/save.tcl
