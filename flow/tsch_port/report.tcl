# tsch_port placed timing at SS, ideal clocks, parasitics from placement

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/report.tcl

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(OUT)/4_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
check_constraints

set reports $::env(OUT)/reports
file mkdir $reports
set mode $::env(MODE)

# Slack per clock
set summary [open $reports/place_$mode.summary.txt w]
puts $summary [format "%-9s %-5s %9s %11s %7s %7s" clock check wns_ps tns_ps failing ends]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    foreach {check delay} {setup max hold min} {
        lassign [clock_slack $clock $delay] worst total failing count
        if {$worst eq ""} continue
        puts $summary [format "%-9s %-5s %9.1f %11.1f %7d %7d" $clock $check $worst $total $failing $count]
    }
}

# Worst paths per clock, with their depth in cells
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    puts $summary "\nworst setup paths of $clock (slack ps, cells, start -> end)"
    puts $summary [join [path_lines $clock max 15] \n]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/place_$mode.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_$mode.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_$mode.limits.rpt

# Area and cells
if {$mode eq "func"} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set cells 0
    set kinds {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set name [$master getName]
        if {[string match TAPCELL* $name]} {
            dict incr kinds tap
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
        regexp {_ASAP7_75t_(\w+)$} $name -> vt
        dict incr kinds vt_$vt
        if {[string match SDFH* $name]} { dict incr kinds scan_flops }
        if {[string match ICG* $name]} { dict incr kinds clock_gates }
    }
    set design [open $reports/place_design.txt w]
    puts $design [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    puts $design [format "core_area_um2 %.1f" $core_area]
    puts $design [format "cell_area_um2 %.1f" $cell_area]
    puts $design [format "utilization_pct %.1f" [expr {100 * $cell_area / $core_area}]]
    puts $design "cells $cells"
    dict for {kind count} $kinds {
        puts $design "$kind $count"
    }
    close $design
}
