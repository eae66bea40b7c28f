#!/usr/bin/env python3
"""Pin table of a placed block, from its DEF, as CSV on standard output."""

import csv
import re
import sys

# DEF orientation: (x, y) of a pin shape relative to its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# pin options that take a single value and do not change the table
SINGLE_VALUE_OPTIONS = {"NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


class DefError(Exception):
    pass


def read_sections(path):
    """UNITS, DIEAREA and the statements of the PINS section."""
    units = None
    die = None
    declared = None
    statements = []
    text = []
    in_pins = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise DefError(f"line {number}: DIEAREA is not a rectangle: {line.strip()}")
                    die = [tuple(int(value) for value in point) for point in points]
                elif words[0] == "PINS":
                    declared = int(words[1])
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                if text:
                    statements.append(text + ["+", "UNTERMINATED"])
                break
            for word in words:
                if word == "-" and text:
                    # a statement without its ';' runs into the next pin
                    statements.append(text + ["+", "UNTERMINATED"])
                    text = [word]
                elif word == ";":
                    statements.append(text)
                    text = []
                elif word.endswith(";"):
                    text.append(word[:-1])
                    statements.append(text)
                    text = []
                else:
                    text.append(word)
        else:
            raise DefError("no PINS section, or no END PINS")
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    if die is None:
        raise DefError("no DIEAREA")
    return units, die, declared, statements


def point(tokens, at):
    """(x, y) of '( x y )' at tokens[at], and the index after it."""
    if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
        raise DefError(f"expected ( x y ) at {' '.join(tokens[at:at + 4])}")
    return (int(tokens[at + 1]), int(tokens[at + 2])), at + 4


def parse_pin(tokens):
    """Name, direction, use, and every shape as (layer, x1, y1, x2, y2) in DEF units."""
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"not a pin statement: {' '.join(tokens[:6])}")
    name = tokens[1]
    options = {"DIRECTION": None, "USE": "SIGNAL"}
    ports = []
    port = None
    unterminated = False
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise DefError(f"pin {name}: expected + at {' '.join(tokens[at:at + 4])}")
        keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
        at += 2
        if keyword in SINGLE_VALUE_OPTIONS:
            options[keyword] = tokens[at]
            at += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "UNTERMINATED":
            unterminated = True
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "placement": None}
                ports.append(port)
            layer = tokens[at]
            at += 1
            while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            low, at = point(tokens, at)
            high, at = point(tokens, at)
            port["shapes"].append((layer, low, high))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise DefError(f"pin {name}: {keyword} before any shape")
            if port["placement"] is not None:
                raise DefError(f"pin {name}: two placements for one port")
            origin, at = point(tokens, at)
            orientation = tokens[at] if at < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise DefError(f"pin {name}: unknown orientation '{orientation}'")
            at += 1
            port["placement"] = (origin, orientation)
        else:
            raise DefError(f"pin {name}: cannot read '+ {keyword}'")

    if options["DIRECTION"] is None:
        raise DefError(f"pin {name}: no DIRECTION")
    if not ports:
        raise DefError(f"pin {name}: no shape")
    shapes = []
    for port in ports:
        if not port["shapes"]:
            raise DefError(f"pin {name}: a port without a shape")
        if port["placement"] is None:
            raise DefError(f"pin {name}: no PLACED, FIXED or COVER placement")
        (x0, y0), orientation = port["placement"]
        turn = ORIENTATIONS[orientation]
        for layer, low, high in port["shapes"]:
            corners = [turn(*low), turn(*high)]
            xs = sorted(x0 + x for x, _ in corners)
            ys = sorted(y0 + y for _, y in corners)
            shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
    if unterminated:
        raise DefError(f"pin {name}: no ';' at its end")
    return name, options["DIRECTION"], options["USE"], shapes


def edge_of(name, shape, die):
    """N, S, E or W for a shape that touches exactly one side of the die."""
    _, x1, y1, x2, y2 = shape
    (die_x1, die_y1), (die_x2, die_y2) = die
    if x1 < die_x1 or y1 < die_y1 or x2 > die_x2 or y2 > die_y2:
        raise DefError(f"pin {name}: shape {shape[1:]} lies outside the die")
    sides = [side for side, touches in (("W", x1 == die_x1), ("E", x2 == die_x2),
                                        ("S", y1 == die_y1), ("N", y2 == die_y2)) if touches]
    if len(sides) != 1:
        raise DefError(f"pin {name}: shape {shape[1:]} touches {len(sides)} sides of the die, not one")
    return sides[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py FINAL.def")
    try:
        units, die, declared, statements = read_sections(sys.argv[1])
        rows = []
        for tokens in statements:
            name, direction, use, shapes = parse_pin(tokens)
            for shape in shapes:
                layer, x1, y1, x2, y2 = shape
                if use in ("POWER", "GROUND"):
                    # supply straps lie over the block, not on an edge
                    edge = "-"
                    width = min(x2 - x1, y2 - y1)
                else:
                    edge = edge_of(name, shape, die)
                    width = x2 - x1 if edge in "NS" else y2 - y1
                rows.append((name, direction, edge, layer, (x1 + x2) / 2 / units,
                             (y1 + y2) / 2 / units, width / units))
        if len(statements) != declared:
            raise DefError(f"PINS says {declared} pins, the section holds {len(statements)}")
    except (DefError, ValueError, IndexError, OSError) as error:
        sys.exit(f"pin_table.py: {sys.argv[1]}: {error}")
    if not rows:
        sys.exit(f"pin_table.py: {sys.argv[1]}: no pins")

    # along each edge from west to east or from north to south, supply last
    edge_order = {"N": 0, "E": 1, "S": 2, "W": 3, "-": 4}
    rows.sort(key=lambda row: (edge_order[row[2]], row[4] if row[2] in "NS-" else -row[5], row[0]))
    table = csv.writer(sys.stdout, lineterminator="\n")
    table.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um", "width_um"])
    for name, direction, edge, layer, x, y, width in rows:
        table.writerow([name, direction.lower(), edge, layer, f"{x:.3f}", f"{y:.3f}", f"{width:.3f}"])


if __name__ == "__main__":
    main()
