#!/usr/bin/env python3
"""Floorplan and scan targets of jimma_scl, read from the layout's DEF files.

    check_floorplan.py FLOORPLAN.def PLACED.def [--lef FILE ...] [--limits TOML] [--abstract LEF]

FLOORPLAN.def is the floorplan as saved before placement, PLACED.def any later
layout (placed or routed), and LEF the block's abstract for the top (default
the committed views/jimma_scl.lef). The LEF files default to the kit's
technology, RVT and LVT cells and the line-buffer macro under $FLOW_HOME.
Every rule that fails is printed, and the exit code is 1 if any did or if a
file or section is missing.
"""

import argparse
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

# targets of the specification
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.0
MACRO_COUNT = 12
STAGE_MACROS = {1: 5, 2: 4, 3: 3}
CHANNEL = (10.0, 14.0)
INGRESS_COLUMN = 15.0
MAX_CHAIN = 500
M7_SHARE = 1.0 / 3.0
CLOCKS = ("clk", "src_clk")
MACRO_MASTER = "fakeram_256x128"
SCAN_FLOP = re.compile(r"^SDFH")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failure(Exception):
    pass


# LEF: sizes, pin directions, fixed vias, routing layers
def read_lef(paths):
    sizes, directions, vias, widths, routing = {}, defaultdict(dict), {}, {}, set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                widths[name] = float(width.group(1))
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                routing.add(name)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                directions[name][pin] = direction.group(1) if direction else "INPUT"
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1", text, re.S | re.M):
            shapes, layer = [], None
            for line in body.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    shapes.append((layer, x1, y1, x2, y2))
            vias[name] = ("microns", shapes)
    if not sizes or not widths or not routing:
        raise Failure("no MACRO, LAYER or routing layer in the LEF files")
    return sizes, directions, vias, widths, routing


# DEF sections
def section(text, name, required=True):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        if required:
            raise Failure("no %s section" % name)
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Failure("%s has no UNITS or DIEAREA" % path)
    layout = {"path": path, "dbu": int(units.group(1)), "die": tuple(int(value) for value in die.groups())}
    layout["rows"] = [(words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11]))
                      for words in (line.split() for line in re.findall(r"^ROW .*$", text, re.M))]
    layout["tracks"] = [line.replace(";", " ").split() for line in re.findall(r"^TRACKS .*$", text, re.M)]
    layout["components"] = section(text, "COMPONENTS")
    layout["pins"] = section(text, "PINS")
    layout["nets"] = section(text, "NETS")
    layout["specialnets"] = section(text, "SPECIALNETS", required=False)
    layout["blockages"] = section(text, "BLOCKAGES", required=False)
    layout["vias"] = section(text, "VIAS", required=False)
    return layout


def components(layout):
    result = {}
    for words in layout["components"]:
        name, master = words[1], words[2]
        entry = {"master": master, "status": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["x"], entry["y"], entry["orient"] = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            elif word == "HALO":
                entry["halo"] = tuple(int(value) for value in words[index + 1:index + 5])
        result[name] = entry
    return result


def footprint(entry, sizes, dbu):
    width, height = sizes[entry["master"]]
    width, height = round(width * dbu), round(height * dbu)
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return entry["x"], entry["y"], entry["x"] + width, entry["y"] + height


def core_box(layout, sizes):
    if not layout["rows"]:
        raise Failure("%s has no ROW" % layout["path"])
    boxes = []
    for site, x, y, columns, rows, step in layout["rows"]:
        site_height = round(sizes[site][1] * layout["dbu"])
        boxes.append((x, y, x + columns * step, y + rows * site_height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# rules
def check_outline(floorplan, sizes, report):
    dbu = floorplan["dbu"]
    x1, y1, x2, y2 = floorplan["die"]
    width, height = (x2 - x1) / dbu, (y2 - y1) / dbu
    report("die %.3f x %.3f um, aspect %.3f" % (width, height, width / height),
           abs(width / height - ASPECT) < 0.001)
    core = core_box(floorplan, sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    cells = macros = 0.0
    for entry in components(floorplan).values():
        if entry["master"] not in sizes:
            raise Failure("no LEF for %s" % entry["master"])
        width, height = sizes[entry["master"]]
        if entry["master"] == MACRO_MASTER:
            macros += width * height
        elif not PHYSICAL.match(entry["master"]):
            cells += width * height
    utilization = (cells + macros) / core_area
    report("floorplan utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)"
           % (100 * utilization, cells, macros, core_area),
           abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE)
    return core


def macro_key(name):
    stage = re.search(r"u_stage([123])(.*)$", name)
    if not stage:
        raise Failure("macro %s is in no stage" % name)
    return (int(stage.group(1)),) + tuple(int(number) for number in re.findall(r"\d+", stage.group(2)))


def check_macros(layout, core, sizes, report):
    dbu = layout["dbu"]
    macros = {name: entry for name, entry in components(layout).items() if entry["master"] == MACRO_MASTER}
    report("%d line-buffer macros" % len(macros), len(macros) == MACRO_COUNT)
    if len(macros) != MACRO_COUNT:
        return macros
    by_x = sorted(macros, key=lambda name: macros[name]["x"])
    stages = [macro_key(name)[0] for name in by_x]
    expected = [stage for stage, count in sorted(STAGE_MACROS.items()) for _ in range(count)]
    report("macros grouped by stage west to east: %s" % "".join(map(str, stages)), stages == expected)
    report("macros in bank order", by_x == sorted(macros, key=macro_key))
    orients = [macros[name]["orient"] for name in by_x]
    report("face-to-face pairs, R180 then MX: %s" % " ".join(orients), orients == ["S", "FS"] * (MACRO_COUNT // 2))
    tops = {footprint(macros[name], sizes, dbu)[3] for name in by_x}
    report("macro tops flush with the core top", tops == {core[3]})
    boxes = [footprint(macros[name], sizes, dbu) for name in by_x]
    channels = [(boxes[index + 1][0] - boxes[index][2]) / dbu for index in range(0, MACRO_COUNT, 2)]
    report("channels %s um" % " ".join("%.2f" % channel for channel in channels),
           all(CHANNEL[0] <= channel <= CHANNEL[1] for channel in channels))
    column = (boxes[0][0] - core[0]) / dbu
    report("ingress column %.2f um at the west end" % column, column >= INGRESS_COLUMN)
    report("every macro has a halo", all(macros[name]["halo"] for name in by_x))
    return macros


def check_keepouts(layout, core, macros, sizes, report):
    dbu = layout["dbu"]
    entries = components(layout)
    boxes = [footprint(entry, sizes, dbu) for entry in macros.values()]
    halo = min(min(entry["halo"]) for entry in macros.values() if entry["halo"]) if macros else 0
    row = (min(box[0] for box in boxes) - halo, min(box[1] for box in boxes) - halo, core[2], core[3])
    intruders = []
    for name, entry in entries.items():
        if entry["master"] == MACRO_MASTER:
            continue
        if entry["status"] is None:
            raise Failure("%s is not placed in %s" % (name, layout["path"]))
        x1, y1, x2, y2 = footprint(entry, sizes, dbu)
        if x1 < row[2] and x2 > row[0] and y1 < row[3] and y2 > row[1]:
            intruders.append(name)
    report("no cell in the macro row, its channels or its %.2f um halo (%d found%s)"
           % (halo / dbu, len(intruders), ", such as " + intruders[0] if intruders else ""), not intruders)


def pin_places(layout):
    places = {}
    for words in layout["pins"]:
        name = words[1]
        if "POWER" in words or "GROUND" in words:
            continue
        if "LAYER" not in words:
            raise Failure("pin %s has no shape" % name)
        index = words.index("LAYER")
        layer = words[index + 1]
        shape = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
        for status in ("PLACED", "FIXED"):
            if status in words:
                index = words.index(status)
                x, y = int(words[index + 2]), int(words[index + 3])
                places[name] = (x + shape[0], y + shape[1], x + shape[2], y + shape[3], layer)
        if name not in places:
            raise Failure("pin %s is not placed" % name)
    return places


def check_pins(layout, report, top_layer):
    x1, y1, x2, y2 = layout["die"]
    places = pin_places(layout)
    sides = {}
    for name, (left, bottom, right, top, _) in places.items():
        sides[name] = ("west" if left == x1 else "east" if right == x2 else
                       "south" if bottom == y1 else "north" if top == y2 else "inside")
    wrong = []
    for name, side in sides.items():
        want = "west" if name.startswith("src_") else "east" if name.startswith("rend") else "south"
        if side != want:
            wrong.append("%s on %s" % (name, side))
    report("pin sides: src_* west, rend* east, the rest south (%d wrong%s)"
           % (len(wrong), ", " + ", ".join(wrong[:3]) if wrong else ""), not wrong)
    heights = {}
    for rendition in range(3):
        ys = [places[name][1] for name in places if name.startswith("rend%d_" % rendition)]
        heights[rendition] = (min(ys), max(ys)) if ys else None
    ordered = all(heights.values()) and heights[0][0] > heights[1][1] and heights[1][0] > heights[2][1]
    report("rendition ports in order, rend0 northmost", ordered)
    middle = (x1 + x2) / 2
    near = all(name in places and abs(places[name][0] - middle) <= 0.1 * (x2 - x1) for name in ("clk", "rst_n"))
    report("clk and rst_n near the middle of the south edge", near)
    high = [name for name, place in places.items() if LAYERS.index(place[4]) > LAYERS.index(top_layer)]
    report("signal pins at or below %s" % top_layer, not high)
    return places


# netlist tracing
def netlist(layout):
    pins_of_net, net_of_pin, ports_of_net = {}, {}, defaultdict(list)
    for words in layout["nets"]:
        name = words[1]
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            owner, pin = words[index + 1], words[index + 2]
            if owner == "PIN":
                ports_of_net[name].append(pin)
            else:
                members.append((owner, pin))
                net_of_pin[(owner, pin)] = name
            index += 4
        pins_of_net[name] = members
    net_of_port = {port: net for net, ports in ports_of_net.items() for port in ports}
    return pins_of_net, net_of_pin, ports_of_net, net_of_port


def check_chains(layout, directions, report):
    entries = components(layout)
    pins_of_net, net_of_pin, ports_of_net, net_of_port = netlist(layout)
    master = {name: entry["master"] for name, entry in entries.items()}

    def is_buffer(instance):
        name = master[instance]
        pins = directions.get(name, {})
        return (name.startswith(("BUF", "INV", "HB")) and
                sum(1 for d in pins.values() if d == "INPUT") == 1 and
                sum(1 for d in pins.values() if d == "OUTPUT") == 1)

    def output_net(instance):
        for pin, direction in directions[master[instance]].items():
            if direction == "OUTPUT":
                return net_of_pin.get((instance, pin))
        return None

    def driver(net):
        for instance, pin in pins_of_net.get(net, []):
            if directions.get(master[instance], {}).get(pin) == "OUTPUT":
                return instance, pin
        return None

    def clock_pin(instance):
        pins = directions.get(master[instance], {})
        return next((pin for pin in ("CLK", "clk") if pin in pins), None)

    def clock_root(instance):
        net = net_of_pin.get((instance, clock_pin(instance)))
        for _ in range(200):
            if net is None:
                return None
            inputs = [port for port in ports_of_net.get(net, []) if port in CLOCKS]
            if inputs:
                return inputs[0]
            source = driver(net)
            if source is None:
                return None
            if source[1] == "GCLK":
                net = net_of_pin.get((source[0], "CLK"))
            elif is_buffer(source[0]):
                pin = next(p for p, d in directions[master[source[0]]].items() if d == "INPUT")
                net = net_of_pin.get((source[0], pin))
            else:
                return None
        return None

    def reached(net):
        """Scan inputs and ports that a net reaches through buffers."""
        found, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            ports.extend(ports_of_net.get(current, []))
            for instance, pin in pins_of_net.get(current, []):
                if pin == "SI" and SCAN_FLOP.match(master[instance]):
                    found.append(instance)
                elif is_buffer(instance) and directions[master[instance]].get(pin) == "INPUT":
                    queue.append(output_net(instance))
        return found, ports

    def source_clocks(instance):
        """Clocks of the registers and macros whose outputs reach the D pin
        through logic alone."""
        clocks, queue, seen = set(), [net_of_pin.get((instance, "D"))], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source = driver(net)
            if source is None:
                continue
            if clock_pin(source[0]):
                clocks.add(clock_root(source[0]))
                continue
            queue.extend(net_of_pin.get((source[0], pin))
                         for pin, direction in directions[master[source[0]]].items() if direction == "INPUT")
        return clocks

    scan_in = sorted((port for port in net_of_port if port.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    scan_out = {port for port in net_of_port if port.startswith("scan_out[")}
    all_ports = [words[1] for words in layout["pins"] if words[1].startswith(("scan_in[", "scan_out["))]
    report("%d scan_in and %d scan_out ports connected" % (len(scan_in), len(scan_out)),
           len(scan_in) == len(scan_out) == len(all_ports) // 2 and scan_in)
    # Spare flops are left out of the chains, with their scan pins tied low.
    scan_flops = {name for name, name_master in master.items()
                  if SCAN_FLOP.match(name_master) and not name.startswith("spare_")}
    chained, problems, lengths = set(), [], []
    for port in scan_in:
        bit = port[8:-1]
        flops, domains = [], set()
        net = net_of_port[port]
        while True:
            found, ports = reached(net)
            if len(found) > 1:
                problems.append("chain %s forks after %d flops" % (bit, len(flops)))
                break
            if found:
                flop = found[0]
                if flop in chained:
                    problems.append("chain %s loops at %s" % (bit, flop))
                    break
                if flop.startswith("spare_"):
                    problems.append("chain %s passes through the spare %s" % (bit, flop))
                chained.add(flop)
                flops.append(flop)
                domains.add(clock_root(flop))
                net = net_of_pin.get((flop, "QN"))
                continue
            if "scan_out[%s]" % bit not in ports:
                problems.append("chain %s ends after %d flops without reaching scan_out[%s]" % (bit, len(flops), bit))
            break
        lengths.append(len(flops))
        if len(domains) != 1 or not domains <= set(CLOCKS):
            problems.append("chain %s spans clocks %s" % (bit, sorted(str(d) for d in domains)))
        if len(flops) > MAX_CHAIN:
            problems.append("chain %s holds %d flops" % (bit, len(flops)))
        # A first stage is fed from other clocks alone. Registers of the
        # FIFO's read side also see the write side's words, but always
        # together with their own clock's read pointer.
        if flops:
            own = clock_root(flops[-1])
            sources = source_clocks(flops[-1])
            if own not in sources and sources - {own, None}:
                problems.append("chain %s ends on the synchronizer first stage %s" % (bit, flops[-1]))
    missing = scan_flops - chained
    if missing:
        problems.append("%d scan flops in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    report("chains: %d, longest %d flops, %d scan flops chained%s"
           % (len(lengths), max(lengths) if lengths else 0, len(chained),
              "; " + "; ".join(problems[:4]) if problems else ""), not problems)


# shapes on M7 and above
def via_shapes(layout, lef_vias):
    vias = dict(lef_vias)
    dbu = layout["dbu"]
    for words in layout["vias"]:
        name = words[1]
        shapes = []
        if "VIARULE" in words:
            value = lambda key, count: [int(v) for v in words[words.index(key) + 1:words.index(key) + 1 + count]]
            cut_width, cut_height = value("CUTSIZE", 2)
            space_x, space_y = value("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
            rows, columns = value("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            bottom, _, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            width = columns * cut_width + (columns - 1) * space_x
            height = rows * cut_height + (rows - 1) * space_y
            origin = value("ORIGIN", 2) if "ORIGIN" in words else [0, 0]
            offset = value("OFFSET", 4) if "OFFSET" in words else [0, 0, 0, 0]
            for layer, ex, ey, ox, oy in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                          (top, top_x, top_y, offset[2], offset[3])):
                shapes.append((layer, origin[0] + ox - width / 2 - ex, origin[1] + oy - height / 2 - ey,
                               origin[0] + ox + width / 2 + ex, origin[1] + oy + height / 2 + ey))
        else:
            for index, word in enumerate(words):
                if word == "RECT":
                    layer = words[index + 1]
                    numbers = [int(v) for v in words[index + 2:index + 12] if re.match(r"^-?\d+$", v)][:4]
                    shapes.append((layer, *numbers))
        vias[name] = ("dbu", shapes)
    return {name: [(layer, *(value * (dbu if unit == "microns" else 1) for value in box))
                   for layer, *box in shapes] for name, (unit, shapes) in vias.items()}


def route_shapes(words, vias, default_width):
    """Layer boxes of the routing in one NETS or SPECIALNETS statement."""
    shapes, layer, width, point, index = [], None, 0, None, 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = words[index + 1]
            index += 2
            special_width = words[index] if index < len(words) and re.match(r"^\d+$", words[index]) else None
            width = int(special_width) if special_width else default_width.get(layer, 0)
            if special_width:
                index += 1
            point = None
            continue
        if word == "RECT" and words[index + 1] == "(" and point is not None:
            x1, y1, x2, y2 = (int(v) for v in words[index + 2:index + 6])
            shapes.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            index += 7
            continue
        if word == "RECT" and words[index + 1] != "(":
            rect_layer = words[index + 1]
            x1, y1, x2, y2 = (int(v) for v in (words[index + 3], words[index + 4], words[index + 7], words[index + 8]))
            shapes.append((rect_layer, x1, y1, x2, y2))
            index += 10
            continue
        if word == "(" and layer:
            x = point[0] if words[index + 1] == "*" else int(words[index + 1])
            y = point[1] if words[index + 2] == "*" else int(words[index + 2])
            close = index + 3
            if words[close] != ")":
                close += 1
            if point is not None:
                half = width // 2
                shapes.append((layer, min(point[0], x) - half, min(point[1], y) - half,
                               max(point[0], x) + half, max(point[1], y) + half))
            point = (x, y)
            index = close + 1
            continue
        if layer and point is not None and word in vias:
            for via_layer, x1, y1, x2, y2 in vias[word]:
                shapes.append((via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
        index += 1
    return shapes


def reserved_stripes(layout):
    stripes = []
    for words in layout["blockages"]:
        if words[1:3] == ["LAYER", "M7"] and "RECT" in words:
            index = words.index("RECT")
            stripes.append((int(words[index + 2]), int(words[index + 3]), int(words[index + 6]), int(words[index + 7])))
    return sorted(stripes)


def check_layers(layout, lef_vias, widths, report, top_layer, top_supply_layer):
    vias = via_shapes(layout, lef_vias)
    default_width = {layer: round(width * layout["dbu"]) for layer, width in widths.items()}
    stripes = reserved_stripes(layout)
    x1, y1, x2, y2 = layout["die"]
    report("%d reserved M7 stripes" % len(stripes), len(stripes) > 1)
    if len(stripes) < 2:
        return
    pitches = {stripes[i + 1][0] - stripes[i][0] for i in range(len(stripes) - 1)}
    widths = {stripe[2] - stripe[0] for stripe in stripes}
    full = all(stripe[1] <= y1 and stripe[3] >= y2 for stripe in stripes)
    report("stripes evenly spaced over the whole height (pitches %s, widths %s)"
           % (sorted(pitches), sorted(widths)), len(pitches) == 1 and len(widths) == 1 and full)
    tracks = [words for words in layout["tracks"] if words[1] == "X" and words[-1] == "M7"]
    if not tracks:
        raise Failure("no M7 tracks in %s" % layout["path"])
    positions = [int(words[2]) + step * int(words[6]) for words in tracks for step in range(int(words[4]))]
    reserved = sum(1 for x in positions if any(s[0] <= x <= s[2] for s in stripes))
    report("M7 tracks reserved: %d of %d (%.1f%%)" % (reserved, len(positions), 100.0 * reserved / len(positions)),
           reserved >= math.floor(M7_SHARE * len(positions)))

    on_stripe, high_signal, high_supply, m7_shapes = [], [], [], 0
    for kind in ("nets", "specialnets"):
        for words in layout[kind]:
            name = words[1]
            for layer, a, b, c, d in route_shapes(words, vias, default_width):
                if layer == "M7":
                    m7_shapes += 1
                    if any(a < s[2] and c > s[0] for s in stripes):
                        on_stripe.append(name)
                if layer in LAYERS:
                    level = LAYERS.index(layer)
                    if kind == "nets" and level > LAYERS.index(top_layer):
                        high_signal.append(name)
                    if level > LAYERS.index(top_supply_layer):
                        high_supply.append(name)
    for name, (left, _, right, _, layer) in pin_places(layout).items():
        if layer == "M7" and any(left < s[2] and right > s[0] for s in stripes):
            on_stripe.append(name)
    report("no shape on a reserved M7 stripe (%d of %d M7 shapes%s)"
           % (len(on_stripe), m7_shapes, ", such as on " + on_stripe[0] if on_stripe else ""), not on_stripe)
    report("no signal routing above %s (%d found)" % (top_layer, len(high_signal)), not high_signal)
    report("nothing above %s (%d found)" % (top_supply_layer, len(high_supply)), not high_supply)


# the abstract for the top
ABSTRACT_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS",
                     "SIZE", "SYMMETRY", "ORIGIN", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER",
                     "RECT", "OBS", "END"}


def read_abstract(path):
    """SIZE and every PIN and OBS rectangle, in microns. A line of any other
    form fails, so that no shape goes unread."""
    size, kind, layer, shapes = None, None, None, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in ABSTRACT_KEYWORDS:
                raise Failure("%s:%d cannot be read: %s" % (path, number, line.strip()))
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] in ("PIN", "OBS"):
                kind, layer = words[0], None
            elif words[0] == "LAYER":
                if len(words) != 2:
                    raise Failure("%s:%d cannot be read: %s" % (path, number, line.strip()))
                layer = words[1]
            elif words[0] == "RECT":
                if kind is None or layer is None or len(words) != 5:
                    raise Failure("%s:%d cannot be read: %s" % (path, number, line.strip()))
                shapes.append((kind, layer, *(float(word) for word in words[1:])))
    if size is None or not shapes:
        raise Failure("%s has no SIZE or no shapes" % path)
    return size, shapes


def check_abstract(path, floorplan, routing, report):
    size, shapes = read_abstract(path)
    dbu = floorplan["dbu"]
    x1, y1, x2, y2 = floorplan["die"]
    report("abstract %s is %.3f x %.3f um like the die" % (path, *size),
           (round(size[0] * dbu), round(size[1] * dbu)) == (x2 - x1, y2 - y1))

    layers = defaultdict(int)
    for _, layer, *_ in shapes:
        layers[layer] += 1
    others = sorted(layer for layer in layers if layer not in routing)
    report("abstract shapes on routing layers only (%d shapes%s)"
           % (len(shapes), "".join("; %d on non-routing layer %s" % (layers[layer], layer) for layer in others)),
           not others)

    # The stripes come from the floorplan, never from the abstract under test.
    stripes = reserved_stripes(floorplan)
    obstructions, across = 0, []
    for kind, layer, left, bottom, right, top in shapes:
        if layer != "M7":
            continue
        obstructions += kind == "OBS"
        box = [round(left * dbu) + x1, round(bottom * dbu) + y1, round(right * dbu) + x1, round(top * dbu) + y1]
        if any(box[0] < s[2] and box[2] > s[0] and box[1] < s[3] and box[3] > s[1] for s in stripes):
            across.append((kind, left, right))
    report("abstract M7 obstructions: %d, on the %d reserved stripes: %d%s"
           % (obstructions, len(stripes), len(across),
              "".join("; %s across a stripe at x %.3f to %.3f um" % shape for shape in across[:3])),
           bool(obstructions and stripes) and not across)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("floorplan")
    parser.add_argument("placed")
    parser.add_argument("--lef", action="append")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--limits", default=os.path.join(root, "signoff", "jimma_scl.limits.toml"))
    parser.add_argument("--abstract", default=os.path.join(root, "views", "jimma_scl.lef"))
    args = parser.parse_args()

    lef = args.lef
    if not lef:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lef = [os.path.join(platform, name) for name in (
            "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef", MACRO_MASTER + ".lef")]

    failures, passes = [], []

    def report(text, passed):
        print("%s %s" % ("ok  " if passed else "FAIL", text))
        (passes if passed else failures).append(text)

    try:
        with open(args.limits, "rb") as handle:
            routing = tomllib.load(handle)["routing"]
        top_layer, top_supply_layer = routing["top_layer"], routing["top_supply_layer"]
        sizes, directions, lef_vias, widths, routing = read_lef(lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        core = check_outline(floorplan, sizes, report)
        macros = check_macros(placed, core, sizes, report)
        check_keepouts(placed, core, macros, sizes, report)
        check_pins(placed, report, top_layer)
        check_chains(placed, directions, report)
        check_layers(placed, lef_vias, widths, report, top_layer, top_supply_layer)
        check_abstract(args.abstract, floorplan, routing, report)
    except (OSError, KeyError, ValueError, IndexError, Failure) as error:
        report("cannot check: %s: %s" % (type(error).__name__, error), False)
    print("%d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
