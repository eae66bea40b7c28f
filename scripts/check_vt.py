#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist or DEF: no SLVT cell, and RVT at 30% of cells or more.

    check_vt.py FILE [FILE ...]

Cells are the kit's standard cells (names ending _R, _L or _SL). Fill, decap and
tap cells are left out of the count, and so are the macros, which have no
threshold voltage of their own. Exits 1 when a file breaks either rule, cannot
be read, or holds no standard cell.
"""

import re
import sys

RVT_SHARE = 0.30
CELL = re.compile(r"^([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)


def masters_in_def(text):
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    return [statement.split()[2] for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def masters_in_verilog(text):
    if not re.search(r"^\s*module\b", text, re.M):
        raise ValueError("no module")
    return [master for master, _ in VERILOG_INSTANCE.findall(text) if master not in ("module", "input", "output", "wire", "assign")]


def count(path):
    with open(path) as handle:
        text = handle.read()
    masters = masters_in_def(text) if path.endswith(".def") else masters_in_verilog(text)
    flavours = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for master in masters:
        cell = CELL.match(master)
        if cell and not PHYSICAL.match(master):
            flavours[cell.group(2)] += 1
    return flavours


def main(paths):
    if not paths:
        print(__doc__)
        return 1
    failed = False
    for path in paths:
        try:
            flavours = count(path)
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
        if flavours["SL"]:
            print(f"FAIL {path}: {flavours['SL']} SLVT cells")
            failed = True
        if share < RVT_SHARE:
            print(f"FAIL {path}: RVT share {100 * share:.1f}% is under {100 * RVT_SHARE:.0f}%")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
