#!/usr/bin/env python3
"""Deliberate test bug: one scan chain of a layout DEF rewired for the floorplan check.

    scan_chain_fault.py pointer-sync-end DEF [OUT]   a chain ends on a Gray pointer synchronizer's first stage
    scan_chain_fault.py reset-sync-end DEF [OUT]     a chain ends on the FIFO's reset synchronizer's first stage
    scan_chain_fault.py two-clocks DEF [OUT]         a clk flop is moved into a src_clk chain

Without OUT the DEF is replaced. The new file is written beside it and then
renamed over it, so that a link to the original is never written through.
"""

import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|INV|HB)")
FIRST_STAGES = {
    "pointer-sync-end": re.compile(r"u_(read|write)_pointer_sync\.first\\\[\d+\\\]"),
    "reset-sync-end": re.compile(r"u_fifo\.u_reset_sync\.first\$"),
}


def read(path):
    with open(path) as handle:
        text = handle.read()
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    start = text.index("\nNETS ")
    start = text.index(";", start) + 1
    end = text.index("\nEND NETS")
    statements = text[start:end].split(";")
    return text[:start], statements, text[end:], masters


class Nets:
    """Member lists of the NETS statements, with their text kept for rewriting."""

    def __init__(self, statements):
        self.statements = statements
        self.members = {}
        self.index = {}
        self.net_of = {}
        for number, statement in enumerate(statements):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            members = []
            position = 2
            while position + 3 < len(words) and words[position] == "(" and words[position + 3] == ")":
                members.append((words[position + 1], words[position + 2]))
                position += 4
            self.members[name] = members
            self.index[name] = number
            for member in members:
                self.net_of[member] = name
        self.changed = set()

    def move(self, member, to_net):
        source = self.net_of[member]
        self.members[source].remove(member)
        self.members[to_net].append(member)
        self.net_of[member] = to_net
        self.changed.update((source, to_net))

    def text(self):
        for name in self.changed:
            number = self.index[name]
            statement = self.statements[number]
            indent = statement[:len(statement) - len(statement.lstrip())]
            rest = statement.find(" +")
            tail = statement[rest:] if rest >= 0 else ""
            members = " ".join("( %s %s )" % member for member in self.members[name])
            self.statements[number] = "%s- %s %s%s" % (indent, name, members, tail)
        return ";".join(self.statements)


def chains(nets, masters):
    """Each chain from its scan_in port: its flops, and for each flop the
    scan-path member of its QN net (the last one reaches scan_out)."""
    result = {}
    for name, members in nets.members.items():
        for owner, port in members:
            if owner != "PIN" or not port.startswith("scan_in["):
                continue
            flops, links = [], []
            step = continuation(nets, masters, name)
            while step is not None and step[1] is not None:
                flops.append(step[1])
                step = continuation(nets, masters, nets.net_of[(step[1], "QN")])
                links.append(step[0] if step else None)
            if step is None or not flops:
                raise SystemExit("chain from %s is broken" % port)
            result[port[len("scan_in["):-1]] = {"flops": flops, "links": links}
    return result


def continuation(nets, masters, net):
    """The member that ends the scan path from a net, through buffers and
    inverters: an SI pin with its scan flop, or scan_out with None."""
    for owner, pin in nets.members[net]:
        if owner == "PIN" and pin.startswith("scan_out["):
            return (owner, pin), None
        if pin == "SI" and SCAN_FLOP.match(masters.get(owner, "")):
            return (owner, pin), owner
    for owner, pin in nets.members[net]:
        if owner != "PIN" and BUFFER.match(masters.get(owner, "")) and pin == "A":
            step = continuation(nets, masters, nets.net_of[(owner, "Y")])
            if step is not None:
                return step
    return None


def sync_end(nets, masters, first_stage):
    """Move a synchronizer first stage from the middle of its chain to its end."""
    for bit, chain in sorted(chains(nets, masters).items(), key=lambda item: int(item[0])):
        flops = chain["flops"]
        for position, flop in enumerate(flops[1:-1], start=1):
            if not first_stage.search(flop):
                continue
            after, end = chain["links"][position], chain["links"][-1]
            # the flops on either side are joined, and the stage goes last
            nets.move(after, nets.net_of[(flop, "SI")])
            nets.move((flop, "SI"), nets.net_of[end])
            nets.move(end, nets.net_of[(flop, "QN")])
            return "chain %s: %s moved from place %d of %d to the end" % (bit, flop, position + 1, len(flops))
    raise SystemExit("no synchronizer first stage in the middle of a chain")


def two_clocks(nets, masters, clock_roots):
    """Take one flop out of a clk chain and put it into a src_clk chain."""
    found = chains(nets, masters)
    by_clock = {}
    for bit, chain in sorted(found.items(), key=lambda item: int(item[0])):
        clocks = {clock_roots(flop) for flop in chain["flops"]}
        if len(clocks) == 1 and len(chain["flops"]) > 4:
            by_clock.setdefault(clocks.pop(), []).append(bit)
    if "src_clk" not in by_clock or "clk" not in by_clock:
        raise SystemExit("no src_clk chain and clk chain to join: %s" % by_clock)
    source, core = found[by_clock["src_clk"][0]], found[by_clock["clk"][0]]
    if len(source["flops"]) >= 500:
        raise SystemExit("the src_clk chain is full")
    taken_place = len(core["flops"]) // 2
    taken = core["flops"][taken_place]
    into_place = len(source["flops"]) // 2
    into = source["flops"][into_place]

    # out of the clk chain
    nets.move(core["links"][taken_place], nets.net_of[(taken, "SI")])
    # into the src_clk chain, after the flop at into_place
    after = source["links"][into_place]
    nets.move((taken, "SI"), nets.net_of[after])
    nets.move(after, nets.net_of[(taken, "QN")])
    return "%s moved from chain %s into chain %s after %s" % (
        taken, by_clock["clk"][0], by_clock["src_clk"][0], into)


def clock_tracer(nets, masters):
    driver = {}
    for name, members in nets.members.items():
        for owner, pin in members:
            if owner != "PIN" and pin in ("Y", "GCLK"):
                driver[name] = (owner, pin)
    ports = {name: [pin for owner, pin in members if owner == "PIN"] for name, members in nets.members.items()}

    def root(flop):
        net = nets.net_of.get((flop, "CLK"))
        for _ in range(200):
            if net is None:
                return None
            for port in ports.get(net, []):
                if port in ("clk", "src_clk"):
                    return port
            if net not in driver:
                return None
            owner, pin = driver[net]
            net = nets.net_of.get((owner, "CLK" if pin == "GCLK" else "A"))
        return None

    return root


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("pointer-sync-end", "reset-sync-end", "two-clocks"):
        raise SystemExit(__doc__)
    mode, path = sys.argv[1], sys.argv[2]
    out = sys.argv[3] if len(sys.argv) == 4 else path
    head, statements, tail, masters = read(path)
    nets = Nets(statements)
    if mode in FIRST_STAGES:
        print(sync_end(nets, masters, FIRST_STAGES[mode]))
    else:
        print(two_clocks(nets, masters, clock_tracer(nets, masters)))

    temporary = out + ".fault"
    with open(temporary, "w") as handle:
        handle.write(head + nets.text() + tail)
    os.replace(temporary, out)


if __name__ == "__main__":
    main()
