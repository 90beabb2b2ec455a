# tsch_port views for the top: abstract LEF, or one corner's Liberty

read_db $::env(OUT)/$::env(STAGE).odb
file mkdir $::env(VIEW_DIR)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tsch_port.lef
} else {
    # One corner per session, so that the view holds that corner's delays alone
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$::env(PARASITICS) eq "extracted"} {
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    } else {
        read_sdc $::env(SDC_FILE)
        estimate_parasitics -placement
    }
    write_timing_model -library_name tsch_port_$::env(CORNER) $::env(VIEW_DIR)/tsch_port_$::env(CORNER).lib
}
