import csv
import math
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_layout import Design, Picture, lef_sizes

# $folder (the sign-off run's ir folder), $net, $run, $def_file, $lefs, $png and $size come from the command line (-rd)
supply = 0.7
bin_size = 1.0
levels = 24

# worst drop in each square micron, from the voltage of every cell supply pin
rows = []
with open(os.path.join(folder, f"{net}.voltage.csv")) as table:
    for row in csv.DictReader(table):
        x = row.get("X location", row.get("X"))
        y = row.get("Y location", row.get("Y"))
        rows.append((float(x), float(y), float(row["Voltage"])))
if not rows:
    raise SystemExit(f"drop map: no pins in {folder}/{net}.voltage.csv")
points = numpy.array(rows)
drops = 1000.0 * (supply - points[:, 2] if net.upper().startswith("VDD") else points[:, 2])

design = Design(def_file, lef_sizes(lefs.split()))
left, bottom, right, top = design.die

# A macro's supply pins are reported at one point; its whole outline takes that point's colour.
macro_drops = []
inside = numpy.zeros(len(drops), dtype=bool)
for name, master, x0, y0, x1, y1 in design.macros():
    mask = (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
    if mask.any():
        macro_drops.append(((x0, y0, x1, y1), float(drops[mask].max())))
    inside |= mask
columns = int(math.ceil((right - left) / bin_size))
lines = int(math.ceil((top - bottom) / bin_size))
grid = numpy.full((lines, columns), -1.0)
column = numpy.clip(((points[:, 0] - left) / bin_size).astype(int), 0, columns - 1)
line = numpy.clip(((points[:, 1] - bottom) / bin_size).astype(int), 0, lines - 1)
numpy.maximum.at(grid, (line[~inside], column[~inside]), drops[~inside])

# The scale runs to 5% of the supply, or further if the drop does, so that runs compare on one scale.
worst = float(drops.max())
scale = max(0.05 * supply * 1000.0, math.ceil(worst / 3.5) * 3.5)


def shade(fraction):
    stops = [(0.0, (40, 40, 150)), (0.25, (30, 130, 220)), (0.5, (60, 190, 90)), (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            red, green, blue = (int(round(a + (b - a) * part)) for a, b in zip(low_color, high_color))
            return (red << 16) | (green << 8) | blue
    return (220 << 16) | (40 << 8) | 30


picture = Picture()
text_layer = picture.style(fill=0x000000)
macro_layer = picture.style(frame=0x000000, width=2)
keepout_layer = picture.style(frame=0x000000, pattern=1, width=1)
die_layer = picture.style(frame=0x000000)
level_layers = [picture.style(fill=shade((index + 0.5) / levels)) for index in range(levels)]

for line_index in range(lines):
    for column_index in range(columns):
        drop = grid[line_index, column_index]
        if drop < 0:
            continue
        level = min(levels - 1, int(drop / scale * levels))
        x = left + column_index * bin_size
        y = bottom + line_index * bin_size
        picture.box(level_layers[level], x, y, x + bin_size, y + bin_size)

for box, drop in macro_drops:
    picture.box(level_layers[min(levels - 1, int(drop / scale * levels))], *box)
for name, master, x0, y0, x1, y1 in design.macros():
    picture.box(macro_layer, x0, y0, x1, y1)
for blockage in design.placement_blockages:
    picture.box(keepout_layer, *blockage)
picture.box(die_layer, left, bottom, right, top)

# title and scale in mV and in % of the supply, with the specification's 2% marked
worst_point = points[numpy.argmax(drops)]
picture.text(text_layer, f"{net} static drop, {run}: worst {worst:.1f} mV ({100 * worst / (supply * 1000):.2f}%)",
             left, top + 3.0, 4.0)
x = right + 10.0
height = top - bottom
for index in range(levels):
    y = bottom + index * height / levels
    picture.box(level_layers[index], x, y, x + 8.0, y + height / levels)
limit = 0.02 * supply * 1000.0
step = scale / 5
for tick in range(6):
    value = tick * step
    y = bottom + value / scale * height
    note = "  limit" if abs(value - limit) < 0.05 else ""
    picture.box(text_layer, x + 8.0, y - 0.2, x + 10.0, y + 0.2)
    picture.text(text_layer, f"{value:.1f} mV  {100 * value / (supply * 1000):.1f}%{note}", x + 11.5, y - 1.4, 3.2)
y = bottom + limit / scale * height
picture.box(text_layer, x - 1.0, y - 0.3, x + 10.0, y + 0.3)

width, height_pixels, size_bytes = picture.save(png, int(size), (left - 4.0, bottom - 4.0, right + 80.0, top + 10.0))
print(f"picture: {png}, {width} x {height_pixels}, {size_bytes} bytes")
print(f"picture: {net} worst drop {worst:.2f} mV at ({worst_point[0]:.1f}, {worst_point[1]:.1f}) um, scale {scale:.1f} mV")
