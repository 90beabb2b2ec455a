# Verilog netlist of a placed or routed DEF, without fill, tap and decap cells

foreach lef $::env(OWN_LEFS) { read_lef $lef }
read_def $::env(OWN_DEF)

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(OWN_NETLIST)
exit 0
