#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_design.py
# Design description of the ECO's patched copy
# ------------------------------------------------------------------------------

"""Write a copy of design.json whose sources point into the ECO's copy.

Usage: eco_design.py --design design.json --source build/eco/src --out build/eco/design.json
       [--clock clk=1.0 ...] [--plusarg +period_ns=1.0 ...] [--file rtl/lib/new.sv ...]
       [--bench-file tests/models/cells.sv ...]

The RTL, bench, bench data and model paths are moved under the source folder,
and each must exist there. The specification, the flow's configuration and
its constraints are not patched, so they keep the project's own paths. The
bench reads its case files from tests/cases unless the define PFE_CASE_DIR
names another folder, which is set here to the copy's.

A speed grade also gives --clock, which sets a clock's period and target in
nanoseconds, and --plusarg, which is added to every bench run. A clock that
the description does not have fails the script. --file adds an RTL file that
a patch adds to the copy, after the description's last file of its folder.
--bench-file adds a file of the copy ahead of the bench's own files.
"""

import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "tests", "model")
CASES  = "tests/cases"


class Unusable(Exception):
    pass


def moved(path, source):
    if Path(path).parts[0] not in COPIED:
        raise Unusable(f"{path} is not in the copied folders {', '.join(COPIED)}")
    target = Path(source) / path
    if not target.exists():
        raise Unusable(f"{target} does not exist")
    return target.as_posix()


def added(files, path, source):
    target = moved(path, source)
    if target in files:
        raise Unusable(f"{path} is already in the description")
    folder = Path(target).parent
    place = len(files)
    for index, name in enumerate(files):
        if Path(name).parent == folder:
            place = index + 1
    return files[:place] + [target] + files[place:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--source", required=True, help="patched copy, relative to the project root")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--clock", action="append", default=[], help="PORT=NS, a clock's period and target")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every bench run")
    parser.add_argument("--file", action="append", default=[], help="an RTL file that a patch adds")
    parser.add_argument("--bench-file", action="append", default=[],
                        help="a file added ahead of the bench's own, such as a cell model")
    arguments = parser.parse_args()

    try:
        design = json.loads(arguments.design.read_text())
        if Path(arguments.source).is_absolute():
            raise Unusable("the source folder must be relative to the project root")
        bench = design["bench"]
        if CASES not in bench["data"]:
            raise Unusable(f"the bench data does not hold {CASES}")

        design["files"] = [moved(path, arguments.source) for path in design["files"]]
        for path in arguments.file:
            design["files"] = added(design["files"], path, arguments.source)
        design["inc"] = [moved(path, arguments.source) for path in design["inc"]]
        design["model"] = moved(design["model"], arguments.source)
        bench["files"] = [moved(path, arguments.source) for path in arguments.bench_file + bench["files"]]
        bench["inc"] = [moved(path, arguments.source) for path in bench["inc"]]
        bench["data"] = [moved(path, arguments.source) for path in bench["data"]]

        for setting in arguments.clock:
            port, _, period = setting.partition("=")
            clocks = [clock for clock in design["clocks"] if clock["port"] == port]
            if len(clocks) != 1:
                raise Unusable(f"the description has no clock {port}")
            clocks[0]["period_ns"] = float(period)
            clocks[0]["target_ns"] = float(period)
        if arguments.plusarg:
            bench["plusargs"] = [" ".join([run] + arguments.plusarg) for run in bench["plusargs"]]

        defines = dict(bench.get("defines") or {})
        defines["PFE_CASE_DIR"] = '"' + moved(CASES, arguments.source) + '"'
        bench["defines"] = defines
    except (OSError, ValueError, KeyError, TypeError, Unusable) as error:
        print(f"eco_design: {error}", file=sys.stderr)
        return 1

    design["generated_by"] = f"scripts/eco_design.py from {arguments.design.as_posix()}"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
