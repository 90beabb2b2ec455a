# Scan flops in shift mode, for the flat run
#
# Shift mode holds scan_en at 1, so every scan flop takes its scan input and
# nothing that reaches its D pin is captured. The kit's Liberty puts no
# scan-enable condition on the D pin's setup and hold checks, and the flat
# run would then hold paths between the partitions' port_clk, core_clk and
# ring_clk registers to the skew between the trees in shift, which the top's
# clock ports set (about 200 ps). The hold checks at D pins are taken off
# here, with the worst of them printed to the log first. Scan inputs, scan
# enables, clock gates and every other check stay timed.

if {$::env(OWN_MODE) ne "shift"} { return }

set names [lmap cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] { string cat [get_full_name $cell] /D }]
set data_pins [get_pins -quiet $names]
if {[llength $data_pins] == 0} {
    puts "FAIL no scan flop D pins found for the shift mode's condition"
    exit 1
}
set worst [lindex [find_timing_paths -path_delay min -to $data_pins] 0]
if {$worst ne ""} {
    puts [format "SHIFT_D_HOLD %.1f ps at %s, on %d D pins before the scan-enable condition" \
        [get_property $worst slack] [get_full_name [get_property $worst endpoint]] [llength $data_pins]]
}
set_false_path -hold -to $data_pins
