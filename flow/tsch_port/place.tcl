# tsch_port placement: global, chain stitching, repair and detailed

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(OUT)/3_scan.odb
read_sdc $::env(SDC_FILE)

# scan_en is left free during layout, so that it gets a buffer tree and the
# shift paths are repaired with the functional ones. It is timed from core_clk
# here, and the crossing bounds cover the other two clocks' scan flops. The
# reports read the constraints as they are.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set_input_delay 0 -clock core_clk [get_ports $::env(SCAN_ENABLE)]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

check_macros
check_supplies VDD VSS

# First placement, for the chains
global_placement -density $::env(PLACE_DENSITY)

# Scan chains by location
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_SYNC_FIRST_STAGE) scan_in scan_out
check_constraints

# Port buffers
#
# Every signal port gets a buffer at its pin, so the top sees the same small
# pin load on every copy and the partition's own hold repair can pad the rx
# inputs behind it.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Timing-driven placement
#
# The placer's own buffering passes are not kept. They had buffered scan_en
# for delay before the tree below could group its loads, and repair_design
# fixes the slew and capacitance limits afterwards.
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

# Input buffers at their pins
#
# The placer draws each input buffer toward its loads, and the wire that it
# leaves between pin and buffer is then driven from the top. In area-3 that
# put 17 fF on scan_in[3], and the top's last delay cell before it reached
# 390 ps of slew. Each input buffer goes back to its pin before the repair,
# which then sees the long wire behind the buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^input\d+$} [$inst getName]]} continue
        set box [$bterm getBBox]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {max([$core xMin], min([$core xMax] - $width, [$box xCenter] - $width / 2))}] \
            [expr {max([$core yMin], min([$core yMax] - $height, [$box yCenter] - $height / 2))}]
        incr moved
    }
}
puts "inputs: $moved port buffers at their pins"

# Scan enable tree
#
# scan_en reaches every scan flop and clock gate, about 10,700 pins. Left to
# repair, it took 531 buffers (58.6 um2) sized for delay, though sign-off
# holds scan_en constant and only the slew and capacitance limits bind. Its
# loads are split by location into groups of at most SCAN_ENABLE_LOADS, each
# driven by one SCAN_ENABLE_CELL at its centre, and repair buffers the few
# nets above them.
proc split_by_location {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $pins]
    set count [llength $sorted]
    set parts [expr {($count + $limit - 1) / $limit}]
    set first [expr {$count * ($parts / 2) / $parts}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$first - 1}]] $limit] \
                   [split_by_location [lrange $sorted $first end] $limit]]
}

set enable_buffer [[lindex [[[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE)] getNet] getITerms] 0] getInst]
set enable_net [[$enable_buffer findITerm Y] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set groups [split_by_location $loads $::env(SCAN_ENABLE_LOADS)]
foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / [llength $group]}]
    insert_buffer -load_pins [get_pins [lmap pin $group { lindex $pin 0 }]] \
        -buffer_cell $::env(SCAN_ENABLE_CELL) -location [list $x $y] \
        -buffer_name scan_enable_leaf -net_name scan_enable_leaf
}
puts "scan_en: [llength $loads] pins in [llength $groups] groups of $::env(SCAN_ENABLE_CELL)"

# Repair
#
# The group buffers and their nets are held while repair buffers the net
# above them. Repair would otherwise size them down to lighten that net and
# then buffer each group again below them.
estimate_parasitics -placement
set enable_leaves [concat [get_cells scan_enable_leaf*] [get_nets scan_enable_leaf*]]
set_dont_touch $enable_leaves
repair_design
unset_dont_touch $enable_leaves

# Legal placement
detailed_placement
improve_placement
check_placement
global_connect
check_supplies VDD VSS

# Checkpoint
write_db $::env(OUT)/4_place.odb
write_def $::env(OUT)/4_place.def
write_verilog $::env(OUT)/4_place.v
