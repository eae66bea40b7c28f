#!/usr/bin/env python3
"""Release 1.3 against release 1.4 at both grades, for the run record.

    before_after.py SIGNOFF_DIR FINAL_DEF

SIGNOFF_DIR holds the report.json of each level's whole run (jimma_scl and
jimma_scl_1ghz), FINAL_DEF is the final layout, in which hold buffers,
spares and the RVT share of the design's cells are counted. Release 1.3's
figures are typed in from run 22. Prints a reStructuredText table and exits
1 if a report, a figure or a DEF section is missing.
"""

import json
import os
import re
import sys

LEVELS = [("jimma_scl", "900 MHz"), ("jimma_scl_1ghz", "1 GHz")]

# release 1.3 (ECO 1 on release 1.2's database), run 22, by grade
RELEASE_1_3 = {
    "jimma_scl": {
        "setup_slack_func_SS_ns": 0.1732, "setup_slack_shift_SS_ns": 0.3191,
        "setup_slack_func_FF_ns": 0.3737, "setup_slack_shift_FF_ns": 0.6381,
        "hold_slack_func_FF_ns": 0.0141, "hold_slack_shift_FF_ns": 0.0141,
        "hold_slack_func_SS_ns": 0.0466, "hold_slack_shift_SS_ns": 0.0466,
        "power_mw": 76.66, "ir_drop_pct": 0.74, "ir_drop_mv": 5.18,
        "wire_length_um": 451440, "vias": 573662,
        "placed_cells": 57537, "cell_area_um2": 9506.5,
        "drc_violations": 0, "router_violations": 0,
        "clock_latency_ns": 0.3455, "clock_skew_ns": 0.0180,
        "bench_cycles": 796066, "bench_source_samples_per_cycle": 0.9797,
    },
    "jimma_scl_1ghz": {
        "setup_slack_func_SS_ns": 0.0622, "setup_slack_shift_SS_ns": 0.3191,
        "setup_slack_func_FF_ns": 0.2627, "setup_slack_shift_FF_ns": 0.6381,
        "hold_slack_func_FF_ns": 0.0141, "hold_slack_shift_FF_ns": 0.0141,
        "hold_slack_func_SS_ns": 0.0466, "hold_slack_shift_SS_ns": 0.0466,
        "power_mw": 84.70, "ir_drop_pct": 0.82, "ir_drop_mv": 5.73,
        "wire_length_um": 451440, "vias": 573662,
        "placed_cells": 57537, "cell_area_um2": 9506.5,
        "drc_violations": 0, "router_violations": 0,
        "clock_latency_ns": 0.3455, "clock_skew_ns": 0.0180,
        "bench_cycles": 869473, "bench_source_samples_per_cycle": 0.8968,
    },
}
# counted in release 1.3's final DEF (run 22)
RELEASE_1_3_LAYOUT = {"hold_buffers": 1909, "spares": 0, "rvt_percent": 88.6}


def picoseconds(value):
    return "%+.1f" % (1000 * value)


def count(value):
    return format(round(value), ",")


ROWS = [
    ("Setup WNS at SS, func / shift (ps)", ("setup_slack_func_SS_ns", "setup_slack_shift_SS_ns"), picoseconds),
    ("Setup WNS at FF, func / shift (ps)", ("setup_slack_func_FF_ns", "setup_slack_shift_FF_ns"), picoseconds),
    ("Hold WNS at FF, func / shift (ps)", ("hold_slack_func_FF_ns", "hold_slack_shift_FF_ns"), picoseconds),
    ("Hold WNS at SS, func / shift (ps)", ("hold_slack_func_SS_ns", "hold_slack_shift_SS_ns"), picoseconds),
    ("Power on the workload at TT (mW)", ("power_mw",), lambda value: "%.2f" % value),
    ("Static IR drop, VDD (% / mV)", ("ir_drop_pct", "ir_drop_mv"), lambda value: "%.2f" % value),
    ("Routed wire (um)", ("wire_length_um",), count),
    ("Vias", ("vias",), count),
    ("Placed cells; cell area (um2)", ("placed_cells", "cell_area_um2"), lambda value: format(round(value, 1), ",")),
    ("Spare cells", ("spares",), count),
    ("RVT share of the design's cells (%)", ("rvt_percent",), lambda value: "%.1f" % value),
    ("Hold buffers", ("hold_buffers",), count),
    ("DRC; router violations", ("drc_violations", "router_violations"), lambda value: "%d" % value),
    ("clk latency at SS; skew (ps)", ("clock_latency_ns", "clock_skew_ns"), lambda value: "%.1f" % (1000 * value)),
    ("Workload cycles", ("bench_cycles",), count),
    ("Source samples per cycle (workload)", ("bench_source_samples_per_cycle",), lambda value: "%.4f" % value),
]


def layout_counts(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit("no COMPONENTS section in %s" % path)
    hold = spares = cells = rvt = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(1), re.M):
        if re.match(r"hold\d+$", name):
            hold += 1
        if name.startswith("spare_"):
            spares += 1
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if flavour and not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            cells += 1
            rvt += flavour.group(1) == "R"
    if not cells:
        sys.exit("no standard cells in %s" % path)
    return {"hold_buffers": hold, "spares": spares, "rvt_percent": 100.0 * rvt / cells}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, def_path = sys.argv[1:]
    layout = layout_counts(def_path)
    columns = []
    header = ["Figure"]
    for level, grade in LEVELS:
        with open(os.path.join(folder, level, "report.json")) as handle:
            report = json.load(handle)
        columns.append(dict(RELEASE_1_3[level], **RELEASE_1_3_LAYOUT))
        columns.append(dict(report["figures"], **layout))
        header += ["Release 1.3, %s" % grade, "Release 1.4, %s" % grade]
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
