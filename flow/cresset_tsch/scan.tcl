# Scan flop swap of cresset_tsch

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl

read_db $::env(OUT)/2_pdn.odb

# The reset synchronizers' flops have an asynchronous reset, for which the
# kit has no scan flop, and stay plain.
swap_scan_flops $::env(SCAN_KEEP_PLAIN)
connect_scan_enable $::env(SCAN_ENABLE)

global_connect
check_supplies VDD VSS

write_db $::env(OUT)/3_scan.odb
