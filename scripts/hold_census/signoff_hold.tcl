# SESSION
# Sign-off's own layout, parasitics and libraries, read as its timing step
# reads them for one mode and corner: the SPEF before and after the
# constraints, propagated clocks, on-chip variation, removal checks.
foreach library $::env(LIBERTY) { read_liberty $library }
read_db $::env(SIGNOFF_ODB)
set divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach name {SIGNOFF_MODE SIGNOFF_ROLE SIGNOFF_CORNER} { set ::$name $::env($name) }
source $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

# HOLD PATHS
report_worst_slack -min -digits 4
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format json > $::env(OUTPUT)
