# Floorplan of cresset_tsch

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source tools/layout_hooks.tcl
read_router_rules $::env(ROUTER_RULES)
source flow/cresset_tsch/read.tcl
read_verilog $::env(NETLIST)
link_design cresset_tsch
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out/reports

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc snap {value step} { expr {round(ceil($value / $step - 1e-6)) * $step} }

# Instances by their masters
set ports {}
set data_macros {}
set link_macros {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        tsch_port {
            regexp {u_port(\d+)} $name -> index
            dict set ports $index $inst
        }
        fakeram_256x64 {
            regexp {u_bank(\d+)} $name -> bank
            regexp {g_slice\D*(\d+)} $name -> slice
            dict set data_macros $bank $slice $inst
        }
        fakeram7_256x32 {
            regexp {u_bank(\d+)} $name -> bank
            dict set link_macros $bank $inst
        }
    }
}
if {[dict size $ports] != 8 || [dict size $data_macros] != 4 || [dict size $link_macros] != 4} {
    error "expected 8 partitions and 4 banks, found [dict size $ports] and [dict size $data_macros]"
}

# Sizes
set port_master [$db findMaster tsch_port]
set port_width [microns [$port_master getWidth]]
set port_height [microns [$port_master getHeight]]
set data_master [$db findMaster fakeram_256x64]
set data_width [microns [$data_master getWidth]]
set macro_height [microns [$data_master getHeight]]
set link_width [microns [[$db findMaster fakeram7_256x32] getWidth]]

foreach lib [$db getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getName] eq "asap7sc7p5t"} {
            set site $candidate
        }
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set port_channel $::env(PORT_CHANNEL)
set edge_strip $::env(EDGE_STRIP)
set side_margin $::env(SIDE_MARGIN)
set logic_rows $::env(LOGIC_ROWS)
set pin_channel $::env(PIN_CHANNEL)
set end_logic $::env(END_LOGIC)

# Outline
# The strips along the north and south edges hold the buffers of the port
# pins. The width is a whole number of 0.432 um steps, which are whole numbers
# of sites and of M5 tracks.
set band [expr {2 * $logic_rows + $macro_height}]
set die_width [snap [expr {2 * $side_margin + 4 * $port_width + 3 * $port_channel}] [expr {8 * $site_width}]]
set die_height [snap [expr {2 * ($edge_strip + $port_height) + $band}] [expr {2 * $row_height}]]

# The core stays a few rows inside the die, so that the outer rails and
# straps do not cross the die edge.
set core_margin $::env(CORE_MARGIN)
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partitions
# Partition n sits above partition n+4, and the south row is mirrored about
# the x axis so that its port pins face the outer edge too. The placer puts
# each copy on the tracks, which moves it by a few nm.
set north_y [expr {$die_height - $edge_strip - $port_height}]
set south_y $edge_strip
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$side_margin + $column * ($port_width + $port_channel)}]
    place_macro -macro_name [[dict get $ports $column] getName] -location [list $x $north_y] -orientation R0
    place_macro -macro_name [[dict get $ports [expr {$column + 4}]] getName] -location [list $x $south_y] -orientation MX
}

# Measured rows and channels
set report [open $out/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
foreach row {{0 1 2 3} {4 5 6 7}} {
    set previous ""
    foreach index $row {
        set inst [dict get $ports $index]
        set box [$inst getBBox]
        puts $report [format "u_port%d %s at %.3f %.3f" $index [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
        if {$previous ne ""} {
            set channel [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            puts $report [format "channel u_port%d u_port%d %.3f um" [expr {$index - 1}] $index $channel]
            if {$channel > $::env(MAX_CHANNEL)} {
                error "channel before u_port$index is $channel um"
            }
        }
        set previous $inst
    }
}
set band_bottom [microns [[[dict get $ports 4] getBBox] yMax]]
set band_top [microns [[[dict get $ports 0] getBBox] yMin]]
puts $report [format "band %.3f to %.3f um, %.3f um high" $band_bottom $band_top [expr {$band_top - $band_bottom}]]

# Macro row
# Data macros stand in pairs, the left one mirrored, so that each pair shares
# one pin channel. Banks 0 and 1 lie west of the centre and 2 and 3 east of it.
# The link macros of banks 1 and 2 face the centre logic, those of banks 0 and
# 3 the logic at the ends.
set macro_y [snap [expr {$band_bottom + $logic_rows}] 0.048]
set macro_top [expr {$macro_y + $macro_height}]
set pair_width [expr {2 * $data_width + $pin_channel}]
set wall_width [expr {2 * $link_width + 4 * $pair_width}]
set centre_width [expr {$die_width - 2 * $end_logic - 2 * $wall_width}]
set pin_channels {}

proc place_pair {bank first x} {
    global data_macros data_width pin_channel macro_y pin_channels
    set left [dict get $data_macros $bank $first]
    set right [dict get $data_macros $bank [expr {$first + 1}]]
    place_macro -macro_name [$left getName] -location [list $x $macro_y] -orientation MY -exact
    set channel_x [expr {$x + $data_width}]
    lappend pin_channels [list $channel_x [expr {$channel_x + $pin_channel}]]
    place_macro -macro_name [$right getName] -location [list [expr {$channel_x + $pin_channel}] $macro_y] -orientation R0 -exact
    expr {$channel_x + $pin_channel + $data_width}
}

set x $end_logic
place_macro -macro_name [[dict get $link_macros 0] getName] -location [list $x $macro_y] -orientation R0 -exact
set x [expr {$x + $link_width}]
foreach bank {0 1} {
    set x [place_pair $bank 0 $x]
    set x [place_pair $bank 2 $x]
}
place_macro -macro_name [[dict get $link_macros 1] getName] -location [list $x $macro_y] -orientation MY -exact
set centre_west [expr {$x + $link_width}]

set x [expr {$centre_west + $centre_width}]
place_macro -macro_name [[dict get $link_macros 2] getName] -location [list $x $macro_y] -orientation R0 -exact
set x [expr {$x + $link_width}]
foreach bank {2 3} {
    set x [place_pair $bank 0 $x]
    set x [place_pair $bank 2 $x]
}
place_macro -macro_name [[dict get $link_macros 3] getName] -location [list $x $macro_y] -orientation MY -exact

foreach inst [concat [dict values $ports] [dict values $link_macros]] {
    $inst setPlacementStatus LOCKED
}
dict for {bank slices} $data_macros {
    foreach inst [dict values $slices] {
        $inst setPlacementStatus LOCKED
    }
}

puts $report [format "macro row %.3f to %.3f um, logic rows %.3f and %.3f um" $macro_y $macro_top \
    [expr {$macro_y - $band_bottom}] [expr {$band_top - $macro_top}]]
puts $report [format "centre %.3f to %.3f um, %.3f um wide" $centre_west [expr {$centre_west + $centre_width}] $centre_width]
foreach channel $pin_channels {
    puts $report [format "pin channel %.3f to %.3f um" {*}$channel]
}

# Keep-outs
# Pin channels and the channels between partitions carry wires only. Rows
# there would be too short for taps.
foreach channel $pin_channels {
    create_blockage -region [list [lindex $channel 0] $macro_y [lindex $channel 1] $macro_top]
}
for {set column 0} {$column < 3} {incr column} {
    foreach index [list $column [expr {$column + 4}]] {
        set box [[dict get $ports $index] getBBox]
        set next [[dict get $ports [expr {$index + 1}]] getBBox]
        create_blockage -region [list [microns [$box xMax]] [microns [$box yMin]] [microns [$next xMin]] [microns [$box yMax]]]
    }
}

# Taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 14

# Pins
# Each p<n>_ port sits on the outer edge straight above the partition pin that
# it feeds, on a track of M5.
proc on_track {layer axis value} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPattern$axis 0] origin count step
    set origin [microns $origin]
    set step [microns $step]
    expr {$origin + round(($value - $origin) / $step) * $step}
}

set placed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^p(\d)_} $name -> index]} continue
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm getInst] eq [dict get $ports $index]} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "$name does not reach u_port$index"
    }
    set box [$target getBBox]
    set x [on_track M5 X [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    if {$index < 4} {
        set y [expr {$die_height - 0.2}]
    } else {
        set y 0.2
    }
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.4}
    lappend placed $name
}

# core_clk in the middle of the west edge, the other west pins around it
set middle [on_track M6 Y [expr {$die_height / 2}]]
place_pin -pin_name core_clk -layer M6 -location [list 0.2 $middle] -pin_size {0.4 0.032}
lappend placed core_clk

set west {}
foreach pattern {scan_out* scan_in* scan_en status_* core_rst_n ring_clk ring_rst_n ring_in_* ring_out_*} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && $name ni $placed && $name ni $west} {
            lappend west $name
        }
    }
}
set pitch 0.48
set y [expr {$middle - $pitch * ([llength $west] / 2 + 1)}]
foreach name $west {
    if {abs($y - $middle) < $pitch} {
        set y [expr {$y + $pitch}]
    }
    place_pin -pin_name $name -layer M4 -location [list 0.2 [on_track M4 Y $y]] -pin_size {0.4 0.024}
    lappend placed $name
    set y [expr {$y + $pitch}]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "no place for pin [$bterm getName]"
    }
}
puts $report "pins [llength $placed]"
close $report

write_db $out/1_floorplan.odb
