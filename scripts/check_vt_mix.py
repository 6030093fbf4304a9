#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_vt_mix.py
# SLVT share of cells per level and engine
# ------------------------------------------------------------------------------

"""Check the SLVT share of cells against the specification's 28%.

Usage: check_vt_mix.py --slice DEF --top DEF

Cells are the standard cells that the sign-off counts as placed: every
instance of a kit cell except taps, fill and decaps. A cell is SLVT when its
master ends in _SL. The engine holds four slices and the top's own cells.
"""

import argparse
import re
import sys

SLVT_LIMIT = 28.0
SLICES = 4

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Unreadable(Exception):
    pass


def count_cells(path):
    """Cells and SLVT cells among a DEF's components."""
    declared = None
    components = 0
    cells = slvt = 0
    inside = False
    try:
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    inside = False
                elif inside and words[0] == "-":
                    components += 1
                    found = KIT_CELL.search(words[2])
                    if found and not words[2].startswith(PHYSICAL):
                        cells += 1
                        slvt += found[1] == "SL"
    except (OSError, IndexError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if declared is None or components != declared:
        raise Unreadable(f"{path}: {components} components read, {declared} declared")
    if not cells:
        raise Unreadable(f"{path}: no standard cell")
    return cells, slvt


def result(name, share):
    passed = share <= SLVT_LIMIT
    print(f"{name}: {'PASS' if passed else 'FAIL'} {share:.1f}% <={SLVT_LIMIT:g}%")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", required=True, help="routed slice DEF")
    parser.add_argument("--top", required=True, help="top DEF")
    arguments = parser.parse_args()

    passed = True
    counts = {}
    for level, path in (("slice", arguments.slice), ("top", arguments.top)):
        try:
            cells, slvt = counts[level] = count_cells(path)
        except Unreadable as error:
            print(f"slvt_share_{level}: FAIL cannot read {error}")
            passed = False
            continue
        print(f"  {level}: {slvt} SLVT of {cells} cells (taps, fill and decaps not counted)")
        passed &= result(f"slvt_share_{level}", 100.0 * slvt / cells)

    # Four slices and the top's own cells
    if len(counts) == 2:
        cells = SLICES * counts["slice"][0] + counts["top"][0]
        slvt = SLICES * counts["slice"][1] + counts["top"][1]
        print(f"  engine: {slvt} SLVT of {cells} cells")
        passed &= result("slvt_share_engine", 100.0 * slvt / cells)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
