import os

import klayout.db as db
import klayout.lay as lay

# $gds, $png, $size (width in pixels) and $lefs (the macros' LEFs) come from the command line (-rd)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Supply straps and rails hide the signal wires, so the shapes of VDD and VSS are taken out of this copy, and so are
# the cell instances, whose outlines would cover the die.
layout = db.Layout(True)
layout.read(gds)
top = layout.top_cell()

# Macros are empty cells in the GDS, so their outlines come from their LEF sizes.
sizes = {}
for path in lefs.split():
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = db.DBox(0, 0, float(words[1]), float(words[3]))
            name = None
outlines = [inst.dcplx_trans * sizes[inst.cell.name] for inst in top.each_inst() if inst.cell.name in sizes]
top.clear_insts()
outline_layer = layout.layer(1000, 0)
for box in outlines:
    top.shapes(outline_layer).insert(box)
supplies = {"VDD", "VSS"}
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    dropped = [shape for shape in shapes.each() if shape.property(1) in supplies]
    for shape in dropped:
        shapes.erase(shape)
view.show_layout(layout, False)

# signal wires of the top cell, one color a layer
view.clear_layers()
wires = [(20, "#4060c0"), (30, "#40a040"), (40, "#d04040"), (50, "#d0a000"), (60, "#9040b0"), (70, "#20a0b0")]
for layer, color in wires:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "1000/0@1"
node.frame_color = 0x000000
node.dither_pattern = 1
node.width = 2
view.insert_layer(view.end_layers(), node)
view.min_hier_levels = 0
view.max_hier_levels = 1

box = top.dbbox()
width = int(size)
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
print(f"picture: {png}, {width} x {height}, {os.path.getsize(png)} bytes")
