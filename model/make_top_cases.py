#!/usr/bin/env python3
"""Writes the cluster testbench's case files, tests/cases/top_*.hex."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nc_model as nc

OUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# record codes, as in tb/kasai_nc_tb.sv
OP_FLIT = 0x01
OP_EXPECT = 0x02
OP_RING = 0x03
OP_RING_CHECK = 0x04
OP_WAIT = 0x05
OP_EGRESS = 0x06
OP_INGRESS = 0x07
OP_RESET = 0x08
OP_WAIT_RESET = 0x09
OP_LATENCY = 0x0A
OP_FIGURES = 0x0B
OP_SHARE = 0x0C
OP_BLOCKED = 0x0D
OP_DELAY = 0x0E
OP_MARK = 0x0F
OP_TEST_MODE = 0x10
OP_RING_CLOCK = 0x11
OP_MISSED = 0x12
OP_END = 0xFF

EXPECT_EVENT = 0
EXPECT_END = 1
EXPECT_ANY_THEN_END = 2

RING_IGNORE_DATA = 1
RING_ALT_DATA = 2
RING_STRICT = 4
RING_BLOCKING = 8
RING_SENT_IN_RESET = 16
RING_FIRST = 32
RING_MAY_MISS = 64

RESET_CORE = 1
RESET_RING = 2
RESET_NO_WAIT = 4
RESET_HOLD_FLIT = 8

TRIGGER_DELAY = 0
TRIGGER_INGRESS_TRANSFER = 1
TRIGGER_INGRESS_STALL = 2
TRIGGER_EGRESS_TRANSFER = 3
TRIGGER_EGRESS_STALL = 4
TRIGGER_EGRESS_IDLE = 5
TRIGGER_RING_BYTE = 6

# egress and ingress modes
LOW = 0
HIGH = 1
RANDOM = 2
STEADY = 0
GAPS = 1
HOLD = 2

# reset lengths in thousandths of a ring_clk period
MINIMUM = 4000

ALL = 0xFF


def dense(count, weight):
    """A conflict-free row: targets step by one from the row's base."""
    return [(weight(index), 0 if index == 0 else 1) for index in range(count)]


class Case:
    def __init__(self, name, seed=1):
        self.name = name
        self.rng = random.Random(seed)
        self.cores = [nc.Core() for _ in range(8)]
        self.lines = []
        self.unknown = set()
        self.ring_packets = 0

    # a record is one 256-bit hex line: op 255:248, a 247:240, b 239:224, c 223:192, d 191:128, e 127:0
    def record(self, op, a=0, b=0, c=0, d=0, e=0):
        value = (op << 248) | (a << 240) | (b << 224) | (c << 192) | (d << 128) | e
        self.lines.append("%064x" % value)

    def mark(self, text):
        data = text.encode()[:16].ljust(16)
        self.record(OP_MARK, e=int.from_bytes(data, "big"))

    # flits and their expected output

    def flits(self, flit_list):
        egress = nc.cluster(self.cores, flit_list)
        for core in range(8):
            for item in egress[core]:
                if core in self.unknown:
                    if item == nc.END:
                        self.record(OP_EXPECT, a=core, b=EXPECT_ANY_THEN_END)
                elif item == nc.END:
                    self.record(OP_EXPECT, a=core, b=EXPECT_END)
                else:
                    neuron, delta = item
                    self.record(OP_EXPECT, a=core, b=EXPECT_EVENT, c=(neuron & 0x3FF) | ((delta & 0xFF) << 16))
        for flit in flit_list:
            self.record(OP_FLIT, e=flit)
        return egress

    def wait(self, timeout=0, quiet=0):
        self.record(OP_WAIT, c=timeout, d=quiet)

    def delay(self, cycles):
        self.record(OP_DELAY, c=cycles)

    def egress(self, mode, probability=0):
        self.record(OP_EGRESS, a=mode, b=probability)

    def ingress(self, mode, probability=0):
        self.record(OP_INGRESS, a=mode, b=probability)

    # ring

    def ring_raw(self, byte_list, status, data_out, flags=0, mask=0xFF, alternative=0, write_pin=None, read_pin=None):
        """Queues one packet and returns its number. A pin names an earlier packet: if that
        write was done, this read must return data_out; if that read was done, what it returned."""
        route, command, address_high, address_low = byte_list[0:4]
        data = sum(byte_list[nc.DATA_FIRST_BYTE + index] << (8 * index) for index in range(nc.DATA_BYTES))
        self.record(OP_RING, a=route, b=(command << 8) | address_high,
                    c=address_low | (status << 8) | (mask << 16) | (flags << 24), d=alternative >> 64, e=data)
        read_pin = 0 if read_pin is None else read_pin + 1
        write_pin = 0 if write_pin is None else write_pin + 1
        self.record(OP_RING_CHECK, a=read_pin >> 16, b=read_pin & 0xFFFF, c=write_pin,
                    d=alternative & ((1 << 64) - 1), e=data_out)
        self.ring_packets += 1
        return self.ring_packets - 1

    def ring(self, command, target=0, offset=0, data=0, hops=0, broadcast=False, flags=0,
             busy=(), in_reset=(), mask=0xFF, apply=True):
        byte_list = nc.packet(command, target, offset, data, hops, broadcast)
        cores = self.cores if apply else [core.copy() for core in self.cores]
        out = list(byte_list)
        for index, core in enumerate(cores):
            out = nc.ring_node(core, out, in_reset=index in in_reset, busy=index in busy)
        expected_route = byte_list[0] if broadcast else (byte_list[0] - 8) & 0x7F
        assert out[0] == expected_route
        data_out = sum(out[nc.DATA_FIRST_BYTE + index] << (8 * index) for index in range(nc.DATA_BYTES))
        self.ring_raw(byte_list, out[nc.STATUS_BYTE], data_out, flags, mask)
        if command == nc.COMMAND_CLEAR and apply and not in_reset and not busy:
            self.unknown.clear()
        return out

    def write(self, target, offset, data, hops=0, broadcast=False, flags=0):
        return self.ring(nc.COMMAND_WRITE, target, offset, data, hops, broadcast, flags)

    def read(self, target, offset, hops=0, flags=0, **options):
        return self.ring(nc.COMMAND_READ, target, offset, 0, hops, False, flags, **options)

    def clear(self, flags=RING_BLOCKING):
        self.ring(nc.COMMAND_CLEAR, broadcast=True, flags=flags)

    def ring_clock(self, period_ps=0):
        """From here on the ring runs at period_ps, or at the run's own period for 0."""
        assert period_ps % 20 == 0
        self.record(OP_RING_CLOCK, c=period_ps)

    def missed(self, count):
        """At least count packets since the last call answered busy where they could miss."""
        self.record(OP_MISSED, c=count)

    def registers(self, threshold, shift):
        self.write(nc.TARGET_REGISTERS, nc.REGISTER_THRESHOLD, threshold, broadcast=True)
        self.write(nc.TARGET_REGISTERS, nc.REGISTER_SHIFT, shift, broadcast=True)

    # memory images, written to every core at once

    def load_row(self, axon, first, synapses, exponent=0, base=0, length=None):
        words = (len(synapses) + 7) // 8
        for word in range(words):
            chunk = synapses[8 * word:8 * word + 8]
            chunk = chunk + [(0, 0)] * (8 - len(chunk))
            self.write(nc.TARGET_SYNAPSE, (first + word) % 1024, nc.synapse_word(chunk), broadcast=True)
        self.set_entry(axon, first, len(synapses) if length is None else length, exponent, base)

    def set_entry(self, axon, first, length, exponent, base):
        for core in self.cores:
            core.set_entry(axon, first, length, exponent, base)
        self.write(nc.TARGET_LOOKUP, axon >> 1, self.cores[0].lookup[axon >> 1], broadcast=True)

    # measurements

    def latency(self, core):
        self.record(OP_LATENCY, a=core)

    def figures(self):
        self.record(OP_FIGURES)

    def share(self, mask, skip, window, tolerance):
        self.record(OP_SHARE, a=mask, c=skip, d=window | (tolerance << 32))

    def blocked(self, cycles, timeout):
        self.record(OP_BLOCKED, c=cycles, d=timeout)

    # resets

    def reset(self, which, trigger=TRIGGER_DELAY, count=1, offset=500, core_length=MINIMUM,
              ring_length=MINIMUM, ring_start=0, hold=None, wait=True, unknown=()):
        a = which | (0 if wait else RESET_NO_WAIT) | (RESET_HOLD_FLIT if hold is not None else 0)
        e = (offset & 0xFFFFFFFF) | ((ring_start & 0xFFFFFFFF) << 32) | ((hold or 0) << 64)
        self.record(OP_RESET, a=a, b=trigger, c=count, d=core_length | (ring_length << 32), e=e)
        if which & RESET_CORE:
            for core in self.cores:
                core.reset()
            self.unknown |= set(unknown)
            if hold is not None:
                nc.cluster(self.cores, [hold])

    def wait_reset(self):
        self.record(OP_WAIT_RESET)

    def test_mode(self, value):
        self.record(OP_TEST_MODE, a=value)

    def write_file(self):
        self.record(OP_END)
        path = os.path.join(OUT_DIR, "top_%s.hex" % self.name)
        with open(path, "w") as handle:
            handle.write("// generated by model/make_top_cases.py from the reference model in model/nc_model.py\n")
            handle.write("\n".join(self.lines) + "\n")
        return path


# rows shared by several cases

LATENCY_AXON = 1000
LATENCY_WORD = 1000
ONE_WORD = 1001
LONG_AXON = 900
LONG_FIRST = 960


def load_latency_row(case):
    case.load_row(LATENCY_AXON, LATENCY_WORD, [(3, 5)], base=20)


def load_long_row(case, weight, axon=LONG_AXON, exponent=0):
    case.load_row(axon, LONG_FIRST, dense(1024, weight), exponent=exponent)


def random_spikes(case, count, axons, cores_mask, deltas=(-40, 60)):
    flit_list = []
    for _ in range(count):
        slots = []
        for _ in range(2):
            mask = 0
            while mask == 0:
                mask = case.rng.randrange(256) & cores_mask
            slots.append(nc.spike(mask, case.rng.choice(axons), case.rng.randint(*deltas)))
        flit_list.append(nc.ingress_flit(slots[0], slots[1]))
    return flit_list


def load_pool(case, first, words, axons, max_length):
    """Rows of random length over a pool of mixed dense and random-target words."""
    for word in range(words):
        if word % 3 == 0:
            synapses = [(case.rng.randint(-20, 40), case.rng.randrange(256)) for _ in range(8)]
        else:
            synapses = [(case.rng.randint(-20, 40), 1) for _ in range(8)]
        case.write(nc.TARGET_SYNAPSE, first + word, nc.synapse_word(synapses), broadcast=True)
        for core in case.cores:
            core.synapse[first + word] = nc.synapse_word(synapses)
    for axon in axons:
        length = case.rng.randint(1, max_length)
        start = first + case.rng.randrange(words - (length + 7) // 8 + 1)
        for core in case.cores:
            core.set_entry(axon, start, length, case.rng.randint(0, 2), case.rng.randrange(128))
    for word in sorted(set(axon >> 1 for axon in axons)):
        case.write(nc.TARGET_LOOKUP, word, case.cores[0].lookup[word], broadcast=True)


# cases

def workload():
    case = Case("workload", 11)
    case.mark("setup")
    case.clear()
    case.registers(0, 0)
    load_latency_row(case)
    case.wait()

    # round trip of each core alone, with nothing else in flight
    case.mark("latency")
    case.egress(HIGH)
    for core in list(range(8)) + [0]:
        spike_flit = nc.ingress_flit(nc.spike(1 << core, LATENCY_AXON, 7))
        end_flit = nc.end_flit(1 << core)
        case.flits([spike_flit])
        case.latency(core)
        case.flits([end_flit])
        case.wait(quiet=20)
    case.figures()

    # sustained spikes to every core, with timesteps back to back
    case.mark("sustained")
    axons = list(range(0, 48))
    load_pool(case, 0, 64, axons, 64)
    case.registers(1, 3)
    case.wait()
    for step in range(6):
        if step in (2, 3):
            case.egress(RANDOM, 45000)
            case.ingress(GAPS, 50000)
        else:
            case.egress(HIGH)
            case.ingress(STEADY)
        case.flits(random_spikes(case, 40, axons, ALL) + [nc.end_flit(ALL)])
    case.wait()
    case.egress(HIGH)
    case.ingress(STEADY)
    return case


def slots():
    case = Case("slots", 12)
    case.mark("setup")
    case.clear()
    case.registers(0, 0)
    case.write(nc.TARGET_SYNAPSE, ONE_WORD, nc.synapse_word([(3, 0)] + [(0, 0)] * 7), broadcast=True)
    for core in case.cores:
        core.synapse[ONE_WORD] = nc.synapse_word([(3, 0)] + [(0, 0)] * 7)
    for axon in range(32):
        for core in case.cores:
            core.set_entry(axon, ONE_WORD, 1, 0, axon * 4)
    for word in range(16):
        case.write(nc.TARGET_LOOKUP, word, case.cores[0].lookup[word], broadcast=True)
    case.wait()

    # Slot 0 of flit (i, j) goes to u_core i with axon j, slot 1 to u_core j with axon 8 + i.
    # A core that took the other slot of a flit would apply an axon that it never gets
    # otherwise, and a lost slot leaves a neuron unchanged.
    case.mark("every pair")
    flit_list = []
    for first in range(8):
        for second in range(8):
            if first != second:
                flit_list.append(nc.ingress_flit(nc.spike(1 << first, second, 5), nc.spike(1 << second, 8 + first, 5)))
    case.flits(flit_list + [nc.end_flit(ALL)])
    case.wait()

    case.mark("every pair, back")
    flit_list = []
    for first in range(8):
        for second in range(8):
            if first != second:
                flit_list.append(nc.ingress_flit(nc.spike(1 << second, 16 + first, -4), nc.spike(1 << first, 24 + second, 6)))
    case.flits(flit_list + [nc.end_flit(ALL)])
    case.wait()

    # masks of several cores, empty slots and masks, reserved bits and a dirty end flit
    for step in range(3):
        case.mark("mixed %d" % step)
        if step == 2:
            case.egress(RANDOM, 30000)
            case.ingress(GAPS, 40000)
        flit_list = []
        for _ in range(48):
            shape = case.rng.randrange(6)
            slot_list = []
            for _ in range(2):
                mask = case.rng.randrange(256)
                valid = 1 if case.rng.random() < 0.8 else 0
                if shape == 0:
                    mask = 0
                slot_list.append(nc.spike(mask, case.rng.randrange(32), case.rng.randint(-20, 20), valid))
            if shape == 1:
                slot_list[1] = nc.spike(nc.decode_slot(slot_list[0])["mask"], case.rng.randrange(32), 3, 1)
            flit_list.append(nc.ingress_flit(slot_list[0], slot_list[1], reserved=case.rng.randrange(512)))
        half = case.rng.randrange(1, 255)
        dirty_end = nc.ingress_flit(nc.spike(half, case.rng.randrange(1024), case.rng.randrange(256)),
                                    case.rng.randrange(1 << 27), kind=1, reserved=case.rng.randrange(512))
        flit_list += [dirty_end, nc.ingress_flit(0), nc.ingress_flit(nc.spike(0, 3, 3), nc.spike(0, 4, 4))]
        flit_list += random_spikes(case, 8, list(range(32)), ALL, (-10, 10))
        flit_list.append(nc.end_flit(ALL ^ half))
        flit_list += random_spikes(case, 4, list(range(32)), ALL, (-10, 10))
        flit_list.append(nc.end_flit(ALL))
        case.flits(flit_list)
        case.wait()
    case.egress(HIGH)
    case.ingress(STEADY)
    return case


def drain():
    case = Case("drain", 13)
    case.mark("setup")
    case.clear()
    case.registers(0, 2)
    load_long_row(case, lambda index: case.rng.randint(-6, 12), exponent=1)
    # the same words with a length beyond 1,024 and another base, wrapping at word 1,023
    case.set_entry(LONG_AXON + 1, LONG_FIRST, 2047, 0, 3)
    # every target in bank 0, so the lane queues fill
    case.load_row(700, 200, [(case.rng.randint(-9, 9), 8) for _ in range(64)], base=0)
    # one neuron for every synapse, so updates meet in the bank pipeline
    case.load_row(701, 210, [(case.rng.randint(-9, 9), 0) for _ in range(16)], base=77)
    for row in range(4):
        case.load_row(702 + row, 220 + 4 * row, [(case.rng.randint(-9, 9), case.rng.randrange(256)) for _ in range(32)],
                      exponent=row % 3, base=case.rng.randrange(128))
    case.set_entry(706, 0, 0, 0, 0)
    # the largest exponent, with targets wrapping past neuron 1,023
    case.load_row(707, 240, [(case.rng.choice([-128, 127, -77, 91]), case.rng.randrange(40, 90)) for _ in range(16)],
                  exponent=15, base=120)
    case.wait()

    # The end flit follows a one-word row into neurons 0 to 7, which the sweep reads first, so
    # the sweep must wait for the row's last write.
    case.mark("end behind row")
    case.load_row(708, 250, [(case.rng.randint(20, 60), 0 if index == 0 else 1) for index in range(8)], base=0)
    case.wait()
    for core in range(8):
        case.flits([nc.ingress_flit(nc.spike(1 << core, 708, case.rng.randint(40, 90))), nc.end_flit(1 << core)])
        case.wait()

    case.mark("long row")
    case.flits([nc.ingress_flit(nc.spike(0x01, LONG_AXON, 9)), nc.end_flit(0x01)])
    case.flits([nc.ingress_flit(nc.spike(0x80, LONG_AXON + 1, -7)), nc.end_flit(0x80)])
    case.wait()

    case.mark("full queues")
    burst = [nc.ingress_flit(nc.spike(0x02, 700, 11), nc.spike(0x02, 701, -13)) for _ in range(10)]
    case.flits(burst + [nc.end_flit(0x02)])
    case.wait()

    case.mark("mixed")
    flit_list = []
    for _ in range(12):
        flit_list.append(nc.ingress_flit(nc.spike(case.rng.randrange(1, 256), case.rng.choice([700, 701, 702, 703, 704, 705, 706, 707]),
                                                  case.rng.randint(-30, 30)),
                                         nc.spike(case.rng.randrange(1, 256), case.rng.choice([700, 701, 702, 703, 704, 705]),
                                                  case.rng.randint(-30, 30))))
    flit_list.append(nc.ingress_flit(nc.spike(0x3C, LONG_AXON, 5), nc.spike(0xC3, LONG_AXON + 1, 6)))
    case.flits(flit_list + [nc.end_flit(ALL)])
    case.wait()

    # spikes of the next timestep right behind the end flit wait for the sweep
    case.mark("next timestep")
    case.flits([nc.ingress_flit(nc.spike(0x24, 702, 20)), nc.end_flit(0x24),
                nc.ingress_flit(nc.spike(0x24, LONG_AXON, -9)), nc.end_flit(0x24),
                nc.ingress_flit(nc.spike(0x24, 706, 50)), nc.end_flit(0x24)])
    case.wait()
    return case


def egress():
    case = Case("egress", 14)
    case.mark("setup")
    case.clear()
    case.registers(0, 0)
    load_long_row(case, lambda index: 1 + index % 2)
    case.load_row(800, 300, [(5, 0)])
    case.set_entry(801, 300, 1, 0, 60)
    case.wait()

    # every core sweeps while egress is held and ingress is blocked behind them
    case.mark("egress held")
    case.egress(LOW)
    flit_list = [nc.ingress_flit(nc.spike(ALL, LONG_AXON, 40)), nc.end_flit(ALL)]
    flit_list += [nc.ingress_flit(nc.spike(ALL, 800, 3 + index % 5), nc.spike(ALL, 801, -2 - index % 3)) for index in range(40)]
    flit_list.append(nc.end_flit(ALL))
    case.flits(flit_list)
    case.delay(3000)
    case.blocked(300, 3000)
    case.mark("egress drains")
    case.share(ALL, 64, 2048, 150)
    case.egress(HIGH)
    case.wait()

    # two or three cores sweep together and share the egress
    for mask in (0x81, 0x24, 0x0A, 0x50, 0xC0, 0x03, 0x89):
        case.mark("share %02x" % mask)
        case.clear()
        case.egress(LOW)
        case.flits([nc.ingress_flit(nc.spike(mask, LONG_AXON, 30)), nc.end_flit(mask)])
        case.delay(800)
        count = bin(mask).count("1")
        case.share(mask, 16, 200 * count, 100)
        case.egress(HIGH)
        case.wait()
    return case


def ring_case():
    case = Case("ring", 15)
    case.mark("setup")
    case.clear()
    case.wait()

    # each core its own contents, read back by position
    case.mark("addressed")
    for core in range(8):
        case.write(nc.TARGET_LOOKUP, 5, 0x1111111100000000 * (core + 1) + core, hops=core)
        case.write(nc.TARGET_SYNAPSE, 17, (0x0123456789ABCDEF << 64 | 0xFEDCBA9876543210) ^ (core * 0x0101010101010101), hops=core)
        case.write(nc.TARGET_PRE, 33, 0x80000000 + 1000 * core, hops=core)
        case.write(nc.TARGET_LAST_SENT, 9, 0x0807060504030201 * (core + 1) & ((1 << 64) - 1), hops=core)
        case.write(nc.TARGET_REGISTERS, nc.REGISTER_THRESHOLD, 10 + core, hops=core)
        case.write(nc.TARGET_REGISTERS, nc.REGISTER_SHIFT, core, hops=core)
    for core in (3, 0, 7, 5):
        for target, offset in ((0, 5), (1, 17), (2, 33), (3, 9), (4, 0), (4, 1), (4, 2)):
            case.read(target, offset, hops=core)

    # words that differ in a single address bit, so that a lost bit reads the other word
    case.mark("address bits")
    offsets = [0] + [1 << bit for bit in range(9)]
    for offset in offsets:
        for core in range(8):
            case.write(nc.TARGET_LOOKUP, offset, 0x0101010101010101 * (offset % 251 + 1) ^ core, hops=core)
    for offset in offsets:
        for core in range(8):
            case.read(nc.TARGET_LOOKUP, offset, hops=core)

    case.mark("broadcast")
    case.write(nc.TARGET_LOOKUP, 6, 0xA5A5A5A55A5A5A5A, broadcast=True)
    case.write(nc.TARGET_SYNAPSE, 1023, (1 << 128) - 3, broadcast=True)
    for core in (1, 6):
        case.read(nc.TARGET_LOOKUP, 6, hops=core)
        case.read(nc.TARGET_SYNAPSE, 1023, hops=core)

    # errors and packets that address no core
    case.mark("errors")
    case.ring(nc.COMMAND_READ, nc.TARGET_LOOKUP, 6, broadcast=True)
    case.ring(0x04, nc.TARGET_LOOKUP, 6, 0x55, hops=2)
    case.ring(0x00, nc.TARGET_LOOKUP, 6, 0x55, hops=2)
    case.ring(nc.COMMAND_READ, 5, 0, hops=4)
    case.ring(nc.COMMAND_READ, 15, 0, hops=4)
    case.ring(nc.COMMAND_WRITE, nc.TARGET_LOOKUP, 512, 0x77, hops=1)
    case.ring(nc.COMMAND_READ, nc.TARGET_PRE, 1024, hops=1)
    case.ring(nc.COMMAND_READ, nc.TARGET_LAST_SENT, 128, hops=1)
    case.ring(nc.COMMAND_READ, nc.TARGET_REGISTERS, 3, hops=1)
    case.ring(nc.COMMAND_WRITE, nc.TARGET_REGISTERS, nc.REGISTER_STATUS, 1, hops=6)
    case.ring(nc.COMMAND_WRITE, nc.TARGET_REGISTERS, nc.REGISTER_STATUS, 1, broadcast=True)
    case.read(nc.TARGET_LOOKUP, 5, hops=8)
    case.read(nc.TARGET_LOOKUP, 5, hops=9)
    case.read(nc.TARGET_LOOKUP, 5, hops=127)
    case.read(nc.TARGET_LOOKUP, 5, hops=3)

    # the sweep reads what the ring wrote, and the ring reads what the sweep left
    case.mark("ring and sweep")
    case.registers(0, 4)
    case.write(nc.TARGET_LAST_SENT, 100 >> 3, 0x8081828384858687, broadcast=True)
    for core in range(8):
        case.write(nc.TARGET_PRE, 100 + core, 200 * (core + 1), hops=core)
        case.write(nc.TARGET_PRE, 900, (0x7FFFFFFF if core % 2 else 0xFFFFFF00), hops=core)
    case.wait()
    case.flits([nc.end_flit(ALL)])
    case.wait()
    for core in (2, 7):
        case.read(nc.TARGET_LAST_SENT, (100 + core) >> 3, hops=core)
        case.read(nc.TARGET_LAST_SENT, 900 >> 3, hops=core)
        case.read(nc.TARGET_PRE, 100 + core, hops=core)

    # a one-synapse row applied by a spike, then read over the ring
    case.load_row(LATENCY_AXON, LATENCY_WORD, [(-3, 5)], exponent=2, base=40)
    case.wait()
    case.flits([nc.ingress_flit(nc.spike(0x42, LATENCY_AXON, 9), nc.spike(0x40, LATENCY_AXON, 11))])
    case.wait()
    for core in (1, 6, 3):
        case.read(nc.TARGET_PRE, 325, hops=core)

    # back to back to one core, then clear
    case.mark("back to back")
    for index in range(4):
        case.write(nc.TARGET_LAST_SENT, 20 + index, 0x1122334455667788 + index, hops=4)
    for index in range(4):
        case.read(nc.TARGET_LAST_SENT, 20 + index, hops=4)
    case.clear()
    for core in (4, 0):
        case.read(nc.TARGET_LAST_SENT, 21, hops=core)
        case.read(nc.TARGET_PRE, 101, hops=core)
        case.read(nc.TARGET_PRE, 325, hops=core)
    case.read(nc.TARGET_LOOKUP, 5, hops=4)
    case.read(nc.TARGET_REGISTERS, nc.REGISTER_SHIFT, hops=4)

    # a core whose sweep waits on egress answers busy and does nothing
    case.mark("busy")
    case.wait()
    case.registers(0, 0)
    case.load_row(MID_AXON, MID_FIRST, dense(128, lambda index: 1), base=16)
    case.wait()
    case.egress(LOW)
    case.flits([nc.ingress_flit(nc.spike(0x08, MID_AXON, 20)), nc.end_flit(0x08)])
    case.delay(1500)
    case.ring(nc.COMMAND_READ, nc.TARGET_LOOKUP, 5, hops=3, busy=(3,), flags=RING_BLOCKING)
    case.ring(nc.COMMAND_WRITE, nc.TARGET_LOOKUP, 5, 0x99, hops=3, busy=(3,), flags=RING_BLOCKING)
    case.ring(nc.COMMAND_READ, nc.TARGET_LOOKUP, 5, hops=2, flags=RING_BLOCKING)
    case.ring(nc.COMMAND_CLEAR, broadcast=True, busy=(3,), flags=RING_BLOCKING)
    case.egress(HIGH)
    case.wait()
    case.read(nc.TARGET_LOOKUP, 5, hops=3)
    case.read(nc.TARGET_PRE, 7, hops=3)
    case.read(nc.TARGET_PRE, 7, hops=2)
    case.wait()
    return case


# Ring periods in ps below three clk periods, at which an access can miss its packet. At 120
# and 100 ps the next packet's command and address bytes pass a node within about two clk
# periods of a write's last data byte, while a missed write is still crossing into its core.
MISS_PERIODS = (200, 120, 860, 100)

# Every target is tracked at offsets 0 and 1, those of THRESHOLD and SHIFT, and the lookup and
# synapse memories at 0x16A as well, so that a write that takes its held target or offset from
# the packet behind it can be made to land on a tracked location: its own target at that
# packet's offset, or that packet's target at its own offset.
MISS_LOCATIONS = ([(target, offset) for target in (nc.TARGET_LOOKUP, nc.TARGET_SYNAPSE) for offset in (0, 1, 0x16A)] +
                  [(target, offset) for target in (nc.TARGET_PRE, nc.TARGET_LAST_SENT, nc.TARGET_REGISTERS)
                   for offset in (0, 1)])

# Each packet follows the one before it with one frame-low cycle between them and names
# another target and offset, so every node parses new command and address bytes while a
# write that missed its packet is still open in its core.
MISS_STEPS = [("write", "A"), ("write", "B"), ("write", "A"), ("write", "A"),
              ("read", "A"), ("write", None), ("write", "C"), ("write", "B"),
              ("read", "B"), ("write", "A"), ("read", None), ("write", "C"),
              ("read", "C"), ("write", "B"), ("read", "A"), ("write", "A")]

# two sweeps over all eight cores follow the steps at this period
MISS_SWEEP_PERIOD = 100


def held_mask(location):
    target, offset = location
    if target == nc.TARGET_REGISTERS:
        return 0xFF if offset == nc.REGISTER_THRESHOLD else 0x1F
    return (1 << (8 * nc.TARGET_WIDTH[target])) - 1


def landings(location, other):
    """Where a write to location lands if it takes its held offset, or its held target, from other."""
    return [(location[0], other[1]), (other[0], location[1])]


class MissTracker:
    """What each location of each core may hold while accesses can miss their packets."""

    def __init__(self, case):
        self.case = case
        self.old = {}
        self.written = {}
        self.last_read = {}
        self.kept = set()
        self.used = set()

    def held(self, core, location):
        """The values that a read of location in core may return at the end."""
        values = [self.old[core, location]]
        if (core, location) in self.written:
            values.append(self.written[core, location][1])
        return values

    def value(self, location, core=None):
        """A value for location whose bits 31:0 no other location holds or is sent. Within a
        core it also differs from the register values in bits 4:0, the bits that SHIFT keeps."""
        registers = [value & 0x1F for register in (nc.REGISTER_THRESHOLD, nc.REGISTER_SHIFT)
                     if (core, (nc.TARGET_REGISTERS, register)) in self.old
                     for value in self.held(core, (nc.TARGET_REGISTERS, register))]
        while True:
            value = self.case.rng.randrange(1, held_mask(location) + 1)
            if value & 0xFFFFFFFF not in self.used and value & 0x1F not in registers:
                self.used.add(value & 0xFFFFFFFF)
                return value

    def unused(self, core, location):
        return (core, location) not in self.written and (core, location) not in self.kept

    def free(self, core):
        return sum(self.unused(core, location) for location in MISS_LOCATIONS)

    def setup(self):
        for core in range(8):
            for location in MISS_LOCATIONS:
                value = self.value(location, core)
                self.old[core, location] = value
                self.case.write(location[0], location[1], value, hops=core)

    def plan(self, steps):
        """Locations for steps of (command, core, rule), found by a search in random order. A
        write takes a location that its core has not had written and does not keep. A step with
        a rule names another target and offset than the step before. With "keep", both landings
        of a write just before it are tracked, and that write's core keeps them from every later
        write; landings that the core keeps already are taken last."""
        written = set()
        kept = set()
        locations = []
        writes_after = [[core for command, core, rule in steps[index:] if command == "write" and core is not None]
                        for index in range(len(steps) + 1)]

        def free(core):
            return [location for location in MISS_LOCATIONS
                    if self.unused(core, location) and (core, location) not in written | kept]

        def search(index):
            if index == len(steps):
                return True
            if any(writes_after[index].count(core) > len(free(core)) for core in set(writes_after[index])):
                return False
            command, core, rule = steps[index]
            previous = locations[-1] if locations else None
            choices = [location for location in MISS_LOCATIONS
                       if rule is None or previous is None or (location[0] != previous[0] and location[1] != previous[1])]
            if command == "write" and core is not None:
                choices = [location for location in choices if location in free(core)]
            open_core = steps[index - 1][1] if index and steps[index - 1][0] == "write" else None
            if rule == "keep" and open_core is not None:
                choices = [location for location in choices if set(landings(previous, location)) <= set(MISS_LOCATIONS)]
            self.case.rng.shuffle(choices)
            if command == "read" and core is not None:
                choices.sort(key=lambda location: (core, location) not in self.written and (core, location) not in written)
            if rule == "keep" and open_core is not None:
                choices.sort(key=lambda location: len({(open_core, landing) for landing in landings(previous, location)}
                                                      & (self.kept | kept)))

            for location in choices:
                added = set()
                if rule == "keep" and open_core is not None:
                    added = {(open_core, landing) for landing in landings(previous, location)} - kept
                if command == "write" and core is not None:
                    written.add((core, location))
                kept.update(added)
                locations.append(location)
                if search(index + 1):
                    return True
                locations.pop()
                kept.difference_update(added)
                written.discard((core, location))
            return False

        assert search(0), "no locations for the steps"
        return locations

    def expected(self, core, location):
        """Data, alternative, flags and pins of a read of location that is done."""
        key = (core, location)
        if key not in self.written:
            return self.old[key], 0, 0, None, None
        number, value = self.written[key]
        return value, self.old[key], RING_ALT_DATA, number, self.last_read.get(key)

    def write(self, core, location, flags):
        value = self.value(location, core)
        hops = core if core is not None else self.case.rng.randrange(8, 128)
        byte_list = nc.packet(nc.COMMAND_WRITE, location[0], location[1], value, hops)
        status = nc.STATUS_DONE if core is not None else 0
        number = self.case.ring_raw(byte_list, status, value, flags if core is not None else 0)
        if core is not None:
            assert (core, location) not in self.written
            self.written[core, location] = (number, value)
        return value

    def read(self, core, location, flags):
        """A read sent with data of its own, which it replaces only if it is done."""
        sent = self.value((nc.TARGET_SYNAPSE, 0))
        hops = core if core is not None else self.case.rng.randrange(8, 128)
        byte_list = nc.packet(nc.COMMAND_READ, location[0], location[1], sent, hops)
        if core is None:
            self.case.ring_raw(byte_list, 0, sent)
            return
        data, alternative, more_flags, write_pin, read_pin = self.expected(core, location)
        number = self.case.ring_raw(byte_list, nc.STATUS_DONE, data, flags | more_flags, alternative=alternative,
                                    write_pin=write_pin, read_pin=read_pin)
        if (core, location) in self.written:
            self.last_read[core, location] = number

    def clear(self, location):
        """A clear for no core, sent with the address bytes of location."""
        sent = self.value((nc.TARGET_SYNAPSE, 0))
        byte_list = nc.packet(nc.COMMAND_CLEAR, location[0], location[1], sent, self.case.rng.randrange(8, 128))
        self.case.ring_raw(byte_list, 0, sent)

    def run(self, steps):
        """Sends steps of (command, core, rule); returns the number of writes whose landings are kept."""
        kept = 0
        open_write = None
        for (command, core, rule), location in zip(steps, self.plan(steps)):
            if rule == "keep" and open_write is not None:
                open_core, open_location, open_value = open_write
                for landing in landings(open_location, location):
                    assert all((open_value ^ other) & held_mask(landing) for other in self.held(open_core, landing))
                    self.kept.add((open_core, landing))
                kept += 1
            open_write = None
            if command == "write":
                value = self.write(core, location, RING_MAY_MISS)
                if core is not None:
                    open_write = (core, location, value)
            elif command == "read":
                self.read(core, location, RING_MAY_MISS)
            else:
                self.clear(location)
        return kept


def miss_sweeps(order):
    """Every core in order takes a write, followed by a clear for no core, whose command, target
    and offset bytes the core must not take for its write. The second sweep, turned by half so
    that each core's first write has long finished, follows each write with the next core's."""
    steps = []
    for core in order:
        steps += [("write", core, None), ("clear", None, "keep")]
    for position, core in enumerate(order[4:] + order[:4]):
        steps.append(("write", core, "keep" if position else None))
    steps.append(("clear", None, "keep"))
    return steps


def ring_miss():
    case = Case("ring_miss", 19)
    tracker = MissTracker(case)
    case.mark("setup")
    tracker.setup()
    case.wait()

    for period in MISS_PERIODS:
        case.mark("ring %d ps" % period)
        order = sorted(range(8), key=lambda core: (-tracker.free(core), case.rng.random()))
        roles = {"A": order[0], "B": order[1], "C": order[2], None: None}
        steps = [(command, roles[role], "other") for command, role in MISS_STEPS]
        if period == MISS_SWEEP_PERIOD:
            # the cores of the steps come last, when their own accesses have finished
            rest = order[3:]
            case.rng.shuffle(rest)
            steps += miss_sweeps(rest + [roles["C"], roles["B"], roles["A"]])
        case.ring_clock(period)
        kept = tracker.run(steps)
        case.ring_clock()
        case.missed(max(1, kept))

    # every location of every core, at a period where each access fits its packet
    case.mark("read back")
    for core in range(8):
        for location in MISS_LOCATIONS:
            tracker.read(core, location, 0)
    case.wait()
    return case


# a medium row keeps the reset cases short
MID_AXON = 600
MID_FIRST = 400
PROBE_AXON = 601
PROBE_WORD = 450


def load_reset_rows(case):
    case.load_row(MID_AXON, MID_FIRST, dense(128, lambda index: 1 + index % 3), base=16)
    case.load_row(PROBE_AXON, PROBE_WORD, [(4, 3)], base=50)
    case.set_entry(602, MID_FIRST, 24, 1, 100)


def traffic(case, mask, spikes=3, light=False):
    axon = 602 if light else MID_AXON
    flit_list = [nc.ingress_flit(nc.spike(mask, axon, case.rng.randint(5, 40)),
                                 nc.spike(mask, 602, case.rng.randint(-20, 20))) for _ in range(spikes)]
    flit_list.append(nc.end_flit(mask))
    flit_list += [nc.ingress_flit(nc.spike(mask, 602, case.rng.randint(1, 30))) for _ in range(spikes)]
    flit_list.append(nc.end_flit(mask))
    return flit_list


def probe_flit(case):
    return nc.ingress_flit(nc.spike(0x80, PROBE_AXON, case.rng.randint(1, 20)))


def after_core_reset(case):
    """The held probe reached u_core7; every core ends its timestep, then all are cleared."""
    case.egress(HIGH)
    case.ingress(STEADY)
    case.flits([nc.end_flit(ALL)])
    case.wait()
    case.clear()


# 6,000 clk periods of 0.68 ns, in thousandths of the 10 ns ring_clk, so that rst_n rises
# in the same phase of clk as it fell
TEST_RESET = 408000


def reset_core():
    case = Case("reset_core", 16)
    case.mark("setup")
    case.clear()
    load_reset_rows(case)
    case.wait()

    phases = [(TRIGGER_INGRESS_TRANSFER, 3, LOW), (TRIGGER_INGRESS_STALL, 20, LOW), (TRIGGER_EGRESS_TRANSFER, 40, RANDOM),
              (TRIGGER_EGRESS_STALL, 30, RANDOM), (TRIGGER_EGRESS_IDLE, 12, HIGH), (TRIGGER_DELAY, 150, HIGH)]
    for kind, count, egress_mode in phases:
        for offset in (30, 480, 520, 970):
            case.mark("rst_n %d %d" % (kind, offset))
            case.egress(egress_mode, 30000)
            case.flits(traffic(case, 0x7F, 4))
            if egress_mode == LOW and kind == TRIGGER_INGRESS_STALL:
                case.flits(traffic(case, 0x7F, 8))
            if kind == TRIGGER_EGRESS_TRANSFER or kind == TRIGGER_EGRESS_STALL:
                case.delay(60)
                case.egress(egress_mode, 30000)
            length = MINIMUM if offset < 500 else 9000
            case.reset(RESET_CORE, kind, count, offset, core_length=length, hold=probe_flit(case), unknown=range(7))
            after_core_reset(case)

    # a packet that meets a core in reset comes back with the reset bit
    case.mark("ring in reset")
    case.registers(9, 3)
    case.wait()
    case.flits(traffic(case, 0x7F, 2))
    case.reset(RESET_CORE, TRIGGER_DELAY, 40, 300, core_length=150000, wait=False, hold=probe_flit(case), unknown=range(7))
    case.delay(300)
    case.read(nc.TARGET_LOOKUP, PROBE_AXON >> 1, hops=2, in_reset=range(8), flags=RING_STRICT | RING_BLOCKING)
    case.ring(nc.COMMAND_WRITE, nc.TARGET_PRE, 700, 0x1234, broadcast=True, in_reset=range(8), flags=RING_STRICT | RING_BLOCKING)
    case.wait_reset()
    after_core_reset(case)
    case.delay(200)
    case.read(nc.TARGET_LOOKUP, PROBE_AXON >> 1, hops=2)
    case.read(nc.TARGET_PRE, 700, hops=5)
    case.read(nc.TARGET_REGISTERS, nc.REGISTER_SHIFT, hops=5)
    case.read(nc.TARGET_REGISTERS, nc.REGISTER_THRESHOLD, hops=0)
    case.wait()

    # With test_mode high rst_n reaches the registers without a synchronizer, so it falls and
    # rises half way between clk edges. Every core goes in with set registers and a sweep
    # stalled on egress, and must come out with no output left and its registers at 0.
    case.mark("test_mode rst_n")
    case.registers(9, 2)
    case.wait()
    case.egress(LOW)
    case.flits(traffic(case, ALL, 3))
    case.delay(1000)
    case.test_mode(1)
    case.reset(RESET_CORE, TRIGGER_DELAY, 40, 250, core_length=TEST_RESET, wait=False, unknown=range(8))
    case.delay(300)
    for core in range(8):
        case.read(nc.TARGET_REGISTERS, nc.REGISTER_THRESHOLD, hops=core, in_reset=range(8),
                  flags=RING_STRICT | (RING_BLOCKING if core == 7 else 0))
    case.wait_reset()
    case.delay(100)
    case.test_mode(0)
    case.egress(HIGH)
    case.delay(600)
    for core in range(8):
        case.read(nc.TARGET_REGISTERS, nc.REGISTER_THRESHOLD, hops=core)
        case.read(nc.TARGET_REGISTERS, nc.REGISTER_SHIFT, hops=core)
    after_core_reset(case)
    case.flits([nc.ingress_flit(nc.spike(ALL, MID_AXON, 25)), nc.end_flit(ALL)])
    case.wait()
    return case


def reset_ring():
    case = Case("reset_ring", 17)
    case.mark("setup")
    case.clear()
    load_reset_rows(case)
    case.wait()

    # Traffic to u_core4 to u_core7 keeps running and is checked exactly, while the
    # ring is reset in each cycle of an access to one of u_core0 to u_core3.
    # The access writes a negative pre-activation, which no sweep turns into an event,
    # so the neuron may hold the old or the new value afterwards.
    positions = list(range(0, 33)) + [36, 40, 44, 48, 52]
    for position in positions:
        case.mark("ring_rst_n %d" % position)
        case.egress(RANDOM, 40000)
        case.flits(traffic(case, 0xF0, 2))
        core = position % 4
        word = 500 + position
        old = case.cores[core].pre[word]
        new = 0x80000000 | case.rng.randrange(1 << 31)
        case.ring(nc.COMMAND_WRITE, nc.TARGET_PRE, word, new, hops=core, apply=False)
        if position <= 32:
            case.reset(RESET_RING, TRIGGER_RING_BYTE, position, 500)
        else:
            case.reset(RESET_RING, TRIGGER_RING_BYTE, 32, 1000 * (position - 32) + 500)
        case.ring_raw(nc.packet(nc.COMMAND_READ, nc.TARGET_PRE, word, 0, core), 0x01, new,
                      RING_FIRST | RING_ALT_DATA | RING_BLOCKING, alternative=old)
        fresh = 0x80000000 | case.rng.randrange(1 << 31)
        case.write(nc.TARGET_PRE, word, fresh, hops=core)
        case.read(nc.TARGET_PRE, word, hops=core)
        case.wait()

    # bytes that arrive while the ring is in reset are ignored
    case.mark("sent in reset")
    case.reset(RESET_RING, TRIGGER_DELAY, 20, 500, ring_length=60000, wait=False)
    case.delay(80)
    case.ring(nc.COMMAND_WRITE, nc.TARGET_PRE, 600, 0xDEAD, hops=1, flags=RING_SENT_IN_RESET, apply=False)
    case.wait_reset()
    case.ring_raw(nc.packet(nc.COMMAND_READ, nc.TARGET_PRE, 600, 0, 1), 0x01, case.cores[1].pre[600], RING_FIRST)
    case.wait()
    return case


def reset_min():
    case = Case("reset_min", 18)
    case.mark("setup")
    case.clear()
    load_reset_rows(case)
    case.wait()

    # Both resets at their minimum length, in each cycle of an access between the clocks,
    # and rst_n alone in the same cycles, with traffic to u_core0 to u_core6 in flight.
    # The access goes to u_core7, which is idle, and writes a negative pre-activation of a
    # neuron of its own, so the neuron may keep either value without changing any sweep.
    # Positions past byte 32 put the reset under the last data bytes as u_core7 sees them.
    word = 500
    for which in (RESET_CORE | RESET_RING, RESET_CORE):
        for position in list(range(0, 34)) + [38, 39, 40, 41, 42]:
            case.mark("reset %d %d" % (which, position))
            case.egress(RANDOM, 45000)
            case.flits(traffic(case, 0x7F, 1, light=True))
            old = case.cores[7].pre[word]
            new = 0x80000000 | case.rng.randrange(1 << 31)
            # the probe taken right after rst_n can make u_core7 answer busy
            case.ring(nc.COMMAND_WRITE, nc.TARGET_PRE, word, new, hops=7, apply=False, mask=0xF8)
            if position <= 32:
                case.reset(which, TRIGGER_RING_BYTE, position, case.rng.randrange(50, 950), hold=probe_flit(case), unknown=range(7))
            else:
                case.reset(which, TRIGGER_RING_BYTE, 32, 1000 * (position - 32) + 500, hold=probe_flit(case),
                           unknown=range(7))
            if which & RESET_RING:
                flags = RING_FIRST | RING_ALT_DATA
            else:
                case.delay(200)
                flags = RING_ALT_DATA
            case.ring_raw(nc.packet(nc.COMMAND_READ, nc.TARGET_PRE, word, 0, 7), 0x01, new, flags, alternative=old)
            word += 1
            case.egress(HIGH)
            case.flits([nc.end_flit(0x80)])
            case.wait()
    case.clear()

    # from random states: resets alone and together at random times in mixed traffic
    for index in range(12):
        which = [RESET_CORE, RESET_RING, RESET_CORE | RESET_RING][index % 3]
        case.mark("random %d" % index)
        case.egress(RANDOM, case.rng.randrange(20000, 65000))
        case.ingress(GAPS, case.rng.randrange(20000, 65000))
        case.flits(traffic(case, 0x7F, case.rng.randint(1, 4), light=True))
        case.read(nc.TARGET_LOOKUP, case.rng.randrange(120, 136), hops=case.rng.randrange(8), flags=RING_IGNORE_DATA, mask=0)
        start = case.rng.randrange(-3000, 3000) if which == RESET_CORE | RESET_RING else 0
        if which & RESET_CORE:
            case.reset(which, TRIGGER_DELAY, case.rng.randrange(1, 400), case.rng.randrange(1, 1000), ring_start=start,
                       hold=probe_flit(case), unknown=range(7))
            after_core_reset(case)
        else:
            case.reset(which, TRIGGER_DELAY, case.rng.randrange(1, 400), case.rng.randrange(1, 1000))
            case.ingress(STEADY)
            case.egress(HIGH)
            case.wait()
    case.delay(200)
    for core in range(8):
        case.read(nc.TARGET_LOOKUP, PROBE_AXON >> 1, hops=core)
    case.wait()
    return case


def random_case(seed):
    case = Case("random_%d" % seed, 100 + seed)
    case.mark("setup")
    case.clear()
    axons = list(range(64, 96))
    load_pool(case, 512, 48, axons, 48)
    case.registers(case.rng.randrange(3), case.rng.randrange(4))
    case.wait()
    for step in range(8):
        case.mark("step %d" % step)
        case.egress(RANDOM, case.rng.randrange(8000, 65000))
        case.ingress(GAPS, case.rng.randrange(8000, 65000))
        mask = case.rng.randrange(1, 256)
        flit_list = random_spikes(case, case.rng.randint(5, 30), axons, ALL)
        flit_list.append(nc.end_flit(mask))
        flit_list += random_spikes(case, case.rng.randint(0, 10), axons, ALL)
        flit_list.append(nc.end_flit(ALL))
        case.flits(flit_list)
        case.wait()
        for _ in range(3):
            core = case.rng.randrange(8)
            case.read(case.rng.choice([nc.TARGET_PRE, nc.TARGET_LAST_SENT]), case.rng.randrange(128), hops=core)
        case.wait()
    case.wait()
    return case


def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    for case in (workload(), slots(), drain(), egress(), ring_case(), ring_miss(), reset_core(), reset_ring(),
                 reset_min(), random_case(1)):
        path = case.write_file()
        print("%s: %d records" % (os.path.relpath(path), len(case.lines)))


if __name__ == "__main__":
    main()
