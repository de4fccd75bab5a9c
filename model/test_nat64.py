import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nat64
import make_cases
from make_cases import Builder, full_checksum
from nat64 import make_user, translate

MACS = bytes.fromhex("020000000001" "020000000002")

# 192.0.2.1 to 198.51.100.7, udp 4096 to 53, payload "abcd", 14 bytes of padding
UDP4 = MACS + bytes.fromhex(
    "0800"
    "45000020123400004011" "7c5d" "c0000201" "c6336407"
    "10000035000c" "3e9e" "61626364") + bytes(14)

UDP6 = MACS + bytes.fromhex(
    "86dd"
    "60000000000c1140" "0064ff9b0000000000000000c0000201" "0064ff9b0000000000000000" "0a010203"
    "10000035000c" "5cd5" "61626364") + bytes(14)

# 2001:db8::1 to 64:ff9b::198.51.100.7, udp 53 to 4096
UDP6_IN = MACS + bytes.fromhex(
    "86dd"
    "60000000000c1140" "20010db8000000000000000000000001" "0064ff9b0000000000000000c6336407"
    "00351000000c" "d2e5" "61626364")

UDP4_OUT = MACS + bytes.fromhex(
    "0800"
    "45000020000040004011" "048f" "0a010203" "c6336407"
    "20001000000c" "d4d0" "61626364")

ECHO4 = MACS + bytes.fromhex(
    "0800"
    "4500001c000000004001" "8ea5" "c0000201" "c6336407"
    "0800" "f7fc" "00010002") + bytes(18)

ECHO6_CHECKSUM = 0xB0B5

BINDING = 0x0A010203


def ones_complement_sum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(data[i] << 8 | data[i + 1] for i in range(0, len(data), 2))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


class Checksum(unittest.TestCase):
    def test_header_checksum(self):
        header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
        self.assertEqual(nat64.checksum(header), 0xB861)

    def test_incremental_never_negative_zero(self):
        self.assertEqual(nat64.update(0xDD2F, [0x5555], [0x3285]), 0x0000)

    def test_input_headers(self):
        self.assertEqual(ones_complement_sum(UDP4[14:34]), 0xFFFF)
        self.assertEqual(ones_complement_sum(ECHO4[14:34]), 0xFFFF)


class Translation(unittest.TestCase):
    def test_udp_grow(self):
        result = translate(UDP4, make_user(addr=BINDING))
        self.assertIsNone(result.drop)
        self.assertEqual(result.frame.hex(), UDP6.hex())
        self.assertEqual(result.user, make_user(addr=BINDING))

    def test_udp_zero_result_sent_as_ones(self):
        frame = UDP4[:40] + bytes.fromhex("e1c86162c039") + UDP4[46:]
        result = translate(frame, make_user(addr=BINDING))
        self.assertEqual(result.frame[60:62].hex(), "ffff")

    def test_udp_shrink_with_port(self):
        user = make_user(to_ipv4=1, port_en=1, port=0x2000, addr=BINDING)
        result = translate(UDP6_IN, user)
        self.assertEqual(result.frame.hex(), UDP4_OUT.hex())

    def test_echo_grow_with_identifier(self):
        result = translate(ECHO4, make_user(port_en=1, port=0x0100, addr=BINDING))
        frame = result.frame
        self.assertEqual(len(frame), len(ECHO4) + 20)
        self.assertEqual(frame[54:62].hex(), "8000%04x01000002" % ECHO6_CHECKSUM)

    def test_prefix_select(self):
        prefixes = (bytes(12), bytes.fromhex("20010db8000000000000aaaa"), bytes(12), bytes.fromhex("fd00000000000000000000bb"))
        result = translate(UDP4, make_user(src_sel=3, dst_sel=1, addr=BINDING), prefixes)
        self.assertEqual(result.frame[22:38].hex(), "fd00000000000000000000bbc0000201")
        self.assertEqual(result.frame[38:54].hex(), "20010db8000000000000aaaa0a010203")

    def test_other_protocol_carried(self):
        frame = bytearray(UDP4)
        frame[23] = 47
        out = translate(bytes(frame), make_user(port_en=1, port=7, addr=BINDING)).frame
        self.assertEqual(out[20], 47)
        self.assertEqual(out[54:66], UDP4[34:46])

    def test_pass_through(self):
        frame = UDP4[:15] + b"\x42" + UDP4[16:]
        result = translate(frame, make_user(translate=0, to_ipv4=1))
        self.assertEqual(result.frame, frame)
        self.assertIsNone(result.drop)


class Drops(unittest.TestCase):
    def assertDrop(self, frame, user, reason):
        result = translate(frame, user)
        self.assertIsNone(result.frame)
        self.assertEqual(result.drop, reason)
        self.assertFalse(result.two_pass)

    def test_zero_checksum_udp(self):
        frame = UDP4[:40] + bytes(2) + UDP4[42:]
        self.assertDrop(frame, make_user(addr=BINDING), nat64.ZERO_UDP)

    def test_fragment_before_zero_checksum(self):
        frame = bytearray(UDP4[:40] + bytes(2) + UDP4[42:])
        frame[20] = 0x20
        self.assertDrop(bytes(frame), make_user(), nat64.UNSUPPORTED)

    def test_direction_mismatch(self):
        self.assertDrop(UDP4, make_user(to_ipv4=1), nat64.UNSUPPORTED)
        self.assertDrop(UDP6_IN, make_user(to_ipv4=0), nat64.UNSUPPORTED)

    def test_bad_header_length(self):
        self.assertDrop(UDP4[:14] + b"\x44" + UDP4[15:], make_user(), nat64.UNSUPPORTED)

    def test_arp(self):
        self.assertDrop(MACS + bytes.fromhex("0806") + bytes(46), make_user(), nat64.UNSUPPORTED)

    def test_extension_header(self):
        frame = UDP6_IN[:20] + b"\x2c" + UDP6_IN[21:]
        self.assertDrop(frame, make_user(to_ipv4=1), nat64.UNSUPPORTED)


class Errors(unittest.TestCase):
    # (ICMPv4 type, code) -> (ICMPv6 type, code), typed from RFC 7915 section 4.2
    GROW = {(3, 0): (1, 0), (3, 1): (1, 0), (3, 2): (4, 1), (3, 3): (1, 4), (3, 4): (2, 0), (3, 5): (1, 0),
            (3, 9): (1, 1), (3, 10): (1, 1), (3, 13): (1, 1), (3, 15): (1, 1), (11, 0): (3, 0), (11, 1): (3, 1),
            (3, 14): None, (3, 16): None, (4, 0): None, (5, 1): None, (12, 1): None}
    # RFC 7915 section 5.2
    SHRINK = {(1, 0): (3, 1), (1, 1): (3, 10), (1, 2): (3, 1), (1, 3): (3, 1), (1, 4): (3, 3), (1, 5): None,
              (2, 0): (3, 4), (3, 0): (11, 0), (3, 1): (11, 1), (4, 1): (3, 2), (4, 2): None, (135, 0): None}

    def test_grow_types(self):
        build = Builder(11)
        for (kind, code), want in self.GROW.items():
            result = translate(build.ipv4_error(kind, code, (1000).to_bytes(4, "big")), make_user(addr=BINDING))
            if want is None:
                self.assertEqual(result.drop, nat64.UNSUPPORTED)
                self.assertFalse(result.two_pass)
            else:
                self.assertEqual(tuple(result.frame[54:56]), want, (kind, code))

    def test_shrink_types(self):
        build = Builder(12)
        for (kind, code), want in self.SHRINK.items():
            result = translate(build.ipv6_error(kind, code, (1500).to_bytes(4, "big")), make_user(to_ipv4=1))
            if want is None:
                self.assertEqual(result.drop, nat64.UNSUPPORTED)
            else:
                self.assertEqual(tuple(result.frame[34:36]), want, (kind, code))

    def test_mtu_and_pointer(self):
        build = Builder(13)
        cases = [(build.ipv4_error(3, 4, (1400).to_bytes(4, "big")), 0, 58, "0000058c"),
                 (build.ipv4_error(3, 4, (1000).to_bytes(4, "big")), 0, 58, "00000500"),
                 (build.ipv4_error(3, 2, bytes(4)), 0, 58, "00000006"),
                 (build.ipv4_error(12, 0, bytes([9, 0, 0, 0])), 0, 58, "00000006"),
                 (build.ipv4_error(12, 2, bytes([16, 0, 0, 0])), 0, 58, "00000018"),
                 (build.ipv6_error(2, 0, (1500).to_bytes(4, "big")), 1, 38, "000005c8"),
                 (build.ipv6_error(4, 0, (30).to_bytes(4, "big")), 1, 38, "10000000"),
                 (build.ipv6_error(4, 0, (7).to_bytes(4, "big")), 1, 38, "08000000")]
        for frame, to_ipv4, at, want in cases:
            result = translate(frame, make_user(to_ipv4=to_ipv4))
            self.assertEqual(result.frame[at:at + 4].hex(), want)
        dropped = translate(build.ipv4_error(12, 0, bytes([4, 0, 0, 0])), make_user())
        self.assertEqual(dropped.drop, nat64.UNSUPPORTED)
        dropped = translate(build.ipv6_error(4, 0, (0x106).to_bytes(4, "big")), make_user(to_ipv4=1))
        self.assertEqual(dropped.drop, nat64.UNSUPPORTED)

    def test_mtu_carry(self):
        frame = Builder(19).ipv4_error(3, 4, (65535).to_bytes(4, "big"))
        result = translate(frame, make_user())
        self.assertEqual(result.recirculated[58:62].hex(), "00010013")
        self.assertEqual(result.frame[58:62].hex(), "00010013")

    def test_mtu_saturation(self):
        build = Builder(21)
        for mtu, want in ((65535, 65515), (65536, 65516), (65554, 65534), (65555, 65535), (0x20000, 65535)):
            result = translate(build.ipv6_error(2, 0, mtu.to_bytes(4, "big")), make_user(to_ipv4=1))
            self.assertEqual(int.from_bytes(result.frame[38:42], "big"), want, mtu)

    def test_padded_embedded_packet(self):
        build = Builder(22)
        short = build.ipv4_error(11, 0, bytes(4), nat64.PROTO_UDP, present=19, pad=1)
        self.assertEqual(len(short), 62)
        short6 = build.ipv6_error(3, 0, bytes(4), nat64.PROTO_UDP, present=38, pad=2)
        port = build.ipv4_error(11, 0, bytes(4), nat64.PROTO_TCP, present=21, pad=3)
        for frame, user in ((short, make_user()), (short6, make_user(to_ipv4=1)), (port, make_user(port_en=1))):
            result = translate(frame, user)
            self.assertTrue(result.two_pass)
            self.assertEqual(result.drop, nat64.UNSUPPORTED)
        kept = build.ipv4_error(11, 0, bytes(4), nat64.PROTO_UDP, present=22, pad=3)
        out = translate(kept, make_user(port_en=1, port=0xBEEF)).frame
        self.assertEqual(len(out), len(kept) + 40)
        self.assertEqual(out[-3:], kept[-3:])
        self.assertEqual(out[102:104].hex(), "beef")

    def test_short_l4_header(self):
        build = Builder(23)
        for frame, to_ipv4 in ((make_cases.cut_short(build.ipv4_frame(64, nat64.PROTO_TCP), 12), 0),
                               (make_cases.cut_short(build.ipv4_frame(64, nat64.PROTO_UDP), 4), 0),
                               (make_cases.cut_short(build.ipv6_frame(90, nat64.PROTO_UDP), 6), 1)):
            self.assertEqual(translate(frame, make_user(to_ipv4=to_ipv4)).drop, nat64.UNSUPPORTED)

    def test_inner_options_window(self):
        build = Builder(20)
        kept = translate(build.ipv4_error(3, 3, bytes(4), nat64.PROTO_UDP, present=40, inner_options=12), make_user())
        self.assertIsNone(kept.drop)
        self.assertEqual(len(kept.frame), 14 + 40 + 8 + 40 + 8)
        for tags, options in ((0, 16), (1, 12), (2, 8)):
            frame = build.ipv4_error(3, 3, bytes(4), nat64.PROTO_UDP, present=28 + options, tags=tags,
                                     inner_options=options)
            result = translate(frame, make_user())
            self.assertTrue(result.two_pass)
            self.assertEqual(result.drop, nat64.UNSUPPORTED)
        echo = build.ipv4_error(3, 1, bytes(4), nat64.PROTO_ICMP, present=40, inner_options=12)
        self.assertIsNone(translate(echo, make_user()).drop)
        self.assertEqual(translate(echo, make_user(port_en=1)).drop, nat64.UNSUPPORTED)

    def test_minimum_error_grow(self):
        frame = Builder(14).ipv4_error(3, 3, bytes(4), nat64.PROTO_UDP)
        self.assertEqual(len(frame), 70)
        user = make_user(port_en=1, port=0x1234, src_sel=1, dst_sel=2, addr=BINDING)
        prefixes = tuple(bytes([i]) * 12 for i in range(4))
        result = translate(frame, user, prefixes)
        self.assertTrue(result.two_pass)
        self.assertEqual(result.user, user | 4)
        self.assertEqual(len(result.recirculated), 90)
        out = result.frame
        self.assertEqual(len(out), 110)
        self.assertEqual(out[18:20].hex(), "0038")
        self.assertEqual(out[70:86], bytes([2]) * 12 + bytes.fromhex("0a010203"))
        self.assertEqual(out[86:102], bytes([1]) * 12 + frame[58:62])
        self.assertEqual(out[102:104].hex(), "1234")
        self.assertEqual(out[106:110], frame[66:70])
        pseudo = out[22:54] + (56).to_bytes(4, "big") + bytes([0, 0, 0, 58])
        self.assertEqual(ones_complement_sum(pseudo + out[54:110]), 0xFFFF)

    def test_minimum_error_shrink(self):
        frame = Builder(15).ipv6_error(1, 4, bytes(4), nat64.PROTO_TCP)
        self.assertEqual(len(frame), 110)
        user = make_user(to_ipv4=1, port_en=1, port=0x4321, addr=BINDING)
        out = translate(frame, user).frame
        self.assertEqual(len(out), 70)
        self.assertEqual(out[16:18].hex(), "0038")
        self.assertEqual(ones_complement_sum(out[14:34]), 0xFFFF)
        self.assertEqual(ones_complement_sum(out[42:62]), 0xFFFF)
        self.assertEqual(out[54:58], frame[82:86])
        self.assertEqual(out[58:62].hex(), "0a010203")
        self.assertEqual(out[64:66].hex(), "4321")
        self.assertEqual(ones_complement_sum(out[34:70]), 0xFFFF)

    def test_inner_echo(self):
        grow = Builder(17).ipv4_error(11, 0, bytes(4), nat64.PROTO_ICMP, present=36)
        out = translate(grow, make_user(port_en=1, port=0xBEEF)).frame
        self.assertEqual(out[102:104], grow[62:64])
        self.assertEqual(out[106:108].hex(), "beef")
        shrink = Builder(18).ipv6_error(3, 0, bytes(4), nat64.PROTO_ICMPV6, present=56)
        out = translate(shrink, make_user(to_ipv4=1, port_en=1, port=0xBEEF)).frame
        self.assertEqual(out[62:70], shrink[102:110])

    def test_inner_fragment(self):
        frame = Builder(16).ipv4_error(3, 3, bytes(4), nat64.PROTO_UDP, inner_fragment=0x2000)
        result = translate(frame, make_user())
        self.assertTrue(result.two_pass)
        self.assertEqual(result.drop, nat64.UNSUPPORTED)

    def test_builder_checksums(self):
        segment = UDP6[54:66]
        self.assertEqual(full_checksum(nat64.PROTO_UDP, segment, UDP6[22:38], UDP6[38:54]), 0x5CD5)


class LaneCases(unittest.TestCase):
    def test_checksum_beyond_first_beat(self):
        reached = set()
        for case in make_cases.lanes_set(13):
            l3, ethertype = nat64.find_l3(case.frame)
            if ethertype != nat64.ETHERTYPE_IPV4:
                continue
            protocol = case.frame[l3 + 9]
            at = l3 + 4 * (case.frame[l3] & 15) + nat64.CHECKSUM_OFFSET.get(protocol, 0)
            if at >= 64:
                reached.add(((l3 - 14) // 4, protocol))
        for tags in range(3):
            for protocol in (nat64.PROTO_TCP, nat64.PROTO_UDP, nat64.PROTO_ICMP):
                self.assertIn((tags, protocol), reached)

    def test_zero_results(self):
        zeros = 0
        for case in make_cases.lanes_set(13):
            result = translate(case.frame, case.user)
            self.assertIsNone(result.drop)
            if result.two_pass:
                continue
            l3, ethertype = nat64.find_l3(case.frame)
            if ethertype == nat64.ETHERTYPE_IPV6:
                at = l3 + 40 + nat64.CHECKSUM_OFFSET[case.frame[l3 + 6]]
            else:
                at = l3 + 4 * (case.frame[l3] & 15) + nat64.CHECKSUM_OFFSET[case.frame[l3 + 9]]
            out_l3, out_type = nat64.find_l3(result.frame)
            protocol = result.frame[out_l3 + 6] if out_type == nat64.ETHERTYPE_IPV6 else result.frame[out_l3 + 9]
            out_at = out_l3 + (40 if out_type == nat64.ETHERTYPE_IPV6 else 20) + nat64.CHECKSUM_OFFSET[protocol]
            if at >= 62 and nat64.get16(result.frame, out_at) == (0xFFFF if protocol == nat64.PROTO_UDP else 0):
                zeros += 1
        self.assertGreaterEqual(zeros, 10)

    def test_carry_entries_every_index(self):
        for entry in make_cases.CARRY_ENTRIES:
            places = {index for table in make_cases.CARRY_TABLES for index in range(4) if table[index] == entry}
            self.assertEqual(places, set(range(4)))

    def test_carry_pairs(self):
        sums = [int.from_bytes(entry[0:2], "big") + int.from_bytes(entry[2:4], "big") for entry in make_cases.CARRY_ENTRIES[1:]]
        self.assertEqual(sums, [0x10000, 0x107FF, 0x1000F])


if __name__ == "__main__":
    unittest.main()
