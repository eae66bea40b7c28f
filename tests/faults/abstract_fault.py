#!/usr/bin/env python3
"""Deliberate test bug: one bad shape in the block's LEF abstract for the floorplan check.

    abstract_fault.py stripe LEF [OUT]    an M7 obstruction across the first reserved stripe
    abstract_fault.py implant LEF [OUT]   an obstruction on the RVTN implant layer

Without OUT the LEF is replaced. The new file is written beside it and then
renamed over it, so that a link to the original is never written through.
"""

import os
import sys


def obstruction_section(lines):
    start = lines.index("  OBS")
    end = lines.index("  END", start)
    return start, end


def m7_rectangles(lines, start, end):
    rectangles, layer = [], None
    for line in lines[start:end]:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M7":
            rectangles.append(tuple(float(word) for word in words[1:5]))
    return sorted(rectangles)


def stripe(lines):
    """Join the first two M7 obstructions across the opening between them,
    which is the westmost stripe."""
    start, end = obstruction_section(lines)
    rectangles = m7_rectangles(lines, start, end)
    for west, east in zip(rectangles, rectangles[1:]):
        if east[0] > west[2]:
            bottom, top = max(west[1], east[1]), min(west[3], east[3])
            shape = "%g %g %g %g" % (west[2], bottom, east[0], top)
            lines[end:end] = ["    LAYER M7 ;", "      RECT %s ;" % shape]
            return "M7 obstruction %s added across the opening" % shape
    raise SystemExit("no opening between M7 obstructions")


def implant(lines):
    """Copy the first obstruction of the abstract onto RVTN."""
    start, end = obstruction_section(lines)
    first = next(line for line in lines[start:end] if line.split()[:1] == ["RECT"])
    lines[end:end] = ["    LAYER RVTN ;", first]
    return "RVTN obstruction %s added" % first.split(None, 1)[1].rstrip(" ;")


def main():
    modes = {"stripe": stripe, "implant": implant}
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in modes:
        raise SystemExit(__doc__)
    mode, path = sys.argv[1], sys.argv[2]
    out = sys.argv[3] if len(sys.argv) == 4 else path
    with open(path) as handle:
        lines = handle.read().splitlines()
    print(modes[mode](lines))

    temporary = out + ".fault"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, out)


if __name__ == "__main__":
    main()
