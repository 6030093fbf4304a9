# ------------------------------------------------------------------------------
# spare_cells.py
# Spare plan and layout reading for the spare checks
# ------------------------------------------------------------------------------

import fnmatch
import json
import math
import re

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

MASTERS = {
    "inv":     "INVx2_ASAP7_75t_SL",
    "buf":     "BUFx2_ASAP7_75t_SL",
    "nand2":   "NAND2x1_ASAP7_75t_SL",
    "nor2":    "NOR2x1_ASAP7_75t_SL",
    "aoi21":   "AOI21x1_ASAP7_75t_SL",
    "oai21":   "OAI21x1_ASAP7_75t_SL",
    "aoi22":   "AOI22x1_ASAP7_75t_SL",
    "oai22":   "OAI22x1_ASAP7_75t_SL",
    "mux":     "AO22x1_ASAP7_75t_SL",
    "flop":    "SDFHx1_ASAP7_75t_SL",
    "flop_sr": "DFFASRHQNx1_ASAP7_75t_SL",
    "flop_n":  "DFFHQNx1_ASAP7_75t_SL",
    "flop_l":  "DFFLQNx1_ASAP7_75t_SL",
    "tiehi":   "TIEHIx1_ASAP7_75t_L",
    "tielo":   "TIELOx1_ASAP7_75t_L",
}
FLOPS = ("flop", "flop_sr", "flop_n", "flop_l")
TIE_LOW = "TIELOx1_ASAP7_75t_L"
TIE_HIGH = "TIEHIx1_ASAP7_75t_L"

FULL = {"inv": 2, "buf": 1, "nand2": 2, "nor2": 2, "aoi21": 1, "oai21": 1, "aoi22": 1, "oai22": 1,
        "mux": 1, "flop": 2, "flop_sr": 1, "tiehi": 1, "tielo": 1}
RING = {"flop": 2, "flop_sr": 1}
TAP = {"flop_sr": 2, "flop_n": 1, "flop_l": 1}

# Groups of each level: name -> (contents, clock port)
PLAN = {
    "pfe_slice": {f"g{row}{column}": (FULL, "clk") for row in range(2) for column in range(6)},
    "pfe_top": {
        **{f"s{row}{column}": (FULL, "clk") for row in range(2) for column in range(8)},
        **{name: (FULL, "clk") for name in ("c00", "c01", "c10", "c11")},
        **{f"t{column}": (FULL, "clk") for column in range(6)},
        "ring": (RING, "ring_clk"),
        "tap": (TAP, "tck"),
    },
}
REVISION_TIES = {"pfe_slice": 0, "pfe_top": 12}
REVISION_PATTERN = "*u_revision*"
REVISION_NETS = {"ring": "u_ring.revision[{}]", "tap": "u_tap.version[{}]"}

LEVELS = {"pfe_slice": "slice", "pfe_top": "top"}

SPARE = re.compile(r"^spare_([a-z0-9]+)_(" + "|".join(sorted(MASTERS, key=len, reverse=True)) + r")_(\d+)$")
HOLD_TIE = re.compile(r"^spare_([a-z0-9]+)_hold_(low|high)$")
PARTNER = re.compile(r"^spare_revision_([a-z]+)_(\d+)$")

# Flops and latches by master name, clock gates left out
REGISTER = re.compile(r"^(SDF|DFF|DLL|DHL|ASYNC)")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CLOCK_STAGE = re.compile(r"^(BUF|INV|CKBUF|CKINV)")

HIGH_PINS = ("SETN", "RESETN")
CLOCK_PIN = "CLK"


class Unreadable(Exception):
    pass


def classify(name):
    """Kind, group, type and index of a spare_* instance, or None."""
    found = SPARE.match(name)
    if found:
        return "spare", found[1], found[2], int(found[3])
    found = HOLD_TIE.match(name)
    if found:
        return "hold", found[1], found[2], 0
    found = PARTNER.match(name)
    if found:
        return "spare", "revision", "revision", int(found[2])
    if name.startswith("spare_"):
        return "unknown", "", "", 0
    return None


def is_revision_tie(name, master):
    return fnmatch.fnmatchcase(name, REVISION_PATTERN) and master.startswith(("TIEHI", "TIELO"))


# ------------------------------------------------------------------------------
# Spares used by a fix
# ------------------------------------------------------------------------------


def read_used(path):
    """Instance names of a used-spare list, one a line, '#' comments allowed."""
    names = []
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split("#", 1)[0].split()
                if len(words) > 1:
                    raise Unreadable(f"{path}: line {number} holds more than one name")
                names += words
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    return names


def uses(layout, lef, name):
    """How a spare is in use: inputs off its hold nets, outputs with loads."""
    group = classify(name)[1]
    master = layout.components[name]["master"]
    found = []
    for pin in signal_pins(lef, master, "INPUT"):
        if pin == CLOCK_PIN:
            continue
        net = layout.net_of(name, pin)
        if net != f"spare_{group}_{'high' if pin in HIGH_PINS else 'low'}":
            found.append(f"{pin} on {net or 'no net'}")
    for pin in signal_pins(lef, master, "OUTPUT"):
        net = layout.net_of(name, pin)
        if net is not None and len(layout.nets[net]) > 1:
            found.append(f"{pin} drives {net}")
    return found


def compare_used(layout, lef, listed):
    """Spares in use in the layout against a used-spare list: the spares in
    use, the spares listed, and the differences."""
    faults = []
    named = set()
    for name in listed:
        kind = classify(name) if name in layout.components else None
        if kind is None or kind[0] != "spare":
            faults.append(f"{name} is listed but is not a spare of {layout.design}")
        elif name in named:
            faults.append(f"{name} is listed again")
        else:
            named.add(name)

    in_use = {}
    for name, component in layout.components.items():
        kind = classify(name)
        if kind and kind[0] == "spare" and component["master"] in lef:
            found = uses(layout, lef, name)
            if found:
                in_use[name] = found

    faults += [f"{name} is listed but idle" for name in sorted(named - set(in_use))]
    faults += [f"{name} is in use but not listed ({', '.join(in_use[name])})" for name in sorted(set(in_use) - named)]
    return set(in_use), named, faults


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------


def read_lef(paths):
    """Size and pins (direction, use) of every macro in the LEF files."""
    macros = {}
    for path in paths:
        try:
            with open(path, errors="replace") as text:
                name = pin = None
                for line in text:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        name = words[1]
                        macros[name] = {"size": None, "pins": {}}
                    elif name and not pin and words[0] == "SIZE":
                        macros[name]["size"] = (float(words[1]), float(words[3]))
                    elif name and words[0] == "PIN":
                        pin = words[1]
                        macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                    elif pin and words[0] == "DIRECTION":
                        macros[name]["pins"][pin]["direction"] = words[1]
                    elif pin and words[0] == "USE":
                        macros[name]["pins"][pin]["use"] = words[1]
                    elif name and words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == name:
                            name = None
        except (OSError, IndexError, ValueError) as error:
            raise Unreadable(f"{path}: {error}")
    if not macros:
        raise Unreadable("no cell in the LEF files")
    return macros


def signal_pins(lef, master, direction):
    pins = lef[master]["pins"]
    return [pin for pin, info in pins.items()
            if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS",
            "GROUPS", "NONDEFAULTRULES", "SCANCHAINS", "FILLS", "STYLES", "PROPERTYDEFINITIONS")
READ = ("COMPONENTS", "PINS", "NETS")
SWAPPED = ("E", "W", "FE", "FW")


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}

    def place_um(self, name):
        x, y = self.components[name]["place"]
        return x / self.units, y / self.units

    def centre(self, name, lef):
        component = self.components[name]
        width, height = lef[component["master"]]["size"]
        if component["orient"] in SWAPPED:
            width, height = height, width
        x, y = self.place_um(name)
        return x + width / 2, y + height / 2

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))


def unescape(name):
    return name.replace("\\", "")


def parse_component(words, layout, line):
    name, master = unescape(words[1]), words[2]
    place = orient = None
    status = "UNPLACED"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise Unreadable(f"line {line}: place of {name}")
            place = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
            status = word
    layout.components[name] = {"master": master, "place": place, "orient": orient, "status": status}


def parse_port(words, layout, line):
    name = unescape(words[1])
    direction = net = None
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] == "NET":
            net = unescape(words[index + 2])
        elif word == "+" and words[index + 1] == "DIRECTION":
            direction = words[index + 2]
    if net is None:
        raise Unreadable(f"line {line}: port {name} without a net")
    layout.ports[name] = direction


def parse_net(words, layout, line):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise Unreadable(f"line {line}: connection of net {name}")
        instance = words[index + 1]
        pin = unescape(words[index + 2])
        connection = ("PIN", pin) if instance == "PIN" else (unescape(instance), pin)
        connections.append(connection)
        layout.pin_net[connection] = name
        index += 4
    if index < len(words) and words[index] not in ("+", ";"):
        raise Unreadable(f"line {line}: net {name} at '{words[index]}'")
    layout.nets[name] = connections


def read_def(path, nets=True):
    """Components, ports and net connections of a DEF. Routing and supply
    wiring are skipped."""
    layout = Layout()
    declared = {}
    section = None
    statement = None
    collecting = False
    start = 0
    wanted = READ if nets else ("COMPONENTS",)
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue

                # Rest of a statement, up to its semicolon. A net's routing
                # follows its first option and is not kept.
                if statement is not None:
                    if section != "NETS":
                        statement.extend(words)
                    elif collecting:
                        taken = _connections(words)
                        statement.extend(taken)
                        collecting = taken[-1] not in ("+", ";")
                    if words[-1] == ";":
                        _finish(section, statement, layout, start)
                        statement = None
                    continue

                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        layout.design = words[1]
                    elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        layout.units = int(words[3])
                    elif words[0] in SECTIONS:
                        section = words[0]
                        if section in READ:
                            declared[section] = int(words[1])
                    continue
                if section not in wanted:
                    continue
                if words[0] != "-":
                    raise Unreadable(f"line {number}: '{line.strip()}' in {section}")
                start = number
                statement = words
                if section == "NETS":
                    statement = words[:2] + _connections(words[2:])
                    collecting = statement[-1] not in ("+", ";")
                if words[-1] == ";":
                    _finish(section, statement, layout, start)
                    statement = None
    except (OSError, UnicodeDecodeError, IndexError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    except Unreadable as error:
        raise Unreadable(f"{path}: {error}")

    if statement is not None or section is not None:
        raise Unreadable(f"{path}: ends inside {section}")
    if layout.design is None or not layout.units:
        raise Unreadable(f"{path}: no DESIGN or UNITS line")
    counts = {"COMPONENTS": layout.components, "PINS": layout.ports, "NETS": layout.nets}
    for key in wanted:
        if declared.get(key) != len(counts[key]):
            raise Unreadable(f"{path}: {len(counts[key])} {key.lower()} read, {declared.get(key)} declared")
    return layout


def _connections(words):
    """Words of a net statement up to its first option."""
    for index, word in enumerate(words):
        if word == "+" or word == ";":
            return words[:index + 1]
    return words


def _finish(section, statement, layout, line):
    if section == "COMPONENTS":
        parse_component(statement, layout, line)
    elif section == "PINS":
        parse_port(statement, layout, line)
    else:
        parse_net(statement, layout, line)


def cell_counts(path):
    """Standard cells of a DEF as the sign-off counts them (taps, fill and
    decaps not counted), with the spares and input ties among them."""
    layout = read_def(path, nets=False)
    cells = spares = ties = 0
    for name, component in layout.components.items():
        master = component["master"]
        if not KIT_CELL.search(master) or master.startswith(PHYSICAL):
            continue
        cells += 1
        kind = classify(name)
        if kind and kind[0] == "hold":
            ties += 1
        elif kind:
            spares += 1
    if not cells:
        raise Unreadable(f"{path}: no standard cell")
    return cells, spares, ties


# ------------------------------------------------------------------------------
# Clock tracing and chains
# ------------------------------------------------------------------------------


def driver(layout, lef, net):
    """The one port or cell output that drives a net."""
    drivers = []
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            if layout.ports.get(pin) == "INPUT":
                drivers.append((instance, pin))
            continue
        master = layout.components.get(instance, {}).get("master")
        info = lef.get(master, {}).get("pins", {}).get(pin)
        if info and info["direction"] == "OUTPUT":
            drivers.append((instance, pin))
    return drivers[0] if len(drivers) == 1 else None


def trace_clock(layout, lef, instance, pin=CLOCK_PIN):
    """Clock port behind a pin through buffers and inverters: (port,
    buffers, inverters) or (None, reason)."""
    buffers = inverters = 0
    for _ in range(64):
        net = layout.net_of(instance, pin)
        if net is None:
            return None, f"{pin} is unconnected" if not buffers + inverters else f"{instance} {pin} is unconnected"
        source = driver(layout, lef, net)
        if source is None:
            return None, f"net {net} has no single driver"
        if source[0] == "PIN":
            return source[1], buffers, inverters
        instance = source[0]
        master = layout.components[instance]["master"]
        inputs = signal_pins(lef, master, "INPUT")
        if not CLOCK_STAGE.match(master) or len(inputs) != 1:
            return None, f"net {net} is driven by {instance} ({master})"
        if master.startswith(("INV", "CKINV")):
            inverters += 1
        else:
            buffers += 1
        pin = inputs[0]
    return None, f"more than 64 stages from {instance}"


def chain_names(path):
    """Every instance name that a chain file mentions."""
    try:
        with open(path) as stream:
            data = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error!r}")
    if not isinstance(data, dict) or not isinstance(data.get("chains"), list) or not data["chains"]:
        raise Unreadable(f"{path}: no chains")
    names = set()

    def walk(value):
        if isinstance(value, str):
            names.add(value)
        elif isinstance(value, list):
            for item in value:
                walk(item)
        elif isinstance(value, dict):
            for item in value.values():
                walk(item)

    walk(data["chains"])
    return names


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])
