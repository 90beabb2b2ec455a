# Read-back of one level's hand-off views at one corner, in a fresh session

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

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

set top [setting RB_TOP]
set corner [setting RB_CORNER]

# Libraries and the views that the netlist links against
foreach lef [setting RB_LEFS] { read_lef [readable $lef] }
foreach library [setting RB_LIBS] { read_liberty [readable $library] }

# Netlist
read_verilog [readable [setting RB_NETLIST]]
link_design $top
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} {
    fail "the netlist did not link as $top"
    exit 1
}
set unlinked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getLib] eq "NULL"} { incr unlinked }
}
if {$unlinked} { fail "$unlinked instances have no master" }
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} continue
    if {[get_lib_cells -quiet [get_property $inst ref_name]] eq ""} {
        fail "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
    }
}

# Every input of a macro or hardened partition is driven
set blocks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr blocks
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$iterm getNet] eq "NULL"} { fail "[$inst getName]/[$mterm getName] is not connected" }
    }
}
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
puts "netlist $top: [llength [get_cells *]] instances, $blocks of them macros or partitions, [llength $ports] ports"

# The level's own abstract and timing view must show exactly the netlist's ports
read_lef [readable [setting RB_LEF]]
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $top]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
    fail "[setting RB_LEF] holds no macro $top"
} else {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
    }
    set pins [lsort $pins]
    foreach port $ports {
        if {$port ni $pins} { fail "LEF: no pin $port" }
    }
    foreach pin $pins {
        if {$pin ni $ports} { fail "LEF: pin $pin is no port of the netlist" }
    }
    puts "LEF $top: [llength $pins] signal pins, [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
}

read_liberty [readable [setting RB_LIB]]
set cell [get_lib_cells -quiet ${top}_$corner/$top]
if {$cell eq ""} {
    fail "[setting RB_LIB] holds no cell ${top}_$corner/$top"
} else {
    foreach port $ports {
        if {[get_lib_pins -quiet ${top}_$corner/$top/$port] eq ""} { fail "Liberty: no pin $port" }
    }
    foreach pin [get_lib_pins ${top}_$corner/$top/*] {
        set name [get_name $pin]
        if {$name ni $ports && [lsearch -glob $ports "$name\\\[*"] < 0} {
            fail "Liberty: pin $name is no port of the netlist"
        }
    }
    puts "Liberty ${top}_$corner: [llength [get_lib_pins ${top}_$corner/$top/*]] pins and buses"
}

# Parasitics
read_spef [readable [setting RB_SPEF]]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    fail "no count of unannotated drivers in the annotation report"
} else {
    # Drivers without a load (the unused outputs of adder cells) carry no
    # wire and are left out of the count.
    set unannotated {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            lappend unannotated $name
            continue
        }
        set net [$pin net]
        if {$net ne "NULL" && $net ne "" && [llength [sta::net_load_pins $net]] > 0} { lappend unannotated $name }
    }
    puts "SPEF: [llength $unannotated] loaded drivers without parasitics, $count in all"
    foreach name $unannotated { puts "UNANNOTATED $name" }
    if {[llength $unannotated] > [setting RB_UNANNOTATED]} {
        fail "SPEF: [llength $unannotated] loaded drivers without parasitics, more than [setting RB_UNANNOTATED]"
    }
}

# Constraints of each mode, as the chip reads them. A name that matches
# nothing is only a warning here; the make rule fails on it.
foreach entry [setting RB_SDCS] {
    lassign [split $entry =] mode sdc
    read_sdc -mode $mode [readable $sdc]
    puts "SDC $mode: clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
}

if {$failures} {
    puts "READBACK FAIL $top $corner: $failures problems"
    exit 1
}
puts "READBACK PASS $top $corner"
exit 0
