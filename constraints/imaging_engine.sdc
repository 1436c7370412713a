set sdc_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }

# CLOCKS
if {$sdc_mode eq "shift"} {
    set core_period 50.0
    set sample_period 50.0
    set reg_period 50.0
} else {
    set core_period 8.333
    set sample_period 25.0
    set reg_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]
set_clock_uncertainty -setup 1.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# TEST MODE
if {$sdc_mode eq "shift"} {
    # shift mode holds the scan enable and the test mode high
    set_case_analysis 1 [get_ports scan_en]
    # shift mode opens every clock gate and bypasses the reset synchronizers
    set_case_analysis 1 [get_ports test_mode]
} else {
    # the functional modes run with test mode off, so every reset passes its synchronizer
    set_case_analysis 0 [get_ports test_mode]
    # The tester holds the scan enable low in the functional modes, so its
    # tree into every scan flop of both levels carries a constant there. It
    # is timed in shift, where it is held high and the chains are clocked.
    set_case_analysis 0 [get_ports scan_en]
    # With the scan enable low every scan flop loads D, so the scan data pins
    # of the top's own flops capture nothing from a register here, and hops
    # along the chains are timed for hold in shift alone. The scan data check
    # confirms that each of these flops has its scan enable held low by the
    # case above. The scan inputs keep their hold check.
    set scan_data [get_pins -quiet */SCD]
    if {[llength $scan_data]} {
        set_false_path -hold -from [all_registers] -to $scan_data
    }
}

# GRADE
source constraints/long_life_grade.tcl

# BOUNDARY DRIVE AND LOAD
# A timing view of the block is written without the driver, which would
# otherwise count into every arc of the view.
if {![info exists ::env(SDC_TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set sample [at_mean_arrival clk_sample]
set reg [at_mean_arrival clk_reg]
if {$sdc_mode eq "shift"} {
    set sample_budget 15.0
    set line_budget 15.0
    set shot_budget 15.0
    set reg_budget 15.0
    set test_budget 15.0
} else {
    set sample_budget 10.0
    set line_budget 4.2
    set shot_budget 3.75
    set reg_budget 16.0
    set test_budget [expr {0.3 * $core_period}]
}

# clk_sample interface
set sample_inputs [get_ports {sample_data[*] sample_valid}]
set_input_delay {*}$sample -max $sample_budget $sample_inputs
set_input_delay {*}$sample -min 0.0 $sample_inputs

# clk_core line stream
set_input_delay {*}$core -max $line_budget [get_ports line_ready]
set_input_delay {*}$core -min 0.0 [get_ports line_ready]
set line_outputs [get_ports {line_data[*] line_valid line_first line_last}]
set_output_delay {*}$core -max $line_budget $line_outputs
set_output_delay {*}$core -min 0.0 $line_outputs

# clk_core shot handshake
set_input_delay {*}$core -max $shot_budget [get_ports shot_ack]
set_input_delay {*}$core -min 0.0 [get_ports shot_ack]
set shot_outputs [get_ports {shot_req shot_angle[*]}]
set_output_delay {*}$core -max $shot_budget $shot_outputs
set_output_delay {*}$core -min 0.0 $shot_outputs

# clk_reg register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max $reg_budget $reg_inputs
set_input_delay {*}$reg -min 0.0 $reg_inputs
set_output_delay {*}$reg -max $reg_budget $reg_outputs
set_output_delay {*}$reg -min 0.0 $reg_outputs

# scan interface
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# Resets assert asynchronously and leave through a synchronizer. Outside
# shift their ports are timed from the core clock's edge with no outside
# delay, and bounded to 8 ns, which wins over the clocks. In shift the tester
# drives them with the clocks, so they take the test budget.
set reset_ports [get_ports {rst_core_n rst_sample_n rst_reg_n}]
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core -max $test_budget $reset_ports
    set_input_delay {*}$core -min 0.0 $reset_ports
} else {
    set_input_delay {*}$core 0.0 $reset_ports
    # asynchronous reset ports: bounded
    set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
    # A partition's timing view takes the partition's own clock latency out
    # of its reset pins' arcs, which a bound without clock latency does not
    # credit: flat over both levels the path from rst_core_n to a partition's
    # reset synchronizer read 1.0 ns longer at end of life than through the
    # view. Where the partitions are timed by their views, their reset pins
    # therefore keep 1.2 ns less of the bound.
    set partition_resets {}
    foreach partition [get_cells -quiet -filter "ref_name == beam_partition"] {
        if {[get_property $partition is_hierarchical]} continue
        lappend partition_resets {*}[get_pins -quiet [get_full_name $partition]/rst_*_n]
    }
    if {[llength $partition_resets]} {
        # asynchronous reset ports into the partitions' views: bounded tighter
        set_max_delay 6.8 -ignore_clock_latency -from $reset_ports -to $partition_resets
    }
    # asynchronous reset ports: no hold check
    set_false_path -hold -from $reset_ports
}

# CROSSINGS
# The three clocks are asynchronous. Sample words, register requests and their
# acknowledges cross as held words with synchronized toggles, so each direction
# is bounded to 8 ns and has no hold check. Shift mode times the chains between
# the clocks as one tester clock, so these stay functional.
if {$sdc_mode ne "shift"} {
    foreach {from to} {clk_sample clk_core clk_core clk_sample clk_reg clk_core clk_core clk_reg} {
        # held words and synchronized toggles between two asynchronous clocks
        set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        # no hold check on a synchronized crossing
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
} else {
    # In shift the scan enable selects every scan flop's scan input, so a
    # crossing into a register's data pin captures nothing that a chain
    # shifts. Those data pins keep their functional bound and lose the hold
    # check, while the chains' own crossings through the lockup latches stay
    # timed. The registers are those of both levels where the netlist holds
    # them, as in a flat timing run; the top alone has none in clk_sample.
    foreach {from to} {clk_sample clk_core clk_core clk_sample clk_reg clk_core clk_core clk_reg} {
        set data_pins [lmap pin [all_registers -clock [get_clocks $to] -edge_triggered -data_pins] {
            expr {[string match */D [get_full_name $pin]] ? $pin : [continue]}
        }]
        if {[llength $data_pins] == 0} {
            continue
        }
        # held words and synchronized toggles into data pins
        set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to $data_pins
        # no hold check on a synchronized crossing
        set_false_path -hold -from [get_clocks $from] -to $data_pins
    }
}
