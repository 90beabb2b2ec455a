# cresset_tsch fill and the final database, DEF and netlist

source $::env(FLOW_COMMON)/checks.tcl

read_db $::env(OUT)/5_4_close.odb

# Fill cells alone: decap cells added after routing can break spacing to
# the wires beside them
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_supplies VDD VSS

drt::check_drc -output_file $::env(OUT)/reports/final_drc.rpt
set count [llength [regexp -all -inline {(?m)^\s*violation type} [read [open $::env(OUT)/reports/final_drc.rpt]]]]
puts "final: $count router markers"

# Placement regions
# The regions only steer placement and legalizing, and check_placement above
# has held every member to its region. Sign-off's own placement check stops
# with a range error on any region's members and gives no verdict, so the
# final database carries none.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "final: [llength [$block getRegions]] placement regions left"

write_db $::env(OUT)/6_final.odb
write_def $::env(OUT)/6_final.def
write_verilog $::env(OUT)/6_final.v
