#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_neighbours.py
# Registers placed near each spare flop
# ------------------------------------------------------------------------------

"""Write each spare flop of a level with the registers near it, for the clock
arrival comparison in scripts/spare_clock.tcl.

Usage: spare_neighbours.py --def DEF --lef LEF... [--radius UM] -o TSV
"""

import argparse
import os
import sys

import spare_cells as spares

SHOWN = 10
COLUMNS = ["instance", "group", "type", "tree_clock", "x_um", "y_um", "candidates"]


def registers_of(layout, lef):
    """Placed flops and latches that are not spares, by name."""
    found = []
    for name, component in layout.components.items():
        master = component["master"]
        if not spares.REGISTER.match(master) or not spares.KIT_CELL.search(master):
            continue
        if spares.classify(name):
            continue
        if component["place"] is None:
            raise spares.Unreadable(f"register {name} is not placed")
        if master not in lef:
            raise spares.Unreadable(f"no LEF for {master}")
        found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of pfe_slice or pfe_top")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's technology and cell LEFs")
    parser.add_argument("--radius", type=float, default=25.0, help="distance between cell centres, in um")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    level = "spares"
    try:
        lef = spares.read_lef(arguments.lef)
        layout = spares.read_def(arguments.def_file)
        level = spares.LEVELS.get(layout.design, layout.design)
        registers = [(name, layout.centre(name, lef)) for name in registers_of(layout, lef)]

        rows = []
        for name in sorted(layout.components):
            kind = spares.classify(name)
            if not kind or kind[0] != "spare" or kind[2] not in spares.FLOPS:
                continue
            if layout.components[name]["place"] is None:
                raise spares.Unreadable(f"{name} is not placed")
            if layout.components[name]["master"] not in lef:
                raise spares.Unreadable(f"no LEF for {layout.components[name]['master']}")
            centre = layout.centre(name, lef)
            near = sorted((spares.distance(centre, place), other) for other, place in registers
                          if spares.distance(centre, place) <= arguments.radius)
            traced = spares.trace_clock(layout, lef, name)
            rows.append([name, kind[1], kind[2], traced[0] or "", f"{centre[0]:.3f}", f"{centre[1]:.3f}",
                         " ".join(other for _, other in near)])
        if not rows:
            raise spares.Unreadable(f"{layout.design}: no spare flop in the layout")
    except spares.Unreadable as error:
        print(f"spare_neighbours_{level}: FAIL cannot read {error}")
        return 1

    # Names hold no tab or space, so the file splits on both
    with open(arguments.output + ".part", "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    os.replace(arguments.output + ".part", arguments.output)

    untraced = [row[0] for row in rows if not row[3]]
    alone = [row[0] for row in rows if not row[6]]
    counts = [len(row[6].split()) for row in rows]
    print(f"spare_neighbours_{level}: {len(rows)} spare flops, {min(counts)} to {max(counts)} registers "
          f"within {arguments.radius:g} um, {len(registers)} registers placed")
    notes = [f"{name}: no clock port traced from its CLK pin" for name in untraced]
    notes += [f"{name}: no register within {arguments.radius:g} um" for name in alone]
    for note in notes[:SHOWN]:
        print(f"  {note}")
    if len(notes) > SHOWN:
        print(f"  and {len(notes) - SHOWN} more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
