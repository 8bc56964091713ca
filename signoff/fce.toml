include = "signoff/fce.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/fce_top.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fce_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
