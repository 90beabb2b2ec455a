# Routing requests that only the router of tools.mk has, for the flow
# scripts under flow/

# Trunk and branch nets keep to the given layers. The partition branches
# are routed to one length, that of the longest less the slack given.
proc route_clock_trunk {layers trunk_nets matched_nets slack} {
    set_net_routing -layers $layers $trunk_nets
    set_net_routing -layers $layers -match_length $slack $matched_nets
}

# Hold repair that pads only the ends missing the margin. Left to its
# default, the router also keeps slack in hand at ends that already meet
# it, which on the top's routed database took a select-mux path from -4.7
# to +86.3 ps at FF (run record Top hold repair).
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Design rules that the technology LEF leaves out (flow/common/router_rules.lef),
# for the detailed router and its checker. They are kept in the database, so
# the floorplan stage reads them once for every later stage.
proc read_router_rules {path} {
    read_rule_lef $path
}

# Local mending of the markers that a routed design still has, window by
# window around each marker, leaving the rest of the wiring as it is.
# Returns the count of markers left.
proc mend_router_markers {} {
    finish_route
}

# Clock trees with the tree builder's own aims: skew, slew at every clock
# pin, and where given, slew at the register pins alone.
proc build_clock_trees {buffers root_buffer max_skew max_slew {max_sink_slew ""}} {
    set options [list -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew -max_slew $max_slew]
    if {$max_sink_slew ne ""} {
        lappend options -max_sink_slew $max_sink_slew
    }
    clock_tree_synthesis {*}$options
}
