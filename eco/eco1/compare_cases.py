#!/usr/bin/env python3
"""Release 1.2's cases against those that the ECO 1 copy writes, and the copy's edges case."""

import argparse
import importlib.util
import os
import sys

import numpy as np

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
RENDITIONS = 3
STIMULUS = ("plan", "src")

# expected stream word types, in bits [19:16], as tests/cases/make_cases.py writes them
SAMPLE = 0

# reserved codes of the serial link behind the renditions
RESERVED_LOW = 3
RESERVED_HIGH = 1020

# frames of the edges case, in the order that make_cases.py sends them
EDGES_FRAMES = ("steps 0 to 1023", "steps 64 to 940", "levels at the bounds")
COMPONENTS = ("Y", "Cb", "Cr")


def read_words(path):
    with open(path) as text:
        return [int(line, 16) for line in text if line.strip() and not line.startswith("//")]


def case_names(folder):
    return sorted(name[:-len(".plan.hex")] for name in os.listdir(folder) if name.endswith(".plan.hex"))


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


# release cases against the copy's

def compare_rendition(old_path, new_path, problems):
    """Changed samples of one expected stream, or None when the streams can't be paired."""
    old = np.asarray(read_words(old_path), dtype=np.int64)
    new = np.asarray(read_words(new_path), dtype=np.int64)
    name = os.path.basename(new_path)
    samples = new[new >> 16 == SAMPLE] & 0x3FF
    outside = int(np.sum((samples <= RESERVED_LOW) | (samples >= RESERVED_HIGH)))
    if outside:
        problems.append(f"{name}: {outside} expected samples at reserved codes")
    if len(old) != len(new):
        problems.append(f"{name}: {len(new)} words, release has {len(old)}")
        return None
    # only the sample value may change, never a word type, flag or count
    if np.any((old ^ new) & ~0x3FF) or np.any((old != new) & (old >> 16 != SAMPLE)):
        problems.append(f"{name}: words other than sample values differ")
        return None
    return int(np.sum(old != new)), int(np.sum(old >> 16 == SAMPLE))


def compare(release, copy):
    problems = []
    rows = []
    totals = np.zeros((RENDITIONS, 2), dtype=np.int64)
    names = case_names(release)
    if not names:
        problems.append(f"no cases in {release}")
    for name in names:
        for kind in STIMULUS:
            old_path = os.path.join(release, f"{name}.{kind}.hex")
            new_path = os.path.join(copy, f"{name}.{kind}.hex")
            missing = [path for path in (old_path, new_path) if not os.path.isfile(path)]
            if missing:
                problems.extend(f"{path}: missing" for path in missing)
            elif open(old_path, "rb").read() != open(new_path, "rb").read():
                problems.append(f"{name}.{kind}.hex: stimulus differs from release 1.2")
        row = [name]
        changed_case = samples_case = 0
        for n in range(RENDITIONS):
            old_path = os.path.join(release, f"{name}.rend{n}.hex")
            new_path = os.path.join(copy, f"{name}.rend{n}.hex")
            missing = [path for path in (old_path, new_path) if not os.path.isfile(path)]
            if missing:
                problems.extend(f"{path}: missing" for path in missing)
                row.append("missing")
                continue
            counts = compare_rendition(old_path, new_path, problems)
            if counts is None:
                row.append("unpaired")
                continue
            changed, samples = counts
            totals[n] += counts
            changed_case += changed
            samples_case += samples
            row.append(f"{changed} of {samples}")
        row.append(f"{changed_case} of {samples_case}")
        rows.append(row)
    row = ["all"] + [f"{changed} of {samples}" for changed, samples in totals]
    row.append(f"{totals[:, 0].sum()} of {totals[:, 1].sum()}")
    rows.append(row)

    header = ["Case"] + [f"rend{n}" for n in range(RENDITIONS)] + ["Total"]
    print(list_table("Expected samples changed by ECO 1", header, rows))
    added = sorted(set(case_names(copy)) - set(names))
    if added:
        print()
        print("cases of the copy alone: " + ", ".join(added))
    return problems


# edges case through release 1.2's model

def release_model():
    spec = importlib.util.spec_from_file_location("release_model", os.path.join(ROOT, "model", "scl_model.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def components(model, frame):
    """Sample values and their component (0 luma, 1 Cb, 2 Cr) of one rendition frame."""
    words = np.asarray(frame, dtype=np.int64)
    ends = np.flatnonzero(words & model.EOL)
    starts = np.concatenate([[0], ends[:-1] + 1])
    position = np.arange(len(words)) - np.repeat(starts, ends - starts + 1)
    chroma = (words & model.CHROMA) != 0
    component = np.where(chroma, 1 + position % 2, 0)
    return words & 0x3FF, component


def check_edges(folder, name):
    model = release_model()
    problems = []
    beats = read_words(os.path.join(folder, f"{name}.src.hex"))
    scaler = model.ScalerModel()
    for word in beats:
        scaler.beat(model.Beat.from_word(word))
    output = scaler.take_output()

    header = ["Rendition", "Frame"] + [f"{c} low, high" for c in COMPONENTS]
    rows = []
    for n in range(RENDITIONS):
        if len(output[n]) != len(EDGES_FRAMES):
            problems.append(f"rend{n}: {len(output[n])} frames from release 1.2's model, "
                            f"expected {len(EDGES_FRAMES)}")
            continue
        for number, frame in enumerate(output[n]):
            values, component = components(model, frame)
            row = [f"rend{n}", EDGES_FRAMES[number]]
            for c, label in enumerate(COMPONENTS):
                part = values[component == c]
                low = int(np.sum(part <= RESERVED_LOW))
                high = int(np.sum(part >= RESERVED_HIGH))
                row.append(f"{low}, {high} of {len(part)}")
                if not low or not high:
                    problems.append(f"rend{n} {label}, {EDGES_FRAMES[number]}: "
                                    f"{low} samples at 0 .. 3 and {high} at 1020 .. 1023")
            rows.append(row)

    # the copy's own expectation stays within the new bounds
    for n in range(RENDITIONS):
        words = np.asarray(read_words(os.path.join(folder, f"{name}.rend{n}.hex")), dtype=np.int64)
        samples = words[words >> 16 == SAMPLE] & 0x3FF
        outside = int(np.sum((samples <= RESERVED_LOW) | (samples >= RESERVED_HIGH)))
        if not len(samples) or outside:
            problems.append(f"{name}.rend{n}.hex: {len(samples)} samples, {outside} at reserved codes")

    print(list_table(f"Reserved codes sent by release 1.2's model on the {name} case", header, rows))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--copy", default=os.path.join(ROOT, "build", "eco1", "src", "tests", "cases"))
    parser.add_argument("--edges", metavar="NAME", nargs="?", const="edges",
                        help="check that release 1.2's model sends reserved codes on this case of the copy")
    args = parser.parse_args()

    if args.edges:
        problems = check_edges(args.copy, args.edges)
    else:
        problems = compare(args.release, args.copy)
    for problem in problems:
        print(f"FAIL: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
