"""Reference model of the Kasai-NC neuron cores, their flits and the register ring."""

END = "end"

LOOKUP_WORDS = 512
SYNAPSE_WORDS = 1024
NEURONS = 1024
LAST_SENT_WORDS = 128

COMMAND_READ = 0x01
COMMAND_WRITE = 0x02
COMMAND_CLEAR = 0x03

TARGET_LOOKUP = 0
TARGET_SYNAPSE = 1
TARGET_PRE = 2
TARGET_LAST_SENT = 3
TARGET_REGISTERS = 4

REGISTER_THRESHOLD = 0
REGISTER_SHIFT = 1
REGISTER_STATUS = 2

STATUS_DONE = 0x01
STATUS_BUSY = 0x02
STATUS_RESET = 0x04
STATUS_ERROR = 0x08

PACKET_BYTES = 33
DATA_FIRST_BYTE = 10
DATA_BYTES = 16
STATUS_BYTE = 32

# offsets and data bytes of each target
TARGET_OFFSETS = {0: 512, 1: 1024, 2: 1024, 3: 128, 4: 3}
TARGET_WIDTH = {0: 8, 1: 16, 2: 4, 3: 8, 4: 1}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ingress flits

def spike(mask, axon, delta, valid=1):
    """One ingress slot as a 27-bit field."""
    return ((valid & 1) << 26) | ((mask & 0xFF) << 18) | ((axon & 0x3FF) << 8) | (delta & 0xFF)


def ingress_flit(slot0, slot1=0, kind=0, reserved=0):
    return ((kind & 1) << 63) | ((reserved & 0x1FF) << 54) | ((slot1 & 0x7FFFFFF) << 27) | (slot0 & 0x7FFFFFF)


def end_flit(mask, axon=0, delta=0):
    return ingress_flit(spike(mask, axon, delta), 0, kind=1)


def decode_slot(slot):
    return {"valid": (slot >> 26) & 1, "mask": (slot >> 18) & 0xFF,
            "axon": (slot >> 8) & 0x3FF, "delta": signed(slot, 8)}


def decode_ingress(flit):
    return {"kind": (flit >> 63) & 1, "reserved": (flit >> 54) & 0x1FF,
            "slots": [decode_slot(flit), decode_slot(flit >> 27)]}


# egress flits

def egress_slot(neuron, delta, core=0, valid=1):
    return ((valid & 1) << 21) | ((core & 7) << 18) | ((neuron & 0x3FF) << 8) | (delta & 0xFF)


def egress_flit(slot0, slot1=0, kind=0):
    return ((kind & 1) << 63) | ((slot1 & 0x3FFFFF) << 22) | (slot0 & 0x3FFFFF)


def decode_egress(flit):
    """Returns (kind, slots) with each slot a dict of valid, core, neuron and delta."""
    slots = []
    for shift in (0, 22):
        slot = flit >> shift
        slots.append({"valid": (slot >> 21) & 1, "core": (slot >> 18) & 7,
                      "neuron": (slot >> 8) & 0x3FF, "delta": signed(slot, 8)})
    return (flit >> 63) & 1, slots


def egress_events(flits):
    """The event sequence of one core's egress flits, in the form cluster() returns."""
    events = []
    for flit in flits:
        kind, slots = decode_egress(flit)
        if kind:
            events.append(END)
            continue
        for slot in slots:
            if slot["valid"]:
                events.append((slot["neuron"], slot["delta"]))
    return events


# memory words

def lookup_entry(first, length, exponent, base):
    return ((base & 0x7F) << 25) | ((exponent & 0xF) << 21) | ((length & 0x7FF) << 10) | (first & 0x3FF)


def synapse_word(synapses):
    """Eight (weight, target delta) pairs, synapse 0 first."""
    word = 0
    for index, (weight, target_delta) in enumerate(synapses):
        word |= (((target_delta & 0xFF) << 8) | (weight & 0xFF)) << (16 * index)
    return word


class Core:
    """One neuron core: its memories, THRESHOLD and SHIFT."""

    def __init__(self):
        self.lookup = [0] * LOOKUP_WORDS
        self.synapse = [0] * SYNAPSE_WORDS
        self.pre = [0] * NEURONS
        self.last_sent = [0] * LAST_SENT_WORDS
        self.threshold = 0
        self.shift = 0

    def copy(self):
        other = Core()
        other.lookup = list(self.lookup)
        other.synapse = list(self.synapse)
        other.pre = list(self.pre)
        other.last_sent = list(self.last_sent)
        other.threshold = self.threshold
        other.shift = self.shift
        return other

    # fields

    def entry(self, axon):
        return (self.lookup[(axon >> 1) & 0x1FF] >> (32 * (axon & 1))) & 0xFFFFFFFF

    def set_entry(self, axon, first, length, exponent, base):
        word = (axon >> 1) & 0x1FF
        shift = 32 * (axon & 1)
        self.lookup[word] &= ~(0xFFFFFFFF << shift) & ((1 << 64) - 1)
        self.lookup[word] |= lookup_entry(first, length, exponent, base) << shift

    def sent(self, neuron):
        return signed(self.last_sent[neuron >> 3] >> (8 * (neuron & 7)), 8)

    def set_sent(self, neuron, value):
        shift = 8 * (neuron & 7)
        word = self.last_sent[neuron >> 3] & ~(0xFF << shift)
        self.last_sent[neuron >> 3] = word | ((value & 0xFF) << shift)

    # datapath

    def row_updates(self, axon, delta):
        """The (target, addend) pairs of one spike, in row order."""
        entry = self.entry(axon)
        first = entry & 0x3FF
        length = min((entry >> 10) & 0x7FF, 1024)
        exponent = (entry >> 21) & 0xF
        target = ((entry >> 25) & 0x7F) * 8
        updates = []
        for index in range(length):
            word = self.synapse[(first + index // 8) % SYNAPSE_WORDS]
            synapse = word >> (16 * (index % 8))
            weight = signed(synapse, 8)
            target = (target + ((synapse >> 8) & 0xFF)) % NEURONS
            product = signed(signed(delta, 8) * weight, 16)
            updates.append((target, (product << exponent) & 0xFFFFFFFF))
        return updates

    def apply_spike(self, axon, delta):
        for target, addend in self.row_updates(axon, delta):
            self.pre[target] = (self.pre[target] + addend) & 0xFFFFFFFF

    def sweep(self):
        """Runs the end-of-timestep sweep and returns its (neuron, delta) events."""
        events = []
        for neuron in range(NEURONS):
            activation = max(signed(self.pre[neuron], 32), 0)
            quantized = min(activation >> self.shift, 127)
            difference = quantized - self.sent(neuron)
            if abs(difference) > self.threshold:
                change = max(-128, min(127, difference))
                events.append((neuron, change))
                self.set_sent(neuron, self.sent(neuron) + change)
        return events

    def clear(self):
        self.pre = [0] * NEURONS
        self.last_sent = [0] * LAST_SENT_WORDS

    def reset(self):
        """Effect of rst_n on what the ports can see: registers return to 0."""
        self.threshold = 0
        self.shift = 0

    def take_flit(self, flit):
        """A flit delivered to this core: masks are ignored. Returns the events it causes."""
        fields = decode_ingress(flit)
        slots = fields["slots"]
        if fields["kind"]:
            if slots[0]["valid"]:
                return self.sweep() + [END]
            return []
        for slot in slots:
            if slot["valid"]:
                self.apply_spike(slot["axon"], slot["delta"])
        return []

    # ring access

    def access(self, command, target, offset, data=0, broadcast=False):
        """One ring access to an idle core in functional state. Returns (status, data)."""
        if command == COMMAND_CLEAR:
            self.clear()
            return STATUS_DONE, data
        if command not in (COMMAND_READ, COMMAND_WRITE):
            return STATUS_ERROR, data
        if target not in TARGET_OFFSETS or offset >= TARGET_OFFSETS[target]:
            return STATUS_ERROR, data
        if command == COMMAND_READ and broadcast:
            return STATUS_ERROR, data
        if command == COMMAND_WRITE and target == TARGET_REGISTERS and offset == REGISTER_STATUS:
            return STATUS_ERROR, data
        width = TARGET_WIDTH[target]
        if command == COMMAND_WRITE:
            self.write(target, offset, data & ((1 << (8 * width)) - 1))
            return STATUS_DONE, data
        return STATUS_DONE, self.read(target, offset)

    def read(self, target, offset):
        if target == TARGET_LOOKUP:
            return self.lookup[offset]
        if target == TARGET_SYNAPSE:
            return self.synapse[offset]
        if target == TARGET_PRE:
            return self.pre[offset]
        if target == TARGET_LAST_SENT:
            return self.last_sent[offset]
        return [self.threshold, self.shift, 0][offset]

    def write(self, target, offset, value):
        if target == TARGET_LOOKUP:
            self.lookup[offset] = value
        elif target == TARGET_SYNAPSE:
            self.synapse[offset] = value
        elif target == TARGET_PRE:
            self.pre[offset] = value
        elif target == TARGET_LAST_SENT:
            self.last_sent[offset] = value
        elif offset == REGISTER_THRESHOLD:
            self.threshold = value & 0xFF
        elif offset == REGISTER_SHIFT:
            self.shift = value & 0x1F


def cluster(cores, flits):
    """Delivers ingress flits to eight cores by slot mask; returns each core's egress sequence.

    cores holds eight Core objects, whose memories and registers are the
    images; they are updated in place. flits are 64-bit ingress flits in the
    order they enter the ingress port. For each core the result lists what it
    sends: a (neuron, delta) tuple for each output event and END for its end
    flit. The packing of events into egress flits is the core's choice and is
    left out. Time is not modelled: each spike is applied whole before the
    next, which gives the hardware's result because accumulation wraps.

    Example::

        from nc_model import Core, cluster, ingress_flit, end_flit, spike, synapse_word, END

        cores = [Core() for _ in range(8)]
        cores[3].set_entry(axon=5, first=0, length=8, exponent=0, base=0)
        cores[3].synapse[0] = synapse_word([(1, 0)] + [(1, 1)] * 7)
        egress = cluster(cores, [ingress_flit(spike(0x08, 5, 20)), end_flit(0x08)])
        # egress[3] == [(0, 20), (1, 20), ..., (7, 20), END], the other cores' lists are empty

    ring(cores, packet(...)) gives the packet that comes back round the ring.
    """
    egress = [[] for _ in cores]
    for flit in flits:
        fields = decode_ingress(flit)
        slots = fields["slots"]
        for index, core in enumerate(cores):
            bit = 1 << index
            if fields["kind"]:
                if slots[0]["valid"] and slots[0]["mask"] & bit:
                    egress[index] += core.sweep() + [END]
                continue
            for slot in slots:
                if slot["valid"] and slot["mask"] & bit:
                    core.apply_spike(slot["axon"], slot["delta"])
    return egress


# ring packets

def packet(command, target=0, offset=0, data=0, hops=0, broadcast=False, gap=None):
    """A 33-byte ring packet as a list of bytes; gap is 12 bytes for bytes 4-9 and 26-31."""
    gap = list(gap) if gap is not None else [0] * 12
    route = (0x80 if broadcast else 0) | (hops & 0x7F)
    head = [route, command & 0xFF, ((target & 0xF) << 4) | ((offset >> 8) & 0xF), offset & 0xFF]
    body = [(data >> (8 * index)) & 0xFF for index in range(DATA_BYTES)]
    return head + gap[:6] + body + gap[6:] + [0]


def packet_fields(byte_list):
    return {"broadcast": byte_list[0] >> 7, "hops": byte_list[0] & 0x7F, "command": byte_list[1],
            "target": byte_list[2] >> 4, "offset": ((byte_list[2] & 0xF) << 8) | byte_list[3],
            "data": sum(byte_list[DATA_FIRST_BYTE + index] << (8 * index) for index in range(DATA_BYTES)),
            "status": byte_list[STATUS_BYTE]}


def ring_node(core, byte_list, in_reset=False, busy=False):
    """One core's ring node acting on a packet; returns the packet it passes on.

    in_reset and busy give the core's state when the access reaches it.
    """
    fields = packet_fields(byte_list)
    out = list(byte_list)
    if not fields["broadcast"]:
        out[0] = (fields["hops"] - 1) & 0x7F
        if fields["hops"] != 0:
            return out
    if in_reset:
        status = STATUS_RESET
        data = fields["data"]
    elif busy:
        status = STATUS_BUSY
        data = fields["data"]
    else:
        status, data = core.access(fields["command"], fields["target"], fields["offset"],
                                   fields["data"], bool(fields["broadcast"]))
    if status == STATUS_DONE and fields["command"] == COMMAND_READ:
        for index in range(DATA_BYTES):
            out[DATA_FIRST_BYTE + index] = (data >> (8 * index)) & 0xFF
    out[STATUS_BYTE] |= status
    return out


def ring(cores, byte_list):
    """A packet sent round the cluster's ring, every core idle; returns what comes back."""
    for core in cores:
        byte_list = ring_node(core, byte_list)
    return byte_list
