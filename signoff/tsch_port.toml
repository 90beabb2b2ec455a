# Port partition: implementation settings for sign-off
include = "signoff/tsch_port.limits.toml"
design = "designs/tsch_port.json"

[files]
synth = "build/tsch_port/synth/tsch_port.v"
def = "build/tsch_port/4_place.def"
gds = "build/tsch_port/6_final.gds"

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
