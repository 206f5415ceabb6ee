# Batis-DUC sign-off configuration
include = ["signoff/batis_duc.limits.toml", "signoff/power_feeds.toml"]
design = "design.json"

[files]
synth = "build/synth/batis_duc.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Modes: functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit ships no usable model for two of them
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan inserted by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped and stitched after the floorplan, so the RTL has the ports only, with outputs tied low"
