# Port partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                   # twice the planned 22,000

[limits]
ir_drop_pct = 1.0                # partition share of the 3% block limit

[routing]
top_layer = "M6"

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

# Outline fixed at RTL freeze: 58% utilization of the frozen cell area
[[goal]]
figure = "die_area_um2"
max = 9402.2
