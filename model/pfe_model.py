# ------------------------------------------------------------------------------
# pfe_model.py
# Reference model of the persistent-flush engine
# ------------------------------------------------------------------------------

import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "pfe_pkg.sv"


def package_constant(name):
    """An integer localparam of the engine's package."""
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if not found:
        raise ValueError(f"{PACKAGE} has no integer {name}")
    return int(found[1])


# ------------------------------------------------------------------------------
# Sizes and identities
# ------------------------------------------------------------------------------

# The group count is set once from the trial placement, so it is read from the package
FENCE_GROUPS   = package_constant("FENCE_GROUPS")
SLICES         = 4
SLICE_CHANNELS = 3
LINE_BITS      = 46
LINE_MASK      = (1 << LINE_BITS) - 1
MAX_LENGTH     = 1023

ENGINE_ID      = 0x50464503
RING_NODE      = 6
FORMER_NODE    = 2
QUIET_DEFAULT  = 1024

OP_FLUSH       = 0b01
OP_FENCE       = 0b10

# Ring registers: address, writable, reset value
REGISTERS = {
    "ID":           (0x00, False, ENGINE_ID),
    "SCRATCH":      (0x04, True,  0),
    "QUIET_CYCLES": (0x08, True,  QUIET_DEFAULT),
    "STATUS":       (0x0C, False, None),
    "LINES":        (0x10, False, 0),
    "RECORDS":      (0x14, False, 0),
    "ERROR_ACKS":   (0x18, False, 0),
    "STRAY_ACKS":   (0x1C, False, 0),
    "BAD_COMMANDS": (0x20, False, 0),
    "ERROR_LOG":    (0x24, False, 0),
}

COUNTERS = ["LINES", "RECORDS", "ERROR_ACKS", "STRAY_ACKS", "BAD_COMMANDS", "ERROR_LOG"]

# STATUS bits
STATUS_OUT_OF_RESET = 1 << 0
STATUS_INTAKE_OPEN  = 1 << 3
STATUS_IDLE         = 1 << 4

# BIST_STATUS bits above the fail bits
BIST_DONE     = 1 << 18
BIST_ANY_FAIL = 1 << 20

# Macro instance paths in BIST_STATUS order
MACRO_PATHS = [
    f"dut.u_slice{slice_number}.{wrapper}.u_macro"
    for slice_number in range(SLICES)
    for wrapper in ("u_issued_ram", "u_acked_ram", "u_tag_ram0", "u_tag_ram1")
] + ["dut.u_fence_ram.u_macro", "dut.u_record_ram.u_macro"]


# ------------------------------------------------------------------------------
# Line interleave
# ------------------------------------------------------------------------------

def line_slice(line):
    fold = 0
    for pair in range(1, LINE_BITS // 2):
        fold ^= (line >> (2 * pair)) & 3
    return (line ^ fold) & 3


def line_channel(line):
    return (line >> 2) % SLICE_CHANNELS


def flush_lines(first, length):
    return [(first + offset) & LINE_MASK for offset in range(length)]


def slice_counts(first, length):
    counts = [0] * SLICES
    for line in flush_lines(first, length):
        counts[line_slice(line)] += 1
    return counts


def line_in_slice(slice_number, channel, near=0):
    """The first line at or above near that interleaves to this slice and channel."""
    line = near & LINE_MASK
    while line_slice(line) != slice_number or line_channel(line) != channel:
        line = (line + 1) & LINE_MASK
    return line


# ------------------------------------------------------------------------------
# Command words
# ------------------------------------------------------------------------------

def flush_command(first, length, ignored=0):
    """ignored fills the bits that a flush does not name."""
    free = ignored & ~((0b11 << 126) | (0x3FF << 48) | LINE_MASK)
    return (OP_FLUSH << 126) | ((length & 0x3FF) << 48) | (first & LINE_MASK) | free


def fence_command(address, cookie, ignored=0):
    free = ignored & ~((0b11 << 126) | (0xFFFFFFFF << 64) | ((1 << 52) - 1))
    return (OP_FENCE << 126) | ((cookie & 0xFFFFFFFF) << 64) | (address & ((1 << 52) - 1)) | free


def bad_command(operation, body=0):
    return ((operation & 0b11) << 126) | (body & ((1 << 126) - 1))


def decode(word):
    operation = (word >> 126) & 0b11
    if operation == OP_FLUSH:
        length = (word >> 48) & 0x3FF
        if length == 0:
            return ("bad",)
        return ("flush", word & LINE_MASK, length)
    if operation == OP_FENCE:
        return ("fence", word & ((1 << 52) - 1), (word >> 64) & 0xFFFFFFFF)
    return ("bad",)


# ------------------------------------------------------------------------------
# Completion record
# ------------------------------------------------------------------------------

@dataclass
class Record:
    cookie:   int
    lines:    int
    sequence: int
    group:    int
    error:    bool
    address:  int

    def word(self):
        return ((self.cookie & 0xFFFFFFFF)
                | ((self.lines & 0xFFFFFFFF) << 32)
                | ((self.sequence & 0xFFFFFFFF) << 64)
                | ((self.group & 0x7F) << 96)
                | (int(self.error) << 103)
                | ((self.address & ((1 << 52) - 1)) << 128))


# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

@dataclass
class Flush:
    first:     int
    length:    int
    group:     int
    counts:    list
    responses: dict = field(default_factory=dict)


class Engine:
    """Untimed engine. Every accepted line is taken to be acknowledged once,
    with the response that the lower of its acknowledging links carried."""

    def __init__(self):
        self.quiet_cycles = QUIET_DEFAULT
        self.scratch = 0
        self.core_reset()

    def core_reset(self):
        self.open_group = 0
        self.open_lines = 0
        self.open_error = False
        self.sequence = 0
        self.flushes = []
        self.records = []
        self.counters = dict.fromkeys(COUNTERS, 0)

    def ring_reset(self):
        self.quiet_cycles = QUIET_DEFAULT
        self.scratch = 0

    def bist(self):
        # The open group keeps its number, line count and error flag
        pass

    # Commands
    def command(self, word, errors=None, duals=None, strays=0):
        """errors maps a line offset to its response code. duals maps an offset
        to the codes on a lower and a higher link in one cycle. strays counts
        acknowledgments that the mesh adds for free or acknowledged tags, and
        for tags whose requests have not been transferred."""
        kind = decode(word)
        self.counters["STRAY_ACKS"] += strays
        if kind[0] == "bad":
            self.counters["BAD_COMMANDS"] += 1
            return None
        if kind[0] == "flush":
            return self.flush(kind[1], kind[2], errors or {}, duals or {})
        return self.fence(kind[1], kind[2])

    def flush(self, first, length, errors, duals):
        responses = {}
        for offset in range(length):
            if offset in duals:
                responses[offset] = duals[offset][0]
                self.counters["STRAY_ACKS"] += 1
            elif offset in errors:
                responses[offset] = errors[offset]
        taken_errors = sum(1 for code in responses.values() if code != 0)
        self.counters["LINES"] += length
        self.counters["ERROR_ACKS"] += taken_errors
        self.open_lines += length
        self.open_error = self.open_error or taken_errors > 0
        record = Flush(first, length, self.open_group, slice_counts(first, length), responses)
        self.flushes.append(record)
        return record

    def fence(self, address, cookie):
        record = Record(cookie, self.open_lines, self.sequence, self.open_group, self.open_error, address)
        self.records.append(record)
        self.counters["RECORDS"] += 1
        if record.error:
            self.counters["ERROR_LOG"] = (1 << 31) | record.group
        self.sequence += 1
        self.open_group = (self.open_group + 1) % FENCE_GROUPS
        self.open_lines = 0
        self.open_error = False
        return record

    # Register ring
    def register(self, address):
        """Value of a readable register, or None for an unknown address."""
        if address == REGISTERS["ID"][0]:
            return ENGINE_ID
        if address == REGISTERS["SCRATCH"][0]:
            return self.scratch
        if address == REGISTERS["QUIET_CYCLES"][0]:
            return self.quiet_cycles
        if address == REGISTERS["STATUS"][0]:
            return STATUS_OUT_OF_RESET | STATUS_INTAKE_OPEN | STATUS_IDLE
        for name in COUNTERS:
            if address == REGISTERS[name][0]:
                return self.counters[name] & 0xFFFFFFFF
        return None

    def ring_packet(self, words):
        """Served form of a six-word packet, and which output words are defined."""
        start = words[0]
        node = (start >> 4) & 0xF
        operation = (start >> 2) & 0b11
        done = (start >> 1) & 1
        if not start >> 8 or node != RING_NODE or done:
            return list(words), [True] * 6
        address = words[1] & 0xFF
        readable = self.register(address) is not None
        writable = any(address == entry[0] and entry[1] for entry in REGISTERS.values())
        served = list(words)
        checked = [True] * 6
        if operation == 0b01:
            error = not readable
            if error:
                checked[2:] = [False] * 4
            else:
                value = self.register(address)
                served[2:] = [(value >> (8 * byte)) & 0xFF for byte in range(4)]
        elif operation == 0b10:
            error = not writable
            if not error:
                value = sum((words[2 + byte] & 0xFF) << (8 * byte) for byte in range(4))
                if address == REGISTERS["SCRATCH"][0]:
                    self.scratch = value
                else:
                    self.quiet_cycles = value
        else:
            raise ValueError("the model serves reads and writes only")
        served[0] = start | 0b10 | int(error)
        return served, checked


def ring_packet_words(node, operation, address, value=0, done=0):
    start = 0x100 | ((node & 0xF) << 4) | ((operation & 0b11) << 2) | ((done & 1) << 1)
    return [start, address & 0xFF] + [(value >> (8 * byte)) & 0xFF for byte in range(4)]


def fault_mask(suffix):
    """BIST fail bits of the macros whose paths end with suffix."""
    return sum(1 << number for number, path in enumerate(MACRO_PATHS) if path.endswith(suffix))


def bist_status(fail_bits):
    """BIST_STATUS once a run has ended with these fail bits."""
    status = BIST_DONE | fail_bits
    if fail_bits:
        status |= BIST_ANY_FAIL
    return status
