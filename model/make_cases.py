#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_cases.py
# Writes the testbench case files from the reference model
# ------------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pfe_model as model

ROOT  = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

READ  = 0b01
WRITE = 0b10


# ------------------------------------------------------------------------------
# Case file
# ------------------------------------------------------------------------------

class Case:
    """One run's case file. The engine model follows every command, so records
    and counters come out in the order that the engine must produce them."""

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.engine = model.Engine()
        self.params = {}
        self.lines = []
        self.segment_count = 0
        self.flush_index = 0
        self.cut = False
        self.fault = None

    def param(self, name, value):
        self.params[name] = value
        if name == "quiet_cycles" and value:
            self.engine.quiet_cycles = value

    def segment(self, cut=False):
        """A segment starts after a core reset. A cut segment is ended by the next
        reset, so only a prefix of its records must appear."""
        if self.segment_count:
            self.finish_segment()
            self.engine.core_reset()
        self.lines.append(f"segment  {self.segment_count} {int(cut)}")
        self.segment_count += 1
        self.flush_index = 0
        self.cut = cut

    def finish_segment(self):
        for record in self.engine.records:
            words = " ".join(f"{(record.word() >> (32 * index)) & 0xFFFFFFFF:08x}" for index in reversed(range(8)))
            self.lines.append(f"record   {words}")
        if not self.cut:
            for name in model.COUNTERS:
                address = model.REGISTERS[name][0]
                self.lines.append(f"counter  {address:02x} {self.engine.counters[name]:08x}")

    def command(self, word, gap=0, errors=None, duals=None, strays=None, late=None, queued=None):
        strays = strays or {}
        queued = queued or {}
        result = self.engine.command(word, errors, duals, len(strays) + len(queued))
        flush = result if isinstance(result, model.Flush) else None
        counts = flush.counts if flush else [0] * model.SLICES
        words = " ".join(f"{(word >> (32 * index)) & 0xFFFFFFFF:08x}" for index in reversed(range(4)))
        self.lines.append(f"command  {gap:4d} {words} " + " ".join(f"{count:4d}" for count in counts))
        if flush:
            for offset, code in sorted((errors or {}).items()):
                if offset not in (duals or {}):
                    self.lines.append(f"error    {self.flush_index} {offset} {code:x}")
            for offset, (lower, higher) in sorted((duals or {}).items()):
                self.lines.append(f"dual     {self.flush_index} {offset} {lower:x} {higher:x}")
            for offset, (kind, code) in sorted(strays.items()):
                self.lines.append(f"stray    {self.flush_index} {offset} {kind} {code:x}")
            for offset, cycles in sorted((late or {}).items()):
                self.lines.append(f"late     {self.flush_index} {offset} {cycles}")
            for offset, (kind, code) in sorted(queued.items()):
                self.lines.append(f"queued   {self.flush_index} {offset} {kind} {code:x}")
            self.flush_index += 1
        return flush

    def flush(self, first, length, **options):
        ignored = options.pop("ignored", 0)
        return self.command(model.flush_command(first, length, ignored), **options)

    def fence(self, address, cookie, gap=0, ignored=0):
        return self.command(model.fence_command(address, cookie, ignored), gap=gap)

    def ring(self, phase, words, length=6):
        """Six words in, and what must come out. A cut packet changes nothing and
        none of its output is checked."""
        if length < 6:
            served, checked = list(words), [False] * 6
        else:
            served, checked = self.engine.ring_packet(words)
        mask = sum(1 << index for index, check in enumerate(checked) if check)
        given = " ".join(f"{word:03x}" for word in words)
        expected = " ".join(f"{word:03x}" for word in served)
        self.lines.append(f"ring     {phase} {length} {mask:02x} {given} {expected}")

    def read(self, phase, name):
        self.ring(phase, model.ring_packet_words(model.RING_NODE, READ, model.REGISTERS[name][0]))

    def write(self, phase, name, value):
        self.ring(phase, model.ring_packet_words(model.RING_NODE, WRITE, model.REGISTERS[name][0], value))

    def text(self, generator_seed):
        self.finish_segment()
        head = [
            f"# {self.name}.txt",
            f"# {self.title}",
            f"# Generated by model/make_cases.py (seed {generator_seed}) from model/pfe_model.py. Do not edit.",
        ]
        self.params["fence_groups"] = model.FENCE_GROUPS
        params = [f"param    {name:24s} {value}" for name, value in self.params.items()]
        fault = [f"fault    {self.fault}"] if self.fault else []
        return "\n".join(head + params + fault + self.lines + ["end", ""])


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def record_address(index):
    return 0x0_F000_0000_0000 + 64 * index


def offset_in_slice(first, length, slice_number, start=0):
    """The first offset at or after start whose line belongs to the slice."""
    return next(offset for offset in range(start, length)
                if model.line_slice((first + offset) & model.LINE_MASK) == slice_number)


def lines_of_slice(slice_number, count, chooser):
    found = []
    while len(found) < count:
        line = chooser()
        if model.line_slice(line) == slice_number:
            found.append(line)
    return found


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# About 80,000 cycles of issue at four lines a cycle
WORKLOAD_FLUSHES = 313


def workload(chooser):
    case = Case("workload", "Sustained flush workload, acknowledgments spread and out of order")
    case.param("quiet_cycles", 128)
    case.param("ack_delay_min", 1)
    case.param("ack_delay_max", 240)
    case.param("ack_link_random", 1)
    case.param("measure_throughput", 1)
    case.param("measure_wait", 1)
    case.param("timeout_us", 120)
    case.segment()
    base = 0x0000_0123_4000
    for index in range(WORKLOAD_FLUSHES):
        case.flush(base + 1024 * index, model.MAX_LENGTH)
        case.fence(record_address(index), 0x57000000 + index)
    return case


def latency(chooser):
    case = Case("latency", "Record latency of lone groups")
    case.param("quiet_cycles", 64)
    case.param("ack_delay_min", 16)
    case.param("ack_delay_max", 16)
    case.param("serial", 1)
    case.param("measure_latency", 1)
    case.param("timeout_us", 20)
    case.segment()
    cookie = 0x1A700000
    for slice_number in range(model.SLICES):
        for channel in range(model.SLICE_CHANNELS):
            line = model.line_in_slice(slice_number, channel, chooser.getrandbits(46))
            case.flush(line, 1)
            case.fence(record_address(cookie & 0xFF), cookie)
            cookie += 1
    for length in (4, 16, 200, 1023):
        case.flush(chooser.getrandbits(46) & ~3, length)
        case.fence(record_address(cookie & 0xFF), cookie)
        cookie += 1
    case.flush(chooser.getrandbits(46), 37, errors={36: 0x4})
    case.fence(record_address(cookie & 0xFF), cookie)
    cookie += 1
    case.flush(chooser.getrandbits(46), 9)
    case.flush(chooser.getrandbits(46), 23)
    case.fence(record_address(cookie & 0xFF), cookie)
    cookie += 1
    case.fence(record_address(cookie & 0xFF), cookie)
    return case


def stall(chooser):
    case = Case("stall", "Retire pick against lower tags, then a range stalled on its link")
    case.param("quiet_cycles", 32)
    case.param("ack_delay_min", 30)
    case.param("ack_delay_max", 30)
    case.param("stall_slice", 0)
    case.param("stall_flush", 2)
    case.param("stall_after", 22)
    case.param("stall_cycles", 400)
    case.param("starve_segment", 0)
    case.param("starve_slice", 1)
    case.param("starve_cycles", 200)
    case.param("timeout_us", 20)

    # Group 0 has 40 lines in each slice and is closed; group 1 fills the rest
    # of the starved slice's tags and stays open
    case.segment()
    first = 0x0000_2100_0000
    group = case.flush(first, 160)
    assert group.counts == [40] * model.SLICES
    case.fence(record_address(8), 0xD1000008)
    case.flush(first + 4096, model.MAX_LENGTH)
    case.flush(first + 8192, model.MAX_LENGTH)

    # Range stalled on its writeback link after 22 lines, after a core reset
    case.segment()
    case.flush(0x0000_2000_0010, 8)
    case.flush(0x0000_2000_0100, 20)
    case.flush(0x0000_2000_1000, model.MAX_LENGTH)
    case.fence(record_address(0), 0xD1000000)
    case.flush(0x0000_2000_2000, 64)
    case.fence(record_address(1), 0xD1000001)
    case.flush(0x0000_2000_3000, model.MAX_LENGTH)
    case.fence(record_address(2), 0xD1000002)
    return case


def ranges(chooser):
    case = Case("ranges", "More ranges than range words and lines than tags")
    case.param("quiet_cycles", 64)
    case.param("ack_delay_min", 300)
    case.param("ack_delay_max", 300)
    case.param("timeout_us", 30)

    # Acknowledgments are held until every slice has all its range words in
    # use, and later all its tags
    case.param("hold_0_command", 0)
    case.param("hold_0_lines", 128)
    case.param("hold_1_command", 301)
    case.param("hold_1_lines", 256)
    case.segment()
    base = 0x0000_3000_0000
    for index in range(300):
        case.flush(base + 4 * index, 4)
    case.fence(record_address(0), 0xD2000000)
    case.flush(0x0000_3100_0000, model.MAX_LENGTH, gap=1500)
    case.flush(0x0000_3100_0400, model.MAX_LENGTH)
    singles = lines_of_slice(0, 180, lambda: chooser.getrandbits(46))
    singles += [chooser.getrandbits(46) for _ in range(20)]
    chooser.shuffle(singles)
    for line in singles:
        case.flush(line, 1)
    case.fence(record_address(1), 0xD2000001)

    # Ranges that differ in length and group, so that a range word given to
    # two ranges at once shows in their records
    for index in range(300):
        case.flush(chooser.getrandbits(46), chooser.randint(1, 9))
        if index % 50 == 49:
            case.fence(record_address(2 + index // 50), 0xD2000002 + index // 50)
    return case


def errors(chooser):
    case = Case("errors", "Error responses, stray and doubled acknowledgments")
    case.param("quiet_cycles", 64)
    case.param("ack_delay_min", 20)
    case.param("ack_delay_max", 120)
    case.param("ack_link_random", 1)
    case.param("error_ack_extra", 200)
    case.param("queued_ack_extra", 250)
    case.param("wb_stall_percent", 10)
    case.param("rec_stall_percent", 30)
    case.param("timeout_us", 20)
    case.segment()
    for group in range(5):
        for flush in range(3):
            length = chooser.randint(20, 120)
            options = {}
            if group == 2 and flush == 2:
                options["errors"] = {length - 1: 0x3}
            if group in (0, 1, 3) and flush == 1:
                options["strays"] = {5: (1, 0x0), 9: (1, 0x6)}
            if group in (1, 4) and flush == 0:
                options["strays"] = {3: (2, 0x0), 11: (2, 0xB)}
            first = chooser.getrandbits(46)

            # Stray acknowledgments for the tag on the link before its transfer,
            # with wb_ready low (kind 1) and in the cycle of the transfer (kind 2),
            # one line in each slice
            if group in (0, 1, 3, 4) and flush == 2:
                kind = 1 if group in (0, 3) else 2
                options["queued"] = {
                    offset_in_slice(first, length, slice_number, 1 + 4 * slice_number): (kind, 0x0 if group < 2 else 0xC)
                    for slice_number in range(model.SLICES)
                }
            case.flush(first, length, ignored=chooser.getrandbits(128), **options)
        case.fence(record_address(group), 0xD3000000 + group, ignored=chooser.getrandbits(128))
        if group == 1:
            case.command(model.bad_command(0b00, chooser.getrandbits(126)))
            case.command(model.bad_command(0b11, chooser.getrandbits(126)))
            case.command(model.flush_command(chooser.getrandbits(46), 0))
    case.flush(chooser.getrandbits(46), 30, duals={7: (0x0, 0x5)})
    case.fence(record_address(5), 0xD3000005)
    case.flush(chooser.getrandbits(46), 30, duals={12: (0x9, 0x0)})
    case.fence(record_address(6), 0xD3000006)
    case.fence(record_address(7), 0xD3000007)
    return case


def wrap(chooser):
    case = Case("wrap", "Fence-group wrap with one slice held back")
    case.param("quiet_cycles", 64)
    case.param("ack_delay_min", 40)
    case.param("ack_delay_max", 40)
    case.param("hold_slice", 2)
    case.param("hold_blocked_cycles", 300)
    case.param("rec_hold_cycles", 600)
    case.param("timeout_us", 30)
    case.segment()

    # Every group has an error in slice 0 and in slice group % 4, and must
    # report none at its next use
    base = 0x0000_4000_0000
    first_round = model.FENCE_GROUPS + 3
    for group in range(first_round):
        first = base + 4 * group
        errors = {offset_in_slice(first, 4, 0): 1 + group % 15,
                  offset_in_slice(first, 4, group % 4): 0x7}
        case.flush(first, 4, errors=errors)
        case.fence(record_address(group), 0xD4000000 + group)

    # Four more rounds, in which each slice in turn reports every group last.
    # The late line sits in the group's first range, so that its second range
    # completes first while the group is already closed. Groups start 20
    # cycles apart, more than the record latency, so that a group reported
    # done too early is released before its late line has been acknowledged
    # rather than behind its predecessor.
    for index in range(4 * model.FENCE_GROUPS):
        first = base + 8 * (first_round + index)
        last_slice = index // model.FENCE_GROUPS
        offset = next(offset for offset in range(4) if model.line_slice(first + offset) == last_slice)
        case.flush(first, 4, gap=17, late={offset: 60})
        case.flush(first + 4, 4)
        case.fence(record_address(first_round + index), 0xD4000000 + first_round + index)
    return case


def core_reset(chooser):
    case = Case("core_reset", "Core reset in mid-traffic, quiet time and stale acknowledgments")
    case.param("ack_delay_min", 150)
    case.param("ack_delay_max", 150)
    case.param("early_pulse_after", 12)
    case.param("early_pulse_cycles", 4)
    case.param("reset_after_records", 1)
    case.param("reset_cycles", 400)
    case.param("reset_status_at", 330)
    case.param("timeout_us", 30)
    case.segment(cut=True)
    base = 0x0000_5000_0000
    for index in range(6):
        case.flush(base + 1024 * index, 512)
        if index % 2 == 1:
            case.fence(record_address(index), 0xD5000000 + index)
    case.write(0, "QUIET_CYCLES", 2000)
    case.read(0, "QUIET_CYCLES")
    case.write(0, "SCRATCH", 0xA5A55A5A)
    case.read(0, "SCRATCH")
    case.param("quiet_after_reset", case.engine.quiet_cycles)
    case.segment()
    case.flush(0x0000_5100_0000, 300)
    case.flush(0x0000_5100_1000, 100)
    case.fence(record_address(10), 0xD5000010)
    case.flush(0x0000_5100_2000, model.MAX_LENGTH)
    case.fence(record_address(11), 0xD5000011)
    case.fence(record_address(12), 0xD5000012)
    case.read(1, "SCRATCH")
    case.read(1, "QUIET_CYCLES")
    return case


def ring(chooser):
    case = Case("ring", "Register ring reads, writes, pass-through and ring reset")
    case.param("quiet_cycles", 64)
    case.param("ack_delay_min", 60)
    case.param("ack_delay_max", 60)
    case.param("ack_link_random", 1)
    case.param("rec_stall_percent", 10)
    case.param("ring_reset_after_words", 3)
    case.param("ring_reset_cycles", 5)
    case.param("timeout_us", 30)
    case.segment()
    base = 0x0000_6000_0000
    for index in range(10):
        case.flush(base + 1024 * index, model.MAX_LENGTH)
        if index % 3 == 2:
            case.fence(record_address(index), 0xD6000000 + index)
    case.fence(record_address(10), 0xD600000A)

    # Served packets
    case.read(0, "ID")
    case.read(0, "SCRATCH")
    case.write(0, "SCRATCH", 0x12345678)
    case.read(0, "SCRATCH")
    case.read(0, "QUIET_CYCLES")
    case.write(0, "QUIET_CYCLES", 100)
    case.read(0, "QUIET_CYCLES")
    case.write(0, "ID", 0x11111111)
    case.read(0, "ID")
    case.write(0, "LINES", 0x22222222)
    case.ring(0, model.ring_packet_words(model.RING_NODE, READ, 0x28))
    case.ring(0, model.ring_packet_words(model.RING_NODE, WRITE, 0x30, 0x33333333))
    case.ring(0, model.ring_packet_words(model.RING_NODE, READ, 0x02))

    # Passed unchanged
    case.ring(0, model.ring_packet_words(5, READ, 0x00, 0xCAFEF00D))
    case.ring(0, model.ring_packet_words(15, WRITE, 0x04, 0x0BADCAFE))
    case.ring(0, model.ring_packet_words(model.RING_NODE, READ, 0x00, 0x01020304, done=1))
    case.ring(0, model.ring_packet_words(model.RING_NODE, WRITE, 0x04, 0x44444444, done=1))
    case.ring(0, [chooser.getrandbits(8) for _ in range(6)])

    # Packets for every other node pass unchanged, node 2 (the engine's node
    # before release 1.1) first. The read of SCRATCH shows that no write was taken.
    others = [node for node in range(16) if node not in (model.FORMER_NODE, model.RING_NODE)]
    for node in [model.FORMER_NODE] + others:
        case.ring(0, model.ring_packet_words(node, READ, 0x00))
        case.ring(0, model.ring_packet_words(node, WRITE, 0x04, 0x5A5A0000 | node))
    case.read(0, "SCRATCH")

    # Cut write, then a read that shows it changed nothing
    case.ring(0, model.ring_packet_words(model.RING_NODE, WRITE, 0x04, 0xDEADBEEF), length=4)
    case.read(0, "SCRATCH")

    # Ring reset cuts this write after its third word
    case.ring(1, model.ring_packet_words(model.RING_NODE, WRITE, 0x04, 0x55555555), length=3)
    case.engine.ring_reset()
    case.read(1, "SCRATCH")
    case.read(1, "QUIET_CYCLES")
    case.read(1, "ID")
    case.write(1, "SCRATCH", 0x0BADF00D)
    case.read(1, "SCRATCH")
    return case


def tap_bist(chooser):
    case = Case("tap_bist", "TAP instructions and BIST started during traffic")
    case.param("quiet_cycles", 64)
    case.param("ack_delay_min", 300)
    case.param("ack_delay_max", 300)
    case.param("bist_after_commands", 6)
    case.param("bist_status", model.bist_status(0))
    case.param("timeout_us", 60)
    case.segment()
    base = 0x0000_7000_0000
    case.flush(base, model.MAX_LENGTH)
    case.flush(base + 1024, model.MAX_LENGTH)
    case.fence(record_address(0), 0xD7000000)
    case.flush(base + 2048, 512)
    case.fence(record_address(1), 0xD7000001)
    case.flush(base + 4096, 200, errors={17: 0x2})
    case.engine.bist()
    case.fence(record_address(2), 0xD7000002)
    case.flush(base + 8192, 64)
    case.fence(record_address(3), 0xD7000003)
    case.segment()
    case.flush(base + 16384, 16)
    case.fence(record_address(4), 0xD7000004)
    return case


def bist_fault(chooser):
    case = Case("bist_fault", "BIST with faulty macros named by +ram_fault")
    suffix = "_ram.u_macro"
    case.fault = suffix
    case.param("quiet_cycles", 64)
    case.param("fail_mask", model.fault_mask(suffix))
    case.param("bist_status", model.bist_status(model.fault_mask(suffix)))
    case.param("timeout_us", 150)
    case.segment(cut=True)
    case.segment()
    return case


# The two committed seeds take a fast and a slow mesh, and other seeds draw one
MESHES = {
    1: {"ack_delay_min": 1, "ack_delay_max": 60, "wb_stall_percent": 5,
        "wb_burst_per_mille": 0, "rec_stall_percent": 20, "rec_burst_per_mille": 2},
    2: {"ack_delay_min": 4, "ack_delay_max": 250, "wb_stall_percent": 25,
        "wb_burst_per_mille": 3, "rec_stall_percent": 40, "rec_burst_per_mille": 3},
}

MESH_CHOICES = {
    "ack_delay_min":       [1, 4, 10],
    "ack_delay_max":       [40, 120, 250],
    "wb_stall_percent":    [0, 10, 30],
    "wb_burst_per_mille":  [0, 2, 5],
    "rec_stall_percent":   [0, 20, 50],
    "rec_burst_per_mille": [1, 3],
}


def random_mix(seed):
    def build(chooser):
        chooser = random.Random(seed)
        case = Case(f"random_{seed}", f"Random commands, stalls, delays and responses, seed {seed}")
        mesh = MESHES.get(seed) or {name: chooser.choice(values) for name, values in MESH_CHOICES.items()}
        case.param("quiet_cycles", 300)
        for name, value in mesh.items():
            case.param(name, value)
        case.param("ack_link_random", 1)
        case.param("timeout_us", 40)
        case.segment()
        for index in range(260):
            gap = 0 if chooser.random() < 0.8 else chooser.choice([1, 3, 20, 60])
            roll = chooser.random()
            if roll < 0.03:
                case.command(model.bad_command(chooser.choice([0b00, 0b11]), chooser.getrandbits(126)), gap=gap)
            elif roll < 0.04:
                case.command(model.flush_command(chooser.getrandbits(46), 0), gap=gap)
            elif roll < 0.22:
                case.fence(chooser.getrandbits(52), chooser.getrandbits(32), gap=gap, ignored=chooser.getrandbits(128))
            else:
                size = chooser.random()
                if size < 0.5:
                    length = chooser.randint(1, 8)
                elif size < 0.85:
                    length = chooser.randint(9, 128)
                else:
                    length = chooser.randint(129, model.MAX_LENGTH)
                if chooser.random() < 0.05:
                    first = (model.LINE_MASK - chooser.randint(0, length)) & model.LINE_MASK
                else:
                    first = chooser.getrandbits(46)
                errors, duals, strays = {}, {}, {}
                for offset in range(length):
                    roll = chooser.random()
                    if roll < 0.01:
                        errors[offset] = chooser.randint(1, 15)
                    elif roll < 0.013:
                        duals[offset] = (chooser.choice([0, chooser.randint(1, 15)]), chooser.randint(0, 15))
                    elif roll < 0.018:
                        strays[offset] = (chooser.choice([1, 2]), chooser.randint(0, 15))
                case.flush(first, length, gap=gap, ignored=chooser.getrandbits(128),
                           errors=errors, duals=duals, strays=strays)
        case.fence(chooser.getrandbits(52), chooser.getrandbits(32))
        return case
    return build


RUNS = {
    "workload":   workload,
    "latency":    latency,
    "stall":      stall,
    "ranges":     ranges,
    "errors":     errors,
    "wrap":       wrap,
    "core_reset": core_reset,
    "ring":       ring,
    "tap_bist":   tap_bist,
    "bist_fault": bist_fault,
    "random_1":   random_mix(1),
    "random_2":   random_mix(2),
}


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--seed", type=int, default=7, help="seed of the directed runs' addresses")
    parser.add_argument("--out", type=Path, default=CASES)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, build in RUNS.items():
        case = build(random.Random(f"{arguments.seed}-{name}"))
        (arguments.out / f"{name}.txt").write_text(case.text(arguments.seed))


if __name__ == "__main__":
    main()
