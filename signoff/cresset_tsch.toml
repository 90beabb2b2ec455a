# Block top: implementation settings for sign-off
include = "signoff/cresset_tsch.limits.toml"
design = "designs/cresset_tsch.json"
patience = 3

[files]
synth = "build/cresset_tsch/synth/cresset_tsch.v"
def = "build/cresset_tsch/4_place.def"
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
