# cresset_tsch trunk report: level and arrival of every regional gate, and
# the registers' arrival below each tap, at SS and FF

source flow/cresset_tsch/session.tcl

read_corners
read_db $::env(OUT)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_layout_settings
switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules }
}

set block [ord::get_db_block]

# Rising arrival at a pin, midway between early and late, in ps
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
    expr {($early + $late) / 2}
}

# Buffers between the core_clk pin and an instance's clock input
proc buffer_levels {iterm} {
    set levels 0
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getName] ne "core_clk"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { incr levels }
        set input ""
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getMTerm] getName] in {A CLK}} {
                set input $other
            }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return $levels
}

# Partition latency inside the abstract, from its Liberty view: the
# midpoint of its clock tree path at a 40 ps edge, per corner
proc partition_latency {corner} {
    set file [lindex [lsearch -inline -all [expr {$corner eq "slow" ? $::env(MACRO_LIBS) : $::env(FAST_MACRO_LIBS)}] *tsch_port*] 0]
    set text [read [open $file]]
    set at [string first {pin("core_clk")} $text]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set start [string first $type $text $at]
        regexp {values\("([^"]+)"\)} [string range $text $start [expr {$start + 400}]] -> row
        lappend values [lindex [split $row ,] 4]
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2}
}

set reports $::env(OUT)/reports
file mkdir $reports
set out [open $reports/$::env(STAGE)_trunk.txt w]

set gates {}
for {set n 0} {$n < 8} {incr n} { lappend gates u_port$n/core_clk }
for {set n 0} {$n < 4} {incr n} { lappend gates u_bank$n.u_gate.u_icg/CLK u_bank$n.u_gate_on.u_icg/CLK }
lappend gates u_sched_gate.u_icg/CLK u_always_gate.u_icg/CLK

puts $out "Regional gates and partition pins (arrival in ps, mean of early and late)"
puts $out [format "%-28s %6s %8s %8s %8s %8s" gate levels x_um y_um slow fast]
foreach name $gates {
    set pin [get_pins $name]
    lassign [split $name /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    puts $out [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" $name [buffer_levels $iterm] \
        [microns [$box xCenter]] [microns [$box yCenter]] [arrival $pin slow] [arrival $pin fast]]
}

# Registers of the top by tap, and the partitions' registers from their
# pin arrival and the abstract's own latency
puts $out "\nRegisters by branch (ps)"
puts $out [format "%-8s %-8s %7s %8s %8s %8s %8s" corner branch sinks min mean max spread]
set all_top {}
set all_block {}
foreach corner {slow fast} {
    set inside [partition_latency $corner]
    set by_branch {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set name [get_full_name $cell]
        if {[string match *u_icg* $name] || [string match clockgate* $name]} continue
        set time [arrival $pin $corner]
        if {$time eq ""} continue
        regexp {^(u_bank\d|u_[a-z_]+)} $name -> branch
        dict lappend by_branch $branch $time
        dict lappend all_top $corner $time
        dict lappend all_block $corner $time
    }
    for {set n 0} {$n < 8} {incr n} {
        set time [expr {[arrival [get_pins u_port$n/core_clk] $corner] + $inside}]
        dict lappend by_branch u_port$n $time
        dict lappend all_block $corner $time
    }
    dict for {branch times} $by_branch {
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "%-8s %-8s %7d %8.1f %8.1f %8.1f %8.1f" $corner $branch [llength $times] \
            [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}

puts $out "\ncore_clk insertion and skew (ps); partitions at pin arrival plus [format %.1f [partition_latency slow]] (SS) inside"
foreach corner {slow fast} {
    foreach {label times} [list top [dict get $all_top $corner] block [dict get $all_block $corner]] {
        set times [lsort -real $times]
        puts $out [format "%-6s %-6s insertion %7.1f  skew %7.1f" $corner $label [lindex $times end] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}
close $out

report_clock_skew -digits 1 > $reports/$::env(STAGE)_skew.rpt
report_clock_latency -digits 1 >> $reports/$::env(STAGE)_skew.rpt
