"""Transaction-level reference model of the address-binding inspection unit."""

import functools
import random
from collections import deque
from dataclasses import dataclass

import ecc
from gen_hash import hash_matrix

PORTS = 24
SLOTS = 512
BEAT_BYTES = 128
MAX_BEATS = 3
MAX_MOVES = 16
TRANSACTIONS_PER_PORT = 2
ND_ENTRIES = 8
QUEUE_RECORDS = 128
STATIC_LEASE = 1 << 31
INFINITE_LEASE = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF

# Frame classes
CLASS_OTHER = 0
CLASS_ARP = 1
CLASS_IPV4 = 2
CLASS_IPV6 = 3
CLASS_DHCP = 4
CLASS_ND = 5

# Verdict reasons
REASON_NONE = 0
REASON_BOUND = 1
REASON_PROBE = 2
REASON_ND_PENDING = 3
REASON_DHCP_CLIENT = 4
REASON_DHCP_SERVER_OK = 5
REASON_DHCP_PUNT = 6
REASON_NO_BINDING = 16
REASON_ADDRESS_MISMATCH = 17
REASON_ARP_MAC_MISMATCH = 18
REASON_DHCP_SERVER = 19
REASON_DHCP_CHADDR_MISMATCH = 20
REASON_RATE_LIMIT = 21
REASON_MALFORMED = 22
REASON_BAD_PORT = 23
REASON_RESET = 32

# DHCP message types
DHCP_DISCOVER = 1
DHCP_OFFER = 2
DHCP_REQUEST = 3
DHCP_DECLINE = 4
DHCP_ACK = 5
DHCP_NAK = 6
DHCP_RELEASE = 7

# Event types
EVENT_INSTALL = 1
EVENT_RENEW = 2
EVENT_RETIRE = 3
EVENT_EXPIRE = 4
EVENT_LEARN_FAIL = 5
EVENT_ACK_NO_TRANSACTION = 6
EVENT_ECC_ERROR = 7
EVENT_ND_CONFLICT = 8

# Binding origins
ORIGIN_DHCP = 0
ORIGIN_ND = 1
ORIGIN_SOFTWARE = 2

# Rate limiter classes
RATE_ARP = 0
RATE_ND = 1
RATE_DHCP = 2

# Registers
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_TRUST = 0x00C
REG_TICK_DIV = 0x010
REG_SECONDS = 0x014
REG_DHCP_TIMEOUT = 0x018
REG_ND_DAD_TIME = 0x01C
REG_ND_LEASE = 0x020
REG_RATE_ARP = 0x024
REG_RATE_ND = 0x028
REG_RATE_DHCP = 0x02C
REG_EVENT_MASK = 0x030
REG_INJECT = 0x034
REG_EVQ_DATA0 = 0x040
REG_EVQ_DATA3 = 0x04C
REG_EVQ_COUNT = 0x050
REG_IRQ_ENABLE = 0x054
REG_CNT_DROP = 0x080
REG_CNT_PUNT = 0x084
REG_CNT_RATE = 0x088
REG_CNT_ECC_CORRECTED = 0x08C
REG_CNT_ECC_UNCORRECTABLE = 0x090
REG_CNT_LEARN_FAIL = 0x094
REG_CNT_TXN_LOST = 0x098
REG_CNT_ND_LOST = 0x09C
REG_CNT_EVENT_LOST = 0x0A0
REG_BINDINGS = 0x0A4
REG_TBL_MAC_LO = 0x100
REG_TBL_MAC_HI = 0x104
REG_TBL_KEY = 0x108
REG_TBL_LEASE = 0x10C
REG_TBL_ADDR0 = 0x110
REG_TBL_CMD = 0x120

TABLE_RAW_READ = 0
TABLE_INSTALL = 1
TABLE_RETIRE = 2
TABLE_LOOKUP = 3

COUNTER_REGISTERS = (
    REG_CNT_DROP, REG_CNT_PUNT, REG_CNT_RATE, REG_CNT_ECC_CORRECTED, REG_CNT_ECC_UNCORRECTABLE,
    REG_CNT_LEARN_FAIL, REG_CNT_TXN_LOST, REG_CNT_ND_LOST, REG_CNT_EVENT_LOST,
)

TBL_KEY_MASK = 0x0FFF | 0x1F << 16 | 1 << 24 | 1 << 25 | 1 << 31


def make_key(mac, vlan, port):
    return (mac & (1 << 48) - 1) << 17 | (vlan & 0xFFF) << 5 | (port & 0x1F)


def key_fields(key):
    return key >> 17, key >> 5 & 0xFFF, key & 0x1F


@dataclass(frozen=True)
class Verdict:
    drop: int
    reason: int
    punt: int
    tag: int

    def encode(self):
        return self.drop << 15 | self.reason << 9 | self.punt << 8 | self.tag


def verdict_for(reason, tag):
    return Verdict(int(reason >= REASON_NO_BINDING), reason, int(reason == REASON_DHCP_PUNT), tag)


class Binding:
    __slots__ = ("key", "family", "address", "static", "expiry", "origin")

    def __init__(self, key, family, address, static, expiry, origin):
        self.key = key
        self.family = family
        self.address = address
        self.static = static
        self.expiry = expiry
        self.origin = origin

    def expired(self, now):
        return not self.static and self.expiry <= now

    def same(self, key, family, address):
        return self.key == key and self.family == family and self.address == address

    def words(self):
        mac, vlan, port = key_fields(self.key)
        word0 = (1 | self.static << 1 | self.family << 2 | self.origin << 3 | port << 5 | vlan << 10
                 | mac << 22 | self.expiry << 70 | (self.address >> 120) << 102 | 0b111 << 110)
        word1 = self.address & ecc.DATA_MASK
        return word0, word1

    @classmethod
    def from_words(cls, word0, word1):
        if not word0 & 1:
            return None
        key = make_key(word0 >> 22, word0 >> 10, word0 >> 5)
        address = (word0 >> 102 & 0xFF) << 120 | word1
        return cls(key, word0 >> 2 & 1, address, word0 >> 1 & 1, word0 >> 70 & MASK32, word0 >> 3 & 3)

    def copy(self):
        return Binding(self.key, self.family, self.address, self.static, self.expiry, self.origin)


@dataclass
class LearnResult:
    outcome: str
    ways: list
    moves: int
    binding: Binding


def _held_binding(word0):
    """Whether a slot held a binding, from its stored word 0: a binding's codeword has at least six ones."""
    data, status, _ = ecc.decode(word0)
    if status == ecc.UNCORRECTABLE:
        return word0.bit_count() > 2
    return bool(data & 1)


@functools.lru_cache(maxsize=None)
def _byte_tables(way):
    """XOR of the hash rows for every value of each key byte."""
    rows = hash_matrix(way)
    tables = []
    for chunk in range((len(rows) + 7) // 8):
        table = []
        for value in range(256):
            index = 0
            for bit in range(8):
                if value >> bit & 1 and chunk * 8 + bit < len(rows):
                    index ^= rows[chunk * 8 + bit]
            table.append(index)
        tables.append(table)
    return tables


class BindingTable:
    """WAYS x 512 slots with the H3 hash, ECC faults, install, renew, retire and relocation."""

    def __init__(self, ways=4, seed=1, max_moves=MAX_MOVES):
        self.ways = ways
        self.max_moves = max_moves
        self.rng = random.Random(seed)
        self.slots = [[None] * SLOTS for _ in range(ways)]
        self.faults = {}
        self.inject = None
        self.valid_delta = 0
        self.on_ecc_error = lambda way, index, word1: None
        self.on_corrected = lambda: None
        self.on_inject_done = lambda: None
        self.walks = 0
        self.moves = 0

        self.byte_tables = [_byte_tables(way) for way in range(ways)]

    def indices(self, key):
        result = []
        for tables in self.byte_tables:
            index = 0
            for chunk, table in enumerate(tables):
                index ^= table[key >> 8 * chunk & 0xFF]
            result.append(index)
        return result

    # Slot access

    def write(self, way, index, binding, previous_valid=None):
        if previous_valid is None:
            previous_valid = self.slots[way][index] is not None
        self.slots[way][index] = binding
        self.valid_delta += (binding is not None) - previous_valid
        self.faults.pop((way, index), None)

        if self.inject is not None:
            word_select, bits = self.inject
            self.inject = None
            codes = [ecc.encode(word) for word in (binding.words() if binding else (0, 0))]
            codes[word_select] = ecc.flip(codes[word_select], *bits)
            if any(ecc.decode(code)[1] != ecc.CLEAN for code in codes):
                self.faults[(way, index)] = codes
            self.on_inject_done()

    def read(self, indices, scrub=False):
        """Read every way at its index; a corrected word is used, an uncorrectable slot is cleared."""
        entries = []
        corrected = False
        for way, index in enumerate(indices):
            entry, slot_corrected = self._read_slot(way, index, scrub)
            entries.append(entry)
            corrected |= slot_corrected
        if corrected:
            self.on_corrected()
        return entries

    def read_one(self, way, index):
        entry, corrected = self._read_slot(way, index, False)
        if corrected:
            self.on_corrected()
        return entry

    def _read_slot(self, way, index, scrub):
        codes = self.faults.get((way, index))
        if codes is None:
            return self.slots[way][index], False

        results = [ecc.decode(code) for code in codes]
        fatal = [status == ecc.UNCORRECTABLE for _, status, _ in results]
        if any(fatal):
            self.write(way, index, None, previous_valid=_held_binding(codes[0]))
            self.on_ecc_error(way, index, fatal[1])
            return None, False

        binding = Binding.from_words(results[0][0], results[1][0])
        if scrub:
            self.write(way, index, binding)
        return binding, any(status == ecc.CORRECTED for _, status, _ in results)

    def read_key(self, key):
        indices = self.indices(key)
        return indices, self.read(indices)

    # Learn, retire, lookup

    def learn(self, key, family, address, lease, origin, now):
        static = int(lease >= STATIC_LEASE)
        expiry = 0 if static else now + lease
        assert expiry <= MASK32, "lease clock overflow"
        binding = Binding(key, family, address, static, expiry, origin)
        indices, entries = self.read_key(key)

        renewed = [way for way, entry in enumerate(entries)
                   if entry is not None and entry.same(key, family, address) and not entry.expired(now)]
        if renewed:
            for way in renewed:
                self.write(way, indices[way], binding.copy())
            return LearnResult("renew", renewed, 0, binding)

        for way, entry in enumerate(entries):
            if entry is None or entry.expired(now):
                self.write(way, indices[way], binding)
                return LearnResult("install", [way], 0, binding)

        return self.relocate(binding, indices, entries, now)

    def relocate(self, binding, indices, entries, now):
        """Random walk of at most max_moves moves; the path is found first and moved from its free end."""
        self.walks += 1
        path = []
        arrived = None

        while len(path) < self.max_moves:
            choices = [way for way in range(self.ways)
                       if way != arrived and (way, indices[way]) not in path]
            if not choices:
                break
            way = self.rng.choice(choices)
            path.append((way, indices[way]))

            victim = entries[way]
            indices, entries = self.read_key(victim.key)
            free = [other for other in range(self.ways)
                    if other != way and (entries[other] is None or entries[other].expired(now))]
            if free:
                targets = path[1:] + [(free[0], indices[free[0]])]
                for (source_way, source_index), (target_way, target_index) in reversed(list(zip(path, targets))):
                    self.write(target_way, target_index, self.slots[source_way][source_index])
                first_way, first_index = path[0]
                self.write(first_way, first_index, binding)
                self.moves += len(path)
                return LearnResult("install", [first_way], len(path), binding)
            arrived = way

        return LearnResult("fail", [], 0, binding)

    def retire(self, key, family, address):
        indices, entries = self.read_key(key)
        retired = []
        for way, entry in enumerate(entries):
            if entry is not None and entry.same(key, family, address):
                self.write(way, indices[way], None)
                retired.append((way, entry))
        return retired

    def lookup(self, key, family, address, now):
        _, entries = self.read_key(key)
        for way, entry in enumerate(entries):
            if entry is not None and entry.same(key, family, address) and not entry.expired(now):
                return way, entry
        return None, None

    def valid_slots(self):
        return sum(slot is not None for way in self.slots for slot in way)

    def bindings(self):
        for way, column in enumerate(self.slots):
            for index, slot in enumerate(column):
                if slot is not None:
                    yield way, index, slot


@dataclass
class Event:
    event_type: int
    family: int = 0
    static: int = 0
    mac: int = 0
    vlan: int = 0
    port: int = 0
    lease: int = 0
    address: int = 0

    def records(self):
        record_a = (self.event_type | self.family << 4 | self.static << 5 | self.port << 8 | self.vlan << 13
                    | self.mac << 32 | self.lease << 80 | (self.address >> 120) << 112)
        record_b = self.event_type | (self.address & ecc.DATA_MASK) << 8
        return record_a, record_b

    @classmethod
    def from_records(cls, record_a, record_b):
        address = (record_a >> 112 & 0xFF) << 120 | record_b >> 8
        return cls(record_a & 0xF, record_a >> 4 & 1, record_a >> 5 & 1, record_a >> 32 & (1 << 48) - 1,
                   record_a >> 13 & 0xFFF, record_a >> 8 & 0x1F, record_a >> 80 & MASK32, address)


@dataclass
class Header:
    frame_class: int = CLASS_OTHER
    malformed: bool = False
    source_mac: int = 0
    source_address: int = 0
    arp_sender_mac: int = 0
    icmp_type: int = 0
    nd_target: int = 0
    dhcp_server: bool = False
    xid: int = 0
    ciaddr: int = 0
    yiaddr: int = 0
    chaddr: int = 0
    walk_failed: bool = True
    message_type: int = 0
    requested: int | None = None
    lease: int | None = None


def _field(frame, offset, size):
    return int.from_bytes(frame[offset:offset + size], "big")


def walk_options(frame, offset, header):
    """Option walk over the third beat; stops at end, at the beat's end or at a truncated option."""
    end = MAX_BEATS * BEAT_BYTES
    while offset < end:
        option = frame[offset]
        if option == 0:
            offset += 1
            continue
        if option == 255 or offset + 1 >= end:
            break
        size = frame[offset + 1]
        value = offset + 2
        if value + size > end:
            break
        if option == 53 and size == 1 and not header.message_type:
            header.message_type = frame[value]
        elif option == 50 and size == 4 and header.requested is None:
            header.requested = _field(frame, value, 4)
        elif option == 51 and size == 4 and header.lease is None:
            header.lease = _field(frame, value, 4)
        offset = value + size
    header.walk_failed = not header.message_type


def parse(frame, length, beats):
    frame = bytes(frame[:MAX_BEATS * BEAT_BYTES]).ljust(MAX_BEATS * BEAT_BYTES, b"\0")
    header = Header(source_mac=_field(frame, 6, 6))
    ethertype = _field(frame, 12, 2)
    l3 = 14
    if ethertype in (0x8100, 0x88A8):
        ethertype = _field(frame, 16, 2)
        l3 = 18
        if ethertype in (0x8100, 0x88A8):
            return header
    extra = l3 - 14
    needed = 0

    if ethertype == 0x0806:
        header.frame_class = CLASS_ARP
        needed = 42
        header.arp_sender_mac = _field(frame, l3 + 8, 6)
        header.source_address = _field(frame, l3 + 14, 4)
        format_ok = (_field(frame, l3, 2) == 1 and _field(frame, l3 + 2, 2) == 0x0800
                     and frame[l3 + 4] == 6 and frame[l3 + 5] == 4)
        header.malformed = not format_ok

    elif ethertype == 0x0800:
        header.frame_class = CLASS_IPV4
        needed = 34
        header.source_address = _field(frame, l3 + 12, 4)
        udp = l3 + 20
        if frame[l3] & 0xF == 5 and frame[l3 + 9] == 17:
            ports = (_field(frame, udp, 2), _field(frame, udp + 2, 2))
            if ports in ((68, 67), (67, 68)):
                header.frame_class = CLASS_DHCP
                header.dhcp_server = ports[0] == 67
                needed = 282
                bootp = udp + 8
                header.xid = _field(frame, bootp + 4, 4)
                header.ciaddr = _field(frame, bootp + 12, 4)
                header.yiaddr = _field(frame, bootp + 16, 4)
                header.chaddr = _field(frame, bootp + 28, 6)
                if beats >= 3 and _field(frame, bootp + 236, 4) == 0x63825363:
                    walk_options(frame, bootp + 240, header)

    elif ethertype == 0x86DD:
        header.frame_class = CLASS_IPV6
        needed = 54
        header.source_address = _field(frame, l3 + 8, 16)
        icmp = l3 + 40
        if frame[l3 + 6] == 58 and 133 <= frame[icmp] <= 137:
            header.frame_class = CLASS_ND
            header.icmp_type = frame[icmp]
            needed = 58
            if header.icmp_type in (135, 136):
                needed = 78
                header.nd_target = _field(frame, icmp + 8, 16)

    if header.frame_class != CLASS_OTHER and length < needed + extra:
        header.malformed = True
    return header


@dataclass
class Transaction:
    xid: int
    chaddr: int
    vlan: int
    requested: int
    deadline: int
    order: int


@dataclass
class Pending:
    mac: int
    vlan: int
    port: int
    target: int
    deadline: int


class AbiModel:
    def __init__(self, ways=4, seed=1):
        self.ways = ways
        self.seed = seed
        self.reset_core()

    # Resets

    def reset_core(self, in_flight_tags=()):
        """Core reset; returns the RESET verdicts of the headers that were in flight."""
        self.table = BindingTable(self.ways, self.seed)
        self.table.on_ecc_error = self._ecc_error
        self.table.on_corrected = lambda: self._count(REG_CNT_ECC_CORRECTED)
        self.table.on_inject_done = self._inject_done

        self.nd_learn = 0
        self.aging = 1
        self.scrub = 1
        self.trust = 0
        self.tick_div = 1171874999
        self.dhcp_timeout = 8
        self.nd_dad_time = 1
        self.nd_lease = INFINITE_LEASE
        self.rate = [0, 0, 0]
        self.event_mask = 0x1FE
        self.inject_register = 0
        self.table_registers = {REG_TBL_MAC_LO: 0, REG_TBL_MAC_HI: 0, REG_TBL_KEY: 0, REG_TBL_LEASE: 0,
                                REG_TBL_ADDR0: 0, REG_TBL_ADDR0 + 4: 0, REG_TBL_ADDR0 + 8: 0,
                                REG_TBL_ADDR0 + 12: 0}
        self.table_status = 0
        self.counters = dict.fromkeys(COUNTER_REGISTERS, 0)

        self.cycle = 0
        self.seconds = 0
        self.tick_origin = 0
        self.refill_origin = [0, 0, 0]
        self.tokens = [[0, 0, 0] for _ in range(PORTS)]
        self.transactions = [None] * (PORTS * TRANSACTIONS_PER_PORT)
        self.transaction_order = 0
        self.pending = [None] * ND_ENTRIES

        self.reset_apb()
        return [verdict_for(REASON_RESET, tag) for tag in in_flight_tags]

    def reset_apb(self):
        self.irq_enable = 0
        self.queue = deque()

    # Configuration shortcuts

    def set_trusted(self, *ports):
        for port in ports:
            self.trust |= 1 << port

    def set_rate(self, rate_class, burst, period=0):
        self.apb_write(REG_RATE_ARP + 4 * rate_class, period << 8 | burst)

    # Headers

    def header(self, data, port, vlan=0, length=None, tag=0):
        length = len(data) if length is None else length
        meta = (port & 0xFF) | (vlan & 0xFFF) << 8 | (length & 0x3FFF) << 32 | (tag & 0xFF) << 48
        beats = [data[i:i + BEAT_BYTES] for i in range(0, max(len(data), 1), BEAT_BYTES)]
        return self.process(beats, meta)

    def process(self, beats, meta):
        port = meta & 0xFF
        vlan = meta >> 8 & 0xFFF
        length = meta >> 32 & 0x3FFF
        tag = meta >> 48 & 0xFF

        if port >= PORTS:
            return self._verdict(REASON_BAD_PORT, tag)

        beats = list(beats)[:MAX_BEATS]
        header = parse(b"".join(bytes(beat).ljust(BEAT_BYTES, b"\0") for beat in beats), length, len(beats))
        key = make_key(header.source_mac, vlan, port)

        if header.frame_class == CLASS_ND and header.icmp_type == 136 and not header.malformed:
            self._nd_advert(header, port)

        if self.trust >> port & 1:
            return self._verdict(self._trusted(header, vlan, port), tag)
        return self._verdict(self._untrusted(header, key, vlan, port), tag)

    def _verdict(self, reason, tag):
        verdict = verdict_for(reason, tag)
        if verdict.drop:
            self._count(REG_CNT_DROP)
        if verdict.punt:
            self._count(REG_CNT_PUNT)
        if reason == REASON_RATE_LIMIT:
            self._count(REG_CNT_RATE)
        return verdict

    def _trusted(self, header, vlan, port):
        if header.frame_class != CLASS_DHCP or not header.dhcp_server or header.malformed:
            return REASON_NONE
        if header.walk_failed:
            return REASON_DHCP_PUNT
        if header.message_type == DHCP_ACK:
            self._dhcp_ack(header, vlan, port)
        elif header.message_type == DHCP_NAK:
            self._dhcp_nak(header, vlan, port)
        return REASON_DHCP_SERVER_OK

    def _untrusted(self, header, key, vlan, port):
        if header.malformed:
            return REASON_MALFORMED

        rate_class = {CLASS_ARP: RATE_ARP, CLASS_ND: RATE_ND}.get(header.frame_class)
        if header.frame_class == CLASS_DHCP and not header.dhcp_server:
            rate_class = RATE_DHCP
        if rate_class is not None and not self._take_token(port, rate_class):
            return REASON_RATE_LIMIT

        if header.frame_class == CLASS_OTHER:
            return REASON_NONE

        if header.frame_class == CLASS_ARP:
            if header.arp_sender_mac != header.source_mac:
                return REASON_ARP_MAC_MISMATCH
            if header.source_address == 0:
                return REASON_PROBE if self._key_hit(key) else REASON_NO_BINDING
            return self._check_address(key, 0, header.source_address)

        if header.frame_class == CLASS_IPV4:
            return self._check_address(key, 0, header.source_address)

        if header.frame_class == CLASS_IPV6:
            return self._check_address(key, 1, header.source_address)

        if header.frame_class == CLASS_ND:
            if header.icmp_type == 135 and header.source_address == 0:
                key_hit = self._key_hit(key)
                if self.nd_learn:
                    self._nd_solicit(header, vlan, port)
                if key_hit:
                    return REASON_PROBE
                return REASON_ND_PENDING if self.nd_learn else REASON_NO_BINDING
            return self._check_address(key, 1, header.source_address)

        if header.dhcp_server:
            return REASON_DHCP_SERVER
        if header.chaddr != header.source_mac:
            return REASON_DHCP_CHADDR_MISMATCH
        if header.walk_failed:
            return REASON_DHCP_PUNT
        self._dhcp_client(header, key, vlan, port)
        return REASON_DHCP_CLIENT

    # Table check

    def _hits(self, key, family=None, address=None):
        _, entries = self.table.read_key(key)
        key_hit = address_hit = False
        for entry in entries:
            if entry is None or entry.key != key or entry.expired(self.seconds):
                continue
            key_hit = True
            if entry.family == family and entry.address == address:
                address_hit = True
        return key_hit, address_hit

    def _key_hit(self, key):
        return self._hits(key)[0]

    def _check_address(self, key, family, address):
        key_hit, address_hit = self._hits(key, family, address)
        if address_hit:
            return REASON_BOUND
        return REASON_ADDRESS_MISMATCH if key_hit else REASON_NO_BINDING

    # Learn and retire with their events

    def learn(self, key, family, address, lease, origin):
        result = self.table.learn(key, family, address, lease, origin, self.seconds)
        binding = result.binding
        if result.outcome == "fail":
            self._count(REG_CNT_LEARN_FAIL)
            self._event(EVENT_LEARN_FAIL, key, family, binding.static, lease, address)
        else:
            event_type = EVENT_RENEW if result.outcome == "renew" else EVENT_INSTALL
            self._event(event_type, key, family, binding.static, binding.expiry, address)
        return result

    def retire(self, key, family, address):
        retired = self.table.retire(key, family, address)
        if retired:
            entry = retired[0][1]
            self._event(EVENT_RETIRE, key, family, entry.static, entry.expiry, address)
        return retired

    def _ecc_error(self, way, index, word1):
        self._count(REG_CNT_ECC_UNCORRECTABLE)
        self.queue_event(Event(EVENT_ECC_ERROR, address=index | way << 9 | int(word1) << 12))

    def _inject_done(self):
        self.inject_register &= ~1

    # DHCP

    def _dhcp_client(self, header, key, vlan, port):
        if header.message_type in (DHCP_DISCOVER, DHCP_REQUEST):
            requested = header.ciaddr if header.requested is None else header.requested
            self._record_transaction(port, header.xid, header.chaddr, vlan, requested)
        elif header.message_type == DHCP_DECLINE:
            self.retire(key, 0, header.requested or 0)
        elif header.message_type == DHCP_RELEASE:
            self.retire(key, 0, header.ciaddr)

    def _record_transaction(self, port, xid, chaddr, vlan, requested):
        first = TRANSACTIONS_PER_PORT * port
        entries = range(first, first + TRANSACTIONS_PER_PORT)
        self.transaction_order += 1
        deadline = self.seconds + self.dhcp_timeout

        for number in entries:
            entry = self.transactions[number]
            if entry is not None and entry.xid == xid and entry.chaddr == chaddr:
                entry.requested = requested
                entry.deadline = deadline
                entry.order = self.transaction_order
                return number

        free = [number for number in entries if self.transactions[number] is None]
        if free:
            number = free[0]
        else:
            number = min(entries, key=lambda n: self.transactions[n].order)
            self._count(REG_CNT_TXN_LOST)
        self.transactions[number] = Transaction(xid, chaddr, vlan, requested, deadline, self.transaction_order)
        return number

    def _find_transaction(self, header, vlan):
        for number, entry in enumerate(self.transactions):
            if entry is not None and (entry.xid, entry.chaddr, entry.vlan) == (header.xid, header.chaddr, vlan):
                return number
        return None

    def _dhcp_ack(self, header, vlan, port):
        lease = INFINITE_LEASE if header.lease is None else header.lease
        number = self._find_transaction(header, vlan)
        if number is None:
            self._event(EVENT_ACK_NO_TRANSACTION, make_key(header.chaddr, vlan, port), 0, 0, lease, header.yiaddr)
            return
        client_port = number // TRANSACTIONS_PER_PORT
        self.transactions[number] = None
        self.learn(make_key(header.chaddr, vlan, client_port), 0, header.yiaddr, lease, ORIGIN_DHCP)

    def _dhcp_nak(self, header, vlan, port):
        number = self._find_transaction(header, vlan)
        if number is None:
            lease = INFINITE_LEASE if header.lease is None else header.lease
            self._event(EVENT_ACK_NO_TRANSACTION, make_key(header.chaddr, vlan, port), 0, 0, lease, 0)
            return
        entry = self.transactions[number]
        self.transactions[number] = None
        self.retire(make_key(entry.chaddr, vlan, number // TRANSACTIONS_PER_PORT), 0, entry.requested)

    # ND pending table

    def _nd_solicit(self, header, vlan, port):
        target = header.nd_target
        for number, entry in enumerate(self.pending):
            if entry is None or entry.target != target:
                continue
            if (entry.mac, entry.vlan, entry.port) == (header.source_mac, vlan, port):
                entry.deadline = self.seconds + self.nd_dad_time
            else:
                self._nd_conflict(number)
            return

        for number, entry in enumerate(self.pending):
            if entry is None:
                self.pending[number] = Pending(header.source_mac, vlan, port, target,
                                               self.seconds + self.nd_dad_time)
                return
        self._count(REG_CNT_ND_LOST)

    def _nd_advert(self, header, port):
        for number, entry in enumerate(self.pending):
            if entry is not None and entry.target == header.nd_target:
                if entry.mac != header.source_mac or entry.port != port:
                    self._nd_conflict(number)

    def _nd_conflict(self, number):
        entry = self.pending[number]
        self.pending[number] = None
        self._event(EVENT_ND_CONFLICT, make_key(entry.mac, entry.vlan, entry.port), 1, 0, 0, entry.target)

    # Rate limiter

    def _take_token(self, port, rate_class):
        if not self.rate[rate_class] & 0xFF:
            return True
        if not self.tokens[port][rate_class]:
            return False
        self.tokens[port][rate_class] -= 1
        return True

    def _refill_all(self, rate_class):
        burst = self.rate[rate_class] & 0xFF
        for tokens in self.tokens:
            tokens[rate_class] = burst
        self.refill_origin[rate_class] = self.cycle

    # Time

    def advance_seconds(self, seconds):
        self.advance_cycles(seconds * (self.tick_div + 1))

    def advance_cycles(self, cycles):
        target = self.cycle + cycles

        for rate_class in range(3):
            burst = self.rate[rate_class] & 0xFF
            period = self.rate[rate_class] >> 8
            if burst and period:
                origin = self.refill_origin[rate_class]
                gained = (target - origin) // period - (self.cycle - origin) // period
                for tokens in self.tokens:
                    tokens[rate_class] = min(burst, tokens[rate_class] + gained)

        second = self.tick_div + 1
        ticks = (target - self.tick_origin) // second - (self.cycle - self.tick_origin) // second
        self.cycle = target
        self._ticks(ticks)

    def _ticks(self, ticks):
        """Seconds ticks, jumping over the seconds in which no timer or lease runs out."""
        end = self.seconds + ticks
        while self.seconds < end:
            deadlines = [entry.deadline for entry in self.transactions + self.pending if entry is not None]
            if self.aging:
                deadlines += [slot.expiry for _, _, slot in self.table.bindings() if not slot.static]
            step_to = min([deadline for deadline in deadlines if deadline > self.seconds] + [end])
            self.seconds = step_to
            self._timers()
            self.maintenance_walk()

    def _timers(self):
        for number, entry in enumerate(self.transactions):
            if entry is not None and entry.deadline <= self.seconds:
                self.transactions[number] = None
                self._count(REG_CNT_TXN_LOST)

        for number, entry in enumerate(self.pending):
            if entry is not None and entry.deadline <= self.seconds:
                self.pending[number] = None
                self.learn(make_key(entry.mac, entry.vlan, entry.port), 1, entry.target, self.nd_lease, ORIGIN_ND)

    def maintenance_walk(self):
        """One aging and scrub pass over indices 0..511, all ways at each index."""
        if not (self.aging or self.scrub):
            return
        for index in range(SLOTS):
            if not self.table.faults and not self.aging:
                break
            entries = self.table.read([index] * self.ways, scrub=self.scrub)
            if not self.aging:
                continue
            for way, entry in enumerate(entries):
                if entry is not None and entry.expired(self.seconds):
                    self.table.write(way, index, None)
                    self._event(EVENT_EXPIRE, entry.key, entry.family, entry.static, entry.expiry, entry.address)

    # Events and counters

    def _event(self, event_type, key, family, static, lease, address):
        mac, vlan, port = key_fields(key)
        self.queue_event(Event(event_type, family, static, mac, vlan, port, lease & MASK32, address))

    def queue_event(self, event):
        if not self.event_mask >> event.event_type & 1:
            return
        if QUEUE_RECORDS - len(self.queue) < 2:
            self._count(REG_CNT_EVENT_LOST)
            return
        self.queue.extend(event.records())

    def events(self):
        """Pop every queued event."""
        popped = []
        while len(self.queue) >= 2:
            popped.append(Event.from_records(self.queue.popleft(), self.queue.popleft()))
        return popped

    def _count(self, register):
        self.counters[register] = min(self.counters[register] + 1, MASK32)

    @property
    def irq(self):
        return int(bool(self.irq_enable and self.queue))

    # APB registers

    def apb_write(self, address, data):
        """Returns PSLVERR."""
        data &= MASK32
        if address & 3 or not self._mapped(address):
            return True

        if address == REG_CTRL:
            self.nd_learn = data & 1
            self.aging = data >> 2 & 1
            self.scrub = data >> 3 & 1
        elif address == REG_TRUST:
            self.trust = data & 0xFFFFFF
        elif address == REG_TICK_DIV:
            self.tick_div = data
            self.tick_origin = self.cycle
        elif address == REG_DHCP_TIMEOUT:
            self.dhcp_timeout = data & 0xFF
        elif address == REG_ND_DAD_TIME:
            self.nd_dad_time = data & 0xFF
        elif address == REG_ND_LEASE:
            self.nd_lease = data
        elif REG_RATE_ARP <= address <= REG_RATE_DHCP:
            rate_class = (address - REG_RATE_ARP) // 4
            self.rate[rate_class] = data
            self._refill_all(rate_class)
        elif address == REG_EVENT_MASK:
            self.event_mask = data & 0xFFFF
        elif address == REG_INJECT:
            self.inject_register = data & 0x3FFFF
            if data & 1:
                bits = [bit for bit, enable in ((data >> 2 & 0x7F, data >> 9 & 1), (data >> 10 & 0x7F, data >> 17 & 1))
                        if enable]
                self.table.inject = (data >> 1 & 1, bits)
            else:
                self.table.inject = None
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & 1
        elif address in self.table_registers:
            masks = {REG_TBL_MAC_HI: 0xFFFF, REG_TBL_KEY: TBL_KEY_MASK}
            self.table_registers[address] = data & masks.get(address, MASK32)
        elif address == REG_TBL_CMD:
            self._table_command(data)
        return False

    def apb_read(self, address):
        """Returns (PRDATA, PSLVERR)."""
        if address & 3 or not self._mapped(address):
            return 0, True

        if REG_EVQ_DATA0 <= address <= REG_EVQ_DATA3:
            if not self.queue:
                return 0, False
            word = (address - REG_EVQ_DATA0) // 4
            data = self.queue[0] >> 32 * word & MASK32
            if address == REG_EVQ_DATA3:
                self.queue.popleft()
            return data, False

        if address in self.counters:
            data = self.counters[address]
            self.counters[address] = 0
            return data, False

        values = {
            REG_ID: 0x41424900 + self.ways,
            REG_CTRL: self.nd_learn | self.aging << 2 | self.scrub << 3,
            REG_STATUS: 1,
            REG_TRUST: self.trust,
            REG_TICK_DIV: self.tick_div,
            REG_SECONDS: self.seconds,
            REG_DHCP_TIMEOUT: self.dhcp_timeout,
            REG_ND_DAD_TIME: self.nd_dad_time,
            REG_ND_LEASE: self.nd_lease,
            REG_RATE_ARP: self.rate[0],
            REG_RATE_ND: self.rate[1],
            REG_RATE_DHCP: self.rate[2],
            REG_EVENT_MASK: self.event_mask,
            REG_INJECT: self.inject_register,
            REG_EVQ_COUNT: len(self.queue),
            REG_IRQ_ENABLE: self.irq_enable,
            REG_BINDINGS: self.table.valid_delta & MASK32,
            REG_TBL_CMD: self.table_status,
        }
        values.update(self.table_registers)
        return values[address], False

    def read(self, address):
        data, error = self.apb_read(address)
        assert not error, f"PSLVERR on read of 0x{address:03x}"
        return data

    def _mapped(self, address):
        if address in self.table_registers or address in self.counters:
            return True
        return address in (REG_ID, REG_CTRL, REG_STATUS, REG_TRUST, REG_TICK_DIV, REG_SECONDS, REG_DHCP_TIMEOUT,
                           REG_ND_DAD_TIME, REG_ND_LEASE, REG_RATE_ARP, REG_RATE_ND, REG_RATE_DHCP,
                           REG_EVENT_MASK, REG_INJECT, REG_EVQ_DATA0, REG_EVQ_DATA0 + 4, REG_EVQ_DATA0 + 8,
                           REG_EVQ_DATA3, REG_EVQ_COUNT, REG_IRQ_ENABLE, REG_BINDINGS, REG_TBL_CMD)

    # Software table commands

    def _table_command(self, command):
        registers = self.table_registers
        op = command & 3
        index = command >> 4 & 0x1FF
        way = command >> 13 & 7
        mac = registers[REG_TBL_MAC_HI] << 32 | registers[REG_TBL_MAC_LO]
        key_register = registers[REG_TBL_KEY]
        key = make_key(mac, key_register, key_register >> 16)
        family = key_register >> 24 & 1
        address = sum(registers[REG_TBL_ADDR0 + 4 * word] << 32 * word for word in range(4))
        if not family:
            address &= MASK32

        hit = fail = 0
        found_way = 0
        if op == TABLE_INSTALL:
            result = self.learn(key, family, address, registers[REG_TBL_LEASE], ORIGIN_SOFTWARE)
            fail = int(result.outcome == "fail")
            hit = int(result.outcome == "renew")
            found_way = result.ways[0] if result.ways else 0
        elif op == TABLE_RETIRE:
            retired = self.retire(key, family, address)
            hit = int(bool(retired))
            found_way = retired[0][0] if retired else 0
        elif op == TABLE_LOOKUP:
            found, entry = self.table.lookup(key, family, address, self.seconds)
            if entry is not None:
                hit = 1
                found_way = found
                registers[REG_TBL_LEASE] = entry.expiry
        elif way >= self.ways:
            fail = 1
        else:
            entry = self.table.read_one(way, index)
            found_way = way
            self._load_raw(entry)
            hit = int(entry is not None)

        self.table_status = hit << 30 | fail << 29 | found_way << 13

    def _load_raw(self, entry):
        registers = self.table_registers
        if entry is None:
            for register in registers:
                registers[register] = 0
            return
        mac, vlan, port = key_fields(entry.key)
        registers[REG_TBL_MAC_LO] = mac & MASK32
        registers[REG_TBL_MAC_HI] = mac >> 32
        registers[REG_TBL_KEY] = vlan | port << 16 | entry.family << 24 | entry.static << 25 | 1 << 31
        registers[REG_TBL_LEASE] = entry.expiry
        for word in range(4):
            registers[REG_TBL_ADDR0 + 4 * word] = entry.address >> 32 * word & MASK32
