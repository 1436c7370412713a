# HOLD REPAIR TRIAL
# The routed ECO's repairs run again on its own input, the filled database
# and the extraction that the ECO wrote of it, in the same two-corner session
# and with the same margins, as flow/eco.tcl runs them: fill removed, an
# incremental global route open, then flow/repair.tcl, whose hold repair gets
# HOLD_OPTIONS added to laypnr's repair_timing. Nothing is routed or saved:
# the trial counts the hold cells and times the result.
set ::clock_tree_built 1
source flow/open.tcl
read_spef $::env(SPEF)
remove_fillers
global_route -start_incremental

set before [llength [get_cells -quiet hold*]]
set handle [open flow/repair.tcl]
set repair [read $handle]
close $handle
set hold_call {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)}
if {[string first $hold_call $repair] < 0} { error "flow/repair.tcl holds no hold repair to add options to" }
eval [string map [list $hold_call "$hold_call $::env(HOLD_OPTIONS)"] $repair]
puts "trial: options {$::env(HOLD_OPTIONS)}, hold cells [expr {[llength [get_cells -quiet hold*]] - $before}] added"

# The memories' extra uncertainty comes off again, so that the report gives
# the constraints' own slack.
foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set_clock_uncertainty -hold 0.05 [get_pins [get_full_name $memory]/A_CLK]
}
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format json -corner fast > $::env(OUTPUT)
