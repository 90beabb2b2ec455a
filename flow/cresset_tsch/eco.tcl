# cresset_tsch ECO on the routed database: hold and setup from extracted
# wires at SS and FF in both modes, then the router's last markers

source $::env(FLOW_COMMON)/checks.tcl
source flow/cresset_tsch/session.tcl

read_corners
read_db $::env(OUT)/5_2_route.odb
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
read_layout_settings
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc worst {delay} {
    set slacks [lmap scene {slow fast shift_slow shift_fast} {
        get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack
    }]
    return [tcl::mathfunc::min {*}$slacks]
}

# Partition scan inputs
#
# Sign-off reads hold into the partitions' scan_in pins about 30 ps worse
# than the router's extraction does (p3_scan_in[4] at FF: -18.9 ps there,
# +11.8 ps here), so these pins get delay buffers up to a margin of their
# own. The buffers join the edge strip of the pin's port buffer.
proc pad_scan_inputs {} {
    set block [ord::get_db_block]
    set die_middle [expr {[[$block getDieArea] yCenter]}]
    set padded 0
    foreach pin [get_pins u_port*/scan_in*] {
        set slack [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} {
            get_property [lindex [find_timing_paths -path_delay min -to $pin -scenes $scene] 0] slack
        }]]
        set count [expr {int(ceil(($::env(SCAN_INPUT_HOLD) - $slack) / $::env(SCAN_INPUT_STEP)))}]
        if {$count <= 0} continue
        lassign [split [get_full_name $pin] /] inst_name pin_name
        set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
        set group [$block findGroup [expr {[$box yCenter] > $die_middle ? "north_strip" : "south_strip"}]]
        set location [list [microns [$box xCenter]] [microns [$box yCenter]]]
        for {set n 0} {$n < $count} {incr n} {
            set buffer [insert_buffer -load_pins $pin -buffer_cell $::env(SCAN_INPUT_BUFFER) -location $location \
                -buffer_name scan_input_hold -net_name scan_input_hold]
            $group addInst [$block findInst [get_name $buffer]]
            incr padded
        }
    }
    puts "eco: $padded delay buffers at the partitions' scan inputs"
}

# Rounds of repair on the routed wires
#
# Slew and load are repaired in the first round, on the extracted wires,
# ahead of timing. On the global routes the same repair also buffered 22,489
# nets over the partitions and macros for sharper edges, which no limit asks
# for; here it finds about 3,000. The hold buffers and rerouted nets of one
# round cost setup (-164 ps after the first on one layout), so rounds go on
# until both meet or the last is spent. Setup aims 30 ps past zero, because
# sign-off's extraction read the worst ends about 22 ps worse than ours. Only
# the nets of new or changed cells lose their wires.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    extract_parasitics -for_timing -ext_model_file $rules
    set setup [worst max]
    set hold [worst min]
    puts [format "eco: round %d, routed setup %.1f ps, hold %.1f ps" $round $setup $hold]
    if {$round > 1 && $setup >= $::env(ECO_SETUP_MARGIN) && $hold >= 0} break

    global_route -start_incremental
    if {$round == 1} {
        repair_design
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    pad_scan_inputs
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
