# tsch_port, scan shift mode (ps, fF)

# Clocks
#
# The chip's clock controllers drive scan_clk onto every clock port during
# shift, so one clock covers all three trees and the chains of every domain.
create_clock -name scan_clk -period 10000 [get_ports {core_clk core_free_clk port_clk ring_clk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift holds scan_en high for the whole mode, so only shift paths and
# the open clock gates are timed here.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_side [at_mean_arrival scan_clk]

# Scan ports
set_input_delay {*}$scan_side -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_side -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_side -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_side -min 0 [get_ports scan_out*]

# Functional ports
#
# They hold still during shift but stay timed on scan_clk, with the
# functional budgets, so no endpoint is left open. rx_ and tx_ count from the
# clock pin here too.
set_input_delay -clock scan_clk -max 1120 [get_ports rx_*]
set_input_delay -clock scan_clk -min 60 [get_ports rx_*]
set_output_delay -clock scan_clk -max 1120 [get_ports tx_*]
set_output_delay -clock scan_clk -min 0 [get_ports tx_*]
set core_inputs [get_ports {egr_wake egr_valid egr_data* egr_path* egr_bytes* egr_first egr_last ing_take}]
set core_outputs [get_ports {ing_valid ing_data* ing_path* ing_bytes* ing_first ing_last ing_abort ing_cells* ing_pkt_bytes* egr_free egr_ready crd_* core_wake}]
set_input_delay {*}$scan_side -max 700 $core_inputs
set_input_delay {*}$scan_side -min 0 [get_ports ing_take]
# The egr_ minimum of the functional mode (same registers at the top)
set_input_delay {*}$scan_side -min 10 [get_ports {egr_wake egr_valid egr_data* egr_path* egr_bytes* egr_first egr_last}]
set_output_delay {*}$scan_side -max 700 $core_outputs
set_output_delay {*}$scan_side -min 0 $core_outputs
set_input_delay {*}$scan_side -max 4000 [get_ports ring_in_*]
set_input_delay {*}$scan_side -min 0 [get_ports ring_in_*]
set_output_delay {*}$scan_side -max 4000 [get_ports ring_out_*]
set_output_delay {*}$scan_side -min 0 [get_ports ring_out_*]

# Resets
#
# The resets are held inactive by the tester during shift and are released
# through the reset synchronizers, so only a bound of one core_clk period
# applies, as in functional mode.
set resets [get_ports {port_rst_n core_rst_n ring_rst_n}]
set_max_delay 1176 -ignore_clock_latency -from $resets
# The synchronizer's two stages take the place of a hold check.
set_false_path -hold -from $resets

# Scan flop data pins
#
# The scan flops exist only from the scan swap on, so the synthesized netlist
# finds none and sets nothing here.
set scan_data {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        lappend scan_data $pin
    }
}
if {[llength $scan_data]} {
    # scan_en selects SI in every scan flop for the whole of shift, so nothing
    # at a D pin is captured. The kit's Liberty adds an unconditioned D hold
    # check to those conditioned on SE low, which would hold the functional
    # paths between the port_clk, core_clk and ring_clk trees to their skew
    # here. The scan shift simulation of the final netlist shifts every chain
    # through with scan_en high (Own sign-off checks, scan shift). Only paths
    # between registers are cut, so that the ports keep their hold checks.
    # Setup at D stays timed, as do SI, SE, the clock gates and the plain
    # flops.
    set_false_path -hold -from [all_registers] -to $scan_data
}
