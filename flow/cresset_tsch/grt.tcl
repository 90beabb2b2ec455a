# cresset_tsch global route, repair on the routes in both modes, antennas

source $::env(FLOW_COMMON)/checks.tcl
source flow/cresset_tsch/session.tcl
source tools/layout_hooks.tcl

read_corners
read_db $::env(OUT)/5_cts.odb
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
read_layout_settings

# Layers
#
# Clock nets above the leaves keep to M4 and up, where the wire is about
# half as resistive as on M2 and M3. The trunk and branches stay on M6 and
# M7, and the eight partition branches are routed to one length, so that
# the inner and outer partitions see the same wire.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set trunk_nets [lmap net [get_nets core_clk_trunk*] { get_full_name $net }]
set partition_branches [lmap n {0 1 2 3 4 5 6 7} { get_full_name [get_nets -of_objects [get_pins u_port${n}_gate.u_icg/CLK]] }]
set other_branches [lmap name {bank0 bank1 bank2 bank3 sched west} { get_full_name [get_nets core_clk_${name}*] }]
route_clock_trunk $::env(TRUNK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER) \
    [concat $trunk_nets $other_branches] $partition_branches $::env(BRANCH_MATCH)

# Route
file mkdir $::env(OUT)/reports
global_route -congestion_report_file $::env(OUT)/reports/congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# No repair_design on the routes: it found 22,489 nets running into or over
# the partitions and macros and buffered them for sharper edges (24,900
# buffers), which no limit of ours asks for. The placement's and the trees'
# repairs already hold the slew and load limits.
# The resets are repaired against their bound tightened by RESET_MARGIN,
# as in the ECO, while buffers may still be added. Left at their own bound
# here, core_rst_n reached u_port3 through weak buffers that met it in the
# top's timing alone, and the ECO's resizing, which may not buffer, then
# left the flat run 87 ps short. The bound lives in this session only.
foreach mode {func shift} {
    set_mode $mode
    set_max_delay [expr {1176 - $::env(RESET_MARGIN)}] -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n p*_rst_n}]
}
set_mode func
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold is repaired on the routes, at SS and FF in both modes, except on the
# paths into and out of the partitions. The partition branches get their
# matched length only from the detailed router, so here the inner partitions
# see the clock up to 80 ps early, and repairing against that filled the
# ing_ and egr_ paths with hold buffers (16,129 in all, stopped at the
# buffer limit). The ECO repairs those paths on extracted wires, with the
# branches at their routed length. The exceptions live in this session only.
# A partition's output pin is no startpoint (the path starts at its clock
# pin), so the paths leaving it are named -through: given -from, the timer
# matched none of them and this repair padded the ing_ and p<n>_tx_ paths
# with about 11,000 buffers.
foreach mode {func shift} {
    set_mode $mode
    set_false_path -hold -through [get_pins -of_objects [get_cells u_port?] -filter "direction == output"]
    set_false_path -hold -to [get_pins -of_objects [get_cells u_port?] -filter "direction == input"]
}
set_mode func
unset_dont_use $::env(HOLD_CELLS)
repair_hold_missed $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/reports/congestion_repair.rpt
estimate_parasitics -global_routing

# Antennas
#
# The kit's technology LEF has no antenna rules and the library no diode, so
# the check must come out clean and there is nothing to repair with.
set antennas [check_antennas -report_file $::env(OUT)/reports/antennas_grt.rpt]
if {$antennas > 0} {
    error "antennas: $antennas violations and no diode cell"
}

global_connect
check_supplies VDD VSS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(OUT)/5_1_grt.odb
write_def $::env(OUT)/5_1_grt.def
