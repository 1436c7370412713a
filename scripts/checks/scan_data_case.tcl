# SESSION
# The functional modes cut the hold check from a register to a scan data pin
# of the top's flops, which is true only where that flop's scan enable is
# held low. Every scan flop of the netlist is looked at in each mode.
foreach library $::env(LIBERTY) { read_liberty $library }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(TOP)

set failed 0
foreach mode $::env(CHECK_MODES) {
    set ::SIGNOFF_MODE $mode
    set ::SIGNOFF_ROLE slow
    read_sdc $::env(SDC)

    # SCAN ENABLES
    set flops 0
    set open {}
    foreach cell [get_cells -filter "is_sequential == 1"] {
        set enable [get_pins -quiet [get_full_name $cell]/SCE]
        set data [get_pins -quiet [get_full_name $cell]/SCD]
        if {$enable eq "" || $data eq ""} continue
        incr flops
        if {[sta::pin_sim_logic_value $enable] ne "0"} { lappend open [get_full_name $cell] }
    }
    if {$flops == 0} {
        puts "FAIL $mode: no scan flop in $::env(TOP)"
        set failed 1
    } elseif {[llength $open]} {
        puts "FAIL $mode: [llength $open] of $flops scan flops have no scan enable held low"
        foreach name [lrange $open 0 19] { puts "  $name" }
        set failed 1
    } else {
        puts "PASS $mode: the scan enable is held low on all $flops scan flops"
    }
}
if {$failed} { exit 1 }
