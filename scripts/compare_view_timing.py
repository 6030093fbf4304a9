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
at an output its late and early clock-to-output arcs. An input's slacks over
the ends inside the design are compared as well, because a worse path to an
output port can hide its checks. A difference is the view's slack less the
flat netlist's, so a positive one is optimism in the view.

The check fails when the view is optimistic by more than the limit at any
port, when a port or a timed check is found on one side only, when the flat
netlist has a port path between two clocks that an exception bounds, which a
view cannot hold, and on any line that it cannot read.
"""

import argparse
import collections
import re
import sys

CHECKS = ("setup", "hold")


class Unreadable(Exception):
    pass


def slacks_of(path, number, line, words):
    try:
        return dict(zip(CHECKS, [None if word == "none" else float(word) for word in words]))
    except ValueError:
        raise Unreadable(f"{path}:{number}: unreadable slack: {line}")


def read(path):
    ports, inside, crossings = {}, {}, {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 5 and words[0] == "port":
            ports[words[1]] = (words[2], slacks_of(path, number, line, words[3:5]))
        elif len(words) == 4 and words[0] == "inside":
            inside[words[1]] = slacks_of(path, number, line, words[2:4])
        elif len(words) == 4 and words[0] == "crossing" and words[1] in ("from", "to") and words[3].isdigit():
            crossings[(words[1], words[2])] = int(words[3])
        else:
            raise Unreadable(f"{path}:{number}: unreadable line: {line}")
    if not ports:
        raise Unreadable(f"{path}: no ports")
    for port, (direction, _) in ports.items():
        if direction == "input" and port not in inside:
            raise Unreadable(f"{path}: no slacks inside the design for input {port}")
    return ports, inside, crossings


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
        flat, flat_inside, crossings = read(args.flat)
        view, view_inside, _ = read(args.view)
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

    # Ends inside the design, listed where a path to an output port is worse
    # on either side
    inputs = sorted(port for port in set(flat_inside) & set(view_inside) if port in view)
    inside_one_sided, inside_optimistic, hidden = [], [], collections.OrderedDict()
    worst_inside = 0.0
    for port in sorted(inputs, key=lambda port: (group_of(port), port)):
        for check in CHECKS:
            flat_slack, view_slack = flat_inside[port][check], view_inside[port][check]
            if (flat_slack is None) != (view_slack is None):
                inside_one_sided.append((port, check, "the netlist" if flat_slack is not None else "the view"))
                continue
            if flat_slack is None:
                continue
            difference = view_slack - flat_slack
            worst_inside = max(worst_inside, difference)
            if difference > args.limit:
                inside_optimistic.append((difference, port, check))
            if flat_slack != flat[port][1][check] or view_slack != view[port][1][check]:
                hidden.setdefault((group_of(port), check), []).append(difference)
    for (group, check), differences in hidden.items():
        print(f"  {group:<14} {'inside':<6} {check:<6} {len(differences):>5} {min(differences):>+8.1f} "
              f"{max(differences):>+8.1f}  behind a worse port path")
    result("inside", not inside_one_sided and not inside_optimistic,
           f"{worst_inside:+.1f}ps with {len(inside_optimistic)} checks over the limit, "
           f"{len(inside_one_sided)} timed on one side only", f"<={args.limit:.1f}ps")
    for port, check, side in inside_one_sided[:10]:
        print(f"  {check} at {port} inside the design timed in {side} only")
    for difference, port, check in sorted(inside_optimistic, reverse=True)[:10]:
        print(f"  {check} at {port} inside the design: the view is optimistic by {difference:.1f}ps")

    timed = sum(len(differences) for differences in spread.values())
    print(f"{name}: {'FAIL' if failed else 'PASS'} {timed} checks on {len(set(flat) & set(view))} ports compared")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
