include = ["signoff/hre.limits.toml", "signoff/hre_sources.toml"]
design = "design.json"

# clk_cfg is clk_core divided by two outside the block with its rising
# edges aligned, so every crossing between them is a timed single-cycle
# path and needs no synchronizer.
related_clocks = [["clk_core", "clk_cfg"]]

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

# Regression runs of tests/ that the locked bench lacks: the cold list's order
# among equal figures, the block mark of a new hot entry behind blocked
# entries of other stripes and beside an insert in flight, the share of
# each request in a sample window, the cold list following a newly named
# least-loaded channel, automatic swaps going on after the installed
# range moves away from a cold list full of its old stripes, and after it
# moves away from a cold list whose old stripes are all blocked for full sets
[[extra_bench]]
top = "hre_regress_tb"
files = ["tb/hre_model.sv", "tb/hre_tb_pkg.sv", "tests/hre_regress_pkg.sv", "tests/hre_regress_tb.sv"]
plusargs = ["+test=cold_order", "+test=block_mark", "+test=sample_window", "+test=cold_follow", "+test=range_follow", "+test=range_renew"]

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

[[allow]]
what = "unread_input"
names = ["swp_in_cmd"]
reason = "a read response is matched to its staging entry by its id alone; the op and line address that the channel controller echoes are not needed"

# Hand-off views, as committed and as built by make views
[[rebuilt]]
committed = "views/hre.lef"
built = "build/hre/views/hre.lef"

[[rebuilt]]
committed = "views/hre_*.lib"
built = "build/hre/views/hre_*.lib"
