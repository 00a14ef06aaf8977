# LMF slice sign-off configuration
include = "signoff/lmf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lmf.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmf_shift.sdc"]

# SRAM views are the kit's; the simulation models are the project's own
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; scan_out is tied low in the RTL"
