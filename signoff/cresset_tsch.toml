# Block top: implementation settings for sign-off
include = "signoff/cresset_tsch.limits.toml"
design = "designs/cresset_tsch.json"
patience = 3

[files]
synth = "build/cresset_tsch/synth/cresset_tsch.v"
def = "build/cresset_tsch/6_final.def"
gds = "build/cresset_tsch/6_final.gds"

# Scan ports in shift mode, and the ports that the specification gives no
# budget (scan_en, scan data in func mode, resets), get a tenth of the core
# period at the pins.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.118]
output_ns = [0.0, 0.118]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["sdc/cresset_tsch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cresset_tsch.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "tsch_port"
lef = "build/tsch_port/views/tsch_port.lef"
gds = "build/tsch_port/6_final.gds"
lib = { slow = "build/tsch_port/views/tsch_port_SS.lib", typical = "build/tsch_port/views/tsch_port_TT.lib", fast = "build/tsch_port/views/tsch_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "p*_scan_in*", "p*_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL ties scan_out low"

# Supply feed points: the bumps over the block, on its M9 straps. Each rail
# has a bump on every other strap of its own (43.2 um apart) in six rows
# 43.2 um apart, staggered against the other rail. The partitions' own power
# comes from their run and the SRAMs' from [power.macro_mw].
[power]
sources.VDD = [
  ["M9", 5.68, 10.8],
  ["M9", 48.88, 10.8],
  ["M9", 92.08, 10.8],
  ["M9", 135.28, 10.8],
  ["M9", 178.48, 10.8],
  ["M9", 221.68, 10.8],
  ["M9", 264.88, 10.8],
  ["M9", 308.08, 10.8],
  ["M9", 351.28, 10.8],
  ["M9", 394.48, 10.8],
  ["M9", 437.68, 10.8],
  ["M9", 480.88, 10.8],
  ["M9", 524.08, 10.8],
  ["M9", 567.28, 10.8],
  ["M9", 27.28, 54.0],
  ["M9", 70.48, 54.0],
  ["M9", 113.68, 54.0],
  ["M9", 156.88, 54.0],
  ["M9", 200.08, 54.0],
  ["M9", 243.28, 54.0],
  ["M9", 286.48, 54.0],
  ["M9", 329.68, 54.0],
  ["M9", 372.88, 54.0],
  ["M9", 416.08, 54.0],
  ["M9", 459.28, 54.0],
  ["M9", 502.48, 54.0],
  ["M9", 545.68, 54.0],
  ["M9", 5.68, 97.2],
  ["M9", 48.88, 97.2],
  ["M9", 92.08, 97.2],
  ["M9", 135.28, 97.2],
  ["M9", 178.48, 97.2],
  ["M9", 221.68, 97.2],
  ["M9", 264.88, 97.2],
  ["M9", 308.08, 97.2],
  ["M9", 351.28, 97.2],
  ["M9", 394.48, 97.2],
  ["M9", 437.68, 97.2],
  ["M9", 480.88, 97.2],
  ["M9", 524.08, 97.2],
  ["M9", 567.28, 97.2],
  ["M9", 27.28, 140.4],
  ["M9", 70.48, 140.4],
  ["M9", 113.68, 140.4],
  ["M9", 156.88, 140.4],
  ["M9", 200.08, 140.4],
  ["M9", 243.28, 140.4],
  ["M9", 286.48, 140.4],
  ["M9", 329.68, 140.4],
  ["M9", 372.88, 140.4],
  ["M9", 416.08, 140.4],
  ["M9", 459.28, 140.4],
  ["M9", 502.48, 140.4],
  ["M9", 545.68, 140.4],
  ["M9", 5.68, 183.6],
  ["M9", 48.88, 183.6],
  ["M9", 92.08, 183.6],
  ["M9", 135.28, 183.6],
  ["M9", 178.48, 183.6],
  ["M9", 221.68, 183.6],
  ["M9", 264.88, 183.6],
  ["M9", 308.08, 183.6],
  ["M9", 351.28, 183.6],
  ["M9", 394.48, 183.6],
  ["M9", 437.68, 183.6],
  ["M9", 480.88, 183.6],
  ["M9", 524.08, 183.6],
  ["M9", 567.28, 183.6],
  ["M9", 27.28, 226.8],
  ["M9", 70.48, 226.8],
  ["M9", 113.68, 226.8],
  ["M9", 156.88, 226.8],
  ["M9", 200.08, 226.8],
  ["M9", 243.28, 226.8],
  ["M9", 286.48, 226.8],
  ["M9", 329.68, 226.8],
  ["M9", 372.88, 226.8],
  ["M9", 416.08, 226.8],
  ["M9", 459.28, 226.8],
  ["M9", 502.48, 226.8],
  ["M9", 545.68, 226.8],
]
sources.VSS = [
  ["M9", 24.68, 10.8],
  ["M9", 67.88, 10.8],
  ["M9", 111.08, 10.8],
  ["M9", 154.28, 10.8],
  ["M9", 197.48, 10.8],
  ["M9", 240.68, 10.8],
  ["M9", 283.88, 10.8],
  ["M9", 327.08, 10.8],
  ["M9", 370.28, 10.8],
  ["M9", 413.48, 10.8],
  ["M9", 456.68, 10.8],
  ["M9", 499.88, 10.8],
  ["M9", 543.08, 10.8],
  ["M9", 3.08, 54.0],
  ["M9", 46.28, 54.0],
  ["M9", 89.48, 54.0],
  ["M9", 132.68, 54.0],
  ["M9", 175.88, 54.0],
  ["M9", 219.08, 54.0],
  ["M9", 262.28, 54.0],
  ["M9", 305.48, 54.0],
  ["M9", 348.68, 54.0],
  ["M9", 391.88, 54.0],
  ["M9", 435.08, 54.0],
  ["M9", 478.28, 54.0],
  ["M9", 521.48, 54.0],
  ["M9", 564.68, 54.0],
  ["M9", 24.68, 97.2],
  ["M9", 67.88, 97.2],
  ["M9", 111.08, 97.2],
  ["M9", 154.28, 97.2],
  ["M9", 197.48, 97.2],
  ["M9", 240.68, 97.2],
  ["M9", 283.88, 97.2],
  ["M9", 327.08, 97.2],
  ["M9", 370.28, 97.2],
  ["M9", 413.48, 97.2],
  ["M9", 456.68, 97.2],
  ["M9", 499.88, 97.2],
  ["M9", 543.08, 97.2],
  ["M9", 3.08, 140.4],
  ["M9", 46.28, 140.4],
  ["M9", 89.48, 140.4],
  ["M9", 132.68, 140.4],
  ["M9", 175.88, 140.4],
  ["M9", 219.08, 140.4],
  ["M9", 262.28, 140.4],
  ["M9", 305.48, 140.4],
  ["M9", 348.68, 140.4],
  ["M9", 391.88, 140.4],
  ["M9", 435.08, 140.4],
  ["M9", 478.28, 140.4],
  ["M9", 521.48, 140.4],
  ["M9", 564.68, 140.4],
  ["M9", 24.68, 183.6],
  ["M9", 67.88, 183.6],
  ["M9", 111.08, 183.6],
  ["M9", 154.28, 183.6],
  ["M9", 197.48, 183.6],
  ["M9", 240.68, 183.6],
  ["M9", 283.88, 183.6],
  ["M9", 327.08, 183.6],
  ["M9", 370.28, 183.6],
  ["M9", 413.48, 183.6],
  ["M9", 456.68, 183.6],
  ["M9", 499.88, 183.6],
  ["M9", 543.08, 183.6],
  ["M9", 3.08, 226.8],
  ["M9", 46.28, 226.8],
  ["M9", 89.48, 226.8],
  ["M9", 132.68, 226.8],
  ["M9", 175.88, 226.8],
  ["M9", 219.08, 226.8],
  ["M9", 262.28, 226.8],
  ["M9", 305.48, 226.8],
  ["M9", 348.68, 226.8],
  ["M9", 391.88, 226.8],
  ["M9", 435.08, 226.8],
  ["M9", 478.28, 226.8],
  ["M9", 521.48, 226.8],
  ["M9", 564.68, 226.8],
]

# Crossings of the top's own logic. The partitions' crossings are listed and
# checked at their own level.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.*", "u_ring_reset_sync.*"]
modes = ["func"]
reason = "each domain's reset is asserted at once and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_frame.request", "u_ring_node.u_frame.acknowledge", "u_ring_node.u_frame.ring_active"]
reason = "ring frame node four-phase request and acknowledge between ring_clk and core_clk, and the frame flag that wakes the core side"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_frame.frame", "u_ring_node.u_frame.response_data", "u_ring_node.u_frame.response_error"]
reason = "ring frame and register response, held stable while the synchronized request or acknowledge is up"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "p*_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.ring_rst_n", "u_port*.port_rst_n"]
modes = ["func"]
reason = "raw resets into the partitions, each taken there by its own reset synchronizer, which the partition's sign-off checks"
