#!/usr/bin/env python3
"""Arc-by-arc comparison of two sets of timing models of the block.

    compare_models.py OLD_DIR NEW_DIR NAME [NAME ...]

Each NAME (jimma_scl_SS.lib, say) is read from both folders. Arcs are keyed
by pin, related pin, timing type and sense, and each table by its kind
(cell_rise, rise_constraint, ...). The table gives, per model, the arcs in
both, those in one only, the tables whose values differ, and the largest
difference with its arc. Exits 1 if a file is missing or no arc was read.
"""

import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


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


def arcs(path):
    with open(path) as handle:
        root = parse(handle.read())
    found = {}

    def walk(node, pin):
        name, args, attributes, children = node
        if name in ("pin", "bus"):
            pin = args[0] if args else ""
        if name == "timing":
            key = (pin, attributes.get("related_pin", ""), attributes.get("timing_type", ""),
                   attributes.get("timing_sense", ""))
            for child in children:
                table, _, table_attributes, _ = child
                values = table_attributes.get("values")
                if values:
                    found[key + (table,)] = numbers(values[0])
        for child in children:
            walk(child, pin)

    walk(root, "")
    return found


def compare(old_path, new_path):
    old = arcs(old_path)
    new = arcs(new_path)
    if not old or not new:
        raise ValueError(f"no arcs read from {old_path if not old else new_path}")
    common = sorted(set(old) & set(new))
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    changed = 0
    largest = 0.0
    where = None
    for key in common:
        if len(old[key]) != len(new[key]):
            changed += 1
            largest = float("inf")
            where = key
            continue
        difference = max(abs(a - b) for a, b in zip(old[key], new[key]))
        if difference > 0:
            changed += 1
        if difference > largest:
            largest = difference
            where = key
    return len(common), only_old, only_new, changed, largest, where


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    old_dir, new_dir, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    rows = []
    for name in names:
        common, only_old, only_new, changed, largest, where = compare(f"{old_dir}/{name}", f"{new_dir}/{name}")
        arc = "none" if where is None else f"{where[0]} from {where[1] or '-'}, {where[2]}, {where[4]}"
        rows.append((name, common, len(only_old), len(only_new), changed, f"{largest:.2f}", arc))
        for key in only_old:
            print(f"# {name}: only in {old_dir}: {key}", file=sys.stderr)
        for key in only_new:
            print(f"# {name}: only in {new_dir}: {key}", file=sys.stderr)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ("Model", "Tables in both", "Only before", "Only after", "Tables that differ",
              "Largest difference (ps)", "Where")
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
