set ::clock_tree_built 1
source flow/open.tcl
set block [ord::get_db_block]

# HOLD CELLS OUT
# The names are listed one by one: remove_buffers with an empty list takes
# out every buffer, the clock tree too.
if {$::env(STRIP_HOLD)} {
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend names [$inst getName] }
    }
    if {![llength $names]} { error "no hold cells in $::env(STAGE_INPUT)" }
    remove_buffers {*}$names
    set left [llength [lmap inst [$block getInsts] {expr {[regexp {^hold[0-9]+$} [$inst getName]] ? $inst : [continue]}}]]
    puts "hold cells: [llength $names] listed, $left left"
    if {$left} { error "$left hold cells could not be removed" }
}

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# HOLD PATHS
# Every endpoint's worst hold path, with both clock paths written out. In a
# session of two corners, as the stages time, REPORT_CORNER picks one.
set corner {}
if {[info exists ::env(REPORT_CORNER)]} { set corner [list -corner $::env(REPORT_CORNER)] }
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format json {*}$corner > $::env(OUTPUT)
