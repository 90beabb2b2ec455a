# Port partition: implementation settings for sign-off
include = "signoff/tsch_port.limits.toml"
design = "designs/tsch_port.json"

[files]
synth = "build/tsch_port/synth/tsch_port.v"
def = "build/tsch_port/4_place.def"
gds = "build/tsch_port/6_final.gds"

# Core-side and ring ports are registered on both sides; the partition takes
# the share of the period that the top leaves it. The port interfaces count
# from the clock at the pin, so that the partition's own hold repair pads the
# rx inputs.
[[timing.port]]
name = "*"
input_ns = [0.06, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx_*"
input_ns = [0.06, 1.12]
against = "pin"

[[timing.port]]
name = "tx_*"
output_ns = [0.0, 1.12]
against = "pin"

[[mode]]
name = "func"
sdc = ["sdc/tsch_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tsch_port.shift.sdc"]

# The partition is tested where it stands, inside the top's bench, so the
# macros of the rest of the block need their simulation models here.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL ties scan_out low"
