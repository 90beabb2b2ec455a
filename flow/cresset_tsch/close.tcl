# cresset_tsch closing on the ECO's routed database
#
# The ECO's rounds end where their last route leaves them. On this design
# each round that added buffers above bank 2's macros left the router
# markers there, the design was routed again in full, and its timing moved
# by 20 to 40 ps each time (run record Mend runs, mend-7 and mend-8). The
# closing stage repairs what the last round leaves without moving a wire:
# setup first by threshold swaps alone (RVT to LVT of the same footprint, so
# every pin and wire stays where it is), then by sizes, and hold by padding
# only the ends that miss. The few nets that sizes and pads touch are routed
# incrementally and mended in place, and a marker left stops the stage. Each
# step is judged on parasitics from the extractor that sign-off runs.

source $::env(FLOW_COMMON)/checks.tcl
source flow/cresset_tsch/session.tcl
source tools/layout_hooks.tcl

read_corners
read_db $::env(OUT)/5_3_eco.odb
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
read_layout_settings
file mkdir $::env(OUT)/reports

proc read_extracted {name} {
    set def $::env(OUT)/$name.def
    set spef $::env(OUT)/$name.spef
    write_def $def
    exec env EXTRACT_LEFS=[concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] EXTRACT_DEF=$def \
        EXTRACT_SPEF=$spef EXTRACT_RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules \
        openroad -no_splash -no_init -threads $::env(THREADS) -exit $::env(FLOW_COMMON)/extract_spef.tcl \
        > $::env(OUT)/logs/$name.extract.log 2>@1
    read_spef $spef
}

proc worst {delay} {
    set slacks [lmap scene {slow fast shift_slow shift_fast} {
        get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack
    }]
    return [tcl::mathfunc::min {*}$slacks]
}

proc limit_violations {} {
    set path $::env(OUT)/reports/close_limits.rpt
    report_check_types -max_slew -max_capacitance -violators > $path
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s.*VIOLATED} [read [open $path]]] {
        dict set pins $pin 1
    }
    return [dict size $pins]
}

proc router_markers {} {
    set markers $::env(OUT)/reports/close_markers.rpt
    drt::check_drc -output_file $markers
    llength [regexp -all -inline {(?m)^\s*violation type} [read [open $markers]]]
}

proc cell_count {} {
    llength [[ord::get_db_block] getInsts]
}

for {set step 1} {$step <= $::env(CLOSE_STEPS)} {incr step} {
    read_extracted 5_4_close_step$step
    set setup [worst max]
    set hold [worst min]
    set limits [limit_violations]
    puts [format "close: step %d, routed setup %.1f ps, hold %.1f ps, %d limit violations" $step $setup $hold $limits]
    if {$setup >= $::env(CLOSE_SETUP_MARGIN) && $hold >= 0 && !$limits} break

    # Setup: threshold swaps alone, which change neither footprint nor pins
    if {$setup < $::env(CLOSE_SETUP_MARGIN)} {
        repair_timing -setup -sequence vt_swap -setup_margin $::env(CLOSE_SETUP_MARGIN)
        puts [format "close: threshold swaps, setup %.1f ps, hold %.1f ps" [worst max] [worst min]]
    }

    # Setup that the swaps leave: sizes, whose cells the placer moves and
    # whose nets are routed incrementally. On mend-7's ECO the swaps took
    # setup from -26.1 to -5.5 ps and no further, on paths of long wires.
    set before [cell_count]
    set sized 0
    global_route -start_incremental
    if {[worst max] < $::env(CLOSE_SETUP_MARGIN)} {
        repair_timing -setup -sequence size,vt_swap -setup_margin $::env(CLOSE_SETUP_MARGIN)
        set sized 1
        puts [format "close: sizes, setup %.1f ps, hold %.1f ps" [worst max] [worst min]]
    }

    # Hold and limits: new cells, placed and routed incrementally
    if {[limit_violations]} {
        repair_design
    }
    if {[worst min] < 0} {
        unset_dont_use $::env(HOLD_CELLS)
        repair_hold_missed $::env(HOLD_MARGIN)
        set_dont_use $::env(HOLD_CELLS)
    }
    set added [expr {[cell_count] - $before}]
    puts "close: $added cells added for hold and limits"
    detailed_placement
    check_placement
    global_route -end_incremental
    if {$added || $sized} {
        detailed_route \
            -output_drc $::env(OUT)/reports/close_drc.rpt \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -verbose 1
        global_connect
        set count [router_markers]
        if {$count > 0} {
            mend_router_markers
            set count [router_markers]
        }
        puts "close: $count router markers"
        if {$count > 0} {
            error "close: $count router markers left after mending"
        }
    }
}

set antennas [check_antennas -report_file $::env(OUT)/reports/antennas_close.rpt]
if {$antennas > 0} {
    error "antennas: $antennas violations after closing"
}
check_supplies VDD VSS

write_db $::env(OUT)/5_4_close.odb
read_extracted 5_4_close
puts [format "close: final setup %.1f ps, hold %.1f ps, %d limit violations" [worst max] [worst min] [limit_violations]]
