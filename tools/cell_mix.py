#!/usr/bin/env python3
"""Cell counts of a flat ASAP7 netlist: total, by threshold voltage, flops,
clock gates and macros, with the RVT share that the specification bounds.

    cell_mix.py NETLIST.v [MIN_RVT_PERCENT]

Exits 1 when RVT is under the given share or any SLVT cell is present.
"""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    with open(path) as handle:
        text = handle.read()
    cells = collections.Counter()
    for match in INSTANCE.finditer(text):
        if match.group(1) not in KEYWORDS:
            cells[match.group(1)] += 1
    return cells


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    cells = count(sys.argv[1])
    groups = collections.Counter()
    for cell, number in cells.items():
        if cell.startswith(PHYSICAL):
            groups["physical"] += number
            continue
        groups["total"] += number
        if cell.startswith("fakeram"):
            groups["macros"] += number
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        groups[{"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavour.group(1)] if flavour else "other"] += number
        if cell.startswith(("DFF", "SDF")):
            groups["flops"] += number
        if cell.startswith("ICG"):
            groups["clock gates"] += number
    standard = groups["RVT"] + groups["LVT"] + groups["SLVT"] + groups["other"]
    share = 100.0 * groups["RVT"] / standard if standard else 0.0
    for name in ("total", "RVT", "LVT", "SLVT", "other", "flops", "clock gates", "macros", "physical"):
        print("%-12s %8d" % (name, groups[name]))
    print("%-12s %8.1f%%" % ("RVT share", share))
    if groups["SLVT"]:
        print("FAIL: SLVT cells present")
        sys.exit(1)
    if len(sys.argv) == 3 and share < float(sys.argv[2]):
        print("FAIL: RVT share under %s%%" % sys.argv[2])
        sys.exit(1)


if __name__ == "__main__":
    main()
