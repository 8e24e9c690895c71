#!/usr/bin/env python3
"""Pin map of the block's LEF abstract, by edge, layer and order, for the integration notes.

usage: scripts/pin_map.py LEF [GAP_UM]

Signal pins are grouped into runs along each edge: a run ends where the next pin lies more than GAP_UM (default 2.0)
further on. Runs go from south to north on the west and east edges and from west to east on the north and south
edges. Each run lists its buses with the bits it holds. Supply pins are summed up by net. The script fails on a pin
that lies on no edge, a pin without a shape, or a LEF without a SIZE.
"""

import re
import sys
from collections import OrderedDict


def fail(message):
    print(f"pin_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path):
    size = None
    pins = []
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if not pin["shapes"]:
                    fail(f"pin {pin['name']} has no shape")
                pins.append(pin)
                pin = None
    if size is None:
        fail("the LEF gives no SIZE")
    return size, pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    tolerance = 0.001
    if x1 <= tolerance:
        return "west", (y1 + y2) / 2
    if x2 >= width - tolerance:
        return "east", (y1 + y2) / 2
    if y1 <= tolerance:
        return "south", (x1 + x2) / 2
    if y2 >= height - tolerance:
        return "north", (x1 + x2) / 2
    return None, None


def bus_summary(names):
    """'a[3]', 'a[1]', 'b' -> 'a (2 bits: 1, 3)', 'b', in the order of first appearance."""
    buses = OrderedDict()
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in buses.items():
        if bits == [None]:
            parts.append(base)
            continue
        bits = sorted(bit for bit in bits if bit is not None)
        ranges = []
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
            if bit is not None:
                start = previous = bit
        parts.append(f"{base}[{', '.join(reversed(ranges))}]")
    return ", ".join(parts)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: scripts/pin_map.py LEF [GAP_UM]")
    gap = float(sys.argv[2]) if len(sys.argv) == 3 else 2.0
    (width, height), pins = read_lef(sys.argv[1])
    print(f"outline {width} x {height} um, {len(pins)} pins")

    runs = []
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    placed = {edge: [] for edge in order}
    supplies = OrderedDict()
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.setdefault(pin["name"], []).extend(pin["shapes"])
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        edge, position = edge_of(pin["shapes"][0], width, height)
        if edge is None:
            fail(f"signal pin {pin['name']} lies on no edge")
        placed[edge].append((position, pin["shapes"][0][0], pin["name"]))

    for edge in order:
        run = []
        for position, layer, name in sorted(placed[edge]):
            if run and (position - run[-1][0] > gap or layer != run[-1][1]):
                runs.append((edge, run))
                run = []
            run.append((position, layer, name))
        if run:
            runs.append((edge, run))

    print()
    print("edge   layer  span um          pins  ports")
    for edge, run in runs:
        first, last = run[0][0], run[-1][0]
        span = f"{first:.1f}" if abs(last - first) < 0.05 else f"{first:.1f} to {last:.1f}"
        print(f"{edge:<6} {run[0][1]:<6} {span:<16} {len(run):<5} {bus_summary([name for _, _, name in run])}")

    print()
    print("net    pins  layer  width um  pitch um  length um  centres x um")
    for net, shapes in supplies.items():
        layers = sorted({shape[0] for shape in shapes})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in shapes})
        lengths = sorted({round(shape[4] - shape[2], 3) for shape in shapes})
        centres = sorted(round((shape[1] + shape[3]) / 2, 3) for shape in shapes)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        print(f"{net:<6} {len(shapes):<5} {','.join(layers):<6} {','.join(map(str, widths)):<9} "
              f"{','.join(map(str, pitches)):<9} {','.join(map(str, lengths)):<10} {centres[0]} to {centres[-1]}")


if __name__ == "__main__":
    main()
