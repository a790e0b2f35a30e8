include = ["signoff/hre_metal.limits.toml", "signoff/hre_metal_sources.toml"]
design = "build/hre_metal/design.json"

# clk_cfg is clk_core divided by two outside the block with its rising
# edges aligned, so every crossing between them is a timed single-cycle
# path and needs no synchronizer.
related_clocks = [["clk_core", "clk_cfg"]]

# The synthesis netlist is the grade's with the clamp added in the cells of
# the used spares (make metal-equiv proves it equal to the clamped RTL, as
# it does the clamped RTL synthesized anew); the layout is the routed 2.1
# database with those spares joined to the clamp.
[files]
synth = "build/hre_metal/fix_synth/hre_synth.v"
def = "build/hre_metal/final/hre_final.def"
gds = "build/hre_metal/final/hre_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hre_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hre_fast_shift.sdc"]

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

# Base masks of 2.1 as made: the same cells in the same places, the same
# clock tree, outline and pins, and the supply layers above M7 untouched
[frozen]
start = "build/hre_fast/final/hre_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 2.2 changes the metal and via masks alone"

# Hand-off views of release 2.2, as committed and as built
[[rebuilt]]
committed = "views/hre_metal/hre.lef"
built = "build/hre_metal/views/hre.lef"

[[rebuilt]]
committed = "views/hre_metal/hre_*.lib"
built = "build/hre_metal/views/hre_*.lib"

# The fix adds, removes, moves and resizes no cell, and reroutes only the
# nets of the used-spare file: the 20 D nets of EPOCH_LENGTH, the inverted
# write enable, the 33 nets it adds and the ties of its five islands
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 64
