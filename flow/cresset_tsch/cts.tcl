# cresset_tsch clock trees: the core_clk trunk by script, the trees below
# its taps and the ring_clk tree by the tree builder

source $::env(FLOW_COMMON)/checks.tcl
source flow/cresset_tsch/session.tcl
source tools/layout_hooks.tcl

read_corners
read_db $::env(OUT)/4_place.odb
read_sdc $::env(SDC_FILE)
read_layout_settings
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM clock pins
#
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers. Their pins come off their bank gate's net here and
# go back onto that gate's tree once it is built.
# Regional gates
#
# Each top gate moves to the centre of its loads, so that its tree starts
# there and the branch from the centre carries the distance. Left where
# placement put them, next to their enables at the centre, the bank gates
# drove 60 to 90 fF of wire to their first buffer.
proc move_to_loads {inst} {
    set net [[$inst findITerm GCLK] getNet]
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        incr count
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    return $count
}

set gates [list u_sched_gate.u_icg u_always_gate.u_icg]
for {set n 0} {$n < 4} {incr n} {
    lappend gates u_bank$n.u_gate.u_icg u_bank$n.u_gate_on.u_icg
}
foreach name $gates {
    set inst [$block findInst $name]
    set loads [move_to_loads $inst]
    set box [$inst getBBox]
    puts [format "gates: %s to %.1f %.1f, %d loads" $name [microns [$box xMin]] [microns [$box yMin]] $loads]
}

# Partition gates
#
# Each partition's regional gate and its always-on companion stand beside
# the partition's core_clk and core_free_clk pins, just outside its edge on
# the band's side, so that each drives a few microns of wire into its pin.
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set n 0} {$n < 8} {incr n} {
    set partition [$block findInst u_port$n]
    set edge [$partition getBBox]
    foreach {gate pin} [list u_port${n}_gate.u_icg core_clk u_port${n}_gate_on.u_icg core_free_clk] {
        set inst [$block findInst $gate]
        set pin_box [[$partition findITerm $pin] getBBox]
        if {[$edge yMin] > $middle} {
            set y [expr {[$edge yMin] - 2 * $row_height}]
        } else {
            set y [expr {[$edge yMax] + $row_height}]
        }
        $inst setLocation [$pin_box xCenter] $y
        $inst setPlacementStatus PLACED
        puts [format "gates: %s beside u_port%d/%s at %.1f %.1f" $gate $n $pin [microns [$pin_box xCenter]] [microns $y]]
    }
}

detailed_placement

set memory_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    dict set memory_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
puts "memories: [dict size $memory_clocks] clock pins taken off"

# Trees below the gates
#
# The builder first makes the whole network from the pins, so that the
# registers behind the regional, always-on and inferred gates are balanced
# in one run, with the partitions' own latency from their views. Named nets
# would each be balanced alone: that left 400 ps of skew between registers
# beside an inferred gate and those behind it. Its buffers above the gates
# then come out, and the trunk takes their place.
build_clock_trees $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER) $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW) \
    $::env(CTS_MAX_SINK_SLEW)

proc buffers_above {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend found [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[buffers_above [$output getNet]]
            }
        }
    }
    return $found
}
set above [buffers_above [[$block findBTerm core_clk] getNet]]
puts "trees: [llength $above] buffers above the regional gates come out"
if {[llength $above]} {
    remove_buffers {*}$above
}
set core_net [[$block findBTerm core_clk] getNet]
puts "trees: core_clk drives [llength [$core_net getITerms]] gates"

# The builder also hangs delay buffers between each partition gate and its
# pin, to balance the partition against the top's deepest tree. The
# partition's own tree is padded to the common target instead, so each gate
# drives its pin directly.
set below {}
for {set n 0} {$n < 8} {incr n} {
    foreach gate [list u_port${n}_gate.u_icg u_port${n}_gate_on.u_icg] {
        lappend below {*}[buffers_above [[[$block findInst $gate] findITerm GCLK] getNet]]
    }
}
puts "trees: [llength $below] buffers between the partition gates and their pins come out"
if {[llength $below]} {
    remove_buffers {*}$below
}

# Trunk
#
# The root buffer stands beside the west pin and drives the trunk to the
# centre of the die, where one level-2 buffer per branch drives each
# regional gate pair or partition pin.
set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_y [microns [$pin_box yCenter]]

set root [insert_buffer -net core_clk -buffer_cell $::env(TRUNK_ROOT_BUFFER) \
    -location [list $::env(TRUNK_ROOT_OFFSET) $pin_y] -buffer_name core_clk_root -net_name core_clk_trunk]
set trunk_net [[[$block findInst [get_name $root]] findITerm Y] getNet]

# The west end is a region of its own; the root buffer joins its group, or
# legalizing moves it out of the region, 30 um from the pin.
[$block findGroup west_end] addInst [$block findInst [get_name $root]]

set branches {}
for {set n 0} {$n < 8} {incr n} {
    dict set branches port$n [list u_port${n}_gate.u_icg/CLK u_port${n}_gate_on.u_icg/CLK]
}
for {set n 0} {$n < 4} {incr n} {
    dict set branches bank$n [list u_bank$n.u_gate.u_icg/CLK u_bank$n.u_gate_on.u_icg/CLK]
}
dict set branches sched [list u_sched_gate.u_icg/CLK]
dict set branches west [list u_always_gate.u_icg/CLK]

# The level-2 buffers stand in two rows of seven about the centre. The
# partition branches are the longest, and the partition's view allows its
# core_clk pin 0.30 ns edges: behind BUFx12f u_port7's read 0.315 ns at
# sign-off, so these branches take a larger buffer.
set taps {}
set index 0
dict for {name pins} $branches {
    set x [expr {$centre_x + ($index % 7 - 3) * 1.6}]
    set y [expr {$centre_y + ($index < 7 ? -0.6 : 0.6)}]
    set cell [expr {[string match port* $name] ? $::env(PARTITION_BRANCH_BUFFER) : $::env(TRUNK_BRANCH_BUFFER)}]
    set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell \
        -location [list $x $y] -buffer_name core_clk_$name -net_name core_clk_$name]
    set inst [$block findInst [get_name $buffer]]
    dict set taps $name [[$inst findITerm Y] getNet]
    incr index
}

# Parallel roots
#
# Sign-off's extraction reads the wide trunk at the least width (5.2 kohm
# for the one trunk), and its 14 level-2 inputs then saw 0.47 ns edges,
# against 0.32 at most. Further root buffers, each beside the pin and fed
# from it, share the level-2 buffers out, so that each trunk carries a third
# of the load. Every gate stays two buffers from the pin.
set root_inst [$block findInst [get_name $root]]
set roots [list $root_inst]
set trunk_list [list $trunk_net]
set core_net [[$block findBTerm core_clk] getNet]
set master [[ord::get_db] findMaster $::env(TRUNK_ROOT_BUFFER)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set n 1} {$n < $::env(TRUNK_ROOTS)} {incr n} {
    set inst [odb::dbInst_create $block $master core_clk_root_$n]
    set net [odb::dbNet_create $block core_clk_trunk_$n]
    $net setSigType CLOCK
    [$inst findITerm A] connect $core_net
    [$inst findITerm Y] connect $net
    set box [$root_inst getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] + ($n % 2 ? 1 : -1) * 2 * (($n + 1) / 2) * $row_height}]
    $inst setPlacementStatus PLACED
    [$block findGroup west_end] addInst $inst
    lappend roots $inst
    lappend trunk_list $net
}
set index 0
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
        [lmap iterm [$trunk_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] {
    set net [lindex $trunk_list [expr {$index % [llength $trunk_list]}]]
    if {$net ne $trunk_net} {
        $iterm disconnect
        $iterm connect $net
    }
    incr index
}
global_connect

# Wide trunk and branches. M6 and M7 take only the widths of their table
# (0.032, 0.16, 0.288 um and up): at twice the least width the router laid
# all 3,400 um of the trunk at single width, so the next legal width is used.
create_ndr -name clock_trunk -width "M6:M7 $::env(TRUNK_WIDTH)" -spacing "M6:M7 $::env(TRUNK_SPACING)"
set trunk_nets [concat $trunk_list [dict values $taps]]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk: [llength $roots] root buffers, [llength $trunk_nets] nets, [dict size $taps] level-2 buffers"
detailed_placement
estimate_parasitics -placement

# SRAM clock pins back on their gate's tree
#
# Each pin joins the net of that gate's tree, not behind another gate, whose
# driver stands nearest to it, through a buffer of its own beside the pin.
proc tree_nets_below {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[tree_nets_below [$output getNet]]
            }
        }
    }
    return $found
}

set choices {}
dict for {name net_name} $memory_clocks {
    set pin_box [[[$block findInst $name] findITerm clk] getBBox]
    set best ""
    set best_distance 1e12
    foreach net [tree_nets_below [$block findNet $net_name]] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} continue
        set box [$driver getBBox]
        set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    dict set choices $name [list $best $best_distance]
}
dict for {name choice} $choices {
    lassign $choice net distance
    set pin [[$block findInst $name] findITerm clk]
    set pin_box [$pin getBBox]
    $pin connect $net
    insert_buffer -load_pins [get_pins -of_objects [get_cells $name] -filter "name == clk"] \
        -buffer_cell $::env(MEMORY_CLOCK_BUFFER) \
        -location [list [microns [$pin_box xCenter]] [microns [$pin_box yCenter]]] \
        -buffer_name memory_clock -net_name memory_clock
    puts [format "memories: %s on %s, %.1f um from its driver" $name [$net getName] [microns $distance]]
}

# Partition gate cells
#
# Both gates of a partition take one cell and keep it. The tree builder and
# the repairs left the regional gate in LVT and the always-on one in RVT,
# and core_free_clk then reached the pin 20 ps after core_clk at SS (9 ps at
# FF), which the partition, closed with one arrival on both pins, cannot
# see: the flat run missed hold by 9.5 ps from core_clk into core_free_clk
# registers.
set gate_master [[ord::get_db] findMaster $::env(PARTITION_GATE_CELL)]
for {set n 0} {$n < 8} {incr n} {
    foreach gate [list u_port${n}_gate.u_icg u_port${n}_gate_on.u_icg] {
        [$block findInst $gate] swapMaster $gate_master
        set_dont_touch [get_cells $gate]
    }
}

# The trunk stays as built through the repairs that follow
set_dont_touch [concat [lmap inst $roots { $inst getName }] [lmap net [dict values $taps] { get_name [get_cells -of_objects [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]] }]]
set_dont_touch [lmap net $trunk_nets { $net getName }]

detailed_placement
check_placement
global_connect
check_supplies VDD VSS

write_db $::env(OUT)/5_cts_trunk.odb
