# tsch_port views for the top: abstract LEF, or one corner's Liberty

read_db $::env(OUT)/4_place.odb
file mkdir $::env(OUT)/views

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/views/tsch_port.lef
} else {
    # One corner per session, so that the view holds that corner's delays alone
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    write_timing_model -library_name tsch_port_$::env(CORNER) $::env(OUT)/views/tsch_port_$::env(CORNER).lib
}
