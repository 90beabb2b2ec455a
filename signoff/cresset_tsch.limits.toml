# Block top: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000                   # twice the planned 18,000

[limits]
ir_drop_pct = 2.0                # top share of the 3% block limit

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_256x32 = 0.8

[timing]
max_delay_ns = 1.176             # one core_clk period, for every crossing

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "port_clk*"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.096]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.240]

[[timing.port]]
name = "p*_rx_*"
modes = ["func"]
input_ns = [0.060, 1.120]

[[timing.port]]
name = "p*_tx_*"
modes = ["func"]
output_ns = [0.0, 1.120]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.600]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.600]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.530]

[[goal]]
figure = "bench_write_gbps"
min = 217.0

[[goal]]
figure = "bench_read_gbps"
min = 217.0

# Outline fixed at RTL freeze, from the partitions at 58% utilization,
# channels of at most 12 um and the macro band
[[goal]]
figure = "die_area_um2"
max = 134590.0
