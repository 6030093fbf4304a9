#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slack_moves.py
# Endpoint slacks that moved between two sign-off runs
# ------------------------------------------------------------------------------

"""Lists the endpoints whose slack differs between two whole sign-off runs.

Reads the per-endpoint slack rows of each run's timing tables
(timing/MODE/CORNER/sta.tsv) for setup at SS and hold at FF, and prints, per
mode, the worst slack of each run, the count of endpoints compared, and every
endpoint whose slack moved by more than the threshold, with both slacks and
the start point of the new run's path. A table that is missing, or a run
whose endpoints hold no slack row, fails.
"""

import argparse
import sys
from pathlib import Path

SIDES = (("max", "SS", "setup"), ("min", "FF", "hold"))


def read_slacks(run, mode, corner, side):
    table = Path(run) / "timing" / mode / corner / "sta.tsv"
    slacks = {}
    with open(table) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side or len(fields) < 7:
                continue
            kind, value, end, start = fields[2], float(fields[4]), fields[5], fields[6]
            key = (kind, end)
            if key not in slacks or value < slacks[key][0]:
                slacks[key] = (value, start)
    if not slacks:
        raise ValueError(f"{table} holds no {side} slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="sign-off folder of the base run")
    parser.add_argument("--fix", required=True, help="sign-off folder of the fix's run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "bist"])
    parser.add_argument("--threshold-ps", type=float, default=0.1)
    arguments = parser.parse_args()

    try:
        for mode in arguments.modes:
            for side, corner, name in SIDES:
                base = read_slacks(arguments.base, mode, corner, side)
                fix = read_slacks(arguments.fix, mode, corner, side)
                worst_base = min(value for value, _ in base.values()) * 1000
                worst_fix = min(value for value, _ in fix.values()) * 1000
                moved = []
                for key in sorted(set(base) | set(fix)):
                    before = base.get(key, (None, ""))[0]
                    after, start = fix.get(key, (None, ""))
                    if before is None or after is None:
                        moved.append((key, before, after, start))
                    elif abs(after - before) * 1000 > arguments.threshold_ps:
                        moved.append((key, before, after, start))
                print(f"{mode} {name} at {corner}: worst {worst_base:+.1f} ps -> {worst_fix:+.1f} ps, "
                      f"{len(fix)} endpoints, {len(moved)} moved by more than {arguments.threshold_ps} ps")
                for (kind, end), before, after, start in sorted(
                        moved, key=lambda row: row[2] if row[2] is not None else -1e9):
                    text_before = "none" if before is None else f"{before * 1000:+.1f}"
                    text_after = "none" if after is None else f"{after * 1000:+.1f}"
                    print(f"  {kind:9s} {end:45s} {text_before:>9s} -> {text_after:>9s}  from {start}")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
