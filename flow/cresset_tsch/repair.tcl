# cresset_tsch setup and hold repair behind the trees, both modes at SS and FF

source $::env(FLOW_COMMON)/checks.tcl
source flow/cresset_tsch/session.tcl

read_corners
read_db $::env(OUT)/5_cts_tree.odb
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
read_layout_settings
estimate_parasitics -placement
check_constraints

report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design

# Hold waits for the global routes, whose wires are nearer the final ones.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Chains by leaf
#
# Stitched by location before the trees stood, half of the chain links join
# flops on different leaves, and those links carry the scan hold cells.
# Each chain is ordered again so that the flops of one leaf follow each
# other, and keeps its first and last flop beside its scan ports. The order
# changes after the setup repair: ahead of it, the repair met timing by
# sizing alone and kept 10,955 of placement's buffers (scan-order-1). A
# flop's next SI pin takes the net that its old successor's SI pin was on,
# so that no functional net gains a load.
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list port $net]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set block [ord::get_db_block]
set after {}
set start {}
set tap {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si_net [[$inst findITerm SI] getNet]
    lassign [scan_source $si_net] kind source
    if {$kind eq "port"} {
        dict set start $inst $si_net
    } elseif {$kind eq "flop"} {
        dict set after $source $inst
        dict set tap $source $si_net
    } else {
        error "scan: no chain reaches [$inst getName]/SI"
    }
}
set within 0
set links 0
dict for {first start_net} $start {
    set chain [list $first]
    while {[dict exists $after [lindex $chain end]]} {
        lappend chain [dict get $after [lindex $chain end]]
    }
    set groups {}
    foreach inst [lrange $chain 1 end-1] {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ordered [concat [list $first] {*}[dict values $groups] [list [lindex $chain end]]]
    set previous ""
    foreach inst $ordered {
        if {$previous ne ""} {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect [dict get $tap $previous]
            incr links
            if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
                incr within
            }
        }
        set previous $inst
    }
    puts [format "scan: chain of %d flops over %d leaves, from %s to %s" [llength $ordered] [dict size $groups] \
        [$first getName] [[lindex $ordered end] getName]]
}
puts "scan: $within of $links links within one leaf"
estimate_parasitics -placement
repair_design

detailed_placement
check_placement
global_connect
check_supplies VDD VSS

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(OUT)/5_cts.odb
write_def $::env(OUT)/5_cts.def
