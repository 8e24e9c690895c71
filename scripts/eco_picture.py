import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_layout import Design, Picture, color, lef_sizes

# Picture of a metal-only ECO around the cells that it used: the placed cells in grey, the spare clusters in outline,
# the spare gates that the ECO used in red, and the wiring of the nets that it rerouted, by layer.
# $def_file (the ECO's final DEF), $lefs, $nets (a file whose 'nets touched' line names the rerouted nets), $spares
# (the used spare gates), $window (left bottom right top, um), $png and $size (width in pixels) come from -rd.
layer_colors = {
    "M1": "#9a9a9a", "M2": "#2f6fd6", "M3": "#2fa84a", "M4": "#e08a1e", "M5": "#b040c0", "M6": "#20b0b0",
    "M7": "#7a4a10",
}

text = open(nets).read()
touched = re.findall(r"nets touched \(\d+\): (.*)", text)
if not touched:
    raise RuntimeError(f"eco_picture: no 'nets touched' line in {nets}")
rerouted = set(touched[-1].split())
used = set(spares.split())
left, bottom, right, top = (float(value) for value in window.split())

design = Design(def_file, lef_sizes(lefs.split()))
found = {cell[0] for cell in design.cells if cell[0] in used}
if found != used:
    raise RuntimeError(f"eco_picture: used spares not placed in the DEF: {sorted(used - found)}")

# wiring of the rerouted nets: each ROUTED or NEW statement with two points is a wire on its layer
units = 1000.0
segments = []
with open(def_file) as source:
    inside = False
    name = None
    for line in source:
        if line.startswith("NETS "):
            inside = True
            continue
        if inside and line.startswith("END NETS"):
            break
        if not inside:
            continue
        start = re.match(r"\s*- (\S+)", line)
        if start:
            name = start.group(1).replace("\\", "")
        if name not in rerouted:
            continue
        wire = re.search(r"(?:ROUTED|NEW) (M\d)\s+(?:\d+\s+)?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)", line)
        if wire:
            layer, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            segments.append((layer, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
if not segments:
    raise RuntimeError("eco_picture: no wiring read for the rerouted nets")
drawn = {net for net in rerouted}

picture = Picture()
# styles added first lie on top
labels = picture.style(fill=None, frame=color("#000000"))
used_style = picture.style(fill=color("#e02020"), frame=color("#900000"), pattern=0)
wire_styles = {layer: picture.style(fill=color(value), frame=color(value), pattern=0)
               for layer, value in sorted(layer_colors.items(), reverse=True)}
spare_style = picture.style(fill=None, frame=color("#000000"), width=2)
cell_style = picture.style(fill=color("#dcdcdc"), frame=color("#c0c0c0"), pattern=0)

half = 0.025
clusters = {}
for name, master, x1, y1, x2, y2 in design.cells:
    if x2 < left or x1 > right or y2 < bottom or y1 > top or master.startswith(("FILLER", "TAPCELL")):
        continue
    cluster = re.match(r"(spare_\d+_\d+)_", name)
    if name in used:
        picture.box(used_style, x1, y1, x2, y2)
    elif cluster:
        picture.box(spare_style, x1, y1, x2, y2)
    else:
        picture.box(cell_style, x1, y1, x2, y2)
    if cluster:
        box = clusters.setdefault(cluster.group(1), [x1, y1, x2, y2])
        box[:] = [min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2)]
for layer, x1, y1, x2, y2 in segments:
    if layer not in wire_styles:
        continue
    picture.box(wire_styles[layer], min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
for cluster, (x1, y1, x2, y2) in sorted(clusters.items()):
    if any(name.startswith(cluster + "_") for name in used):
        picture.text(labels, cluster, x1, y2 + 0.3, 0.8)
# two short lines, since the window is only 32 um wide
legend_y = top - 1.5
picture.text(labels, "red: spares used", left + 1.0, legend_y, 0.9)
legend_y -= 1.3
picture.text(labels, "outline: free; wires by layer", left + 1.0, legend_y, 0.9)
for index, layer in enumerate(sorted(layer_colors)):
    x = left + 1.0 + index * 3.2
    picture.box(wire_styles[layer], x, legend_y - 1.6, x + 1.0, legend_y - 0.8)
    picture.text(labels, layer, x + 1.2, legend_y - 1.6, 0.8)

width, height, size_bytes = picture.save(png, int(size), (left, bottom, right, top))
print(f"picture: {png}, {width} x {height} pixels, {size_bytes} bytes, {len(segments)} wires of {len(drawn)} nets, "
      f"{len(found)} used spare gates")
