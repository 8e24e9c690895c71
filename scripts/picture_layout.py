import os
import re

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def plain(name):
    return name.replace("\\", "")


class Design:
    """Die, macros, cells, pins, blockages and, if asked, nets of a DEF, in microns."""

    def __init__(self, path, sizes, nets=False):
        self.die = None
        self.cells = []
        self.pins = []
        self.placement_blockages = []
        self.nets = []
        units = 1000.0
        wanted = ("COMPONENTS", "PINS", "BLOCKAGES") + (("NETS",) if nets else ())
        section = None
        body = []
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if section:
                    if words[0] == "END" and words[1:2] == [section]:
                        self.read_section(section, body, units, sizes)
                        section = None
                        body = []
                    else:
                        body.append(line)
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] in wanted:
                    section = words[0]
                elif words[0] == "SPECIALNETS" and not nets:
                    break

    def read_section(self, section, lines, units, sizes):
        for statement in statements(lines):
            words = statement.split()
            if section == "COMPONENTS":
                name, master = plain(words[1]), words[2]
                place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if not place or master not in sizes:
                    continue
                width, height = sizes[master]
                if place.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(place.group(2)) / units, int(place.group(3)) / units
                self.cells.append((name, master, x, y, x + width, y + height))
            elif section == "PINS":
                place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
                use = re.search(r"\+ USE (\w+)", statement)
                if place and not (use and use.group(1) in ("POWER", "GROUND")):
                    self.pins.append((plain(words[1]), int(place.group(2)) / units, int(place.group(3)) / units))
            elif section == "BLOCKAGES":
                if words[1] == "PLACEMENT":
                    values = [int(value) / units for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
                    self.placement_blockages.append(tuple(values[:4]))
            elif section == "NETS":
                connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])
                self.nets.append((plain(words[1]), [(plain(instance), pin) for instance, pin in connections]))

    def macros(self):
        return [cell for cell in self.cells if cell[1].startswith("fake")]


def macro_label(name):
    return re.sub(r"(\.u_(memory|line|buffer))?\.u_macro$", "", name)


class Picture:
    """A layout of plain boxes and text, one layer a style, rendered to PNG by KLayout's view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def style(self, fill=None, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame, pattern, width))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def text(self, layer, text, x, y, height, angle=0, anchor="left"):
        label = db.DText(text, db.DTrans(angle // 90, False, db.DVector(x, y)))
        label.size = height
        label.halign = {"left": db.DText.HAlignLeft, "center": db.DText.HAlignCenter, "right": db.DText.HAlignRight}[anchor]
        self.top.shapes(layer).insert(label)

    def save(self, path, width, window):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # later layers of the list are drawn over earlier ones, so styles added last lie underneath
        for index, fill, frame, pattern, width_pixels in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.dither_pattern = pattern
            node.width = width_pixels
            if fill is None:
                node.dither_pattern = 1
            else:
                node.fill_color = fill
            node.frame_color = frame if frame is not None else (fill if fill is not None else 0)
            view.insert_layer(view.begin_layers(), node)
        view.max_hier_levels = 1
        left, bottom, right, top = window
        height = int(round(width * (top - bottom) / (right - left)))
        view.save_image_with_options(path, width, height, 0, 0, 0, db.DBox(left, bottom, right, top), False)
        return width, height, os.path.getsize(path)


def color(text):
    return int(text.lstrip("#"), 16)
