# Timing of one mode at one corner, with each level's parasitics

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setting $name is not given"
        exit 1
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        puts "FAIL cannot read $path"
        exit 1
    }
    return $path
}

catch {sta::suppress_msg_id STA 1212}

# Libraries and netlists
foreach library [setting OWN_LIBS] { read_liberty [readable $library] }
foreach netlist [setting OWN_NETLISTS] { read_verilog [readable $netlist] }
link_design [setting OWN_TOP]

# Parasitics, one file for each level: top=FILE or INSTANCE=FILE
set missing {}
foreach entry [setting OWN_SPEFS] {
    lassign [split $entry =] path spef
    if {![file readable $spef]} {
        lappend missing $entry
        puts "MISSING spef $path $spef"
        continue
    }
    if {$path eq "top"} {
        read_spef $spef
        puts "SPEF $path $spef"
    } elseif {[string index $path 0] eq "@"} {
        # @CELL: every instance of a hardened level, found in the netlist
        set copies [get_cells -hierarchical -filter "ref_name == [string range $path 1 end]"]
        if {![llength $copies]} {
            lappend missing $entry
            puts "MISSING instances of [string range $path 1 end]"
        }
        foreach copy $copies {
            read_spef -path [get_full_name $copy] $spef
            puts "SPEF [get_full_name $copy] $spef"
        }
    } else {
        read_spef -path $path $spef
        puts "SPEF $path $spef"
    }
}

# Constraints of the mode, with the clock trees as built
set ::clock_tree_built 1
source [readable [setting OWN_SDC]]
if {[info exists ::env(OWN_SDC_EXTRA)]} {
    foreach extra $::env(OWN_SDC_EXTRA) { source [readable $extra] }
}

set report [open [setting OWN_REPORT] w]
puts $report "MODE [setting OWN_MODE] CORNER [setting OWN_CORNER]"
foreach entry $missing { puts $report "MISSING $entry" }

# Loaded nets without parasitics. Unused outputs of adder cells have no
# net and show in the annotation report too, so only drivers with loads count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    puts "FAIL no count of unannotated drivers in the annotation report"
    exit 1
}
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} { continue }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        incr unannotated
        continue
    }
    set net [$pin net]
    if {$net ne "NULL" && $net ne "" && [llength [sta::net_load_pins $net]] > 0} { incr unannotated }
}
puts $report "UNANNOTATED $unannotated"

# Worst and total slack for each clock and path group, unless only the
# clock arrivals are asked for. Each search frees the paths of the one
# before, so a slack is read at once.
set slacks [expr {![info exists ::env(OWN_SLACKS)] || $::env(OWN_SLACKS)}]
if {$slacks} {
    report_worst_slack -max
    set groups [sta::path_group_names]
    foreach clock [all_clocks] {
        if {[get_name $clock] ni $groups} { lappend groups [get_name $clock] }
    }
    foreach name $groups {
        if {$name eq "unconstrained"} { continue }
        set label [string map {{ } _} $name]
        foreach {check delay} {setup max hold min} {
            if {$name ni [sta::path_group_names]} {
                puts $report "SLACK $check $label none 0 0"
                continue
            }
            set worst [find_timing_paths -path_group [list $name] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {[llength $worst] == 0} {
                puts $report "SLACK $check $label none 0 0"
                continue
            }
            set worst_slack [get_property [lindex $worst 0] slack]
            set failing [find_timing_paths -path_group [list $name] -path_delay $delay -group_path_count 200000 \
                -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
            puts $report [format "SLACK %s %s %.2f %.2f %d" $check $label $worst_slack $total [llength $failing]]
        }
    }
}

# Clock arrivals at every register and clock gate, latest edge, and at the
# clock pins of the hardened levels that stand as cells here (OWN_BLOCKS)
if {[info exists ::env(OWN_ARRIVALS)] && $::env(OWN_ARRIVALS)} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        puts $report "CLOCK $name [join [lmap source [get_property $clock sources] { get_full_name $source }] ,]"
        foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            puts $report [format "ARRIVAL %s %s %s %.2f" $name [get_full_name $pin] $master [get_property $pin arrival_max_rise]]
        }
    }
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        foreach pin [get_pins -of_objects $gate] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                set arrival [get_property $pin arrival_max_rise]
                puts $report [format "GATE %s %s %s" [get_full_name $pin] [get_property $gate ref_name] $arrival]
            }
        }
    }
    if {[info exists ::env(OWN_BLOCKS)]} {
        foreach cell_name $::env(OWN_BLOCKS) {
            foreach block [get_cells -filter "ref_name == $cell_name"] {
                foreach pin [get_pins -of_objects $block -filter "direction == input"] {
                    if {![sta::is_clock $pin]} continue
                    puts $report [format "PIN %s %s %s" [get_full_name $pin] $cell_name [get_property $pin arrival_max_rise]]
                }
            }
        }
    }
}

puts $report "END"
close $report
puts "own_sta: [setting OWN_REPORT]"
exit 0
