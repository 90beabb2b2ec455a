# tsch_port floorplan: outline, rows, taps and pins

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl

# Design
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
source tools/layout_hooks.tcl
read_router_rules $::env(ROUTER_RULES)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
check_constraints

# Outline
#
# The outline was fixed at RTL freeze (58% of the frozen cells' area with
# every flop counted as its scan twin, at a 2:1 aspect) and is not sized
# again from the netlist. The utilization that the netlist gives in it is
# printed for the record.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2 with scan, %.1f%% of the core" \
    $core_width $core_height $die_width $die_height [scan_area] [expr {100.0 * [scan_area] / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)

# Pins
#
# Each edge's pins are spread evenly in the order given, on the tracks of the
# pin layer. Data bits of the two directions alternate, so that bit n of the
# receive and transmit buses sit side by side, and the clock and controls sit
# at the middle of their edge.
proc bits {name} {
    set count [llength [get_ports "$name\[*\]"]]
    if {$count == 0} {
        error "pins: no bus $name"
    }
    set names {}
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc interleave {first second from to} {
    set names {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend names [lindex $first $bit] [lindex $second $bit]
    }
    return $names
}

proc place_edge {edge layer names} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set corner 2.0
    set along [expr {$edge in {top bottom} ? $width : $height}]
    set step [expr {($along - 2 * $corner) / [llength $names]}]
    set position [expr {$corner + $step / 2}]
    foreach name $names {
        if {[get_ports $name] eq ""} {
            error "pins: no port $name"
        }
        switch $edge {
            top    { set location [list $position $height] }
            bottom { set location [list $position 0] }
            left   { set location [list 0 $position] }
            right  { set location [list $width $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set vertical $::env(PIN_LAYER_VERTICAL)
set horizontal $::env(PIN_LAYER_HORIZONTAL)

# Outer long edge: the port interface and the scan chains
set rx_data [bits rx_data]
set tx_data [bits tx_data]
set scan_in [bits scan_in]
set scan_out [bits scan_out]
place_edge top $vertical [concat \
    $scan_in \
    [interleave $rx_data $tx_data 0 31] \
    rx_valid rx_start rx_end port_clk port_rst_n tx_valid tx_start tx_end \
    [interleave $rx_data $tx_data 32 63] \
    $scan_out]

# Inner long edge: cells to and from the buffer, credits and the core clocks.
# The top's two gates for this partition stand beside its clock pins, which
# are therefore adjacent, with core_wake next to them.
set ing_data [bits ing_data]
set egr_data [bits egr_data]
place_edge bottom $vertical [concat \
    [interleave $ing_data $egr_data 0 127] \
    ing_valid ing_first ing_last ing_abort [bits ing_path] [bits ing_bytes] [bits ing_cells] \
    [bits ing_pkt_bytes] ing_take core_wake \
    core_clk core_free_clk core_rst_n scan_en \
    egr_wake egr_valid egr_first egr_last [bits egr_path] [bits egr_bytes] egr_free egr_ready \
    crd_valid [bits crd_path] [bits crd_count] \
    [interleave $ing_data $egr_data 128 255]]

# Short edges: the ring enters on the west and leaves on the east
place_edge left $horizontal [concat ring_clk ring_rst_n ring_in_valid [bits ring_in_data]]
place_edge right $horizontal [concat ring_out_valid [bits ring_out_data]]

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "pins: ports without a place: $unplaced"
}

# Checkpoint
write_db $::env(OUT)/1_floorplan.odb
write_def $::env(OUT)/1_floorplan.def
