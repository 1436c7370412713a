# ROUTING HOOKS
# The router keeps a net to a range of layers by a command of its own; the
# flow names it through this procedure.
proc keep_net_layers {net layers} {
    set_net_routing -layers $layers [get_nets $net]
}

# HOLD REPAIR AT MISSED ENDS
# The router's hold repair pads ends that meet the margin narrowly too,
# unless told to keep nothing in hand; this repairs only the ends that miss.
proc repair_missed_holds {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
