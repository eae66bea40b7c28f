#!/usr/bin/env python3
"""Deliberate test bug: the spare cells of a layout DEF broken for the spare check.

    spare_fault.py output-connected DEF [OUT]   a spare inverter drives the A pin of the nearest logic gate
    spare_fault.py cluster-removed DEF [OUT]    a band cluster's cells and tie net are deleted

Without OUT the DEF is replaced. The new file is written beside it and then
renamed over it, so that a link to the original is never written through.
"""

import os
import re
import sys

BUFFER = re.compile(r"^(BUF|INV|HB)")
MEMBER = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)


def edit_section(text, name, edit):
    """Apply edit to the statements of one section and write its count again.
    The last piece is the text between the last statement and END."""
    header = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if not header:
        raise SystemExit("no %s section" % name)
    end = text.index("\nEND %s" % name, header.end())
    statements = edit(text[header.end():end].split(";"))
    count = sum(1 for statement in statements if statement.strip())
    return text[:header.start()] + "%s %d ;" % (name, count) + ";".join(statements) + text[end:]


def statement_name(statement):
    words = statement.split(None, 2)
    return words[1] if len(words) > 1 and words[0] == "-" else None


def places(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    return {name: (master, int(x), int(y)) for name, master, x, y in PLACEMENT.findall(text[start:end])}


def output_connected(text):
    """Move the A pin of the logic gate nearest to the first band cluster's
    first inverter onto a new net driven by that inverter's Y. Buffers and
    inverters are passed over, since they may lie on a scan path."""
    located = places(text)
    inverters = sorted(name for name in located if re.fullmatch(r"spare_b\d+_inv_\d+", name))
    if not inverters:
        raise SystemExit("no spare inverter in a band cluster")
    spare = inverters[0]
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    inputs = set()
    for statement in text[start:end].split(";"):
        head = statement.split("+", 1)[0]
        inputs.update(owner for owner, pin in MEMBER.findall(head) if pin == "A" and owner != "PIN")
    _, x, y = located[spare]
    candidates = [name for name in inputs if not name.startswith("spare_") and name in located
                  and not BUFFER.match(located[name][0])]
    if not candidates:
        raise SystemExit("no logic gate with an A pin")
    target = min(candidates, key=lambda name: abs(located[name][1] - x) + abs(located[name][2] - y))
    pin = re.compile(r"\(\s*%s\s+A\s*\)\s*" % re.escape(target))
    new_net = "eco_%s_y" % spare

    def edit(statements):
        for number, statement in enumerate(statements):
            plus = statement.find("+")
            head = statement if plus < 0 else statement[:plus]
            if pin.search(head):
                statements[number] = pin.sub("", head, count=1) + ("" if plus < 0 else statement[plus:])
                break
        statements.insert(len(statements) - 1, "\n    - %s ( %s Y ) ( %s A ) + USE SIGNAL " % (new_net, spare, target))
        return statements

    return edit_section(text, "NETS", edit), "%s Y now drives %s A on the new net %s" % (spare, target, new_net)


def cluster_removed(text):
    """Delete the middle band cluster, by name order, with its tie net."""
    clusters = sorted({match.group(1) for match in re.finditer(r"^\s*- spare_(b\d+)_tie ", text, re.M)})
    if not clusters:
        raise SystemExit("no band cluster")
    cluster = clusters[len(clusters) // 2]
    prefix = "spare_%s_" % cluster
    cells = {name for name in places(text) if name.startswith(prefix)}

    def drop_cells(statements):
        return [statement for statement in statements if statement_name(statement) not in cells]

    def drop_net(statements):
        return [statement for statement in statements if statement_name(statement) != prefix + "tie_low"]

    text = edit_section(text, "NETS", drop_net)
    text = edit_section(text, "COMPONENTS", drop_cells)
    return text, "cluster %s removed: %d cells and the net %stie_low" % (cluster, len(cells), prefix)


def main():
    modes = {"output-connected": output_connected, "cluster-removed": cluster_removed}
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in modes:
        raise SystemExit(__doc__)
    mode, path = sys.argv[1], sys.argv[2]
    out = sys.argv[3] if len(sys.argv) == 4 else path
    with open(path) as handle:
        text = handle.read()
    text, message = modes[mode](text)
    print(message)

    temporary = out + ".fault"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, out)


if __name__ == "__main__":
    main()
