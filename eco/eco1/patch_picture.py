#!/usr/bin/env python3
"""Picture of ECO 1's patch cells on the ECO layout.

    patch_picture.py DEF PNG

Run from the repository's top.
"""

import collections
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import layout_maps  # noqa: E402
from layout_maps import MARGIN, OTHER_COLOUR, SCALE, TITLE, UNITS, Picture, View, hex_colour  # noqa: E402

PATCH = re.compile(r"^eco1_stage(\d)_(\w+)$")
RESULT = re.compile(r"^u_stage(\d)\.u_vfilter\.result\\?\[([0-2])\\?\]\$_DFF_P_$")
REFILL = re.compile(r"^ECO1_FILL_")

PATCH_COLOUR = "#d00000"
RESULT_COLOUR = "#0a2d8c"
REFILL_TINT = "#ffd98a"
REFILL_HATCH = "#b07000"
FILL_COLOUR = "#e6e6e6"
CELL_EDGE = "#8a8a8a"
RING_COLOUR = "#d00000"

INSET_PIXELS = 380
LABEL_COLUMN = 105
INSET_GAP = 26
INSET_MINIMUM = 6.0
INSET_MARGIN = 0.5
LABEL_SPACING = 15
RING_RADIUS = 14.0


def placed_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# Whole die: cells by unit, faded so that the rings stand out
def die_raster(view, die, boxes, unit_of, physical_rows):
    fine = 4
    labels = numpy.full((view.height * fine, view.width * fine), -1, dtype=numpy.int8)
    for name, (x0, y0, x1, y1) in boxes.items():
        left = int(round((x0 - die[0]) * SCALE * fine))
        right = max(left + 1, int(round((x1 - die[0]) * SCALE * fine)))
        top = int(round((die[3] - y1) * SCALE * fine))
        bottom = max(top + 1, int(round((die[3] - y0) * SCALE * fine)))
        labels[top:bottom, left:right] = unit_of[name]
    colours = [colour for _, _, colour in UNITS] + [OTHER_COLOUR]
    blocks = labels.reshape(view.height, fine, view.width, fine).transpose(0, 2, 1, 3).reshape(view.height, view.width, fine * fine)
    total = numpy.zeros((view.height, view.width, 3))
    cover = numpy.zeros((view.height, view.width))
    for unit, colour in enumerate(colours):
        share = (blocks == unit).mean(axis=2)
        total += share[:, :, None] * numpy.array(colour, dtype=float)
        cover += share
    mean = total / numpy.maximum(cover, 1e-9)[:, :, None]
    strength = 0.55 * numpy.clip(cover * 2.0, 0, 1)[:, :, None]
    background = numpy.full((view.height, view.width, 3), 255.0)
    core_left, core_top = view.point(physical_rows[0], physical_rows[3])
    core_right, core_bottom = view.point(physical_rows[2], physical_rows[1])
    background[int(core_top - view.top):int(core_bottom - view.top), int(core_left - view.left):int(core_right - view.left)] = layout_maps.CORE_COLOUR
    return strength * mean + (1 - strength) * background


def hatch(picture, left, top, right, bottom, step=5.0):
    offset = left + top + step
    while offset < right + bottom:
        start = max(left, offset - bottom)
        end = min(right, offset - top)
        if end > start:
            picture.line(start, offset - start, end, offset - end, colour=REFILL_HATCH, width=0.7)
        offset += step


def clipped(view, box):
    x0, y0, x1, y1 = box
    window = view.window
    x0, y0, x1, y1 = max(x0, window[0]), max(y0, window[1]), min(x1, window[2]), min(y1, window[3])
    if x0 >= x1 or y0 >= y1:
        return None
    left, bottom = view.point(x0, y0)
    right, top = view.point(x1, y1)
    return left, top, right, bottom


# Labels beside an inset: each at its cell's height, pushed apart where they crowd
def spread(heights, low, high):
    order = sorted(range(len(heights)), key=lambda number: heights[number])
    placed = list(heights)
    last = low - LABEL_SPACING
    for number in order:
        placed[number] = max(placed[number], last + LABEL_SPACING)
        last = placed[number]
    last = high + LABEL_SPACING
    for number in reversed(order):
        placed[number] = min(placed[number], last - LABEL_SPACING)
        last = placed[number]
    return placed


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, png_path = sys.argv[1:]

    sizes, outputs, pin_sides = layout_maps.read_lef(layout_maps.tech("concat $tech_lef_cells [list $tech_lef_macro]"))
    fill = layout_maps.tech("concat $tech_fill_cells $tech_tap_cell")
    physical = set(fill) | {re.sub(r"_R$", "_L", cell) for cell in fill}
    macro = layout_maps.tech("set tech_macro")[0]
    layout = layout_maps.read_def(def_path, with_nets=True)
    dbu = layout["dbu"]

    # patch cells, their registers and the refill
    patch = collections.defaultdict(list)
    results = collections.defaultdict(list)
    boxes = {}
    masters = {}
    for name, master, x, y, orient in layout["components"]:
        boxes[name] = placed_box(x / dbu, y / dbu, orient, sizes[master])
        masters[name] = master
        found = PATCH.match(name)
        if found:
            patch[int(found.group(1))].append((found.group(2), name))
        found = RESULT.match(name)
        if found:
            results[int(found.group(1))].append(("result[%s]" % found.group(2), name))
    if not patch:
        sys.exit("%s: no eco1_* cell, so no patch to draw" % def_path)
    refill = [name for name in boxes if REFILL.match(name)]
    for stage in sorted(patch):
        for role, name in sorted(patch[stage]):
            x0, y0, _, _ = boxes[name]
            print("patch: %-26s %-24s x %8.3f  y %7.3f" % (name, masters[name], x0, y0))
    print("patch: %s, %d refill cells" % (", ".join("stage %d %d cells" % (stage, len(patch[stage])) for stage in sorted(patch)), len(refill)))

    # units of the cells, as in the units picture
    names, cell_masters, label, _ = layout_maps.attribute(layout, outputs, physical)
    unit_of = {name: int(label[number]) for number, name in enumerate(names) if cell_masters[number] != macro}
    physical_boxes = [boxes[name] for name in boxes if masters[name] in physical]
    rows = (min(box[0] for box in physical_boxes), min(box[1] for box in physical_boxes),
            max(box[2] for box in physical_boxes), max(box[3] for box in physical_boxes))

    # inset windows around each patch and its registers
    stages = sorted(patch)
    windows = {}
    for stage in stages:
        members = [boxes[name] for _, name in patch[stage] + results[stage]]
        x0, y0 = min(box[0] for box in members), min(box[1] for box in members)
        x1, y1 = max(box[2] for box in members), max(box[3] for box in members)
        side = numpy.ceil(2 * max(INSET_MINIMUM, x1 - x0 + 2 * INSET_MARGIN, y1 - y0 + 2 * INSET_MARGIN)) / 2
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        windows[stage] = [middle_x - side / 2, middle_y - side / 2, middle_x + side / 2, middle_y + side / 2]

    # page
    die, view = layout_maps.die_view(layout)
    block = INSET_PIXELS + LABEL_COLUMN
    width = max(view.width + 2 * MARGIN + 430, 3 * block + 2 * INSET_GAP + 2 * MARGIN)
    inset_top = TITLE + view.height + 62
    picture = Picture(width, inset_top + INSET_PIXELS + 56)
    picture.image(view, die_raster(view, die, {name: boxes[name] for name in unit_of}, unit_of, rows))
    picture.box(view, *die, stroke="#202020")
    tints = [hex_colour([255 - 0.12 * (255 - value) for value in colour]) for _, _, colour in UNITS]
    layout_maps.draw_macros(picture, view, layout_maps.macros(layout, sizes, pin_sides), tints, "#606060", 12)
    picture.text(MARGIN, 22, "jimma_scl ECO 1, %s: the output clamp's patch cells" % os.path.basename(def_path), size=15, bold=True)

    for position, stage in enumerate(stages):
        window = windows[stage]
        side = window[2] - window[0]
        scale = INSET_PIXELS / side
        middle_x, middle_y = (window[0] + window[2]) / 2, (window[1] + window[3]) / 2
        left = MARGIN + position * (block + INSET_GAP)
        inset = View(window, left, inset_top, scale)

        # ring and label on the die
        centre_x, centre_y = view.point(middle_x, middle_y)
        picture.commands.append("push graphic-context stroke '%s' stroke-width 3 fill none circle %.1f %.1f %.1f %.1f pop graphic-context"
                                % (RING_COLOUR, centre_x, centre_y, centre_x + RING_RADIUS, centre_y))
        words = ["Stage %d patch" % stage, "%d cells" % len(patch[stage])]
        label_width = 8.0 * max(len(word) for word in words)
        picture.rectangle(centre_x - label_width / 2, centre_y - RING_RADIUS - 40, centre_x + label_width / 2, centre_y - RING_RADIUS - 4,
                          stroke=RING_COLOUR, fill="white", width=1.0)
        for number, word in enumerate(words):
            picture.text(centre_x - label_width / 2 + 5, centre_y - RING_RADIUS - 25 + 16 * number, word, size=13, colour=RING_COLOUR, bold=number == 0)
        picture.commands.append("push graphic-context stroke '%s' stroke-width 1 stroke-dasharray 4 3 fill none line %.1f %.1f %.1f %.1f pop graphic-context"
                                % (RING_COLOUR, centre_x, centre_y + RING_RADIUS, left + INSET_PIXELS / 2, inset_top - 30))

        # every cell in the window
        picture.rectangle(left, inset_top, left + INSET_PIXELS, inset_top + INSET_PIXELS, stroke="none", fill="white")
        members = {name for _, name in patch[stage]}
        registers = {name for _, name in results[stage]}
        for name, box in boxes.items():
            if masters[name] == macro or name in members or name in registers:
                continue
            corners = clipped(inset, box)
            if not corners:
                continue
            if REFILL.match(name):
                picture.rectangle(*corners, stroke=REFILL_HATCH, fill=REFILL_TINT, width=0.8)
                hatch(picture, *corners)
            elif masters[name] in physical:
                picture.rectangle(*corners, stroke="#b8b8b8", fill=FILL_COLOUR, width=0.6)
            else:
                picture.rectangle(*corners, stroke=CELL_EDGE, fill="white", width=0.8)
        for name in sorted(registers):
            corners = clipped(inset, boxes[name])
            if corners:
                picture.rectangle(*corners, stroke=RESULT_COLOUR, fill="#dfe7ff", width=2.6)
        for name in sorted(members):
            corners = clipped(inset, boxes[name])
            if corners:
                picture.rectangle(*corners, stroke="white", fill=PATCH_COLOUR, width=1.2)
        picture.rectangle(left, inset_top, left + INSET_PIXELS, inset_top + INSET_PIXELS, stroke="#202020", width=1.2)

        # role labels in a column on the right
        tagged = [(role, name, PATCH_COLOUR) for role, name in patch[stage]] + [(role, name, RESULT_COLOUR) for role, name in results[stage]]
        anchors = []
        for role, name, colour in tagged:
            box = boxes[name]
            anchors.append(inset.point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        heights = spread([top for _, top in anchors], inset_top + 6, inset_top + INSET_PIXELS - 4)
        column = left + INSET_PIXELS + 10
        for (role, name, colour), (anchor_x, anchor_y), height in zip(tagged, anchors, heights):
            picture.line(anchor_x, anchor_y, column - 2, height - 4, colour=colour, width=0.8)
            picture.commands.append("push graphic-context fill '%s' stroke none circle %.1f %.1f %.1f %.1f pop graphic-context"
                                    % (colour, anchor_x, anchor_y, anchor_x + 1.8, anchor_y))
            picture.text(column, height, role, size=11, colour=colour, bold=colour == PATCH_COLOUR)

        # heading and scale bar
        picture.text(left, inset_top - 24, "Stage %d patch, %d cells" % (stage, len(patch[stage])), size=14, colour=RING_COLOUR, bold=True)
        picture.text(left, inset_top - 8, "%.1f um square, x %.1f to %.1f, y %.1f to %.1f" % ((side,) + tuple(window[index] for index in (0, 2, 1, 3))),
                     size=11, colour="#404040")
        bar_y = inset_top + INSET_PIXELS + 16
        picture.line(left, bar_y, left + scale, bar_y, width=2)
        picture.line(left, bar_y - 4, left, bar_y + 4)
        picture.line(left + scale, bar_y - 4, left + scale, bar_y + 4)
        picture.text(left + scale + 8, bar_y + 4, "1 um", size=11)

    # legend beside the die
    left = view.left + view.width + 40
    top = TITLE + 20
    picture.text(left, top, "Die: cells by unit", size=13, bold=True)
    entries = [(title, hex_colour([255 - 0.55 * (255 - value) for value in colour])) for _, title, colour in UNITS]
    entries.append(("Other: resets, clocks, hold", hex_colour([255 - 0.55 * (255 - value) for value in OTHER_COLOUR])))
    for number, (title, colour) in enumerate(entries):
        row = top + 24 + 22 * number
        picture.rectangle(left, row - 12, left + 14, row + 2, stroke="#404040", fill=colour, width=0.5)
        picture.text(left + 22, row, title, size=13)
    top += 24 + 22 * len(entries) + 20
    picture.text(left, top, "Enlarged patches", size=13, bold=True)
    keys = [
        ("patch cell, by its role", PATCH_COLOUR, "#500000", 0.8, False),
        ("result[2:0] register", "#dfe7ff", RESULT_COLOUR, 2.6, False),
        ("refill (ECO1_FILL_*), %d in all" % len(refill), REFILL_TINT, REFILL_HATCH, 0.8, True),
        ("other fill, decap and taps", FILL_COLOUR, "#b8b8b8", 0.6, False),
        ("other cells", "white", CELL_EDGE, 0.8, False),
    ]
    for number, (title, colour, edge, line_width, hatched) in enumerate(keys):
        row = top + 24 + 22 * number
        picture.rectangle(left, row - 12, left + 22, row + 2, stroke=edge, fill=colour, width=line_width)
        if hatched:
            hatch(picture, left, row - 12, left + 22, row + 2)
        picture.text(left + 30, row, title, size=13)
    top += 24 + 22 * len(keys) + 14
    notes = [
        "Each stage's patch sits beside its vertical",
        "filter's result registers, in sites freed by",
        "removing fill.",
    ]
    for number, line in enumerate(notes):
        picture.text(left, top + 18 * number, line, size=12, colour="#404040")

    picture.save(png_path, def_path)
    print("patch: picture %s, windows %s um square" % (png_path, ", ".join("%.1f" % (windows[stage][2] - windows[stage][0]) for stage in stages)))


if __name__ == "__main__":
    main()
