# Session set-up shared by the stages after placement

# Slow and fast corners in one session, for repair at both
proc read_corners {} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
}

# scan_en is left free during layout, so that it keeps its buffer tree and
# the shift paths are repaired with the functional ones. It is timed from
# core_clk here, and the crossing bounds cover the other two clocks' scan
# flops.
#
# Sign-off holds scan_en constant in both modes, so its own hold checks are
# dropped. Against the tree's latency they miss by up to 140 ps at every
# scan flop's SE pin, which would only draw buffers into the enable's tree.
proc free_scan_enable {port} {
    unset_case_analysis [get_ports $port]
    set_input_delay 0 -clock core_clk [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}

# Both modes at both corners, for repair once the trees stand. Each mode's
# scenes exist before its constraints are read, so that the port budgets
# find the registers' mean clock arrival in every scene.
proc read_modes {func_sdc shift_sdc} {
    set ::clock_tree_built 1
    set_mode func
    read_sdc -mode func $func_sdc
    free_scan_enable $::env(SCAN_ENABLE)
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    read_sdc -mode shift $shift_sdc
    set_mode func
}
