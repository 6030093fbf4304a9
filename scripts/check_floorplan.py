#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py
# Placed design and layout settings against the floorplan targets
# ------------------------------------------------------------------------------

"""Check a placed level against the floorplan targets of the specification.

Usage: check_floorplan.py LEVEL DEF [--config CONFIG] [--stage placed|routed]

LEVEL is pfe_slice or pfe_top, DEF a placed or routed layout of it, and
CONFIG the level's layout settings (default flow/LEVEL/config.mk). Prints
one line for each check and exits 1 if any fails.
"""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Slice utilization: standard cells with taps, without fill, over the core
# less the macros. The core is sized once from synthesis, so the routed
# figure may sit 2 points either side of 52%. At placement the clock tree and
# hold buffers are still to come, which have added 3 to 6 points, so the
# placed figure may be up to 6 points lower.
UTILIZATION = 52.0
UTILIZATION_WINDOW = {"placed": (-6.0, 2.0), "routed": (-1.0, 1.0)}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_LAYER = {"pfe_slice": "M6", "pfe_top": "M7"}
BAND_SHARE = 1.0 / 3.0
CHANNEL_MAX = 12.0

# Free row area that a macro's pin edge must face, in microns
PIN_EDGE_ROOM = 5.0

# Ports by edge at the top
TOP_SOUTH = ("cmd_", "wb_", "ack_", "rec_")
TOP_WEST = ("ring_", "tck", "tms", "tdi", "tdo", "scan_", "test_mode", "clk", "rst_n", "por_n")

# Slice copies by quadrant: orientation that puts the ports on the spine
QUADRANTS = {("south", "west"): "N", ("south", "east"): "FN", ("north", "west"): "FS", ("north", "east"): "S"}

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_settings(*paths):
    """Plain 'export NAME = value' lines of the layout settings."""
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if found:
                    settings[found[1]] = found[2]
    return settings


def read_lef(paths):
    """Size, class and pin boxes of every macro in the LEF files."""
    macros = {}
    for path in paths:
        with open(path, errors="replace") as text:
            name = pin = layer = None
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                elif name and pin and words[0] == "LAYER":
                    layer = words[1]
                elif name and pin and words[0] == "RECT":
                    macros[name]["pins"][pin].append((layer, *map(float, words[1:5])))
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def read_def(path):
    """Die, rows, tracks, components, pins, blockages and supply wires."""
    design = {"rows": [], "tracks": {}, "components": {}, "pins": {}, "blockages": [], "special": []}
    section = None
    with open(path) as text:
        statement = ""
        for line in text:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";") and not re.match(r"\s*(END|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\b", statement):
                continue
            words = statement.split()
            statement = ""
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"-?\d+$", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), words[5], int(words[7]), int(words[9]), float(words[11])))
            elif words[0] == "TRACKS":
                layer = words[words.index("LAYER") + 1]
                design["tracks"].setdefault(layer, {})[words[1]] = (float(words[2]), int(words[4]), float(words[6]))
            elif section == "COMPONENTS" and words[0] == "-":
                found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                place = (found[1], float(found[2]), float(found[3]), found[4]) if found else None
                design["components"][words[1]] = (words[2], place)
            elif section == "PINS" and words[0] == "-":
                joined = " ".join(words)
                layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", joined)
                use = re.search(r"\+ USE (\w+)", joined)
                design["pins"][words[1]] = {
                    "layer": layer[1] if layer else None,
                    "box": tuple(float(layer[i]) for i in range(2, 6)) if layer else None,
                    "at": (float(place[2]), float(place[3])) if place else None,
                    "use": use[1] if use else "SIGNAL",
                }
            elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "LAYER":
                numbers = [float(word) for word in words if re.match(r"-?\d+$", word)]
                design["blockages"].append((words[2], *numbers[:4]))
            elif section == "SPECIALNETS" and words[0] == "-":
                net = words[1]
                joined = " ".join(words)
                for layer, width, x0, y0, x1, y1 in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+)(?: \d+)? \) \( (-?\d+|\*) (-?\d+|\*)", joined):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["special"].append((net, layer, float(width), float(x0), float(y0), float(x1), float(y1)))
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------


def placed_box(size, place, units):
    """Bounding box of a component in microns."""
    width, height = size
    _, x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def pin_edge(macro, orientation):
    """Edge of a placed macro on which its signal pins lie."""
    width, height = macro["size"]
    sides = set()
    for name, shapes in macro["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        for _, x0, y0, x1, y1 in shapes:
            sides.add("west" if x0 <= 0.001 else "east" if x1 >= width - 0.001 else "south" if y0 <= 0.001 else "north" if y1 >= height - 0.001 else "inside")
    if len(sides) != 1:
        return None
    side = sides.pop()
    flip_x = orientation in ("FN", "S")
    flip_y = orientation in ("FS", "S")
    if flip_x and side in ("west", "east"):
        side = "east" if side == "west" else "west"
    if flip_y and side in ("south", "north"):
        side = "north" if side == "south" else "south"
    return side


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def row_boxes(design, lef):
    units = design["units"]
    boxes = []
    for site, x, y, _, count_x, count_y, step in design["rows"]:
        width, height = lef.get(site, {"size": (step / units, 0.27)})["size"]
        boxes.append((x / units, y / units, (x + count_x * step) / units, y / units + height * count_y))
    return boxes


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}")


def check_layers(report, level, settings, design):
    top = TOP_LAYER[level]
    lowest, highest = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", lowest in LAYERS and highest == top,
                 f"signals on {lowest} to {highest}, specification M1 to {top}")
    above = [name for name, pin in design["pins"].items()
             if pin["layer"] and pin["use"] == "SIGNAL" and LAYERS.index(pin["layer"]) > LAYERS.index(top)]
    report.check("pin layers", not above, f"{len(above)} signal pins above {top}" + (f": {above[:3]}" if above else ""))


def check_macros(report, settings, design, lef):
    units = design["units"]
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    rows = row_boxes(design, lef)
    boxes = {}
    for name, (master, place) in design["components"].items():
        if master in lef and lef[master]["class"].startswith("BLOCK") and place:
            boxes[name] = (master, place[3], placed_box(lef[master]["size"], place, units))
    for name, (master, orientation, box) in sorted(boxes.items()):
        if master == "pfe_slice":
            continue
        report.check(f"orientation {master}", orientation in ("N", "FN", "FS", "S"), f"{name} {orientation}")
        side = pin_edge(lef[master], orientation)
        others = [other for key, (_, _, other) in boxes.items() if key != name]
        x0, y0, x1, y1 = box
        facing = {"west": (x0 - PIN_EDGE_ROOM, y0, x0, y1), "east": (x1, y0, x1 + PIN_EDGE_ROOM, y1),
                  "south": (x0, y0 - PIN_EDGE_ROOM, x1, y0), "north": (x0, y1, x1, y1 + PIN_EDGE_ROOM)}.get(side)
        free = facing and not any(overlap(facing, other) for other in others)
        rows_there = facing and sum(overlap(facing, row) for row in rows)
        needed = facing and 0.5 * (facing[2] - facing[0]) * (facing[3] - facing[1])
        report.check(f"pin edge {master}", bool(free and rows_there >= needed),
                     f"{name} pins on its {side} edge, {PIN_EDGE_ROOM} um beyond it {'free' if free else 'blocked'}"
                     f" with {rows_there or 0:.0f} um2 of rows")
        keep_out = (x0 - halo_x + 0.001, y0 - halo_y + 0.001, x1 + halo_x - 0.001, y1 + halo_y - 0.001)
        intruding = sum(1 for row in rows if overlap(keep_out, row) > 0)
        report.check(f"keep-out {master}", intruding == 0, f"{name}: {intruding} rows within {halo_x} x {halo_y} um")
    return boxes


def check_slice(report, stage, settings, design, lef):
    units = design["units"]
    die = [value / units for value in design["die"]]
    core = [float(value) for value in settings["CORE_AREA"].split()]

    # Utilization
    macro_area = cell_area = 0.0
    for name, (master, place) in design["components"].items():
        if master not in lef or not place:
            continue
        kind = lef[master]["class"]
        width, height = lef[master]["size"]
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif kind.startswith("CORE") and "SPACER" not in kind and not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = 100.0 * cell_area / free
    low, high = (UTILIZATION + limit for limit in UTILIZATION_WINDOW[stage])
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% ({cell_area:.0f} um2 over {free:.0f} um2), {stage} window {low:.0f} to {high:.0f}%")
    report.check("long edge horizontal", die[2] - die[0] > die[3] - die[1], f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # Every signal pin on the north edge; supply pins are M6 straps
    off = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and (not pin["at"] or abs(pin["at"][1] / units - die[3]) > 0.5)]
    report.check("pin side", not off, f"{len(off)} signal pins off the north edge" + (f": {off[:3]}" if off else ""))
    supplies = [pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    report.check("supply pins", supplies and set(supplies) == {"M6"}, f"supply pins on {sorted(set(supplies))}")

    # M6 bands: tracks under full-width blockages
    step = design["tracks"].get("M6", {}).get("Y")
    if not step:
        report.check("M6 bands", False, "no M6 tracks in the layout")
        return
    start, count, pitch = step
    bands = [(y0, y1) for layer, x0, y0, x1, y1 in design["blockages"] if layer == "M6" and x0 <= design["die"][0] and x1 >= design["die"][2]]
    tracks = [start + index * pitch for index in range(count)]
    free_tracks = sum(1 for y in tracks if any(y0 < y < y1 for y0, y1 in bands))
    report.check("M6 bands", free_tracks >= BAND_SHARE * count,
                 f"{free_tracks} of {count} M6 tracks ({100.0 * free_tracks / count:.1f}%) in {len(bands)} full-width bands")
    crossing = [wire for wire in design["special"] if wire[1] == "M6" and any(
        min(wire[4], wire[6]) - wire[2] / 2 < y1 and max(wire[4], wire[6]) + wire[2] / 2 > y0 for y0, y1 in bands)]
    report.check("M6 bands free of straps", not crossing, f"{len(crossing)} M6 supply wires in a band")


def check_top(report, settings, design, lef, boxes):
    units = design["units"]
    die = [value / units for value in design["die"]]
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2

    # Pin sides
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL" or not pin["at"]:
            continue
        x, y = pin["at"][0] / units, pin["at"][1] / units
        if name.startswith(TOP_SOUTH) and abs(y - die[1]) > 0.5:
            wrong.append(name)
        elif name.startswith(TOP_WEST) and not name.startswith(TOP_SOUTH) and abs(x - die[0]) > 0.5:
            wrong.append(name)
    report.check("pin sides", not wrong, f"{len(wrong)} pins off their edge" + (f": {wrong[:3]}" if wrong else ""))

    # Slice copies, orientation by quadrant and the channels between them
    slices = {name: (orientation, box) for name, (master, orientation, box) in boxes.items() if master == "pfe_slice"}
    report.check("slice copies", len(slices) == 4, f"{len(slices)} copies of pfe_slice")
    for name, (orientation, box) in sorted(slices.items()):
        quadrant = ("north" if (box[1] + box[3]) / 2 > middle_y else "south", "east" if (box[0] + box[2]) / 2 > middle_x else "west")
        report.check(f"slice orientation", orientation == QUADRANTS[quadrant], f"{name} in the {'-'.join(quadrant)} is {orientation}")
    for row in ("south", "north"):
        pair = sorted((box for orientation, box in slices.values() if (("north" if (box[1] + box[3]) / 2 > middle_y else "south") == row)))
        if len(pair) == 2:
            channel = pair[1][0] - pair[0][2]
            report.check("channel", 0.0 <= channel <= CHANNEL_MAX, f"{row} slices {channel:.2f} um apart, at most {CHANNEL_MAX}")

    # Power only on M8 and M9
    signal_pins = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and pin["layer"] in ("M8", "M9")]
    report.check("M8 and M9 power only", not signal_pins, f"{len(signal_pins)} signal pins on M8 or M9")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("def_file")
    parser.add_argument("--config")
    parser.add_argument("--stage", choices=sorted(UTILIZATION_WINDOW), default="placed")
    parser.add_argument("--slice-lef", help="the slice's abstract, by default beside the DEF's level folder")
    arguments = parser.parse_args()

    config = arguments.config or os.path.join(ROOT, "flow", arguments.level, "config.mk")
    settings = read_settings(os.path.join(ROOT, "flow", "common.mk"), config)
    lefs = sorted(glob.glob(os.path.join(KIT, "lef", "*.lef")))
    abstract = arguments.slice_lef or \
        os.path.join(os.path.dirname(os.path.abspath(arguments.def_file)), "..", "pfe_slice", "views", "pfe_slice.lef")
    if arguments.level == "pfe_top":
        if not os.path.exists(abstract):
            sys.exit(f"check_floorplan: FAIL no slice abstract {abstract}")
        lefs.append(abstract)
    lef = read_lef(lefs)
    design = read_def(arguments.def_file)

    report = Report()
    check_layers(report, arguments.level, settings, design)
    boxes = check_macros(report, settings, design, lef)
    if arguments.level == "pfe_slice":
        check_slice(report, arguments.stage, settings, design, lef)
    else:
        check_top(report, settings, design, lef, boxes)
    print(f"{arguments.level}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
