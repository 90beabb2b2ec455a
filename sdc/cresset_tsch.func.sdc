# cresset_tsch functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35.3 [get_clocks core_clk]

for {set n 0} {$n < 8} {incr n} {
    create_clock -name port_clk$n -period 3200 [get_ports p${n}_clk]
}
set_clock_uncertainty -setup 96 [get_clocks port_clk*]

create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 240 [get_clocks ring_clk]

set_clock_uncertainty -hold 10 [all_clocks]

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
# Functional mode holds the scan muxes and the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

proc port_bits {name indexes} {
    get_ports [lmap index $indexes { string cat $name "\[" $index "\]" }]
}

# Port interfaces
for {set n 0} {$n < 8} {incr n} {
    set outside [at_mean_arrival port_clk$n]
    set_input_delay {*}$outside -max 1120 [get_ports p${n}_rx_*]
    set_input_delay {*}$outside -min 60 [get_ports p${n}_rx_*]
    set_output_delay {*}$outside -max 1120 [get_ports p${n}_tx_*]
    set_output_delay {*}$outside -min 0 [get_ports p${n}_tx_*]
}

# Register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 3600 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 3600 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# Status
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 530 [get_ports status_*]
set_output_delay {*}$outside -min 0 [get_ports status_*]

# Scan ports
# The chains stay wired in functional mode but carry no data there, so their ports are timed on the chain's own clock with a tenth of
# its period outside. That keeps the top's long scan wires from being buffered for a budget that only shift mode needs.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 118 [port_bits scan_in {0 1 2 3 4}]
set_input_delay {*}$outside -min 0 [port_bits scan_in {0 1 2 3 4}]
set_output_delay {*}$outside -max 118 [port_bits scan_out {0 1 2 3 4}]
set_output_delay {*}$outside -min 0 [port_bits scan_out {0 1 2 3 4}]

set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 800 [port_bits scan_in 5]
set_input_delay {*}$outside -min 0 [port_bits scan_in 5]
set_output_delay {*}$outside -max 800 [port_bits scan_out 5]
set_output_delay {*}$outside -min 0 [port_bits scan_out 5]

# Partition chains 0 to 2 run on the port clock, 3 and 4 on core_clk and 5 on ring_clk.
for {set n 0} {$n < 8} {incr n} {
    set outside [at_mean_arrival port_clk$n]
    set_input_delay {*}$outside -max 320 [port_bits p${n}_scan_in {0 1 2}]
    set_input_delay {*}$outside -min 0 [port_bits p${n}_scan_in {0 1 2}]
    set_output_delay {*}$outside -max 320 [port_bits p${n}_scan_out {0 1 2}]
    set_output_delay {*}$outside -min 0 [port_bits p${n}_scan_out {0 1 2}]

    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max 118 [port_bits p${n}_scan_in {3 4}]
    set_input_delay {*}$outside -min 0 [port_bits p${n}_scan_in {3 4}]
    set_output_delay {*}$outside -max 118 [port_bits p${n}_scan_out {3 4}]
    set_output_delay {*}$outside -min 0 [port_bits p${n}_scan_out {3 4}]

    set outside [at_mean_arrival ring_clk]
    set_input_delay {*}$outside -max 800 [port_bits p${n}_scan_in 5]
    set_input_delay {*}$outside -min 0 [port_bits p${n}_scan_in 5]
    set_output_delay {*}$outside -max 800 [port_bits p${n}_scan_out 5]
    set_output_delay {*}$outside -min 0 [port_bits p${n}_scan_out 5]
}

# Resets
# The partitions' views carry their reset synchronizers' recovery checks as checks on the reset pins, which count as unconstrained
# unless the reset arrives on a clock. Each reset is taken at its domain's clock edge, and the bound below applies all the same.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports ring_rst_n]
for {set n 0} {$n < 8} {incr n} {
    set_input_delay {*}[at_mean_arrival port_clk$n] 0 [get_ports p${n}_rst_n]
}

set resets [get_ports {core_rst_n ring_rst_n p*_rst_n}]
# Resets assert asynchronously and release through synchronizers: bound them to one core_clk period.
set_max_delay 1176 -ignore_clock_latency -from $resets
# No hold check on an asynchronous reset, whose release the synchronizers retime.
set_false_path -hold -from $resets

# Clock crossings
# The ring node hands frames to core_clk through synchronizers: bound to one core_clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check between unrelated edges.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Answers go back to ring_clk through synchronizers: bound to one core_clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check between unrelated edges.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
