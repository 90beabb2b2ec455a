# cresset_tsch detailed route

source $::env(FLOW_COMMON)/checks.tcl
source flow/cresset_tsch/session.tcl
source tools/layout_hooks.tcl

read_db $::env(OUT)/5_1_grt.odb

# The trunk requests are not kept in the database, so they are made again
set partition_branches {}
for {set n 0} {$n < 8} {incr n} {
    lappend partition_branches [[[[ord::get_db_block] findInst u_port${n}_gate.u_icg] findITerm CLK] getNet]
}
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^core_clk_(trunk|bank|sched|west)} [$net getName]]} {
        lappend trunk_nets [$net getName]
    }
}
route_clock_trunk $::env(TRUNK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER) $trunk_nets \
    [lmap net $partition_branches { $net getName }] $::env(BRANCH_MATCH)

file mkdir $::env(OUT)/reports
detailed_route \
    -output_drc $::env(OUT)/reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

set antennas [check_antennas -report_file $::env(OUT)/reports/antennas_route.rpt]
if {$antennas > 0} {
    error "antennas: $antennas violations after detailed route"
}
global_connect
check_supplies VDD VSS

# Checkpoint, written ahead of any extraction
write_db $::env(OUT)/5_2_route.odb
write_def $::env(OUT)/5_2_route.def
