#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan_targets.py
# Slice utilization and top channels, as measured by check_floorplan.py
# ------------------------------------------------------------------------------

"""Report the utilization and channel targets from check_floorplan.py.

Usage: check_floorplan_targets.py --slice DEF --top DEF [--slice-config MK] [--slice-lef LEF]

check_floorplan.py measures both and judges them against the specification.
This script runs it on the routed slice and on the top, and prints only the
utilization and channel lines, so that its other checks do not count here.
"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROWS = ("south", "north")


def run_floorplan(level, def_file, *options):
    """check_floorplan.py's lines for one level, or None if it did not finish."""
    command = [sys.executable, os.path.join(HERE, "check_floorplan.py"), level, def_file, *options]
    finished = subprocess.run(command, capture_output=True, text=True)
    lines = finished.stdout.splitlines()
    if not lines or not re.match(rf"{level}: \d+ failed$", lines[-1]):
        last = (finished.stderr or finished.stdout or "no output").strip().splitlines()[-1]
        print(f"  check_floorplan.py {level} did not finish: {last}")
        return None
    return lines


def result(name, verdict, figure, limit):
    print(f"{name}: {verdict} {figure} {limit}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", required=True, help="routed slice DEF")
    parser.add_argument("--top", required=True, help="top DEF")
    parser.add_argument("--slice-config", help="slice layout settings, if not the project's")
    parser.add_argument("--slice-lef", help="the slice's abstract, for a top DEF outside the level's folder")
    arguments = parser.parse_args()
    passed = True

    # Utilization of the routed slice
    options = ["--stage", "routed"] + (["--config", arguments.slice_config] if arguments.slice_config else [])
    lines = run_floorplan("pfe_slice", arguments.slice, *options) or []
    found = [re.match(r"(PASS|FAIL)\s+utilization\s+([\d.]+)% .*window (\d+) to (\d+)%", line) for line in lines]
    found = [match for match in found if match]
    if len(found) == 1:
        verdict, figure, low, high = found[0].groups()
        passed &= result("slice_utilization", verdict, f"{figure}%", f"{low}..{high}%")
    else:
        passed = result("slice_utilization", "FAIL", "cannot read", "no utilization line")

    # Channels between the left and right slices, above and below the spine
    lines = run_floorplan("pfe_top", arguments.top, *(["--slice-lef", arguments.slice_lef] if arguments.slice_lef else [])) or []
    channels = {}
    for line in lines:
        match = re.match(r"(PASS|FAIL)\s+channel\s+(\w+) slices (-?[\d.]+) um apart, at most ([\d.]+)", line)
        if match:
            channels[match[2]] = match.groups()
    for row in ROWS:
        if row in channels:
            verdict, _, width, limit = channels[row]
            passed &= result(f"channel_{row}", verdict, f"{width}um", f"<={float(limit):g}um")
        else:
            passed = result(f"channel_{row}", "FAIL", "cannot read", "no channel line")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
