# Placed timing of cresset_tsch at SS: ideal clocks, wires from placement,
# partitions by their placed Liberty view

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/report.tcl

read_db $::env(OUT)/4_place.odb
source flow/cresset_tsch/read.tcl
set mode $::env(MODE)
read_sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
estimate_parasitics -placement
check_constraints

set reports $::env(OUT)/reports
file mkdir $reports

# Slack per clock
set summary [open $reports/place_$mode.summary.txt w]
puts $summary [format "%-10s %-5s %9s %11s %7s %7s" clock check wns_ps tns_ps failing ends]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    foreach {check delay} {setup max hold min} {
        lassign [clock_slack $clock $delay] worst total failing count
        if {$worst eq ""} continue
        puts $summary [format "%-10s %-5s %9.1f %11.1f %7d %7d" $clock $check $worst $total $failing $count]
    }
}

# Worst paths per clock, with their depth in cells and in logic cells
# (buffers and inverters left out), which is what the RTL can change
proc logic_levels {end} {
    set levels 0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {^(BUF|HB|INV)} $cell]} {
            incr levels
        }
    }
    return $levels
}

foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    puts $summary "\nworst setup paths of $clock (slack ps, cells, logic cells, start -> end)"
    foreach end [find_timing_paths -path_group $clock -path_delay max -group_path_count 20 \
        -endpoint_path_count 1 -sort_by_slack] {
        puts $summary [format "%9.1f %6d %6d  %s -> %s" [get_property $end slack] [path_levels $end] \
            [logic_levels $end] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/place_$mode.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_$mode.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_$mode.limits.rpt

if {$mode ne "func"} {
    exit
}

# Cells and area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set cells 0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr kinds "block $name"
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr kinds tap
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    dict incr kinds vt_$vt
    if {[regexp {^(BUF|HB)} $name]} { dict incr kinds buffers }
    if {[string match INV* $name]} { dict incr kinds inverters }
    if {[string match SDFH* $name]} { dict incr kinds scan_flops }
    if {[string match DFF* $name]} { dict incr kinds plain_flops }
    if {[string match ICG* $name]} { dict incr kinds clock_gates }
}
set design [open $reports/place_design.txt w]
set die [$block getDieArea]
puts $design [format "die_um %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $design [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $design [format "cell_area_um2 %.1f" $cell_area]
puts $design "cells $cells"
dict for {kind count} $kinds {
    puts $design "$kind $count"
}
close $design

# Congestion estimate
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
