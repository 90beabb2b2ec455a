# cresset_tsch ECO on the routed database: hold and setup from extracted
# wires at SS and FF in both modes, then the router's last markers

source $::env(FLOW_COMMON)/checks.tcl
source flow/cresset_tsch/session.tcl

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

proc worst {delay} {
    set slacks [lmap scene {slow fast shift_slow shift_fast} {
        get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack
    }]
    return [tcl::mathfunc::min {*}$slacks]
}

# Hold pads
#
# Pins where hold comes from another clock's tree into core_clk registers
# get delay buffers up to a margin of their own: the partitions' scan inputs
# and the ring frame node's crossings into core_clk, which missed hold at
# sign-off by 19 and 12 ps on earlier layouts. Each buffer joins the group
# of the cell that it drives, or for a partition's pin the edge strip.
proc pad_hold {pins margin name} {
    set block [ord::get_db_block]
    set die_middle [expr {[[$block getDieArea] yCenter]}]
    set padded 0
    foreach pin $pins {
        set slack [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} {
            get_property [lindex [find_timing_paths -path_delay min -to $pin -scenes $scene] 0] slack
        }]]
        set count [expr {int(ceil(($margin - $slack) / $::env(HOLD_PAD_STEP)))}]
        if {$count <= 0} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set box [$iterm getBBox]
        set group [$inst getGroup]
        if {[$inst isBlock]} {
            set group [$block findGroup [expr {[$box yCenter] > $die_middle ? "north_strip" : "south_strip"}]]
        }
        set location [list [microns [$box xCenter]] [microns [$box yCenter]]]
        for {set n 0} {$n < $count} {incr n} {
            set buffer [insert_buffer -load_pins $pin -buffer_cell $::env(HOLD_PAD_BUFFER) -location $location \
                -buffer_name $name -net_name $name]
            if {$group ne "NULL"} {
                $group addInst [$block findInst [get_name $buffer]]
            }
            incr padded
        }
    }
    return $padded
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
    puts [format "eco: round %d, routed setup %.1f ps, hold %.1f ps" $round $setup $hold]
    if {$round > 1 && $setup >= $::env(ECO_SETUP_MARGIN) && $hold >= 0} break

    # The last round repairs against the resets' own bound, so that the
    # tightened one, which the rounds before have met as far as they could,
    # no longer hides the worst functional ends from the repair.
    if {$round == $::env(ECO_ROUNDS)} {
        foreach mode {func shift} {
            set_mode $mode
            set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n p*_rst_n}]
        }
        set_mode func
    }

    global_route -start_incremental
    if {$round == 1} {
        repair_design
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set padded [pad_hold [get_pins u_port*/scan_in*] $::env(SCAN_INPUT_HOLD) scan_input_hold]
    puts "eco: $padded delay buffers at the partitions' scan inputs"
    set padded [pad_hold [ring_crossing_pins] $::env(CROSSING_HOLD) crossing_hold]
    puts "eco: $padded delay buffers at data pins behind ring_clk registers"
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route \
        -output_drc $::env(OUT)/reports/eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    global_connect
}

# Router markers left anywhere are routed again
set markers $::env(OUT)/reports/eco_markers.rpt
drt::check_drc -output_file $markers
set count [llength [regexp -all -inline {(?m)^\s*violation type} [read [open $markers]]]]
puts "eco: $count router markers"
if {$count > 0} {
    detailed_route \
        -output_drc $::env(OUT)/reports/eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
}

set antennas [check_antennas -report_file $::env(OUT)/reports/antennas_eco.rpt]
if {$antennas > 0} {
    error "antennas: $antennas violations after the ECO"
}
check_supplies VDD VSS

# Checkpoint, ahead of the extraction that judges it
write_db $::env(OUT)/5_3_eco.odb
read_extracted 5_3_eco
puts [format "eco: final setup %.1f ps, hold %.1f ps" [worst max] [worst min]]
