#!/usr/bin/env python3
"""Worst setup or hold endpoints of a timing report in JSON, sorted by kind.

    path_table.py setup|hold REPORT.json [COUNT]

REPORT.json is what scripts/report_paths.tcl writes (report_checks -format
json, one path an endpoint). Setup paths are listed with their logic depth and
the structure that limits them; hold endpoints are counted by kind.
"""

import collections
import json
import re
import sys

OUTPUT_PINS = ("Y", "CON", "SN", "QN", "Q", "GCLK")


def setup_kind(start, end):
    if "ready" in start and "u_rate" in end:
        return "ready network (rendition ready to port register)"
    if "u_hfilter.coef" in start and "u_hfilter.product" in end:
        return "horizontal product behind the coefficient mux"
    if "u_hfilter.product" in start and "u_hfilter.scaled" in end:
        return "horizontal sum of the products, rounding"
    if "u_hfilter.window" in start and "u_hfilter.product" in end:
        return "horizontal product behind the window register"
    if "u_hfilter.product" in start and "u_hfilter.reduced" in end:
        return "horizontal adder tree, to the reduced rows"
    if "u_hfilter.reduced" in start and "u_hfilter.scaled" in end:
        return "horizontal final add, rounding"
    if "u_vfilter.tap" in start and "u_vfilter.product" in end:
        return "vertical split product"
    if "u_linebuf" in start or "u_ram" in start:
        return "line-buffer bank mux"
    if "u_vfilter" in end:
        return "vertical filter, other"
    if "u_hfilter" in end:
        return "horizontal filter, other"
    return "other"


def gated(clock_path):
    return any(point.get("cell", "").startswith("ICG") for point in clock_path)


def hold_kind(check):
    start, end = check["startpoint"], check["endpoint"]
    if "u_ram/" in start:
        return "macro read data"
    if "u_ram/" in end:
        return "macro input"
    if end.endswith("/SI"):
        return "scan shift, Q to SI"
    if re.search(r"reset|u_sync|u_first|u_second", end):
        return "synchronizer"
    if gated(check.get("source_clock_path", [])) != gated(check.get("target_clock_path", [])):
        return "logic, gated to ungated branch"
    return "logic, same kind of branch"


def clock_skew(check):
    source = check.get("source_clock_path") or []
    target = check.get("target_clock_path") or []
    if not source or not target:
        return None
    return (target[-1]["arrival"] - source[-1]["arrival"]) * 1e12


def depth(check):
    points = check.get("source_path") or []
    outputs = [p for p in points if p.get("instance") and p["pin"].rsplit("/", 1)[-1] in OUTPUT_PINS]
    return max(len(outputs) - 1, 0)


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("setup", "hold"):
        sys.exit(__doc__)
    side = sys.argv[1]
    count = int(sys.argv[3]) if len(sys.argv) == 4 else (10 if side == "setup" else 50)
    with open(sys.argv[2]) as report:
        checks = json.load(report).get("checks")
    if not checks:
        sys.exit("no paths in %s" % sys.argv[2])
    checks = [c for c in checks if c.get("path_group") in ("clk", "src_clk")]
    checks.sort(key=lambda c: c["slack"])
    if len(checks) < count:
        sys.exit("only %d register paths in %s, %d asked for" % (len(checks), sys.argv[2], count))
    checks = checks[:count]

    if side == "setup":
        print("| Slack (ps) | Depth | Start | End | Limited by |")
        print("|---|---|---|---|---|")
        for check in checks:
            print("| %.1f | %d | %s | %s | %s |" % (
                check["slack"] * 1e12, depth(check), check["startpoint"], check["endpoint"],
                setup_kind(check["startpoint"], check["endpoint"])))
        return

    kinds = collections.defaultdict(list)
    for check in checks:
        kinds[hold_kind(check)].append(check)
    print("| Kind | Endpoints | Worst (ps) | Clock skew, launch to capture (ps) |")
    print("|---|---|---|---|")
    for kind, members in sorted(kinds.items(), key=lambda item: -len(item[1])):
        skews = [s for s in (clock_skew(c) for c in members) if s is not None]
        spread = "%.1f to %.1f" % (min(skews), max(skews)) if skews else "-"
        print("| %s | %d | %.1f | %s |" % (kind, len(members), min(c["slack"] for c in members) * 1e12, spread))


if __name__ == "__main__":
    main()
