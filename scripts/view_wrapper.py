#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# view_wrapper.py
# One-instance netlist around a Liberty timing view
# ------------------------------------------------------------------------------

"""Write a Verilog module whose ports are those of a Liberty cell, with one
instance of the cell wired port to port, so that the view can be timed under
the same constraints as the netlist that it stands for.

Usage: view_wrapper.py --liberty FILE --cell NAME --module NAME -o FILE

Ports are taken from the cell's own pin and bus groups, so a port that the
view lacks is missing from the wrapper as well.
"""

import argparse
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class Unreadable(Exception):
    pass


def read_cell(path, cell):
    """Ports of one cell in file order, as (name, direction, (from, to) or None)."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")

    widths, ports, stack = {}, [], []
    current_type = None
    for number, line in enumerate(lines, 1):
        text = re.sub(r"/\*.*?\*/", "", line)
        group = GROUP.match(text)
        if group:
            stack.append({"kind": group.group(1), "name": group.group(2)})
            if group.group(1) == "type":
                current_type = group.group(2)
                widths[current_type] = {}
            continue
        if text.strip().startswith("}"):
            if not stack:
                raise Unreadable(f"{path}:{number}: unmatched brace")
            stack.pop()
            continue
        attribute = ATTRIBUTE.match(text)
        if not attribute or not stack:
            continue
        key, value = attribute.groups()
        top = stack[-1]
        if top["kind"] == "type" and key in ("bit_from", "bit_to"):
            widths[current_type][key] = int(value)
        in_cell = len(stack) >= 2 and stack[1]["kind"] == "cell" and stack[1]["name"] == cell
        if not in_cell or len(stack) != 3 or key not in ("direction", "bus_type"):
            continue
        if top["kind"] not in ("pin", "bus"):
            continue
        top[key] = value
        if top["kind"] == "bus" and "direction" in top and "bus_type" in top and not top.get("listed"):
            bounds = widths.get(top["bus_type"])
            if not bounds or len(bounds) != 2:
                raise Unreadable(f"{path}:{number}: bus {top['name']} has no type {top['bus_type']}")
            ports.append((top["name"], top["direction"], (bounds["bit_from"], bounds["bit_to"])))
            top["listed"] = True
        elif top["kind"] == "pin" and key == "direction":
            ports.append((top["name"], value, None))
    if stack:
        raise Unreadable(f"{path}: {len(stack)} groups left open")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        ports = read_cell(args.liberty, args.cell)
    except Unreadable as error:
        print(f"view_wrapper: FAIL {error}")
        return 1
    if not ports:
        print(f"view_wrapper: FAIL no ports of cell {args.cell} in {args.liberty}")
        return 1

    lines = [f"// {args.module}: written by scripts/view_wrapper.py from {args.liberty}",
             f"module {args.module} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bounds in ports:
        if direction not in ("input", "output", "inout"):
            print(f"view_wrapper: FAIL port {name} has direction {direction}")
            return 1
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  {args.cell} u_view (\n    {connections});", "endmodule", ""]

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"view_wrapper: {len(ports)} ports of {args.cell} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
