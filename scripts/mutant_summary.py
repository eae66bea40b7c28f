#!/usr/bin/env python3
"""Score the project's own mutants against the bars of the sign-off's mutants.

    python3 scripts/mutant_summary.py RESULTS

RESULTS holds one line per mutant, "killed|survived|unbuilt N KIND ...". A
mutant that does not build is not counted. The bench must kill 85% of the
built "any" mutants and 70% of the built "control" ones. A line that can't
be read, or a kind with no built mutant, is a failure.
"""

import re
import sys

BARS = {"any": 0.85, "control": 0.70}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    counts = {kind: {"killed": 0, "survived": 0, "unbuilt": 0} for kind in BARS}
    survivors = []
    failed = False
    for line in open(sys.argv[1]):
        match = re.match(r"(killed|survived|unbuilt) (\d+) (any|control)\b", line)
        if not match:
            print(f"FAIL: unread line: {line.rstrip()}")
            failed = True
            continue
        verdict, number, kind = match.groups()
        counts[kind][verdict] += 1
        if verdict == "survived":
            survivors.append(line.rstrip())
    for kind, bar in BARS.items():
        built = counts[kind]["killed"] + counts[kind]["survived"]
        if not built:
            print(f"FAIL {kind}: no built mutant")
            failed = True
            continue
        share = counts[kind]["killed"] / built
        verdict = "pass" if share >= bar else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {kind}: {counts[kind]['killed']} of {built} built mutants killed "
              f"({share:.0%}, at least {bar:.0%}); {counts[kind]['unbuilt']} did not build")
    for line in survivors:
        print(f"survivor: {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
