#!/usr/bin/env python3
"""Hold the project's power and IR estimates to each level's bounds.

    python3 scripts/power_goals.py LEVEL FILE [LEVEL FILE ...]

FILE is a level's estimate (make power-estimate): lines "power_mw N ..." and
"ir_drop_percent N ...". The power bound is the max of the level's power_mw
goal in signoff/LEVEL.toml, and the IR bound is ir_drop_pct in
signoff/LEVEL.limits.toml. A missing figure or bound is a failure.
"""

import re
import sys
import tomllib


def figure(path, name):
    for line in open(path):
        match = re.match(name + r"\s+([0-9.]+)\b", line)
        if match:
            return float(match.group(1))
    raise ValueError(f"{path}: no {name}")


def main():
    pairs = sys.argv[1:]
    if not pairs or len(pairs) % 2:
        sys.exit(__doc__)
    failed = False
    for level, path in zip(pairs[0::2], pairs[1::2]):
        try:
            config = tomllib.load(open(f"signoff/{level}.toml", "rb"))
            limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
            power_max = [g["max"] for g in config.get("goal", []) if g.get("figure") == "power_mw"]
            if len(power_max) != 1:
                raise ValueError(f"signoff/{level}.toml: {len(power_max)} power_mw goals, not one")
            ir_max = limits["limits"]["ir_drop_pct"]
            power = figure(path, "power_mw")
            ir = figure(path, "ir_drop_percent")
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failed = True
            continue
        for name, value, bound, unit in (("power", power, power_max[0], "mW"),
                                         ("IR drop", ir, ir_max, "%")):
            verdict = "pass" if value <= bound else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {level}: {name} {value} {unit}, at most {bound} {unit}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
