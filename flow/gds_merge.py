# GDS of the routed block, for klayout -zz -rd def_file=... -rd out_file=...
# -rd top=... -rd tech=... -rd lefs=... -rd cells=... -rd allow_empty=...

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology names its LEF files relative to the DEF's folder. They
# are given in full here, or a DEF streamed from elsewhere loses its vias.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells from the DEF hold only their LEF view: empty them, except the vias,
# and fill each from the cell libraries, where it stays an instance
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for library in cells.split():
    layout.read(library)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
empty_allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1

result.write(out_file)
print(f"gds: {len(list(result.each_cell())) - 1} cells below {top}, {errors} errors")
sys.exit(1 if errors else 0)
