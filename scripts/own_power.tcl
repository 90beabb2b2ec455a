# Power of one activity window: a netlist with its parasitics, annotated
# from the simulator's activity file

foreach name {OWN_LIBS OWN_NETLISTS OWN_TOP OWN_SPEFS OWN_SDC OWN_SAIF OWN_SCOPE OWN_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setting $name is not given"
        exit 1
    }
}
foreach path [concat $::env(OWN_LIBS) $::env(OWN_NETLISTS) $::env(OWN_SDC) $::env(OWN_SAIF)] {
    if {![file readable $path]} {
        puts "FAIL cannot read $path"
        exit 1
    }
}

catch {sta::suppress_msg_id STA 1212}
foreach library $::env(OWN_LIBS) { read_liberty $library }
foreach netlist $::env(OWN_NETLISTS) { read_verilog $netlist }
link_design $::env(OWN_TOP)

set missing {}
foreach entry $::env(OWN_SPEFS) {
    lassign [split $entry =] path spef
    if {![file readable $spef]} {
        lappend missing $entry
    } elseif {$path eq "top"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

set ::clock_tree_built 1
source $::env(OWN_SDC)

# Clock ports behind a gate outside this level (the partition's core_clk,
# gated in the top) toggle only when the gate opens. The timer gives a
# clock's port the clock's full activity and ignores any other, so each
# clock loses those ports here and their trees take the simulator's
# activity instead. Left as clocks, the partition's core_clk tree ran at
# full rate through the idle window (51.1% of full load in closing-1).
if {[info exists ::env(OWN_GATED_PORTS)] && $::env(OWN_GATED_PORTS) ne ""} {
    set gated [get_ports $::env(OWN_GATED_PORTS)]
    if {[llength $gated] != [llength $::env(OWN_GATED_PORTS)]} {
        puts "FAIL gated clock ports not all found: $::env(OWN_GATED_PORTS)"
        exit 1
    }
    set gated_names [lmap port $gated { get_full_name $port }]
    foreach clock [all_clocks] {
        set sources [lmap source [get_property $clock sources] { get_full_name $source }]
        set kept [lmap source $sources { expr {$source in $gated_names ? [continue] : $source} }]
        if {[llength $kept] == [llength $sources]} continue
        if {![llength $kept]} {
            puts "FAIL clock [get_name $clock] would keep no port"
            exit 1
        }
        create_clock -name [get_name $clock] -period [get_property $clock period] [get_ports $kept]
        puts "power: [get_name $clock] now on [join $kept { }], [join [lmap name $sources { expr {$name in $kept ? [continue] : $name} }] { }] from the simulator"
    }
}
read_saif -scope $::env(OWN_SCOPE) $::env(OWN_SAIF)

set report [open $::env(OWN_REPORT) w]
foreach entry $missing { puts $report "MISSING $entry" }
sta::redirect_string_begin
report_activity_annotation
report_power
puts $report [sta::redirect_string_end]

# Design groups at full precision
set corner [sta::cmd_corner]
set groups {Total Sequential Combinational Clock Macro Pad}
set design [sta::design_power $corner]
foreach group $groups index {0 1 2 3 4 5} {
    puts $report "DESIGN $group [lrange $design [expr {4 * $index}] [expr {4 * $index + 3}]]"
}

# Levels: every instance of a module in OWN_LEVELS directly below the top.
# Each leaf cell is grouped as the power report groups it, so that the
# levels add up to the design's rows: macros, then clock network (every
# output carries a clock), then registers, then logic. The kit has no pad
# cells, so a Pad row that is not zero leaves the levels short.
set level_modules {}
if {[info exists ::env(OWN_LEVELS)]} { set level_modules $::env(OWN_LEVELS) }
set top [sta::top_instance]
foreach instance [sta::network_leaf_instances] {
    set parent [$instance parent]
    set below $instance
    while {$parent ne "" && $parent ne $top} {
        set below $parent
        set parent [$below parent]
    }
    set level own
    if {$below ne $instance} {
        set module [get_property $below ref_name]
        if {[lsearch -exact $level_modules $module] >= 0} {
            set level "[get_full_name $below] $module"
        }
    }

    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} {
        set group Unknown
    } elseif {[get_property $instance is_macro] || [get_property $instance is_memory]} {
        set group Macro
    } else {
        set clock 1
        foreach pin [get_pins -quiet -of_objects $instance -filter "direction==output"] {
            if {[llength [get_property $pin clocks]] == 0} {
                set clock 0
                break
            }
        }
        if {$clock} {
            set group Clock
        } elseif {[get_property $instance is_sequential]} {
            set group Sequential
        } else {
            set group Combinational
        }
    }

    set key [list $level $group]
    if {![info exists power($key)]} {
        set power($key) {0.0 0.0 0.0 0.0}
        set cells($key) 0
    }
    set sum {}
    foreach value $power($key) part [sta::instance_power $instance $corner] {
        lappend sum [expr {$value + $part}]
    }
    set power($key) $sum
    incr cells($key)
}
foreach key [lsort [array names power]] {
    lassign $key level group
    if {$level eq "own"} {
        puts $report "OWN $::env(OWN_TOP) $group $power($key) $cells($key)"
    } else {
        puts $report "LEVEL $level $group $power($key) $cells($key)"
    }
}
puts $report "END"
close $report
exit 0
