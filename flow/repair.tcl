# REPAIR
# Hold into the memories takes more margin than elsewhere, since their hold
# tables rise steeply with the clock slew. The extra margin is a flow setting
# and stays out of the constraints.
foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set_clock_uncertainty -hold [expr {0.05 + $::env(MEMORY_HOLD_MARGIN)}] [get_pins [get_full_name $memory]/A_CLK]
}
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# HOLD CELLS
# A level may leave the smallest buffers out of hold repair, so that one
# delay cell takes the place of a chain of them.
set hold_dont_use {}
if {[info exists ::env(HOLD_DONT_USE)] && $::env(HOLD_DONT_USE) ne ""} {
    set hold_dont_use [get_lib_cells $::env(HOLD_DONT_USE)]
    set_dont_use $hold_dont_use
}
# A stage that the level names in HOLD_MISSED_STAGES repairs only the ends
# that miss the margin: elsewhere the repair also pads ends that meet it
# narrowly, and at the top's global route and routed ECO of release 1.3 it
# added 700 and 625 hold buffers for 129 and 17 ends that missed.
if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) eq "1"} {
    source tools/route_hooks.tcl
    repair_missed_holds $::env(HOLD_MARGIN)
} else {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
if {[llength $hold_dont_use]} {
    unset_dont_use $hold_dont_use
}
