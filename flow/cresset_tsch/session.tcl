# Session set-up shared by the stages after placement

# Slow and fast corners in one session, partitions by their view of each
proc read_corners {} {
    define_corners slow fast
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

# Both modes at both corners, once the trees stand. scan_en keeps the case
# analysis of each mode, as in sign-off: the functional paths are repaired
# with it at 0 and the shift paths in their own scenes. Left free and timed
# from core_clk, it missed setup at the clock gates' SE pins by 1,166 ps,
# and the repair for it resized 52,715 cells.
proc read_modes {func_sdc shift_sdc} {
    set ::clock_tree_built 1
    set_mode func
    read_sdc -mode func $func_sdc
    set_mode shift
    define_scene shift_slow -mode shift -liberty [concat $::env(LIB_FILES) $::env(MACRO_LIBS)]
    define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)]
    read_sdc -mode shift $shift_sdc
    set_mode func
}

# Layout stages read the same wire values and cell limits
proc read_layout_settings {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(TRUNK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

    # Every data port keeps its one buffer. Left free, the ECO's setup repair
    # split ring_in_data[0]'s net between its buffer and a gate, which
    # sign-off's port buffer check fails.
    set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
}

proc microns {dbu} { ord::dbu_to_microns $dbu }
