# tsch_port fill and the final database, DEF and netlist

source $::env(FLOW_COMMON)/checks.tcl

read_db $::env(OUT)/5_4_downsize.odb

# Fill cells alone, since decap cells added after routing can break spacing
# to the wires beside them
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_supplies VDD VSS

# Router's own check of the final wiring
drt::check_drc -output_file $::env(OUT)/reports/final_drc.rpt
set count [llength [regexp -all -inline {(?m)^\s*violation type} [read [open $::env(OUT)/reports/final_drc.rpt]]]]
puts "final: $count router markers"

# Checkpoint
write_db $::env(OUT)/6_final.odb
write_def $::env(OUT)/6_final.def
write_verilog $::env(OUT)/6_final.v
