#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_handoff_sdc.py
# Written constraints against the project's, endpoint by endpoint
# ------------------------------------------------------------------------------

"""Compare what the timer checks under a written SDC and under the project's.

Usage: check_handoff_sdc.py --name NAME --written FILE --project FILE

Each file is the list that scripts/handoff_endpoints.tcl writes from one sta
session. The written SDC passes when it read without a warning, and when it
constrains the same endpoints, by check type and clock, and gives the same
input ports an arrival, by edge, side and clock. Slack and arrival are
compared only for the report: the project's file picks its reference pin in
the session that reads it.
"""

import argparse
import collections
import sys


class Unreadable(Exception):
    pass


def read(path):
    warnings, ends, inputs = [], {}, {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words and words[0] == "warning":
            warnings.append(line[len("warning "):])
        elif len(words) == 5 and words[0] == "end":
            ends[(words[1], words[2], words[3])] = float(words[4])
        elif len(words) == 5 and words[0] == "input":
            inputs[(words[1], words[2], words[3])] = float(words[4])
        else:
            raise Unreadable(f"{path} line {number}: cannot read '{line}'")
    if not ends:
        raise Unreadable(f"{path} lists no checked endpoint")
    return warnings, ends, inputs


def largest_difference(first, second):
    common = [key for key in first if key in second]
    differences = [abs(first[key] - second[key]) for key in common
                   if abs(first[key]) < 1e9 and abs(second[key]) < 1e9]
    return max(differences, default=0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--written", required=True)
    parser.add_argument("--project", required=True)
    arguments = parser.parse_args()
    name = arguments.name

    try:
        warnings, ends, inputs = read(arguments.written)
        project_warnings, project_ends, project_inputs = read(arguments.project)
    except (Unreadable, ValueError) as error:
        print(f"{name}: FAIL {error}")
        return 1

    failed = False
    print(f"{name}_warnings: {'FAIL' if warnings else 'PASS'} {len(warnings)} warnings reading the written SDC")
    for warning in warnings[:5]:
        print(f"  {warning}")
    failed |= bool(warnings)

    by_type = collections.Counter(key[0] for key in ends)
    project_by_type = collections.Counter(key[0] for key in project_ends)
    missing = sorted(set(project_ends) - set(ends))
    extra = sorted(set(ends) - set(project_ends))
    figures = ", ".join(f"{kind} {count}" for kind, count in sorted(project_by_type.items()))
    if missing or extra:
        failed = True
        print(f"{name}_endpoints: FAIL {len(missing)} checked endpoints lost, {len(extra)} gained "
              f"against the project's {len(project_ends)} ({figures})")
        for kind in sorted(set(by_type) | set(project_by_type)):
            if by_type[kind] != project_by_type[kind]:
                print(f"  {kind}: {by_type[kind]} written, {project_by_type[kind]} in the project's")
        for key in missing[:5]:
            print(f"  lost: {' '.join(key)}")
        for key in extra[:5]:
            print(f"  gained: {' '.join(key)}")
    else:
        print(f"{name}_endpoints: PASS the same {len(ends)} checked endpoints ({figures}); "
              f"slack within {largest_difference(ends, project_ends):.1f} ps")

    missing = sorted(set(project_inputs) - set(inputs))
    extra = sorted(set(inputs) - set(project_inputs))
    ports = len({key[2] for key in project_inputs})
    if missing or extra:
        failed = True
        print(f"{name}_inputs: FAIL {len(missing)} input arrivals lost, {len(extra)} gained "
              f"against the project's {len(project_inputs)} on {ports} ports")
        for key in missing[:5]:
            print(f"  lost: {' '.join(key)}")
        for key in extra[:5]:
            print(f"  gained: {' '.join(key)}")
    else:
        print(f"{name}_inputs: PASS the same {len(inputs)} input arrivals on {ports} ports; "
              f"within {largest_difference(inputs, project_inputs):.1f} ps")
    if project_warnings:
        print(f"  note: the project's SDC itself read with {len(project_warnings)} warnings")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
