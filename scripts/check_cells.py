#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_cells.py
# Placed cells of the slice and the engine
# ------------------------------------------------------------------------------

"""Compare the placed cell counts with the specification's.

Usage: check_cells.py --slice REPORT --top REPORT [--slice-def DEF --top-def DEF]

Each REPORT is a sign-off run's report.json, whose placed_cells figure
counts the standard cells of its own level (taps, fill and decaps not
counted). The engine holds four slices and the top's own cells. With each
level's DEF, its spare cells and their input ties are counted apart, and
the targets are held to the function's cells alone.
"""

import argparse
import json
import sys

import spare_cells

SLICES = 4

# The specification asks for about 22,000 cells per slice and 106,000 for
# the engine and gives no tolerance. 5% is held here, which leaves room for
# the clock tree and hold buffers that come after the sizing parameter is set.
TOLERANCE = 5.0
TARGETS = {"slice_cells": 22000, "engine_cells": 106000}


class Unreadable(Exception):
    pass


def placed_cells(path):
    try:
        with open(path) as stream:
            figure = json.load(stream)["figures"]["placed_cells"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {error!r}")
    if not isinstance(figure, (int, float)) or figure != int(figure) or figure <= 0:
        raise Unreadable(f"{path}: placed_cells is {figure!r}")
    return int(figure)


def function_cells(level, placed, path):
    """Placed cells less the spares and input ties of the level's DEF, which
    must hold the report's cells."""
    try:
        cells, spares, ties = spare_cells.cell_counts(path)
    except spare_cells.Unreadable as error:
        raise Unreadable(str(error))
    if cells != placed:
        raise Unreadable(f"{path} holds {cells} cells, the report {placed}")
    print(f"  {level}: {placed} placed cells with {spares} spares and {ties} input ties, "
          f"{placed - spares - ties} without")
    return placed - spares - ties


def result(name, count):
    target = TARGETS[name]
    off = 100.0 * (count - target) / target
    passed = abs(off) <= TOLERANCE
    print(f"  {name} {off:+.1f}% from {target}")
    print(f"{name}: {'PASS' if passed else 'FAIL'} {count} {target}+-{TOLERANCE:g}%")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", required=True, help="slice sign-off report.json")
    parser.add_argument("--top", required=True, help="top sign-off report.json")
    parser.add_argument("--slice-def", help="the slice's DEF, whose spares are counted apart")
    parser.add_argument("--top-def", help="the top's DEF, whose spares are counted apart")
    arguments = parser.parse_args()
    if bool(arguments.slice_def) != bool(arguments.top_def):
        parser.error("--slice-def and --top-def go together")

    passed = True
    try:
        slice_cells = slice_placed = placed_cells(arguments.slice)
        if arguments.slice_def:
            slice_cells = function_cells("slice", slice_cells, arguments.slice_def)
        passed &= result("slice_cells", slice_cells)
    except Unreadable as error:
        print(f"slice_cells: FAIL cannot read {error}")
        return 1

    # Four slices and the top's own cells
    try:
        top_cells = top_placed = placed_cells(arguments.top)
        if arguments.top_def:
            top_cells = function_cells("top", top_cells, arguments.top_def)
    except Unreadable as error:
        print(f"engine_cells: FAIL cannot read {error}")
        return 1
    print(f"  engine: {SLICES} x {slice_cells} slice cells + {top_cells} top cells")
    if arguments.slice_def:
        print(f"  engine with spares and input ties: {SLICES * slice_placed + top_placed} cells")
    passed &= result("engine_cells", SLICES * slice_cells + top_cells)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
