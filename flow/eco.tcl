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

# CLOCK BALANCE
# A level that names CLOCK_BALANCE_WINDOW balances its clock trees here, on
# the extracted wires and before any other change. Each tree is walked from
# its pin, without derates. A branch whose sinks all lie more than the
# window below the latest sink gets one cell ahead of its first cell, the
# smallest of CLOCK_BALANCE_CELLS that lifts its earliest sink to that
# floor, or the largest that keeps it below the latest sink. A cell that
# takes the branch's last sink past the latest one is taken out again and
# the branch's own branches are tried instead. The latest sink sets the
# level's latency and is never moved. A sink is a register or memory clock
# pin.
if {[info exists ::env(CLOCK_BALANCE_WINDOW)] && $::env(CLOCK_BALANCE_WINDOW) ne ""} {
    source flow/clock_nets.tcl
    record_clock_wires
    unset_timing_derate
    proc arrivals {iterms} {
        return [lmap iterm $iterms {get_property [get_pins [$iterm getName]] arrival_max_rise}]
    }
    proc lift_branch {iterm floor latest} {
        set block [ord::get_db_block]
        set sinks [clock_sinks [net_below $iterm]]
        set early [tcl::mathfunc::min {*}[arrivals $sinks]]
        set inst [$iterm getInst]
        set name clock_balance_[incr ::balance_count]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CLOCK_BALANCE_CELLS) 0]] $name]
        set net [$iterm getNet]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        $iterm disconnect
        [cell_input $cell] connect $net
        [cell_output $cell] connect $output
        $iterm connect $output
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        set best {}
        foreach master $::env(CLOCK_BALANCE_CELLS) {
            $cell swapMaster [[ord::get_db] findMaster $master]
            set times [arrivals $sinks]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            if {$high > $latest} continue
            if {![llength $best] || $low > [lindex $best 1]} { set best [list $master $low $high] }
            if {$low >= $floor} break
        }
        if {![llength $best]} {
            $iterm disconnect
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            $iterm connect $net
            return 0
        }
        lassign $best master low high
        $cell swapMaster [[ord::get_db] findMaster $master]
        puts [format "  %s: %s ahead of %s, %d sinks from %.3f to %.3f ns" [[$iterm getInst] getName] $master [$inst getName] [llength $sinks] $early $low]
        return 1
    }
    proc balance_net {net floor latest window} {
        set added 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set below [net_below $iterm]
            if {$below eq "NULL"} continue
            set sinks [clock_sinks $below]
            if {![llength $sinks]} continue
            set times [arrivals $sinks]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            if {$low >= $floor} continue
            if {$high < $floor && $high - $low <= $window && [lift_branch $iterm $floor $latest]} {
                incr added
                continue
            }
            incr added [balance_net $below $floor $latest $window]
        }
        return $added
    }
    set balance_count 0
    set window $::env(CLOCK_BALANCE_WINDOW)
    foreach net [clock_port_nets] {
        set times [arrivals [clock_sinks $net]]
        set latest [tcl::mathfunc::max {*}$times]
        sink_spread $net "before balance"
        set added [balance_net $net [expr {$latest - $window}] $latest $window]
        puts "[$net getName]: $added cells ahead of early branches"
        sink_spread $net "after balance"
    }
    read_sdc $::env(SDC)
}

# CLOCK NETS ON EXTRACTED WIRES
# A level that names ECO_CLOCK_LOAD splits once more every clock net whose
# extracted load, times sign-off's factor for the slow corner, is over it.
# The nets that a split changes are judged again on their estimates times
# ECO_CLOCK_ESTIMATE.
if {[info exists ::env(ECO_CLOCK_LOAD)] && $::env(ECO_CLOCK_LOAD) ne ""} {
    source flow/clock_nets.tcl
    set clock_split_count 0
    puts "clock nets split on extracted wires: [split_clock_nets clk_eco_split $::env(ECO_CLOCK_LOAD) $::env(ECO_CLOCK_FACTOR) 0 $::env(ECO_CLOCK_ESTIMATE)]"
}

# CONSTANT PORTS
# An input that case analysis holds constant in every mode shows repair no
# transition, so its net is never buffered. The partition's test_mode ran
# 1.5 mm from its port to the reset bypasses and the gates' test enable,
# and sign-off read 1.009 ns of slew there behind the boundary driver. Each
# port that a level names in CONSTANT_PORTS takes an sg13g2_buf_8 beside
# it, which drives the net's loads.
if {[info exists ::env(CONSTANT_PORTS)] && $::env(CONSTANT_PORTS) ne ""} {
    set core [$block getCoreArea]
    foreach port $::env(CONSTANT_PORTS) {
        set port_net [[$block findBTerm $port] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${port}_buffer]
        set buffered [odb::dbNet_create $block ${port}_buffered]
        foreach iterm [$port_net getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $buffered
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $buffered
        set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
            [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setPlacementStatus PLACED
        if {[$port_net getWire] ne "NULL"} { odb::dbWire_destroy [$port_net getWire] }
        puts "$port: [$buffer getName] beside the port"
    }
}

# REPAIR
# A level that names ECO_HOLD_MARGIN repairs hold here only at the ends
# that miss that margin: padding every end near the margin took 184 to 320
# hold buffers for 1 to 14 ends that missed. The margin covers the
# memories' steep hold tables too, so their clock pins take no more.
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    source tools/route_hooks.tcl
    repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_missed_holds $::env(ECO_HOLD_MARGIN)
} else {
    source flow/repair.tcl
}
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
