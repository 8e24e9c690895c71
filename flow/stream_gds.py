import re

import klayout.db as db

# $def, $gds, $lyt, $lefs, $cells and $allow_empty come from the command line (-rd)
def_file = globals()["def"]
lef_files = lefs.split()
cell_files = cells.split()

# the kit's DEF layer map, with every LEF named here, and macros as empty cells to be filled from GDS
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"stream: {def_file} gives {len(tops)} top cells")
top = tops[0]
placed = {layout.cell(index).name for index in top.each_child_cell()}

# cell layouts, read into the same layout so that they fill the empty cells of the same name
for path in cell_files:
    layout.read(path)

# Macros without a layout stay empty cells, as black boxes. Any other empty cell is an error.
allowed = re.compile(allow_empty)
empty = sorted(name for name in placed if layout.cell(name).is_empty())
missing = [name for name in empty if not allowed.fullmatch(name)]
if missing:
    raise RuntimeError(f"stream: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
for name in empty:
    print(f"stream: {name} left empty")

# the design's top cell and what it places, nothing else of the cell libraries
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
save.write_context_info = False
# no write date in the library and structure headers, so that the same DEF streams to the same bytes
save.gds2_write_timestamps = False
layout.write(gds, save)
print(f"stream: {gds} written, top cell {top.name}, {len(placed)} cells placed")
