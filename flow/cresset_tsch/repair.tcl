# cresset_tsch setup and hold repair behind the trees, both modes at SS and FF

source $::env(FLOW_COMMON)/checks.tcl
source flow/cresset_tsch/session.tcl

read_corners
read_db $::env(OUT)/5_cts_tree.odb
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
read_layout_settings
estimate_parasitics -placement
check_constraints

report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design

# Hold waits for the global routes, whose wires are nearer the final ones.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement
global_connect
check_supplies VDD VSS

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(OUT)/5_cts.odb
write_def $::env(OUT)/5_cts.def
