#!/usr/bin/env python3
import sys
from dataclasses import dataclass, field

# FLEXRAY CRC

HEADER_CRC_WIDTH = 11
HEADER_CRC_POLY = 0x385
HEADER_CRC_INIT = 0x01A
FRAME_CRC_WIDTH = 24
FRAME_CRC_POLY = 0x5D6DCB
FRAME_CRC_INIT = (0xFEDCBA, 0xABCDEF)    # channel A, channel B


def crc_bits(bits, width, poly, init):
    register = init
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    for bit in bits:
        feedback = ((register & top) != 0) ^ (bit & 1)
        register = (register << 1) & mask
        if feedback:
            register ^= poly
    return register


def int_to_bits(value, count):
    return [(value >> (count - 1 - i)) & 1 for i in range(count)]


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits.extend(int_to_bits(byte, 8))
    return bits


# Long division by the generator polynomial, kept apart from the shift
# register above so that each checks the other.
def crc_by_division(bits, width, poly, init):
    message = 0
    for bit in bits:
        message = (message << 1) | bit
    dividend = (init << len(bits)) ^ (message << width)
    generator = (1 << width) | poly
    for position in range(dividend.bit_length() - 1, width - 1, -1):
        if dividend & (1 << position):
            dividend ^= generator << (position - width)
    return dividend


def header_crc_bits(sync, startup, frame_id, length):
    return [sync & 1, startup & 1] + int_to_bits(frame_id, 11) + int_to_bits(length, 7)


def header_crc(sync, startup, frame_id, length):
    bits = header_crc_bits(sync, startup, frame_id, length)
    return crc_bits(bits, HEADER_CRC_WIDTH, HEADER_CRC_POLY, HEADER_CRC_INIT)


def frame_crc(frame_bytes, channel):
    return crc_bits(bytes_to_bits(frame_bytes), FRAME_CRC_WIDTH, FRAME_CRC_POLY, FRAME_CRC_INIT[channel])


# FRAME

@dataclass
class Frame:
    frame_id: int
    cycle: int
    payload: bytes = b""
    sync: int = 0
    startup: int = 0
    preamble: int = 0
    null_frame: bool = False

    @property
    def length(self):
        return (len(self.payload) + 1) // 2

    def header_bytes(self):
        nfi = 0 if self.null_frame else 1
        crc = header_crc(self.sync, self.startup, self.frame_id, self.length)
        word = (self.preamble << 38) | (nfi << 37) | (self.sync << 36) | (self.startup << 35)
        word |= (self.frame_id << 24) | (self.length << 17) | (crc << 6) | self.cycle
        return word.to_bytes(5, "big")

    def body_bytes(self):
        payload = self.payload + bytes(2 * self.length - len(self.payload))
        return self.header_bytes() + payload

    def wire_bytes(self, channel):
        body = self.body_bytes()
        return body + frame_crc(body, channel).to_bytes(3, "big")


# Bus levels as driven on TxD: 1 is idle (high), the TSS is low.
def encode_frame(frame, channel, tss_bits=5, dynamic_trailer_bits=0):
    bits = [0] * tss_bits + [1]
    for byte in frame.wire_bytes(channel):
        bits += [1, 0] + int_to_bits(byte, 8)
    bits += [0, 1]
    if dynamic_trailer_bits:
        bits += [0] * dynamic_trailer_bits + [1]
    return bits


# RECEIVE AND TRANSMIT FIFO WORDS

KIND_HEADER = 0
KIND_PAYLOAD = 1
KIND_STATUS = 2


def fifo_word(data, kind, first=0, last=0):
    return (first << 35) | (last << 34) | (kind << 32) | (data & 0xFFFFFFFF)


def payload_words(payload, length):
    padded = payload + bytes(4 * ((length + 1) // 2) - len(payload))
    return [int.from_bytes(padded[i:i + 4], "big") for i in range(0, len(padded), 4)]


def rx_fifo_words(frame, time, ok=True, crc_error=False, coding_error=False, overflow=False):
    nfi = 0 if frame.null_frame else 1
    header = (frame.preamble << 30) | (nfi << 29) | (frame.sync << 28) | (frame.startup << 27)
    header |= (frame.frame_id << 16) | (frame.length << 9) | frame.cycle
    status = (int(ok) << 31) | (int(crc_error) << 30) | (int(coding_error) << 29) | (int(overflow) << 28)
    status |= time & 0xFFFFF
    words = payload_words(frame.payload, frame.length)
    result = [fifo_word(header, KIND_HEADER, first=1)]
    if not ok:
        return result + [fifo_word(w, KIND_PAYLOAD) for w in words[:-1]] + [fifo_word(status, KIND_STATUS, last=1)]
    if not words:
        return result + [fifo_word(status, KIND_STATUS, last=1)]
    result += [fifo_word(w, KIND_PAYLOAD) for w in words[:-1]]
    result.append(fifo_word(status, KIND_STATUS))
    result.append(fifo_word(words[-1], KIND_PAYLOAD, last=1))
    return result


def tx_fifo_words(slot, cycle, length, words):
    result = [fifo_word((slot << 16) | (length << 9) | cycle, KIND_HEADER, first=1)]
    for index, word in enumerate(words):
        result.append(fifo_word(word, KIND_PAYLOAD, last=int(index == len(words) - 1)))
    return result


# ROUTING TABLE

DEST_TX_A = 0
DEST_TX_B = 1
DEST_FABRIC = 2
DEST_DISCARD = 3


def route_set(origin, channel, slot, cycle):
    upper = ((cycle & 3) << 6) | ((origin & 1) << 5) | ((channel & 1) << 4) | ((slot >> 8) & 7)
    return (slot & 0xFF) ^ upper


@dataclass
class Route:
    origin: int
    channel: int
    slot: int
    base_cycle: int
    repetition: int              # code r, repetition 2**r
    dest_kind: int
    dest_slot: int
    buffer_base: int
    buffer_size: int
    valid: int = 1

    def word(self):
        value = (self.valid << 63) | (self.origin << 62) | (self.channel << 61) | (self.slot << 50)
        value |= (self.base_cycle << 44) | (self.repetition << 41) | (self.dest_kind << 39)
        value |= (self.dest_slot << 28) | (self.buffer_base << 19) | (self.buffer_size << 12)
        return value

    @classmethod
    def from_word(cls, value):
        return cls(origin=(value >> 62) & 1, channel=(value >> 61) & 1, slot=(value >> 50) & 0x7FF,
                   base_cycle=(value >> 44) & 0x3F, repetition=(value >> 41) & 7,
                   dest_kind=(value >> 39) & 3, dest_slot=(value >> 28) & 0x7FF,
                   buffer_base=(value >> 19) & 0x1FF, buffer_size=(value >> 12) & 0x7F,
                   valid=(value >> 63) & 1)

    def matches(self, origin, channel, slot, cycle):
        mask = (1 << self.repetition) - 1
        return (self.valid == 1 and self.origin == origin and self.channel == channel
                and self.slot == slot and (cycle & mask) == (self.base_cycle & mask))

    def sets(self):
        mask = (1 << self.repetition) - 1
        found = []
        for low in range(4):
            if (low & mask) == (self.base_cycle & mask & 3):
                index = route_set(self.origin, self.channel, self.slot, low)
                if index not in found:
                    found.append(index)
        return found


@dataclass
class Hit:
    route: Route
    index: int                   # {way, set}


class RoutingTable:
    def __init__(self):
        self.ways = [[0] * 256, [0] * 256]

    def write(self, way, index, word):
        self.ways[way][index] = word

    def install(self, way, route):
        for index in route.sets():
            self.write(way, index, route.word())

    def lookup(self, origin, channel, slot, cycle):
        index = route_set(origin, channel, slot, cycle)
        for way in (0, 1):
            route = Route.from_word(self.ways[way][index])
            if route.matches(origin, channel, slot, cycle):
                return Hit(route, (way << 8) | index)
        return None


# TRANSMIT TIMING

@dataclass
class Cluster:
    static_slot_length: int      # macroticks
    action_point_offset: int     # macroticks
    static_slots: int
    fetch_lead: int = 4


def action_point(cluster, slot):
    return (slot - 1) * cluster.static_slot_length + cluster.action_point_offset


def fetch_macrotick(cluster, slot):
    return max(0, action_point(cluster, slot) - cluster.fetch_lead)


# A destination equal to the fetch slot is still ahead, because the fetch
# slot is the next slot the scheduler will query.
def target_cycle(dest_slot, fetch_cycle, fetch_slot):
    if dest_slot >= fetch_slot:
        return fetch_cycle
    return (fetch_cycle + 1) % 64


def missed(entry_cycle, entry_slot, fetch_cycle, fetch_slot):
    if entry_cycle == fetch_cycle and entry_slot < fetch_slot:
        return True
    return entry_cycle == (fetch_cycle - 1) % 64


# LOG AND FABRIC WORDS

LOG_ROUTED_TX = 0
LOG_ROUTED_FABRIC = 1
LOG_SENT = 2
LOG_MISSED = 3
LOG_FLUSHED = 4


def log_word(kind, route_index, time):
    return (kind << 29) | ((route_index & 0x1FF) << 20) | (time & 0xFFFFF)


def time_stamp(cycle, macrotick):
    return ((cycle & 0x3F) << 14) | (macrotick & 0x3FFF)


def egress_words(channel, slot, cycle, length, time, payload):
    header = (channel << 31) | (slot << 20) | (cycle << 14) | (length << 7)
    return [header, time & 0xFFFFF] + payload_words(payload, length)


def ingress_parse(words):
    header = words[0]
    channel = header >> 31
    slot = (header >> 20) & 0x7FF
    cycle = (header >> 14) & 0x3F
    length = (header >> 7) & 0x7F
    payload = words[2:]
    well_formed = len(words) >= 2 and len(payload) == (length + 1) // 2
    return channel, slot, cycle, length, well_formed


FABRIC_SLOT_LIMIT = 6


def fabric_admits(fabric_slots_held):
    return fabric_slots_held < FABRIC_SLOT_LIMIT


# COPY AND CLAIM DECISIONS

DROP_NONE = "none"
DROP_OVERSIZE = "oversize"
DROP_BUSY = "busy"
DROP_FULL = "full"


@dataclass
class Entry:
    state: str = "free"          # free, claimed, pending, transmitting, sent
    channel: int = 0
    slot: int = 0
    cycle: int = 0
    base: int = 0
    words: int = 0
    length: int = 0
    index: int = 0
    flushed: bool = False


@dataclass
class Fetch:
    active: bool = False
    cycle: int = 0
    slot: int = 1


@dataclass
class DeadlineTable:
    size: int = 32
    entries: list = field(default_factory=list)
    fetch: list = field(default_factory=lambda: [Fetch(), Fetch()])
    flush_condition: bool = False

    def __post_init__(self):
        self.entries = [Entry() for _ in range(self.size)]

    def used(self):
        return sum(entry.state != "free" for entry in self.entries)

    def claim(self, channel, slot, base, words, length, index):
        free = [i for i, e in enumerate(self.entries) if e.state == "free"]
        if not free or self.flush_condition or not self.fetch[channel].active:
            return DROP_FULL, None
        if any(e.state != "free" and e.channel == channel and e.base == base for e in self.entries):
            return DROP_BUSY, None
        position = self.fetch[channel]
        number = free[0]
        self.entries[number] = Entry("claimed", channel, slot, target_cycle(slot, position.cycle, position.slot),
                                     base, words, length, index)
        return DROP_NONE, number

    def commit(self, number):
        assert self.entries[number].state == "claimed"
        self.entries[number].state = "pending"

    def abort(self, number):
        assert self.entries[number].state == "claimed"
        self.entries[number] = Entry()

    def query(self, channel, slot, cycle):
        for number, entry in enumerate(self.entries):
            if (entry.state == "pending" and not entry.flushed and entry.channel == channel
                    and entry.slot == slot and entry.cycle == cycle):
                entry.state = "transmitting"
                return number
        return None

    def done(self, number):
        assert self.entries[number].state == "transmitting"
        self.entries[number].state = "sent"

    def start_flush(self):
        self.flush_condition = True
        for entry in self.entries:
            if entry.state != "free":
                entry.flushed = True

    def end_flush(self):
        self.flush_condition = False

    def retire_kind(self, entry):
        if entry.state == "sent":
            return LOG_SENT
        if entry.state in ("pending", "transmitting") and entry.flushed:
            return LOG_FLUSHED
        position = self.fetch[entry.channel]
        if entry.state == "pending" and position.active and missed(entry.cycle, entry.slot, position.cycle, position.slot):
            return LOG_MISSED
        return None

    def retire_one(self, time):
        for number, entry in enumerate(self.entries):
            kind = self.retire_kind(entry)
            if kind is not None:
                self.entries[number] = Entry()
                return log_word(kind, entry.index, time)
        return None


def copy_decision(table, hit, words, length):
    route = hit.route
    assert route.dest_kind in (DEST_TX_A, DEST_TX_B)
    if route.buffer_size == 0 or words > route.buffer_size:
        return DROP_OVERSIZE, None
    return table.claim(route.dest_kind, route.dest_slot, route.buffer_base, words, length, hit.index)


# PROTOCOL CORE CONFIGURATION

POC_DEFAULT_CONFIG = 0
POC_CONFIG = 1
CFG_RESET_WORDS = (0x0000_0550, 0, 0, 0, 0, 0, 0, 0)    # 80 microticks, TSS 5


def microticks_of(words):
    return words[0] & 0xFF


# The registers sit in the cfg domain and the applied copy in the pe domain,
# so a pe reset clears only the copy.
@dataclass
class ProtocolCore:
    registers: list = field(default_factory=lambda: list(CFG_RESET_WORDS))
    applied: list = field(default_factory=lambda: list(CFG_RESET_WORDS))
    state: int = POC_DEFAULT_CONFIG
    ignored: bool = False

    def pe_reset(self):
        self.applied = list(CFG_RESET_WORDS)
        self.state = POC_DEFAULT_CONFIG

    def cfg_load(self):
        self.ignored = self.state != POC_CONFIG
        if not self.ignored:
            self.applied = list(self.registers)


# Macrotick boundaries in clk_pe cycles from the end of a pe reset. loads
# holds (cycle, microticks) of each applied load. A macrotick takes the
# length applied before it starts.
def macrotick_boundaries(loads, until):
    boundaries = []
    start = 0
    while start <= until:
        boundaries.append(start)
        length = microticks_of(CFG_RESET_WORDS)
        for cycle, microticks in loads:
            if cycle < start:
                length = microticks
        start += length
    return boundaries


# SELF-TEST

def self_test():
    passed = 0
    failed = 0

    def check(name, got, expected):
        nonlocal passed, failed
        if got == expected:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {name}: got {got!r}, expected {expected!r}")

    # catalogue check values over ASCII "123456789"
    check_bits = bytes_to_bits(b"123456789")
    check("crc11 check value", crc_bits(check_bits, 11, HEADER_CRC_POLY, HEADER_CRC_INIT), 0x5A3)
    check("crc24 A check value", frame_crc(b"123456789", 0), 0x7979BD)
    check("crc24 B check value", frame_crc(b"123456789", 1), 0x1F23B8)

    # header CRC by long division
    bits = header_crc_bits(0, 0, 10, 8)
    check("header crc by division", crc_by_division(bits, 11, HEADER_CRC_POLY, HEADER_CRC_INIT), 0x00A)
    for sync, startup, frame_id, length in [(0, 0, 10, 8), (1, 1, 1, 0), (0, 1, 2047, 127), (1, 0, 300, 64)]:
        bits = header_crc_bits(sync, startup, frame_id, length)
        check(f"header crc {frame_id} shift register against division",
              header_crc(sync, startup, frame_id, length),
              crc_by_division(bits, 11, HEADER_CRC_POLY, HEADER_CRC_INIT))

    # residue of a message followed by its own CRC
    bits = header_crc_bits(1, 0, 300, 64)
    check("header crc residue", crc_bits(bits + int_to_bits(header_crc(1, 0, 300, 64), 11), 11,
                                         HEADER_CRC_POLY, HEADER_CRC_INIT), 0)
    frame = Frame(frame_id=11, cycle=5, payload=bytes(range(16)))
    for channel in (0, 1):
        check(f"frame crc residue channel {channel}",
              crc_bits(bytes_to_bits(frame.wire_bytes(channel)), 24, FRAME_CRC_POLY, FRAME_CRC_INIT[channel]), 0)
    damaged = bytearray(frame.wire_bytes(0))
    damaged[7] ^= 0x10
    check("frame crc sees a flipped bit",
          crc_bits(bytes_to_bits(bytes(damaged)), 24, FRAME_CRC_POLY, FRAME_CRC_INIT[0]) != 0, True)
    check("channel B crc differs", frame.wire_bytes(1)[-3:] != frame.wire_bytes(0)[-3:], True)
    check("frame crc by division", frame_crc(frame.body_bytes(), 0),
          crc_by_division(bytes_to_bits(frame.body_bytes()), 24, FRAME_CRC_POLY, FRAME_CRC_INIT[0]))

    # frame layout and bit coding
    header = int.from_bytes(frame.header_bytes(), "big")
    check("header frame id", (header >> 24) & 0x7FF, 11)
    check("header length", (header >> 17) & 0x7F, 8)
    check("header cycle", header & 0x3F, 5)
    check("header null frame indicator", (header >> 37) & 1, 1)
    bits = encode_frame(frame, 0, tss_bits=5)
    check("coded length", len(bits), 5 + 1 + 10 * (5 + 16 + 3) + 2)
    check("coded start", bits[:8], [0, 0, 0, 0, 0, 1, 1, 0])
    check("coded end", bits[-2:], [0, 1])
    check("coded first byte", bits[8:16], int_to_bits(frame.header_bytes()[0], 8))

    # route set hash
    check("set slot 10 B cycle 5", route_set(0, 1, 10, 5), 0x5A)
    check("set slot 2047 B cycle 3 fabric", route_set(1, 1, 2047, 3), 0x08)
    check("set slot 256 A cycle 0", route_set(0, 0, 256, 0), 0x01)

    # route match, repetition, way priority, origin bit
    table = RoutingTable()
    every = Route(origin=0, channel=0, slot=10, base_cycle=1, repetition=0, dest_kind=DEST_TX_B,
                  dest_slot=11, buffer_base=0x40, buffer_size=8)
    check("repetition 1 sets", len(every.sets()), 4)
    table.install(1, every)
    check("hit in every cycle", all(table.lookup(0, 0, 10, c) is not None for c in range(64)), True)
    check("origin bit kept apart", table.lookup(1, 0, 10, 1), None)
    fourth = Route(origin=0, channel=0, slot=10, base_cycle=2, repetition=2, dest_kind=DEST_FABRIC,
                   dest_slot=0, buffer_base=0, buffer_size=0)
    check("repetition 4 sets", fourth.sets(), [route_set(0, 0, 10, 2)])
    table.install(0, fourth)
    hit = table.lookup(0, 0, 10, 6)
    check("way 0 wins", (hit.route.dest_kind, hit.index >> 8), (DEST_FABRIC, 0))
    hit = table.lookup(0, 0, 10, 7)
    check("way 1 when way 0 misses", (hit.route.dest_kind, hit.index), (DEST_TX_B, 0x100 | route_set(0, 0, 10, 7)))
    sixteen = Route(origin=1, channel=1, slot=5, base_cycle=3, repetition=4, dest_kind=DEST_TX_A,
                    dest_slot=5, buffer_base=0, buffer_size=64)
    table.install(0, sixteen)
    check("repetition 16 match", [c for c in range(64) if table.lookup(1, 1, 5, c)], [3, 19, 35, 51])
    check("route word round trip", Route.from_word(sixteen.word()), sixteen)

    # target cycle, missed rule, fetch point
    check("target equal slot is this cycle", target_cycle(11, 7, 11), 7)
    check("target passed slot is next cycle", target_cycle(10, 7, 11), 8)
    check("target wraps", target_cycle(3, 63, 4), 0)
    check("missed earlier slot", missed(7, 10, 7, 11), True)
    check("not missed at fetch slot", missed(7, 11, 7, 11), False)
    check("missed across the wrap", missed(63, 40, 0, 1), True)
    check("next cycle waits", missed(8, 1, 7, 30), False)
    cluster = Cluster(static_slot_length=40, action_point_offset=3, static_slots=60, fetch_lead=4)
    check("fetch point slot 11", fetch_macrotick(cluster, 11), 399)
    check("fetch point slot 1", fetch_macrotick(cluster, 1), 0)

    # copy decisions and deadline retire
    deadline = DeadlineTable(size=2)
    deadline.fetch[1] = Fetch(active=True, cycle=7, slot=11)
    routed = Hit(every, 0x10A)
    check("oversize", copy_decision(deadline, routed, 9, 17)[0], DROP_OVERSIZE)
    unsized = Hit(Route(0, 0, 14, 0, 0, DEST_TX_A, 14, 0x100, 0), 0x00E)
    check("zero size", copy_decision(deadline, unsized, 1, 2)[0], DROP_OVERSIZE)
    outcome, first = copy_decision(deadline, routed, 8, 16)
    check("claim", (outcome, first, deadline.entries[0].cycle), (DROP_NONE, 0, 7))
    check("busy", copy_decision(deadline, routed, 8, 16)[0], DROP_BUSY)
    other = Hit(Route(0, 0, 12, 0, 0, DEST_TX_B, 20, 0x80, 8), 0x00C)
    outcome, second = copy_decision(deadline, other, 4, 8)
    check("second claim", (outcome, second, deadline.entries[1].cycle), (DROP_NONE, 1, 7))
    third = Hit(Route(0, 0, 13, 0, 0, DEST_TX_B, 21, 0xC0, 8), 0x00D)
    check("full", copy_decision(deadline, third, 4, 8)[0], DROP_FULL)
    check("full before busy", copy_decision(deadline, routed, 8, 16)[0], DROP_FULL)
    check("channel not fetching is full", copy_decision(DeadlineTable(size=2), third, 4, 8)[0], DROP_FULL)
    deadline.commit(first)
    deadline.commit(second)
    check("query hit", deadline.query(1, 11, 7), 0)
    deadline.fetch[1].slot = 12
    deadline.done(0)
    check("retire sent first", deadline.retire_one(time_stamp(7, 420)), log_word(LOG_SENT, 0x10A, time_stamp(7, 420)))
    check("nothing else due", deadline.retire_one(0), None)
    deadline.fetch[1] = Fetch(active=True, cycle=8, slot=1)
    check("retire missed a cycle later", deadline.retire_one(5), log_word(LOG_MISSED, 0x00C, 5))
    check("table empty", deadline.used(), 0)
    outcome, number = copy_decision(deadline, other, 4, 8)
    deadline.start_flush()
    deadline.commit(number)
    check("flushed entry hidden from queries", deadline.query(1, 20, 8), None)
    check("refused during flush", copy_decision(deadline, third, 4, 8)[0], DROP_FULL)
    deadline.end_flush()
    check("retire flushed after the condition", deadline.retire_one(6), log_word(LOG_FLUSHED, 0x00C, 6))

    # log and fabric words
    check("log word", log_word(LOG_MISSED, 0x1A5, time_stamp(33, 1234)), 0x7A5844D2)
    words = egress_words(1, 10, 5, 3, time_stamp(5, 100), b"\x11\x22\x33\x44\x55\x66")
    check("egress header", words[0], (1 << 31) | (10 << 20) | (5 << 14) | (3 << 7))
    check("egress payload", words[2:], [0x11223344, 0x55660000])
    check("ingress parse", ingress_parse(words), (1, 10, 5, 3, True))
    check("ingress early last", ingress_parse(words[:-1])[4], False)
    check("fabric limit", [fabric_admits(n) for n in (5, 6)], [True, False])

    # FIFO words
    words = rx_fifo_words(Frame(frame_id=10, cycle=5, payload=bytes(range(6))), time_stamp(5, 700))
    check("rx header tag", words[0] >> 32, 0b1000)
    check("rx order", [w >> 32 & 3 for w in words], [KIND_HEADER, KIND_PAYLOAD, KIND_STATUS, KIND_PAYLOAD])
    check("rx last word", (words[-1] >> 34) & 1, 1)
    check("rx odd length tail", words[-1] & 0xFFFFFFFF, 0x04050000)
    words = rx_fifo_words(Frame(frame_id=10, cycle=5, payload=bytes(6)), 0, ok=False, crc_error=True)
    check("rx error ends on status", (words[-1] >> 32) & 0b0111, 0b0110)
    words = tx_fifo_words(11, 7, 8, [1, 2, 3, 4])
    check("tx header", words[0], (1 << 35) | (11 << 16) | (8 << 9) | 7)
    check("tx last mark", [(w >> 34) & 1 for w in words], [0, 0, 0, 0, 1])

    # configuration across a pe reset
    core = ProtocolCore()
    core.registers[0] = 0x0000_05FF
    core.cfg_load()
    check("load outside config ignored", (core.ignored, microticks_of(core.applied)), (True, 80))
    core.state = POC_CONFIG
    core.cfg_load()
    check("load in config", (core.ignored, microticks_of(core.applied)), (False, 255))
    core.pe_reset()
    check("pe reset restores the reset values", core.applied, list(CFG_RESET_WORDS))
    check("pe reset keeps the registers", microticks_of(core.registers), 255)
    check("first boundaries after a pe reset", macrotick_boundaries([(100, 40)], 250), [0, 80, 160, 200, 240])
    check("load takes effect at the next boundary",
          all(b % 40 == 0 for b in macrotick_boundaries([(330, 40)], 2000)), True)

    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(0 if self_test() else 1)
    print("usage: frgw_ref.py --self-test", file=sys.stderr)
    sys.exit(2)
