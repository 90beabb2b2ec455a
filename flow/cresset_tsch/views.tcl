# cresset_tsch views for the chip: abstract LEF, or one corner's Liberty

read_db $::env(OUT)/6_final.odb
file mkdir $::env(VIEW_DIR)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cresset_tsch.lef
} else {
    # One corner per session, so that the view holds that corner's delays
    # alone. The partitions come in by their own view of the same corner.
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    # Parasitics of the open extractor, which sign-off runs; the layout
    # tool's own extraction reads the double-width trunk too fast
    read_spef $::env(SPEF_FILE)
    write_timing_model -library_name cresset_tsch_$::env(CORNER) $::env(VIEW_DIR)/cresset_tsch_$::env(CORNER).lib
}
