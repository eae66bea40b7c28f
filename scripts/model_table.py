#!/usr/bin/env python3
"""Timing models against the flat layout at the ports, as reStructuredText tables."""

import argparse
import csv
import os
import re
import subprocess
import sys
import time

SOURCE_INPUTS = r"src_(valid|data\[\d+\]|sof|eol|eof|chroma|cfg)"
RENDITION_OUTPUTS = r"rend\d_(valid|data\[\d+\]|sof|eol|eof|chroma)"

# (figure, quantity, ports, clock, worst of the ports)
FIGURES = [
    ("Setup, src_* inputs to src_clk (ps)", "setup", SOURCE_INPUTS, "src_clk", max),
    ("Hold, src_* inputs to src_clk (ps)", "hold", SOURCE_INPUTS, "src_clk", max),
    ("Setup, rendN_ready to clk (ps)", "setup", r"rend\d_ready", "clk", max),
    ("Hold, rendN_ready to clk (ps)", "hold", r"rend\d_ready", "clk", max),
    ("Setup, rst_n to clk (ps)", "setup", "rst_n", "clk", max),
    ("Setup, src_rst_n to src_clk (ps)", "setup", "src_rst_n", "src_clk", max),
    ("Setup, scan_in to clk (ps)", "setup", r"scan_in\[\d+\]", "clk", max),
    ("Hold, scan_in to clk (ps)", "hold", r"scan_in\[\d+\]", "clk", max),
    ("Setup, scan_in to src_clk (ps)", "setup", r"scan_in\[\d+\]", "src_clk", max),
    ("Hold, scan_in to src_clk (ps)", "hold", r"scan_in\[\d+\]", "src_clk", max),
    ("src_clk to src_ready, latest (ps)", "clock_to_output_max", "src_ready", "src_clk", max),
    ("src_clk to src_ready, earliest (ps)", "clock_to_output_min", "src_ready", "src_clk", min),
    ("clk to rendition outputs, latest (ps)", "clock_to_output_max", RENDITION_OUTPUTS, "clk", max),
    ("clk to rendition outputs, earliest (ps)", "clock_to_output_min", RENDITION_OUTPUTS, "clk", min),
    ("clk to scan_out, latest (ps)", "clock_to_output_max", r"scan_out\[\d+\]", "clk", max),
    ("clk to scan_out, earliest (ps)", "clock_to_output_min", r"scan_out\[\d+\]", "clk", min),
    ("src_clk to scan_out, latest (ps)", "clock_to_output_max", r"scan_out\[\d+\]", "src_clk", max),
    ("src_clk to scan_out, earliest (ps)", "clock_to_output_min", r"scan_out\[\d+\]", "src_clk", min),
    ("clk pin capacitance (fF)", "capacitance", "clk", "clk", max),
    ("src_clk pin capacitance (fF)", "capacitance", "src_clk", "src_clk", max),
    ("clk insertion delay, earliest (ps)", "insertion_min", "clk", "clk", min),
    ("clk insertion delay, latest (ps)", "insertion_max", "clk", "clk", max),
    ("src_clk insertion delay, earliest (ps)", "insertion_min", "src_clk", "src_clk", min),
    ("src_clk insertion delay, latest (ps)", "insertion_max", "src_clk", "src_clk", max),
]

# In shift mode the test controls are free, and test_mode's reset bypass takes
# src_rst_n into the clk domain too.
SHIFT_FIGURES = FIGURES[:6] + [
    ("Setup, src_rst_n to clk (ps)", "setup", "src_rst_n", "clk", max),
    ("Setup, scan_en to clk (ps)", "setup", "scan_en", "clk", max),
    ("Hold, scan_en to clk (ps)", "hold", "scan_en", "clk", max),
    ("Setup, scan_en to src_clk (ps)", "setup", "scan_en", "src_clk", max),
    ("Hold, scan_en to src_clk (ps)", "hold", "scan_en", "src_clk", max),
    ("Setup, test_mode to clk (ps)", "setup", "test_mode", "clk", max),
    ("Hold, test_mode to clk (ps)", "hold", "test_mode", "clk", max),
    ("Setup, test_mode to src_clk (ps)", "setup", "test_mode", "src_clk", max),
    ("Hold, test_mode to src_clk (ps)", "hold", "test_mode", "src_clk", max),
] + FIGURES[6:]

MODES = {"func": ("Functional mode", "", FIGURES), "shift": ("Shift mode", "shift_", SHIFT_FIGURES)}

# Liberty arcs and the figures that measure them
ARC_FIGURES = {
    "setup_rising": ["setup"],
    "hold_rising": ["hold"],
    "rising_edge": ["clock_to_output_max", "clock_to_output_min"],
}
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}

RELATIVE = 0.01
ABSOLUTE = 0.5


def read_figures(path, view):
    figures = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            figures[(row["quantity"], row["port"], row["clock"])] = float(row[view])
    if not figures:
        sys.exit(f"model_table.py: no figures in {path}")
    return figures


def model_arcs(liberty):
    """The (quantity, pin, clock) that the model's arcs call for."""
    with open(liberty) as file:
        text = file.read()
    wanted = set()
    for block in re.split(r"\n\s*pin\s*\(", text)[1:]:
        pin = block.split(")", 1)[0].strip().strip('"')
        for timing in re.split(r"\btiming\s*\(\s*\)\s*\{", block)[1:]:
            head = timing.split("{", 1)[0]
            kind = re.search(r"timing_type\s*:\s*(\w+)", head)
            related = re.search(r'related_pin\s*:\s*"?([^";\s]+)', head)
            if not kind or kind.group(1) in CLOCK_ARCS:
                continue
            if kind.group(1) not in ARC_FIGURES or not related:
                sys.exit(f"model_table.py: {liberty}: pin {pin} has a {kind.group(1)} arc that the check does not measure")
            for quantity in ARC_FIGURES[kind.group(1)]:
                wanted.add((quantity, pin, related.group(1)))
    if not wanted:
        sys.exit(f"model_table.py: no arcs in {liberty}")
    return wanted


def conditions(liberty):
    with open(liberty) as file:
        text = file.read(4000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        sys.exit(f"model_table.py: no nominal voltage or temperature in {liberty}")
    return f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def table(timing, handoff, mode, corner, misses):
    title, prefix, figures = MODES[mode]
    name = f"{prefix}{corner}"
    flat = read_figures(os.path.join(timing, f"flat_{name}.csv"), "flat")
    model = read_figures(os.path.join(timing, f"model_{name}.csv"), "model")
    liberty = os.path.join(handoff, f"jimma_scl_{name}.lib")

    # the same figures in both views, and one for every arc of the model
    if set(flat) != set(model):
        sys.exit(f"model_table.py: {name}: a figure is in one view only: "
                 f"{sorted(set(flat) ^ set(model))[:5]}")
    unmeasured = model_arcs(liberty) - set(flat)
    if unmeasured:
        sys.exit(f"model_table.py: {name}: arcs of the model without a figure: {sorted(unmeasured)[:5]}")

    print()
    print(f".. list-table:: {title}, {corner}, {conditions(liberty)}")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    print("     - Model")
    print("     - Layout")
    print("     - Largest difference")
    shown = set()
    for figure, quantity, ports, clock, worst in figures:
        keys = [key for key in flat if key[0] == quantity and key[2] == clock and re.fullmatch(ports, key[1])]
        if not keys:
            sys.exit(f"model_table.py: {name}: no figure for {figure}")
        shown.update(keys)
        largest = max(keys, key=lambda key: abs(model[key] - flat[key]))
        for key in keys:
            difference = model[key] - flat[key]
            if abs(difference) > max(RELATIVE * abs(flat[key]), ABSOLUTE):
                misses.append(f"{name} {quantity} {key[1]} to {clock}: model {model[key]:.2f}, "
                              f"layout {flat[key]:.2f}")
        difference = model[largest] - flat[largest]
        where = f" ({largest[1]})" if len(keys) > 1 else ""
        digits = 2 if figure.endswith("(fF)") else 1
        print(f"   * - {figure}")
        print(f"     - {worst(model[key] for key in keys):.{digits}f}")
        print(f"     - {worst(flat[key] for key in keys):.{digits}f}")
        print(f"     - {difference:+.2f}{where}")
    if set(flat) - shown:
        sys.exit(f"model_table.py: {name}: figures in no row of the table: {sorted(set(flat) - shown)[:5]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="folder of flat_VIEW.csv and model_VIEW.csv")
    parser.add_argument("handoff", help="folder of the Liberty models")
    parser.add_argument("--func", nargs="*", default=[], metavar="CORNER")
    parser.add_argument("--shift", nargs="*", default=[], metavar="CORNER")
    arguments = parser.parse_args()
    if not arguments.func and not arguments.shift:
        sys.exit("model_table.py: no corner given")

    # the commit, and any local change to what the figures depend on
    commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--", "scripts/port_timing.tcl",
                              "flow/views.tcl", "flow/final.tcl", "scripts/model_table.py",
                              os.environ.get("SDC_FUNC", "constraints/func.sdc"),
                              os.environ.get("SDC_SHIFT", "constraints/shift.sdc")],
                             capture_output=True, text=True).stdout.split()[1::2]
    if changed:
        commit += " with local changes to " + ", ".join(changed)
    layout = os.path.join(os.environ.get("RESULTS_DIR", "build/pnr"), "final.odb")
    written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(layout)))
    print(f"Made by ``make model-check`` at commit {commit}, on the final layout "
          f"written {written} UTC.")

    misses = []
    for mode in ("func", "shift"):
        for corner in getattr(arguments, mode):
            table(arguments.timing, arguments.handoff, mode, corner, misses)

    for miss in misses:
        print(f"model_table.py: beyond 1% and 0.5 ps: {miss}", file=sys.stderr)
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
