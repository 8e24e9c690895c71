import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_layout import Design, Picture, color, lef_sizes, macro_label

# $def_file, $lefs, $png and $size (width in pixels) come from the command line (-rd)
units = [
    ("lanes", ("g_lane", "u_lane_group"), "#3b6fd4"),
    ("row filters", ("g_row_filter",), "#35b8d0"),
    ("integer scorer", ("u_integer_scorer", "u_integer_clock_gate"), "#8a55c8"),
    ("rate", ("u_rate",), "#f08a24"),
    ("predictor", ("u_predictor",), "#3aa845"),
    ("sequencer", ("u_sequencer",), "#d63a3a"),
    ("compare and result", ("u_compare", "u_result"), "#e07ac0"),
    ("the rest", (), "#c4c4c4"),
    ("spare cells", ("spare_",), "#000000"),
]
rest = "the rest"
largest_net = 32

design = Design(def_file, lef_sizes(lefs.split()), nets=True)
cells = [cell for cell in design.cells if not cell[1].startswith(("fake", "TAPCELL", "FILLER", "DECAP"))]

# Registers, clock gates and macros keep the instance path of their module (u_..., g_...), which gives their unit; a
# path of no listed unit goes to the rest. Every other cell (combinational logic and repair buffers, whose names
# carry no path) takes the unit of the nearest cell with a path, counting cells along signal nets of at most 32
# pins. Where several units are equally near, the unit with most neighbours at that distance wins, then the one
# listed first.
def named_unit(name):
    if not name.startswith(("u_", "g_", "spare_")):
        return None
    for unit, prefixes, _ in units:
        if prefixes and name.startswith(prefixes):
            return unit
    return rest


unit_of = {}
for cell in design.cells:
    unit = named_unit(cell[0])
    if unit:
        unit_of[cell[0]] = unit
neighbours = collections.defaultdict(set)
for net, connections in design.nets:
    members = {instance for instance, _ in connections if instance != "PIN"}
    if len(members) > largest_net:
        continue
    for member in members:
        neighbours[member].update(members - {member})

order = {unit: index for index, (unit, _, _) in enumerate(units)}
frontier = set(unit_of)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for member in frontier:
        for other in neighbours[member]:
            if other not in unit_of:
                votes[other][unit_of[member]] += 1
    for other, counter in votes.items():
        unit_of[other] = min(counter, key=lambda unit: (-counter[unit], order[unit]))
    frontier = set(votes)

picture = Picture()
left, bottom, right, top = design.die
text_layer = picture.style(fill=0x000000)
pin_layer = picture.style(fill=0x000000)
macro_layer = picture.style(frame=0x000000, width=2)
keepout_layer = picture.style(fill=color("#e03030"), frame=color("#e03030"), pattern=5, width=2)
die_layer = picture.style(frame=0x000000)
unit_layers = {unit: picture.style(fill=color(shade)) for unit, _, shade in units}
macro_fill = picture.style(fill=color("#efefef"))

# cells by unit
counts = collections.Counter()
for name, master, x0, y0, x1, y1 in cells:
    unit = unit_of.get(name, rest)
    counts[unit] += 1
    picture.box(unit_layers[unit], x0, y0, x1, y1)

# macros with their names along their long side, in two lines
for name, master, x0, y0, x1, y1 in design.macros():
    picture.box(macro_layer, x0, y0, x1, y1)
    picture.box(macro_fill, x0, y0, x1, y1)
    lines = macro_label(name).split(".", 1)
    length = max(len(line) for line in lines)
    upright = y1 - y0 > x1 - x0
    height = min(2.4, 0.9 * max(y1 - y0, x1 - x0) / (0.75 * length), 0.8 * min(y1 - y0, x1 - x0) / (1.6 * len(lines)))
    for index, line in enumerate(lines):
        offset = (index - (len(lines) - 1) / 2) * 1.6 * height
        if upright:
            picture.text(text_layer, line, (x0 + x1) / 2 + offset + height / 2, (y0 + y1) / 2, height, angle=90, anchor="center")
        else:
            picture.text(text_layer, line, (x0 + x1) / 2, (y0 + y1) / 2 - offset - height / 2, height, anchor="center")

for blockage in design.placement_blockages:
    picture.box(keepout_layer, *blockage)
    picture.text(text_layer, "keep-out", (blockage[0] + blockage[2]) / 2, blockage[3] + 0.8, 2.0, anchor="center")
picture.box(die_layer, left, bottom, right, top)

# pins as ticks across the die edge, and one label a port group outside it
groups = collections.defaultdict(list)
for name, x, y in design.pins:
    side = min((x - left, "west"), (right - x, "east"), (y - bottom, "south"), (top - y, "north"))[1]
    if side in ("west", "east"):
        picture.box(pin_layer, x - 1.2, y - 0.15, x + 1.2, y + 0.15)
    else:
        picture.box(pin_layer, x - 0.15, y - 1.2, x + 0.15, y + 1.2)
    prefix = name.split("_")[0] + "_" if "_" in name else name
    groups[(side, prefix)].append((x, y))
taken = collections.defaultdict(list)
for (side, prefix), places in sorted(groups.items(), key=lambda item: min(item[1])):
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    if side == "west":
        picture.text(text_layer, prefix, left - 2.0, y - 1.0, 2.4, anchor="right")
    elif side == "east":
        picture.text(text_layer, prefix, right + 2.0, y - 1.0, 2.4)
    else:
        # labels along the north and south edges step outward where they would overlap
        span = 0.62 * 2.4 * len(prefix) + 1.0
        line = 0
        while any(abs(x - other) < span and line == other_line for other, other_line in taken[side]):
            line += 1
        taken[side].append((x, line))
        if side == "south":
            picture.text(text_layer, prefix, x, bottom - 4.2 - 3.0 * line, 2.4, anchor="center")
        else:
            picture.text(text_layer, prefix, x, top + 1.8 + 3.0 * line, 2.4, anchor="center")

# legend
x = right + 16.0
y = top - 4.0
picture.text(text_layer, "cells by unit", x, y, 2.8)
for unit, _, _ in units:
    y -= 6.0
    picture.box(unit_layers[unit], x, y, x + 4.0, y + 3.0)
    picture.text(text_layer, f"{unit} ({counts[unit]:,})", x + 6.0, y + 0.4, 2.4)
y -= 6.0
picture.box(macro_layer, x, y, x + 4.0, y + 3.0)
picture.box(macro_fill, x, y, x + 4.0, y + 3.0)
picture.text(text_layer, "macro", x + 6.0, y + 0.4, 2.4)
y -= 6.0
picture.box(keepout_layer, x, y, x + 4.0, y + 3.0)
picture.text(text_layer, "keep-out", x + 6.0, y + 0.4, 2.4)
y -= 6.0
picture.box(pin_layer, x, y + 1.35, x + 4.0, y + 1.65)
picture.text(text_layer, "pins", x + 6.0, y + 0.4, 2.4)

width, height, size_bytes = picture.save(png, int(size), (left - 14.0, bottom - 11.0, right + 78.0, top + 6.0))
print(f"picture: {png}, {width} x {height}, {size_bytes} bytes")
for unit, _, _ in units:
    print(f"picture: {unit} {counts[unit]} cells")
