#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_splice.py
# Routed nets of a fix spliced into the base DEF
# ------------------------------------------------------------------------------

"""Writes the base DEF with the named nets taken from a routed DEF.

Every line of the base is kept as it is, but for the entries of the named
nets in the NETS section, which are replaced by the routed DEF's entries, and
the nets that the base lacks, which are added at the end of the section with
the count corrected. The routed DEF must hold every named net with its
routing, and its VIAS section must be the base's or add to it. The script
fails on anything else, so that a held wire can never change unseen.
"""

import argparse
import re
import sys


def sections(text):
    """Start and end offsets of the NETS and VIAS sections."""
    found = {}
    for name in ("VIAS", "NETS"):
        start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
        end = re.search(rf"^END {name}\n", text, re.M)
        if not start or not end:
            raise ValueError(f"no {name} section")
        found[name] = (start, end)
    return found


def entries(body):
    """Net entries of a NETS body by name, each with its text."""
    result = {}
    order = []
    for match in re.finditer(r"^    - (\S+)(?:.|\n)*?;\n(?=    - |\Z)", body, re.M):
        result[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return result, order


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one changed net a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        base = open(arguments.base).read()
        routed = open(arguments.routed).read()
        names = [line.strip() for line in open(arguments.nets) if line.strip()]
        base_sections = sections(base)
        routed_sections = sections(routed)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    base_vias = base[base_sections["VIAS"][0].end():base_sections["VIAS"][1].start()]
    routed_vias = routed[routed_sections["VIAS"][0].end():routed_sections["VIAS"][1].start()]
    if routed_vias != base_vias:
        print("FAIL the routed DEF's VIAS differ from the base's")
        return 1

    base_start, base_end = base_sections["NETS"]
    routed_start, routed_end = routed_sections["NETS"]
    base_body = base[base_start.end():base_end.start()]
    routed_body = routed[routed_start.end():routed_end.start()]
    base_entries, base_order = entries(base_body)
    routed_entries, _ = entries(routed_body)
    if len(base_order) != int(base_start.group(1)):
        print(f"FAIL the base holds {len(base_order)} nets, its count says {base_start.group(1)}")
        return 1

    problems = []
    for name in names:
        entry = routed_entries.get(name)
        if entry is None:
            problems.append(f"{name} is not in the routed DEF")
        elif "+ ROUTED" not in entry and entry.count("( ") > 1:
            problems.append(f"{name} has no routing in the routed DEF")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    wanted = set(names)
    replaced = 0
    pieces = []
    for name in base_order:
        if name in wanted:
            pieces.append(routed_entries[name])
            replaced += 1
        else:
            pieces.append(base_entries[name])
    added = [name for name in names if name not in base_entries]
    for name in added:
        pieces.append(routed_entries[name])

    count = len(base_order) + len(added)
    spliced = (base[:base_start.start()] + f"NETS {count} ;\n" + "".join(pieces) + base[base_end.start():])
    with open(arguments.out, "w") as stream:
        stream.write(spliced)
    print(f"def_splice: {replaced} nets replaced, {len(added)} added, {count - replaced - len(added)} held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
