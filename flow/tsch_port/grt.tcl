# tsch_port global route, repair on the routes in both modes, antennas

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_DIR)/session.tcl

read_corners
read_db $::env(OUT)/5_cts.odb
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(CTS_GATE_DONT_USE)

# Layers
#
# Signals use M2 to M6. Clock trunks are kept to M4 and up, where the wire
# is about half as resistive as on M2 and M3.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Route
file mkdir $::env(OUT)/reports
global_route -congestion_report_file $::env(OUT)/reports/congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold repair pads only the ends that miss the margin. By default it also
# keeps slack in hand at ends that meet it, which added 560 hold cells here
# in port-route-14 and left the rx inputs 60 to 80 ps over hold at the end.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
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

# Checkpoint
write_db $::env(OUT)/5_1_grt.odb
write_def $::env(OUT)/5_1_grt.def
