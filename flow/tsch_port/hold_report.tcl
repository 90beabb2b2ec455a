# tsch_port hold buffers by class and by the stage that inserted them
#
# Each hold buffer is classed by the worst hold path through it, over both
# modes at SS and FF, with parasitics estimated from the placement.

source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_DIR)/session.tcl

read_corners
read_db $::env(OUT)/$::env(STAGE).odb
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Stage that inserted each buffer, from the names in the earlier databases
set stage_of {}
foreach {stage file} $::env(HOLD_STAGES) {
    if {![file exists $file]} continue
    set text [read [open $file]]
    foreach {- name} [regexp -all -inline -line {^\s*- (hold\d+) } $text] {
        if {![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
        }
    }
}

proc port_class {name} {
    foreach {pattern class} {
        rx_* "rx inputs" egr_* "core inputs" ing_take "core inputs" ring_in_* "ring inputs"
        scan_in* "scan inputs" scan_en "scan enable"
    } {
        if {[string match $pattern $name]} { return $class }
    }
    return "other inputs"
}

proc pin_domain {pin} {
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst eq "NULL"} { return "" }
    foreach clock_pin {CLK} {
        set iterm [$inst findITerm $clock_pin]
        if {$iterm ne "NULL"} { return [clock_source $iterm] }
    }
    return ""
}

# Worst hold path through each buffer
set scenes {slow fast shift_slow shift_fast}
set counts {}
set area {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    incr total
    set worst ""
    set worst_scene ""
    foreach scene $scenes {
        set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $scene] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [get_property $worst slack] - 0.05} {
            set worst $path
            set worst_scene $scene
        }
    }
    if {$worst eq ""} {
        set class "untimed"
    } else {
        set start [get_property $worst startpoint]
        set end [get_property $worst endpoint]
        set mode [expr {[string match shift_* $worst_scene] ? "shift" : "func"}]
        if {[get_property $end is_port]} {
            regsub {[\[_].*$} [get_full_name $end] {} group
            set class "outputs $group"
        } elseif {[get_property $start is_port]} {
            set class [port_class [get_full_name $start]]
        } elseif {[get_property $end lib_pin_name] eq "SI"} {
            set class "scan chains"
        } elseif {[pin_domain $start] ne [pin_domain $end]} {
            set class "between domains"
        } else {
            set class "within a domain"
        }
        append class ", $mode"
    }
    set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $::env(STAGE)}]
    dict incr counts [list $class $stage]
    set master [$inst getMaster]
    dict set area $class [expr {([dict exists $area $class] ? [dict get $area $class] : 0.0) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Table: classes by stage
set stages [lsort -unique [lmap key [dict keys $counts] { lindex $key 1 }]]
set ordered {}
foreach {stage -} $::env(HOLD_STAGES) {
    if {$stage in $stages} { lappend ordered $stage }
}
foreach stage $stages {
    if {$stage ni $ordered} { lappend ordered $stage }
}
set report [open $::env(OUT)/reports/$::env(STAGE)_hold_buffers.txt w]
puts $report [format "%-28s %s %7s %9s" class [join [lmap stage $ordered { format %9s $stage }] " "] total area_um2]
foreach class [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]] {
    set row 0
    set cells {}
    foreach stage $ordered {
        set count [expr {[dict exists $counts [list $class $stage]] ? [dict get $counts [list $class $stage]] : 0}]
        incr row $count
        lappend cells [format %9d $count]
    }
    puts $report [format "%-28s %s %7d %9.1f" $class [join $cells " "] $row [dict get $area $class]]
}
puts $report [format "%-28s %s %7d %9.1f" all [join [lmap stage $ordered {
    set sum 0
    dict for {key count} $counts { if {[lindex $key 1] eq $stage} { incr sum $count } }
    format %9d $sum
}] " "] $total [tcl::mathop::+ {*}[dict values $area]]]
close $report
puts "hold buffers: $total in [llength [dict keys $counts]] groups"
