#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_chains.py
# Scan chain count, balance and lockup latches
# ------------------------------------------------------------------------------

"""Check the chain definitions against the specification's scan targets.

Usage: check_chains.py --slice-chains JSON --slice-netlist V
                       --top-chains JSON --top-netlist V

The chain definitions are the files that the layout writes for each level.
The netlists give each flop's and each latch's clock port and the latches'
places in the chains, which the definitions do not record.
"""

import argparse
import json
import re
import sys

BALANCE_LIMIT = 2.0
SLICE_CHAINS = 3
TOP_CHAINS = 4
SLICES = 4

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------


def plain(name):
    """A name as the chain definitions spell it, without Verilog's escape."""
    return name.strip().lstrip("\\").strip()


class Netlist:
    """Cells, their pins' nets and the ports of one flat module."""

    def __init__(self, path):
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise Unreadable(str(error))
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)

        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        modules = 0
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split()
            if not words:
                continue
            if words[0] == "module":
                modules += 1
                if modules > 1:
                    raise Unreadable(f"{path} holds more than one module")
            elif words[0] in ("input", "output"):
                bits = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                for name in bits[4].split(","):
                    names = [plain(name)]
                    if bits[2] is not None:
                        high, low = int(bits[2]), int(bits[3])
                        names = [f"{plain(name)}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if bits[1] == "input" else self.outputs).update(names)
            elif words[0] == "assign":
                found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                self.aliases[plain(found[1])] = plain(found[2])
            elif words[0] in ("wire", "endmodule", "reg"):
                continue
            else:
                found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not found:
                    continue
                pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+|[^()\s])*)\s*\)", found[3])}
                self.cells[plain(found[2])] = (found[1], pins)
        if not modules or not self.cells:
            raise Unreadable(f"{path} holds no module with cells")

        # Drivers through which a clock or a chain passes
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in ("Y", "Q", "QN", "GCLK"):
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for net, source in self.aliases.items():
            self.loads.setdefault(source, []).append((net, "alias"))

    def master(self, name):
        return self.cells[name][0]

    def clock_port(self, name):
        """Port that clocks a cell, through repeaters and clock gates."""
        if name not in self.cells:
            return None
        net = self.cells[name][1].get("CLK")
        for _ in range(64):
            if net is None or net in self.inputs:
                return net
            if net in self.aliases:
                net = self.aliases[net]
                continue
            driver = self.driver.get(net)
            if driver is None:
                return None
            master, pins = self.cells[driver]
            if REPEATER.match(master):
                net = pins.get("A")
            elif CLOCK_GATE.match(master):
                net = pins.get("CLK")
            else:
                return None
        return None

    def upstream(self, name):
        """Flop, latch or port that feeds a latch's D through repeaters."""
        net = self.cells[name][1].get("D")
        for _ in range(64):
            if net is None or net in self.inputs:
                return net
            if net in self.aliases:
                net = self.aliases[net]
                continue
            driver = self.driver.get(net)
            if driver is None:
                return None
            master, pins = self.cells[driver]
            if not REPEATER.match(master):
                return driver
            net = pins.get("A")
        return None

    def downstream(self, name):
        """Flops, latches and ports that a latch's Q reaches through repeaters."""
        found = set()
        open_nets = [self.cells[name][1].get("Q")]
        for _ in range(10000):
            if not open_nets:
                return found
            net = open_nets.pop()
            if net in self.outputs:
                found.add(net)
            for load, pin in self.loads.get(net, []):
                if pin == "alias":
                    open_nets.append(load)
                elif REPEATER.match(self.master(load)):
                    open_nets.append(self.cells[load][1].get("Y"))
                elif (SCAN_FLOP.match(self.master(load)) and pin == "SI") or (LATCH.match(self.master(load)) and pin == "D"):
                    found.add(load)
        return found


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------


def read_chains(path):
    try:
        with open(path) as stream:
            data = json.load(stream)
        chains = data["chains"]
        for chain in chains:
            for key in ("name", "scan_out", "flops", "lockups"):
                if key not in chain:
                    raise Unreadable(f"{path}: chain {chain.get('name')} has no '{key}'")
        return chains, data.get("through", [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {error}")


def missing_lockups(chains, netlist, end_lockup):
    """Crossings in the chains with no lockup latch clocked by the launching flop."""
    faults = []
    for chain in chains:
        flops = chain["flops"]
        clocks = {}
        for name in flops + chain["lockups"]:
            clocks[name] = netlist.clock_port(name)
            if clocks[name] is None:
                raise Unreadable(f"chain {chain['name']}: the clock of {name} is not traced to a port")

        # Each lockup by the element that feeds it and those it feeds
        latches = {}
        for lockup in chain["lockups"]:
            latches[netlist.upstream(lockup)] = (lockup, netlist.downstream(lockup))

        def latched(launch, capture):
            lockup, reached = latches.get(launch, (None, set()))
            return lockup is not None and capture in reached and clocks[lockup] == clocks[launch]

        for launch, capture in zip(flops, flops[1:]):
            if clocks[launch] != clocks[capture] and not latched(launch, capture):
                faults.append(f"chain {chain['name']}: {launch} ({clocks[launch]}) to {capture} ({clocks[capture]})")
        if end_lockup and not latched(flops[-1], chain["scan_out"]):
            faults.append(f"chain {chain['name']}: {flops[-1]} to {chain['scan_out']} at the slice's edge")
    return faults


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------


def result(name, passed, figure, limit):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {figure} {limit}")
    return passed


def balance(level, chains):
    lengths = [len(chain["flops"]) for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    print(f"  {level} chains of {min(lengths)} to {max(lengths)} flops")
    return result(f"scan_balance_{level}", spread <= BALANCE_LIMIT, f"{spread:.2f}%", f"<={BALANCE_LIMIT:g}%")


def lockups(level, chains, netlist_path, end_lockup):
    faults = missing_lockups(chains, Netlist(netlist_path), end_lockup)
    for fault in faults[:10]:
        print(f"  no lockup latch: {fault}")
    return result(f"scan_lockups_{level}", not faults, len(faults), "<=0")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    arguments = parser.parse_args()

    passed = True
    counts = {}
    for level, chains_path, netlist_path in (("slice", arguments.slice_chains, arguments.slice_netlist),
                                              ("top", arguments.top_chains, arguments.top_netlist)):
        try:
            chains, through = read_chains(chains_path)
            if not chains or not all(chain["flops"] for chain in chains):
                raise Unreadable(f"{chains_path}: a chain without flops")
            counts[level] = (len(chains), through)
            passed &= balance(level, chains)

            # Every slice chain ends in the top's domain
            passed &= lockups(level, chains, netlist_path, end_lockup=level == "slice")
        except Unreadable as error:
            passed = result(f"scan_{level}", False, "cannot read", str(error))

    # Three chains per slice copy and four of the top's own
    if len(counts) == 2:
        slice_count, _ = counts["slice"]
        top_count, through = counts["top"]
        copies = {}
        for entry in through:
            copies[entry.get("instance")] = copies.get(entry.get("instance"), 0) + 1
        total = top_count + sum(copies.values())
        expected = TOP_CHAINS + SLICES * SLICE_CHAINS
        shaped = (slice_count == SLICE_CHAINS and top_count == TOP_CHAINS and len(copies) == SLICES
                  and set(copies.values()) == {slice_count})
        print(f"  {slice_count} chains per slice, {top_count} at the top, {len(copies)} slice copies entered")
        passed &= result("scan_chains", shaped and total == expected, total, f"={expected}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
