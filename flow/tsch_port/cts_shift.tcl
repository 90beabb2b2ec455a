# tsch_port shift-mode hold, after the functional repair
#
# In shift mode one clock drives all three trees, and the port budgets count
# from the mean arrival over all of their registers. The scan flops' D pins
# are not held between registers (the shift constraints say why), so what is
# repaired here is the scan paths and the ports against that mean.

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
set_dont_use $::env(CTS_GATE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

detailed_placement
check_placement
global_connect
check_supplies VDD VSS

# Checkpoint
write_db $::env(OUT)/5_cts.odb
write_def $::env(OUT)/5_cts.def
