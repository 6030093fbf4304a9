#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_handoff_gds.py
# Hand-off layouts read back in KLayout
# ------------------------------------------------------------------------------

"""Read the engine's and the slice's GDS and check their cells.

Usage: check_handoff_gds.py --top GDS --block GDS --top-netlist V
                            [--top-cell pfe_top] [--block-cell pfe_slice]

The engine's top cell must be the only top cell, drawn, and must place the
slice cell as often as the top's netlist places the slice. The slice's own
GDS must hold the same slice cell, drawn over the same extent.
"""

import argparse
import re
import sys


def extent(layout, cell):
    box = cell.dbbox()
    return f"{box.width():.3f} x {box.height():.3f} um"


def read(path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    return layout


def placements(layout, top, name):
    count = 0
    walker = top.begin_instances_rec()
    while not walker.at_end():
        if layout.cell(walker.inst_cell().cell_index()).name == name:
            count += 1
        walker.next()
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-cell", default="pfe_top")
    parser.add_argument("--block-cell", default="pfe_slice")
    arguments = parser.parse_args()
    top_name, block_name = arguments.top_cell, arguments.block_cell

    try:
        with open(arguments.top_netlist) as stream:
            expected = len(re.findall(rf"^\s*{block_name}\s+\S+\s*\(", stream.read(), flags=re.M))
        engine = read(arguments.top)
        block = read(arguments.block)
    except Exception as error:
        print(f"gds: FAIL cannot run: {error}")
        return 1

    failed = False
    tops = [cell.name for cell in engine.top_cells()]
    top = engine.cell(top_name)
    inner = engine.cell(block_name)
    if tops != [top_name] or top is None or top.is_empty() or top.bbox().empty():
        failed = True
        print(f"gds_{top_name}: FAIL top cells {tops}, {top_name} expected and drawn")
    elif inner is None or inner.is_empty() or inner.bbox().empty():
        failed = True
        print(f"gds_{top_name}: FAIL no drawn cell {block_name} inside")
    else:
        count = placements(engine, top, block_name)
        passed = count == expected and expected > 0
        failed |= not passed
        print(f"gds_{top_name}: {'PASS' if passed else 'FAIL'} drawn over {extent(engine, top)}, {engine.cells()} cells, "
              f"{block_name} placed {count} times, {expected} in the netlist")

    tops = [cell.name for cell in block.top_cells()]
    own = block.cell(block_name)
    if tops != [block_name] or own is None or own.is_empty() or own.bbox().empty():
        failed = True
        print(f"gds_{block_name}: FAIL top cells {tops}, {block_name} expected and drawn")
    else:
        same = inner is not None and own.dbbox() == inner.dbbox()
        failed |= not same
        print(f"gds_{block_name}: {'PASS' if same else 'FAIL'} drawn over {extent(block, own)}, {block.cells()} cells, "
              f"{'the same' if same else 'not the same'} extent as in {top_name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
