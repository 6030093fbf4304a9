# ------------------------------------------------------------------------------
# drc_coverage.py
# Changed shapes of a metal fix that the DRC draws read
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/drc_coverage.py -rd base=BASE.gds -rd eco=ECO.gds
#         -rd draws="NAME=FOLDER NAME=FOLDER ..." -rd out=TABLE
# Each FOLDER holds the window GDS files (window*.gds) that one DRC draw ran
# the deck on. The shapes that differ from the base on M1 to M5 and their
# vias are cut into 1 um squares, and a square counts as read by a draw when
# the draw's windows hold all of its changed shapes. The table gives each
# layer's changed squares and how many of them each draw, and all draws
# together, read; the squares that no draw read are listed after it. A
# folder without windows fails.

import glob
import os
import sys

import pya

LAYERS = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5"}


def region(layout, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return pya.Region()
    top = layout.top_cell()
    result = pya.Region(top.begin_shapes_rec(index))
    result.merge()
    return result


base_layout = pya.Layout()
base_layout.read(base)
eco_layout = pya.Layout()
eco_layout.read(eco)
unit = eco_layout.dbu

# Changed squares of each layer, as 1 um grid cells that hold a changed shape
changed = {}
for number in LAYERS:
    difference = region(eco_layout, number) ^ region(base_layout, number)
    squares = set()
    for polygon in difference.each():
        box = polygon.bbox()
        for x in range(int(box.left * unit), int(box.right * unit) + 1):
            for y in range(int(box.bottom * unit), int(box.top * unit) + 1):
                cell = pya.Box(int(x / unit), int(y / unit), int((x + 1) / unit), int((y + 1) / unit))
                if not (difference & pya.Region(cell)).is_empty():
                    squares.add((x, y))
    changed[number] = (difference, squares)

draw_names = []
read = {}
for item in draws.split():
    name, folder = item.split("=", 1)
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.stderr.write(f"drc_coverage: FAIL no window GDS in {folder}\n")
        sys.exit(1)
    draw_names.append(name)
    covered = {number: pya.Region() for number in LAYERS}
    for path in files:
        window = pya.Layout()
        window.read(path)
        for number in LAYERS:
            difference = changed[number][0]
            if difference.is_empty():
                continue
            covered[number] += region(window, number) & difference
    for number in LAYERS:
        difference, squares = changed[number]
        left = difference - covered[number]
        done = set()
        for x, y in squares:
            cell = pya.Region(pya.Box(int(x / unit), int(y / unit), int((x + 1) / unit), int((y + 1) / unit)))
            if (left & cell).is_empty():
                done.add((x, y))
        read[(name, number)] = done
    print(f"drc_coverage: draw {name}, {len(files)} windows")

with open(out, "w") as stream:
    stream.write(f"# scripts/drc_coverage.py: base {base}, eco {eco}, 1 um squares\n")
    stream.write("\t".join(["layer", "changed"] + draw_names + ["any"]) + "\n")
    unread = []
    for number, name in LAYERS.items():
        squares = changed[number][1]
        if not squares:
            continue
        union = set()
        counts = []
        for draw in draw_names:
            union |= read[(draw, number)]
            counts.append(str(len(read[(draw, number)])))
        stream.write("\t".join([name, str(len(squares))] + counts + [str(len(union))]) + "\n")
        unread += [(name, x, y) for x, y in sorted(squares - union)]
    for name, x, y in unread:
        stream.write(f"# not read: {name} square at x {x} to {x + 1} um, y {y} to {y + 1} um\n")
total = sum(len(changed[number][1]) for number in LAYERS)
print(f"drc_coverage: {total} changed squares, {total - len(unread)} read by a draw, {len(unread)} not")
