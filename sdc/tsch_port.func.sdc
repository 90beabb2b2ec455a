# tsch_port, functional mode (ps, fF)

# Clocks
#
# The top gates core_clk for the partition and passes the same clock on
# core_free_clk from an always-enabled gate beside it, so both pins carry one
# clock.
create_clock -name core_clk -period 1176 [get_ports {core_clk core_free_clk}]
create_clock -name port_clk -period 3200 [get_ports port_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 96 [get_clocks port_clk]
set_clock_uncertainty -setup 240 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk port_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off in functional mode. The shift paths are timed in the
# shift mode's own constraints.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Port interface (port_clk)
#
# The 1,120 ps budgets and the 60 ps minimum count from the clock at the
# port_clk pin, so the port registers' latency is part of every rx_ and tx_
# path, and hold repair pads the rx inputs here rather than at the top.
set_input_delay -clock port_clk -max 1120 [get_ports rx_*]
set_input_delay -clock port_clk -min 60 [get_ports rx_*]
set_output_delay -clock port_clk -max 1120 [get_ports tx_*]
set_output_delay -clock port_clk -min 0 [get_ports tx_*]

# Core interfaces (core_clk)
#
# ing_, egr_ and crd_ are registered in the partition and in the top's column
# stage. The top's side carries the wire across the channel and the 2:1 step,
# so it gets 60% of the period (700 ps) and the partition the rest. core_wake
# is registered here too and ends at the enable of the partition's gate in the
# top, which sees the clock about 300 ps ahead of the registers. That edge,
# one OR gate and the gate's setup fit the same 700 ps.
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {egr_wake egr_valid egr_data* egr_path* egr_bytes* egr_first egr_last ing_take}]
set core_outputs [get_ports {ing_valid ing_data* ing_path* ing_bytes* ing_first ing_last ing_abort ing_cells* ing_pkt_bytes* egr_free egr_ready crd_* core_wake}]
set_input_delay {*}$core_side -max 700 $core_inputs
set_input_delay {*}$core_side -min 0 [get_ports ing_take]
# The egr_ words come from the top's column-stage registers, which see the
# clock after the partition's: at FF the earliest egr_ bit reaches a
# partition pin 16.8 ps after that partition's mean register clock arrival
# (closing-3, flat timing). The minimum keeps 6.8 ps of that for the top.
set_input_delay {*}$core_side -min 10 [get_ports {egr_wake egr_valid egr_data* egr_path* egr_bytes* egr_first egr_last}]
set_output_delay {*}$core_side -max 700 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# Ring (ring_clk)
#
# The ring is registered in every node, and a hop between neighbours is half
# a ring period on each side.
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_side -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_side -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out_*]

# Scan ports
#
# In functional mode the scan outputs still carry the last flop of each
# chain, on that chain's clock.
set_input_delay {*}[at_mean_arrival port_clk] -max 1120 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}[at_mean_arrival port_clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_side -max 700 [get_ports {scan_in[3] scan_in[4]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_in[3] scan_in[4]}]
set_input_delay {*}$ring_side -max 4000 [get_ports {scan_in[5]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}[at_mean_arrival port_clk] -max 1120 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}[at_mean_arrival port_clk] -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_side -max 700 [get_ports {scan_out[3] scan_out[4]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[3] scan_out[4]}]
set_output_delay {*}$ring_side -max 4000 [get_ports {scan_out[5]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[5]}]

# Resets
#
# Each reset is asserted asynchronously and released through its domain's
# reset synchronizer, so only a bound of one core_clk period applies.
set resets [get_ports {port_rst_n core_rst_n ring_rst_n}]
set_max_delay 1176 -ignore_clock_latency -from $resets
# The synchronizer's two stages take the place of a hold check.
set_false_path -hold -from $resets

# Clock domain crossings
#
# port_clk and core_clk meet only in the rx and tx FIFOs (Gray pointers and
# held words), the credit handshake, the counters and the reset handshakes,
# all behind synchronizers. The bound keeps each crossing within one core_clk
# period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
# Synchronized crossings have no hold relation between the clocks.
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]

# ring_clk and core_clk meet in the ring node's request and acknowledge
# handshake and its held frame and response words.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Synchronized crossings have no hold relation between the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
