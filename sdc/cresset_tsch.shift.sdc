# cresset_tsch scan shift mode (ps, fF)

# Clocks
# The chip's clock controllers drive scan_clk onto every clock port in shift mode, so the trees are the functional ones.
create_clock -name scan_clk -period 10000 [get_ports {core_clk ring_clk p*_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Mode
# Shift mode holds every scan mux on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains and every other port
# All ports share one budget of 40% of the scan_clk period.
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {p*_rx_* ring_in_* scan_in* p*_scan_in*}]
set outputs [get_ports {p*_tx_* ring_out_* status_* scan_out* p*_scan_out*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Resets
# The partitions' views carry their reset synchronizers' recovery checks as checks on the reset pins, which count as unconstrained
# unless the reset arrives on a clock. Each reset is taken at the clock edge, and the bound below applies all the same.
set resets [get_ports {core_rst_n ring_rst_n p*_rst_n}]
set_input_delay {*}$outside 0 $resets
# Resets assert asynchronously and release through synchronizers: bound them to one core_clk period.
set_max_delay 1176 -ignore_clock_latency -from $resets
# No hold check on an asynchronous reset, whose release the synchronizers retime.
set_false_path -hold -from $resets
