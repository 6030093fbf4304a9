#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_edits.py
# Pin moves of a metal-only fix applied to a netlist
# ------------------------------------------------------------------------------

"""Applies a metal-only fix, written as pin moves, to a flat Verilog netlist.

Each line of the edit list names an instance, a pin, the net that the pin is
on now ('-' for an unconnected pin) and the net that it moves to ('-' to
leave it unconnected). The script fails if an instance or pin is missing, if
a pin is not on the net that the list gives, or if an instance would be added
or removed. It writes the edited netlist and a summary: the instances whose
pins moved, the nets whose pins changed and the nets that are new.
"""

import argparse
import re
import sys


def read_edits(path):
    edits = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected instance, pin, old net and new net")
            edits.append(tuple(fields))
    return edits


def escaped(name):
    """Verilog spelling of a flat name that holds brackets or dots."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return "\\" + name + " "


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        edits = read_edits(arguments.edits)
        text = open(arguments.netlist).read()
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    moves = {}
    for instance, pin, old, new in edits:
        if (instance, pin) in moves:
            print(f"FAIL {instance}/{pin} is moved twice")
            return 1
        moves[(instance, pin)] = (old, new)

    found = set()
    changed_nets = set()
    existing_nets = set()
    problems = []

    def rewrite(match):
        indent, cell, name, body = match.groups()
        instance = plain(name)
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        for pin, net in pins.items():
            if net:
                existing_nets.add(net)
        touched = False
        for (target, pin), (old, new) in moves.items():
            if target != instance:
                continue
            touched = True
            found.add((target, pin))
            now = pins.get(pin) or "-"
            if now != old:
                problems.append(f"{instance}/{pin} is on {now}, the list says {old}")
            if old != "-":
                changed_nets.add(old)
            if new == "-":
                pins.pop(pin, None)
            else:
                pins[pin] = new
                changed_nets.add(new)
        if not touched:
            return match.group(0)
        connections = ",\n    ".join(f".{pin}({escaped(net)})" for pin, net in sorted(pins.items()) if net)
        return f"{indent}{cell} {escaped(instance).strip()} ({connections});"

    edited = INSTANCE.sub(rewrite, text)
    missing = sorted(set(moves) - found)
    for instance, pin in missing:
        problems.append(f"{instance}/{pin}: no such instance in the netlist")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    # Nets that the fix creates need a declaration
    new_nets = sorted(net for net in changed_nets if net not in existing_nets)
    declarations = "".join(f" wire {escaped(net).strip()};\n" for net in new_nets)
    edited = re.sub(r"(\n\s*wire\s)", "\n" + declarations.rstrip("\n") + r"\1", edited, count=1)

    with open(arguments.out, "w") as stream:
        stream.write(f"// Written by scripts/eco_edits.py from {arguments.netlist} and {arguments.edits}\n")
        stream.write(edited)

    instances = sorted({instance for instance, _ in moves})
    print(f"eco_edits: {len(moves)} pins moved on {len(instances)} instances")
    print(f"eco_edits: {len(changed_nets)} nets change, {len(new_nets)} of them new")
    for net in sorted(changed_nets):
        print(f"  net {net}{' (new)' if net in new_nets else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
