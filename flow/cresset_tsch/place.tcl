# Placement of cresset_tsch

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl

read_db $::env(OUT)/3_scan.odb
source flow/cresset_tsch/read.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

check_macros
check_supplies VDD VSS

# West end
# The ring's frame node, the reset synchronizers and the status registers
# stay between the west edge and the first macro, beside their pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set band_bottom 0
set band_top [$die yMax]
set west_end [$die xMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getName] eq "tsch_port"} {
        if {[$box yMin] > [$die yMax] / 2} {
            set band_top [expr {min($band_top, [$box yMin])}]
        } else {
            set band_bottom [expr {max($band_bottom, [$box yMax])}]
        }
    } elseif {[$master isBlock]} {
        set west_end [expr {min($west_end, [$box xMin])}]
    }
}
set region [odb::dbRegion_create $block west_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 $band_bottom $west_end $band_top
set group [odb::dbGroup_create $region west_end]
set members 0
foreach inst [$block getInsts] {
    foreach pattern {u_ring_node.u_frame.* u_ring_reset_sync.* u_core_reset_sync.* status_idle* free_cells_q*} {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
puts "west end: $members cells in [ord::dbu_to_microns $west_end] x [ord::dbu_to_microns [expr {$band_top - $band_bottom}]] um"

# First placement, for the chains
global_placement -density $::env(PLACE_DENSITY)

# Scan chains by location
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_SYNC_FIRST_STAGE) scan_in scan_out
check_constraints

# Port buffers
# Every signal port gets a buffer in the edge strip, between its pin and the
# partition pin or the logic behind it.
buffer_ports -inputs -outputs

# Edge strips
# The rows between the die edge and the partitions hold the p<n>_ port
# buffers alone. Left open, they drew logic that then reached the band over
# the partitions.
set strips {}
foreach {name low high} [list north $band_top [$die yMax] south 0 $band_bottom] {
    set region [odb::dbRegion_create $block ${name}_strip]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region 0 $low [$die xMax] $high
    dict set strips $name [odb::dbGroup_create $region ${name}_strip]
}
set members 0
foreach bterm [$block getBTerms] {
    if {![regexp {^p(\d)_} [$bterm getName] -> index]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            [dict get $strips [expr {$index < 4 ? "north" : "south"}]] addInst $inst
            incr members
        }
    }
}
puts "edge strips: $members port buffers"

# Timing-driven placement
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# Repair
# scan_en is under case analysis in the functional constraints, so the
# repair is told to buffer case-analysis ports too, or scan_en would drive
# every scan flop and clock gate from its pin.
estimate_parasitics -placement
repair_design -case_ports
# Port nets are held from here on, as in the later stages. With area-3's
# views, setup repair took the buffers off ring_in_data[2], [3] and [5].
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
repair_timing -setup

# Legal placement
detailed_placement
improve_placement
check_placement
global_connect
check_supplies VDD VSS

write_db $::env(OUT)/4_place.odb
write_def $::env(OUT)/4_place.def
