# Picture of the placed or routed partition

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and signal pins. The rails and straps, taken off this copy, would
# hide the placement.
foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        odb::dbSWire_destroy $wire
    }
}
set options [list -display_option {{Layers/*} false} -display_option {{Misc/Instances/*} false}]
foreach layer $::env(LAYERS) {
    lappend options -display_option [list Layers/$layer true]
}
save_image -resolution 0.2 {*}$options $::env(IMAGE)
