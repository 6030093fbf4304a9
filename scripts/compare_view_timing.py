#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_view_timing.py
# Timing view against flat timing, port by port
# ------------------------------------------------------------------------------

"""Compare the port slacks of a timing view with those of the flat netlist.

Usage: compare_view_timing.py --name NAME --flat FILE --view FILE [--limit PS]

Each file is what scripts/view_timing.tcl writes from one sta session under
the same constraints. A port's setup (max) and hold (min) slacks are compared
with the view's. At an input they give the view's setup and hold checks, and
at an output its late and early clock-to-output arcs. A difference is the
view's slack less the flat netlist's, so a positive one is optimism in the
view.

The check fails when the view is optimistic by more than the limit at any
port, when a port or a timed check is found on one side only, when the flat
netlist has a port path between two clocks, whose exceptions a view cannot
hold, and on any line that it cannot read.
"""

import argparse
import collections
import re
import sys

CHECKS = ("setup", "hold")


class Unreadable(Exception):
    pass


def read(path):
    ports, crossings = {}, {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 5 and words[0] == "port":
            try:
                slacks = [None if word == "none" else float(word) for word in words[3:5]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable slack: {line}")
            ports[words[1]] = (words[2], dict(zip(CHECKS, slacks)))
        elif len(words) == 4 and words[0] == "crossing" and words[1] in ("from", "to") and words[3].isdigit():
            crossings[(words[1], words[2])] = int(words[3])
        else:
            raise Unreadable(f"{path}:{number}: unreadable line: {line}")
    if not ports:
        raise Unreadable(f"{path}: no ports")
    return ports, crossings


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--limit", type=float, default=5.0)
    args = parser.parse_args()
    name = args.name

    try:
        flat, crossings = read(args.flat)
        view, _ = read(args.view)
    except Unreadable as error:
        print(f"{name}: FAIL cannot run: {error}")
        return 1
    if not crossings:
        print(f"{name}: FAIL cannot run: {args.flat} lists no port paths across clocks")
        return 1

    failed = 0

    def result(label, passed, figure, limit=""):
        nonlocal failed
        failed += not passed
        print(f"{name}_{label}: {'PASS' if passed else 'FAIL'} {figure} {limit}".rstrip())

    # Ports on both sides
    missing = sorted(set(flat) - set(view))
    extra = sorted(set(view) - set(flat))
    result("ports", not missing and not extra, f"{len(missing)} missing from the view, {len(extra)} not in the netlist")
    for port in (missing + extra)[:5]:
        print(f"  {'missing from the view' if port in missing else 'not in the netlist'}: {port}")
    turned = sorted(port for port in set(flat) & set(view) if flat[port][0] != view[port][0])
    result("directions", not turned, f"{len(turned)} ports differ")
    for port in turned[:5]:
        print(f"  {port}: {flat[port][0]} in the netlist, {view[port][0]} in the view")

    # Checks timed on one side only
    one_sided = []
    for port in sorted(set(flat) & set(view)):
        for check in CHECKS:
            timed_flat = flat[port][1][check] is not None
            timed_view = view[port][1][check] is not None
            if timed_flat != timed_view:
                one_sided.append((port, check, "the netlist" if timed_flat else "the view"))
    result("arcs", not one_sided, f"{len(one_sided)} checks timed on one side only")
    for port, check, side in one_sided[:10]:
        print(f"  {check} at {port} timed in {side} only")

    # Port paths between clocks
    across = {key: count for key, count in crossings.items() if count}
    result("clock_crossings", not across, f"{sum(across.values())} port paths between clocks")
    for (way, group), count in sorted(across.items())[:10]:
        print(f"  {count} paths {way} {group} between clocks")

    # Differences by group and check
    spread = collections.OrderedDict()
    for port in sorted(set(flat) & set(view), key=lambda port: (group_of(port), port)):
        direction = flat[port][0]
        for check in CHECKS:
            flat_slack, view_slack = flat[port][1][check], view[port][1][check]
            if flat_slack is None or view_slack is None:
                continue
            key = (group_of(port), direction, check)
            spread.setdefault(key, []).append((view_slack - flat_slack, port))

    optimistic = []
    print(f"  {'group':<14} {'dir':<6} {'check':<6} {'ports':>5} {'least':>8} {'most':>8}  pessimistic side")
    for (group, direction, check), differences in spread.items():
        least, most = min(differences)[0], max(differences)[0]
        side = "view" if most <= 0 else "flat" if least >= 0 else "both"
        print(f"  {group:<14} {direction:<6} {check:<6} {len(differences):>5} {least:>+8.1f} {most:>+8.1f}  {side}")
        optimistic += [(difference, port, check) for difference, port in differences if difference > args.limit]

    worst = max((max(differences)[0] for differences in spread.values()), default=0.0)
    result("optimism", not optimistic, f"{worst:+.1f}ps with {len(optimistic)} checks over the limit",
           f"<={args.limit:.1f}ps")
    for difference, port, check in sorted(optimistic, reverse=True)[:10]:
        print(f"  {check} at {port}: the view is optimistic by {difference:.1f}ps")

    timed = sum(len(differences) for differences in spread.values())
    print(f"{name}: {'FAIL' if failed else 'PASS'} {timed} checks on {len(set(flat) & set(view))} ports compared")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
