#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_chains.py
# Hand-off chain definitions traced from the final netlists
# ------------------------------------------------------------------------------

"""Trace the scan chains of a final netlist and write or check their definitions.

Usage:
    handoff_chains.py write --netlist V [--block-netlist V] --liberty LIB ...
                            --layout-chains JSON [--block-layout-chains JSON] -o OUT
    handoff_chains.py check --chains JSON --netlist V [--block-netlist V] --liberty LIB ...

Cell functions come from Liberty: a scan flop is a flip-flop with SE and SI
pins, a lockup is a latch, a repeater is a one-input cell whose function is
that input or its complement. A chain of the top that enters a slice instance
is followed through the slice's own netlist (--block-netlist) and back out.
A cell inverts when the value that reaches the next cell, or scan_out, is the
complement of the value that it took, repeaters on the way included.
"""

import argparse
import gzip
import json
import re
import sys

GENERATED_BY = "scripts/handoff_chains.py"


class Fault(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.flop = None
        self.latch = None
        self.gate = None
        self.gate_pins = {}

    def inputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            raise Fault(f"cannot read {path}: {error}")
        depth = 0
        cell = pin = group = None
        for line in text.splitlines():
            stripped = line.strip()
            found = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
            if found and depth == 1:
                cell = Cell(found[1])
                cells[cell.name] = cell
            elif cell is not None and depth == 2:
                found = re.match(r'(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if found:
                    pin = found[1]
                    cell.pins[pin] = ("internal", None)
                found = re.match(r"(ff|latch)\s*\(\s*([^,\s]+)\s*,\s*([^)\s]+)\s*\)", stripped)
                if found:
                    group = {"kind": found[1], "variables": (found[2], found[3])}
                    setattr(cell, "flop" if found[1] == "ff" else "latch", group)
                found = re.match(r"clock_gating_integrated_cell\s*:\s*\"?([^\";]+)", stripped)
                if found:
                    cell.gate = found[1]
            elif cell is not None and depth == 3 and pin is not None:
                found = re.match(r"(direction|function)\s*:\s*\"?([^\";]+)\"?\s*;", stripped)
                if found:
                    direction, function = cell.pins[pin]
                    if found[1] == "direction":
                        direction = found[2].strip()
                    else:
                        function = found[2].strip()
                    cell.pins[pin] = (direction, function)
                if re.match(r"clock\s*:\s*true", stripped):
                    cell.clock_pins.add(pin)
                found = re.match(r"(clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*true", stripped)
                if found:
                    cell.gate_pins[found[1]] = pin
            elif cell is not None and depth == 3 and group is not None:
                found = re.match(r"(clocked_on|next_state|enable|data_in)\s*:\s*\"([^\"]+)\"", stripped)
                if found:
                    group[found[1]] = found[2]
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = group = None
            if depth <= 1:
                cell = None
    if not cells:
        raise Fault("no Liberty cells read")
    return cells


def evaluate(expression, values):
    """Value of a Liberty function with ! ' * & + | ^ and parentheses."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'*&+|^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            if take() != ")":
                raise Fault(f"unbalanced Liberty function '{expression}'")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise Fault(f"Liberty function '{expression}' names '{token}', which has no value here")
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&", "^"):
            operator = take()
            other = primary()
            value = (value and other) if operator != "^" else (value != other)
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    result = either()
    if position != len(tokens):
        raise Fault(f"cannot read Liberty function '{expression}'")
    return result


class Kind:
    """What a leaf cell does to a scan chain or a clock."""

    def __init__(self, cell):
        self.cell = cell
        self.kind = None
        self.error = None
        try:
            self.classify()
        except Fault as fault:
            self.kind, self.error = "unreadable", str(fault)

    def classify(self):
        cell = self.cell
        inputs, outputs = cell.inputs(), cell.outputs()
        if cell.flop and {"SE", "SI"} <= set(inputs) and len(outputs) == 1:
            self.kind = "flop"
            self.data = "SI"
            self.output = outputs[0]
            self.clock = self.single_clock()
            state, complement = cell.flop["variables"]
            self.inverts = self.passes(cell.flop["next_state"], {"SE": True}, state, complement, "SI")
            self.rising = evaluate(cell.flop["clocked_on"], {self.clock: True})
        elif cell.latch and len(outputs) == 1:
            self.kind = "lockup"
            self.data = cell.latch.get("data_in", "")
            self.output = outputs[0]
            self.clock = self.single_clock()
            state, complement = cell.latch["variables"]
            self.inverts = self.passes(self.data, {}, state, complement, self.data)
            self.transparent_high = evaluate(cell.latch["enable"], {self.clock: True})
        elif cell.gate and "clock_gate_clock_pin" in cell.gate_pins and "clock_gate_out_pin" in cell.gate_pins:
            self.kind = "gate"
            self.data = cell.gate_pins["clock_gate_clock_pin"]
            self.output = cell.gate_pins["clock_gate_out_pin"]
            self.inverts = False
        elif len(inputs) == 1 and len(outputs) == 1:
            function = (cell.pins[outputs[0]][1] or "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                self.kind, self.inverts = "repeater", False
            elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
                self.kind, self.inverts = "repeater", True
            self.data, self.output = inputs[0], outputs[0]

    def single_clock(self):
        if len(self.cell.clock_pins) != 1:
            raise Fault(f"{self.cell.name} has {len(self.cell.clock_pins)} clock pins, one expected")
        return next(iter(self.cell.clock_pins))

    def passes(self, next_state, fixed, state, complement, data):
        """True when the output is the complement of the value taken at data."""
        results = []
        for value in (False, True):
            values = {pin: False for pin in self.cell.inputs()}
            values.update(fixed)
            values[data] = value
            stored = evaluate(next_state, values)
            function = self.cell.pins[self.output][1]
            if function is None:
                raise Fault(f"{self.cell.name}/{self.output} has no function")
            results.append(evaluate(function, {state: stored, complement: not stored}))
        if results == [False, True]:
            return False
        if results == [True, False]:
            return True
        raise Fault(f"{self.cell.name} does not pass its {data} to {self.output}")


# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def read_netlist(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            seen = tokens[position] if position < len(tokens) else "the end"
            raise Fault(f"{path}: '{value}' expected, '{seen}' found")
        position += 1

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def expression(module, words):
        """Bits of a connection, most significant first, and the words used."""
        if not words:
            return [], 0
        if words[0] == "{":
            bits, used = [], 1
            while words[used] != "}":
                part, taken = expression(module, words[used:])
                bits.extend(part)
                used += taken
                if words[used] == ",":
                    used += 1
            return bits, used + 1
        if "'" in words[0]:
            width, value = words[0].split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return [f"1'b{digit}" for digit in digits], 1
        name = name_of(words[0])
        if len(words) > 1 and words[1] == "[":
            if words[3] == ":":
                high, low = int(words[2]), int(words[4])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)], 6
            return [f"{name}[{words[2]}]"], 4
        return module.bits(name), 1

    while position < len(tokens):
        expect("module")
        module = Module(name_of(tokens[position]))
        modules[module.name] = module
        position += 1
        statement()
        while tokens[position] != "endmodule":
            words = statement()
            if words[0] in ("input", "output", "inout", "wire"):
                rest = words[1:]
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                else:
                    width = None
                for word in rest:
                    if word == ",":
                        continue
                    name = name_of(word)
                    if width:
                        module.ranges[name] = width
                    if words[0] != "wire":
                        module.port_order.append(name)
                        for bit in module.bits(name):
                            module.directions[bit] = words[0]
            elif words[0] == "assign":
                equals = words.index("=")
                left, _ = expression(module, words[1:equals])
                right, _ = expression(module, words[equals + 1:])
                if len(left) != len(right):
                    raise Fault(f"{path}: assign of {len(right)} bits to {len(left)}")
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                master, instance = words[0], name_of(words[1])
                connections = {}
                index = 3
                while index < len(words) - 1:
                    if words[index] == ",":
                        index += 1
                        continue
                    if words[index] != ".":
                        raise Fault(f"{path}: instance {instance} has a connection by position")
                    pin = name_of(words[index + 1])
                    depth, end = 0, index + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(words[end], 0)
                        if depth == 0:
                            break
                        end += 1
                    connections[pin] = expression(module, words[index + 3:end])[0]
                    index = end + 1
                module.instances[instance] = (master, connections)
        position += 1
    if not modules:
        raise Fault(f"{path} holds no module")
    return modules


# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------


class Design:
    """A top module and the blocks it places, with each net's pins."""

    def __init__(self, netlists, liberty):
        self.modules = {}
        for number, path in enumerate(netlists):
            modules = read_netlist(path)
            if number == 0:
                self.top = next(iter(modules.values()))
            self.modules.update(modules)
        self.kinds = {name: Kind(cell) for name, cell in liberty.items()}
        self.cells = liberty
        self.pins = {}
        self.ports = {}
        for module in self.modules.values():
            ports = {}
            for bit in module.directions:
                ports.setdefault(module.find(bit), []).append(bit)
            self.ports[module.name] = ports
            pins = {}
            for instance, (master, connections) in module.instances.items():
                for pin, bits in connections.items():
                    for pin_bit, net in zip(self.pin_bits(master, pin, len(bits)), bits):
                        pins.setdefault(module.find(net), []).append((instance, pin_bit))
            self.pins[module.name] = pins

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            bits = self.modules[master].bits(pin)
            if len(bits) != count:
                raise Fault(f"{master}/{pin} has {len(bits)} bits, {count} connected")
            return bits
        if count == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        cell = self.cells.get(master)
        if cell is None:
            raise Fault(f"no Liberty cell or module {master}")
        return cell.pins.get(pin, cell.pins.get(pin.split("[")[0], ("", None)))[0]

    def net_of(self, module, instance, pin):
        master, connections = module.instances[instance]
        for name, bits in connections.items():
            for pin_bit, net in zip(self.pin_bits(master, name, len(bits)), bits):
                if pin_bit == pin:
                    return module.find(net)
        return None


class Context:
    """One placed copy of a module: its path from the top and its parent."""

    def __init__(self, module, path=(), parent=None):
        self.module = module
        self.path = path
        self.parent = parent

    def name(self, instance):
        return "/".join(self.path + (instance,))


def chain_loads(design, context, net, parity):
    """Chain pins that a net reaches through repeaters and block edges."""
    found = []
    open_nets = [(context, net, parity)]
    seen = set()
    while open_nets:
        context, net, parity = open_nets.pop()
        key = (context.path, net, parity)
        if key in seen:
            continue
        seen.add(key)
        module = context.module
        for port in design.ports[module.name].get(net, []):
            if module.directions[port] != "output":
                continue
            if context.parent is None:
                if port.startswith("scan_out["):
                    found.append(("port", context, port, parity))
            else:
                parent = context.parent
                outer = design.net_of(parent.module, context.path[-1], port)
                if outer is not None:
                    open_nets.append((parent, outer, parity))
        for instance, pin in design.pins[module.name].get(net, []):
            master = module.instances[instance][0]
            if design.direction(master, pin) != "input":
                continue
            if master in design.modules:
                inner = Context(design.modules[master], context.path + (instance,), context)
                open_nets.append((inner, inner.module.find(pin), parity))
                continue
            kind = design.kinds[master]
            if kind.kind == "unreadable":
                raise Fault(kind.error)
            if kind.kind in ("flop", "lockup") and pin == kind.data:
                found.append((kind.kind, context, instance, parity))
            elif kind.kind == "repeater" and pin == kind.data:
                output = design.net_of(module, instance, kind.output)
                if output is not None:
                    open_nets.append((context, output, parity ^ kind.inverts))
    return found


def trace_clock(design, context, instance):
    """Top port that clocks a cell, and whether its clock arrives inverted."""
    kind = design.kinds[context.module.instances[instance][0]]
    net = design.net_of(context.module, instance, kind.clock)
    inverted = False
    for _ in range(256):
        module = context.module
        if net is None:
            break
        inputs = [port for port in design.ports[module.name].get(net, []) if module.directions[port] == "input"]
        if inputs:
            if context.parent is None:
                return inputs[0], inverted
            net = design.net_of(context.parent.module, context.path[-1], inputs[0])
            context = context.parent
            continue
        drivers = [(other, pin) for other, pin in design.pins[module.name].get(net, [])
                   if design.direction(module.instances[other][0], pin) == "output"]
        if len(drivers) != 1:
            break
        driver, pin = drivers[0]
        master = module.instances[driver][0]
        if master in design.modules or design.kinds[master].kind not in ("repeater", "gate"):
            break
        inverted ^= design.kinds[master].inverts
        net = design.net_of(module, driver, design.kinds[master].data)
    raise Fault(f"the clock of {context.name(instance)} is not traced to a port of {design.top.name}")


def trace(design):
    """Chains by number: each a list of element dicts from scan_in to scan_out."""
    root = Context(design.top)
    numbers = []
    for bit, direction in design.top.directions.items():
        found = re.fullmatch(r"scan_in\[(\d+)\]", bit)
        if found and direction == "input":
            numbers.append(int(found[1]))
    numbers.sort()
    if not numbers:
        raise Fault(f"{design.top.name} has no scan_in port")
    chains = {}
    for number in numbers:
        elements = []
        context, net, parity = root, design.top.find(f"scan_in[{number}]"), False
        entry_parity = None
        while True:
            loads = chain_loads(design, context, net, parity)
            if len(loads) != 1:
                where = elements[-1]["instance"] if elements else f"scan_in[{number}]"
                raise Fault(f"chain {number}: {len(loads)} chain pins after {where}, one expected")
            kind, context, name, parity = loads[0]
            if elements:
                elements[-1]["inverts"] = parity != elements[-1]["captured"]
            else:
                entry_parity = parity
            if kind == "port":
                if name != f"scan_out[{number}]":
                    raise Fault(f"chain {number} ends at {name}")
                break
            if len(elements) > 100000:
                raise Fault(f"chain {number} does not end")
            master = context.module.instances[name][0]
            cell = design.kinds[master]
            clock, inverted = trace_clock(design, context, name)
            element = {"instance": context.name(name), "kind": kind, "captured": parity, "clock": clock}
            if kind == "flop":
                element["edge"] = "rising" if cell.rising != inverted else "falling"
            else:
                element["transparent"] = "high" if cell.transparent_high != inverted else "low"
            elements.append(element)
            net = design.net_of(context.module, name, cell.output)
            parity = parity ^ cell.inverts
        if entry_parity:
            raise Fault(f"chain {number}: scan_in reaches its first cell inverted, which the format cannot hold")
        chains[number] = elements
    return chains


def scan_flops(design):
    """Hierarchical names of every scan flop in the design."""
    names = set()

    def walk(module, path):
        for instance, (master, _) in module.instances.items():
            if master in design.modules:
                walk(design.modules[master], path + (instance,))
            elif master in design.kinds and design.kinds[master].kind == "flop":
                names.add("/".join(path + (instance,)))

    walk(design.top, ())
    return names


# ------------------------------------------------------------------------------
# Definitions
# ------------------------------------------------------------------------------


def definition(design, chains):
    result = []
    for number, elements in sorted(chains.items()):
        runs, lockups = [], []
        for index, element in enumerate(elements):
            if element["kind"] == "flop":
                if runs and (runs[-1]["clock"], runs[-1]["edge"]) == (element["clock"], element["edge"]):
                    runs[-1]["last"] = index
                else:
                    runs.append({"clock": element["clock"], "edge": element["edge"], "first": index, "last": index})
            else:
                lockups.append({"instance": element["instance"], "position": index,
                                "clock": element["clock"], "transparent": element["transparent"]})
        result.append({
            "chain": number,
            "scan_in": f"scan_in[{number}]",
            "scan_out": f"scan_out[{number}]",
            "length": sum(1 for element in elements if element["kind"] == "flop"),
            "runs": runs,
            "lockups": lockups,
            "cells": [{"instance": element["instance"], "kind": element["kind"], "inverts": element["inverts"]}
                      for element in elements],
        })
    return {"design": design.top.name, "generated_by": GENERATED_BY, "chains": result}


def layout_chains(path):
    try:
        with open(path) as stream:
            data = json.load(stream)
        chains = {int(chain["name"].removeprefix("chain")): chain for chain in data["chains"]}
        through = {int(entry["scan_in"][8:-1]): entry for entry in data.get("through", [])}
        return chains, through
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise Fault(f"cannot read {path}: {error}")


def flop_inversions(elements):
    """For each flop, whether the next flop's SI (or scan_out) gets its complement."""
    result = []
    for index, element in enumerate(elements):
        if element["kind"] != "flop":
            continue
        inverted = element["inverts"]
        for later in elements[index + 1:]:
            if later["kind"] == "flop":
                break
            inverted ^= later["inverts"]
        result.append(inverted)
    return result


def cross_check(chains, layout_path, block_layout_path):
    """Faults where the traced chains differ from the layout's own definitions."""
    faults = []
    layout, through = layout_chains(layout_path)
    block = layout_chains(block_layout_path)[0] if block_layout_path else {}
    for number, elements in sorted(chains.items()):
        flops = [element["instance"] for element in elements if element["kind"] == "flop"]
        lockups = [element["instance"] for element in elements if element["kind"] == "lockup"]
        if number in layout:
            expected = layout[number]
            prefix = ""
        elif number in through and block:
            entry = through[number]
            found = re.fullmatch(r"scan_in\[(\d+)\]", entry["pin"])
            expected = block.get(int(found[1])) if found else None
            prefix = entry["instance"] + "/"
            if expected is None:
                faults.append(f"chain {number}: the layout's block chain {entry['pin']} is missing")
                continue
        else:
            faults.append(f"chain {number}: not in the layout's definitions")
            continue
        if flops != [prefix + name for name in expected["flops"]]:
            faults.append(f"chain {number}: flops differ from the layout's definitions")
        if prefix and [name for name in lockups if not name.startswith(prefix)]:
            faults.append(f"chain {number}: lockups outside {prefix[:-1]}")
        if [name for name in lockups if name.startswith(prefix)] != [prefix + name for name in expected["lockups"]]:
            faults.append(f"chain {number}: lockups differ from the layout's definitions")
        if flop_inversions(elements) != expected.get("inverting"):
            faults.append(f"chain {number}: inversions differ from the layout's definitions")
    missing = (set(layout) | set(through)) - set(chains)
    if missing:
        faults.append(f"chains {sorted(missing)} of the layout are not traced")
    return faults


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------


def is_spare(name):
    """Whether a flop is one of the 1.0 GHz grade's spares, which stay off the chains."""
    return name.rsplit("/", 1)[-1].startswith("spare_")


def coverage_faults(design, chains):
    on_chains = [element["instance"] for elements in chains.values() for element in elements if element["kind"] == "flop"]
    all_flops = scan_flops(design)
    faults = []
    if len(on_chains) != len(set(on_chains)):
        faults.append("a scan flop is on more than one chain")
    spares = {name for name in all_flops if is_spare(name)}
    missing = all_flops - spares - set(on_chains)
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    chained = spares & set(on_chains)
    if chained:
        faults.append(f"{len(chained)} spare flops are on a chain, such as {sorted(chained)[0]}")
    return faults


def write(arguments):
    design = Design([arguments.netlist] + arguments.block_netlist, read_liberty(arguments.liberty))
    chains = trace(design)
    faults = coverage_faults(design, chains)
    faults += cross_check(chains, arguments.layout_chains, arguments.block_layout_chains)
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        raise Fault(f"{len(faults)} faults, nothing written")
    with open(arguments.output, "w") as stream:
        json.dump(definition(design, chains), stream, indent=1)
        stream.write("\n")
    lengths = [sum(1 for element in elements if element["kind"] == "flop") for elements in chains.values()]
    lockups = sum(1 for elements in chains.values() for element in elements if element["kind"] == "lockup")
    print(f"{design.top.name}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockups, "
          f"equal to the layout's definitions, written to {arguments.output}")


def check(arguments):
    name = "chains"
    try:
        with open(arguments.chains) as stream:
            data = json.load(stream)
    except (OSError, ValueError) as error:
        raise Fault(f"cannot read {arguments.chains}: {error}")
    design = Design([arguments.netlist] + arguments.block_netlist, read_liberty(arguments.liberty))
    name = f"chains_{design.top.name}"
    faults = []
    try:
        if data["design"] != design.top.name:
            faults.append(f"design {data['design']}, netlist {design.top.name}")
        if not data["generated_by"]:
            faults.append("no generated_by")
        listed = {chain["chain"]: chain for chain in data["chains"]}
        traced = trace(design)
        if sorted(listed) != sorted(traced):
            faults.append(f"{len(listed)} chains listed, {len(traced)} scan_in ports in the netlist")
        expected = definition(design, traced)["chains"]
        for chain in expected:
            given = listed.get(chain["chain"])
            if given is None:
                continue
            flops = [cell for cell in given["cells"] if cell["kind"] == "flop"]
            if given["length"] != len(flops):
                faults.append(f"chain {chain['chain']}: length {given['length']}, {len(flops)} flops listed")
            if given["length"] != chain["length"]:
                faults.append(f"chain {chain['chain']}: length {given['length']}, {chain['length']} in the netlist")
            for key in ("scan_in", "scan_out", "runs", "lockups", "cells"):
                if given[key] != chain[key]:
                    faults.append(f"chain {chain['chain']}: {key} differ from the netlist")
        listed_flops = sum(chain["length"] for chain in data["chains"])
        netlist_flops = len([name for name in scan_flops(design) if not is_spare(name)])
        if listed_flops != netlist_flops:
            faults.append(f"{listed_flops} flops on the chains, {netlist_flops} scan flops in the netlist")
    except (KeyError, TypeError) as error:
        faults.append(f"missing or malformed field {error}")
    if faults:
        for fault in faults:
            print(f"{name}: FAIL {fault}")
        return 1
    lengths = [chain["length"] for chain in data["chains"]]
    print(f"{name}: PASS {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} scan flops as in the netlist")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("write", "check"):
        sub = commands.add_parser(command)
        sub.add_argument("--netlist", required=True)
        sub.add_argument("--block-netlist", action="append", default=[])
        sub.add_argument("--liberty", nargs="+", required=True)
        if command == "write":
            sub.add_argument("--layout-chains", required=True)
            sub.add_argument("--block-layout-chains")
            sub.add_argument("-o", "--output", required=True)
        else:
            sub.add_argument("--chains", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            write(arguments)
            return 0
        return check(arguments)
    except Fault as fault:
        label = "handoff_chains" if arguments.command == "write" else "chains"
        print(f"{label}: FAIL {fault}")
        return 1
    except (IndexError, ValueError) as error:
        print(f"handoff_chains: FAIL cannot read the netlist: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
