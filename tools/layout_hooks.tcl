# Routing requests that only the router of tools.mk has, for the flow
# scripts under flow/

# Trunk and branch nets keep to the given layers. The partition branches
# are routed to one length, that of the longest less the slack given.
proc route_clock_trunk {layers trunk_nets matched_nets slack} {
    set_net_routing -layers $layers $trunk_nets
    set_net_routing -layers $layers -match_length $slack $matched_nets
}
