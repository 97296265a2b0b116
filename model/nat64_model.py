# NAT64 reference model

import dataclasses
import enum

BEAT_BYTES = 64
HEADER_BYTES = 48
KEY_BITS = 146
POOL_ENTRIES = 16
SLICES = 4
BUCKETS = 256
WAYS = 4
TICKS = 128
DF_THRESHOLD = 1260

PROTOCOL_TCP = 6
PROTOCOL_UDP = 17
KEY_TCP = 1
KEY_UDP = 2
KEY_CODES = {PROTOCOL_TCP: KEY_TCP, PROTOCOL_UDP: KEY_UDP}

# Ingress flag bits
FLAG_FRAGMENT = 0x01
FLAG_FIRST_FRAGMENT = 0x02
FLAG_ICMP = 0x04
FLAG_OPTIONS = 0x08
FLAG_PARSE_ERROR = 0x10

# Egress flag bits
FLAG_SLOW = 0x01
FLAG_INBOUND = 0x02


class Reason(enum.IntEnum):
    NONE = 0
    DISABLED = 1
    PARSE_ERROR = 2
    ICMP = 3
    FRAGMENT = 4
    PROTOCOL = 5
    OUTSIDE_PREFIX = 6
    OUTSIDE_POOL = 7
    FIRST_FRAGMENT = 8
    OPTIONS = 9
    HOP_LIMIT = 10
    ZERO_CHECKSUM = 11
    LENGTH = 12
    BUCKET_FULL = 13
    POOL_EMPTY = 14
    NO_MAPPING = 15


KEYED_REASONS = frozenset(range(Reason.FIRST_FRAGMENT, Reason.LENGTH + 1))


class Outcome(enum.IntEnum):
    PASS = 0
    HIT = 1
    NEW = 2
    NO_BINDING = 3


# Field access

def field(data, offset, length):
    return int.from_bytes(data[offset:offset + length], "big")


def put(data, offset, length, value):
    data[offset:offset + length] = value.to_bytes(length, "big")


def words16(value, count):
    return [(value >> (16 * (count - 1 - i))) & 0xFFFF for i in range(count)]


def beat_to_word(beat):
    return int.from_bytes(beat, "little")


def word_to_beat(word):
    return word.to_bytes(BEAT_BYTES, "little")


# Configuration

@dataclasses.dataclass
class PoolEntry:
    address: int = 0
    block: int = 0
    enable: bool = False


@dataclasses.dataclass
class Config:
    prefix: int = 0x0064FF9B << 64
    pools: list = dataclasses.field(
        default_factory=lambda: [PoolEntry() for _ in range(POOL_ENTRIES)])
    tcp_timeout: int = 63
    udp_timeout: int = 63
    enabled: bool = False

    def pool_address(self, index):
        return self.pools[index >> 8].address

    def pool_port(self, index):
        return (self.pools[index >> 8].block << 8) | (index & 0xFF)

    def timeout(self, key_protocol):
        return self.tcp_timeout if key_protocol == KEY_TCP else self.udp_timeout


def case_config():
    config = Config(enabled=True)
    for entry in range(POOL_ENTRIES):
        config.pools[entry] = PoolEntry(0xC6336400 + entry + 1, 0x40 + entry, True)
    return config


# Ones' complement arithmetic

def ones_add(left, right):
    total = left + right
    return (total & 0xFFFF) + (total >> 16)


def ones_sum(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = 0
    for offset in range(0, len(data), 2):
        total = ones_add(total, field(data, offset, 2))
    return total


def internet_checksum(data):
    return ~ones_sum(data) & 0xFFFF


def incremental_checksum(checksum, old_words, new_words):
    # RFC 1624 equation 3, applied once per changed word
    total = ~checksum & 0xFFFF
    for word in old_words:
        total = ones_add(total, ~word & 0xFFFF)
    for word in new_words:
        total = ones_add(total, word)
    return ~total & 0xFFFF


def pseudo_sum_ipv4(source, destination, protocol, length):
    total = 0
    for word in words16(source, 2) + words16(destination, 2) + [protocol, length]:
        total = ones_add(total, word)
    return total


def pseudo_sum_ipv6(source, destination, next_header, length):
    total = 0
    for word in words16(source, 8) + words16(destination, 8):
        total = ones_add(total, word)
    for word in words16(length, 2) + [0, next_header]:
        total = ones_add(total, word)
    return total


def checksum_offset(protocol):
    return 16 if protocol == PROTOCOL_TCP else 6


def full_checksum(pseudo, protocol, segment):
    # Recompute over the whole segment with its checksum field cleared
    body = bytearray(segment)
    put(body, checksum_offset(protocol), 2, 0)
    result = ~ones_add(pseudo, ones_sum(body)) & 0xFFFF
    if protocol == PROTOCOL_UDP and result == 0:
        result = 0xFFFF
    return result


def full_checksum_ipv4(source, destination, protocol, segment):
    pseudo = pseudo_sum_ipv4(source, destination, protocol, len(segment))
    return full_checksum(pseudo, protocol, segment)


def full_checksum_ipv6(source, destination, protocol, segment):
    pseudo = pseudo_sum_ipv6(source, destination, protocol, len(segment))
    return full_checksum(pseudo, protocol, segment)


# Key and hash

def crc16_bits(value, width):
    state = 0xFFFF
    for bit in range(width - 1, -1, -1):
        feedback = ((state >> 15) ^ (value >> bit)) & 1
        state = (state << 1) & 0xFFFF
        if feedback:
            state ^= 0x1021
    return state


def crc16(key):
    return crc16_bits(key, KEY_BITS)


def make_key(address, port, key_protocol):
    return (address << 18) | (port << 2) | key_protocol


def split_key(key):
    return key >> 18, (key >> 2) & 0xFFFF, key & 3


def slice_of(key):
    return crc16(key) & 3


def bucket_of(key):
    return (crc16(key) >> 2) & 0xFF


# RFC 6052 with a /96 prefix

def embed_ipv4(prefix, address):
    return (prefix << 32) | address


def extract_ipv4(address):
    return address & 0xFFFFFFFF


# Pool match

def pool_match(config, address, port):
    for entry, pool in enumerate(config.pools):
        if pool.enable and pool.address == address and pool.block == port >> 8:
            return (entry << 8) | (port & 0xFF)
    return None


# Classification

@dataclasses.dataclass(frozen=True)
class Classification:
    reason: Reason
    inbound: bool
    key_protocol: int = 0
    key: int = None
    index: int = None

    @property
    def keyed(self):
        return self.reason == Reason.NONE or self.reason in KEYED_REASONS


def classify(beat, config):
    flags = beat[52]
    version = beat[0] >> 4
    inbound = version == 4
    if inbound:
        protocol = beat[9]
        hop_limit = beat[8]
        length_ok = field(beat, 2, 2) >= 28
    else:
        protocol = beat[6]
        hop_limit = beat[7]
        length_ok = field(beat, 4, 2) <= 65515
    key_protocol = KEY_CODES.get(protocol, 0)
    key = None
    index = None
    in_prefix = True
    in_pool = True

    # Build the key or the pool index
    # Ports are read at the fixed offsets of the beat layout, even when IHL is not 5.
    if version == 6:
        destination = field(beat, 24, 16)
        in_prefix = destination >> 32 == config.prefix
        key = make_key(field(beat, 8, 16), field(beat, 40, 2), key_protocol)
    elif inbound:
        index = pool_match(config, field(beat, 16, 4), field(beat, 22, 2))
        in_pool = index is not None

    # Take the lowest code that holds
    checks = [
        (Reason.DISABLED, not config.enabled),
        (Reason.PARSE_ERROR, bool(flags & FLAG_PARSE_ERROR) or version not in (4, 6)),
        (Reason.ICMP, bool(flags & FLAG_ICMP) or protocol == (1 if inbound else 58)),
        (Reason.FRAGMENT, flags & (FLAG_FRAGMENT | FLAG_FIRST_FRAGMENT) == FLAG_FRAGMENT),
        (Reason.PROTOCOL, key_protocol == 0),
        (Reason.OUTSIDE_PREFIX, not in_prefix),
        (Reason.OUTSIDE_POOL, not in_pool),
        (Reason.FIRST_FRAGMENT, flags & (FLAG_FRAGMENT | FLAG_FIRST_FRAGMENT) == 3),
        (Reason.OPTIONS, bool(flags & FLAG_OPTIONS) or (inbound and beat[0] & 0x0F != 5)),
        (Reason.HOP_LIMIT, hop_limit <= 1),
        (Reason.ZERO_CHECKSUM, key_protocol == KEY_UDP and field(beat, 48, 2) == 0),
        (Reason.LENGTH, not length_ok),
    ]
    reason = next((code for code, holds in checks if holds), Reason.NONE)
    if reason and reason not in KEYED_REASONS:
        return Classification(reason, inbound)
    return Classification(reason, inbound, key_protocol, key, index)


# Egress beats

def egress_beat(header, checksum, context, inbound, reason):
    beat = bytearray(BEAT_BYTES)
    beat[0:len(header)] = header
    put(beat, 48, 2, checksum)
    put(beat, 50, 2, context)
    beat[52] = (FLAG_SLOW if reason else 0) | (FLAG_INBOUND if inbound else 0)
    beat[53] = int(reason)
    return bytes(beat)


def slow_path(beat, reason):
    inbound = beat[0] >> 4 == 4
    return egress_beat(beat[:HEADER_BYTES], field(beat, 48, 2), field(beat, 50, 2),
                       inbound, reason)


def translate_outbound(beat, config, index, identification):
    source6 = field(beat, 8, 16)
    destination6 = field(beat, 24, 16)
    protocol = beat[6]
    source4 = config.pool_address(index)
    destination4 = extract_ipv4(destination6)
    total_length = field(beat, 4, 2) + 20

    # Build the IPv4 header
    header = bytearray(20)
    header[0] = 0x45
    header[1] = ((beat[0] & 0x0F) << 4) | (beat[1] >> 4)
    put(header, 2, 2, total_length)
    put(header, 4, 2, identification)
    put(header, 6, 2, 0x4000 if total_length > DF_THRESHOLD else 0)
    header[8] = beat[7] - 1
    header[9] = protocol
    put(header, 12, 4, source4)
    put(header, 16, 4, destination4)
    put(header, 10, 2, internet_checksum(header))

    # Update the port and the transport checksum
    transport = bytearray(beat[40:48])
    old_port = field(transport, 0, 2)
    new_port = config.pool_port(index)
    checksum = incremental_checksum(
        field(beat, 48, 2),
        words16(source6, 8) + words16(destination6, 8) + [old_port],
        words16(source4, 2) + words16(destination4, 2) + [new_port])
    put(transport, 0, 2, new_port)
    if protocol == PROTOCOL_UDP:
        checksum = checksum or 0xFFFF
        put(transport, 6, 2, checksum)

    return egress_beat(header + transport, checksum, field(beat, 50, 2), False, Reason.NONE)


def translate_inbound(beat, config, address, port):
    source4 = field(beat, 12, 4)
    destination4 = field(beat, 16, 4)
    protocol = beat[9]
    source6 = embed_ipv4(config.prefix, source4)

    # Build the IPv6 header
    header = bytearray(40)
    put(header, 0, 4, (6 << 28) | (beat[1] << 20))
    put(header, 4, 2, field(beat, 2, 2) - 20)
    header[6] = protocol
    header[7] = beat[8] - 1
    put(header, 8, 16, source6)
    put(header, 24, 16, address)

    # Update the port and the transport checksum
    transport = bytearray(beat[20:28])
    old_port = field(transport, 2, 2)
    checksum = incremental_checksum(
        field(beat, 48, 2),
        words16(source4, 2) + words16(destination4, 2) + [old_port],
        words16(source6, 8) + words16(address, 8) + [port])
    put(transport, 2, 2, port)
    if protocol == PROTOCOL_UDP:
        checksum = checksum or 0xFFFF
        put(transport, 6, 2, checksum)

    return egress_beat(header + transport, checksum, field(beat, 50, 2), True, Reason.NONE)


# Case-file binding word

@dataclasses.dataclass(frozen=True)
class CaseBinding:
    address: int = 0
    port: int = 0
    index: int = 0
    identification: int = 0

    def to_word(self):
        return (self.address | (self.port << 128) | (self.index << 144)
                | (self.identification << 156))

    @classmethod
    def from_word(cls, word):
        return cls(word & ((1 << 128) - 1), (word >> 128) & 0xFFFF,
                   (word >> 144) & 0xFFF, (word >> 156) & 0xFFFF)


def expected_egress(beat, config, binding):
    result = classify(beat, config)
    if result.reason:
        return slow_path(beat, result.reason)
    if result.inbound:
        return translate_inbound(beat, config, binding.address, binding.port)
    return translate_outbound(beat, config, binding.index, binding.identification)


# Binding table

def expired(expiry, now):
    return (now - expiry) % TICKS < 64


def overdue(expiry, now):
    # Removal is due by three ticks after expiry
    return 4 <= (now - expiry) % TICKS < 64


@dataclasses.dataclass
class Binding:
    address: int
    port: int
    key_protocol: int
    index: int
    slice: int
    bucket: int
    way: int
    expiry: int

    @property
    def key(self):
        return make_key(self.address, self.port, self.key_protocol)


@dataclasses.dataclass(frozen=True)
class Lookup:
    outcome: Outcome
    reason: Reason = Reason.NONE
    binding: Binding = None


class BindingTable:
    def __init__(self, config):
        self.config = config
        self.flush()

    def flush(self):
        self.ways = [[[None] * WAYS for _ in range(BUCKETS)] for _ in range(SLICES)]
        self.by_index = {}
        self.free = set()

    def sweep(self):
        # Mark every index of every enabled pool entry free
        self.free = set()
        for entry, pool in enumerate(self.config.pools):
            if pool.enable:
                self.free.update(range(entry << 8, (entry + 1) << 8))
        self.free.difference_update(self.by_index)

    def bindings(self):
        return sorted(self.by_index.values(), key=lambda binding: binding.index)

    def find(self, key):
        bucket = self.ways[slice_of(key)][bucket_of(key)]
        return next((way for way in bucket if way is not None and way.key == key), None)

    def lookup_outbound(self, address, port, key_protocol, now, index=None):
        key = make_key(address, port, key_protocol)
        binding = self.find(key)
        if binding is not None:
            binding.expiry = (now + self.config.timeout(key_protocol)) % TICKS
            return Lookup(Outcome.HIT, binding=binding)

        # Place a new binding in the lowest free way
        slice_number, bucket = slice_of(key), bucket_of(key)
        ways = self.ways[slice_number][bucket]
        if None not in ways:
            return Lookup(Outcome.NO_BINDING, Reason.BUCKET_FULL)
        if not self.free:
            return Lookup(Outcome.NO_BINDING, Reason.POOL_EMPTY)
        if index is None:
            index = min(self.free)
        if index not in self.free:
            raise ValueError(f"index {index:#05x} is not free")
        way = ways.index(None)
        binding = Binding(address, port, key_protocol, index, slice_number, bucket, way,
                          (now + self.config.timeout(key_protocol)) % TICKS)
        ways[way] = binding
        self.by_index[index] = binding
        self.free.discard(index)
        return Lookup(Outcome.NEW, binding=binding)

    def lookup_inbound(self, index, key_protocol, now):
        binding = self.by_index.get(index)
        if binding is None or binding.key_protocol != key_protocol:
            return Lookup(Outcome.NO_BINDING, Reason.NO_MAPPING)
        binding.expiry = (now + self.config.timeout(key_protocol)) % TICKS
        return Lookup(Outcome.HIT, binding=binding)

    def expired(self, now):
        return [binding for binding in self.bindings() if expired(binding.expiry, now)]

    def remove(self, binding):
        self.ways[binding.slice][binding.bucket][binding.way] = None
        del self.by_index[binding.index]
        self.free.add(binding.index)

    def age(self, now):
        removed = self.expired(now)
        for binding in removed:
            self.remove(binding)
        return removed


# Engine

class Counter(enum.IntEnum):
    RX_PACKETS = 0
    TX_PACKETS = 1
    TRANSLATED_OUT = 2
    TRANSLATED_IN = 3
    SLOW_PATH = 4
    BUCKET_FULL = 5
    POOL_EMPTY = 6
    NO_MAPPING = 7
    BINDINGS_MADE = 8
    BINDINGS_EXPIRED = 9


class Engine:
    def __init__(self, config):
        self.config = config
        self.config.enabled = False
        self.table = BindingTable(config)
        self.identification = 0
        self.counters = [0] * len(Counter)

    def count(self, counter):
        self.counters[counter] = (self.counters[counter] + 1) & 0xFFFFFFFF

    def enable(self):
        self.table.sweep()
        self.config.enabled = True

    def disable(self):
        self.table.flush()
        self.config.enabled = False

    def age(self, now):
        removed = self.table.age(now)
        for _ in removed:
            self.count(Counter.BINDINGS_EXPIRED)
        return removed

    def process(self, beat, now=0, index=None):
        self.count(Counter.RX_PACKETS)
        result = classify(beat, self.config)
        egress = None
        if result.reason:
            egress = slow_path(beat, result.reason)

        # Look up an inbound packet
        elif result.inbound:
            lookup = self.table.lookup_inbound(result.index, result.key_protocol, now)
            if lookup.outcome == Outcome.NO_BINDING:
                egress = slow_path(beat, lookup.reason)
            else:
                binding = lookup.binding
                egress = translate_inbound(beat, self.config, binding.address, binding.port)
                self.count(Counter.TRANSLATED_IN)

        # Look up an outbound packet
        else:
            address, port, key_protocol = split_key(result.key)
            lookup = self.table.lookup_outbound(address, port, key_protocol, now, index)
            if lookup.outcome == Outcome.NO_BINDING:
                egress = slow_path(beat, lookup.reason)
            else:
                if lookup.outcome == Outcome.NEW:
                    self.count(Counter.BINDINGS_MADE)
                egress = translate_outbound(beat, self.config, lookup.binding.index,
                                            self.identification)
                self.identification = (self.identification + 1) & 0xFFFF
                self.count(Counter.TRANSLATED_OUT)

        # Count the egress beat
        self.count(Counter.TX_PACKETS)
        reason = egress[53]
        if reason:
            self.count(Counter.SLOW_PATH)
        for counter, code in ((Counter.BUCKET_FULL, Reason.BUCKET_FULL),
                              (Counter.POOL_EMPTY, Reason.POOL_EMPTY),
                              (Counter.NO_MAPPING, Reason.NO_MAPPING)):
            if reason == code:
                self.count(counter)
        return egress
