include = "signoff/hre.limits.toml"
design = "design.json"

[files]
synth = "build/hre/synth/hre_synth.v"
def = "build/hre/final/hre_final.def"
gds = "build/hre/final/hre_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hre_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
