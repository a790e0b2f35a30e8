include = ["signoff/hre_eco.limits.toml", "signoff/hre_eco_sources.toml"]
design = "build/hre_eco/design.json"

# clk_cfg is clk_core divided by two outside the block with its rising
# edges aligned, so every crossing between them is a timed single-cycle
# path and needs no synchronizer.
related_clocks = [["clk_core", "clk_cfg"]]

# The synthesis netlist of release 1.1 is the 1.0 one with the synthesized
# change applied by the same edits as the layout (make eco-equiv proves it
# equal to the patched RTL), and the layout is the one that the ECO made of
# the 1.0 database.
[files]
synth = "build/hre_eco/synth/hre_synth.v"
def = "build/hre_eco/final/hre_final.def"
gds = "build/hre_eco/final/hre_final.gds"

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
files = ["build/hre_eco/src/tb/hre_model.sv", "build/hre_eco/src/tb/hre_tb_pkg.sv", "tests/hre_regress_pkg.sv", "tests/hre_regress_tb.sv"]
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
reason = "scan flops are swapped in and stitched by location after placement, and the ECO's flops join the chains on the routed database"

# Start: the routed 1.0 layout. The ECO adds cells into free rows and moves
# no start cell.
[frozen]
start = "build/hre/final/hre_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Hand-off views of release 1.1, as committed and as built
[[rebuilt]]
committed = "views/hre_eco/hre.lef"
built = "build/hre_eco/views/hre.lef"

[[rebuilt]]
committed = "views/hre_eco/hre_*.lib"
built = "build/hre_eco/views/hre_*.lib"

# Targets of the ECO, derived in its run record: no start cell moved, taken
# out or resized, the cells that the change needs, and the nets it touches
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "nets_rerouted"
max = 3100
