# Read-back of a level's netlist with power pins: every cell on both rails

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setting $name is not given"
        exit 1
    }
    return $::env($name)
}

set top [setting RB_TOP]
# Abstracts alone: the Liberty views of the macros and the partition have
# no supply pins
foreach lef [setting RB_LEFS] { read_lef $lef }
read_verilog [setting RB_NETLIST]
link_design $top

set block [ord::get_db_block]
set cells 0
set open 0
foreach inst [$block getInsts] {
    incr cells
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set rail [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $rail} {
            incr open
            if {$open <= 10} { puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $rail" }
        }
    }
}
puts "power netlist $top: $cells cells, $open supply pins off their rail"
if {$open} {
    puts "READBACK FAIL $top power"
    exit 1
}
puts "READBACK PASS $top power"
exit 0
