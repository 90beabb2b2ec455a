# cresset_tsch delay pads below the top's gates, in a session of their own
#
# The trunk reaches every gate and partition pin at about the same time, but
# the trees below the top's gates were balanced against the builder's own
# buffers above them, which are gone. Each gate's registers are brought to
# the same target by delay buffers right behind the gate.
#
# The pads are sized on a fresh read of the trunk's database, at SS. In the
# session that built the trunk, the scheduler's registers read 400.7 ps
# where every later read of the same database gave 485.2, and the pads
# sized there left the top's registers 71.6 ps apart at FF before routing
# (39.5 ps when sized here).

source $::env(FLOW_COMMON)/checks.tcl
source flow/cresset_tsch/session.tcl

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(OUT)/5_cts_trunk.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_layout_settings
estimate_parasitics -placement

set block [ord::get_db_block]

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
        } elseif {![[$inst getMaster] isBlock]} {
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

# The target is the later of the partitions' registers and the scheduler
# gate's, whose tree is the deepest and gets no padding
set gates [list u_sched_gate.u_icg u_always_gate.u_icg]
for {set n 0} {$n < 4} {incr n} {
    lappend gates u_bank$n.u_gate.u_icg u_bank$n.u_gate_on.u_icg
}
set sched_pins [registers_below [[[$block findInst u_sched_gate.u_icg] findITerm GCLK] getNet]]
set partition_target [expr {[get_property [get_pins u_port0/core_clk] arrival_max_rise] + $::env(PARTITION_LATENCY)}]
set target [expr {max($partition_target, [mean_arrival $sched_pins])}]
puts [format "padding: target %.1f ps, partitions %.1f ps, %d scheduler registers" $target $partition_target [llength $sched_pins]]

foreach name [lrange $gates 1 end] {
    set inst [$block findInst $name]
    set pins [registers_below [[$inst findITerm GCLK] getNet]]
    set box [$inst getBBox]
    set location [list [microns [$box xCenter]] [microns [$box yCenter]]]
    set before [mean_arrival $pins]
    set added 0
    while {[mean_arrival $pins] < $target - $::env(PAD_TOLERANCE) && $added < 12} {
        insert_buffer -net [[[$inst findITerm GCLK] getNet] getName] -buffer_cell $::env(PAD_BUFFER) \
            -location $location -buffer_name ${name}_pad -net_name ${name}_pad
        estimate_parasitics -placement
        incr added
    }
    puts [format "padding: %s %d registers, %.1f to %.1f ps against %.1f, %d buffers" \
        $name [llength $pins] $before [mean_arrival $pins] $target $added]
}

detailed_placement
check_placement
global_connect
check_supplies VDD VSS

write_db $::env(OUT)/5_cts_tree.odb
