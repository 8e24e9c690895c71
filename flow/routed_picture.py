import os

import klayout.db as db
import klayout.lay as lay

# $gds, $png and $size (width in pixels) come from the command line (-rd)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Supply straps and rails hide the signal wires, so the shapes of VDD and VSS are taken out of this copy, and so are
# the cell instances, whose outlines would cover the die.
layout = db.Layout(True)
layout.read(gds)
top = layout.top_cell()
top.clear_insts()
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
view.min_hier_levels = 0
view.max_hier_levels = 1

box = top.dbbox()
width = int(size)
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
print(f"picture: {png}, {width} x {height}, {os.path.getsize(png)} bytes")
