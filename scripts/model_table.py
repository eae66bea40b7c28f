#!/usr/bin/env python3
"""Timing models against the flat layout at the ports, as reStructuredText tables."""

import argparse
import csv
import os
import re
import subprocess
import sys
import time

# (figure, quantity, ports, worst of the ports)
FIGURES = [
    ("Setup, src_* inputs to src_clk (ps)", "setup", "src_", max),
    ("Hold, src_* inputs to src_clk (ps)", "hold", "src_", max),
    ("Setup, rendN_ready to clk (ps)", "setup", "rend", max),
    ("Hold, rendN_ready to clk (ps)", "hold", "rend", max),
    ("src_clk to src_ready, latest (ps)", "clock_to_output_max", "src_", max),
    ("src_clk to src_ready, earliest (ps)", "clock_to_output_min", "src_", min),
    ("clk to rendition outputs, latest (ps)", "clock_to_output_max", "rend", max),
    ("clk to rendition outputs, earliest (ps)", "clock_to_output_min", "rend", min),
    ("clk pin capacitance (fF)", "capacitance", "clk", max),
    ("src_clk pin capacitance (fF)", "capacitance", "src_clk", max),
    ("clk insertion delay, earliest (ps)", "insertion_min", "clk", min),
    ("clk insertion delay, latest (ps)", "insertion_max", "clk", max),
    ("src_clk insertion delay, earliest (ps)", "insertion_min", "src_clk", min),
    ("src_clk insertion delay, latest (ps)", "insertion_max", "src_clk", max),
]

RELATIVE = 0.01
ABSOLUTE = 0.5


def read_figures(path, view):
    figures = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            figures[(row["quantity"], row["port"])] = float(row[view])
    if not figures:
        sys.exit(f"model_table.py: no figures in {path}")
    return figures


def matches(port, ports):
    if ports in ("clk", "src_clk"):
        return port == ports
    return port.startswith(ports)


def conditions(liberty):
    with open(liberty) as file:
        text = file.read(4000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        sys.exit(f"model_table.py: no nominal voltage or temperature in {liberty}")
    return f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="folder of flat_CORNER.csv and model_CORNER.csv")
    parser.add_argument("handoff", help="folder of the Liberty models")
    parser.add_argument("corners", nargs="+")
    arguments = parser.parse_args()

    # the commit, and any local change to what the figures depend on
    commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--", "scripts/port_timing.tcl",
                              "flow/views.tcl", "flow/final.tcl", "scripts/model_table.py",
                              os.environ.get("SDC_FUNC", "constraints/func.sdc")],
                             capture_output=True, text=True).stdout.split()[1::2]
    if changed:
        commit += " with local changes to " + ", ".join(changed)
    layout = os.path.join(os.environ.get("RESULTS_DIR", "build/pnr"), "final.odb")
    written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(layout)))
    print(f"Made by ``make model-check`` at commit {commit}, on the final layout "
          f"written {written} UTC.")

    misses = []
    for corner in arguments.corners:
        flat = read_figures(os.path.join(arguments.timing, f"flat_{corner}.csv"), "flat")
        model = read_figures(os.path.join(arguments.timing, f"model_{corner}.csv"), "model")
        if set(flat) != set(model):
            sys.exit(f"model_table.py: {corner}: the views give different figures: "
                     f"{sorted(set(flat) ^ set(model))[:5]}")
        liberty = os.path.join(arguments.handoff, f"jimma_scl_{corner}.lib")
        print()
        print(f".. list-table:: {corner}, {conditions(liberty)}")
        print("   :header-rows: 1")
        print()
        print("   * - Figure")
        print("     - Model")
        print("     - Layout")
        print("     - Largest difference")
        for figure, quantity, ports, worst in FIGURES:
            keys = [key for key in flat if key[0] == quantity and matches(key[1], ports)]
            if not keys:
                sys.exit(f"model_table.py: {corner}: no figure for {figure}")
            largest = max(keys, key=lambda key: abs(model[key] - flat[key]))
            for key in keys:
                difference = model[key] - flat[key]
                if abs(difference) > max(RELATIVE * abs(flat[key]), ABSOLUTE):
                    misses.append(f"{corner} {quantity} {key[1]}: model {model[key]:.2f}, "
                                  f"layout {flat[key]:.2f}")
            difference = model[largest] - flat[largest]
            where = f" ({largest[1]})" if len(keys) > 1 else ""
            print(f"   * - {figure}")
            digits = 2 if figure.endswith("(fF)") else 1
            print(f"     - {worst(model[key] for key in keys):.{digits}f}")
            print(f"     - {worst(flat[key] for key in keys):.{digits}f}")
            print(f"     - {difference:+.2f}{where}")

    for miss in misses:
        print(f"model_table.py: beyond 1% and 0.5 ps: {miss}", file=sys.stderr)
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
