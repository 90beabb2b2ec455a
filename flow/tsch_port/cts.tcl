# tsch_port clock trees, then setup and hold repair at SS and FF together

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_DIR)/session.tcl

read_corners
read_db $::env(OUT)/4_place.odb
read_sdc $::env(SDC_FILE)
free_scan_enable $::env(SCAN_ENABLE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Trees
#
# Clock wires are estimated as M5 (19 ohm/um), on which the router lays the
# trunks, rather than at the platform's mean of 51 ohm/um. The skew bound
# keeps the builder from spending skew on data paths.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW)

# Gates first behind the pin
#
# The builder puts a root buffer and a leaf buffer between core_clk and the
# regional and always-on gates. The top's trunk is balanced to reach the
# gates straight from the pin, so those buffers come out again.
set core_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set ahead {}
foreach iterm [$core_net getITerms] {
    lappend ahead {*}[buffers_to_gates [$iterm getInst]]
}
if {[llength $ahead]} {
    remove_buffers {*}[lsort -unique $ahead]
}
foreach gate $::env(CORE_GATES) {
    set pin [[[ord::get_db_block] findInst $gate] findITerm CLK]
    if {[[$pin getNet] getName] ne "core_clk"} {
        error "clock gate $gate is not driven from the core_clk pin"
    }
}

# The port budgets count from the registers' mean clock arrival once the
# trees stand, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_scan_enable $::env(SCAN_ENABLE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency below the gates
#
# The top's registers take core_clk about 230 ps after the trunk reaches
# this pin, and the trees below the gates here are shallower. Delay buffers
# right behind each gate bring its registers' mean arrival to CORE_LATENCY,
# so that both levels' registers fall in one skew window. Each gate is padded
# on its own: the always-on gate drives few registers and a shallow tree,
# and padding both gates alike left its boundary registers 84 ps ahead of
# the mean (sign-off's port skew allows 59 ps). Above the gates nothing
# changes, so they stay on the trunk's second level.
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}
foreach gate $::env(CORE_GATES) {
    set inst [[ord::get_db_block] findInst $gate]
    set pins [registers_below [[$inst findITerm GCLK] getNet]]
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    set before [mean_arrival $pins]
    set added 0
    while {[mean_arrival $pins] < $::env(CORE_LATENCY) - $::env(CTS_ROOT_TOLERANCE)} {
        if {[incr added] > 12} {
            error "$gate: 12 delay buffers leave its registers short of $::env(CORE_LATENCY) ps"
        }
        insert_buffer -buffer_cell $::env(CTS_ROOT_DELAY) -net [[[$inst findITerm GCLK] getNet] getName] \
            -buffer_name core_clk_delay -net_name core_clk_delay -location $location
        estimate_parasitics -placement
    }
    puts [format "core_clk: %s, %d registers, mean arrival %.1f to %.1f ps with %d delay buffers, against %.1f ps" \
        $gate [llength $pins] $before [mean_arrival $pins] $added $::env(CORE_LATENCY)]
}

# Pin buffers
#
# Sign-off wants a buffer right at every input that switches. The tree's root
# buffer is the only load of port_clk and ring_clk, so it moves to the pin,
# and the next legalization puts it in the row there.
proc pin_buffer {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
        error "$port drives [llength $loads] pins, not one root buffer"
    }
    set box [$bterm getBBox]
    set master [$inst getMaster]
    $inst setLocation [expr {[$box xCenter] - [$master getWidth] / 2}] [expr {[$box yCenter] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return [$inst getName]
}
foreach clock {port_clk ring_clk} {
    puts "$clock: pin buffer [pin_buffer $clock]"
}
estimate_parasitics -placement

read_sdc $::env(SDC_FILE)
free_scan_enable $::env(SCAN_ENABLE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_constraints

report_clock_latency -digits 1
report_clock_skew -digits 1

# Repair
repair_design

# Hold misses ahead of repair, by clock, pin and corner
file mkdir $::env(OUT)/reports
set misses [open $::env(OUT)/reports/cts_hold_misses.txt w]
foreach corner {slow fast} {
    set counts {}
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set clock [get_name [get_property $end endpoint_clock]]
        set kind [expr {[get_property $pin is_port] ? "port" : [get_property $pin lib_pin_name]}]
        set start [get_property $end startpoint]
        set from [expr {[get_property $start is_port] ? "input" : "register"}]
        dict incr counts "$clock $from $kind"
    }
    dict for {key count} $counts {
        puts $misses "$corner $key $count"
    }
}
close $misses

# The hold margin is kept for the flat run at the top, where hold inside the
# partition reads a few ps worse than here.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legal placement
detailed_placement
check_placement
global_connect
check_supplies VDD VSS

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(OUT)/5_cts_func.odb
write_def $::env(OUT)/5_cts_func.def
