#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_compare.py
# Functional patch between a routed and a resynthesized netlist
# ------------------------------------------------------------------------------

"""Compares the routed netlist with the netlist of the patched RTL, register by
register, and writes the smallest patch found that makes the routed netlist
compute the new functions.

Both netlists are simulated together on random words. Register outputs, macro
outputs and input ports carry the same random word in both, and registers and
macros are paired by instance name. A register, macro or output port whose
inputs differ is a changed point. For each changed point the new netlist's
cone is copied back to the first nets that already exist in the routed
netlist with the same simulated function, and the routed nets that then drive
nothing are swept. The patched routed netlist is simulated again with other
words before the patch is written.
"""

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with opener(path, "rt") as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match and cell is None:
                cell = {"name": match.group(1), "directions": {}, "functions": {}, "sequential": False}
                cells[cell["name"]] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match and pin is None:
                    pin = match.group(2)
                    pin_depth = depth
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text) or \
                        "clock_gating_integrated_cell" in text:
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match and depth == pin_depth + 1:
                        cell["directions"][pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match and depth == pin_depth + 1:
                        cell["functions"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


def compile_function(text):
    """Liberty function to a Python expression over a dict of words."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+&|^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(mask ^ {factor()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            result = f"({result})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "mask"
        elif re.match(r"[A-Za-z_]", token):
            result = f"v['{token}']"
        else:
            raise ValueError(f"unexpected '{token}' in function '{text}'")
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    def conjunction():
        result = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {factor()}"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result}) ^ ({conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"{result} | {exclusive()}"
        return result

    expression = disjunction()
    if peek() is not None:
        raise ValueError(f"trailing '{peek()}' in function '{text}'")
    return expression


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.position = 0
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse(self):
        while self.peek() != "module":
            self.next()
        while self.next() != ";":
            pass
        while True:
            keyword = self.next()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "wire", "inout"):
                self.declaration(keyword)
            elif keyword == "assign":
                left = self.expression()
                assert self.next() == "="
                right = self.expression()
                assert self.next() == ";"
                for target, source in zip(left, right):
                    self.aliases.append((target, source))
            else:
                self.instance(keyword)

    def declaration(self, keyword):
        high = low = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            assert self.next() == ":"
            low = int(self.next())
            assert self.next() == "]"
        while True:
            name = self.next()
            bits = [name] if high is None else [f"{name}[{index}]" for index in
                                                 range(high, low - 1, -1 if high >= low else 1)]
            self.widths[name] = bits
            if keyword == "input":
                self.inputs.extend(bits)
            elif keyword == "output":
                self.outputs.extend(bits)
            separator = self.next()
            if separator == ";":
                return

    def expression(self):
        token = self.peek()
        if token == "{":
            self.next()
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.next()
                if separator == "}":
                    return bits
        if token in (")", ","):
            return []
        token = self.next()
        match = re.match(r"(\d+)'[bB]([01xXzZ_]+)", token)
        if match:
            digits = match.group(2).replace("_", "")
            return ["1'b" + digit.lower() for digit in digits]
        if self.peek() == "[":
            self.next()
            index = self.next()
            assert self.next() == "]"
            return [f"{token}[{index}]"]
        return list(self.widths.get(token, [token]))

    def instance(self, cell):
        name = self.next()
        assert self.next() == "("
        connections = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            assert token == ".", f"unexpected '{token}' in instance {name}"
            pin = self.next()
            assert self.next() == "("
            bits = self.expression()
            assert self.next() == ")"
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        assert self.next() == ";"
        self.instances[name] = (cell, connections)


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def base_pin(pin):
    return pin.split("[")[0]


class Model:
    """A netlist with cut points at registers, macros and ports."""

    def __init__(self, netlist, cells, held, width, seed):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.width = width
        self.seed = seed
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = {}
        self.functions = {}
        for name, (cell, connections) in netlist.instances.items():
            self.add_instance(name, cell, connections)
        for target, source in netlist.aliases:
            self.driver[target] = ("alias", source)
            self.loads.setdefault(source, []).append(("alias", target))
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        self.values = {}

    def add_instance(self, name, cell, connections):
        library = self.cells.get(cell)
        if library is None:
            raise SystemExit(f"eco_compare: FAIL no Liberty for cell {cell} ({name})")
        for pin, net in connections.items():
            direction = library["directions"].get(base_pin(pin)) or library["directions"].get(pin)
            if direction is None:
                raise SystemExit(f"eco_compare: FAIL pin {pin} of {cell} not in its Liberty")
            if direction == "output":
                self.driver[net] = ("cell", name, pin)
            else:
                self.loads.setdefault(net, []).append(("cell", name, pin))

    def is_cut(self, instance):
        cell = self.netlist.instances[instance][0]
        library = self.cells[cell]
        return library["sequential"] or not library["functions"]

    def word(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.width)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'bx", "1'bz"):
                self.values[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                self.values[current] = self.mask
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                held = self.held.get(current)
                self.values[current] = self.word("port:" + current) if held is None else \
                    (self.mask if held else 0)
                stack.pop()
                continue
            if driver[0] == "alias":
                source = driver[1]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            instance, pin = driver[1], driver[2]
            cell, connections = self.netlist.instances[instance]
            if self.is_cut(instance):
                self.values[current] = self.word(f"cut:{instance}/{pin}")
                stack.pop()
                continue
            function = self.cells[cell]["functions"][pin]
            names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function))
            missing = [connections[name] for name in names
                       if name in connections and connections[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            words = {name: self.values[connections[name]] if name in connections else 0 for name in names}
            expression = self.functions.setdefault(function, compile_function(function))
            self.values[current] = eval(expression, {"mask": self.mask}, {"v": words}) & self.mask
            stack.pop()
        return self.values[net]

    def points(self):
        """Every input pin of a cut instance, and every output port."""
        found = {}
        for name, (cell, connections) in self.netlist.instances.items():
            if not self.is_cut(name):
                continue
            library = self.cells[cell]
            for pin, net in connections.items():
                if (library["directions"].get(base_pin(pin)) or library["directions"].get(pin)) == "input":
                    found[f"{name}/{pin}"] = net
        for port in self.netlist.outputs:
            found["port:" + port] = port
        return found


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def informative(word, mask, width, floor):
    ones = bin(word).count("1")
    return floor <= ones <= width - floor


def build_patch(routed, patched, changed, floor):
    """Copies each changed point's cone from the patched netlist."""
    index = {}
    for net in sorted(routed.driver):
        driver = routed.driver[net]
        if driver[0] == "cell" and routed.netlist.instances[driver[1]][0].startswith("TIE"):
            continue
        word = routed.value(net)
        if informative(word, routed.mask, routed.width, floor):
            index.setdefault(word, net)

    added = []
    realized = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        return f"eco_net_{counter[0]}"

    def realize(net):
        if net in realized:
            return realized[net]
        word = patched.value(net)
        if word == 0 or word == patched.mask:
            cell = "TIELOx1_ASAP7_75t_R" if word == 0 else "TIEHIx1_ASAP7_75t_R"
            output = new_net()
            added.append({"name": f"eco_cell_{len(added) + 1}", "master": cell,
                          "pins": {"L" if word == 0 else "H": output}})
            realized[net] = output
            return output
        if word in index:
            realized[net] = index[word]
            return index[word]
        driver = patched.driver.get(net)
        if driver[0] == "port":
            realized[net] = net
            return net
        if driver[0] == "alias":
            realized[net] = realize(driver[1])
            return realized[net]
        instance, pin = driver[1], driver[2]
        if patched.is_cut(instance):
            if instance not in routed.netlist.instances:
                raise SystemExit(f"eco_compare: FAIL {instance} is new, and the ECO adds no register")
            output = routed.netlist.instances[instance][1].get(pin)
            if output is None:
                raise SystemExit(f"eco_compare: FAIL {instance}/{pin} is not connected in the routed netlist")
            realized[net] = output
            return output
        cell, connections = patched.netlist.instances[instance]
        library = patched.cells[cell]
        pins = {}
        output = None
        for cell_pin, cell_net in sorted(connections.items()):
            if library["directions"].get(cell_pin) == "output":
                if cell_pin == pin:
                    output = new_net()
                    pins[cell_pin] = output
            else:
                pins[cell_pin] = realize(cell_net)
        added.append({"name": f"eco_cell_{len(added) + 1}", "master": cell, "pins": pins,
                      "copied_from": instance})
        realized[net] = output
        return output

    reconnected = []
    for point in changed:
        if point.startswith("port:"):
            port = point[5:]
            driver = routed.driver[port]
            if driver[0] != "cell":
                raise SystemExit(f"eco_compare: FAIL output port {port} has no driving cell")
            target_instance = driver[1]
            if not routed.netlist.instances[target_instance][0].startswith("BUF"):
                raise SystemExit(f"eco_compare: FAIL output port {port} is not driven by a buffer")
            target_pin = "A"
            new = realize(port)
        else:
            target_instance, target_pin = point.rsplit("/", 1)
            new = realize(patched.netlist.instances[target_instance][1][target_pin])
        old = routed.netlist.instances[target_instance][1][target_pin]
        reconnected.append({"instance": target_instance, "pin": target_pin, "old": old, "new": new})
    return added, reconnected


def sweep(routed, added, reconnected):
    """Routed cells whose outputs drive nothing once the points are moved."""
    loads = {net: list(entries) for net, entries in routed.loads.items()}
    for cell in added:
        library = routed.cells[cell["master"]]
        for pin, net in cell["pins"].items():
            if library["directions"].get(pin) != "output":
                loads.setdefault(net, []).append(("cell", cell["name"], pin))
    for move in reconnected:
        loads[move["old"]] = [load for load in loads.get(move["old"], [])
                              if load != ("cell", move["instance"], move["pin"])]
        loads.setdefault(move["new"], []).append(("cell", move["instance"], move["pin"]))
    outputs = set(routed.netlist.outputs)
    removed = []
    queue = [move["old"] for move in reconnected]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in outputs:
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] != "cell":
            continue
        instance = driver[1]
        if instance in removed or routed.is_cut(instance):
            continue
        cell, connections = routed.netlist.instances[instance]
        library = routed.cells[cell]
        driven = [other for pin, other in connections.items() if library["directions"].get(pin) == "output"]
        if any(loads.get(other) or other in outputs for other in driven):
            continue
        removed.append(instance)
        for pin, other in connections.items():
            if library["directions"].get(pin) == "input":
                loads[other] = [load for load in loads.get(other, []) if load[1] != instance]
                queue.append(other)
    return removed


def apply_patch(netlist, added, reconnected, removed):
    for move in reconnected:
        netlist.instances[move["instance"]][1][move["pin"]] = move["new"]
    for name in removed:
        del netlist.instances[name]
    for cell in added:
        netlist.instances[cell["name"]] = (cell["master"], dict(cell["pins"]))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def compare(routed, patched, inserted):
    routed_points = routed.points()
    patched_points = patched.points()
    for point in list(routed_points):
        if point.startswith("port:") and any(fnmatch.fnmatchcase(point[5:], pattern) for pattern in inserted):
            del routed_points[point]
            patched_points.pop(point, None)
    changed = []
    unpaired = sorted(set(patched_points) - set(routed_points))
    for point in sorted(set(routed_points) & set(patched_points)):
        if routed.value(routed_points[point]) != patched.value(patched_points[point]):
            changed.append(point)
    return changed, unpaired


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--width", type=int, default=1 << 16, help="random words simulated at once")
    parser.add_argument("--floor", type=int, default=16, help="fewest ones or zeros of a reused net's word")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout added or rewired, left out")
    parser.add_argument("--patch", required=True, help="JSON patch written here")
    parser.add_argument("--tcl", help="the same patch as Tcl lists for the layout script")
    parser.add_argument("--expect-changes", action="store_true",
                        help="fail unless the netlists differ (the ECO's run)")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)

    routed_netlist = Netlist(arguments.routed)
    patched_netlist = Netlist(arguments.patched)
    routed = Model(routed_netlist, cells, held, arguments.width, arguments.seed)
    patched = Model(patched_netlist, cells, held, arguments.width, arguments.seed)

    changed, unpaired = compare(routed, patched, arguments.inserted)
    print(f"points of the patched netlist with no routed partner: {len(unpaired)}")
    for point in unpaired:
        print(f"  unpaired {point}")
    print(f"changed points: {len(changed)}")
    for point in changed:
        print(f"  changed {point}")
    if unpaired:
        print("eco_compare: FAIL the patched netlist has registers or pins that the routed one lacks")
        return 1
    if not changed and arguments.expect_changes:
        print("eco_compare: FAIL the netlists compute the same functions, so there is nothing to patch")
        return 1

    added, reconnected = build_patch(routed, patched, changed, arguments.floor)
    removed = sweep(routed, added, reconnected)
    reused = sorted({net for cell in added for net in cell["pins"].values() if not net.startswith("eco_net_")} |
                    {move["new"] for move in reconnected if not move["new"].startswith("eco_net_")})

    # Check the patch on fresh words
    apply_patch(routed_netlist, added, reconnected, removed)
    check_routed = Model(routed_netlist, cells, held, arguments.width, arguments.seed + 1)
    check_patched = Model(patched_netlist, cells, held, arguments.width, arguments.seed + 1)
    remaining, _ = compare(check_routed, check_patched, arguments.inserted)

    print(f"cells added: {len(added)}")
    for cell in added:
        print(f"  add {cell['name']} {cell['master']} " +
              " ".join(f"{pin}={net}" for pin, net in sorted(cell["pins"].items())))
    print(f"pins moved: {len(reconnected)}")
    for move in reconnected:
        print(f"  move {move['instance']}/{move['pin']} {move['old']} -> {move['new']}")
    print(f"cells removed: {len(removed)}")
    for name in removed:
        print(f"  remove {name}")
    print(f"routed nets reused: {len(reused)}")
    print(f"points that differ after the patch: {len(remaining)}")
    for point in remaining:
        print(f"  differs {point}")

    with open(arguments.patch, "w") as stream:
        json.dump({"generated_by": "scripts/eco_compare.py", "changed": changed, "added": added,
                   "reconnected": reconnected, "removed": removed}, stream, indent=1)
        stream.write("\n")
    if arguments.tcl:
        with open(arguments.tcl, "w") as stream:
            stream.write("# Written by scripts/eco_compare.py\n")
            stream.write("set eco_added {\n")
            for cell in added:
                pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
                stream.write(f"  {{{cell['name']} {cell['master']} {{{pins}}}}}\n")
            stream.write("}\nset eco_moved {\n")
            for move in reconnected:
                stream.write(f"  {{{{{move['instance']}}} {move['pin']} {{{move['old']}}} {{{move['new']}}}}}\n")
            stream.write("}\nset eco_removed {\n")
            for name in removed:
                stream.write(f"  {{{name}}}\n")
            stream.write("}\n")
    if remaining:
        print("eco_compare: FAIL the patched routed netlist still differs")
        return 1
    print("eco_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
