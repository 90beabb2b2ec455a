# Crossings inside the partitions, for the flat run
#
# The partition bounds its crossings between port_clk and core_clk by one
# core_clk period, in its own constraints. The top has no port_clk register,
# so its constraints name no such crossing, and a flat run would time them
# as synchronous paths. The same bound is applied here to each copy's clock.

if {[llength [get_clocks -quiet core_clk]] == 0} { return }
set bound [get_property [get_clocks core_clk] period]
foreach clock [get_clocks -quiet port_clk*] {
    set_max_delay $bound -ignore_clock_latency -from $clock -to [get_clocks core_clk]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks core_clk] -to $clock
    # Synchronized crossings have no hold relation between the clocks.
    set_false_path -hold -from $clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $clock
}
