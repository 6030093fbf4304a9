#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py
# Chain definitions to the scan testbench's probe table
# ------------------------------------------------------------------------------

"""Write the chain table that tests/scan/pfe_scan_tb.sv includes.

The layout writes one chain definitions file per level. Each chain lists its
flops from scan_in to scan_out, and inverting[k] is true when the value that
flop k passes on (to the next flop's SI, or to scan_out for the last) is the
complement of the value that it took at its own SI. At the top, "through"
names the slice instance and pin behind each port that leads into a slice.

At the top, the slice's file gives the chains inside each slice. Slice s
carries scan_in and scan_out bits 3*s to 3*s+2 (Cazorla-PFE Interface and
Register Map, section 9), and "through" must agree with that.
"""

import argparse
import json
import re
import sys

SLICE_CHAINS = 3


def fail(message):
    sys.exit(f"scan_chains.py: {message}")


def port_bit(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", name.replace("\\", ""))
    if not match:
        fail(f"'{name}' is not a bit of {port}")
    return int(match.group(1))


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def load(path):
    data = read_json(path)
    chains = data.get("chains") if isinstance(data, dict) else None
    if not chains:
        fail(f"{path} holds no chains")

    for index, chain in enumerate(chains):
        for key in ("name", "scan_in", "scan_out", "flops", "inverting", "lockup"):
            if key not in chain:
                fail(f"{path}: chain {index} has no '{key}'")
        if not chain["flops"]:
            fail(f"{path}: chain {chain['name']} has no flops")
        if len(chain["inverting"]) != len(chain["flops"]):
            fail(f"{path}: chain {chain['name']} has {len(chain['flops'])} flops "
                 f"and {len(chain['inverting'])} inverting flags")
        chain["in_bit"] = port_bit(chain["scan_in"], "scan_in")
        chain["out_bit"] = port_bit(chain["scan_out"], "scan_out")
        chain["prefix"] = ""
        if "lockups" not in chain:
            chain["lockups"] = [chain["lockup"]] if chain["lockup"] else []
    return chains, data.get("through", [])


# Slice chains as the top sees them, from the top's "through" entries
def slice_copies(slice_chains, through, instances):
    by_pin = {chain["in_bit"]: chain for chain in slice_chains}
    copies = []
    for entry in through:
        instance = entry["instance"].replace("\\", "")
        top_in = port_bit(entry["scan_in"], "scan_in")
        top_out = port_bit(entry["scan_out"], "scan_out")
        chain = by_pin.get(port_bit(entry["pin"], "scan_in"))
        if chain is None:
            fail(f"{entry['scan_in']} enters {instance} at {entry['pin']}, where no slice chain starts")
        if instance not in instances:
            fail(f"{entry['scan_in']} enters {instance}, which is not a slice")
        spec_bit = SLICE_CHAINS * instances.index(instance) + chain["in_bit"]
        if top_in != spec_bit or top_out != SLICE_CHAINS * instances.index(instance) + chain["out_bit"]:
            fail(f"{entry['scan_in']} enters {instance} at {entry['pin']}, not at the specified bit {spec_bit}")

        copy = dict(chain, flops=list(chain["flops"]))
        copy["name"] = f"{instance}.{chain['name']}"
        copy["in_bit"] = top_in
        copy["out_bit"] = top_out
        copy["prefix"] = f"{instance}."
        copies.append(copy)

    if len(copies) != SLICE_CHAINS * len(instances):
        fail(f"the top's file leads {len(copies)} ports into slices, "
             f"{SLICE_CHAINS * len(instances)} expected")
    return copies


# A fault file swaps two positions of one chain: {"chain": NAME or INDEX,
# "swap": [I, J]}, where a slice's chain at the top is named INSTANCE.NAME
def apply_fault(chains, path):
    fault = read_json(path)
    for index, chain in enumerate(chains):
        if fault["chain"] in (index, chain["name"]):
            first, second = fault["swap"]
            flops = chain["flops"]
            if max(first, second) >= len(flops):
                fail(f"fault {path} swaps past the end of chain {chain['name']}")
            flops[first], flops[second] = flops[second], flops[first]
            return
    fail(f"fault {path} names no chain of the file")


# Hierarchical reference below the design instance, each cell an escaped name
def reference(prefix, instance, pin):
    name = instance.replace("\\", "")
    return f"dut.{prefix}\\{name} .{pin}"


def write_table(chains, sources, path):
    flops = sum(len(chain["flops"]) for chain in chains)
    longest = max(len(chain["flops"]) for chain in chains)

    # Parity of the stages ahead of each flop's SI, and of the whole chain
    parity_before = []
    chain_inverts = []
    for chain in chains:
        parity = 0
        for inverting in chain["inverting"]:
            parity_before.append(parity)
            parity ^= int(bool(inverting))
        chain_inverts.append(parity)

    firsts = []
    position = 0
    for chain in chains:
        firsts.append(position)
        position += len(chain["flops"])

    packed = sum(bit << index for index, bit in enumerate(parity_before))

    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        f"// Chain table from {', '.join(sources)}, written by scripts/scan_chains.py",
        "",
        f"localparam int CHAINS  = {len(chains)};",
        f"localparam int FLOPS   = {flops};",
        f"localparam int LONGEST = {longest};",
        "",
        f"localparam int CHAIN_IN      [CHAINS] = {table(chain['in_bit'] for chain in chains)};",
        f"localparam int CHAIN_OUT     [CHAINS] = {table(chain['out_bit'] for chain in chains)};",
        f"localparam int CHAIN_FIRST   [CHAINS] = {table(firsts)};",
        f"localparam int CHAIN_LENGTH  [CHAINS] = {table(len(chain['flops']) for chain in chains)};",
        f"localparam bit CHAIN_INVERTS [CHAINS] = {table(chain_inverts)};",
        "localparam string CHAIN_NAME  [CHAINS] = '{"
        + ", ".join(f'"{chain["name"]}"' for chain in chains) + "};",
        "",
        f"localparam bit [FLOPS-1:0] PARITY_BEFORE = {flops}'h{packed:x};",
        "",
        "// Scan input of every flop, in chain order",
        "wire [FLOPS-1:0] probe;",
    ]

    index = 0
    for chain in chains:
        for flop in chain["flops"]:
            lines.append(f"assign probe[{index}] = {reference(chain['prefix'], flop, 'SI')};")
            index += 1

    # Lockup latches are referenced, so that a missing one stops elaboration
    lockups = [(chain["prefix"], lockup) for chain in chains for lockup in chain["lockups"]]
    lines.append("")
    lines.append("// Lockup latches")
    lines.append(f"wire [{max(len(lockups), 1) - 1}:0] lockup_data;")
    for number, (prefix, lockup) in enumerate(lockups):
        lines.append(f"assign lockup_data[{number}] = {reference(prefix, lockup, 'D')};")

    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("chains", help="chain definitions of the level")
    parser.add_argument("output", help="table to write")
    parser.add_argument("--slice-chains", help="chain definitions of the slice, at the top")
    parser.add_argument("--slices", nargs="*", default=[], help="slice instances, slice 0 first")
    parser.add_argument("--fault", help="fault file that swaps two flops of one chain")
    arguments = parser.parse_args()

    chains, through = load(arguments.chains)
    sources = [arguments.chains]
    if through or arguments.slice_chains:
        if not (through and arguments.slice_chains and arguments.slices):
            fail("slice chains need the top's through entries, --slice-chains and --slices")
        slice_chains, _ = load(arguments.slice_chains)
        chains += slice_copies(slice_chains, through, arguments.slices)
        sources.append(arguments.slice_chains)
    if arguments.fault:
        apply_fault(chains, arguments.fault)
        sources.append(arguments.fault)

    for port in ("in_bit", "out_bit"):
        bits = [chain[port] for chain in chains]
        if len(set(bits)) != len(bits):
            fail(f"two chains share a {port.replace('_bit', '')} port bit")

    names = [chain["prefix"] + flop for chain in chains for flop in chain["flops"]]
    if len(set(names)) != len(names):
        fail("a flop stands in two places of the chains")

    write_table(chains, sources, arguments.output)
    print(f"{len(chains)} chains, {len(names)} flops, longest "
          f"{max(len(chain['flops']) for chain in chains)}")


if __name__ == "__main__":
    main()
