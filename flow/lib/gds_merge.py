# GDS of a routed DEF with the kit's layouts of its cells and macros
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
# Every cell and macro comes as an empty cell of its name, which the kit's
# GDS then fills.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for path in gds.split():
    layout.read(path)

# The cell libraries bring every cell they hold; only the design's tree stays.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
if missing:
    raise RuntimeError("no layout for %d cells, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    raise RuntimeError("empty layout for %d cells, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

layout.write(out)
print("wrote %s: %s with %d cells below it" % (out, top.name, len(top.called_cells())))
