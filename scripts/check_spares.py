#!/usr/bin/env python3
"""Spare cells of a placed or routed jimma_scl layout, read from its DEF.

    check_spares.py LAYOUT.def [--lef FILE ...]

The LEF files default to the kit's RVT and LVT cells under $FLOW_HOME. Every
item is printed, and the exit code is 1 if any failed or if a file, a section
or a statement cannot be read.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# targets of the specification
PITCH_X = 40.0
PITCH_Y = 24.0
REACH = 32.0
LVT_NEAR = 10.0
INGRESS_CLUSTERS = (2, 4)
# Clusters are inserted at their grid points and then legalized with the rest,
# so their centres may move by a site or a row or two.
LEGALIZATION = 2.0
RVT_MIX = {"inv": 4, "buf": 2, "nand2": 4, "nor2": 4, "aoi22": 2, "oai22": 2, "xor2": 2, "ao21": 2, "sdf": 2}
LVT_MIX = {"inv": 2, "buf": 2, "nand2": 2, "nor2": 2, "aoi22": 1, "oai22": 1, "xor2": 1, "ao21": 1}
KIND_MASTER = {"inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2", "aoi22": "AOI22",
               "oai22": "OAI22", "xor2": "XOR2", "ao21": "AO21", "sdf": "SDFH"}
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
MACRO_MASTER = "fakeram_256x128"
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"spare_(?P<cluster>[bixv]\d+)_(?:(?P<kind>[a-z0-9]+)_\d+|tie)")
GRID_NAME = re.compile(r"b(\d)(\d+)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
READY = re.compile(r"^(u_rate\.u_port\d+\.port_stall|u_rate\.stall_mid\\\[|u_ingress\.stall\$|u_ingress\.read_enable\$)")
READY_REGISTERS = 8
SUM = re.compile(r"^(u_stage\d+)\.u_hfilter\.reduced_sum\\\[")
STAGES = 3


class Failure(Exception):
    pass


# LEF: cell sizes and signal pin directions
def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise Failure("%s: %s has no SIZE" % (path, name))
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise Failure("%s: pin %s of %s has no DIRECTION" % (path, pin, name))
                pins[pin] = direction.group(1)
            directions[name] = pins
    if not sizes:
        raise Failure("no MACRO in the LEF files")
    return sizes, directions


# DEF
def section(text, name, path):
    """The statements of a DEF section, each with its offset in the text."""
    start = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    end = text.find("\nEND %s" % name, start.end() if start else 0)
    if not start or end < 0:
        raise Failure("%s has no %s section" % (path, name))
    statements, offset = [], start.end()
    for piece in text[start.end():end].split(";"):
        if piece.strip():
            statements.append((offset + len(piece) - len(piece.lstrip()), piece))
        offset += len(piece) + 1
    if len(statements) != int(start.group(1)):
        raise Failure("%s: %s %s holds %d statements" % (path, name, start.group(1), len(statements)))
    return statements


def unreadable(text, path, offset, statement):
    line = text.count("\n", 0, offset) + 1
    return Failure("%s:%d cannot be read: %s" % (path, line, " ".join(statement.split())[:100]))


ROW = re.compile(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+\s*;")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)(?:\s|$)")
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*")
MEMBER = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_components(text, path, dbu):
    """Name to (master, x, y, orientation), x and y in um, or to (master,
    None, None, None) when the component is not placed."""
    result = {}
    for offset, statement in section(text, "COMPONENTS", path):
        match = COMPONENT.fullmatch(statement)
        if not match:
            raise unreadable(text, path, offset, statement)
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if place:
            result[name] = (master, int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3))
        elif re.search(r"\b(PLACED|FIXED|COVER)\b", rest):
            raise unreadable(text, path, offset, statement)
        else:
            result[name] = (master, None, None, None)
    return result


def read_nets(text, path):
    """Net name to its members, (instance, pin) or ("PIN", port). Routing
    after the first + is not read."""
    result = {}
    for offset, statement in section(text, "NETS", path):
        plus = statement.find("+")
        match = NET_HEAD.fullmatch(statement if plus < 0 else statement[:plus])
        if not match:
            raise unreadable(text, path, offset, statement)
        result[match.group(1)] = MEMBER.findall(match.group(2))
    return result


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise Failure("%s has no UNITS" % path)
    dbu = int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW .*$", text, re.M):
        row = ROW.fullmatch(match.group(0).strip())
        if not row:
            raise unreadable(text, path, match.start(), match.group(0))
        x, y, columns, step = (int(value) for value in row.groups())
        rows.append((x / dbu, y / dbu, (x + columns * step) / dbu))
    if rows:
        core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows))
    else:
        die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not die:
            raise Failure("%s has no ROW and no DIEAREA" % path)
        x1, y1, x2, _ = (int(value) / dbu for value in die.groups())
        core = (x1, y1, x2)
    return core, read_components(text, path, dbu), read_nets(text, path)


# geometry
def centre(cell, sizes):
    master, x, y, orient = cell
    if master not in sizes:
        raise Failure("no LEF for %s" % master)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def mean(points):
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def nearest(point, centroids):
    return min((abs(point[0] - x) + abs(point[1] - y), name) for name, (x, y) in centroids.items())


def covered(band, points, margin):
    """Whether boxes of half a pitch plus margin around the points cover the band."""
    x0, y0, x1, y1 = band
    boxes = [(x - PITCH_X / 2 - margin, y - PITCH_Y / 2 - margin, x + PITCH_X / 2 + margin, y + PITCH_Y / 2 + margin)
             for x, y in points]
    edges = sorted({x0, x1} | {edge for box in boxes for edge in (box[0], box[2]) if x0 < edge < x1})
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        top = y0
        for bottom, upper in sorted((box[1], box[3]) for box in boxes if box[0] <= middle <= box[2]):
            if bottom > top:
                break
            top = max(top, upper)
        if top < y1:
            return False
    return True


def cover_margin(band, points):
    """The least margin beyond half a pitch at which the points cover the band."""
    low, high = -min(PITCH_X, PITCH_Y) / 2, max(band[2] - band[0], band[3] - band[1])
    if not points or not covered(band, points, high):
        return float("inf")
    while high - low > 0.01:
        middle = (low + high) / 2
        low, high = (low, middle) if covered(band, points, middle) else (middle, high)
    return high


def short(name):
    return re.sub(r"\$.*$", "", name).replace("\\", "")


def listed(problems):
    if not problems:
        return ""
    more = "; and %d more" % (len(problems) - 4) if len(problems) > 4 else ""
    return "; " + "; ".join(problems[:4]) + more


# items
def check_clusters(clusters, cells, report):
    problems, wrong_vt = [], []
    thresholds = Counter()
    for cluster, names in sorted(clusters.items()):
        lvt = cluster.startswith("v")
        mix = LVT_MIX if lvt else RVT_MIX
        kinds = Counter()
        for name in names:
            master = cells[name][0]
            kind = SPARE.fullmatch(name).group("kind") or "tie"
            kinds[kind] += 1
            vt = VT.search(master)
            thresholds[vt.group(1) if vt else "other"] += 1
            if kind == "tie":
                if master != TIE_MASTER:
                    problems.append("%s is %s" % (name, master))
            elif kind not in mix or not master.startswith(KIND_MASTER[kind]):
                problems.append("%s is %s" % (name, master))
            elif not vt or vt.group(1) != ("L" if lvt else "R"):
                wrong_vt.append("%s is %s" % (name, master))
        if kinds != Counter(mix, tie=1):
            problems.append("%s holds %s" % (cluster, " ".join("%d %s" % (kinds[k], k) for k in sorted(kinds))))
    letters = Counter(cluster[0] for cluster in clusters)
    report("clusters: %d (%s), %d faults against the mix of 24 RVT or 12 LVT cells and a tie%s"
           % (len(clusters), ", ".join("%d %s" % (letters[letter], letter) for letter in "bixv"), len(problems),
              listed(problems)), not problems)
    report("threshold voltages of the spares: RVT %d, LVT %d, SLVT %d, %d gates off their cluster's"
           " (_R in b, i and x, _L in v)%s"
           % (thresholds["R"], thresholds["L"], thresholds["SL"], len(wrong_vt), listed(wrong_vt)),
           not thresholds["SL"] and not thresholds["other"] and not wrong_vt)


def check_grid(band, centroids, report):
    grid = {}
    for name, place in centroids.items():
        match = GRID_NAME.fullmatch(name)
        if match:
            grid[int(match.group(1)), int(match.group(2))] = place
    if not grid:
        report("grid: no b cluster", False)
        return
    rows = max(row for row, _ in grid) + 1
    columns = max(column for _, column in grid) + 1
    missing = ["b%d%d" % (row, column) for row in range(rows) for column in range(columns) if (row, column) not in grid]
    x_gaps = [abs(grid[row, column + 1][0] - grid[row, column][0])
              for row, column in grid if (row, column + 1) in grid]
    y_gaps = [abs(grid[row + 1, column][1] - grid[row, column][1])
              for row, column in grid if (row + 1, column) in grid]
    x_gap, y_gap = max(x_gaps, default=0.0), max(y_gaps, default=0.0)
    margin = cover_margin(band, list(grid.values()))
    cover = "%.2f um to spare" % -margin if margin <= 0 else "%.2f um over" % margin
    report("grid: %d x %d b clusters over the band %.1f .. %.1f x %.1f .. %.1f um%s, neighbours up to %.1f um apart"
           " in x and %.1f in y, every band point within %.0f x %.0f um of one (%s); limits %.0f, %.0f and %.0f x %.0f um,"
           " each plus %.0f um for legalization"
           % (rows, columns, band[0], band[2], band[1], band[3], "; missing " + " ".join(missing) if missing else "",
              x_gap, y_gap, PITCH_X / 2, PITCH_Y / 2, cover, PITCH_X, PITCH_Y, PITCH_X / 2, PITCH_Y / 2, LEGALIZATION),
           not missing and x_gap <= PITCH_X + LEGALIZATION and y_gap <= PITCH_Y + LEGALIZATION
           and margin <= LEGALIZATION)


def check_ingress(design, cells, sizes, centroids, report):
    points = [centre(cells[name], sizes) for name in design
              if name.startswith("u_ingress.") and cells[name][1] is not None]
    if not points:
        report("ingress: no placed u_ingress cell", False)
        return
    x0, y0 = min(p[0] for p in points), min(p[1] for p in points)
    x1, y1 = max(p[0] for p in points), max(p[1] for p in points)
    ingress = {name: place for name, place in centroids.items() if name.startswith("i")}
    outside = ["%s at %.1f %.1f" % (name, x, y) for name, (x, y) in sorted(ingress.items())
               if not (x0 - LEGALIZATION <= x <= x1 + LEGALIZATION and y0 - LEGALIZATION <= y <= y1 + LEGALIZATION)]
    report("ingress: %d i clusters (%d to %d allowed) in the box of the %d ingress cells,"
           " %.1f .. %.1f x %.1f .. %.1f um, or %.0f um around it%s"
           % (len(ingress), *INGRESS_CLUSTERS, len(points), x0, x1, y0, y1, LEGALIZATION,
              "; outside: " + ", ".join(outside) if outside else ""),
           INGRESS_CLUSTERS[0] <= len(ingress) <= INGRESS_CLUSTERS[1] and not outside)


def check_reach(design, cells, sizes, centroids, report):
    rvt = {name: place for name, place in centroids.items() if not name.startswith("v")}
    unplaced = [name for name in design if cells[name][1] is None]
    if not rvt or not design or unplaced:
        report("reach: %d design cells, %d not placed, %d RVT clusters" % (len(design), len(unplaced), len(rvt)), False)
        return
    worst, worst_cell, beyond = 0.0, None, 0
    for name in design:
        place = centre(cells[name], sizes)
        distance = min(abs(place[0] - x) + abs(place[1] - y) for x, y in rvt.values())
        beyond += distance > REACH
        if distance > worst:
            worst, worst_cell = distance, name
    report("reach: %d design cells, %d farther than %.0f um (Manhattan) from an RVT cluster; farthest %.1f um, %s"
           % (len(design), beyond, REACH, worst, worst_cell), not beyond)


def check_lvt(design, cells, sizes, directions, centroids, report):
    lvt = {name: place for name, place in centroids.items() if name.startswith("v")}
    if not lvt:
        report("LVT clusters: none", False)
        return
    ready = sorted(name for name in design if READY.search(name) and "CLK" in directions.get(cells[name][0], {}))
    figures, far = [], False
    for name in ready:
        distance, cluster = nearest(centre(cells[name], sizes), lvt)
        figures.append("%s %.1f (%s)" % (short(name), distance, cluster))
        far |= distance > LVT_NEAR
    report("LVT beside the ready network: %d registers (%d expected), distance to the nearest LVT cluster"
           " (%.0f um allowed): %s"
           % (len(ready), READY_REGISTERS, LVT_NEAR, ", ".join(figures)),
           len(ready) >= READY_REGISTERS and not far)

    sums = defaultdict(list)
    for name in design:
        match = SUM.search(name)
        if match:
            sums[match.group(1)].append(centre(cells[name], sizes))
    figures, far = [], False
    for stage, points in sorted(sums.items()):
        distance, cluster = nearest(mean(points), lvt)
        figures.append("%s %d registers %.1f (%s)" % (stage, len(points), distance, cluster))
        far |= distance > LVT_NEAR
    report("LVT at the horizontal sums: distance from the middle of each stage's sum registers to the nearest"
           " LVT cluster (%.0f um allowed): %s"
           % (LVT_NEAR, ", ".join(figures) or "no sum register"), len(sums) == STAGES and not far)


def check_tie(clusters, cells, directions, nets, net_of, report):
    net_problems, input_problems, inputs = [], [], 0
    for cluster, names in sorted(clusters.items()):
        tie_net = "spare_%s_tie_low" % cluster
        members = nets.get(tie_net)
        if members is None:
            net_problems.append("no net %s" % tie_net)
        else:
            drivers = [member for member in members if member[0] != "PIN"
                       and directions.get(cells.get(member[0], ("",))[0], {}).get(member[1]) == "OUTPUT"]
            outside = [member for member in members if not member[0].startswith("spare_%s_" % cluster)]
            if drivers != [("spare_%s_tie" % cluster, "L")] or outside:
                net_problems.append("%s driven by %s%s" % (
                    tie_net, " ".join("%s/%s" % member for member in drivers) or "nothing",
                    ", reaching %s/%s" % outside[0] if outside else ""))
        for name in names:
            for pin, direction in directions[cells[name][0]].items():
                if direction == "INPUT":
                    inputs += 1
                    if net_of.get((name, pin)) != tie_net:
                        input_problems.append("%s/%s on %s" % (name, pin, net_of.get((name, pin), "no net")))
    report("tie: %d spare inputs, %d not on their cluster's tie net; %d tie nets, %d missing, driven by more than"
           " their tie or reaching a pin outside their cluster%s"
           % (inputs, len(input_problems), len(clusters), len(net_problems), listed(net_problems + input_problems)),
           not net_problems and not input_problems)


def check_outputs(spares, cells, directions, net_of, report):
    outputs, connected = 0, []
    for name in spares:
        if name.endswith("_tie"):
            continue
        for pin, direction in directions[cells[name][0]].items():
            if direction != "INPUT":
                outputs += 1
                if (name, pin) in net_of:
                    connected.append("%s/%s on %s" % (name, pin, net_of[name, pin]))
    report("outputs: %d spare outputs (QN included), %d on a net%s" % (outputs, len(connected), listed(connected)),
           not connected)


def check_chains(cells, directions, nets, net_of, report):
    def is_buffer(instance):
        master = cells.get(instance, ("",))[0]
        pins = directions.get(master, {})
        return (BUFFER.match(master) and list(pins.values()).count("INPUT") == 1
                and list(pins.values()).count("OUTPUT") == 1)

    def other_pin(instance, direction):
        return next(pin for pin, d in directions[cells[instance][0]].items() if d == direction)

    # the scan ports' nets: forward from scan_in and back from scan_out, through buffers
    queue = [(net, "INPUT" if owner == "PIN" and pin.startswith("scan_in[") else "OUTPUT")
             for net, members in nets.items() for owner, pin in members
             if owner == "PIN" and pin.startswith(("scan_in[", "scan_out["))]
    scan_nets = set()
    while queue:
        net, entry = queue.pop()
        if net is None or (net, entry) in scan_nets:
            continue
        scan_nets.add((net, entry))
        for instance, pin in nets.get(net, []):
            if instance != "PIN" and is_buffer(instance) and directions[cells[instance][0]][pin] == entry:
                exit_pin = other_pin(instance, "OUTPUT" if entry == "INPUT" else "INPUT")
                queue.append((net_of.get((instance, exit_pin)), entry))
    scan_nets = {net for net, _ in scan_nets}
    on_scan = {}
    for net in sorted(scan_nets):
        for instance, pin in nets[net]:
            if instance.startswith("spare_"):
                on_scan.setdefault(instance, "%s/%s on %s" % (instance, pin, net))
    problems = sorted(on_scan.values())

    # the drivers of each design SI pin, back through buffers
    scan_inputs = 0
    for (instance, pin), net in net_of.items():
        if pin != "SI" or instance.startswith("spare_"):
            continue
        scan_inputs += 1
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = [member for member in nets[net] if member[0] != "PIN"
                       and directions.get(cells[member[0]][0], {}).get(member[1]) == "OUTPUT"]
            if any(driver[0].startswith("spare_") for driver in drivers):
                problems.append("%s/SI driven by %s" % (instance, drivers[0][0]))
                break
            net = net_of.get((drivers[0][0], other_pin(drivers[0][0], "INPUT"))) \
                if len(drivers) == 1 and is_buffer(drivers[0][0]) else None
    report("chains: %d scan port nets with their buffers and %d design SI pins, %d spares on them or driving them%s"
           % (len(scan_nets), scan_inputs, len(problems), listed(problems)), not problems)


def check(path, lef, report):
    sizes, directions = read_lef(lef)
    core, cells, nets = read_def(path)
    net_of = {member: net for net, members in nets.items() for member in members if member[0] != "PIN"}

    # spares by cluster, the design's standard cells, the macro row
    clusters, misnamed, design, macros = defaultdict(list), [], [], []
    for name, cell in cells.items():
        master = cell[0]
        if name.startswith("spare_"):
            match = SPARE.fullmatch(name)
            if match:
                clusters[match.group("cluster")].append(name)
            else:
                misnamed.append(name)
        elif master == MACRO_MASTER:
            macros.append(cell)
        elif PHYSICAL.match(master):
            continue
        elif master in sizes:
            design.append(name)
        else:
            raise Failure("no LEF for %s of %s" % (master, name))
    if misnamed:
        report("spare names: %d outside spare_<cluster>_<kind>_<n> and spare_<cluster>_tie, such as %s"
               % (len(misnamed), misnamed[0]), False)
    if not clusters:
        report("clusters: no spare clusters (no component named spare_<cluster>_...)", False)
        return
    check_clusters(clusters, cells, report)

    spares = [name for names in clusters.values() for name in names]
    unplaced = [name for name in spares if cells[name][1] is None or cells[name][0] not in sizes]
    if unplaced:
        raise Failure("%d spares not placed or without LEF, such as %s" % (len(unplaced), unplaced[0]))
    if not macros or any(cell[1] is None for cell in macros):
        raise Failure("no placed %s macros" % MACRO_MASTER)
    centroids = {cluster: mean([centre(cells[name], sizes) for name in names]) for cluster, names in clusters.items()}
    band = (min(cell[1] for cell in macros), core[1], core[2], min(cell[2] for cell in macros))
    check_grid(band, centroids, report)
    check_ingress(design, cells, sizes, centroids, report)
    check_reach(design, cells, sizes, centroids, report)
    check_lvt(design, cells, sizes, directions, centroids, report)
    check_tie(clusters, cells, directions, nets, net_of, report)
    check_outputs(spares, cells, directions, net_of, report)
    check_chains(cells, directions, nets, net_of, report)

    letters = Counter(cluster[0] for cluster in clusters)
    standard = len(design) + len(spares)
    report("counts: %d spares in %d clusters (%s), %.2f%% of %d standard cells without fill, tap and decap"
           % (len(spares), len(clusters), ", ".join("%d %s" % (letters[letter], letter) for letter in "bixv"),
              100.0 * len(spares) / standard, standard), True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()
    lef = args.lef
    if not lef:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lef = [os.path.join(platform, name) for name in
               ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef")]

    failures, passes = [], []

    def report(text, passed):
        print("%s %s" % ("PASS" if passed else "FAIL", text))
        (passes if passed else failures).append(text)

    try:
        check(args.layout, lef, report)
    except (OSError, KeyError, ValueError, IndexError, Failure) as error:
        report("cannot check: %s: %s" % (type(error).__name__, error), False)
    print("%d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
