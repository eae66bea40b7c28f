#!/usr/bin/env python3
"""Pictures of the layout: standard cells by unit, and global-route congestion.

    layout_maps.py units DEF PNG [AREAS]
    layout_maps.py congestion DEF GRID REPORT PNG
    layout_maps.py spares DEF PNG

AREAS is the table of unit areas that the placement writes (unit_areas.txt):
each is drawn, and each unit's cells inside its areas are counted.
GRID is the table that congestion_grid.tcl writes, REPORT the router's
congestion report of the same placement. Run from the repository's top.
"""

import collections
import os
import re
import subprocess
import sys
import tempfile

import numpy

SCALE = 3.5
MARGIN = 52
TITLE = 34
FONT = "DejaVu-Sans"

UNITS = [
    ("u_ingress", "Ingress", (230, 159, 0)),
    ("u_stage1", "Stage 1", (0, 114, 178)),
    ("u_stage2", "Stage 2", (0, 158, 115)),
    ("u_stage3", "Stage 3", (204, 121, 167)),
    ("u_rate", "Rate matcher", (213, 94, 0)),
]
OTHER = len(UNITS)
OTHER_COLOUR = (150, 150, 150)
CORE_COLOUR = (242, 242, 242)

PORT_UNITS = [("src_", 0), ("rend", 4)]
AREA_UNITS = {"ingress": 0, "stage1": 1, "stage2": 2, "stage3": 3, "rend0": 4, "rend1": 4, "rend2": 4}
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|split|wire|port_buffer_)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf_|macro_clock_)")
RESET_SYNCHRONIZER = re.compile(r"^u_(core|src)_reset\.")

HEAT = [(0.0, (255, 255, 255)), (0.25, (255, 230, 128)), (0.5, (254, 178, 76)), (0.75, (240, 59, 32)), (1.0, (128, 0, 38))]
BLOCKED_COLOUR = (90, 90, 90)
EDGE_COLOUR = "#0050ff"
MACRO_COLOUR = "#1040a0"


def tech(expression):
    script = "source tools/tech.tcl; puts [%s]" % expression
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split()


def hex_colour(rgb):
    return "#%02x%02x%02x" % tuple(int(round(value)) for value in rgb)


# LEF: size, output pins and the mean x of the pin shapes of every master
def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    pin_x = collections.defaultdict(list)
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "RECT" and pin:
                    pin_x[master].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    pin_sides = {master: "west" if sum(xs) / len(xs) < sizes[master][0] / 2 else "east" for master, xs in pin_x.items()}
    return sizes, outputs, pin_sides


# DEF: die, components, signal ports and, on request, net connections
def read_def(path, with_nets):
    layout = {"components": [], "ports": {}, "directions": {}, "nets": []}
    section = None
    statement = []
    connecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = [float(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and words[-1] == ";":
                section = words[0]
                if section == "NETS" and not with_nets:
                    break
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS":
                statement += words
                if statement[-1] == ";":
                    placed = statement.index("(")
                    layout["components"].append(
                        (statement[1], statement[2], float(statement[placed + 1]), float(statement[placed + 2]), statement[placed + 4]))
                    statement = []
            elif section == "PINS":
                if words[0] == "-":
                    port = None if "SPECIAL" in words else words[1]
                    if port and "DIRECTION" in words:
                        layout["directions"][port] = words[words.index("DIRECTION") + 1]
                elif port and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                    layout["ports"][port] = (float(words[3]), float(words[4]))
            elif section == "NETS":
                if words[0] == "-":
                    statement = words
                    connecting = True
                elif connecting:
                    statement += words
                else:
                    continue
                if "+" in words or words[-1] == ";":
                    connecting = False
                    layout["nets"].append(re.findall(r"\( (\S+) (\S+) \)", " ".join(statement)))
    return layout


def macros(layout, sizes, pin_sides):
    found = []
    for name, master, x, y, orient in layout["components"]:
        if master in sizes and sizes[master][1] > 10:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                raise ValueError("macro %s is turned by a quarter, which the pictures do not draw" % name)
            pins = pin_sides[master]
            if orient in ("S", "FN"):
                pins = "east" if pins == "west" else "west"
            unit = next(index for index, (prefix, _, _) in enumerate(UNITS) if name.startswith(prefix + "."))
            bank = re.search(r"g_macro\\?\[(\d+)\\?\]", name).group(1)
            found.append((unit, bank, x / layout["dbu"], y / layout["dbu"], width, height, pins))
    return found


# Drawing: rasters under a vector overlay, joined by ImageMagick
class View:
    def __init__(self, window, left, top, scale):
        self.window = window
        self.left = left
        self.top = top
        self.scale = scale
        self.width = round((window[2] - window[0]) * scale)
        self.height = round((window[3] - window[1]) * scale)

    def point(self, x, y):
        return self.left + (x - self.window[0]) * self.scale, self.top + (self.window[3] - y) * self.scale

    def centres(self):
        xs = self.window[0] + (numpy.arange(self.width) + 0.5) / self.scale
        ys = self.window[3] - (numpy.arange(self.height) + 0.5) / self.scale
        return xs, ys


class Picture:
    def __init__(self, width, height):
        self.size = (width, height)
        self.rasters = []
        self.commands = []

    def image(self, view, pixels):
        self.rasters.append((view, pixels))

    def box(self, view, x0, y0, x1, y1, stroke="black", fill="none", width=1.0, dashed=False):
        left, bottom = view.point(x0, y0)
        right, top = view.point(x1, y1)
        self.rectangle(left, top, right, bottom, stroke, fill, width, dashed)

    def rectangle(self, left, top, right, bottom, stroke="black", fill="none", width=1.0, dashed=False):
        dash = "stroke-dasharray 5 3 " if dashed else ""
        self.commands.append("push graphic-context stroke '%s' stroke-width %.1f %sfill '%s' rectangle %.1f %.1f %.1f %.1f pop graphic-context"
                             % (stroke, width, dash, fill, left, top, right, bottom))

    def line(self, x0, y0, x1, y1, colour="black", width=1.0):
        self.commands.append("push graphic-context stroke '%s' stroke-width %.1f line %.1f %.1f %.1f %.1f pop graphic-context"
                             % (colour, width, x0, y0, x1, y1))

    def text(self, left, baseline, words, size=13, colour="black", angle=0, bold=False):
        escaped = words.replace("\\", "\\\\").replace("'", "\\'")
        self.commands.append("push graphic-context font '%s' font-size %d fill '%s' stroke none translate %.1f %.1f rotate %d text 0 0 '%s' pop graphic-context"
                             % (FONT + ("-Bold" if bold else ""), size, colour, left, baseline, angle, escaped))

    def save(self, path, source):
        with tempfile.TemporaryDirectory() as folder:
            lines = ["viewbox 0 0 %d %d" % self.size, "fill white rectangle 0 0 %d %d" % self.size]
            for number, (view, pixels) in enumerate(self.rasters):
                raster = os.path.join(folder, "raster%d.ppm" % number)
                with open(raster, "wb") as handle:
                    handle.write(b"P6 %d %d 255\n" % (pixels.shape[1], pixels.shape[0]))
                    handle.write(numpy.clip(numpy.round(pixels), 0, 255).astype(numpy.uint8).tobytes())
                lines.append("image over %d,%d %d,%d '%s'" % (view.left, view.top, view.width, view.height, raster))
            drawing = os.path.join(folder, "picture.mvg")
            with open(drawing, "w") as handle:
                handle.write("\n".join(lines + self.commands) + "\n")
            comment = "Made by scripts/layout_maps.py from %s" % source
            subprocess.run(["magick", "mvg:" + drawing, "-set", "comment", comment, "-define", "png:exclude-chunks=date,time", "PNG24:" + path], check=True)


def die_view(layout):
    die = [value / layout["dbu"] for value in layout["die"]]
    return die, View(die, MARGIN, TITLE, SCALE)


def draw_macros(picture, view, found, fills, colour, size):
    for unit, bank, x, y, width, height, pins in found:
        picture.box(view, x, y, x + width, y + height, stroke=colour, fill=fills[unit] if fills else "none", width=1.3)
        if pins:
            edge = x if pins == "west" else x + width
            picture.line(*view.point(edge, y), *view.point(edge, y + height), colour=colour, width=3.5)
        left, top = view.point(x + width / 2, y + height)
        picture.text(left + size / 2 - 1, top + 10, "%s macro %s" % (UNITS[unit][1].lower(), bank), size=size, colour=colour, angle=90)


def draw_ports(picture, view, layout):
    groups = collections.defaultdict(list)
    for port, (x, y) in layout["ports"].items():
        x, y = x / layout["dbu"], y / layout["dbu"]
        left, top = view.point(x, y)
        if x < view.window[0] + 1 or x > view.window[2] - 1:
            picture.line(left - 4, top, left + 4, top)
        else:
            picture.line(left, top - 4, left, top + 4)
        group = re.match(r"(rend\d|src)_", port)
        if group:
            groups[group.group(1)].append((left, top))
    for group, points in sorted(groups.items()):
        middle = sum(top for _, top in points) / len(points)
        if group == "src":
            picture.text(4, middle + 4, "source", size=11)
        else:
            shift = {"rend1": -3, "rend2": 5}.get(group, 0)
            picture.text(view.left + view.width + 8, middle + 4 + shift, group, size=11)


# Units: flops, macros and clock gates keep their unit's name. Every other
# cell takes the unit of the registers or macros that it feeds.
def attribute(layout, outputs, physical):
    index = {}
    names = []
    masters = []
    for name, master, *_ in layout["components"]:
        if master in physical:
            continue
        index[name] = len(names)
        names.append(name)
        masters.append(master)
    count = len(names)
    label = numpy.full(count, -1)
    for number, name in enumerate(names):
        for unit, (prefix, _, _) in enumerate(UNITS):
            if name.startswith(prefix + "."):
                label[number] = unit
        if RESET_SYNCHRONIZER.match(name) or CLOCK_TREE.match(name):
            label[number] = OTHER
    named = int((label >= 0).sum())

    # connections
    drivers = {}
    loads = collections.defaultdict(list)
    port_loads = collections.defaultdict(list)
    driven_nets = collections.defaultdict(list)
    input_nets = collections.defaultdict(list)
    for net, pairs in enumerate(layout["nets"]):
        for instance, pin in pairs:
            if instance == "PIN":
                port_unit = next((unit for prefix, unit in PORT_UNITS if pin.startswith(prefix)), OTHER)
                if layout["directions"].get(pin) == "OUTPUT":
                    port_loads[net].append(port_unit)
                else:
                    drivers[net] = ("port", port_unit)
            elif instance in index:
                number = index[instance]
                if pin in outputs[masters[number]]:
                    drivers[net] = ("cell", number)
                    driven_nets[number].append(net)
                else:
                    loads[net].append(number)
                    input_nets[number].append(net)

    def vote(candidates):
        units = [unit for unit in candidates if 0 <= unit < OTHER]
        if units:
            return collections.Counter(units).most_common(1)[0][0]
        return OTHER if candidates else -1

    def driver_unit(net):
        kind, value = drivers.get(net, (None, -1))
        return value if kind == "port" else (label[value] if kind == "cell" else -1)

    # backward from the registers, one logic level at a time
    open_cells = set(number for number in range(count) if label[number] < 0)
    candidates = set(open_cells)
    while candidates:
        found = {}
        for number in candidates:
            unit = vote([label[load] for net in driven_nets[number] for load in loads[net] if label[load] >= 0]
                        + [unit for net in driven_nets[number] for unit in port_loads[net]])
            if unit >= 0:
                found[number] = unit
        for number, unit in found.items():
            label[number] = unit
        open_cells -= set(found)
        candidates = set(drivers[net][1] for number in found for net in input_nets[number]
                         if drivers.get(net, ("", 0))[0] == "cell") & open_cells

    # forward from the drivers, for what feeds no register
    while open_cells:
        found = {}
        for number in open_cells:
            unit = vote([driver_unit(net) for net in input_nets[number] if driver_unit(net) >= 0])
            if unit >= 0:
                found[number] = unit
        if not found:
            break
        for number, unit in found.items():
            label[number] = unit
        open_cells -= set(found)
    unattributed = len(open_cells)
    label[label < 0] = OTHER

    # Repair buffers follow the driver of their net, through buffer chains.
    def through_buffers(number, depth=0):
        if not REPAIR_BUFFER.match(names[number]) or depth > 100:
            return label[number]
        units = []
        for net in input_nets[number]:
            kind, value = drivers.get(net, (None, -1))
            units.append(value if kind == "port" else (through_buffers(value, depth + 1) if kind == "cell" else -1))
        unit = vote([unit for unit in units if unit >= 0])
        return unit if unit >= 0 else label[number]

    repaired = {number: through_buffers(number) for number in range(count) if REPAIR_BUFFER.match(names[number])}
    for number, unit in repaired.items():
        label[number] = unit
    holds = [number for number in range(count) if HOLD_BUFFER.match(names[number])]
    label[holds] = OTHER
    notes = {"named": named, "repair buffers": len(repaired), "hold buffers": len(holds), "unattributed": unattributed}
    return names, masters, label, notes


# unit areas: picture unit -> list of (name, x0, y0, x1, y1)
def read_areas(path):
    areas = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in AREA_UNITS or len(words) < 5:
                raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
            areas[AREA_UNITS[words[0]]].append((words[0],) + tuple(float(value) for value in words[1:5]))
    missing = set(AREA_UNITS) - {name for boxes in areas.values() for name, *_ in boxes}
    if missing:
        raise ValueError("%s: no area for %s" % (path, ", ".join(sorted(missing))))
    return areas


def draw_units(def_path, png_path, areas_path=None):
    sizes, outputs, pin_sides = read_lef(tech("concat $tech_lef_cells [list $tech_lef_macro]"))
    fill = tech("concat $tech_fill_cells $tech_tap_cell")
    physical = set(fill) | {re.sub(r"_R$", "_L", cell) for cell in fill}
    macro = tech("set tech_macro")[0]
    layout = read_def(def_path, with_nets=True)
    names, masters, label, notes = attribute(layout, outputs, physical)
    cells = [number for number in range(len(names)) if masters[number] != macro]
    placement = {name: (x / layout["dbu"], y / layout["dbu"], orient) for name, _, x, y, orient in layout["components"]}
    die, view = die_view(layout)
    picture = Picture(view.width + 2 * MARGIN, TITLE + view.height + 100)

    # cells on a fine grid
    fine = 4
    labels = numpy.full((view.height * fine, view.width * fine), -1, dtype=numpy.int8)
    for number in cells:
        x, y, orient = placement[names[number]]
        width, height = sizes[masters[number]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = int(round((x - die[0]) * SCALE * fine))
        right = max(left + 1, int(round((x + width - die[0]) * SCALE * fine)))
        top = int(round((die[3] - y - height) * SCALE * fine))
        bottom = max(top + 1, int(round((die[3] - y) * SCALE * fine)))
        labels[top:bottom, left:right] = label[number]

    # Each pixel gets the mean colour of the cells in it, faded by their cover.
    colours = [colour for _, _, colour in UNITS] + [OTHER_COLOUR]
    blocks = labels.reshape(view.height, fine, view.width, fine).transpose(0, 2, 1, 3).reshape(view.height, view.width, fine * fine)
    total = numpy.zeros((view.height, view.width, 3))
    cover = numpy.zeros((view.height, view.width))
    for unit, colour in enumerate(colours):
        share = (blocks == unit).mean(axis=2)
        total += share[:, :, None] * numpy.array(colour, dtype=float)
        cover += share
    mean = total / numpy.maximum(cover, 1e-9)[:, :, None]
    strength = numpy.clip(cover * 2.0, 0, 1)[:, :, None]
    background = numpy.full((view.height, view.width, 3), 255.0)
    rows = [(x / layout["dbu"], y / layout["dbu"], sizes[master]) for _, master, x, y, _ in layout["components"] if master in physical]
    core_left, core_top = view.point(min(x for x, _, _ in rows), max(y + size[1] for _, y, size in rows))
    core_right, core_bottom = view.point(max(x + size[0] for x, _, size in rows), min(y for _, y, _ in rows))
    background[int(core_top - view.top):int(core_bottom - view.top), int(core_left - view.left):int(core_right - view.left)] = CORE_COLOUR
    picture.image(view, strength * mean + (1 - strength) * background)

    # cells whose centre lies in one of their unit's areas
    areas = read_areas(areas_path) if areas_path else {}
    inside = collections.Counter()
    for number in cells:
        x, y, orient = placement[names[number]]
        width, height = sizes[masters[number]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = x + width / 2, y + height / 2
        if any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in areas.get(int(label[number]), [])):
            inside[int(label[number])] += 1

    picture.box(view, *die, stroke="#202020")
    tints = [hex_colour([255 - 0.18 * (255 - value) for value in colour]) for colour in colours]
    draw_macros(picture, view, macros(layout, sizes, pin_sides), tints, "#202020", 13)
    draw_ports(picture, view, layout)
    for unit, boxes in sorted(areas.items()):
        edge = hex_colour([0.6 * value for value in UNITS[unit][2]])
        for name, x0, y0, x1, y1 in boxes:
            picture.box(view, x0, y0, x1, y1, stroke=edge, width=1.6, dashed=True)
            left, top = view.point(x0, y1)
            picture.text(left + 3, top + 12, name, size=11, colour=edge, bold=True)
    picture.text(MARGIN, 22, "jimma_scl, %s: standard cells by unit%s" % (
        os.path.basename(def_path), ", dashed: the planned unit areas" if areas else ""), size=15, bold=True)

    # legend
    counts = collections.Counter(int(label[number]) for number in cells)
    entries = [("%s (%s)" % (title, prefix), colour, counts[unit]) for unit, (prefix, title, colour) in enumerate(UNITS)]
    entries.append(("Other: resets, clocks, scan enable, hold, spares", OTHER_COLOUR, counts[OTHER]))
    baseline = TITLE + view.height + 30
    for number, (title, colour, members) in enumerate(entries):
        left = MARGIN + (number % 3) * 385
        top = baseline + (number // 3) * 24
        picture.rectangle(left, top - 12, left + 14, top + 2, stroke="#404040", fill=hex_colour(colour), width=0.5)
        words = "%s  %s cells" % (title, format(members, ","))
        if number in areas:
            words += ", %.1f%% in area" % (100.0 * inside[number] / max(members, 1))
        picture.text(left + 22, top, words, size=13)
    picture.text(MARGIN, baseline + 54,
                 "Cells with generated names take the unit of the registers or macros that they feed, "
                 "repair buffers that of their net's driver. Fill and taps are not drawn. A macro's thick edge holds its pins.",
                 size=12, colour="#404040")
    picture.save(png_path, def_path)
    print("units: %d cells, %s, other %d" % (len(cells), ", ".join("%s %d" % (title, counts[unit]) for unit, (_, title, _) in enumerate(UNITS)), counts[OTHER]))
    print("units: %s" % ", ".join("%s %d" % item for item in notes.items()))
    for unit in sorted(areas):
        print("units: %s %d of %d cells in its area, %.1f%%" % (
            UNITS[unit][1], inside[unit], counts[unit], 100.0 * inside[unit] / max(counts[unit], 1)))


# Spares: the design's cells in grey, each spare cluster at the middle of its
# cells with the 32 um reach drawn around the RVT clusters
SPARE_REACH = 32.0
SPARE_KINDS = [
    ("b", "band grid (RVT)", (0, 90, 181)),
    ("i", "ingress area (RVT)", (230, 159, 0)),
    ("x", "cover (RVT)", (0, 158, 115)),
    ("v", "LVT, drive 2", (213, 30, 30)),
]


def draw_spares(def_path, png_path):
    sizes, _, pin_sides = read_lef(tech("concat $tech_lef_cells [list $tech_lef_macro]"))
    fill = tech("concat $tech_fill_cells $tech_tap_cell")
    physical = set(fill) | {re.sub(r"_R$", "_L", cell) for cell in fill}
    macro = tech("set tech_macro")[0]
    layout = read_def(def_path, with_nets=False)
    die, view = die_view(layout)
    picture = Picture(view.width + 2 * MARGIN, TITLE + view.height + 80)

    cover = numpy.zeros((view.height, view.width))
    clusters = collections.defaultdict(list)
    for name, master, x, y, orient in layout["components"]:
        if master == macro or master in physical:
            continue
        width, height = sizes[master]
        x, y = x / layout["dbu"], y / layout["dbu"]
        spare = re.match(r"spare_([a-z])(\d+)_", name)
        if spare:
            clusters[spare.group(1) + spare.group(2)].append((x + width / 2, y + height / 2))
            continue
        left, top = view.point(x, y + height)
        cover[int(max(top - view.top, 0)):int(top - view.top) + 1, int(max(left - view.left, 0)):int(left - view.left) + 1] += 1
    shade = numpy.clip(cover / 6.0, 0, 1)[:, :, None]
    picture.image(view, 255.0 - shade * numpy.array([105.0, 105.0, 105.0]))
    picture.box(view, *die, stroke="#202020")
    draw_macros(picture, view, macros(layout, sizes, pin_sides), None, "#606060", 13)
    draw_ports(picture, view, layout)

    counts = collections.Counter()
    for cluster, points in sorted(clusters.items()):
        kind = cluster[0]
        colour = hex_colour(dict((key, value) for key, _, value in SPARE_KINDS)[kind])
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        counts[kind] += 1
        if kind != "v":
            corners = [view.point(x - SPARE_REACH, y), view.point(x, y + SPARE_REACH),
                       view.point(x + SPARE_REACH, y), view.point(x, y - SPARE_REACH)]
            for number in range(4):
                picture.line(*corners[number], *corners[(number + 1) % 4], colour=colour, width=0.6)
        left, top = view.point(x, y)
        picture.rectangle(left - 4, top - 4, left + 4, top + 4, stroke="black", fill=colour, width=0.8)
        picture.text(left + 6, top - 5, cluster, size=10, colour=colour, bold=True)
    picture.text(MARGIN, 22, "jimma_scl, %s: spare clusters, with the %d um reach of each RVT cluster"
                 % (os.path.basename(def_path), SPARE_REACH), size=15, bold=True)
    baseline = TITLE + view.height + 30
    for number, (kind, title, colour) in enumerate(SPARE_KINDS):
        left = MARGIN + number * 290
        picture.rectangle(left, baseline - 12, left + 14, baseline + 2, stroke="black", fill=hex_colour(colour), width=0.8)
        picture.text(left + 22, baseline, "%s: %d clusters" % (title, counts[kind]), size=13)
    picture.text(MARGIN, baseline + 28, "Grey: the design's standard cells. Each square is the middle of one cluster's cells.",
                 size=12, colour="#404040")
    picture.save(png_path, def_path)
    print("spares: %s" % ", ".join("%s %d" % (title, counts[kind]) for kind, title, _ in SPARE_KINDS))


# Congestion: the wires over the tracks left after blockages and the cut,
# summed over the layers of each direction, and the worse direction shown
def read_grid(path):
    layers = collections.defaultdict(dict)
    directions = {}
    with open(path) as handle:
        header = handle.readline().split()
        settings = dict(zip(header[0::2], header[1::2]))
        for line in handle:
            words = line.split()
            directions[words[0]] = words[1]
            table = layers[words[0]].setdefault(words[3], numpy.zeros((int(settings["rows"]), int(settings["columns"]))))
            table[int(words[2])] = [float(value) for value in words[4:]]
    return settings, layers, directions


def read_router_report(path):
    edges = []
    with open(path) as handle:
        text = handle.read()
    pattern = r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+).*?bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)"
    for entry in re.finditer(pattern, text, re.S):
        edges.append((entry.group(1).lower(), int(entry.group(4))) + tuple(float(entry.group(index)) for index in range(5, 9)))
    # An empty report means that no edge is over; an entry that is not read fails.
    if text.count("violation type:") != len(edges):
        raise ValueError("%s: %d entries, %d read" % (path, text.count("violation type:"), len(edges)))
    return edges


def heat(values):
    stops = numpy.array([stop for stop, _ in HEAT])
    colours = numpy.array([colour for _, colour in HEAT], dtype=float)
    clipped = numpy.clip(values, 0, 1)
    return numpy.stack([numpy.interp(clipped, stops, colours[:, channel]) for channel in range(3)], axis=-1)


def draw_congestion(def_path, grid_path, report_path, png_path):
    sizes, _, pin_sides = read_lef(tech("concat $tech_lef_cells [list $tech_lef_macro]"))
    layout = read_def(def_path, with_nets=False)
    settings, layers, directions = read_grid(grid_path)
    step = float(settings["step"]) / float(settings["dbu"])
    ratios = []
    for direction in ("horizontal", "vertical"):
        names = [name for name in layers if directions[name] == direction]
        free = sum(layers[name]["capacity"] - layers[name]["blocked"] for name in names)
        wires = sum(layers[name]["usage"] - layers[name]["blocked"] for name in names)
        ratios.append(numpy.where(free > 0, wires / numpy.maximum(free, 1), numpy.nan))
    worst = numpy.fmax(ratios[0], ratios[1])
    colours = heat(numpy.nan_to_num(worst))
    colours[numpy.isnan(worst)] = BLOCKED_COLOUR
    edges = read_router_report(report_path)

    # whole die above, the west end of the macro row enlarged below
    die, view = die_view(layout)
    zoom_window = [20.0, 88.0, 70.0, die[3]]
    zoom = View(zoom_window, MARGIN, TITLE + view.height + 24, 6.0)
    picture = Picture(view.width + 2 * MARGIN, zoom.top + zoom.height + 20)
    found = macros(layout, sizes, pin_sides)
    for panel in (view, zoom):
        xs, ys = panel.centres()
        rows = numpy.clip((ys / step).astype(int), 0, worst.shape[0] - 1)
        columns = numpy.clip((xs / step).astype(int), 0, worst.shape[1] - 1)
        picture.image(panel, colours[rows][:, columns])
        for direction, over, x0, y0, x1, y1 in edges:
            left, top = panel.point(x0, y1)
            right, bottom = panel.point(x1, y0)
            middle_x, middle_y = (left + right) / 2, (top + bottom) / 2
            half = max(2.5, (right - left) / 2)
            picture.rectangle(middle_x - half, middle_y - half, middle_x + half, middle_y + half, stroke=EDGE_COLOUR, width=1.2)
        picture.box(panel, *panel.window, stroke="#202020")
    draw_macros(picture, view, found, None, MACRO_COLOUR, 12)
    inside = []
    for unit, bank, x, y, width, height, pins in found:
        left, bottom = max(x, zoom_window[0]), max(y, zoom_window[1])
        right, top = min(x + width, zoom_window[2]), min(y + height, zoom_window[3])
        if left < right and bottom < top:
            edge = x if pins == "west" else x + width
            inside.append((unit, bank, left, bottom, right - left, top - bottom, pins if left <= edge <= right else None))
    draw_macros(picture, zoom, inside, None, MACRO_COLOUR, 12)
    picture.box(view, *zoom_window, stroke="#0000a0", width=1.2, dashed=True)
    draw_ports(picture, view, layout)
    picture.text(MARGIN, 22, "jimma_scl, %s: global-route usage of the tracks left after blockages and the cut, worse direction"
                 % os.path.basename(def_path), size=15, bold=True)

    # colour scale and notes beside the enlarged part
    left = zoom.left + zoom.width + 40
    top = zoom.top + 20
    picture.text(left, top, "Enlarged: x %g to %g um, y %g um to the die's top edge"
                 % (zoom_window[0], zoom_window[2], zoom_window[1]), size=13, bold=True)
    top += 40
    for pixel in range(300):
        picture.line(left + pixel, top - 14, left + pixel, top, colour=hex_colour(heat(numpy.array([pixel / 299]))[0]))
    picture.rectangle(left, top - 14, left + 300, top, stroke="#404040")
    for share in (0, 25, 50, 75, 100):
        picture.text(left + share * 3 - 10, top + 16, "%d%%" % share, size=12)
    picture.text(left + 320, top - 1, "wires / tracks left", size=13)
    top += 46
    if numpy.isnan(worst).any():
        picture.rectangle(left, top - 12, left + 14, top + 2, stroke="#404040", fill=hex_colour(BLOCKED_COLOUR), width=0.5)
        picture.text(left + 24, top, "no track left in either direction", size=13)
        top += 26
    picture.rectangle(left + 1, top - 11, left + 13, top + 1, stroke=EDGE_COLOUR, width=1.2)
    over = sum(edge[1] for edge in edges)
    picture.text(left + 24, top, "the router's %d gcell edges over the cut capacity, %d tracks in all" % (len(edges), over), size=13)
    picture.text(left + 24, top + 18, "(%s)" % os.path.basename(report_path), size=12, colour="#404040")
    notes = [
        "Usage is a global route of the same placement in OpenROAD,",
        "on M2 to M7 with the flow's 0.25 cut and the reserved M7",
        "stripes blocked. Each direction sums its layers, and each",
        "gcell (%.2f um) shows the worse direction." % step,
        "",
        "Over a macro only M5 to M7 are open, so M6 alone carries",
        "east-west wires there. A macro's thick edge holds its pins.",
    ]
    top += 56
    for number, line in enumerate(notes):
        picture.text(left, top + 19 * number, line, size=13, colour="#303030")
    picture.save(png_path, "%s and %s" % (def_path, report_path))
    shown = worst[~numpy.isnan(worst)]
    print("congestion: %d gcells, %d at 90%% or more, %d full; router edges %d, %d tracks over"
          % (shown.size, (shown >= 0.9).sum(), (shown >= 1.0).sum(), len(edges), over))


def main():
    if len(sys.argv) in (4, 5) and sys.argv[1] == "units":
        draw_units(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "spares":
        draw_spares(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "congestion":
        draw_congestion(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
