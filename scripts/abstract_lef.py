#!/usr/bin/env python3
"""LEF abstract of jimma_scl for the top, from the router's abstract and the floorplan.

    abstract_lef.py ROUTER.lef FLOORPLAN.def OUT.lef [--tech FILE]

The technology LEF defaults to the kit's under $FLOW_HOME.
"""

import argparse
import os
import re
import sys

import klayout.db as db

RESERVED_LAYER = "M7"


class AbstractError(Exception):
    pass


# technology: routing layers in order, and their spacing
class Layer:
    def __init__(self, name, body):
        self.name = name
        body = re.sub(r'PROPERTY\s+\S+\s+"[^"]*"\s*;', "", body)
        body = re.sub(r"#[^\n]*", "", body)
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        self.kind = kind.group(1) if kind else None
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        self.direction = direction.group(1) if direction else None
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        self.width = float(width.group(1)) if width else None
        self.spacings = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        self.lengths, self.rows = [0.0], []
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body)
        if table:
            words = table.group(1).split()
            first_row = words.index("WIDTH")
            self.lengths = [float(word) for word in words[:first_row]]
            for row in " ".join(words[first_row:]).split("WIDTH")[1:]:
                values = [float(word) for word in row.split()]
                if len(values) != len(self.lengths) + 1:
                    raise AbstractError("spacing table of %s has a short row" % name)
                self.rows.append((values[0], values[1:]))

    def spacing(self, width, run_length):
        """Spacing to a shape of this width beside a wire over this run length."""
        values = list(self.spacings)
        if self.rows:
            row = [spacings for threshold, spacings in self.rows if width > threshold or threshold == 0.0][-1]
            column = [index for index, length in enumerate(self.lengths) if run_length > length or index == 0][-1]
            values.append(row[column])
        if not values:
            raise AbstractError("no spacing for %s" % self.name)
        return max(values)


def read_tech(path):
    with open(path) as handle:
        text = handle.read()
    layers = [Layer(name, body) for name, body in
              re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M)]
    routing = [layer for layer in layers if layer.kind == "ROUTING"]
    if not routing or any(layer.width is None or layer.direction is None for layer in routing):
        raise AbstractError("%s has no complete routing layers" % path)
    use_min = re.search(r"^\s*USEMINSPACING\s+OBS\s+(ON|OFF)\s*;", text, re.M)
    return routing, (use_min.group(1) if use_min else "ON") == "ON"


# router's abstract: header, macro statements and pins, as text
def read_abstract(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    header, statements, pins = [], [], []
    macro, state, dbu, size = None, "header", None, None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = "%s:%d" % (path, number)
        if state == "header":
            if words[0] == "MACRO":
                macro, state = words[1], "macro"
                statements.append(line)
            else:
                header.append(line)
                if words[:2] == ["DATABASE", "MICRONS"]:
                    dbu = int(words[2])
        elif state == "macro":
            if words[0] == "PIN":
                pins.append({"name": words[1], "lines": [line], "use": "SIGNAL", "shapes": []})
                state, layer = "pin", None
            elif words[0] == "OBS":
                state = "obs"
            elif words[:2] == ["END", macro]:
                state = "tail"
            elif words[0] in ("FOREIGN", "CLASS", "SIZE", "SYMMETRY", "ORIGIN", "SITE"):
                statements.append(line)
                if words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                if words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    raise AbstractError("%s: an origin off the die's corner is not handled" % where)
            else:
                raise AbstractError("%s: unexpected %s" % (where, words[0]))
        elif state == "pin":
            pin = pins[-1]
            pin["lines"].append(line)
            if words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
            elif words[:2] == ["END", pin["name"]]:
                state = "macro"
            elif words[0] not in ("DIRECTION", "PORT", "END", "SHAPE"):
                raise AbstractError("%s: %s in pin %s is not handled" % (where, words[0], pin["name"]))
        elif state == "obs":
            if words == ["END"]:
                state = "macro"
        elif words != ["END", "LIBRARY"]:
            raise AbstractError("%s: text after the macro" % where)
    if state != "tail" or dbu is None or size is None or not pins:
        raise AbstractError("%s: no complete macro with units, size and pins" % path)
    return header, statements, pins, dbu, size


def to_units(value, dbu):
    scaled = value * dbu
    if abs(scaled - round(scaled)) > 1e-6:
        raise AbstractError("%s is off the %d per micron grid" % (value, dbu))
    return round(scaled)


# Stripes are the floorplan's own M7 routing blockages. They are read from its
# DEF, not worked out again from the track grid, so that a change of the
# reservation in the floorplan stage reaches the abstract without a second
# copy of the rule.
def read_stripes(path, dbu, die):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not units or not area or not blockages:
        raise AbstractError("%s has no UNITS, DIEAREA or BLOCKAGES" % path)
    scale = dbu / int(units.group(1))
    x0, y0, x1, y1 = (round(int(value) * scale) for value in area.groups())
    if (x1 - x0, y1 - y0) != die:
        raise AbstractError("die of %s differs from the abstract's size" % path)
    stripes = []
    pattern = r"-\s+LAYER\s+%s\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)" % RESERVED_LAYER
    for match in re.finditer(pattern, blockages.group(1)):
        left, bottom, right, top = (round(int(value) * scale) for value in match.groups())
        if bottom > y0 or top < y1:
            raise AbstractError("%s blockage at x %d does not span the die" % (RESERVED_LAYER, left))
        stripes.append((left - x0, right - x0))
    if len(stripes) < 2:
        raise AbstractError("no reserved %s stripes in %s" % (RESERVED_LAYER, path))
    return sorted(stripes)


# openings in the obstructions, by layer
# With USEMINSPACING OBS OFF, as the kit sets it, the top's router spaces its
# wires from an obstruction by the obstruction's own width, and ours are
# wide. Every gap below is therefore the spacing to a wide shape (0.072 um on
# M4, M5 and M7, 1.0 um on M9 beside a full-height strap), not the minimum.
def openings(layers, use_min, pins, stripes, die, dbu):
    width, height = die
    by_name = {layer.name: layer for layer in layers}
    found = {name: db.Region() for name in by_name}

    def gap(name, run_length):
        if use_min:
            return to_units(by_name[name].spacing(0.0, 0.0), dbu)
        return to_units(by_name[name].spacing(float("inf"), run_length / dbu), dbu)

    def layer_of(name):
        if name not in by_name:
            raise AbstractError("pin layer %s is not a routing layer" % name)
        return by_name[name]

    # edge pins
    # The top reaches a signal pin on its own layer from outside the die, and
    # its wire may end anywhere on the pin, half a wire width past its last
    # point. The channel therefore runs from the edge to the pin's inner end,
    # plus that half width and the spacing that the wire's end needs ahead.
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for name, box in pin["shapes"]:
            layer = layer_of(name)
            left, bottom, right, top = (to_units(value, dbu) for value in box)
            edges = [edge for edge, touches in (("west", left == 0), ("east", right == width),
                                                ("south", bottom == 0), ("north", top == height)) if touches]
            if len(edges) != 1:
                raise AbstractError("pin %s is on %d die edges" % (pin["name"], len(edges)))
            end = to_units(layer.width / 2, dbu)
            if edges[0] in ("west", "east"):
                side = gap(name, right - left + end)
                depth = right - left + end + side
                x1, x2 = (0, depth) if edges[0] == "west" else (width - depth, width)
                found[name].insert(db.Box(x1, bottom - side, x2, top + side))
            else:
                side = gap(name, top - bottom + end)
                depth = top - bottom + end + side
                y1, y2 = (0, depth) if edges[0] == "south" else (height - depth, height)
                found[name].insert(db.Box(left - side, y1, right + side, y2))

    # supply pins
    # The top continues its own straps over the block on these pins, so each
    # pin is open along its whole track, over the die and past its own ends.
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for name, box in pin["shapes"]:
            left, bottom, right, top = (to_units(value, dbu) for value in box)
            if layer_of(name).direction == "VERTICAL":
                side = gap(name, height)
                found[name].insert(db.Box(left - side, 0, right + side, height))
            else:
                side = gap(name, width)
                found[name].insert(db.Box(0, bottom - side, width, top + side))

    # reserved stripes
    # The openings are wider than the stripes by the spacing to a wide
    # obstruction, so that the top can use the outer tracks of each stripe.
    # The block's own metal in that margin can only be a wire on the next
    # track, at least the minimum spacing from anything the top puts there.
    side = gap(RESERVED_LAYER, height)
    for left, right in stripes:
        found[RESERVED_LAYER].insert(db.Box(left - side, 0, right + side, height))
    return found


def rectangles(region, direction):
    """Merged obstruction as rectangles, in slices along the layer's direction."""
    mode = db.Polygon.TD_htrapezoids if direction == "HORIZONTAL" else db.Polygon.TD_vtrapezoids
    boxes = []
    for polygon in region.merged().decompose_trapezoids_to_region(mode).each():
        if not polygon.is_box():
            raise AbstractError("obstruction piece %s is not a rectangle" % polygon)
        box = polygon.bbox()
        boxes.append((box.left, box.bottom, box.right, box.top))
    return sorted(boxes, key=lambda box: (box[1], box[0], box[3], box[2]))


def microns(value, dbu):
    digits = len(str(dbu)) - 1
    text = "%.*f" % (digits, value / dbu)
    return text.rstrip("0").rstrip(".") if "." in text else text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("router_lef")
    parser.add_argument("floorplan_def")
    parser.add_argument("output")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser.add_argument("--tech", default=os.path.join(platform, "asap7_tech_1x_201209.lef"))
    args = parser.parse_args()

    try:
        routing, use_min = read_tech(args.tech)
        header, statements, pins, dbu, size = read_abstract(args.router_lef)
        die = (to_units(size[0], dbu), to_units(size[1], dbu))
        stripes = read_stripes(args.floorplan_def, dbu, die)

        # Every routing layer up to the highest pin's is obstructed over the
        # die, apart from the openings.
        names = [layer.name for layer in routing]
        top = max(names.index(name) for pin in pins for name, _ in pin["shapes"] if name in names)
        layers = routing[:top + 1]
        if RESERVED_LAYER not in names[:top + 1]:
            raise AbstractError("%s is above the highest pin layer" % RESERVED_LAYER)
        opened = openings(layers, use_min, pins, stripes, die, dbu)
        obstructions = []
        for layer in layers:
            region = db.Region(db.Box(0, 0, die[0], die[1])) - opened[layer.name]
            obstructions.append((layer.name, rectangles(region, layer.direction)))
    except (OSError, ValueError, IndexError, AbstractError) as error:
        print("abstract_lef.py: %s" % error, file=sys.stderr)
        return 1

    lines = ["# generated by make views with scripts/abstract_lef.py"] + header + [""] + statements
    for pin in pins:
        lines.extend(pin["lines"])
    lines.append("  OBS")
    for name, boxes in obstructions:
        lines.append("    LAYER %s ;" % name)
        lines.extend("      RECT %s ;" % " ".join(microns(value, dbu) for value in box) for box in boxes)
    lines += ["  END", statements[0].replace("MACRO", "END", 1).strip(), "", "END LIBRARY"]

    temporary = args.output + ".partial"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, args.output)

    counts = ", ".join("%s %d" % (name, len(boxes)) for name, boxes in obstructions)
    print("%s: %d pins, %d reserved stripes open, obstructions %s"
          % (args.output, len(pins), len(stripes), counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
