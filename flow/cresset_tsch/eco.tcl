# cresset_tsch ECO on the routed database: hold and setup from extracted
# wires at SS and FF in both modes, then the router's last markers

source $::env(FLOW_COMMON)/checks.tcl
source flow/cresset_tsch/session.tcl
source tools/layout_hooks.tcl

read_corners
read_db $::env(OUT)/5_2_route.odb
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
read_layout_settings

# Parasitics as sign-off reads them
#
# The router's extraction takes the trunk's double-width wires at their
# drawn width, and sign-off's extractor takes them at the least width (about
# 4.1 kohm a trunk). Sign-off then had every core_clk sink 40 to 80 ps later,
# the partition pins most: hold into the partitions passed here by 10 ps and
# missed there by 20, and the resets, which are taken at the registers' mean
# arrival, met here by 24 ps and missed by 14. Each round therefore times the
# layout with parasitics from that extractor, run on the round's DEF.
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

# Reset bound, flat
#
# The partitions' views credit their own core_clk latency against the
# resets' bound of one period, which -ignore_clock_latency takes away when
# the block is timed flat: core_rst_n into u_port7's reset synchronizer met
# the bound here and missed it by 230 ps flat, through 26 weak buffers, and
# by 27 ps with a margin of 240 ps. The repair here sees the bound tighter by
# RESET_MARGIN.
set reset_bound [expr {1176 - $::env(RESET_MARGIN)}]
foreach mode {func shift} {
    set_mode $mode
    set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n p*_rst_n}]
}
set_mode func

# Pins over their slew or capacitance limit on the round's wires
proc limit_violations {} {
    set path $::env(OUT)/reports/eco_limits.rpt
    report_check_types -max_slew -max_capacitance -violators > $path
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s.*VIOLATED} [read [open $path]]] {
        dict set pins $pin 1
    }
    return [dict size $pins]
}

proc worst {delay} {
    set slacks [lmap scene {slow fast shift_slow shift_fast} {
        get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack
    }]
    return [tcl::mathfunc::min {*}$slacks]
}

# Hold pads
#
# Pins where hold comes from another clock's tree into core_clk registers
# get delay cells up to a margin of their own: the partitions' scan inputs
# and the ring frame node's crossings into core_clk, which missed hold at
# sign-off by 19 and 12 ps on earlier layouts. Each pin takes the fewest
# cells of HOLD_PAD_CELLS that cover its shortfall, each counted at its
# delay at FF. Each cell joins the group of the cell that it drives, or for
# a partition's pin the edge strip.
proc pad_cells {shortfall} {
    set cells {}
    set table [lsort -real -decreasing -index 1 [lmap entry $::env(HOLD_PAD_CELLS) { split $entry : }]]
    while {$shortfall > 0} {
        set pick [lindex $table end]
        foreach entry $table {
            if {[lindex $entry 1] <= $shortfall} {
                set pick $entry
                break
            }
        }
        lappend cells [lindex $pick 0]
        set shortfall [expr {$shortfall - [lindex $pick 1]}]
    }
    return $cells
}

proc pad_hold {pins margin name} {
    set block [ord::get_db_block]
    set die_middle [expr {[[$block getDieArea] yCenter]}]
    set padded 0
    foreach pin $pins {
        set slack [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} {
            get_property [lindex [find_timing_paths -path_delay min -to $pin -scenes $scene] 0] slack
        }]]
        if {$slack >= $margin} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set box [$iterm getBBox]
        set group [$inst getGroup]
        if {[$inst isBlock]} {
            set group [$block findGroup [expr {[$box yCenter] > $die_middle ? "north_strip" : "south_strip"}]]
        }
        set location [list [microns [$box xCenter]] [microns [$box yCenter]]]
        foreach cell [pad_cells [expr {$margin - $slack}]] {
            set buffer [insert_buffer -load_pins $pin -buffer_cell $cell -location $location \
                -buffer_name $name -net_name $name]
            if {$group ne "NULL"} {
                $group addInst [$block findInst [get_name $buffer]]
            }
            incr padded
        }
    }
    return $padded
}

# Scan inputs: the partitions' pins and the first scan flops behind the
# top's own scan_in ports, past port buffers and earlier delay cells
proc loads_past_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend found {*}[loads_past_buffers [[$inst findITerm Y] getNet]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc scan_input_pins {} {
    set block [ord::get_db_block]
    set firsts {}
    foreach bterm [$block getBTerms] {
        if {[string match {scan_in*} [$bterm getName]]} {
            lappend firsts {*}[loads_past_buffers [$bterm getNet]]
        }
    }
    return [concat [get_pins u_port*/scan_in*] [get_pins $firsts]]
}

# Data pins of the registers that take a ring_clk register's output, found
# by the functional clocks. In shift mode scan_clk drives both trees, and
# the chains' own paths, which stay within ring_clk, are left out.
proc ring_crossing_pins {} {
    set_mode func
    set starts [lmap pin [all_registers -clock ring_clk -clock_pins] { get_full_name $pin }]
    set ring_ends [lmap pin [all_registers -clock ring_clk -data_pins] { get_full_name $pin }]
    set other_ends {}
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        if {$name ni $ring_ends} {
            lappend other_ends $name
        }
    }
    set_mode shift
    set pins [lmap path [find_timing_paths -path_delay min -scenes shift_fast -from [get_pins $starts] \
        -to [get_pins $other_ends] -slack_max $::env(CROSSING_HOLD) -group_path_count 1000 -endpoint_path_count 1] {
        get_full_name [get_property $path endpoint]
    }]
    set_mode func
    return [get_pins $pins]
}

# Padding below the top's gates, from the extracted trees
#
# The tree stage pads each gate's registers to a target from placement
# estimates. Extracted as sign-off reads them, the bank gates' read
# registers came out up to 29 ps after the latest register of the scheduler
# gate, whose tree is the deepest and has no padding, and they set the top's
# skew (84.6 ps against 80). Pad buffers come out, one delay at a time, until
# each gate's latest register is within PAD_TOLERANCE of the scheduler's.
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

proc latest_below {gate} {
    set net [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
    tcl::mathfunc::max {*}[lmap pin [registers_below $net] { get_property [get_pins $pin] arrival_max_rise }]
}

proc earliest_below {gate} {
    set net [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
    tcl::mathfunc::min {*}[lmap pin [registers_below $net] { get_property [get_pins $pin] arrival_max_rise }]
}

# A gate's registers can spread more widely than the scheduler's. Taken out
# for the latest alone, a pad of the always-on gate left its earliest
# registers 50 ps before the scheduler's and the top's skew at 81.6 ps, so
# no pad comes out that would move the earliest register before the
# scheduler tree's earliest.
proc pads_to_remove {} {
    set block [ord::get_db_block]
    set reference [latest_below u_sched_gate.u_icg]
    set floor [earliest_below u_sched_gate.u_icg]
    set removed {}
    foreach inst [$block getInsts] {
        set gate [$inst getName]
        if {![string match ICG* [[$inst getMaster] getName]] || [string match *_pad* $gate]} continue
        set chain {}
        set net [[$inst findITerm GCLK] getNet]
        while {1} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match "${gate}_pad*" [[$iterm getInst] getName]]} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} break
            lappend chain $next
            set net [[$next findITerm Y] getNet]
        }
        if {![llength $chain]} continue
        set latest [latest_below $gate]
        set earliest [earliest_below $gate]
        set excess [expr {$latest - $reference}]
        set count 0
        foreach buffer $chain {
            if {$excess <= $::env(PAD_TOLERANCE)} break
            set name [$buffer getName]
            set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
            if {$earliest - $delay < $floor} break
            lappend removed $name
            set excess [expr {$excess - $delay}]
            set earliest [expr {$earliest - $delay}]
            incr count
        }
        puts [format "eco: %s %.1f to %.1f ps against %.1f to %.1f, %d of %d pad buffers out" \
            $gate [earliest_below $gate] $latest $floor $reference $count [llength $chain]]
    }
    return $removed
}

# Partition pins to the top's target
#
# The top's gates are padded to the scheduler tree, the deepest, and their
# registers see the clock 30 to 60 ps after the partitions' at SS, which
# launch the ing_ words that much early into the w1 registers. Routed, the
# inner partitions' pins also come up to 45 ps before the outer ones, which
# sets the block's skew. Each partition's pins get delay buffers behind both
# gates until they are within half a PARTITION_PAD_STEP of the scheduler
# registers' mean arrival less PARTITION_LATENCY and PAD_TOLERANCE, and no
# earlier than the latest partition pin. The same count behind both gates
# keeps core_clk and core_free_clk on one arrival.
proc partition_pads {} {
    set arrivals {}
    for {set n 0} {$n < 8} {incr n} {
        dict set arrivals $n [get_property [get_pins u_port$n/core_clk] arrival_max_rise]
    }
    set sched [registers_below [[[[ord::get_db_block] findInst u_sched_gate.u_icg] findITerm GCLK] getNet]]
    set total 0.0
    foreach pin $sched {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    set target [expr {$total / [llength $sched] - $::env(PARTITION_LATENCY) - $::env(PAD_TOLERANCE)}]
    set target [expr {max($target, [tcl::mathfunc::max {*}[dict values $arrivals]])}]
    set pads {}
    dict for {n arrival} $arrivals {
        dict set pads $n [expr {max(0, int(round(($target - $arrival) / $::env(PARTITION_PAD_STEP))))}]
        puts [format "eco: u_port%d/core_clk at %.1f ps against %.1f, %d pad buffers" $n $arrival $target [dict get $pads $n]]
    }
    return $pads
}

proc pad_partition {n count} {
    set block [ord::get_db_block]
    foreach {gate pin} [list u_port${n}_gate.u_icg core_clk u_port${n}_gate_on.u_icg core_free_clk] {
        set box [[$block findInst $gate] getBBox]
        for {set k 0} {$k < $count} {incr k} {
            insert_buffer -load_pins [get_pins u_port$n/$pin] -buffer_cell $::env(PAD_BUFFER) \
                -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
                -buffer_name u_port${n}_${pin}_pad -net_name u_port${n}_${pin}_pad
        }
    }
}

# The first round pads the ing_ words against partition pins that are not
# balanced yet, and repair never takes a hold cell out again. Once the pins
# move, the hold cells before the w1 registers come out, so that the repair
# pads only what the balanced pins still need.
proc ing_hold_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_ing_select.w1_* [$inst getName]]} continue
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        set net [$data getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {![regexp {hold\d+$} [$cell getName]]} break
            lappend found [$cell getName]
            set net [[$cell findITerm A] getNet]
        }
    }
    return [lsort -unique $found]
}

# Every signal net routed again
#
# An incremental route works inside the room that the other nets leave. In
# run mend-5 the second round's changes (1,022 hold cells taken out before the
# w1 registers, pads behind seven partition gates, their repairs) crowded
# the rows above bank 2's macros: the incremental route stopped with 1,193
# markers there ("more nets than tracks"), and each later round and
# clean-up pass left more (2,321 at the end). Where a round's route leaves
# markers, they are first mended in place, window by window (the router's
# hook in tools/). Where some remain, every signal net loses its wires and
# the design is routed again, globally and in detail, with the layers and
# trunk requests of the route stages, which took under a minute each here.
# Clock nets keep their wires: routed again with the rest (mend-6 to
# mend-8), the trunk net core_clk_trunk_1 came out longer and five of its
# loads went 2.7 to 5.9 ps over the 320 ps slew limit, and hold moved by up
# to 30 ps from round to round.
proc router_markers {} {
    set markers $::env(OUT)/reports/eco_markers.rpt
    drt::check_drc -output_file $markers
    llength [regexp -all -inline {(?m)^\s*violation type} [read [open $markers]]]
}

proc route_again {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
    set trunk_nets [lmap net [get_nets core_clk_trunk*] { get_full_name $net }]
    set partition_branches [lmap n {0 1 2 3 4 5 6 7} { get_full_name [get_nets -of_objects [get_pins u_port${n}_gate.u_icg/CLK]] }]
    set other_branches [lmap name {bank0 bank1 bank2 bank3 sched west} { get_full_name [get_nets core_clk_${name}*] }]
    route_clock_trunk $::env(TRUNK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER) \
        [concat $trunk_nets $other_branches] $partition_branches $::env(BRANCH_MATCH)
    global_route -congestion_report_file $::env(OUT)/reports/eco_congestion.rpt
    detailed_route \
        -output_drc $::env(OUT)/reports/eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    global_connect
    # Back to the layers of the ECO's own incremental routes
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(TRUNK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
    set markers [router_markers]
    puts "eco: $count nets routed again, $markers router markers"
    return $markers
}

# Rounds of repair on the routed wires
#
# Slew and load are repaired in the first round, on the extracted wires,
# ahead of timing. On the global routes the same repair also buffered 22,489
# nets over the partitions and macros for sharper edges, which no limit asks
# for; here it finds about 3,000. The hold buffers and rerouted nets of one
# round cost setup (-164 ps after the first on one layout), so rounds go on
# until both meet or the last is spent. Setup aims a little past zero, for
# the typical corner, which only sign-off times. Only the nets of new or
# changed cells lose their wires.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    read_extracted 5_3_eco_round$round
    set setup [worst max]
    set hold [worst min]
    set limits [limit_violations]
    puts [format "eco: round %d, routed setup %.1f ps, hold %.1f ps, %d limit violations" $round $setup $hold $limits]

    # The partition branches take their final routes in the first round, so
    # their pins are balanced from the second round's extraction.
    set partition_delays {}
    if {$round == 2} {
        set partition_delays [partition_pads]
    }
    set pending [tcl::mathop::+ 0 {*}[dict values $partition_delays]]
    if {$round > 1 && !$pending && $setup >= $::env(ECO_SETUP_MARGIN) && $hold >= 0 && !$limits} break

    # The last two rounds repair against the resets' own bound, so that the
    # tightened one, which the rounds before have met as far as they could,
    # no longer hides the worst functional ends from the repair. With one
    # such round, the functional ends went from -111 ps to +11.8 ps in the
    # repair's timing and came back at -16.9 ps once rerouted.
    if {$round == $::env(ECO_ROUNDS) - 1} {
        foreach mode {func shift} {
            set_mode $mode
            set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n p*_rst_n}]
        }
        set_mode func
    }

    if {$round == 1} {
        set pads [pads_to_remove]
    }
    global_route -start_incremental
    if {$round == 1 && [llength $pads]} {
        remove_buffers {*}$pads
    }
    # Every round, since a round's hold cells and new routes can break what
    # the one before repaired: in recover-2 three scan_en pins behind the
    # first round's slew buffers ended at up to 387 ps against 320.
    repair_design
    if {$pending} {
        set cells [ing_hold_cells]
        puts "eco: [llength $cells] hold cells before the w1 registers come out"
        if {[llength $cells]} {
            remove_buffers {*}$cells
        }
    }
    dict for {n count} $partition_delays {
        pad_partition $n $count
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    # Only the ends that miss the margin are padded (the router's hook in
    # tools/). Left to keep slack in hand at ends that already meet it, the
    # first round added 13,272 hold buffers on one layout and took
    # u_ing_select.w1_data[132] from -4.7 to +86.3 ps at FF; padding only
    # the misses added 6,823 and ended that pin at +12.7 ps.
    unset_dont_use $::env(HOLD_CELLS)
    repair_hold_missed $::env(HOLD_MARGIN)
    set padded [pad_hold [scan_input_pins] $::env(SCAN_INPUT_HOLD) scan_input_hold]
    puts "eco: $padded delay cells at the partitions' scan inputs"
    set padded [pad_hold [ring_crossing_pins] $::env(CROSSING_HOLD) crossing_hold]
    puts "eco: $padded delay cells at data pins behind ring_clk registers"
    set_dont_use $::env(HOLD_CELLS)
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route \
        -output_drc $::env(OUT)/reports/eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    global_connect
    set count [router_markers]
    if {$count > 0} {
        puts "eco: round $round left $count router markers"
        mend_router_markers
        set count [router_markers]
        puts "eco: $count router markers after mending them in place"
        if {$count > 0} {
            route_again
        }
    }
}

# Router markers left anywhere are routed again, pass by pass while their
# count falls. One pass was not always enough: a layout with the always-on
# gate's pad kept came out of it with 483 markers.
set count [router_markers]
puts "eco: $count router markers"
for {set pass 1} {$count > 0 && $pass <= 3} {incr pass} {
    detailed_route \
        -output_drc $::env(OUT)/reports/eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    set before $count
    set count [router_markers]
    puts "eco: clean-up pass $pass, $count router markers"
    if {$count >= $before} break
}
if {$count > 0} {
    set count [route_again]
}

set antennas [check_antennas -report_file $::env(OUT)/reports/antennas_eco.rpt]
if {$antennas > 0} {
    error "antennas: $antennas violations after the ECO"
}
check_supplies VDD VSS

# Checkpoint, ahead of the extraction that judges it
write_db $::env(OUT)/5_3_eco.odb
read_extracted 5_3_eco
puts [format "eco: final setup %.1f ps, hold %.1f ps, %d limit violations" [worst max] [worst min] [limit_violations]]
