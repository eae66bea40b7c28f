#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist or DEF: no SLVT cell, and RVT at 30% of cells or more.

    check_vt.py FILE [FILE ...]

Cells are the kit's standard cells (names ending _R, _L or _SL). Fill, decap and
tap cells are left out of the count, and so are the macros, which have no
threshold voltage of their own. Spare cells (instances named spare_*) are
counted apart, and the RVT share is taken over the design's cells alone. A
spare may not be SLVT either. Exits 1 when a file breaks a rule, cannot be
read, or holds no standard cell.
"""

import re
import sys

RVT_SHARE = 0.30
CELL = re.compile(r"^([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)


def instances_in_def(text):
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    return [(words[1], words[2]) for words in (statement.split() for statement in match.group(1).split(";"))
            if words[:1] == ["-"]]


def instances_in_verilog(text):
    if not re.search(r"^\s*module\b", text, re.M):
        raise ValueError("no module")
    return [(name, master) for master, name in VERILOG_INSTANCE.findall(text)
            if master not in ("module", "input", "output", "wire", "assign")]


def count(path):
    """Cells by threshold voltage, of the design and of the spares."""
    with open(path) as handle:
        text = handle.read()
    instances = instances_in_def(text) if path.endswith(".def") else instances_in_verilog(text)
    design = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    spares = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for name, master in instances:
        cell = CELL.match(master)
        if cell and not PHYSICAL.match(master):
            flavours = spares if name.startswith("spare_") else design
            flavours[cell.group(2)] += 1
    return design, spares


def main(paths):
    if not paths:
        print(__doc__)
        return 1
    failed = False
    for path in paths:
        try:
            flavours, spares = count(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        cells = sum(flavours.values())
        if cells == 0:
            print(f"FAIL {path}: no standard cells")
            failed = True
            continue
        share = flavours["R"] / cells
        print(f"{path}: {cells} cells, RVT {flavours['R']} ({100 * share:.1f}%), "
              f"LVT {flavours['L']}, SLVT {flavours['SL']}, SRAM {flavours['SRAM']}")
        print(f"{path}: spares {sum(spares.values())}, RVT {spares['R']}, LVT {spares['L']}, SLVT {spares['SL']}")
        if flavours["SL"]:
            print(f"FAIL {path}: {flavours['SL']} SLVT cells")
            failed = True
        if spares["SL"]:
            print(f"FAIL {path}: {spares['SL']} SLVT spares")
            failed = True
        if share < RVT_SHARE:
            print(f"FAIL {path}: RVT share {100 * share:.1f}% is under {100 * RVT_SHARE:.0f}%")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
