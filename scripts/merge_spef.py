#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# merge_spef.py
# One flat SPEF of the engine from the top's and the slice's parasitics
# ------------------------------------------------------------------------------
"""Stitch the slice's parasitics under each slice instance of the top's.

The top's SPEF ends each net that enters a slice at the slice's pin, and the
slice's SPEF begins the same net at its port. Read one after the other with
``read_spef -path``, the timer keeps two networks for one flat net and leaves
the loads inside the slice unannotated. This script writes one network per
flat net: the top's part and the slice's part joined at a node that stands for
the slice pin, with every name written out in full under its instance.

Coupling capacitances are written as capacitances to ground on the net's own
node, as the timer reads them by default. A slice net with more than one port,
which would join two top nets, stops the script: the slice has none.

Usage:
    merge_spef.py --top TOP.spef --slice SLICE.spef --instances u_slice0 ... -o OUT.spef
"""

import argparse
import sys


class SpefError(Exception):
    pass


def read_spef(path):
    """(header lines, name map, ports, nets): each net is a dict with name,
    total, conn (list of (kind, name, rest)), caps (list of (node, value) or
    (node, other, value)) and res (list of (node, node, value))."""
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = None
    with open(path) as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.strip()
            if not line:
                continue
            word = line.split()[0]
            if word == "*NAME_MAP":
                section = "map"
                continue
            if word == "*PORTS":
                section = "ports"
                continue
            if word == "*D_NET":
                fields = line.split()
                net = {"name": fields[1], "total": float(fields[2]), "conn": [], "caps": [], "res": []}
                section = "conn"
                continue
            if word in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise SpefError(f"{path}:{number}: {word} outside a net")
                section = word[1:].lower()
                continue
            if word == "*END":
                nets.append(net)
                net = None
                section = "between"
                continue
            if section == "header":
                header.append(line)
            elif section == "map":
                index, name = line.split(None, 1)
                names[index] = name
            elif section == "ports":
                ports.append(line)
            elif section == "conn":
                fields = line.split(None, 2)
                if fields[0] not in ("*P", "*I"):
                    raise SpefError(f"{path}:{number}: unread connection line: {line}")
                net["conn"].append((fields[0], fields[1], fields[2] if len(fields) > 2 else ""))
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net["caps"].append((fields[1], float(fields[2])))
                elif len(fields) == 4:
                    net["caps"].append((fields[1], fields[2], float(fields[3])))
                else:
                    raise SpefError(f"{path}:{number}: unread capacitance line: {line}")
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    raise SpefError(f"{path}:{number}: unread resistance line: {line}")
                net["res"].append((fields[1], fields[2], float(fields[3])))
            else:
                raise SpefError(f"{path}:{number}: unread line: {line}")
    if net is not None:
        raise SpefError(f"{path}: the last net has no *END")
    if not nets:
        raise SpefError(f"{path}: no net")
    return header, names, ports, nets


def expand(token, names):
    """A token with its name-map index written out: (head, tail), tail None without ':'."""
    head, colon, tail = token.partition(":")
    if head.startswith("*"):
        if head not in names:
            raise SpefError(f"name-map index {head} is not defined")
        head = names[head]
    return head, (tail if colon else None)


def grounded(cap, net, conn, names):
    """(node, value) of a capacitance line of a net, a coupling one taken to
    ground on whichever of its nodes is the net's own: an internal node of the
    net, or a pin or port of its connections."""
    if len(cap) == 2:
        return cap
    pins = {token for _, token, _ in conn}
    for node in cap[:2]:
        head, tail = expand(node, names)
        if node in pins or head == net and (tail is None or tail.isdigit()):
            return node, cap[2]
    raise SpefError(f"net {net} has a coupling capacitance between {cap[0]} and {cap[1]}, neither of them its own")


def merge(top_path, slice_path, instances):
    top_header, top_names, top_ports, top_nets = read_spef(top_path)
    _, slice_names, _, slice_nets = read_spef(slice_path)

    # The slice's nets by name, and those that reach a port
    by_port = {}
    slice_net_names = set()
    for net in slice_nets:
        name, _ = expand(net["name"], slice_names)
        net["full"] = name
        slice_net_names.add(name)
        found = [expand(entry[1], slice_names)[0] for entry in net["conn"] if entry[0] == "*P"]
        if len(found) > 1:
            raise SpefError(f"slice net {name} reaches {len(found)} ports: {', '.join(found)}")
        if found:
            by_port[found[0]] = net
            net["port"] = found[0]

    top_net_names = {expand(net["name"], top_names)[0] for net in top_nets}
    joined = {instance: {} for instance in instances}  # instance: {port: (top net, offset, junction)}
    out = []

    def emit(name, total, conn, caps, res):
        out.append(f"*D_NET {name} {total:g}")
        out.append("*CONN")
        out.extend(conn)
        out.append("*CAP")
        out.extend(f"{n} {node} {value:g}" for n, (node, value) in enumerate(caps, 1))
        out.append("*RES")
        out.extend(f"{n} {a} {b} {value:g}" for n, (a, b, value) in enumerate(res, 1))
        out.append("*END")
        out.append("")

    # A slice node under the name it takes in the flat net
    def slice_node(instance, token):
        head, tail = expand(token, slice_names)
        if tail is None:  # the port node
            if head not in joined[instance]:
                return f"{instance}/{head}:999999"
            return joined[instance][head][2]
        if head in slice_net_names and tail.isdigit():  # an internal node of a net
            net = by_port_net.get(head)
            if net is not None and net in joined[instance]:
                top_net, offset, _ = joined[instance][net]
                return f"{top_net}:{offset + int(tail)}"
            return f"{instance}/{head}:{tail}"
        return f"{instance}/{head}:{tail}"  # an instance pin

    by_port_net = {net["full"]: net["port"] for net in slice_nets if "port" in net}

    # Top nets, each with the slice nets behind its slice pins
    for net in top_nets:
        name, _ = expand(net["name"], top_names)
        conn, caps, res, total = [], [], [], net["total"]
        junctions = {}
        for kind, token, rest in net["conn"]:
            head, tail = expand(token, top_names)
            if kind == "*I" and head in instances:
                if tail not in by_port:
                    raise SpefError(f"top net {name} reaches {head}:{tail}, a pin that the slice's parasitics lack")
                offset = 1000000 * (len(junctions) + 1)
                junction = f"{name}:{offset + 999999}"
                junctions[f"{head}:{tail}"] = junction
                joined[head][tail] = (name, offset, junction)
                continue
            conn.append(f"{kind} {head}{'' if tail is None else ':' + tail} {rest}".rstrip())

        def top_node(token):
            head, tail = expand(token, top_names)
            whole = head if tail is None else f"{head}:{tail}"
            return junctions.get(whole, whole)

        for cap in net["caps"]:
            node, value = grounded(cap, name, net["conn"], top_names)
            caps.append((top_node(node), value))
        for a, b, value in net["res"]:
            res.append((top_node(a), top_node(b), value))

        # The slice's part of this net, one for each slice pin that it reaches
        for pin in junctions:
            instance, port = pin.split(":", 1)
            part = by_port[port]
            total += part["total"]
            for kind, token, rest in part["conn"]:
                if kind == "*P":
                    continue
                head, tail = expand(token, slice_names)
                conn.append(f"*I {instance}/{head}:{tail} {rest}".rstrip())
            for cap in part["caps"]:
                node, value = grounded(cap, part["full"], part["conn"], slice_names)
                caps.append((slice_node(instance, node), value))
            for a, b, value in part["res"]:
                res.append((slice_node(instance, a), slice_node(instance, b), value))
        emit(name, total, conn, caps, res)

    # The slices' own nets, and port nets that no top net reaches
    for instance in instances:
        for net in slice_nets:
            if "port" in net and net["port"] in joined[instance]:
                continue
            name = f"{instance}/{net['full']}"
            conn = []
            for kind, token, rest in net["conn"]:
                if kind == "*P":
                    continue
                head, tail = expand(token, slice_names)
                conn.append(f"*I {instance}/{head}:{tail} {rest}".rstrip())
            caps = []
            for cap in net["caps"]:
                node, value = grounded(cap, net["full"], net["conn"], slice_names)
                caps.append((slice_node(instance, node), value))
            res = [(slice_node(instance, a), slice_node(instance, b), value) for a, b, value in net["res"]]
            emit(name, net["total"], conn, caps, res)

    unjoined = {instance: sorted(set(by_port) - set(joined[instance])) for instance in instances}
    header = [line for line in top_header]
    ports = ["*PORTS"] + [" ".join([expand(p.split()[0], top_names)[0]] + p.split()[1:]) for p in top_ports] if top_ports else []
    return header, ports, out, unjoined, len(top_nets), len(slice_nets)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        header, ports, body, unjoined, top_count, slice_count = merge(args.top, args.slice, args.instances)
    except (SpefError, OSError, ValueError) as error:
        print(f"merge_spef: FAIL {error}")
        return 1
    with open(args.output, "w") as spef:
        spef.write("\n".join(header) + "\n\n")
        if ports:
            spef.write("\n".join(ports) + "\n\n")
        spef.write("\n".join(body) + "\n")
    for instance, ports_left in unjoined.items():
        if ports_left:
            print(f"merge_spef: {instance}: {len(ports_left)} slice ports reach no top net: {', '.join(ports_left[:8])}")
    print(f"merge_spef: {top_count} top nets and {len(args.instances)} x {slice_count} slice nets in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
