# tsch_port ECO on the routed database, timed on extracted wires

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_DIR)/session.tcl

read_corners
read_db $::env(OUT)/5_2_route.odb
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc worst {delay} {
    set slacks [lmap scene {slow fast shift_slow shift_fast} {
        get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack
    }]
    return [tcl::mathfunc::min {*}$slacks]
}

# Timing on the routed wires
extract_parasitics -for_timing -ext_model_file $rules
set setup [worst max]
set hold [worst min]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup $hold]

# Repair where either misses. Only the nets of new or changed cells lose
# their wires, and the router takes them up from the standing routes.
if {$setup < 0 || $hold < $::env(ECO_HOLD_TARGET)} {
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    }
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set_dont_use $::env(HOLD_CELLS)
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route \
        -output_drc $::env(OUT)/reports/eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    global_connect
}

# Router markers left anywhere are routed again
set markers $::env(OUT)/reports/eco_markers.rpt
drt::check_drc -output_file $markers
set count [llength [regexp -all -inline {(?m)^\s*violation type} [read [open $markers]]]]
puts "eco: $count router markers"
if {$count > 0} {
    detailed_route \
        -output_drc $::env(OUT)/reports/eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
}

set antennas [check_antennas -report_file $::env(OUT)/reports/antennas_eco.rpt]
if {$antennas > 0} {
    error "antennas: $antennas violations after the ECO"
}
check_supplies VDD VSS

# Checkpoint, ahead of the extraction that judges it
write_db $::env(OUT)/5_3_eco.odb
write_def $::env(OUT)/5_3_eco.def

extract_parasitics -for_timing -ext_model_file $rules
puts [format "eco: final setup %.1f ps, hold %.1f ps" [worst max] [worst min]]
