import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_layout import Design, Picture, color, lef_sizes, macro_label

# $def_file, $lefs, $png and $size (width in pixels) come from the command line (-rd), and for the routed layout also
# $stage (routed) and $title
routed = globals().get("stage", "placed") == "routed"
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

# The routed layout is drawn small, so each lane gets a colour of its own and the other units lighter ones; the
# lane number comes from the instance path (g_lane[3].u_lane...). Clock tree buffers are named by the tree builder
# and drawn as marks over the cells, or they would vanish at this scale.
clock_tree = ("clkbuf_", "sram_clock_buffer_")
if routed:
    lanes = sorted({int(cell[0][7:].split("]")[0]) for cell in cells if cell[0].startswith("g_lane[")})
    lane_shades = ["#1f4fd6", "#e8531c", "#1a9641", "#c51b7d", "#7b3fbf", "#8c5a1e", "#00a3b4", "#d4a900"]
    units = [(f"lane {lane}", (f"g_lane[{lane}].",), lane_shades[lane % 8]) for lane in lanes] + [
        ("lane inputs", ("u_lane_group",), "#34495e"),
        ("row filters", ("g_row_filter",), "#a9d8e6"),
        ("integer scorer", ("u_integer_scorer", "u_integer_clock_gate"), "#cdb6ea"),
        ("rate", ("u_rate",), "#f7c89b"),
        ("predictor", ("u_predictor",), "#a8dca8"),
        ("sequencer", ("u_sequencer",), "#e9df8f"),
        ("compare and result", ("u_compare", "u_result"), "#f2b6d6"),
        ("the rest", (), "#d6d6d6"),
        ("spare cells", ("spare_",), "#6e6e6e"),
        ("clock tree", (), "#000000"),
    ]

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
if routed:
    for name, *_ in cells:
        if name.startswith(clock_tree):
            unit_of[name] = "clock tree"

picture = Picture()
left, bottom, right, top = design.die
scale = 1.4 if routed else 1.0
# a text's origin is marked in its frame colour, which is white in the routed picture to keep labels clean
text_layer = picture.style(fill=0x000000, frame=0xffffff) if routed else picture.style(fill=0x000000)
if routed:
    tag_layer = picture.style(fill=0xffffff, frame=0x000000)
pin_layer = picture.style(fill=0x000000)
macro_layer = picture.style(frame=0x000000, width=2)
keepout_layer = picture.style(fill=color("#e03030"), frame=color("#e03030"), pattern=5, width=2)
die_layer = picture.style(frame=0x000000)
# the clock marks lie over the cells, so their style comes first
unit_layers = {}
for unit, _, shade in sorted(units, key=lambda unit: unit[0] != "clock tree"):
    unit_layers[unit] = picture.style(fill=color(shade))
macro_fill = picture.style(fill=color("#efefef"))

# cells by unit
counts = collections.Counter()
for name, master, x0, y0, x1, y1 in cells:
    unit = unit_of.get(name, rest)
    counts[unit] += 1
    if unit == "clock tree":
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        x0, y0, x1, y1 = min(x0, x - 0.5), y - 0.5, max(x1, x + 0.5), y + 0.5
    picture.box(unit_layers[unit], x0, y0, x1, y1)

# macros with their names along their long side, in two lines
for name, master, x0, y0, x1, y1 in design.macros():
    picture.box(macro_layer, x0, y0, x1, y1)
    picture.box(macro_fill, x0, y0, x1, y1)
    lines = macro_label(name).split(".", 1)
    if routed:
        # short names (reference, buffer 1 bank 2) to stay readable at this scale
        lines[0] = lines[0].removeprefix("u_").split("_")[0]
        lines[1:] = [re.sub(r"(?:g_)?([a-z]+?)s?\[(\d+)\]", r"\1 \2", line).replace(".", " ") for line in lines[1:]]
    length = max(len(line) for line in lines)
    upright = y1 - y0 > x1 - x0
    height = min(2.4 * scale, 0.9 * max(y1 - y0, x1 - x0) / (0.75 * length), 0.8 * min(y1 - y0, x1 - x0) / (1.6 * len(lines)))
    for index, line in enumerate(lines):
        offset = (index - (len(lines) - 1) / 2) * 1.6 * height
        if upright:
            picture.text(text_layer, line, (x0 + x1) / 2 + offset + height / 2, (y0 + y1) / 2, height, angle=90, anchor="center")
        else:
            picture.text(text_layer, line, (x0 + x1) / 2, (y0 + y1) / 2 - offset - height / 2, height, anchor="center")

# Each lane and each smaller unit is named where its cells are densest, or at the next densest place if that name
# would cover another.
letter = 0.85 if routed else 0.62
if routed:
    bin_size = 4.0
    bins = collections.defaultdict(collections.Counter)
    for name, master, x0, y0, x1, y1 in cells:
        bins[unit_of.get(name, rest)][(int((x0 + x1) / 2 / bin_size), int((y0 + y1) / 2 / bin_size))] += 1
    tagged = [unit for unit, _, _ in units if unit.startswith("lane ")]
    tagged += ["integer scorer", "rate", "predictor", "sequencer", "compare and result"]
    tags = []
    height = 2.4 * scale
    for unit in tagged:
        label = unit.split(" and ")[0]
        half_width = letter * height * len(label) / 2 + 0.8
        half_height = height / 2 + 0.8
        density = collections.Counter()
        for (column, row), count in bins[unit].items():
            for i in range(-2, 3):
                for j in range(-2, 3):
                    density[(column + i, row + j)] += count
        for (column, row), _ in density.most_common():
            x, y = (column + 0.5) * bin_size, (row + 0.5) * bin_size
            tag = (x - half_width, y - half_height, x + half_width, y + half_height)
            if not any(tag[0] < other[2] and other[0] < tag[2] and tag[1] < other[3] and other[1] < tag[3] for other in tags):
                break
        tags.append(tag)
        picture.box(tag_layer, *tag)
        picture.text(text_layer, label, x, y - height / 2, height, anchor="center")

for blockage in design.placement_blockages:
    picture.box(keepout_layer, *blockage)
    picture.text(text_layer, "keep-out", (blockage[0] + blockage[2]) / 2, blockage[3] + 0.8, 2.0 * scale, anchor="center")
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
        picture.text(text_layer, prefix, left - 2.0, y - 1.0 * scale, 2.4 * scale, anchor="right")
    elif side == "east":
        picture.text(text_layer, prefix, right + 2.0, y - 1.0 * scale, 2.4 * scale)
    else:
        # labels along the north and south edges step outward where they would overlap
        span = letter * 2.4 * scale * len(prefix) + 1.0
        line = 0
        while any(abs(x - other) < span and line == other_line for other, other_line in taken[side]):
            line += 1
        taken[side].append((x, line))
        if side == "south":
            picture.text(text_layer, prefix, x, bottom - 4.2 * scale - 3.0 * scale * line, 2.4 * scale, anchor="center")
        else:
            picture.text(text_layer, prefix, x, top + 1.8 * scale + 3.0 * scale * line, 2.4 * scale, anchor="center")

# legend
x = right + 16.0 * scale
y = top - 4.0 * scale
picture.text(text_layer, "cells by unit", x, y, 2.8 * scale)
for unit, _, _ in units:
    y -= 6.0 * scale
    picture.box(unit_layers[unit], x, y, x + 4.0 * scale, y + 3.0 * scale)
    picture.text(text_layer, f"{unit} ({counts[unit]:,})", x + 6.0 * scale, y + 0.4 * scale, 2.4 * scale)
y -= 6.0 * scale
picture.box(macro_layer, x, y, x + 4.0 * scale, y + 3.0 * scale)
picture.box(macro_fill, x, y, x + 4.0 * scale, y + 3.0 * scale)
picture.text(text_layer, "macro", x + 6.0 * scale, y + 0.4 * scale, 2.4 * scale)
y -= 6.0 * scale
picture.box(keepout_layer, x, y, x + 4.0 * scale, y + 3.0 * scale)
picture.text(text_layer, "keep-out", x + 6.0 * scale, y + 0.4 * scale, 2.4 * scale)
y -= 6.0 * scale
picture.box(pin_layer, x, y + 1.35 * scale, x + 4.0 * scale, y + 1.65 * scale)
picture.text(text_layer, "pins", x + 6.0 * scale, y + 0.4 * scale, 2.4 * scale)
if routed:
    picture.text(text_layer, f"die {right - left:.2f} x {top - bottom:.2f} um", x, y - 6.0 * scale, 2.2 * scale)
    picture.text(text_layer, "fill and tap cells not drawn", x, y - 10.0 * scale, 2.2 * scale)

window = (left - 14.0, bottom - 11.0, right + 78.0, top + 6.0)
if routed:
    window = (left - 14.0 * scale, bottom - 11.0 * scale, right + 78.0 * scale, top + 14.0 * scale)
    picture.text(text_layer, globals().get("title", "routed layout"), left, top + 9.0 * scale, 3.2 * scale)
width, height, size_bytes = picture.save(png, int(size), window)
print(f"picture: {png}, {width} x {height}, {size_bytes} bytes")
for unit, _, _ in units:
    print(f"picture: {unit} {counts[unit]} cells")
