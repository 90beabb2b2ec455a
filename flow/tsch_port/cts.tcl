# tsch_port clock trees, then setup and hold repair at SS and FF together

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_DIR)/session.tcl
source tools/layout_hooks.tcl

read_corners
read_db $::env(OUT)/4_place.odb
read_sdc $::env(SDC_FILE)
free_scan_enable $::env(SCAN_ENABLE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(CTS_GATE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Trees
#
# Clock wires are estimated as M5 (19 ohm/um), on which the router lays the
# trunks, rather than at the platform's mean of 51 ohm/um. The skew bound
# keeps the builder from spending skew on data paths.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
build_clock_trees $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER) $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW)

# The port budgets count from the registers' mean clock arrival once the
# trees stand, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_scan_enable $::env(SCAN_ENABLE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pin buffers
#
# Sign-off wants a buffer right at every input that switches. Where the
# tree's root buffer is a pin's only load it moves to the pin, and otherwise
# a buffer is put there. Both core clock pins take the same cell, so that the
# top's two gates for this partition drive equal loads and the pins see the
# clock at the same time.
proc pin_buffer {port cell} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $cell]
    } else {
        set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name ${port}_pin -net_name ${port}_pin \
            -location $location
        set inst [[lindex [$net getITerms] 0] getInst]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {[$box xCenter] - [$master getWidth] / 2}] [expr {[$box yCenter] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts "$port: pin buffer [$inst getName] ([$master getName])"
    return $inst
}
set pin_buffers {}
foreach clock {core_clk core_free_clk} {
    dict set pin_buffers $clock [pin_buffer $clock $::env(CTS_ROOT_BUFFER)]
}
foreach clock {port_clk ring_clk} {
    set root [[lindex [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] 0] getInst]
    pin_buffer $clock [[$root getMaster] getName]
}
estimate_parasitics -placement

# Latency below the core clock pins
#
# The top's registers take core_clk about 230 ps after their gates, and the
# partition's pins see it just after its gates in the top. Delay buffers
# right behind each core clock pin buffer bring that pin's registers to a
# mean arrival of CORE_LATENCY, which places both levels' registers in one
# skew window. Each pin is padded on its own, because the free pin drives
# few registers on a shallow tree, and padding both alike had left its
# boundary registers 84 ps ahead of the mean (sign-off's port skew allows
# 59 ps).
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

# The free pin's target is the core_clk registers' mean once that is above
# CORE_LATENCY. Padded to CORE_LATENCY alone, the free registers stood 20 ps
# ahead of the core_clk tree (167 against 188 ps), and with both pins driven
# alike from the top they became the block's earliest registers.
set target $::env(CORE_LATENCY)
foreach clock {core_clk core_free_clk} {
    set inst [dict get $pin_buffers $clock]
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    set pins [registers_below [[$inst findITerm Y] getNet]]
    set before [mean_arrival $pins]
    set added 0
    while {[mean_arrival $pins] < $target - $::env(CTS_ROOT_TOLERANCE)} {
        if {[incr added] > 12} {
            error "$clock: 12 delay buffers leave its registers short of $target ps"
        }
        insert_buffer -buffer_cell $::env(CTS_ROOT_DELAY) -net [[[$inst findITerm Y] getNet] getName] \
            -buffer_name ${clock}_delay -net_name ${clock}_delay -location $location
        estimate_parasitics -placement
    }
    puts [format "%s: %d registers, mean arrival %.1f to %.1f ps with %d delay buffers, against %.1f ps" \
        $clock [llength $pins] $before [mean_arrival $pins] $added $target]
    set target [expr {max($target, [mean_arrival $pins])}]
}

read_sdc $::env(SDC_FILE)
free_scan_enable $::env(SCAN_ENABLE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_constraints

report_clock_latency -digits 1
report_clock_skew -digits 1

# Chains by leaf
#
# The chains were stitched by location before the trees stood, so that
# neighbours in a chain often hang on different leaves, and every hold
# buffer on a scan link of port-route-9 sat on such a link (655 of 655, none
# on the 3,124 links within a leaf). Each chain is ordered again so that the
# flops of one leaf follow each other, the leaves in the order in which the
# chain first reached them. SI pins behind buffers or inverters of the QN
# net move onto the QN net itself.
proc scan_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list port $net]
        }
        set driver [$net getFirstOutput]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|INV)} $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return {}
}
set block [ord::get_db_block]
set after {}
set start {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si_net [[$inst findITerm SI] getNet]
    lassign [scan_source $si_net] kind source
    if {$kind eq "port"} {
        dict set start $inst $si_net
    } elseif {$kind eq "flop"} {
        dict set after $source $inst
    } else {
        error "scan: no chain reaches [$inst getName]/SI"
    }
}
set ends {}
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set out_pin [[[[$bterm getNet] getFirstOutput] getInst] findITerm A]
    lassign [scan_source [$out_pin getNet]] kind last
    if {$kind ne "flop"} {
        error "scan: [$bterm getName] is not driven from a chain"
    }
    dict set ends $last $out_pin
}
set idle {}
dict for {first start_net} $start {
    set chain [list $first]
    while {[dict exists $after [lindex $chain end]]} {
        lappend chain [dict get $after [lindex $chain end]]
    }
    set out_pin [dict get $ends [lindex $chain end]]
    set groups {}
    foreach inst $chain {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ordered [end_off_synchronizer [concat {*}[dict values $groups]] $::env(SCAN_SYNC_FIRST_STAGE)]
    set previous $start_net
    foreach inst $ordered {
        set si [$inst findITerm SI]
        lappend idle [[$si getNet] getName]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    lappend idle [[$out_pin getNet] getName]
    $out_pin disconnect
    $out_pin connect $previous
    puts [format "scan: chain of %d flops over %d leaves, ends at %s" [llength $ordered] [dict size $groups] \
        [[lindex $ordered end] getName]]
}
foreach name [lsort -unique $idle] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_dead_driver $net
    }
}
estimate_parasitics -placement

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
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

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
