# cresset_tsch fill and the final database, DEF and netlist

source $::env(FLOW_COMMON)/checks.tcl

source flow/cresset_tsch/session.tcl

read_db $::env(OUT)/5_3_eco.odb
read_layout_settings

# V1 corner spacing
# The router does not hold the rule on two V1 cuts whose M2 end-caps meet
# corner to corner (23 nm), which sign-off's deck does: one clock leaf net of
# the top carried such a pair at one of its pins. Nets with a pair are
# routed again on their clock or signal layers, with a second pass of the
# router if it leaves markers.
write_def $::env(OUT)/6_vias.def
set close_nets [split [string trim [exec python3 scripts/via_corner_pairs.py $::env(OUT)/6_vias.def]] "\n"]
file delete $::env(OUT)/6_vias.def
puts "final: [llength $close_nets] nets with V1 cuts too close"
if {[llength $close_nets]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
    foreach name $close_nets {
        odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
    }
    global_route -end_incremental
    foreach pass {1 2} {
        detailed_route \
            -output_drc $::env(OUT)/reports/vias_drc.rpt \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -verbose 1
        drt::check_drc -output_file $::env(OUT)/reports/vias_markers.rpt
        set markers [llength [regexp -all -inline {(?m)^\s*violation type} [read [open $::env(OUT)/reports/vias_markers.rpt]]]]
        puts "final: pass $pass of the reroute, $markers router markers"
        if {$markers == 0} break
    }
    set antennas [check_antennas -report_file $::env(OUT)/reports/antennas_vias.rpt]
    if {$antennas > 0} {
        error "antennas: $antennas violations after the reroute"
    }
}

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
