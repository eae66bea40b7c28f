#!/usr/bin/env python3
"""Check an eqcheck run of the ECO 1 netlist against release 1.2.

The run must end NOT-EQUIVALENT with a witness, and the points that it finds
unequal must be exactly the next state of result[2:0] in the three stages'
vertical filters, with no point left undecided, open or skipped.

    eco1_points.py FOLDER --status EXIT [--reference REFERENCE.v]

FOLDER holds the job's report.json and EXIT is eqcheck's exit status. Where
the golden is a word-level reference, REFERENCE.v names its register cells;
where it is a netlist, its points carry the registers' own names. Exits 0
when the run ends as expected, 1 otherwise.
"""

import argparse
import json
import os
import re
import sys

EXPECTED = sorted("u_stage%d.u_vfilter.result[%d]" % (stage, bit) for stage in (1, 2, 3) for bit in (0, 1, 2))
EXIT_MEANING = {
    0: "equivalent, so no point differs",
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or golden refused",
    5: "the tool could not run",
}


def reference_registers(path):
    """Register cells of the word-level reference, each with its Q net."""
    with open(path) as handle:
        text = handle.read()
    cells = re.finditer(r"\)\s*(\\?[^\s(]+)\s*\(\s*((?:\.\w+\([^;]*?\)\s*,?\s*)+)\);", text)
    registers = {}
    for cell in cells:
        q = re.search(r"\.Q\(\s*\\?([^\s)]+)\s*\)", cell.group(2))
        if q:
            registers[cell.group(1).lstrip("\\")] = q.group(1)
    return registers


def golden_register(point, registers):
    """_11603_[2]:data of the reference as u_stage1.u_vfilter.result[2]."""
    if registers is None:
        return candidate_register(point)
    match = re.fullmatch(r"\\?([^\s\[]+)\[(\d+)\]:data", point or "")
    if not match or match.group(1) not in registers:
        return None
    return "%s[%s]" % (registers[match.group(1)], match.group(2))


def candidate_register(point):
    """u_stage1.u_vfilter.result[2]$_DFF_P_:data as u_stage1.u_vfilter.result[2].

    Synthesis appends the cell kind after a dollar sign to every register it
    keeps, and the layout keeps those names.
    """
    match = re.fullmatch(r"\\?(\S+?)(\$\S*)?:data", point or "")
    return match.group(1) if match else None


def check(report, status, registers):
    faults = []
    if status != 1:
        faults.append("eqcheck exit %d: %s" % (status, EXIT_MEANING.get(status, "unknown")))
    if report.get("exit_code") != status:
        faults.append("report exit code %s, eqcheck exit %d" % (report.get("exit_code"), status))
    if report.get("verdict") != "NOT-EQUIVALENT" or report.get("end") != "fail":
        faults.append("verdict %s, end %s" % (report.get("verdict"), report.get("end")))

    comparison = report.get("comparison")
    if not isinstance(comparison, dict):
        return faults + ["no comparison in the report"], []
    witnesses = [entry for entry in comparison.get("differences", []) if entry.get("witness_complete")]
    if not witnesses:
        faults.append("no difference with a complete witness")
    for entry in witnesses:
        print("witness: golden %s, candidate %s, %s frames" % (entry.get("golden"), entry.get("candidate"), entry.get("frames")))

    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        counts = {key: points.get(key) for key in ("open", "agreed_open", "broken", "cell_mismatch", "one_sided")}
        counts.update(("skipped " + key, value) for key, value in points.get("skipped", {}).items())
        for key, value in counts.items():
            if value:
                faults.append("%s compare points %s: %s" % (design.get("role"), key, value))

    diagnosis = report.get("diagnosis")
    if not isinstance(diagnosis, dict) or not isinstance(diagnosis.get("failing"), list):
        return faults + ["no list of failing points in the report"], []
    if diagnosis.get("undecided") != 0:
        faults.append("%s points undecided" % diagnosis.get("undecided"))
    if diagnosis.get("failing_found") != len(diagnosis["failing"]):
        faults.append("%s failing points found, %d listed" % (diagnosis.get("failing_found"), len(diagnosis["failing"])))

    found = []
    for entry in diagnosis["failing"]:
        golden, candidate = entry.get("golden"), entry.get("candidate")
        name = golden_register(golden, registers)
        print("not equal: golden %s, candidate %s" % (golden, candidate))
        if name is None:
            faults.append("point %s is not a register of the reference" % golden)
        elif candidate_register(candidate) != name:
            faults.append("golden %s and candidate %s name different registers" % (golden, candidate))
        else:
            found.append(name)

    if len(found) != len(set(found)):
        faults.append("a register is listed twice")
    for name in sorted(set(found) - set(EXPECTED)):
        faults.append("unexpected point %s" % name)
    for name in sorted(set(EXPECTED) - set(found)):
        faults.append("missing point %s" % name)
    return faults, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("folder")
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--reference")
    arguments = parser.parse_args()

    path = os.path.join(arguments.folder, "report.json")
    unread = None
    try:
        with open(path) as handle:
            report = json.load(handle)
        registers = reference_registers(arguments.reference) if arguments.reference else None
    except OSError as error:
        unread = str(error)
    except ValueError as error:
        unread = "%s: %s" % (path, error)
    else:
        if not isinstance(report, dict):
            unread = "%s holds no report" % path

    if unread:
        faults, found = [unread], []
        if arguments.status != 1:
            faults.insert(0, "eqcheck exit %d: %s" % (arguments.status, EXIT_MEANING.get(arguments.status, "unknown")))
    else:
        print("verdict: %s (exit %s): %s" % (report.get("verdict"), report.get("exit_code"), report.get("why")))
        faults, found = check(report, arguments.status, registers)

    print("%d of the 9 expected points differ" % len(set(found) & set(EXPECTED)))
    for fault in faults:
        print("FAIL: %s" % fault)
    print("ECO POINTS %s" % ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
