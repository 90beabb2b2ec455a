# Final netlists of a level: one for timing and simulation without power
# pins or physical cells, and one with power pins and every cell for LVS

read_db $::env(OUT)/6_final.odb
file mkdir [file dirname $::env(NETLIST)]

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
