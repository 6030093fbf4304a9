#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_list.py
# Spare cell list of a routed level, and its read-back
# ------------------------------------------------------------------------------

"""Write the spare cells of a level as CSV, or check a list against its DEF.

Usage: spare_list.py write --def DEF --lef LEF... -o CSV [--used FILE]
       spare_list.py check --def DEF --lef LEF... --list CSV [--used FILE]
"""

import argparse
import csv
import os
import sys

import spare_cells as spares

COLUMNS = ["instance", "type", "master", "group", "x_um", "y_um", "orientation", "clock", "hold_low", "hold_high"]
PLACE = ("master", "x_um", "y_um", "orientation")
NETS = ("type", "group", "clock", "hold_low", "hold_high")
SHOWN = 10


def rows_of(layout, lef):
    """One row for every spare of the layout, by instance name."""
    rows = {}
    for name in sorted(layout.components):
        kind = spares.classify(name)
        if not kind or kind[0] != "spare":
            continue
        component = layout.components[name]
        if component["place"] is None:
            raise spares.Unreadable(f"{name} is not placed")
        master = component["master"]
        if master not in lef:
            raise spares.Unreadable(f"no LEF for {master}")
        x, y = layout.place_um(name)
        inputs = [pin for pin in spares.signal_pins(lef, master, "INPUT") if pin != spares.CLOCK_PIN]
        low = sorted({layout.net_of(name, pin) or "" for pin in inputs if pin not in spares.HIGH_PINS})
        high = sorted({layout.net_of(name, pin) or "" for pin in inputs if pin in spares.HIGH_PINS})
        clock = ""
        if spares.CLOCK_PIN in spares.signal_pins(lef, master, "INPUT"):
            traced = spares.trace_clock(layout, lef, name)
            clock = traced[0] or ""
        rows[name] = {
            "instance": name, "type": kind[2], "master": master, "group": kind[1],
            "x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "orientation": component["orient"],
            "clock": clock, "hold_low": " ".join(low), "hold_high": " ".join(high),
        }
    if not rows:
        raise spares.Unreadable(f"{layout.design}: no spare cell in the layout")
    return rows


def read_list(path):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            if reader.fieldnames != COLUMNS:
                raise spares.Unreadable(f"{path}: columns {reader.fieldnames}")
            rows = list(reader)
    except (OSError, csv.Error, UnicodeDecodeError) as error:
        raise spares.Unreadable(f"{path}: {error}")
    if any(None in row or None in row.values() for row in rows):
        raise spares.Unreadable(f"{path}: a row with a wrong number of fields")
    return rows


def show(faults):
    for fault in faults[:SHOWN]:
        print(f"  {fault}")
    if len(faults) > SHOWN:
        print(f"  and {len(faults) - SHOWN} more")


def same_place(listed, laid):
    for key in PLACE:
        if key in ("x_um", "y_um"):
            try:
                if abs(float(listed[key]) - float(laid[key])) > 0.0005:
                    return False
            except ValueError:
                return False
        elif listed[key] != laid[key]:
            return False
    return True


def check(rows, laid, level, used=None):
    passed = True
    seen = {}
    extra = []
    used_rows = []
    for row in rows:
        name = row["instance"]
        if used is not None and name in used:
            used_rows.append(f"{name} is used by the fix")
        elif name not in laid:
            extra.append(f"{name} is not a spare of the layout")
        elif name in seen:
            extra.append(f"{name} is listed again")
        else:
            seen[name] = row
    listed = len(seen)
    missing = sorted(set(laid) - set(seen))

    places = [f"{name}: listed {row['master']} ({row['x_um']}, {row['y_um']}) {row['orientation']}, "
              f"laid out {laid[name]['master']} ({laid[name]['x_um']}, {laid[name]['y_um']}) {laid[name]['orientation']}"
              for name, row in sorted(seen.items()) if not same_place(row, laid[name])]
    nets = [f"{name}: {key} listed '{row[key]}', laid out '{laid[name][key]}'"
            for name, row in sorted(seen.items()) for key in NETS if row[key] != laid[name][key]]

    prefix = f"spare_list_{level}"
    lines = [
        (prefix, listed == len(laid), f"{listed} listed", f"={len(laid)}", [f"{name} is not listed" for name in missing]),
        (f"{prefix}_extra", not extra, f"{len(extra)} rows", "=0", extra),
        (f"{prefix}_places", not places, f"{len(places)} differ", "=0", places),
        (f"{prefix}_nets", not nets, f"{len(nets)} differ", "=0", nets)]
    if used is not None:
        lines.append((f"{prefix}_used", not used_rows, f"{len(used_rows)} rows", "=0", used_rows))
    for name, ok, figure, limit, faults in lines:
        print(f"{name}: {'PASS' if ok else 'FAIL'} {figure} {limit}")
        show(faults)
        passed &= ok
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of pfe_slice or pfe_top")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's technology and cell LEFs")
    parser.add_argument("-o", "--output", help="list to write")
    parser.add_argument("--list", help="list to check")
    parser.add_argument("--used", help="spares that a metal fix uses, left out of the list")
    arguments = parser.parse_args()
    if (arguments.mode == "write") != bool(arguments.output) or (arguments.mode == "check") != bool(arguments.list):
        parser.error("write takes -o, check takes --list")

    level = "spares"
    try:
        lef = spares.read_lef(arguments.lef)
        layout = spares.read_def(arguments.def_file)
        level = spares.LEVELS.get(layout.design, layout.design)
        laid = rows_of(layout, lef)
        if arguments.mode == "check":
            rows = read_list(arguments.list)
        listed = spares.read_used(arguments.used) if arguments.used else None
    except spares.Unreadable as error:
        print(f"spare_list_{level}: FAIL cannot read {error}")
        return 1

    # The used spares must be the ones that the layout shows in use
    used = None
    if listed is not None:
        in_use, used, faults = spares.compare_used(layout, lef, listed)
        print(f"spare_list_{level}_usage: {'FAIL' if faults else 'PASS'} {len(in_use)} in use ={len(used)} listed")
        show(faults)
        if faults:
            return 1
        laid = {name: row for name, row in laid.items() if name not in used}

    if arguments.mode == "write":
        with open(arguments.output + ".part", "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=COLUMNS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(laid.values())
        os.replace(arguments.output + ".part", arguments.output)
        flops = sum(1 for row in laid.values() if row["type"] in spares.FLOPS)
        unclocked = sum(1 for row in laid.values() if row["type"] in spares.FLOPS and not row["clock"])
        print(f"  {arguments.output}: {len(laid)} spares, {flops} flops, {unclocked} without a traced clock"
              + (f", {len(used)} used left out" if used is not None else ""))
        return 0
    return 0 if check(rows, laid, level, used) else 1


if __name__ == "__main__":
    sys.exit(main())
