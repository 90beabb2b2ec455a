# Picture of the routed top

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply mesh is taken off this copy: M8 and M9 cover the whole die and
# would hide the wiring below. Only the lower signal layers are drawn, which
# the macros block, so the macros stand out as plain blocks between the
# band's wiring; above M4 the wires cross the macros and hide them.
foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        odb::dbSWire_destroy $wire
    }
}
set options [list -display_option {{Layers/*} false} -display_option {{Misc/Instances/Pins} false}]
foreach layer $::env(LAYERS) {
    lappend options -display_option [list Layers/$layer true]
}
save_image -width 1400 {*}$options -display_option [list "Misc/Scale bar" true] $::env(IMAGE)
