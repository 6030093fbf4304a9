#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_spares.py
# Spare cell groups of a level against the plan
# ------------------------------------------------------------------------------

"""Check the spare cells of a placed or routed level against the plan.

Usage: check_spares.py --def DEF --chains JSON --lef LEF... [--revision-ties N] [--used FILE]
"""

import argparse
import collections
import re
import sys

import spare_cells as spares

DISTANCE_LIMIT = 25.0
PARTNER_LIMIT = 3.0
SHOWN = 10


def show(faults):
    for fault in faults[:SHOWN]:
        print(f"  {fault}")
    if len(faults) > SHOWN:
        print(f"  and {len(faults) - SHOWN} more")


def result(name, passed, figure, limit):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {figure} {limit}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of pfe_slice or pfe_top")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.json")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's technology and cell LEFs")
    parser.add_argument("--revision-ties", type=int, help="revision ties expected (default the plan's)")
    parser.add_argument("--used", help="spares that a metal fix uses, one instance a line")
    arguments = parser.parse_args()

    try:
        lef = spares.read_lef(arguments.lef)
        layout = spares.read_def(arguments.def_file)
        if layout.design not in spares.PLAN:
            raise spares.Unreadable(f"{arguments.def_file}: design {layout.design} has no spare plan")
        chained = spares.chain_names(arguments.chains)
        missing_lef = sorted({component["master"] for component in layout.components.values()
                              if component["master"] not in lef and spares.KIT_CELL.search(component["master"])})
        if missing_lef:
            raise spares.Unreadable(f"no LEF for {', '.join(missing_lef[:5])}")
        listed = spares.read_used(arguments.used) if arguments.used else None
    except spares.Unreadable as error:
        print(f"spares: FAIL cannot read {error}")
        return 1

    level = spares.LEVELS[layout.design]
    plan = spares.PLAN[layout.design]
    expected_ties = spares.REVISION_TIES[layout.design] if arguments.revision_ties is None else arguments.revision_ties
    passed = True

    # ------------------------------------------------------------------------
    # Inventory
    # ------------------------------------------------------------------------

    found = collections.defaultdict(list)
    holds = {}
    unknown = []
    cells = 0
    for name, component in layout.components.items():
        master = component["master"]
        if spares.KIT_CELL.search(master) and not master.startswith(spares.PHYSICAL):
            cells += 1
        kind = spares.classify(name)
        if kind is None:
            continue
        if kind[0] == "unknown":
            unknown.append(name)
        elif kind[0] == "hold":
            holds[(kind[1], kind[2])] = name
        else:
            found[(kind[1], kind[2])].append(name)
    spare_names = [name for names in found.values() for name in names]

    # ------------------------------------------------------------------------
    # Counts by type and group
    # ------------------------------------------------------------------------

    planned = collections.Counter()
    for contents, _ in plan.values():
        planned.update(contents)
    planned["revision"] = expected_ties
    counted = collections.Counter()
    for (_, kind), names in found.items():
        counted[kind] += len(names)

    total = sum(counted.values())
    passed &= result(f"spare_cells_{level}", total == sum(planned.values()), total, f"={sum(planned.values())}")
    for kind in list(spares.MASTERS) + ["revision"]:
        if planned[kind] or counted[kind]:
            label = "partners" if kind == "revision" else kind
            passed &= result(f"spare_{label}_{level}", counted[kind] == planned[kind], counted[kind], f"={planned[kind]}")

    wrong_masters = []
    unplaced = []
    for (group, kind), names in found.items():
        for name in names:
            component = layout.components[name]
            allowed = (spares.TIE_LOW, spares.TIE_HIGH) if kind == "revision" else (spares.MASTERS.get(kind),)
            if component["master"] not in allowed:
                wrong_masters.append(f"{name} is {component['master']}")
            if component["place"] is None:
                unplaced.append(name)
    for (group, value), name in holds.items():
        master = layout.components[name]["master"]
        if master != (spares.TIE_LOW if value == "low" else spares.TIE_HIGH):
            wrong_masters.append(f"{name} is {master}")
        if layout.components[name]["place"] is None:
            unplaced.append(name)
    passed &= result(f"spare_masters_{level}", not wrong_masters and not unplaced,
                     f"{len(wrong_masters)} wrong {len(unplaced)} unplaced", "=0")
    show(wrong_masters + [f"{name} is not placed" for name in unplaced])

    complete = []
    group_faults = []
    for group, (contents, _) in plan.items():
        missing = []
        for kind in sorted(set(contents) | {kind for (name, kind) in found if name == group}):
            have = len(found.get((group, kind), []))
            if have != contents.get(kind, 0):
                missing.append(f"{kind} {have} of {contents.get(kind, 0)}")
        for value in ("low", "high"):
            if (group, value) not in holds:
                missing.append(f"no hold_{value} tie")
        if not any((group, kind) in found for kind in contents) and not any((group, value) in holds for value in ("low", "high")):
            group_faults.append(f"group {group}: none of its cells")
        elif missing:
            group_faults.append(f"group {group}: {', '.join(missing)}")
        elif all(layout.components[name]["place"] for kind in contents for name in found[(group, kind)]):
            complete.append(group)
    strays = sorted({group for group, kind in list(found) + list(holds) if group not in plan and group != "revision"})
    group_faults += [f"group {group} is not in the plan" for group in strays]
    group_faults += [f"{name} does not follow the spare names" for name in unknown]
    passed &= result(f"spare_groups_{level}", len(complete) == len(plan) and not strays and not unknown,
                     f"{len(complete)} complete", f"={len(plan)}")
    show(group_faults)

    ties = len(holds)
    passed &= result(f"spare_input_ties_{level}", ties == 2 * len(plan), ties, f"={2 * len(plan)}")

    function = cells - total - ties
    print(f"  {level}: {total} spares and {ties} input ties, {function} function cells "
          "(taps, fill and decaps not counted)")

    # ------------------------------------------------------------------------
    # Spares that a fix uses, and those left
    # ------------------------------------------------------------------------

    used = set()
    if listed is not None:
        in_use, used, used_faults = spares.compare_used(layout, lef, listed)
        passed &= result(f"spare_used_{level}", not used_faults, f"{len(in_use)} in use", f"={len(used)} listed")
        show(used_faults)

        for group in list(plan) + (["revision"] if ("revision", "revision") in found else []):
            kinds = list(plan[group][0]) if group in plan else ["revision"]
            idle = [(kind, sum(name not in used for name in found.get((group, kind), []))) for kind in kinds]
            left = sum(count for _, count in idle)
            print(f"  group {group}: {left} of {sum(len(found.get((group, kind), [])) for kind in kinds)} left "
                  f"({', '.join(f'{kind} {count}' for kind, count in idle if count) or 'none'})")
    touched = sorted({spares.classify(name)[1] for name in used} & set(plan))

    # ------------------------------------------------------------------------
    # Distance from each register to the nearest complete full group
    # ------------------------------------------------------------------------

    centres = {}
    spread = (0.0, None)
    for group in complete:
        members = [name for kind in plan[group][0] for name in found[(group, kind)]]
        members += [holds[(group, "low")], holds[(group, "high")]]
        points = [layout.centre(name, lef) for name in members]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        centres[group] = centre
        far = max(spares.distance(point, centre) for point in points)
        if far > spread[0]:
            spread = (far, group)
    full = {group: centre for group, centre in centres.items()
            if plan[group][0] is spares.FULL and group not in touched}
    if listed is not None:
        print(f"  groups with used spares, no longer complete: {', '.join(touched) or 'none'}")

    registers = [name for name, component in layout.components.items()
                 if spares.REGISTER.match(component["master"]) and not name.startswith("spare_")]
    unplaced = [name for name in registers if layout.components[name]["place"] is None]
    if not full or not registers or unplaced:
        passed &= result(f"spare_distance_{level}", False, "not measured",
                         f"<={DISTANCE_LIMIT:g}um ({len(full)} complete full groups, {len(registers)} registers, "
                         f"{len(unplaced)} unplaced)")
    else:
        worst = (-1.0, None, None)
        beyond = 0
        far_registers = []
        for name in registers:
            point = layout.centre(name, lef)
            group, length = min(((group, spares.distance(point, centre)) for group, centre in full.items()),
                                key=lambda item: item[1])
            beyond += length > DISTANCE_LIMIT
            if length > DISTANCE_LIMIT:
                far_registers.append((length, name, group))
            if length > worst[0]:
                worst = (length, name, group)
        length, name, group = worst
        x, y = layout.centre(name, lef)
        print(f"  {len(registers)} registers, {beyond} farther than {DISTANCE_LIMIT:g} um, farthest {name} "
              f"at ({x:.2f}, {y:.2f}) um, {length:.2f} um from group {group}")
        print(f"  largest spread of a group: {spread[1]}, a cell centre {spread[0]:.2f} um from the group's")
        if listed is not None:
            nearest = sorted((spares.distance((x, y), centre), group) for group, centre in full.items())[:3]
            print(f"  nearest complete groups to {name}: "
                  + ", ".join(f"{group} {length:.2f} um" for length, group in nearest))
        passed &= result(f"spare_distance_{level}", length <= DISTANCE_LIMIT, f"{length:.2f}um",
                         f"<={DISTANCE_LIMIT:g}um")
        if listed is not None:
            show([f"{name} {length:.2f} um from group {group}"
                  for length, name, group in sorted(far_registers, reverse=True)])

    # ------------------------------------------------------------------------
    # Tied inputs, hold nets and unloaded outputs
    # ------------------------------------------------------------------------

    input_faults = []
    output_faults = []
    for name in sorted(set(spare_names) - used):
        kind = spares.classify(name)
        group = kind[1]
        master = layout.components[name]["master"]
        if master not in lef:
            continue
        for pin in spares.signal_pins(lef, master, "INPUT"):
            if pin == spares.CLOCK_PIN:
                continue
            expected = f"spare_{group}_{'high' if pin in spares.HIGH_PINS else 'low'}"
            net = layout.net_of(name, pin)
            if net != expected:
                input_faults.append(f"{name} {pin} on {net or 'no net'}, not {expected}")
        for pin in spares.signal_pins(lef, master, "OUTPUT"):
            net = layout.net_of(name, pin)
            if net is not None and len(layout.nets[net]) > 1:
                output_faults.append(f"{name} {pin} drives net {net} with {len(layout.nets[net]) - 1} loads")
    passed &= result(f"spare_inputs_{level}", not input_faults, f"{len(input_faults)} untied", "=0")
    show(input_faults)

    # Hold nets reach their tie and their own group's spare inputs alone
    hold_faults = []
    held = 0
    for (group, value), tie in sorted(holds.items()):
        net = f"spare_{group}_{value}"
        outputs = spares.signal_pins(lef, layout.components[tie]["master"], "OUTPUT")
        faults = []
        if not outputs or layout.net_of(tie, outputs[0]) != net:
            faults.append(f"{tie} does not drive {net}")
        for instance, pin in layout.nets.get(net, []):
            if instance == tie:
                continue
            kind = spares.classify(instance) if instance != "PIN" else None
            master = layout.components.get(instance, {}).get("master")
            if not kind or kind[0] != "spare" or kind[1] != group or master not in lef \
                    or pin not in spares.signal_pins(lef, master, "INPUT") or pin == spares.CLOCK_PIN:
                faults.append(f"{net} reaches {instance} {pin}")
        held += not faults
        hold_faults += faults
    passed &= result(f"spare_hold_nets_{level}", held == 2 * len(plan) and not hold_faults,
                     f"{held} driven by their ties alone", f"={2 * len(plan)}")
    show(hold_faults)

    passed &= result(f"spare_outputs_{level}", not output_faults, f"{len(output_faults)} loaded", "=0")
    show(output_faults)

    # ------------------------------------------------------------------------
    # Spare flops on their clock trees and off the chains
    # ------------------------------------------------------------------------

    flops = sorted(name for (group, kind), names in found.items() if kind in spares.FLOPS for name in names
                   if name not in used)
    planned_flops = sum(planned[kind] for kind in spares.FLOPS) - sum(
        spares.classify(name)[2] in spares.FLOPS for name in used)
    clock_faults = []
    stages = collections.Counter()
    for name in flops:
        group = spares.classify(name)[1]
        port = plan[group][1] if group in plan else None
        traced = spares.trace_clock(layout, lef, name)
        if traced[0] is None:
            clock_faults.append(f"{name}: {traced[1]}")
        elif traced[0] != port:
            clock_faults.append(f"{name}: clocked from {traced[0]}, not {port}")
        elif traced[2] % 2:
            clock_faults.append(f"{name}: {traced[2]} inverters from {port}")
        else:
            stages[traced[1] + traced[2]] += 1
    on_tree = len(flops) - len(clock_faults)
    if stages:
        print("  spare flops by clock stages from the port: "
              + ", ".join(f"{count} at {depth}" for depth, count in sorted(stages.items())))
    passed &= result(f"spare_clocks_{level}", on_tree == planned_flops and not clock_faults,
                     f"{on_tree} on their trees", f"={planned_flops}")
    show(clock_faults)

    leaves = {name: name.rsplit("/", 1)[-1].rsplit(".", 1)[-1] for name in chained}
    scanned = sorted(name for name, leaf in leaves.items() if spares.classify(leaf) and leaf not in used)
    passed &= result(f"spare_scan_{level}", not scanned, f"{len(scanned)} in the chains", "=0")
    show(scanned)

    # ------------------------------------------------------------------------
    # Revision ties and their partners
    # ------------------------------------------------------------------------

    revision = sorted(name for name, component in layout.components.items()
                      if spares.is_revision_tie(name, component["master"]))
    passed &= result(f"spare_revision_ties_{level}", len(revision) == expected_ties, len(revision), f"={expected_ties}")

    partners = {name: layout.centre(name, lef) for name in found.get(("revision", "revision"), [])}
    paired = []
    partner_faults = []
    for name in revision:
        value = layout.components[name]["master"][:5]
        unit_bit = re.match(r"u_([a-z]+)\.u_revision\.g_bit\\?\[(\d+)\\?\]", name)
        partner = f"spare_revision_{unit_bit[1]}_{unit_bit[2]}" if unit_bit else None
        if partner not in partners:
            partner_faults.append(f"{name} ({value}): no partner named for its unit and bit")
            continue
        length = spares.distance(layout.centre(name, lef), partners.pop(partner))
        if layout.components[partner]["master"].startswith(value) or length > PARTNER_LIMIT:
            partner_faults.append(f"{name} ({value}): partner {partner} "
                                  f"({layout.components[partner]['master']}) at {length:.2f} um")
            continue
        same_row = layout.components[partner]["place"][1] == layout.components[name]["place"][1]
        paired.append((length, same_row))
    if paired:
        print(f"  {len(paired)} revision ties paired, {sum(row for _, row in paired)} in the same row, "
              f"farthest {max(length for length, _ in paired):.2f} um")
    passed &= result(f"spare_revision_partners_{level}", len(paired) == expected_ties and not partners,
                     f"{len(paired)} within {PARTNER_LIMIT:g}um", f"={expected_ties}")
    show(partner_faults + [f"{name} has no revision tie beside it" for name in sorted(partners)])

    # A bit whose partner is used is driven by the partner alone, and its
    # tie's output is left open. Every other bit stays on its tie.
    if listed is not None:
        bit_faults = []
        flipped = 0
        for name in revision:
            unit_bit = re.match(r"u_([a-z]+)\.u_revision\.g_bit\\?\[(\d+)\\?\]", name)
            if not unit_bit or unit_bit[1] not in spares.REVISION_NETS:
                bit_faults.append(f"{name}: no revision net known for it")
                continue
            net = spares.REVISION_NETS[unit_bit[1]].format(unit_bit[2])
            partner = f"spare_revision_{unit_bit[1]}_{unit_bit[2]}"
            driving, open_cell = (partner, name) if partner in used else (name, partner)
            loads = [pin for pin in layout.nets.get(net, []) if pin[0] not in (name, partner)]
            outputs = {cell: [layout.net_of(cell, pin)
                              for pin in spares.signal_pins(lef, layout.components[cell]["master"], "OUTPUT")]
                       for cell in (name, partner) if cell in layout.components}
            if outputs.get(driving) != [net] or not loads:
                bit_faults.append(f"{driving} does not drive {net} ({len(loads)} loads)")
            else:
                loaded = [output for output in outputs.get(open_cell, [])
                          if output is not None and len(layout.nets[output]) > 1]
                if loaded:
                    bit_faults.append(f"{open_cell} still drives {', '.join(loaded)}")
                flipped += partner in used and not loaded
        passed &= result(f"spare_revision_bits_{level}", not bit_faults,
                         f"{len(revision) - len(bit_faults)} driven as listed ({flipped} by their partner)",
                         f"={len(revision)}")
        show(bit_faults)

    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
