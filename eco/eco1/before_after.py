#!/usr/bin/env python3
"""Release 1.2 against ECO 1 at both grades, from the sign-off reports.

    before_after.py SIGNOFF_DIR

SIGNOFF_DIR holds the report.json of each level's whole run (jimma_scl,
jimma_scl_1ghz, jimma_scl_eco1, jimma_scl_eco1_1ghz). Prints a
reStructuredText table. Exits 1 if a report or a figure is missing.
"""

import json
import os
import sys

PAIRS = [("jimma_scl", "jimma_scl_eco1", "900 MHz"), ("jimma_scl_1ghz", "jimma_scl_eco1_1ghz", "1 GHz")]


def picoseconds(value):
    return "%+.1f" % (1000 * value)


ROWS = [
    ("Setup WNS at SS, func / shift (ps)", ("setup_slack_func_SS_ns", "setup_slack_shift_SS_ns"), picoseconds),
    ("Setup WNS at FF, func / shift (ps)", ("setup_slack_func_FF_ns", "setup_slack_shift_FF_ns"), picoseconds),
    ("Hold WNS at FF, func / shift (ps)", ("hold_slack_func_FF_ns", "hold_slack_shift_FF_ns"), picoseconds),
    ("Hold WNS at SS, func / shift (ps)", ("hold_slack_func_SS_ns", "hold_slack_shift_SS_ns"), picoseconds),
    ("Power on the workload at TT (mW)", ("power_mw",), lambda value: "%.2f" % value),
    ("Static IR drop, VDD (% / mV)", ("ir_drop_pct", "ir_drop_mv"), lambda value: "%.2f" % value),
    ("Routed wire (um)", ("wire_length_um",), lambda value: format(round(value), ",")),
    ("Vias", ("vias",), lambda value: format(round(value), ",")),
    ("Placed cells; cell area (um2)", ("placed_cells", "cell_area_um2"), lambda value: format(round(value, 1), ",")),
    ("DRC; router violations", ("drc_violations", "router_violations"), lambda value: "%d" % value),
    ("clk latency at SS; skew (ps)", ("clock_latency_ns", "clock_skew_ns"), lambda value: "%.1f" % (1000 * value)),
    ("Workload cycles", ("bench_cycles",), lambda value: format(round(value), ",")),
    ("Source samples per cycle (workload)", ("bench_source_samples_per_cycle",), lambda value: "%.4f" % value),
]


def figures(folder, level):
    path = os.path.join(folder, level, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    return report["figures"], report["verdict"]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    columns = []
    header = ["Figure"]
    for base, eco, grade in PAIRS:
        for level in (base, eco):
            values, verdict = figures(folder, level)
            columns.append(values)
            header.append("%s, %s" % ("Release 1.2" if level == base else "ECO 1", grade))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - " + header[0])
    for title in header[1:]:
        print("     - " + title)
    for title, keys, show in ROWS:
        print("   * - " + title)
        for values in columns:
            missing = [key for key in keys if key not in values]
            if missing:
                sys.exit("no figure %s in a report" % ", ".join(missing))
            print("     - " + " / ".join(show(values[key]) for key in keys))


if __name__ == "__main__":
    main()
