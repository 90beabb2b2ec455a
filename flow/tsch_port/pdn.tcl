# tsch_port power grid
#
# The partition has its own grid: rails on M1 and M2, vertical straps on M5
# and horizontal straps on M6, whose shapes become the partition's supply pins
# for the top's mesh to land on.

source $::env(FLOW_COMMON)/checks.tcl

read_db $::env(OUT)/1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
#
# Rails follow the rows at the kit's 0.54 um pair pitch. Straps are 5.4 um
# apart, offset so that they stand on tracks of their layers.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.84
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.053
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
pdngen

check_supplies VDD VSS

# Checkpoint
write_db $::env(OUT)/2_pdn.odb
write_def $::env(OUT)/2_pdn.def

# Early abstract for the top: final outline, pins and supply pins
file mkdir $::env(OUT)/views
write_abstract_lef -bloat_occupied_layers $::env(OUT)/views/tsch_port.floorplan.lef
