#!/usr/bin/env python3
# NAT64 reference model tests

import ipaddress
import pathlib
import random
import sys
import tomllib
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import generate_cases  # noqa: E402
import nat64_model as model  # noqa: E402
from nat64_model import PROTOCOL_TCP, PROTOCOL_UDP, Outcome, Reason, field, put  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
EXAMPLES = tomllib.loads((ROOT / "tests" / "fixtures" / "published_examples.toml").read_text())
PREFIX = 0x0064FF9B << 64


# Packets with a whole transport segment

def segment(rng, protocol, length, source_port, destination_port):
    data = bytearray(rng.randbytes(length))
    put(data, 0, 2, source_port)
    put(data, 2, 2, destination_port)
    if protocol == PROTOCOL_UDP:
        put(data, 4, 2, length)
    else:
        data[12] = 0x50
    return data


def seal(protocol, data, checksum):
    put(data, model.checksum_offset(protocol), 2, checksum)
    return data


def ipv6_beat(protocol, source, destination, data, hop_limit=64, traffic_class=0):
    beat = bytearray(model.BEAT_BYTES)
    put(beat, 0, 4, (6 << 28) | (traffic_class << 20) | 0x12345)
    put(beat, 4, 2, len(data))
    beat[6] = protocol
    beat[7] = hop_limit
    put(beat, 8, 16, source)
    put(beat, 24, 16, destination)
    beat[40:48] = bytes(data[:8]).ljust(8, b"\x00")
    put(beat, 48, 2, field(data, model.checksum_offset(protocol), 2))
    put(beat, 50, 2, 0xC0DE)
    return beat


def ipv4_beat(protocol, source, destination, data, ttl=64, tos=0):
    beat = bytearray(model.BEAT_BYTES)
    beat[0] = 0x45
    beat[1] = tos
    put(beat, 2, 2, 20 + len(data))
    beat[8] = ttl
    beat[9] = protocol
    put(beat, 12, 4, source)
    put(beat, 16, 4, destination)
    put(beat, 10, 2, model.internet_checksum(beat[:20]))
    beat[20:48] = bytes(data[:28]).ljust(28, b"\x00")
    put(beat, 48, 2, field(data, model.checksum_offset(protocol), 2))
    put(beat, 50, 2, 0xBEEF)
    return beat


def random_outbound(rng, protocol):
    source = rng.getrandbits(128)
    destination = model.embed_ipv4(PREFIX, rng.getrandbits(32))
    length = rng.randrange(20 if protocol == PROTOCOL_TCP else 8, 300)
    data = segment(rng, protocol, length, rng.randrange(65536), rng.randrange(65536))
    seal(protocol, data, model.full_checksum_ipv6(source, destination, protocol, data))
    return ipv6_beat(protocol, source, destination, data), data


def random_inbound(rng, protocol, config, index):
    source = rng.getrandbits(32)
    destination = config.pool_address(index)
    length = rng.randrange(20 if protocol == PROTOCOL_TCP else 8, 300)
    data = segment(rng, protocol, length, rng.randrange(65536), config.pool_port(index))
    seal(protocol, data, model.full_checksum_ipv4(source, destination, protocol, data))
    return ipv4_beat(protocol, source, destination, data), data


def reason_of(beat, config=None):
    return model.classify(bytes(beat), config or model.case_config()).reason


class PublishedExamples(unittest.TestCase):
    def test_ones_sum(self):
        example = EXAMPLES["ones_sum"]
        self.assertEqual(model.ones_sum(bytes.fromhex(example["bytes"])), example["sum"])

    def test_incremental_update(self):
        example = EXAMPLES["incremental"]
        other, old, new = example["other_sum"], example["old_word"], example["new_word"]
        self.assertEqual(~model.ones_add(other, old) & 0xFFFF, example["old_checksum"])
        self.assertEqual(~model.ones_add(other, new) & 0xFFFF, example["new_checksum"])
        self.assertEqual(model.incremental_checksum(example["old_checksum"], [old], [new]),
                         example["new_checksum"])

    def test_embedded_addresses(self):
        for example in EXAMPLES["embedded"]:
            prefix = int(ipaddress.IPv6Address(example["prefix"])) >> 32
            ipv4 = int(ipaddress.IPv4Address(example["ipv4"]))
            ipv6 = int(ipaddress.IPv6Address(example["ipv6"]))
            self.assertEqual(model.embed_ipv4(prefix, ipv4), ipv6)
            self.assertEqual(model.extract_ipv4(ipv6), ipv4)

            # Check the inbound source built by the translation
            config = model.case_config()
            config.prefix = prefix
            data = segment(random.Random(1), PROTOCOL_UDP, 16, 53, config.pool_port(0x123))
            beat = ipv4_beat(PROTOCOL_UDP, ipv4, config.pool_address(0x123), data)
            egress = model.translate_inbound(bytes(beat), config, 1, 2)
            self.assertEqual(field(egress, 8, 16), ipv6)

    def test_crc_check_value(self):
        example = EXAMPLES["crc16"]
        message = example["message"].encode()
        value = int.from_bytes(message, "big")
        self.assertEqual(model.crc16_bits(value, 8 * len(message)), example["check"])


class Checksums(unittest.TestCase):
    def test_outbound_incremental_matches_full(self):
        rng = random.Random(11)
        config = model.case_config()
        for count in range(2000):
            protocol = (PROTOCOL_TCP, PROTOCOL_UDP)[count % 2]
            beat, data = random_outbound(rng, protocol)
            index = rng.randrange(4096)
            egress = model.translate_outbound(bytes(beat), config, index, count)

            # Recompute over the translated segment
            put(data, 0, 2, config.pool_port(index))
            expected = model.full_checksum_ipv4(config.pool_address(index),
                                                model.extract_ipv4(field(beat, 24, 16)),
                                                protocol, data)
            self.assertEqual(field(egress, 48, 2), expected)
            if protocol == PROTOCOL_UDP:
                self.assertEqual(field(egress, 26, 2), expected)

    def test_inbound_incremental_matches_full(self):
        rng = random.Random(12)
        config = model.case_config()
        for count in range(2000):
            protocol = (PROTOCOL_TCP, PROTOCOL_UDP)[count % 2]
            beat, data = random_inbound(rng, protocol, config, rng.randrange(4096))
            address, port = rng.getrandbits(128), rng.randrange(65536)
            egress = model.translate_inbound(bytes(beat), config, address, port)

            # Recompute over the translated segment
            put(data, 2, 2, port)
            expected = model.full_checksum_ipv6(model.embed_ipv4(PREFIX, field(beat, 12, 4)),
                                                address, protocol, data)
            self.assertEqual(field(egress, 48, 2), expected)
            if protocol == PROTOCOL_UDP:
                self.assertEqual(field(egress, 46, 2), expected)

    def test_header_checksum_verifies(self):
        rng = random.Random(13)
        config = model.case_config()
        for count in range(200):
            beat, _ = random_outbound(rng, PROTOCOL_TCP)
            egress = model.translate_outbound(bytes(beat), config, rng.randrange(4096), count)
            self.assertEqual(model.ones_sum(egress[:20]), 0xFFFF)

    def test_udp_zero_result_sent_as_ones(self):
        config = model.case_config()
        records = generate_cases.build_records()
        labels = [label for label, _ in records if "sent as 0xffff" in label]
        self.assertTrue(labels)
        for label, item in records:
            if label in labels:
                egress = model.expected_egress(item.beat(), config, item.binding)
                self.assertEqual(field(egress, 48, 2), 0xFFFF, label)
        self.assertEqual(model.incremental_checksum(0xDD2F, [0x5555], [0x3285]), 0x0000)


class Translation(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(21)
        engine = model.Engine(model.case_config())
        engine.enable()
        for count in range(300):
            protocol = (PROTOCOL_TCP, PROTOCOL_UDP)[count % 2]
            beat, data = random_outbound(rng, protocol)
            egress = engine.process(bytes(beat), now=count % 128)
            self.assertEqual(egress[53], 0)

            # Reply from the IPv4 side with addresses and ports swapped
            translated = bytearray(data)
            put(translated, 0, 2, field(egress, 20, 2))
            reply = bytearray(translated)
            put(reply, 0, 2, field(translated, 2, 2))
            put(reply, 2, 2, field(translated, 0, 2))
            source4, destination4 = field(egress, 16, 4), field(egress, 12, 4)
            seal(protocol, reply, model.full_checksum_ipv4(source4, destination4, protocol, reply))
            back = engine.process(bytes(ipv4_beat(protocol, source4, destination4, reply)),
                                  now=count % 128)

            self.assertEqual(back[53], 0)
            self.assertEqual(field(back, 8, 16), field(beat, 24, 16))
            self.assertEqual(field(back, 24, 16), field(beat, 8, 16))
            self.assertEqual(field(back, 40, 2), field(beat, 42, 2))
            self.assertEqual(field(back, 42, 2), field(beat, 40, 2))
            self.assertEqual(field(back, 48, 2), field(beat, 48, 2))
        self.assertEqual(engine.counters[model.Counter.TRANSLATED_OUT], 300)
        self.assertEqual(engine.counters[model.Counter.TRANSLATED_IN], 300)
        self.assertEqual(engine.identification, 300)

    def test_outbound_fields(self):
        rng = random.Random(22)
        config = model.case_config()
        for payload_length, fragment_field in ((1239, 0), (1240, 0), (1241, 0x4000)):
            data = segment(rng, PROTOCOL_UDP, payload_length, 1000, 53)
            beat = ipv6_beat(PROTOCOL_UDP, 1, model.embed_ipv4(PREFIX, 0x0A000001), data,
                             hop_limit=2, traffic_class=0xB8)
            egress = model.translate_outbound(bytes(beat), config, 0x3C2, 0x1234)
            self.assertEqual(egress[0:2], b"\x45\xb8")
            self.assertEqual(field(egress, 2, 2), payload_length + 20)
            self.assertEqual(field(egress, 4, 2), 0x1234)
            self.assertEqual(field(egress, 6, 2), fragment_field)
            self.assertEqual(egress[8:10], bytes([1, PROTOCOL_UDP]))
            self.assertEqual(field(egress, 12, 4), 0xC6336404)
            self.assertEqual(field(egress, 16, 4), 0x0A000001)
            self.assertEqual(field(egress, 20, 2), 0x43C2)
            self.assertEqual(egress[28:48], bytes(20))
            self.assertEqual(egress[50:54], bytes([0xC0, 0xDE, 0, 0]))
            self.assertEqual(egress[54:], bytes(10))

    def test_inbound_fields(self):
        rng = random.Random(23)
        config = model.case_config()
        data = segment(rng, PROTOCOL_TCP, 40, 80, config.pool_port(0xF07))
        beat = ipv4_beat(PROTOCOL_TCP, 0xC0000221, config.pool_address(0xF07), data, ttl=2,
                         tos=0x2E)
        egress = model.translate_inbound(bytes(beat), config, 0x20010DB8 << 96 | 7, 5555)
        self.assertEqual(field(egress, 0, 4), (6 << 28) | (0x2E << 20))
        self.assertEqual(field(egress, 4, 2), 40)
        self.assertEqual(egress[6:8], bytes([PROTOCOL_TCP, 1]))
        self.assertEqual(field(egress, 8, 16), model.embed_ipv4(PREFIX, 0xC0000221))
        self.assertEqual(field(egress, 24, 16), 0x20010DB8 << 96 | 7)
        self.assertEqual(field(egress, 40, 2), 80)
        self.assertEqual(field(egress, 42, 2), 5555)
        self.assertEqual(egress[44:48], data[4:8])
        self.assertEqual(egress[52:54], bytes([model.FLAG_INBOUND, 0]))

    def test_slow_path_keeps_bytes(self):
        rng = random.Random(24)
        beat, _ = random_outbound(rng, PROTOCOL_TCP)
        beat[52] = model.FLAG_ICMP | 0xE0
        beat[53:64] = b"\xff" * 11
        egress = model.expected_egress(bytes(beat), model.case_config(), None)
        self.assertEqual(egress[:52], bytes(beat[:52]))
        self.assertEqual(egress[52:], bytes([model.FLAG_SLOW, Reason.ICMP]) + bytes(10))
        beat[0] = 0x45
        egress = model.expected_egress(bytes(beat), model.case_config(), None)
        self.assertEqual(egress[52], model.FLAG_SLOW | model.FLAG_INBOUND)


class Reasons(unittest.TestCase):
    def setUp(self):
        rng = random.Random(31)
        self.config = model.case_config()
        self.outbound = {protocol: random_outbound(rng, protocol)[0]
                         for protocol in (PROTOCOL_TCP, PROTOCOL_UDP)}
        self.inbound = {protocol: random_inbound(rng, protocol, self.config, 0x5A5)[0]
                        for protocol in (PROTOCOL_TCP, PROTOCOL_UDP)}

    def each(self):
        for protocol in (PROTOCOL_TCP, PROTOCOL_UDP):
            yield False, protocol, bytearray(self.outbound[protocol])
            yield True, protocol, bytearray(self.inbound[protocol])

    def test_clean_packets_translate(self):
        for _, _, beat in self.each():
            result = model.classify(bytes(beat), self.config)
            self.assertEqual(result.reason, Reason.NONE)
            self.assertTrue(result.keyed)

    def test_disabled(self):
        engine = model.Engine(model.case_config())
        for _, _, beat in self.each():
            self.assertEqual(engine.process(bytes(beat))[53], Reason.DISABLED)

    def test_flag_reasons(self):
        cases = [(model.FLAG_PARSE_ERROR, Reason.PARSE_ERROR), (model.FLAG_ICMP, Reason.ICMP),
                 (model.FLAG_FRAGMENT, Reason.FRAGMENT), (0x03, Reason.FIRST_FRAGMENT),
                 (model.FLAG_OPTIONS, Reason.OPTIONS), (model.FLAG_FIRST_FRAGMENT, Reason.NONE),
                 (0xE0, Reason.NONE)]
        for flags, reason in cases:
            for _, _, beat in self.each():
                beat[52] = flags
                self.assertEqual(reason_of(beat), reason, hex(flags))

    def test_header_reasons(self):
        for inbound, protocol, beat in self.each():
            protocol_byte, hop_byte = (9, 8) if inbound else (6, 7)
            cases = [(0, 0x05, Reason.PARSE_ERROR), (protocol_byte, 1 if inbound else 58,
                                                      Reason.ICMP),
                     (protocol_byte, 58 if inbound else 1, Reason.PROTOCOL),
                     (protocol_byte, 44, Reason.PROTOCOL), (hop_byte, 0, Reason.HOP_LIMIT),
                     (hop_byte, 1, Reason.HOP_LIMIT), (hop_byte, 2, Reason.NONE)]
            if inbound:
                cases += [(0, 0x46, Reason.OPTIONS), (0, 0x44, Reason.OPTIONS),
                          (16, 0x00, Reason.OUTSIDE_POOL), (22, 0x3F, Reason.OUTSIDE_POOL)]
            else:
                cases += [(24, 0x80, Reason.OUTSIDE_PREFIX), (35, 0x9A, Reason.OUTSIDE_PREFIX),
                          (36, 0xFF, Reason.NONE)]
            for offset, value, reason in cases:
                changed = bytearray(beat)
                changed[offset] = value
                self.assertEqual(reason_of(changed), reason, (inbound, protocol, offset, value))

    def test_zero_checksum(self):
        for _, protocol, beat in self.each():
            put(beat, 48, 2, 0)
            expected = Reason.ZERO_CHECKSUM if protocol == PROTOCOL_UDP else Reason.NONE
            self.assertEqual(reason_of(beat), expected)

    def test_length(self):
        for inbound, _, beat in self.each():
            offset, limits = (2, ((27, Reason.LENGTH), (28, Reason.NONE))) if inbound else \
                (4, ((65515, Reason.NONE), (65516, Reason.LENGTH)))
            for value, reason in limits:
                put(beat, offset, 2, value)
                self.assertEqual(reason_of(beat), reason, (inbound, value))

    def test_lowest_code_wins(self):
        for inbound, protocol, beat in self.each():
            beat[52] = 0x1F
            beat[8 if inbound else 7] = 0
            put(beat, 48, 2, 0)
            self.assertEqual(reason_of(beat), Reason.PARSE_ERROR)
            beat[52] = 0x0F
            self.assertEqual(reason_of(beat), Reason.ICMP)
            beat[52] = 0x0B
            self.assertEqual(reason_of(beat), Reason.FIRST_FRAGMENT)
            beat[52] = 0x08
            self.assertEqual(reason_of(beat), Reason.OPTIONS)
            beat[52] = 0x00
            self.assertEqual(reason_of(beat), Reason.HOP_LIMIT)
            beat[8 if inbound else 7] = 9
            expected = Reason.ZERO_CHECKSUM if protocol == PROTOCOL_UDP else Reason.NONE
            self.assertEqual(reason_of(beat), expected)

    def test_disabled_pool_entry(self):
        config = model.case_config()
        config.pools[5].enable = False
        self.assertEqual(reason_of(self.inbound[PROTOCOL_TCP], config), Reason.OUTSIDE_POOL)
        config.pools[5].enable = True
        self.assertEqual(reason_of(self.inbound[PROTOCOL_TCP], config), Reason.NONE)

    def test_no_binding_reasons(self):
        engine = model.Engine(model.case_config())
        engine.enable()
        self.assertEqual(engine.process(bytes(self.inbound[PROTOCOL_UDP]))[53],
                         Reason.NO_MAPPING)

        # Bind index 0x5A5 to TCP, then ask with UDP
        source = field(self.outbound[PROTOCOL_TCP], 8, 16)
        engine.table.lookup_outbound(source, 1, model.KEY_TCP, 0, index=0x5A5)
        self.assertEqual(engine.process(bytes(self.inbound[PROTOCOL_TCP]))[53], 0)
        self.assertEqual(engine.process(bytes(self.inbound[PROTOCOL_UDP]))[53],
                         Reason.NO_MAPPING)

        # Fill one bucket with four colliding keys
        rng = random.Random(32)
        groups = {}
        while True:
            address = rng.getrandbits(128)
            key = model.make_key(address, 443, model.KEY_TCP)
            group = groups.setdefault(model.crc16(key) & 0x3FF, [])
            group.append(address)
            if len(group) == 5:
                break
        for number, address in enumerate(group):
            beat = bytearray(self.outbound[PROTOCOL_TCP])
            put(beat, 8, 16, address)
            put(beat, 40, 2, 443)
            expected = Reason.BUCKET_FULL if number == 4 else Reason.NONE
            self.assertEqual(engine.process(bytes(beat))[53], expected)
        self.assertEqual(engine.counters[model.Counter.BUCKET_FULL], 1)

        # Enable with no pool entry
        config = model.case_config()
        for pool in config.pools:
            pool.enable = False
        engine = model.Engine(config)
        engine.enable()
        self.assertEqual(engine.process(bytes(self.outbound[PROTOCOL_UDP]))[53],
                         Reason.POOL_EMPTY)


class Table(unittest.TestCase):
    def test_pool_exhaustion(self):
        config = model.case_config()
        for entry, pool in enumerate(config.pools):
            pool.enable = entry == 9
        table = model.BindingTable(config)
        table.sweep()
        self.assertEqual(len(table.free), 256)

        # Bind 256 flows in distinct buckets
        rng = random.Random(41)
        places = set()
        while len(places) < 256:
            address = rng.getrandbits(128)
            key = model.make_key(address, 7, model.KEY_UDP)
            place = model.crc16(key) & 0x3FF
            if place in places:
                continue
            places.add(place)
            lookup = table.lookup_outbound(address, 7, model.KEY_UDP, 0)
            self.assertEqual(lookup.outcome, Outcome.NEW)
            self.assertEqual(lookup.binding.index >> 8, 9)
        self.assertEqual(len({binding.index for binding in table.bindings()}), 256)
        lookup = table.lookup_outbound(rng.getrandbits(128), 7, model.KEY_UDP, 0)
        self.assertEqual(lookup.reason, Reason.POOL_EMPTY)

        # Free one by aging and bind again
        victim = table.bindings()[17]
        victim.expiry = 3
        self.assertEqual(table.age(3), [victim])
        lookup = table.lookup_outbound(rng.getrandbits(128), 7, model.KEY_UDP, 5)
        self.assertEqual((lookup.outcome, lookup.binding.index), (Outcome.NEW, victim.index))

    def test_hit_keeps_binding(self):
        table = model.BindingTable(model.case_config())
        table.sweep()
        first = table.lookup_outbound(99, 1234, model.KEY_TCP, 0, index=0x777)
        again = table.lookup_outbound(99, 1234, model.KEY_TCP, 10)
        self.assertEqual(again.outcome, Outcome.HIT)
        self.assertIs(again.binding, first.binding)
        self.assertEqual(again.binding.index, 0x777)
        other = table.lookup_outbound(99, 1234, model.KEY_UDP, 10)
        self.assertNotEqual(other.binding.index, 0x777)
        with self.assertRaises(ValueError):
            table.lookup_outbound(98, 1234, model.KEY_TCP, 0, index=0x777)

    def test_aging(self):
        config = model.case_config()
        config.tcp_timeout = 10
        config.udp_timeout = 63
        table = model.BindingTable(config)
        table.sweep()
        tcp = table.lookup_outbound(1, 1, model.KEY_TCP, 5).binding
        self.assertEqual(tcp.expiry, 15)
        self.assertEqual(table.expired(14), [])
        self.assertEqual(table.expired(15), [tcp])

        # Refresh by a hit, then check the removal window
        table.lookup_outbound(1, 1, model.KEY_TCP, 8)
        self.assertEqual(tcp.expiry, 18)
        self.assertFalse(model.expired(18, 17))
        self.assertTrue(model.expired(18, 18))
        self.assertFalse(model.overdue(18, 21))
        self.assertTrue(model.overdue(18, 22))

        # Wrap the tick count
        udp = table.lookup_outbound(2, 2, model.KEY_UDP, 120).binding
        self.assertEqual(udp.expiry, 55)
        self.assertFalse(model.expired(55, 127))
        self.assertFalse(model.expired(55, 54))
        self.assertTrue(model.expired(55, 55))
        self.assertTrue(model.expired(55, 118))
        self.assertFalse(model.expired(55, 119))

    def test_flush_and_enable(self):
        config = model.case_config()
        for entry, pool in enumerate(config.pools):
            pool.enable = entry in (0, 3)
        engine = model.Engine(config)
        engine.enable()
        self.assertEqual(sorted({index >> 8 for index in engine.table.free}), [0, 3])
        beat, _ = random_outbound(random.Random(42), PROTOCOL_TCP)
        self.assertEqual(engine.process(bytes(beat))[53], 0)
        self.assertEqual(len(engine.table.bindings()), 1)
        engine.disable()
        self.assertEqual((engine.table.bindings(), engine.table.free), ([], set()))
        self.assertEqual(engine.process(bytes(beat))[53], Reason.DISABLED)
        engine.enable()
        self.assertEqual(len(engine.table.free), 512)


class CaseFiles(unittest.TestCase):
    @staticmethod
    def words(name):
        lines = (ROOT / "tests" / "cases" / name).read_text().splitlines()
        return [int(line, 16) for line in lines if line and not line.startswith("//")]

    def test_files_match_generator(self):
        translate = "\n".join(generate_cases.translate_lines(generate_cases.build_records()))
        crc = "\n".join(generate_cases.crc_lines())
        self.assertEqual((ROOT / "tests" / "cases" / "translate.hex").read_text(), translate + "\n")
        self.assertEqual((ROOT / "tests" / "cases" / "crc.hex").read_text(), crc + "\n")

    def test_translate_records(self):
        config = model.case_config()
        words = self.words("translate.hex")
        self.assertTrue(all(len(f"{word:x}") <= 128 for word in words))
        records = [words[i:i + 3] for i in range(0, len(words), 3)]
        self.assertEqual(records[-1], [0, 0, 0])
        records = records[:-1]
        self.assertGreaterEqual(len(records), 400)

        # Replay every record through the model
        seen = set()
        identification = 0
        for ingress, binding, egress in records:
            self.assertNotEqual(ingress, 0)
            beat = model.word_to_beat(ingress)
            expected = model.expected_egress(beat, config, model.CaseBinding.from_word(binding))
            self.assertEqual(model.beat_to_word(expected), egress)
            reason = expected[53]
            if reason:
                self.assertEqual(binding, 0)
            seen.add((reason, beat[0] >> 4, model.classify(beat, config).key_protocol))
            checksum = field(expected, 48, 2)
            if not reason and checksum in (0x0000, 0xFFFF):
                seen.add(("checksum", checksum))

            # Expect identifications in file order
            if not reason and beat[0] >> 4 == 6:
                self.assertEqual(field(expected, 4, 2), identification)
                identification += 1
                if field(expected, 10, 2) == 0:
                    seen.add(("header checksum", 0))
        for reason in range(2, 13):
            self.assertTrue(any(entry[0] == reason for entry in seen), reason)
        for version in (4, 6):
            for key_protocol in (model.KEY_TCP, model.KEY_UDP):
                self.assertIn((0, version, key_protocol), seen)
        self.assertIn(("checksum", 0x0000), seen)
        self.assertIn(("checksum", 0xFFFF), seen)
        self.assertIn(("header checksum", 0), seen)

    def test_crc_records(self):
        words = self.words("crc.hex")
        pairs = [words[i:i + 2] for i in range(0, len(words), 2)]
        self.assertEqual(pairs[-1], [0, 0])
        pairs = pairs[:-1]
        self.assertGreaterEqual(len(pairs), 64)
        keys = [key for key, _ in pairs]
        self.assertIn(0, keys)
        self.assertIn((1 << model.KEY_BITS) - 1, keys)
        for key, crc in pairs:
            self.assertLess(key, 1 << model.KEY_BITS)
            self.assertEqual(model.crc16(key), crc)


# Report a plain count at the end

if __name__ == "__main__":
    result = unittest.main(verbosity=2, exit=False).result
    failed = len(result.failures) + len(result.errors)
    print(f"model: {result.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
