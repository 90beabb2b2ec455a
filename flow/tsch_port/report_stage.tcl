# tsch_port timing of a stage after the trees, at SS and FF

source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_DIR)/session.tcl

read_corners
read_db $::env(OUT)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted {
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
}

set reports $::env(OUT)/reports
file mkdir $reports
set name $::env(STAGE)_$::env(MODE)
set summary [open $reports/$name.summary.txt w]

# Slack per clock and corner
puts $summary [format "%-6s %-9s %-5s %9s %11s %7s" corner clock check wns_ps tns_ps failing]
foreach corner {slow fast} {
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
                -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} continue
            set worst [get_property [lindex $ends 0] slack]
            set total 0.0
            set failing 0
            foreach end $ends {
                set slack [get_property $end slack]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            puts $summary [format "%-6s %-9s %-5s %9.1f %11.1f %7d" $corner $clock $check $worst $total $failing]
        }
    }
}

# Clock arrival at the registers, from the pin, midway between early and
# late; the spread is the skew among all registers of the clock
puts $summary "\n[format "%-6s %-9s %7s %8s %8s %8s %8s" corner clock sinks min_ps mean_ps max_ps spread_ps]"
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [lsort -real [dict values $pins]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $summary [format "%-6s %-9s %7d %8.1f %8.1f %8.1f %8.1f" $corner $clock [llength $times] \
            [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}

# Worst paths
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        puts $summary "\nworst $check paths at $corner (slack ps, cells, start -> end)"
        foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 8 \
            -endpoint_path_count 1 -sort_by_slack] {
            puts $summary [format "%9.1f %6d  %s -> %s" [get_property $end slack] [path_levels $end] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
}
close $summary

report_clock_skew -digits 1 > $reports/$name.skew.rpt
foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 1 >> $reports/$name.skew.rpt
    report_clock_latency -scenes $corner -digits 1 >> $reports/$name.skew.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/$name.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/$name.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.limits.rpt
