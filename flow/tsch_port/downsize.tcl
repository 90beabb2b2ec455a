# tsch_port downsizing ECO on the routed database, timed on extracted wires

source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_DIR)/session.tcl

read_corners
read_db $::env(OUT)/5_3_eco.odb
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(CTS_GATE_DONT_USE)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

set block [ord::get_db_block]
set db [ord::get_db]
proc cell_area {master} {
    expr {[$master getWidth] * [$master getHeight] / 1e6}
}
proc placed_area {} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set total [expr {$total + [cell_area $master]}]
    }
    return $total
}

# Clock network
#
# Buffers, inverters and gates between a clock port and the registers keep
# their sizes, since each one sets the arrival of the registers behind it.
set clock_cells {}
set nets {}
foreach port {core_clk core_free_clk port_clk ring_clk} {
    lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        if {[dict exists $clock_cells [$inst getName]]} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}

# Port paths
#
# Cells between a port and the first register keep their sizes too, so that
# the timing views that the top reads stay as they were. scan_en is held
# constant at sign-off and has no arc in the views, so its tree may shrink.
set clock_ports {core_clk core_free_clk port_clk ring_clk}
set inputs {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name ni $clock_ports && $name ne $::env(SCAN_ENABLE)} {
        lappend inputs $port
    }
}
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
    dict set port_cells [get_name $cell] 1
}
puts "downsize: [dict size $port_cells] cells on port paths keep their sizes"

# Smaller cells of the same function and Vt
#
# A cell's family is its name without the drive (BUFx6f_ASAP7_75t_R is BUF
# with R). The cells of the list that DONT_USE_CELLS bars are left out.
set family {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![regexp {^([A-Z0-9]+?)x\d+(p\d+)?f?(_ASAP7_75t_\w+)$} $name -> function - vt]} continue
        set barred 0
        foreach pattern [concat $::env(DONT_USE_CELLS) $::env(CTS_GATE_DONT_USE)] {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {$barred} continue
        dict lappend family $function$vt $master
    }
}

proc smaller_cells {master family} {
    if {![regexp {^([A-Z0-9]+?)x\d+(p\d+)?f?(_ASAP7_75t_\w+)$} [$master getName] -> function - vt]} {
        return {}
    }
    if {![dict exists $family $function$vt]} {
        return {}
    }
    set smaller {}
    foreach other [dict get $family $function$vt] {
        if {[cell_area $other] < [cell_area $master] - 1e-6} {
            lappend smaller [list $other [cell_area $other]]
        }
    }
    return [lmap entry [lsort -real -index 1 $smaller] { lindex $entry 0 }]
}

# Candidates: logic and repair buffers, held to DOWNSIZE_SLEW_SHARE of the
# library's slew limit on their output nets. The share leaves room for the
# wires that the router lays again. Registers, the clock network, port
# buffers and hold cells keep their cells.
set slew_limit [expr {$::env(DOWNSIZE_SLEW_SHARE) * 320.0}]
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $clock_cells $name] || [dict exists $port_cells $name]} continue
    if {[$inst isDoNotTouch]} continue
    if {[regexp {^(input|output|hold|window_hold)\d+$} $name]} continue
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|HB|TAP|FILL|TIE)} [$master getName]]} continue
    set smaller [smaller_cells $master $family]
    if {[llength $smaller]} {
        lappend candidates [list $inst [expr {[cell_area $master] - [cell_area [lindex $smaller 0]]}] $smaller $slew_limit]
    }
}

# Clock gates behind which no register of a port path stands, held to
# DOWNSIZE_GATE_SLEW at their registers at SS. Sign-off's limit of 60 ps
# is at TT, where clock slews are about 0.7 of those at SS. A smaller gate
# moves its registers' arrival by a few ps, which the hold floor below
# bounds.
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [string map {\\ {}} [get_name [get_property $pin instance]]] 1
}
proc gated_registers {inst} {
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
                lappend found {*}[gated_registers $load]
            } else {
                lappend found [$load getName]
            }
        }
    }
    return $found
}
set gate_candidates {}
foreach name [dict keys $clock_cells] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || [$inst isDoNotTouch]} continue
    set shared 0
    foreach register [gated_registers $inst] {
        if {[dict exists $port_registers [string map {\\ {}} $register]]} {
            set shared 1
        }
    }
    if {$shared} continue
    set smaller [smaller_cells $master $family]
    if {[llength $smaller]} {
        lappend gate_candidates [list $inst [expr {[cell_area $master] - [cell_area [lindex $smaller 0]]}] $smaller \
            $::env(DOWNSIZE_GATE_SLEW)]
    }
}
# Gates are tried first, then the rest, each list from the largest saving
# down, and each cell from its smallest size up.
set gates [llength $gate_candidates]
set candidates [concat [lsort -real -decreasing -index 1 $gate_candidates] [lsort -real -decreasing -index 1 $candidates]]

# Limits for each change
#
# Setup keeps DOWNSIZE_SETUP_MARGIN at every scene and hold stays at least
# where the ECO left it.
set setup_floor $::env(DOWNSIZE_SETUP_MARGIN)
set hold_floor [expr {min([worst_slack -min], $::env(ECO_HOLD_TARGET))}]
set area_before [placed_area]
puts [format "downsize: %d candidates (%d clock gates), setup %.1f ps, hold %.1f ps, %.1f um2" \
    [llength $candidates] $gates [worst_slack -max] [worst_slack -min] $area_before]

proc output_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach pin [[$iterm getNet] getITerms] {
            set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            set slew [get_property [get_pins $name] slew_max]
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

global_route -start_incremental
set changed {}
foreach entry $candidates {
    lassign $entry inst - smaller limit
    set name [$inst getName]
    set original [[$inst getMaster] getName]
    foreach master $smaller {
        replace_cell $name [$master getName]
        if {[worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor
                && [output_slew $inst] <= $limit} {
            dict set changed $name $original
            break
        }
        replace_cell $name $original
    }
}

# Capacitance and slew limits over the whole design. A changed cell that
# drives a pin over its limit gets its own cell back, and any break that
# remains stops the run.
proc limit_breaks {path} {
    report_check_types -max_slew -max_capacitance -violators > $path
    set block [ord::get_db_block]
    set drivers {}
    foreach line [split [read [open $path]] "\n"] {
        if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> instance pin]} continue
        set plain [string map {\\ {}} $instance]
        set inst [$block findInst $plain]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $plain]]
        }
        if {$inst eq "NULL"} {
            error "downsize: no instance $instance in the limit report"
        }
        set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
        set name [expr {$driver eq "NULL" ? [$inst getName] : [[$driver getInst] getName]}]
        dict set drivers [string map {\\ {}} $name] 1
    }
    return $drivers
}
set breaks [limit_breaks $::env(OUT)/reports/downsize_limits.rpt]
set restored 0
foreach name [dict keys $changed] {
    if {[dict exists $breaks [string map {\\ {}} $name]]} {
        replace_cell $name [dict get $changed $name]
        dict unset changed $name
        incr restored
    }
}
puts "downsize: [dict size $breaks] drivers of pins over a limit, $restored changed cells restored"
set breaks [limit_breaks $::env(OUT)/reports/downsize_limits.rpt]
if {[dict size $breaks]} {
    error "downsize: limits broken at [lrange [dict keys $breaks] 0 4]"
}
puts [format "downsize: %d cells smaller, setup %.1f ps, hold %.1f ps, %.1f to %.1f um2" \
    [dict size $changed] [worst_slack -max] [worst_slack -min] $area_before [placed_area]]

# Routes of the changed cells' nets
global_route -end_incremental
detailed_route \
    -output_drc $::env(OUT)/reports/downsize_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
global_connect

set markers $::env(OUT)/reports/downsize_markers.rpt
drt::check_drc -output_file $markers
set count [llength [regexp -all -inline {(?m)^\s*violation type} [read [open $markers]]]]
puts "downsize: $count router markers"
if {$count > 0} {
    error "downsize: $count router markers after the incremental route"
}
set antennas [check_antennas -report_file $::env(OUT)/reports/antennas_downsize.rpt]
if {$antennas > 0} {
    error "antennas: $antennas violations after downsizing"
}
check_supplies VDD VSS

write_db $::env(OUT)/5_4_downsize.odb
write_def $::env(OUT)/5_4_downsize.def

extract_parasitics -for_timing -ext_model_file $rules
puts [format "downsize: routed setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
