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

# Unused carrier slot
[[allow]]
what = "unread_input"
names = ["s_carrier_tdata[32]", "s_carrier_tdata[33]", "s_carrier_tdata[34]", "s_carrier_tdata[35]", "s_carrier_tdata[36]", "s_carrier_tdata[37]", "s_carrier_tdata[38]", "s_carrier_tdata[39]", "s_carrier_tdata[40]", "s_carrier_tdata[41]", "s_carrier_tdata[42]", "s_carrier_tdata[43]", "s_carrier_tdata[44]", "s_carrier_tdata[45]", "s_carrier_tdata[46]", "s_carrier_tdata[47]", "s_carrier_tdata[48]", "s_carrier_tdata[49]", "s_carrier_tdata[50]", "s_carrier_tdata[51]", "s_carrier_tdata[52]", "s_carrier_tdata[53]", "s_carrier_tdata[54]", "s_carrier_tdata[55]", "s_carrier_tdata[56]", "s_carrier_tdata[57]", "s_carrier_tdata[58]", "s_carrier_tdata[59]", "s_carrier_tdata[60]", "s_carrier_tdata[61]", "s_carrier_tdata[62]", "s_carrier_tdata[63]"]
reason = "bits 63:32 of a carrier beat carry the second carrier's slot, which a one-carrier build ignores as the interface guide states"
