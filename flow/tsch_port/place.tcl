# tsch_port placement: global, chain stitching, repair and detailed

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(OUT)/3_scan.odb
read_sdc $::env(SDC_FILE)

# scan_en is left free during layout, so that it gets a buffer tree and the
# shift paths are repaired with the functional ones. It is timed from core_clk
# here, and the crossing bounds cover the other two clocks' scan flops. The
# reports read the constraints as they are.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set_input_delay 0 -clock core_clk [get_ports $::env(SCAN_ENABLE)]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

check_macros
check_supplies VDD VSS

# First placement, for the chains
global_placement -density $::env(PLACE_DENSITY)

# Scan chains by location
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_SYNC_FIRST_STAGE) scan_in scan_out
check_constraints

# Port buffers
#
# Every signal port gets a buffer at its pin, so the top sees the same small
# pin load on every copy and the partition's own hold repair can pad the rx
# inputs behind it.
buffer_ports -inputs -outputs

# Timing-driven placement
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# Repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
improve_placement
check_placement
global_connect
check_supplies VDD VSS

# Checkpoint
write_db $::env(OUT)/4_place.odb
write_def $::env(OUT)/4_place.def
write_verilog $::env(OUT)/4_place.v
