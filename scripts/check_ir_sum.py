#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_ir_sum.py
# Engine static IR drop from both levels' sign-off figures
# ------------------------------------------------------------------------------

"""Add the two levels' static drops and hold the sum to the specification.

Usage: check_ir_sum.py --slice REPORT --top REPORT [--period-ps PERIOD]

Each REPORT is a sign-off run's report.json. Its ir check gives the worst
drop on each supply net at the workload's power, as a share of the supply.
The slice's drop, from its pins to its cells, adds to the top's, from the
bumps to the slice pins. Drop is linear in current, so the engine's drop at
1.25 times the workload's power is 1.25 times the sum. The sign-off's own ir
check judges each level's share.

A speed grade gives its core period. Each report's power check states the
clk period of the workload run that set its power, and the drop is scaled by
that period over the grade's, as the power grows with the clock. A report
of the grade's own sign-off is then left as it is.
"""

import argparse
import json
import re
import sys

NETS = ("VDD", "VSS")
LOAD_FACTOR = 1.25
DROP_LIMIT = 3.0


class Unreadable(Exception):
    pass


def drops(path):
    """Worst drop in % for each supply net, from the ir check's items."""
    try:
        with open(path) as stream:
            report = json.load(stream)
        check = report["checks"].get("ir")
    except (OSError, ValueError, KeyError, AttributeError) as error:
        raise Unreadable(f"{path}: {error}")
    if not check:
        raise Unreadable(f"{path}: the ir check did not run")
    found = {}
    for item in check.get("items", []):
        net = item["name"].partition("drop/")[2]
        if not net:
            continue
        value = re.match(r"(-?[\d.]+(?:e-?\d+)?) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Unreadable(f"{path}: drop/{net} gave no figure ({item.get('text', '')})")
        found[net] = float(value[1])
    if missing := [net for net in NETS if net not in found]:
        raise Unreadable(f"{path}: no drop for {', '.join(missing)}")
    return found


def workload_period(path):
    """clk period in ps of the workload run behind a report's power."""
    try:
        with open(path) as stream:
            items = json.load(stream)["checks"]["power"]["items"]
        texts = [item.get("text", "") for item in items if item.get("name") == "period/clk"]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise Unreadable(f"{path}: no power check ({error!r})")
    found = [re.search(r"runs clk at ([\d.]+) ns", text) for text in texts]
    if len(found) != 1 or not found[0]:
        raise Unreadable(f"{path}: the power check gives no clk period of its workload")
    return 1000.0 * float(found[0][1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", required=True, help="slice sign-off report.json")
    parser.add_argument("--top", required=True, help="top sign-off report.json")
    parser.add_argument("--period-ps", type=float, help="a speed grade's core clock period")
    arguments = parser.parse_args()
    if arguments.period_ps is not None and arguments.period_ps <= 0:
        parser.error(f"--period-ps {arguments.period_ps:g} is not a period")

    try:
        slice_drops = drops(arguments.slice)
        top_drops = drops(arguments.top)
        scale = {"slice": 1.0, "top": 1.0}
        if arguments.period_ps:
            for level, path in (("slice", arguments.slice), ("top", arguments.top)):
                period = workload_period(path)
                scale[level] = period / arguments.period_ps
                print(f"  {level}: workload at {period:.0f} ps, drop scaled by {scale[level]:.3f}"
                      f" to {arguments.period_ps:.0f} ps")
    except Unreadable as error:
        print(f"ir_drop_engine: FAIL cannot read {error}")
        return 1

    passed = True
    for net in NETS:
        engine = LOAD_FACTOR * (scale["slice"] * slice_drops[net] + scale["top"] * top_drops[net])
        print(f"  {net}: slice {slice_drops[net]:.3f}% + top {top_drops[net]:.3f}% at the workload's power")
        verdict = engine <= DROP_LIMIT
        passed &= verdict
        print(f"ir_drop_engine_{net}: {'PASS' if verdict else 'FAIL'} {engine:.2f}% <={DROP_LIMIT:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
