# GDS of a routed level: its DEF with the layouts of every cell and block it places
# Run as: klayout -zz -r flow/mda_top/stream.py -rd in_def=D -rd out_gds=G -rd lefs="L1 L2" -rd layouts="G1 G2" -rd layer_map=M -rd top=NAME
import sys

import klayout.db as db

lefs = lefs.split()
layouts = layouts.split()

# DEF with every master as an empty cell. The LEF files are named here
# rather than taken from a technology file, since the technology's paths
# count from the DEF's folder and a DEF read from elsewhere loses its vias.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = layer_map
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(in_def, options)

# Cell layouts
# Each file fills the cells of its name. A block's GDS carries library
# cells that are already in, which it overwrites with the same shapes.
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in layouts:
    layout.read(path, replace)

# Every placed master needs shapes, and there is one top cell.
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {in_def}")
empty = sorted(
    layout.cell(index).name
    for index in top_cell.each_child_cell()
    if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0
)
if empty:
    sys.exit(f"cells without layout: {' '.join(empty)}")
for cell in layout.top_cells():
    if cell.name != top:
        cell.prune_cell()

layout.write(out_gds)
print(f"{out_gds}: {layout.cells()} cells, top {top}, {top_cell.dbbox()}")
