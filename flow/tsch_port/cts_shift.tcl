# tsch_port shift-mode hold, after the functional repair
#
# In shift mode one clock drives all three trees, so the functional paths
# between the domains are timed for hold. The trees share no cell, so the
# derates count in full on both sides of such a path. The flops' D checks
# hold whether or not scan_en selects SI, and sign-off times them, so these
# paths are padded too.

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_DIR)/session.tcl

read_corners
read_db $::env(OUT)/5_cts_func.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement
global_connect
check_supplies VDD VSS

# Checkpoint
write_db $::env(OUT)/5_cts.odb
write_def $::env(OUT)/5_cts.def
