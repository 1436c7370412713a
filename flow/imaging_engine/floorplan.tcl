source flow/open.tcl

# OUTLINE
# Four partitions stacked on the west edge with 30.24 um channels between
# them and 11.34 um margins at the north and south edges, the top's own
# column of 1,300.32 um to their east. The floorplan document derives both.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set partitions {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "beam_partition"} {
        lappend partitions $inst
    } else {
        lappend memories $inst
    }
}
if {[llength $partitions] != 4} { error "expected four partitions, found [llength $partitions]" }
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($micron)}]
set partition_height [expr {[$partition_master getHeight] / double($micron)}]
set channel 30.24
set margin 11.34
set west 30.24
set column 1300.32
set die_width [expr {$west + $partition_width + $column}]
set die_height [expr {2 * $margin + 4 * $partition_height + 3 * $channel}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0.96 3.78 [expr {$die_width - 7.68}] [expr {$die_height - 3.78}]]
source flow/tracks.tcl

# PARTITIONS
# Copy 0 at the north, in the order of their names.
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set partition_y {}
foreach inst $partitions {
    set copy [lsearch -exact $partitions $inst]
    set y [expr {$margin + (3 - $copy) * ($partition_height + $channel)}]
    lappend partition_y $y
    place_macro -macro_name [$inst getName] -location [list $west $y] -orientation R0 -exact
}

# MEMORIES
# The six memories stack along the east edge in three pairs, the upper one
# of each pair upright with its pins facing south and the lower one mirrored
# with its pins facing north, so that both face the logic strip between
# them. The two transmit-time grids pair at mid-height, where the transmit
# interpolator reads both; the compound banks pair above and below, each
# with its update logic in the strip. Pairs meet back to back, at least
# 1.8 um apart: the memories' n-wells run to their edges, and the kit asks
# that much p-well between n-wells of two nets.
set names [lmap inst $memories {$inst getName}]
set transmit_grids [lsort -dictionary [lsearch -all -inline $names *txg*]]
set banks [lsort -dictionary [lsearch -all -inline -not $names *txg*]]
if {[llength $transmit_grids] != 2 || [llength $banks] != 4} {
    error "expected two transmit grids and four banks, found {$transmit_grids} and {$banks}"
}
set pairs [list [lrange $banks 0 1] $transmit_grids [lrange $banks 2 3]]
set memory_width [expr {[[[lindex $memories 0] getMaster] getWidth] / double($micron)}]
set memory_height [expr {[[[lindex $memories 0] getMaster] getHeight] / double($micron)}]
set core_top [expr {$die_height - 3.78}]
set pair_height [expr {($core_top - 3.78) / 3}]
set memory_x [expr {floor(($die_width - 7.68 - $memory_width) / 0.48) * 0.48}]
foreach pair $pairs {
    set top [expr {$core_top - [lsearch -exact $pairs $pair] * $pair_height}]
    set upper_y [expr {floor(($top - 1.8 - $memory_height) / 3.78) * 3.78}]
    set lower_y [expr {ceil(($top - $pair_height) / 3.78) * 3.78}]
    place_macro -macro_name [lindex $pair 0] -location [list $memory_x $upper_y] -orientation R0 -exact
    place_macro -macro_name [lindex $pair 1] -location [list $memory_x $lower_y] -orientation MX -exact
    if {$pair eq $transmit_grids} {
        set strip_low [expr {$lower_y + $memory_height}]
        set strip_high $upper_y
    }
}

# HALOS AND CHANNELS
# The channel west of the partitions and those between them keep their rows
# for the sample clock's tree and for repeaters, but soft blockages keep the
# global placer's logic out: logic put there lay 1.6 mm from its fan-in.
cut_rows -halo_width_x 5 -halo_width_y 10 -row_min_width 12
set east_of_partitions [expr {round(($west + $partition_width) * $micron)}]
set channel_boxes [list [list 0 0 [expr {round($west * $micron)}] [expr {round($die_height * $micron)}]]]
lappend channel_boxes [list 0 0 $east_of_partitions [expr {round($margin * $micron)}]]
lappend channel_boxes [list 0 [expr {round(($die_height - $margin) * $micron)}] $east_of_partitions [expr {round($die_height * $micron)}]]
foreach y $partition_y {
    if {$y == [tcl::mathfunc::max {*}$partition_y]} continue
    set low [expr {round(($y + $partition_height) * $micron)}]
    lappend channel_boxes [list 0 $low $east_of_partitions [expr {$low + round($channel * $micron)}]]
}
foreach box $channel_boxes {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
}

# MEMORY CORNERS
# Global routing overflowed only at the west ends of the memories' pin
# edges, where the nets that reach the first pins turn the corner through
# the densest logic of the column. Cells are kept out of a corner box there,
# which leaves its lower layers to those wires.
set corner_size 60
foreach inst $memories {
    set box [$inst getBBox]
    set pins_low [expr {[$inst getOrient] eq "R0"}]
    set edge [expr {$pins_low ? [$box yMin] : [$box yMax]}]
    set depth [expr {round($corner_size * $micron)}]
    set x_low [expr {[$box xMin] - $depth}]
    set x_high [expr {[$box xMin] + $depth}]
    if {$pins_low} {
        odb::dbBlockage_create $block $x_low [expr {$edge - $depth}] $x_high $edge
        odb::dbBlockage_create $block $x_low $edge [$box xMin] [expr {$edge + $depth}]
    } else {
        odb::dbBlockage_create $block $x_low $edge $x_high [expr {$edge + $depth}]
        odb::dbBlockage_create $block $x_low [expr {$edge - $depth}] [$box xMin] $edge
    }
}

# EAST MARGIN
# A net between two strips of the memory column must pass a pair of
# memories, and the 7.68 um margin east of them is the shortest way. It
# holds too few tracks for those nets, so its vertical layers are closed
# and they take the logic west of the memories.
set core_east [[$block getCoreArea] xMax]
foreach layer {Metal2 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        $core_east [[$block getCoreArea] yMin] [expr {round($die_width * $micron)}] [[$block getCoreArea] yMax]
}

# PINS
# Each partition's 48 sample bits enter the west edge level with that
# partition's own pins, so their wires run straight across the channel. The
# sample clock, its reset and valid enter at mid-height. The core clock and
# the line stream enter the east edge within the strip between the transmit
# grids, since a pin in front of a memory can leave only along the narrow gap
# at the die edge. The shot handshake, the register port and the test pins
# sit on the north edge over the top's logic, west of the memories, for the
# same reason. Both clock pins are on Metal5, so that their trunks leave
# them on the trunk's own layers.
set middle [expr {round($die_height / 2 / 0.42) * 0.42}]
foreach inst $partitions y $partition_y {
    set copy [lsearch -exact $partitions $inst]
    for {set bit 0} {$bit < 48} {incr bit} {
        set box [[lindex [[$partition_master findMTerm "sample_data\[$bit\]"] getMPins] 0] getBBox]
        set pin_y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        set port "sample_data\[[expr {48 * $copy + $bit}]\]"
        place_pin -pin_name $port -layer Metal3 -location [list 0 $pin_y] -force_to_die_boundary
    }
}
place_pin -pin_name clk_sample -layer Metal5 -location [list 0 $middle] -force_to_die_boundary
set strip_middle [expr {round(($strip_low + $strip_high) / 2 / 0.42) * 0.42}]
place_pin -pin_name clk_core -layer Metal5 -location [list $die_width $strip_middle] -force_to_die_boundary
set_io_pin_constraint -pin_names {sample_valid rst_sample_n} -region left:[expr {$middle - 12}]-[expr {$middle + 12}]
set east_pins [lmap port [get_ports {rst_core_n line_*}] {get_name $port}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {ceil($strip_low + 20)}]-[expr {floor($strip_high - 20)}]
set north_pins [lmap port [get_ports {shot_* clk_reg rst_reg_n reg_* scan_* test_mode}] {get_name $port}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$west + $partition_width + 60}]-[expr {floor($memory_x - 20)}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

source flow/save.tcl
