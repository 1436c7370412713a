set ::clock_tree_built 1
source flow/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# SIZING ON SIGN-OFF'S PARASITICS, APPLIED
# The cells that the open timer chose on sign-off's parasitics (CHANGES: a
# cell, its master and the master it takes) change size in place; the fill
# makes way, the placement is legalized and only the nets that the changes
# touched are routed again. A cell that is gone or whose master differs
# from the list stops the stage, since the list belongs to another layout.
set changes {}
set file [open $::env(CHANGES)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "sizing: $name is not in the layout" }
    if {[[$inst getMaster] getName] ne $from} { error "sizing: $name is [[$inst getMaster] getName], not $from" }
    set master [$db findMaster $to]
    if {$master eq "NULL"} { error "sizing: no master $to" }
    lappend changes [list $inst $master]
}
close $file

remove_fillers
global_route -start_incremental
foreach change $changes {
    lassign $change inst master
    puts "sizing: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
}
detailed_placement
global_route -end_incremental
puts "sizing: [llength $changes] cells sized"

# ROUTE AND FILL
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_OUTPUT).antenna.rpt

# TRUNK WIDTH
# The router leaves an occasional stub of a trunk at the default width where
# it lands on a via between its own wide segments (0.07 um of Metal5 on the
# core clock's entry net). Such a stub, a plain segment on a trunk layer of
# a net with the trunk rule, takes the rule's width; it lies within the end
# of the wide segment beside it. A wire with junctions, shorts or rule
# changes inside a path is left as it is and named in the log.
proc trunk_rule_stubs {net rule layers} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set events {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        switch -- $op \
            $odb::dbWireDecoder_PATH { lappend events [list path [$decoder getLayer] [$decoder getWireType] NULL] } \
            $odb::dbWireDecoder_RULE {
                if {[lindex $events end 0] ne "path"} { return -1 }
                lset events end 3 [$decoder getRule]
            } \
            $odb::dbWireDecoder_POINT { lappend events [list point {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { lappend events [list point_ext {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_VIA { lappend events [list via [$decoder getVia]] } \
            $odb::dbWireDecoder_TECH_VIA { lappend events [list tech_via [$decoder getTechVia]] } \
            $odb::dbWireDecoder_RECT { lappend events [list rect {*}[$decoder getRect]] } \
            $odb::dbWireDecoder_ITERM { lappend events [list iterm [$decoder getITerm]] } \
            $odb::dbWireDecoder_BTERM { lappend events [list bterm [$decoder getBTerm]] } \
            default { return -1 }
    }

    # pin access: the router narrows a wire within reach of a pin on purpose
    set reach [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set boxes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # a stub: a path without a rule on a trunk layer, of two points apart and nothing else
    set stubs 0
    for {set index 0} {$index < [llength $events]} {incr index} {
        lassign [lindex $events $index] kind layer type path_rule
        if {$kind ne "path" || $path_rule ne "NULL" || [$layer getName] ni $layers} continue
        set body {}
        for {set next [expr {$index + 1}]} {$next < [llength $events] && [lindex $events $next 0] ne "path"} {incr next} {
            lappend body [lindex $events $next]
        }
        if {[llength $body] != 2 || [lindex $body 0 0] ne "point" || [lindex $body 1 0] ne "point"} continue
        if {[lrange [lindex $body 0] 1 2] eq [lrange [lindex $body 1] 1 2]} continue
        lassign [lindex $body 0] kind x y
        set access 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} { set access 1 }
        }
        if {$access} continue
        puts "trunk width: [$net getName] stub on [$layer getName] at ([expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}], [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}])"
        lset events $index 3 [$rule getLayerRule $layer]
        incr stubs
    }
    if {$stubs == 0} { return 0 }

    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach event $events {
        switch -- [lindex $event 0] {
            path {
                lassign $event kind layer type layer_rule
                if {$layer_rule eq "NULL"} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type $layer_rule
                }
            }
            point { $encoder addPoint [lindex $event 1] [lindex $event 2] }
            point_ext { $encoder addPoint [lindex $event 1] [lindex $event 2] [lindex $event 3] }
            via { $encoder addVia [lindex $event 1] }
            tech_via { $encoder addTechVia [lindex $event 1] }
            rect { $encoder addRect {*}[lrange $event 1 4] }
            iterm { $encoder addITerm [lindex $event 1] }
            bterm { $encoder addBTerm [lindex $event 1] }
        }
    }
    $encoder end
    return $stubs
}
set trunk_layers [split $::env(TRUNK_LAYERS) -]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    set stubs [trunk_rule_stubs $net $rule $trunk_layers]
    if {$stubs < 0} {
        puts "trunk width: [$net getName] left as routed (junctions or rule changes)"
    } elseif {$stubs > 0} {
        puts "trunk width: [$net getName], $stubs stubs widened to [$rule getName]"
    }
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

source flow/save.tcl
