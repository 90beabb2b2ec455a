# tsch_port detailed route

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_DIR)/session.tcl

read_corners
read_db $::env(OUT)/5_1_grt.odb
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Route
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
