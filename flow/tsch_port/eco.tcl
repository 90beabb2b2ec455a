# tsch_port ECO on the routed database, timed on extracted wires

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_DIR)/session.tcl

read_corners
read_db $::env(OUT)/5_2_route.odb
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(CTS_GATE_DONT_USE)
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

# Paths between the two core trees
#
# The top drives core_clk and core_free_clk from two gates of one cell, each
# on its own wire from the branch buffer, and the flat run cannot take back
# the variation on those two wires (derated, about 100 ps of gate and wire
# each). A path from a core_clk register into a core_free_clk register that
# met hold by 13.3 ps at sign-off read -1.7 ps flat. The ends of paths
# between the two trees are padded to CORE_PIN_WINDOW past the ECO's hold
# target. Sign-off's constraint check takes a source latency
# only on a clock, so the window cannot stand in the constraints.
proc clock_pins_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[clock_pins_below [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend found "[$inst getName]/CLK"
        }
    }
    return $found
}

proc cross_tree_ends {margin} {
    set block [ord::get_db_block]
    set core [clock_pins_below [[$block findBTerm core_clk] getNet]]
    set free [clock_pins_below [[$block findBTerm core_free_clk] getNet]]
    set free_cells [lmap pin $free { file dirname $pin }]
    set ends {}
    foreach scene {fast shift_fast slow shift_slow} {
        foreach {from into_free} [list $core 1 $free 0] {
            foreach path [find_timing_paths -path_delay min -scenes $scene -from [get_pins $from] \
                    -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                set end [string map {\\ {}} [get_full_name $pin]]
                if {([file dirname $end] in $free_cells) != $into_free} continue
                set slack [get_property $path slack]
                if {[dict exists $ends $end]} {
                    set slack [expr {min($slack, [lindex [dict get $ends $end] 1])}]
                }
                dict set ends $end [list $pin $slack]
            }
        }
    }
    return $ends
}

set window_target [expr {$::env(ECO_HOLD_TARGET) + $::env(CORE_PIN_WINDOW)}]
set cross [cross_tree_ends $window_target]
puts "eco: [dict size $cross] ends between the two core trees under $window_target ps of hold"

# Repair where either misses. Only the nets of new or changed cells lose
# their wires, and the router takes them up from the standing routes.
if {$setup < 0 || $hold < $::env(ECO_HOLD_TARGET) || [dict size $cross] > 0} {
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    }
    # As at global route, only the ends that miss are padded, here up to the
    # ECO's own target
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_TARGET) -hold_missed_only
    dict for {end entry} $cross {
        lassign $entry pin slack
        set count [expr {int(ceil(($window_target - $slack) / $::env(WINDOW_PAD_STEP)))}]
        for {set n 0} {$n < $count} {incr n} {
            insert_buffer -load_pins $pin -buffer_cell $::env(WINDOW_PAD_CELL) \
                -buffer_name window_hold -net_name window_hold
        }
    }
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
