#!/usr/bin/env python3
"""Arc-by-arc comparison of two sets of timing models of the block.

    compare_models.py OLD_DIR NEW_DIR NAME [NAME ...]

Each NAME (jimma_scl_SS.lib, say) is read from both folders. Arcs are keyed
by pin, related pin, timing type, sense and condition (when or sdf_cond),
plus the group's number among groups with the same key, and each table by
its kind (cell_rise, rise_constraint, ...). The two sets may come from
different layouts, so their tables may have other templates and index
points. Each table is therefore read with its axes and evaluated at one
reference point, by linear interpolation along each axis and linear
extrapolation beyond its ends: every transition at 20 ps and the output load
at 10 fF, the port load of the sign-off limits.

The first table gives, per model, the tables in both sets, those in one
only, the tables that differ by more than 0.5 ps at the reference point, and
the largest difference (after minus before) with its arc. A second table per
model lists its ten largest differences. Exits 1 if a file is missing, no
arc was read, or a table cannot be evaluated.
"""

import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')

REFERENCE = {
    "input_net_transition": 20.0,
    "related_pin_transition": 20.0,
    "constrained_pin_transition": 20.0,
    "total_output_net_capacitance": 10.0,
}
TIME_AXES = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
THRESHOLD = 0.5
LISTED = 10


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    """Nested groups as (name, args, attributes, children)."""
    items = tokens(text)
    position = 0

    def group(name, args):
        nonlocal position
        attributes = {}
        children = []
        while position < len(items):
            token = items[position]
            if token == "}":
                position += 1
                return (name, args, attributes, children)
            if token == ";":
                position += 1
                continue
            word = token
            position += 1
            if position < len(items) and items[position] == ":":
                value = items[position + 1].strip('"')
                attributes[word] = value
                position += 2
                continue
            if position < len(items) and items[position] == "(":
                position += 1
                values = []
                while items[position] != ")":
                    if items[position] != ",":
                        values.append(items[position].strip('"'))
                    position += 1
                position += 1
                if position < len(items) and items[position] == "{":
                    position += 1
                    children.append(group(word, values))
                else:
                    attributes.setdefault(word, []).append(values)
                continue
        return (name, args, attributes, children)

    return group("file", [])


def numbers(values):
    result = []
    for value in values:
        for part in value.split(","):
            part = part.strip()
            if part:
                result.append(float(part))
    return result


def units(library, path):
    time = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*(ps|ns)\s*", library[2].get("time_unit", ""), re.I)
    capacitance = library[2].get("capacitive_load_unit", [[]])[0]
    if not time or len(capacitance) != 2 or capacitance[1].lower() not in ("ff", "pf"):
        raise ValueError(f"{path}: no time_unit or capacitive_load_unit in ps/ns and fF/pF")
    time_scale = float(time.group(1)) * (1000.0 if time.group(2).lower() == "ns" else 1.0)
    capacitance_scale = float(capacitance[0]) * (1000.0 if capacitance[1].lower() == "pf" else 1.0)
    return time_scale, capacitance_scale


def templates(library):
    found = {}
    for name, args, attributes, _ in library[3]:
        if name != "lu_table_template" or not args:
            continue
        axes = []
        for number in (1, 2, 3):
            variable = attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = attributes.get(f"index_{number}")
            axes.append((variable, numbers(index[0]) if index else None))
        found[args[0]] = axes
    return found


def interpolate(axes, values, point):
    if not axes:
        return values[0]
    index = axes[0]
    stride = len(values) // len(index)
    rows = [values[number * stride:(number + 1) * stride] for number in range(len(index))]
    if len(index) == 1:
        return interpolate(axes[1:], rows[0], point[1:])
    segment = min(max(bisect.bisect_right(index, point[0]) - 1, 0), len(index) - 2)
    low, high = index[segment], index[segment + 1]
    below = interpolate(axes[1:], rows[segment], point[1:])
    above = interpolate(axes[1:], rows[segment + 1], point[1:])
    return below + (above - below) * (point[0] - low) / (high - low)


def evaluate(table, template_axes, time_scale, capacitance_scale, where):
    _, args, attributes, _ = table
    values = [value * time_scale for value in numbers(attributes["values"][0])]
    template = args[0] if args else ""
    if template == "scalar":
        axes = []
    elif template in template_axes:
        axes = template_axes[template]
    else:
        raise ValueError(f"{where}: template '{template}' is not defined")

    indices = []
    point = []
    for number, (variable, index) in enumerate(axes, start=1):
        own = attributes.get(f"index_{number}")
        if own:
            index = numbers(own[0])
        if not index:
            raise ValueError(f"{where}: no index_{number} for {variable}")
        if variable not in REFERENCE:
            raise ValueError(f"{where}: no reference value for {variable}")
        scale = time_scale if variable in TIME_AXES else capacitance_scale
        index = [value * scale for value in index]
        if any(high <= low for low, high in zip(index, index[1:])):
            raise ValueError(f"{where}: index_{number} does not rise")
        indices.append(index)
        point.append(REFERENCE[variable])

    expected = 1
    for index in indices:
        expected *= len(index)
    if len(values) != expected:
        raise ValueError(f"{where}: {len(values)} values for {expected} index points")
    return interpolate(indices, values, point)


def arcs(path):
    with open(path) as handle:
        root = parse(handle.read())
    libraries = [child for child in root[3] if child[0] == "library"]
    if not libraries:
        raise ValueError(f"{path}: no library group")
    library = libraries[0]
    time_scale, capacitance_scale = units(library, path)
    template_axes = templates(library)
    found = {}
    seen = {}

    def walk(node, pin):
        name, args, attributes, children = node
        if name in ("pin", "bus"):
            pin = args[0] if args else ""
        if name == "timing":
            condition = attributes.get("when") or attributes.get("sdf_cond", "")
            arc = (pin, attributes.get("related_pin", ""), attributes.get("timing_type", ""),
                   attributes.get("timing_sense", ""), condition)
            seen[arc] = seen.get(arc, 0) + 1
            for child in children:
                if "values" not in child[2]:
                    continue
                key = arc + (seen[arc], child[0])
                found[key] = evaluate(child, template_axes, time_scale, capacitance_scale,
                                      f"{path}: {describe(key)}")
        for child in children:
            walk(child, pin)

    walk(library, "")
    return found


def describe(key):
    pin, related, timing_type, sense, condition, occurrence, kind = key
    parts = [f"{pin} from {related}" if related else pin, timing_type]
    if sense:
        parts.append(sense)
    if condition:
        parts.append(f"sdf_cond {condition}")
    if occurrence > 1:
        parts.append(f"group {occurrence}")
    parts.append(kind)
    return ", ".join(parts)


def compare(old_path, new_path):
    old = arcs(old_path)
    new = arcs(new_path)
    if not old or not new:
        raise ValueError(f"no arcs read from {old_path if not old else new_path}")
    common = sorted(set(old) & set(new))
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    differences = [(new[key] - old[key], key) for key in common]
    differences.sort(key=lambda item: (-abs(item[0]), item[1]))
    changed = sum(1 for difference, _ in differences if abs(difference) > THRESHOLD)
    largest = [item for item in differences[:LISTED] if item[0] != 0.0]
    rows = [(describe(key), old[key], new[key], difference) for difference, key in largest]
    return len(common), only_old, only_new, changed, rows


def signed(value):
    return "0.000" if round(value, 3) == 0 else f"{value:+.3f}"


def list_table(title, header, rows):
    print(f".. list-table:: {title}".rstrip())
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    old_dir, new_dir, names = sys.argv[1], sys.argv[2], sys.argv[3:]

    summary = []
    details = []
    for name in names:
        try:
            common, only_old, only_new, changed, rows = compare(f"{old_dir}/{name}", f"{new_dir}/{name}")
        except (OSError, ValueError) as error:
            sys.exit(f"compare_models.py: {error}")
        largest, where = (rows[0][3], rows[0][0]) if rows else (0.0, "none")
        summary.append((name, common, len(only_old), len(only_new), changed, signed(largest), where))
        details.append((name, rows))
        for key in only_old:
            print(f"# {name}: only in {old_dir}: {describe(key)}", file=sys.stderr)
        for key in only_new:
            print(f"# {name}: only in {new_dir}: {describe(key)}", file=sys.stderr)

    print(f"Tables are evaluated at input, related and constrained pin transitions of "
          f"{REFERENCE['input_net_transition']:g} ps and an output load of "
          f"{REFERENCE['total_output_net_capacitance']:g} fF.")
    print()
    header = ("Model", "Tables in both", "Only before", "Only after",
              f"Tables that differ by more than {THRESHOLD} ps", "Largest difference (ps)", "Where")
    list_table("", header, summary)

    for name, rows in details:
        if not rows:
            print(f"No table of {name} differs at the reference point.")
            print()
            continue
        cells = [(arc, f"{before:.3f}", f"{after:.3f}", signed(difference))
                 for arc, before, after, difference in rows]
        list_table(f"{name}, largest differences", ("Arc and table", "Before (ps)", "After (ps)",
                                                    "Difference (ps)"), cells)


if __name__ == "__main__":
    main()
