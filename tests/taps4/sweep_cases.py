#!/usr/bin/env python3
"""Cases of random configurations that are not valid, at H_TAPS 4 to 8.

Each case holds one beat without src_cfg, up to six packets that are not
valid, each followed by a frame of random size and line order, and at the end
a valid packet and frame. With --enabled, renditions are enabled at random
under those packets, and the model's expectation for them means nothing: only
the assertions of the RTL and the end of the run are judged then. Without it
every rendition is disabled under them, so nothing but the last frame is
expected.

    python3 tests/taps4/sweep_cases.py DIR FIRST_SEED LAST_SEED [--enabled]

writes DIR/NAME.*.hex for each H_TAPS and seed, and DIR/runs.txt with a line
"NAME TAPS KIND" for each.
"""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "cases"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import make_cases as cases  # noqa: E402
import scl_model as model  # noqa: E402
from scl_model import Beat  # noqa: E402

PACKETS = 6


def sweep_case(taps, seed, enabled):
    model.set_h_taps(taps)
    try:
        rng = np.random.default_rng(1000 * taps + seed + (500 if enabled else 0))
        kind = "e" if enabled else "d"
        # rows of up to 2560 from 8 samples take far longer than the
        # watchdog's usual allowance
        case = cases.Case(f"sweep_{kind}{taps}_{seed}", slack=400)
        case.feed([Beat(0)])
        made = 0
        for _ in range(PACKETS):
            src_width = int(rng.choice([8, 12, 16, 24, 32, 48, 64, 96, 128, 200]))
            rends = []
            for n in range(model.RENDITIONS):
                width = int(rng.choice([4, 8, 16, 64, 128, 416, 640, 1280, 2560]))
                height = int(rng.choice([2, 4, 6, 8, 16, 40]))
                h_step = int(rng.choice([0x10000, 0x8000, 0x4000, 0x18000, 0x30000,
                                         int(rng.integers(0, 0x40000))]))
                v_step = int(rng.choice([0x10000, 0x8000, 0x20000, 0x30000,
                                         int(rng.integers(0, 0x40000))]))
                phases = [int(rng.integers(0, 0x40000)) if rng.random() < 0.3 else 0
                          for _ in range(4)]
                enable = int(enabled and rng.random() < 0.7)
                rends.append(cases.rendition(enable, width, height, h_step, v_step, phases))
            words = model.packet_words(src_width, rends)
            check = model.ScalerModel()
            check.run(model.packet_beats(words))
            if model.config_is_valid(check.config):
                continue
            made += 1
            case.feed(model.packet_beats(words))
            rows = int(rng.choice([3, 4, 6, 10, 20]))
            order = str(rng.choice(["yyc", "yc", "ycc", "cyy"]))
            case.feed(model.frame_beats(cases.picture(rng, src_width, rows, order=order,
                                                      style="noise")))
        width = 64
        cases.packet_for(case, width, cases.cascade(width, [(48, 12, 0x14000), (32, 8, 0x18000),
                                                            (16, 4, 0x20000)]))
        case.frame(cases.picture(rng, width, 16))
        return case, made
    finally:
        model.set_h_taps(8)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    folder, first, last = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    enabled = "--enabled" in sys.argv[4:]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "runs.txt"), "a") as runs:
        for taps in range(4, 9):
            for seed in range(first, last + 1):
                case, made = sweep_case(taps, seed, enabled)
                case.write(folder)
                runs.write(f"{case.name} {taps} {'enabled' if enabled else 'disabled'}\n")
                print(f"{case.name}: {made} packets that are not valid, {len(case.beats)} beats")


if __name__ == "__main__":
    main()
