# Scan insertion by database edits
#
# The kit has no scan_replace, so flops are swapped for their scan twins here
# and stitched into chains by location once they are placed.

# Scan twin of a flop master, or nothing
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Area of the design in um2, with every flop counted as its scan twin
proc scan_area {} {
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Swap every flop for its scan twin, but those whose names match keep_plain.
# The master's pins differ, so each flop is rebuilt under its own name.
proc swap_scan_flops {keep_plain} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match $keep_plain $name]} {
            incr kept
            continue
        }
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped, $kept kept plain"
    if {$kept == 0} {
        error "scan: no flop matched the pattern of the reset synchronizers ($keep_plain)"
    }
}

# Drive the scan enable of every scan flop and clock gate from the port.
# Ties left without loads are removed.
proc connect_scan_enable {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set enable [$bterm getNet]
    set pins 0
    set old_nets {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master] && ![string match ICG* $master]} continue
        set iterm [$inst findITerm SE]
        set net [$iterm getNet]
        if {$net eq $enable} {
            incr pins
            continue
        }
        if {$net ne "NULL"} {
            $iterm disconnect
            lappend old_nets $net
        }
        $iterm connect $enable
        incr pins
    }
    foreach net [lsort -unique $old_nets] {
        remove_dead_driver $net
    }
    puts "scan: $port drives $pins enable pins"
}

# A net left with its driver alone goes, and a tie cell with it. A buffer or
# inverter that drove it goes too, and its input net is looked at in turn,
# since such a net can keep a port's name and would meet the port again in a
# written netlist.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} return
    set inputs {}
    foreach inst $drivers {
        set only_output 1
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne $net && [$other getNet] ne "NULL"} {
                set only_output 0
            }
        }
        if {!$only_output} continue
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$input ne "NULL"} {
                lappend inputs $input
            }
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    foreach input $inputs {
        remove_dead_driver $input
    }
}

# Clock port that reaches a clock pin, through clock gates, buffers and
# inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(CK)?(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Order flops along the rows of their region, alternating direction, so
# that each link of the chain is short
proc serpentine {insts row_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $row_height}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Stitch the chains: chains is a list of CLOCK_PORT:INDEX,INDEX words, where
# CLOCK_PORT may join ports of one clock with + (core_clk+core_free_clk). The
# flops of each clock are cut into vertical strips of equal count, one strip a
# chain, and each strip is ordered along its rows. No chain may end on a
# synchronizer's first stage, which would then feed the scan output.
proc stitch_scan_chains {chains sync_first_stage scan_in scan_out} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row_height [expr {$row_height * 4}]

    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [clock_source [$inst findITerm CLK]]
        dict lappend domains $clock $inst
    }

    set report {}
    foreach word $chains {
        lassign [split $word :] clock indexes
        set indexes [split $indexes ,]
        set flops {}
        foreach port [split $clock +] {
            if {![dict exists $domains $port]} {
                error "scan: no scan flop on clock $port"
            }
            lappend flops {*}[dict get $domains $port]
            set domains [dict remove $domains $port]
        }

        set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops {
            list [lindex [$inst getLocation] 0] $inst
        }]] { lindex $item 1 }]
        set count [llength $by_x]
        set parts [llength $indexes]
        for {set part 0} {$part < $parts} {incr part} {
            set first [expr {$part * $count / $parts}]
            set last [expr {($part + 1) * $count / $parts - 1}]
            set chain [serpentine [lrange $by_x $first $last] $row_height]
            set chain [end_off_synchronizer $chain $sync_first_stage]
            set index [lindex $indexes $part]
            link_chain $chain "$scan_in\[$index\]" "$scan_out\[$index\]"
            lappend report [format "chain %d %-9s %5d flops, ends at %s" $index $clock [llength $chain] [[lindex $chain end] getName]]
        }
    }
    if {[dict size $domains]} {
        error "scan: scan flops on clocks without a chain: [dict keys $domains]"
    }
    puts [join $report \n]
    return $report
}

# Move the last flop that is no synchronizer's first stage to the end
proc end_off_synchronizer {chain pattern} {
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        if {![string match $pattern [[lindex $chain $position] getName]]} {
            set inst [lindex $chain $position]
            return [concat [lreplace $chain $position $position] [list $inst]]
        }
    }
    error "scan: a chain holds only synchronizer stages"
}

# Wire scan_in, the flops in order, and scan_out
proc link_chain {chain in_port out_port} {
    set block [ord::get_db_block]
    set in_net [[$block findBTerm $in_port] getNet]
    set previous $in_net
    foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName].scan_qn"]
            $qn connect $net
        }
        set previous [$qn getNet]
    }

    # The RTL ties the scan output low; the tie goes and the port joins the
    # last flop's output.
    set out_bterm [$block findBTerm $out_port]
    set tied [$out_bterm getNet]
    $out_bterm disconnect
    if {$tied ne "NULL"} {
        remove_dead_driver $tied
    }
    $out_bterm connect $previous
}
