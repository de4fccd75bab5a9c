#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nat64
from nat64 import (CHECKSUM_OFFSET, DEFAULT_PREFIXES, ETHERTYPE_IPV4, ETHERTYPE_IPV6, PROTO_ICMP, PROTO_ICMPV6, PROTO_TCP,
                   PROTO_UDP, UNSUPPORTED, ZERO_UDP, checksum, get16, make_user, put16, words)

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

PFX_PREFIXES = tuple(bytes.fromhex(p) for p in (
    "20010db80000000000000000",
    "fd123456789abcde00f01122",
    "0064ff9b0001000000000000",
    "20010db8012345670089abcd",
))

MASK64 = (1 << 64) - 1


class Random:
    """splitmix64, so that the case files never depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, n):
        return self.next64() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def bits(self, n):
        return self.next64() >> (64 - n)

    def data(self, n):
        return bytes(self.bits(8) for _ in range(n))

    def choice(self, items):
        return items[self.below(len(items))]

    def chance(self, percent):
        return self.below(100) < percent


class Case:
    def __init__(self, frame, user, expect):
        self.frame = bytes(frame)
        self.user = user
        self.expect = expect


# PACKET BUILDING

def pseudo_header(source, destination, protocol, length):
    if len(source) == 4:
        return source + destination + bytes([0, protocol]) + length.to_bytes(2, "big")
    return source + destination + length.to_bytes(4, "big") + bytes([0, 0, 0, protocol])


def full_checksum(protocol, segment, source, destination):
    at = CHECKSUM_OFFSET[protocol]
    data = bytearray(segment)
    data[at:at + 2] = b"\0\0"
    if protocol != PROTO_ICMP:
        data = pseudo_header(source, destination, protocol, len(segment)) + data
    value = checksum(data)
    if protocol == PROTO_UDP and value == 0:
        value = 0xFFFF
    return value


def seal(protocol, segment, source, destination):
    data = bytearray(segment)
    at = CHECKSUM_OFFSET[protocol]
    put16(data, at, full_checksum(protocol, data, source, destination))
    return bytes(data)


def ipv4_packet(protocol, segment, source, destination, tos=0, ttl=64, ident=0, fragment=0x4000,
                options=b"", version=4, total=None):
    header_length = 20 + len(options)
    if total is None:
        total = header_length + len(segment)
    header = bytearray([version << 4 | header_length // 4 & 15, tos]) + total.to_bytes(2, "big")
    header += ident.to_bytes(2, "big") + fragment.to_bytes(2, "big") + bytes([ttl, protocol, 0, 0])
    header += source + destination + options
    put16(header, 10, checksum(header))
    return bytes(header) + segment


def ipv6_packet(next_header, segment, source, destination, tclass=0, flow=0, hop=64, length=None):
    if length is None:
        length = len(segment)
    first = 0x60000000 | tclass << 20 | flow
    return first.to_bytes(4, "big") + length.to_bytes(2, "big") + bytes([next_header, hop]) + source + destination + segment


class Builder:
    def __init__(self, seed):
        self.rng = Random(seed)

    # FIELDS

    def mac(self):
        return bytes([self.rng.bits(8) & 0xFC]) + self.rng.data(5)

    def ethernet(self, tags, ethertype):
        header = self.mac() + self.mac()
        tpids = [0x88A8, 0x8100] if tags == 2 and self.rng.chance(50) else [0x8100] * tags
        for tpid in tpids:
            header += tpid.to_bytes(2, "big") + self.rng.bits(16).to_bytes(2, "big")
        return header + ethertype.to_bytes(2, "big")

    def ipv4_address(self):
        return bytes([self.rng.choice([192, 198, 203, 100, 10, 172])]) + self.rng.data(3)

    def ipv6_source(self):
        return bytes.fromhex("20010db8") + self.rng.data(12)

    def ipv6_translated(self):
        return DEFAULT_PREFIXES[0] + self.ipv4_address()

    def user(self, to_ipv4, **fixed):
        fields = dict(translate=1, to_ipv4=to_ipv4, port_en=self.rng.bits(1), src_sel=self.rng.bits(2),
                      dst_sel=self.rng.bits(2), port=self.rng.bits(16), addr=int.from_bytes(self.ipv4_address(), "big"))
        fields.update(fixed)
        return make_user(**fields)

    def ipv4_options(self, length):
        if length == 0:
            return b""
        if length >= 4 and self.rng.chance(50):
            return bytes([148, 4, 0, 0]) + bytes([1]) * (length - 4)
        return bytes([1]) * (length - 1) + bytes([0])

    # L4 SEGMENTS

    def segment(self, protocol, length, source, destination, echo=None):
        if protocol == PROTO_UDP:
            data = self.rng.bits(16).to_bytes(2, "big") + self.rng.bits(16).to_bytes(2, "big")
            data += length.to_bytes(2, "big") + bytes(2) + self.rng.data(length - 8)
        elif protocol == PROTO_TCP:
            data = self.rng.bits(16).to_bytes(2, "big") + self.rng.bits(16).to_bytes(2, "big") + self.rng.data(8)
            data += bytes([0x50, self.rng.choice([0x02, 0x10, 0x18, 0x11, 0x12])]) + self.rng.data(2) + bytes(4)
            data += self.rng.data(length - 20)
        else:
            if echo is None:
                echo = self.rng.choice([8, 0]) if protocol == PROTO_ICMP else self.rng.choice([128, 129])
            data = bytes([echo, 0, 0, 0]) + self.rng.data(4) + self.rng.data(length - 8)
        return seal(protocol, data, source, destination)

    # FRAMES

    def ipv4_frame(self, size, protocol, tags=0, options=0, pad=0, zero_udp=False, fragment=0x4000, **fields):
        l3 = 14 + 4 * tags
        source, destination = self.ipv4_address(), self.ipv4_address()
        segment = self.segment(protocol, size - l3 - 20 - options - pad, source, destination)
        if zero_udp:
            segment = segment[:6] + bytes(2) + segment[8:]
        packet = ipv4_packet(protocol, segment, source, destination, tos=self.rng.bits(8), ttl=self.rng.between(1, 255),
                             ident=self.rng.bits(16), fragment=fragment, options=self.ipv4_options(options), **fields)
        return self.ethernet(tags, ETHERTYPE_IPV4) + packet + self.rng.data(pad)

    def ipv6_frame(self, size, next_header, tags=0, pad=0, protocol=None):
        l3 = 14 + 4 * tags
        source, destination = self.ipv6_source(), self.ipv6_translated()
        segment = self.segment(protocol or next_header, size - l3 - 40 - pad, source, destination)
        packet = ipv6_packet(next_header, segment, source, destination, tclass=self.rng.bits(8),
                             flow=self.rng.bits(20), hop=self.rng.between(1, 255))
        return self.ethernet(tags, ETHERTYPE_IPV6) + packet + self.rng.data(pad)

    def ipv4_inner(self, protocol, present, options=0, fragment=0x4000, destination=None, version=4):
        """IPv4 packet sent earlier by the translator, cut to its first present bytes."""
        source = destination or self.ipv4_address()
        remote = self.ipv4_address()
        smallest = 20 + options + (20 if protocol == PROTO_TCP else 8)
        length = self.rng.between(max(present, smallest), 1400) - 20 - options
        segment = self.segment(protocol if protocol in (PROTO_TCP, PROTO_UDP, PROTO_ICMP) else PROTO_UDP,
                               length, source, remote, echo=8)
        packet = ipv4_packet(protocol, segment, source, remote, tos=self.rng.bits(8), ttl=self.rng.between(1, 64),
                             ident=self.rng.bits(16), fragment=fragment, options=self.ipv4_options(options),
                             version=version)
        return packet[:present]

    def ipv6_inner(self, next_header, present):
        source, destination = self.ipv6_source(), self.ipv6_translated()
        protocol = next_header if next_header in (PROTO_TCP, PROTO_UDP, PROTO_ICMPV6) else PROTO_UDP
        length = self.rng.between(max(present - 40, 20 if protocol == PROTO_TCP else 8), 1400)
        segment = self.segment(protocol, length, source, destination, echo=128)
        packet = ipv6_packet(next_header, segment, source, destination, tclass=self.rng.bits(8),
                             flow=self.rng.bits(20), hop=self.rng.between(1, 64))
        return packet[:present]

    def ipv4_error(self, kind, code, rest, inner_protocol=PROTO_UDP, present=28, tags=0, options=0,
                   inner_options=0, inner_fragment=0x4000, inner_version=4, pad=0):
        router, translator = self.ipv4_address(), self.ipv4_address()
        inner = self.ipv4_inner(inner_protocol, present, inner_options, inner_fragment, translator, inner_version)
        message = seal(PROTO_ICMP, bytes([kind, code, 0, 0]) + rest + inner, router, translator)
        packet = ipv4_packet(PROTO_ICMP, message, router, translator, tos=self.rng.bits(8), ttl=self.rng.between(1, 255),
                             ident=self.rng.bits(16), fragment=0, options=self.ipv4_options(options))
        return self.ethernet(tags, ETHERTYPE_IPV4) + packet + self.rng.data(pad)

    def ipv6_error(self, kind, code, rest, inner_next_header=PROTO_UDP, present=48, tags=0, pad=0):
        router, host = self.ipv6_translated(), self.ipv6_source()
        inner = self.ipv6_inner(inner_next_header, present)
        message = seal(PROTO_ICMPV6, bytes([kind, code, 0, 0]) + rest + inner, router, host)
        packet = ipv6_packet(PROTO_ICMPV6, message, router, host, tclass=self.rng.bits(8), hop=self.rng.between(1, 255))
        return self.ethernet(tags, ETHERTYPE_IPV6) + packet + self.rng.data(pad)


def reseal(frame):
    """Recomputes the L4 checksum of an IP frame whose payload was edited."""
    data = bytearray(frame)
    l3, ethertype = nat64.find_l3(data)
    if ethertype == ETHERTYPE_IPV4:
        l4 = l3 + 4 * (data[l3] & 15)
        end = l3 + get16(data, l3 + 2)
        protocol = data[l3 + 9]
        source, destination = bytes(data[l3 + 12:l3 + 16]), bytes(data[l3 + 16:l3 + 20])
    else:
        l4 = l3 + 40
        end = l4 + get16(data, l3 + 4)
        protocol = data[l3 + 6]
        source, destination = bytes(data[l3 + 8:l3 + 24]), bytes(data[l3 + 24:l3 + 40])
    data[l4:end] = seal(protocol, data[l4:end], source, destination)
    return bytes(data)


def zero_result(frame, user, prefixes=DEFAULT_PREFIXES):
    """Edits one payload word so that the translated L4 checksum comes out as 0x0000 (0xFFFF for UDP)."""
    data = bytearray(frame)
    l3, ethertype = nat64.find_l3(data)
    header = 4 * (data[l3] & 15) if ethertype == ETHERTYPE_IPV4 else 40
    protocol = data[l3 + 9] if ethertype == ETHERTYPE_IPV4 else data[l3 + 6]
    at = l3 + header + nat64.L4_HEADER_BYTES[protocol] + 2
    for _ in range(4):
        result = nat64.translate(bytes(data), user, prefixes)
        out_l3, _ = nat64.find_l3(result.frame)
        out_header = 40 if ethertype == ETHERTYPE_IPV4 else 20
        protocol_out = nat64.PROTO_ICMP if protocol == PROTO_ICMPV6 else protocol
        value = get16(result.frame, out_l3 + out_header + CHECKSUM_OFFSET[protocol_out])
        if value in (0, 0xFFFF) and (value == 0) == (protocol != PROTO_UDP):
            return bytes(data)
        total = get16(data, at) + value
        put16(data, at, (total & 0xFFFF) + (total >> 16))
        data = bytearray(reseal(data))
    raise ValueError("no zero checksum reached")


# CASE SETS

def workload_set(to_ipv4, seed):
    build = Builder(seed)
    cases = []
    for _ in range(28):
        error_at = build.rng.below(7)
        for slot in range(7):
            if slot == error_at and not to_ipv4:
                code = build.rng.choice([0, 1, 3, 13])
                frame = build.ipv4_error(3, code, bytes(4), build.rng.choice([PROTO_UDP, PROTO_TCP]))
                cases.append(Case(frame, build.user(0), "two_pass"))
            elif slot == error_at:
                code = build.rng.choice([0, 1, 2, 3, 4])
                frame = build.ipv6_error(1, code, bytes(4), build.rng.choice([PROTO_UDP, PROTO_TCP]))
                cases.append(Case(frame, build.user(1), "two_pass"))
            elif not to_ipv4:
                tags = build.rng.choice([0, 0, 0, 1, 2])
                frame = build.ipv4_frame(64, build.rng.choice([PROTO_UDP, PROTO_TCP]), tags)
                cases.append(Case(frame, build.user(0), "out"))
            else:
                # A 64-byte frame has no room for an IPv6 TCP header
                next_header = PROTO_ICMPV6 if build.rng.chance(25) else PROTO_UDP
                frame = build.ipv6_frame(64, next_header)
                cases.append(Case(frame, build.user(1), "out"))
    return cases


def single_pass_ipv4(build, size, counter):
    tags = build.rng.below(3)
    choices = [p for p in (PROTO_TCP, PROTO_UDP, PROTO_ICMP) if 14 + 4 * tags + 20 + (20 if p == PROTO_TCP else 8) <= size]
    protocol = build.rng.choice(choices)
    room = size - 14 - 4 * tags - 20 - (20 if protocol == PROTO_TCP else 8)
    options = 0
    if counter % 3 == 2:
        options = min(4 * (1 + counter // 3 % 10), room // 4 * 4)
    pad = 0
    if size <= 80 and build.rng.chance(30):
        pad = build.rng.between(0, room - options)
    return build.ipv4_frame(size, protocol, tags, options, pad)


def single_pass_ipv6(build, size):
    tags = build.rng.choice([t for t in range(3) if 14 + 4 * t + 48 <= size])
    choices = [p for p in (PROTO_TCP, PROTO_UDP, PROTO_ICMPV6) if 14 + 4 * tags + 40 + (20 if p == PROTO_TCP else 8) <= size]
    next_header = build.rng.choice(choices)
    room = size - 14 - 4 * tags - 40 - (20 if next_header == PROTO_TCP else 8)
    pad = build.rng.between(0, room) if size <= 80 and build.rng.chance(30) else 0
    return build.ipv6_frame(size, next_header, tags, pad)


def sizes_set(seed):
    build = Builder(seed)
    cases = []
    spread = [211, 256, 300, 383, 512, 577, 640, 777, 1000, 1023, 1024, 1100, 1279, 1280, 1294,
              1400, 1499, 1500, 1514, 1518, 1522, 1525, 1526]
    for counter, size in enumerate(list(range(60, 201)) + spread):
        cases.append(Case(single_pass_ipv4(build, size, counter), build.user(0), "out"))
        if size >= 62:
            cases.append(Case(single_pass_ipv6(build, size), build.user(1), "out"))
    return cases


def small_set(seed):
    build = Builder(seed)
    cases = []
    for counter, size in enumerate(range(65, 97)):
        if build.rng.chance(50):
            cases.append(Case(single_pass_ipv4(build, size, counter), build.user(0), "out"))
            cases.append(Case(single_pass_ipv6(build, size), build.user(1), "out"))
        else:
            cases.append(Case(single_pass_ipv6(build, size), build.user(1), "out"))
            cases.append(Case(single_pass_ipv4(build, size, counter), build.user(0), "out"))
    return cases


def errors_set(seed):
    build = Builder(seed)
    cases = []

    def grow(frame, expect, **fixed):
        cases.append(Case(frame, build.user(0, **fixed), expect))

    def shrink(frame, expect, **fixed):
        cases.append(Case(frame, build.user(1, **fixed), expect))

    # icmpv4 destination unreachable, every code
    for code in range(16):
        rest = (0 if code != 4 else 1400).to_bytes(4, "big")
        grow(build.ipv4_error(3, code, rest, build.rng.choice([PROTO_UDP, PROTO_TCP, PROTO_ICMP])),
             "unsupported" if code == 14 else "two_pass")
    grow(build.ipv4_error(3, 16, bytes(4)), "unsupported")

    # frag-needed mtu
    for mtu in (0, 576, 1260, 1261, 1480, 9000, 65535):
        grow(build.ipv4_error(3, 4, mtu.to_bytes(4, "big"), PROTO_TCP, present=48), "two_pass")

    # time exceeded and parameter problem
    for code in (0, 1):
        grow(build.ipv4_error(11, code, bytes(4), PROTO_UDP, present=build.rng.between(28, 120)), "two_pass")
    for code in (0, 1, 2, 3):
        for pointer in range(0, 24):
            mapped = code in (0, 2) and pointer in nat64.POINTER_4TO6
            if code in (1, 3) and pointer > 1:
                continue
            grow(build.ipv4_error(12, code, bytes([pointer, 0, 0, 0]), PROTO_UDP),
                 "two_pass" if mapped else "unsupported")

    # other icmpv4 types
    for kind in (4, 5, 9, 10, 13, 14, 15, 17, 18, 30):
        grow(build.ipv4_error(kind, 0, bytes(4)), "unsupported")

    # icmpv4 error shapes
    for options in (4, 20, 40):
        grow(build.ipv4_error(11, 0, bytes(4), PROTO_UDP, options=options), "two_pass")
    for inner_options in (4, 12, 40):
        grow(build.ipv4_error(3, 3, bytes(4), PROTO_UDP, present=28 + inner_options, inner_options=inner_options),
             "two_pass" if inner_options <= 12 else "inner_unsupported")
    for tags in (1, 2):
        grow(build.ipv4_error(3, 1, bytes(4), PROTO_TCP, present=60, tags=tags), "two_pass")
    for present in (29, 47, 100, 547, 548):
        grow(build.ipv4_error(3, 3, bytes(4), build.rng.choice([PROTO_UDP, PROTO_TCP, PROTO_ICMP]), present=present),
             "two_pass", port_en=1)
    grow(build.ipv4_error(11, 0, bytes(4), PROTO_ICMP, present=84), "two_pass", port_en=1)
    grow(build.ipv4_error(11, 0, bytes(4), PROTO_ICMP, present=84), "two_pass", port_en=0)

    # inner zero udp checksum is never looked at
    frame = bytearray(build.ipv4_error(3, 3, bytes(4), PROTO_UDP, present=36))
    frame[68:70] = b"\0\0"
    put16(frame, 36, 0)
    put16(frame, 36, checksum(frame[34:]))
    grow(frame, "two_pass", port_en=1)

    # icmpv4 error with an inner packet it cannot carry
    grow(build.ipv4_error(3, 3, bytes(4), PROTO_UDP, inner_fragment=0x2000), "inner_unsupported")
    grow(build.ipv4_error(3, 3, bytes(4), PROTO_UDP, inner_fragment=0x0010), "inner_unsupported")
    grow(build.ipv4_error(3, 2, bytes(4), 47), "two_pass", port_en=1)
    grow(build.ipv4_error(3, 3, bytes(4), PROTO_UDP, inner_version=6), "inner_unsupported")

    # icmpv6 destination unreachable, every code
    for code in range(8):
        shrink(build.ipv6_error(1, code, bytes(4), build.rng.choice([PROTO_UDP, PROTO_TCP, PROTO_ICMPV6])),
               "two_pass" if code <= 4 else "unsupported")

    # packet too big, the largest recirculated pass among them
    for mtu, present in ((1280, 1232), (1500, 48), (1280, 200), (9000, 1000), (1300, 1232)):
        frame = build.ipv6_error(2, 0, mtu.to_bytes(4, "big"), PROTO_TCP, present=present)
        shrink(frame, "two_pass")
    assert len(cases[-1].frame) == 1294

    # time exceeded and parameter problem
    for code in (0, 1):
        shrink(build.ipv6_error(3, code, bytes(4), PROTO_UDP, present=build.rng.between(48, 200)), "two_pass")
    for code in (0, 1, 2, 3):
        for pointer in list(range(0, 42)) + [1000]:
            if code != 0 and pointer > 6:
                continue
            mapped = (code == 0 and pointer in nat64.POINTER_6TO4) or code == 1
            shrink(build.ipv6_error(4, code, pointer.to_bytes(4, "big"), PROTO_UDP),
                   "two_pass" if mapped else "unsupported")

    # other icmpv6 types
    for kind in (0, 5, 100, 127, 130, 133, 134, 135, 136, 137, 143, 200, 255):
        shrink(build.ipv6_error(kind, 0, bytes(4)), "unsupported")

    # icmpv6 error shapes
    for tags in (1, 2):
        shrink(build.ipv6_error(1, 4, bytes(4), PROTO_UDP, present=90, tags=tags), "two_pass")
    for present in (48, 49, 77, 300):
        shrink(build.ipv6_error(1, 4, bytes(4), build.rng.choice([PROTO_UDP, PROTO_TCP, PROTO_ICMPV6]),
                                present=present), "two_pass", port_en=1)

    # icmpv6 error with an inner packet it cannot carry
    for next_header in (0, 43, 44, 60):
        shrink(build.ipv6_error(1, 4, bytes(4), next_header, present=80), "inner_unsupported")

    # zero-checksum udp
    for size in (60, 64, 200, 1526):
        grow(build.ipv4_frame(size, PROTO_UDP, build.rng.below(3), zero_udp=True), "zero_udp")
    grow(build.ipv4_frame(90, PROTO_UDP, 0, options=8, zero_udp=True), "zero_udp")

    # fragments
    for fragment in (0x2000, 0x0001, 0x00B9, 0x2010, 0x6000, 0x1FFF):
        grow(build.ipv4_frame(100, build.rng.choice([PROTO_UDP, PROTO_TCP]), fragment=fragment), "unsupported")
    grow(build.ipv4_frame(100, PROTO_UDP, fragment=0x2000, zero_udp=True), "unsupported")
    grow(build.ipv4_frame(100, PROTO_UDP, fragment=0x0000), "out")

    # extension headers and other next headers
    for next_header in (0, 43, 44, 50, 51, 59, 60, 135, 1, 4, 41, 132):
        shrink(build.ipv6_frame(120, next_header, build.rng.below(3), protocol=PROTO_UDP), "unsupported")

    # other ipv4 protocols are carried without an l4 update
    for protocol in (0, 2, 4, 41, 47, 50, 58, 132):
        frame = bytearray(build.ipv4_frame(100, PROTO_UDP))
        frame[23] = protocol
        put16(frame, 24, 0)
        put16(frame, 24, checksum(frame[14:34]))
        grow(frame, "out", port_en=1)

    # bad version and header length
    for ihl in (0, 1, 4):
        frame = bytearray(build.ipv4_frame(100, PROTO_UDP))
        frame[14] = 0x40 | ihl
        grow(frame, "unsupported")
    for version in (0, 5, 6, 15):
        frame = bytearray(build.ipv4_frame(100, PROTO_UDP))
        frame[14] = version << 4 | 5
        grow(frame, "unsupported")
    for version in (4, 0, 7):
        frame = bytearray(build.ipv6_frame(100, PROTO_UDP))
        frame[14] = version << 4 | frame[14] & 15
        shrink(frame, "unsupported")

    # direction mismatch
    for size in (64, 300):
        shrink(build.ipv4_frame(size, PROTO_UDP), "unsupported")
        grow(build.ipv6_frame(size, PROTO_UDP), "unsupported")
    shrink(build.ipv4_error(3, 3, bytes(4)), "unsupported")
    grow(build.ipv6_error(1, 4, bytes(4)), "unsupported")

    # non-ip ethertypes
    for tags, ethertype in ((0, 0x0806), (0, 0x88CC), (1, 0x0806), (2, 0x88F7), (0, 0x8847), (0, 0x86DE)):
        frame = build.ethernet(tags, ethertype) + build.rng.data(46)
        grow(frame, "unsupported")
        shrink(frame, "unsupported")
    frame = build.ethernet(2, 0x8100) + build.rng.data(60)
    grow(frame, "unsupported")

    # pass through
    passes = [build.ipv4_frame(64, PROTO_UDP), build.ipv6_frame(100, PROTO_TCP), build.ipv4_error(3, 3, bytes(4)),
              build.ipv6_error(2, 0, (1500).to_bytes(4, "big")), build.ethernet(1, 0x0806) + build.rng.data(46),
              build.ipv4_frame(200, PROTO_UDP, zero_udp=True), build.ipv4_frame(1526, PROTO_TCP, tags=2)]
    bad = bytearray(build.ipv4_frame(80, PROTO_TCP))
    bad[14] = 0x43
    passes.append(bad)
    for frame in passes:
        cases.append(Case(frame, build.user(build.rng.bits(1), translate=0), "pass"))

    # embedded header and rewritten identifier at the edge of the first window
    for tags, inner_options, expect in ((1, 8, "two_pass"), (1, 12, "inner_unsupported"), (2, 4, "two_pass"),
                                        (2, 8, "inner_unsupported")):
        grow(build.ipv4_error(3, 3, bytes(4), PROTO_UDP, present=28 + inner_options, tags=tags,
                              inner_options=inner_options), expect, port_en=1)
    for inner_options, expect in ((8, "two_pass"), (12, "inner_unsupported")):
        grow(build.ipv4_error(3, 1, bytes(4), PROTO_ICMP, present=28 + inner_options, inner_options=inner_options),
             expect, port_en=1)

    # 32-bit fields of the error header
    grow(build.ipv4_error(3, 4, (65516).to_bytes(4, "big"), PROTO_UDP), "two_pass")
    shrink(build.ipv6_error(4, 0, (0x106).to_bytes(4, "big"), PROTO_UDP), "unsupported")
    shrink(build.ipv6_error(1, 0, bytes(4), PROTO_ICMPV6, present=56), "two_pass", port_en=1)

    # embedded packets cut short after their header
    for protocol, present, port_en, expect in ((PROTO_UDP, 20, 0, "two_pass"), (PROTO_TCP, 21, 1, "inner_unsupported"),
                                               (PROTO_TCP, 22, 1, "two_pass"), (PROTO_ICMP, 20, 1, "inner_unsupported"),
                                               (PROTO_ICMP, 25, 1, "inner_unsupported"),
                                               (PROTO_ICMP, 26, 1, "two_pass"), (PROTO_ICMP, 21, 0, "two_pass")):
        grow(build.ipv4_error(11, 0, bytes(4), protocol, present=present), expect, port_en=port_en)
    for next_header, present, port_en, expect in ((PROTO_UDP, 40, 0, "two_pass"), (PROTO_UDP, 43, 1, "inner_unsupported"),
                                                  (PROTO_TCP, 44, 1, "two_pass"), (PROTO_ICMPV6, 41, 1, "two_pass")):
        shrink(build.ipv6_error(3, 0, bytes(4), next_header, present=present), expect, port_en=port_en)

    # port and identifier in the second beat, behind tags and long options
    for counter in range(32):
        tags = counter % 3
        options = build.rng.between(7 - tags, 10) * 4
        protocol = (PROTO_TCP, PROTO_UDP, PROTO_ICMP)[counter // 3 % 3]
        size = build.rng.between(449, 1526) if counter % 4 == 0 else build.rng.between(140, 448)
        grow(build.ipv4_frame(size, protocol, tags, options), "out", port_en=1)

    # translated checksum of zero in the second beat, each after a udp pass
    for counter in range(24):
        tags = counter % 3
        size = build.rng.between(449, 1400) if counter % 3 == 0 else build.rng.between(100, 448)
        grow(build.ipv4_frame(build.rng.between(80, 300), PROTO_UDP, tags), "out")
        if counter % 2 == 0:
            options = build.rng.between(4 - tags, 10) * 4
            frame = build.ipv4_frame(size, build.rng.choice([PROTO_TCP, PROTO_ICMP]), tags, options)
            user = build.user(0)
        else:
            frame = build.ipv6_frame(size, build.rng.choice([PROTO_TCP, PROTO_ICMPV6]), tags)
            user = build.user(1)
        cases.append(Case(zero_result(frame, user), user, "out"))
    for counter in range(6):
        tags = 2 - counter % 3
        if counter < 3:
            user = build.user(0)
            frame = build.ipv4_frame(build.rng.between(100, 900), PROTO_UDP, tags, build.rng.between(7, 10) * 4)
        else:
            user = build.user(1)
            frame = build.ipv6_frame(build.rng.between(100, 900), PROTO_UDP, tags)
        cases.append(Case(zero_result(frame, user), user, "out"))

    # large errors of eight beats and more, both directions
    for present, tags in ((421, 0), (700, 2), (1000, 1), (1212, 0), (1208, 1)):
        grow(build.ipv4_error(3, build.rng.choice([0, 1, 3]), bytes(4), build.rng.choice([PROTO_UDP, PROTO_TCP, PROTO_ICMP]),
                              present=min(present, 1212 - 4 * tags), tags=tags), "two_pass", port_en=build.rng.bits(1))
    for present, tags in ((401, 0), (640, 2), (1100, 1), (1232, 0), (1224, 2)):
        shrink(build.ipv6_error(1, build.rng.choice([0, 3, 4]), bytes(4), build.rng.choice([PROTO_UDP, PROTO_TCP, PROTO_ICMPV6]),
                                present=min(present, 1232 - 4 * tags), tags=tags), "two_pass", port_en=build.rng.bits(1))

    # outer IPv4 header checksum of an ICMPv6 error's second pass, whose 20-byte shrink the lane
    # applies by adding the complement of 20 to the first pass's header sum (RFC 1624)
    for target in OUTER_SUMS:
        frame, addr = outer_sum_error(build, target)
        shrink(frame, "two_pass", addr=addr, port_en=0)

    # packet too big with a 32-bit MTU around the ICMPv4 limit of 65,535 + 20
    for mtu in (65535, 65536, 65537, 65554, 65555, 65556, 0x1FFFF, 0x20000, 0x20013, 0xFFFFFFFF):
        shrink(build.ipv6_error(2, 0, mtu.to_bytes(4, "big"), PROTO_UDP), "two_pass")

    # embedded packets that end before their header or rewritten port, with Ethernet padding behind them
    for protocol, present, pad, tags, port_en, expect in ((PROTO_UDP, 19, 1, 0, 0, "inner_unsupported"),
                                                          (PROTO_UDP, 19, 9, 2, 0, "inner_unsupported"),
                                                          (PROTO_TCP, 21, 3, 0, 1, "inner_unsupported"),
                                                          (PROTO_UDP, 20, 2, 1, 1, "inner_unsupported"),
                                                          (PROTO_ICMP, 20, 4, 0, 1, "inner_unsupported"),
                                                          (PROTO_ICMP, 25, 3, 0, 1, "inner_unsupported"),
                                                          (PROTO_UDP, 22, 3, 0, 1, "two_pass"),
                                                          (PROTO_ICMP, 26, 5, 1, 1, "two_pass")):
        grow(build.ipv4_error(11, 0, bytes(4), protocol, present=present, tags=tags, pad=pad), expect, port_en=port_en)
    for next_header, present, pad, tags, port_en, expect in ((PROTO_UDP, 38, 2, 0, 0, "inner_unsupported"),
                                                             (PROTO_TCP, 39, 6, 1, 0, "inner_unsupported"),
                                                             (PROTO_UDP, 43, 2, 0, 1, "inner_unsupported"),
                                                             (PROTO_TCP, 42, 5, 2, 1, "inner_unsupported"),
                                                             (PROTO_UDP, 44, 2, 0, 1, "two_pass")):
        shrink(build.ipv6_error(3, 0, bytes(4), next_header, present=present, tags=tags, pad=pad), expect,
               port_en=port_en)

    # L4 headers cut short by the IP length, with Ethernet padding behind them
    for protocol, length in ((PROTO_UDP, 4), (PROTO_TCP, 12), (PROTO_TCP, 19), (PROTO_ICMP, 6)):
        grow(cut_short(build.ipv4_frame(64, protocol, build.rng.below(3)), length), "unsupported")
    for next_header, length in ((PROTO_UDP, 6), (PROTO_TCP, 12), (PROTO_ICMPV6, 4)):
        shrink(cut_short(build.ipv6_frame(90, next_header, build.rng.below(3)), length), "unsupported")
    return cases


def cut_short(frame, length):
    """Sets the IP length to a payload of length bytes, so that the bytes behind it become padding."""
    data = bytearray(frame)
    l3, ethertype = nat64.find_l3(data)
    if ethertype == ETHERTYPE_IPV4:
        put16(data, l3 + 2, 4 * (data[l3] & 15) + length)
        put16(data, l3 + 10, 0)
        put16(data, l3 + 10, checksum(data[l3:l3 + 4 * (data[l3] & 15)]))
    else:
        put16(data, l3 + 4, length)
    return bytes(data)


# Header sums (the complement of the checksum) of the first pass's outer IPv4 header. Adding the
# complement of 20 carries out of bit i exactly when the sum's low i bits are 21 or more: 4 and
# 0x8004 give no carry at all, 20 only the end-around one, and the others carry from bit 0, 5, 6,
# 9 and 12 up through the rest of the word.
OUTER_SUMS = (0x0004, 0x0014, 0x0015, 0x001F, 0x0040, 0x0200, 0x1000, 0x8004)


def outer_sum_error(build, target):
    """An ICMPv6 error whose first pass leaves an outer IPv4 header that sums to target.

    The binding's address is the outer IPv4 source, so its low word moves the sum one for one."""
    frame = build.ipv6_error(1, build.rng.choice([0, 3, 4]), bytes(4), PROTO_UDP, present=48)
    addr = int.from_bytes(build.ipv4_address(), "big")
    for _ in range(3):
        result = nat64.translate(frame, make_user(translate=1, to_ipv4=1, addr=addr))
        first = result.recirculated
        l3, _ = nat64.find_l3(first)
        total = ~get16(first, l3 + 10) & 0xFFFF
        if total == target:
            return frame, addr
        low = nat64.fold((addr & 0xFFFF) + (target - total) % 0xFFFF)
        addr = (addr & 0xFFFF0000) | (low & 0xFFFF)
    raise ValueError("outer header sum 0x%04x not reached" % target)


def pfx_set(seed):
    build = Builder(seed)
    cases = []
    for src_sel in range(4):
        for dst_sel in range(4):
            frame = build.ipv4_frame(build.rng.between(60, 300), build.rng.choice([PROTO_UDP, PROTO_TCP, PROTO_ICMP]),
                                     build.rng.below(3))
            cases.append(Case(frame, build.user(0, src_sel=src_sel, dst_sel=dst_sel), "out"))
    for src_sel, dst_sel in ((0, 1), (2, 3), (3, 0), (1, 2)):
        frame = build.ipv4_error(3, 3, bytes(4), build.rng.choice([PROTO_UDP, PROTO_TCP, PROTO_ICMP]), present=60)
        cases.append(Case(frame, build.user(0, src_sel=src_sel, dst_sel=dst_sel), "two_pass"))
    for _ in range(4):
        cases.append(Case(build.ipv6_frame(build.rng.between(62, 300), PROTO_UDP), build.user(1), "out"))
    return cases


def random_prefixes(seed):
    rng = Random(seed)
    return tuple(rng.data(12) for _ in range(4))


RANDOM_TABLES = tuple(random_prefixes(seed) for seed in (7, 8, 9))


def random_pfx_set(seed):
    build = Builder(seed)
    cases = []
    for counter in range(48):
        src_sel, dst_sel = (counter % 4, counter // 4 % 4) if counter < 16 else (build.rng.bits(2), build.rng.bits(2))
        frame = build.ipv4_frame(build.rng.between(60, 600), build.rng.choice([PROTO_UDP, PROTO_TCP, PROTO_ICMP]),
                                 build.rng.below(3))
        cases.append(Case(frame, build.user(0, src_sel=src_sel, dst_sel=dst_sel), "out"))
    for _ in range(6):
        frame = build.ipv4_error(3, 3, bytes(4), build.rng.choice([PROTO_UDP, PROTO_TCP, PROTO_ICMP]),
                                 present=build.rng.between(48, 400))
        cases.append(Case(frame, build.user(0), "two_pass"))
    for _ in range(6):
        cases.append(Case(build.ipv6_frame(build.rng.between(62, 600), PROTO_UDP), build.user(1), "out"))
    return cases


def held_size(build, end):
    """Frame size that covers the checksummed header ending at byte end, with a short random payload."""
    return max(60, end + build.rng.between(0, 90))


def lanes_set(seed):
    """Cases that every lane must see: L4 words and the checksum beyond the first beat, for every tag count and
    IPv4 header length, zero results there, long frames and ICMP error fields in the second beat."""
    build = Builder(seed)
    cases = []

    # ipv4 to ipv6 with the checksum at byte 62 or later
    l4_head = {PROTO_TCP: 20, PROTO_UDP: 8, PROTO_ICMP: 8}
    for tags in range(3):
        for options in range(0, 44, 4):
            for protocol in (PROTO_TCP, PROTO_UDP, PROTO_ICMP):
                l4 = 14 + 4 * tags + 20 + options
                if l4 + CHECKSUM_OFFSET[protocol] < 62:
                    continue
                size = held_size(build, l4 + l4_head[protocol])
                cases.append(Case(build.ipv4_frame(size, protocol, tags, options), build.user(0, port_en=1), "out"))

    # ipv6 to ipv4, every tag count
    for tags in range(3):
        for next_header in (PROTO_TCP, PROTO_UDP, PROTO_ICMPV6):
            size = held_size(build, 14 + 4 * tags + 40 + l4_head.get(next_header, 8))
            cases.append(Case(build.ipv6_frame(size, next_header, tags), build.user(1, port_en=1), "out"))

    # icmpv4 error fields in the second beat, behind tags and outer options
    errors = ((3, 4, (1400).to_bytes(4, "big")), (12, 0, bytes([9, 0, 0, 0])), (3, 2, bytes(4)), (11, 1, bytes(4)))
    for tags in range(3):
        for number, (kind, code, rest) in enumerate(errors):
            options = 4 * build.rng.between(6 - tags, 10)
            frame = build.ipv4_error(kind, code, rest, build.rng.choice([PROTO_UDP, PROTO_TCP, PROTO_ICMP]), tags=tags,
                                     options=options)
            cases.append(Case(frame, build.user(0, port_en=number % 2), "two_pass"))

    # icmpv6 error fields in the second beat; a Packet Too Big MTU below 20 leaves 0
    errors = ((2, 0, (1500).to_bytes(4, "big")), (2, 0, (19).to_bytes(4, "big")), (2, 0, bytes(4)),
              (4, 0, (24).to_bytes(4, "big")), (1, 4, bytes(4)), (3, 0, bytes(4)))
    for tags in (1, 2):
        for kind, code, rest in errors:
            frame = build.ipv6_error(kind, code, rest, build.rng.choice([PROTO_UDP, PROTO_TCP]), tags=tags)
            cases.append(Case(frame, build.user(1, port_en=build.rng.bits(1)), "two_pass"))

    # translated checksum of zero beyond the first beat
    for protocol, tags, options in ((PROTO_TCP, 0, 16), (PROTO_TCP, 1, 20), (PROTO_TCP, 2, 40), (PROTO_ICMP, 2, 20),
                                    (PROTO_ICMP, 1, 36), (PROTO_UDP, 2, 16), (PROTO_UDP, 0, 28)):
        frame = build.ipv4_frame(build.rng.between(120, 400), protocol, tags, options)
        user = build.user(0)
        cases.append(Case(zero_result(frame, user), user, "out"))
    for next_header, tags in ((PROTO_TCP, 2), (PROTO_TCP, 0), (PROTO_ICMPV6, 2)):
        frame = build.ipv6_frame(build.rng.between(120, 400), next_header, tags)
        user = build.user(1)
        cases.append(Case(zero_result(frame, user), user, "out"))

    # longest frames
    cases.append(Case(build.ipv4_frame(1526, PROTO_TCP, 2), build.user(0), "out"))
    cases.append(Case(build.ipv6_frame(1526, PROTO_UDP, 0), build.user(1), "out"))
    return cases


# Prefix entries whose word sums carry along long runs of bits: six random words, then word pairs that sum to
# 0x10000, 0x107FF and 0x1000F. Each entry takes every table index in turn, so that every select of the table sees it.
CARRY_ENTRIES = (
    bytes.fromhex("cdd2478c64fff5f8ebacaf7b"),
    bytes.fromhex("1f7be085") + bytes(8),
    bytes.fromhex("7e4789b8") + bytes(8),
    bytes.fromhex("a11f5ef0") + bytes(8),
)
CARRY_TABLES = tuple(tuple(CARRY_ENTRIES[(entry + number) % 4] for entry in range(4)) for number in range(4))


def carry_set(seed):
    """One small packet for each table entry, with the entry as both prefixes."""
    build = Builder(seed)
    cases = []
    for entry in range(4):
        protocol = (PROTO_UDP, PROTO_TCP, PROTO_ICMP, PROTO_UDP)[entry]
        frame = build.ipv4_frame(build.rng.between(64, 120), protocol, build.rng.below(3))
        cases.append(Case(frame, build.user(0, src_sel=entry, dst_sel=entry), "out"))
    return cases


def flush_set(seed):
    """Growing passes whose last output beat carries only the bytes that the new header pushed out, each followed
    at once by a short pass."""
    build = Builder(seed)
    cases = [Case(build.ipv6_frame(64, PROTO_UDP), build.user(1), "out")]
    for size in (429, 430, 431, 447, 448):
        cases.append(Case(build.ipv4_frame(size, PROTO_UDP), build.user(0), "out"))
        cases.append(Case(build.ipv6_frame(62, PROTO_UDP), build.user(1), "out"))

    # second passes of 242, 252 and 302 bytes, which outlast the lane's reuse time and grow into a flush
    for present in (180, 190, 240):
        cases.append(Case(build.ipv4_error(3, 1, bytes(4), PROTO_UDP, present=present), build.user(0), "two_pass"))
        for _ in range(3):
            cases.append(Case(build.ipv6_frame(62, PROTO_UDP), build.user(1), "out"))
    return cases


def flush_mix_set(seed):
    build = Builder(seed)
    cases = []
    for number in range(48):
        if number % 8 == 5:
            present = build.rng.between(28, 120)
            cases.append(Case(build.ipv4_error(3, 1, bytes(4), PROTO_UDP, present=present), build.user(0), "two_pass"))
        else:
            protocol = build.rng.choice([PROTO_UDP, PROTO_TCP])
            cases.append(Case(build.ipv4_frame(build.rng.between(60, 700), protocol, build.rng.below(3)), build.user(0),
                              "out"))
        cases.append(Case(build.ipv6_frame(62, PROTO_UDP), build.user(1), "out"))
    return cases


SETS = [
    ("workload", lambda: workload_set(0, 1), DEFAULT_PREFIXES),
    ("shrink", lambda: workload_set(1, 2), DEFAULT_PREFIXES),
    ("sizes", lambda: sizes_set(3), DEFAULT_PREFIXES),
    ("errors", lambda: errors_set(4), DEFAULT_PREFIXES),
    ("small", lambda: small_set(5), DEFAULT_PREFIXES),
    ("mix_pfx", lambda: pfx_set(6), PFX_PREFIXES),
    ("pfx_random_0", lambda: random_pfx_set(10), RANDOM_TABLES[0]),
    ("pfx_random_1", lambda: random_pfx_set(11), RANDOM_TABLES[1]),
    ("pfx_random_2", lambda: random_pfx_set(12), RANDOM_TABLES[2]),
    ("lanes", lambda: lanes_set(13), DEFAULT_PREFIXES),
    ("flush", lambda: flush_set(18), DEFAULT_PREFIXES),
    ("flush_mix", lambda: flush_mix_set(19), DEFAULT_PREFIXES),
] + [("carry_%d" % number, lambda number=number: carry_set(14 + number), table)
     for number, table in enumerate(CARRY_TABLES)]


# CROSS-CHECK

class Mismatch(Exception):
    pass


def expect_equal(what, got, want):
    if got != want:
        raise Mismatch("%s: got %r, want %r" % (what, got, want))


def ip_fields(data, l3):
    """Independent read of an IP header, for checking the model's output."""
    if data[l3] >> 4 == 4:
        header = 4 * (data[l3] & 15)
        return dict(version=4, header=header, length=get16(data, l3 + 2), payload=get16(data, l3 + 2) - header,
                    protocol=data[l3 + 9], source=bytes(data[l3 + 12:l3 + 16]),
                    destination=bytes(data[l3 + 16:l3 + 20]), tclass=data[l3 + 1], hop=data[l3 + 8])
    return dict(version=6, header=40, length=get16(data, l3 + 4) + 40, payload=get16(data, l3 + 4),
                protocol=data[l3 + 6], source=bytes(data[l3 + 8:l3 + 24]), destination=bytes(data[l3 + 24:l3 + 40]),
                tclass=(get16(data, l3) >> 4) & 0xFF, hop=data[l3 + 7])


def other_protocol(protocol, version):
    if version == 6:
        return PROTO_ICMPV6 if protocol == PROTO_ICMP else protocol
    return PROTO_ICMP if protocol == PROTO_ICMPV6 else protocol


def check_header(name, old, new, data, l3, meta, prefixes, inner):
    expect_equal(name + " version", new["version"], 10 - old["version"])
    expect_equal(name + " class", new["tclass"], old["tclass"])
    expect_equal(name + " hop", new["hop"], old["hop"])
    expect_equal(name + " protocol", new["protocol"], other_protocol(old["protocol"], new["version"]))
    if new["version"] == 6:
        expect_equal(name + " flow", get16(data, l3) & 0xF, 0)
        expect_equal(name + " flow", get16(data, l3 + 2), 0)
        if inner:
            want = (prefixes[meta.dst_sel] + meta.addr, prefixes[meta.src_sel] + old["destination"])
        else:
            want = (prefixes[meta.src_sel] + old["source"], prefixes[meta.dst_sel] + meta.addr)
    else:
        expect_equal(name + " header length", new["header"], 20)
        expect_equal(name + " id and flags", bytes(data[l3 + 4:l3 + 8]), bytes([0, 0, 0x40, 0]))
        expect_equal(name + " header checksum", checksum(data[l3:l3 + 20]), 0)
        want = (old["source"][12:], meta.addr) if inner else (meta.addr, old["destination"][12:])
    expect_equal(name + " addresses", (new["source"], new["destination"]), want)


def changed_l4_bytes(protocol, meta, grow, error, inner, echo):
    """Byte offsets of the first eight L4 bytes that translation may change."""
    allowed = set()
    if not inner:
        allowed |= {2, 3} if protocol in (PROTO_ICMP, PROTO_ICMPV6) else {6, 7} if protocol == PROTO_UDP else set()
    if protocol in (PROTO_ICMP, PROTO_ICMPV6) and not inner:
        allowed |= {0, 1}
        if error:
            allowed |= {4, 5, 6, 7}
        elif meta.port_en:
            allowed |= {4, 5}
    elif protocol == PROTO_ICMP and inner and meta.port_en and echo:
        allowed |= {4, 5}
    elif protocol in (PROTO_TCP, PROTO_UDP) and meta.port_en:
        allowed |= {2, 3} if grow != inner else {0, 1}
    return allowed


def check_l4_head(name, old, new, protocol, meta, grow, error, inner):
    echo = len(old) > 0 and old[0] in (8, 0)
    allowed = changed_l4_bytes(protocol, meta, grow, error, inner, echo)
    for i in range(min(8, len(old))):
        if i not in allowed:
            expect_equal("%s byte %d" % (name, i), new[i], old[i])
    if protocol in (PROTO_TCP, PROTO_UDP) and meta.port_en:
        at = 2 if grow != inner else 0
        expect_equal(name + " port", get16(new, at), meta.port)
    if 4 in allowed and not error:
        expect_equal(name + " identifier", get16(new, 4), meta.port)


def verify(case, result, prefixes):
    meta = nat64.Metadata(case.user)
    got = {(False, None): "out", (True, None): "two_pass", (False, ZERO_UDP): "zero_udp",
           (False, UNSUPPORTED): "unsupported", (True, UNSUPPORTED): "inner_unsupported"}[(result.two_pass, result.drop)]
    if case.expect == "pass":
        expect_equal("outcome", got, "out")
        expect_equal("pass-through frame", result.frame, case.frame)
        expect_equal("pass-through user", result.user, case.user)
        return
    expect_equal("outcome", got, case.expect)
    expect_equal("user", result.user, case.user | (4 if result.two_pass else 0))
    if result.frame is None:
        return

    old_data, new_data = case.frame, result.frame
    l3, ethertype = nat64.find_l3(old_data)
    grow = ethertype == ETHERTYPE_IPV4
    expect_equal("layer 2", new_data[:l3 - 2], old_data[:l3 - 2])
    expect_equal("ethertype", get16(new_data, l3 - 2), ETHERTYPE_IPV6 if grow else ETHERTYPE_IPV4)
    old, new = ip_fields(old_data, l3), ip_fields(new_data, l3)
    check_header("outer", old, new, new_data, l3, meta, prefixes, False)

    # lengths and padding
    old_l4, new_l4 = l3 + old["header"], l3 + new["header"]
    old_end, new_end = l3 + old["length"], l3 + new["length"]
    expect_equal("padding", new_data[new_end:], old_data[old_end:])
    inner_growth = new["payload"] - old["payload"]
    expect_equal("frame length", len(new_data), len(old_data) + new["header"] - old["header"] + inner_growth)

    # l4 checksum by full recompute
    protocol = new["protocol"]
    segment = new_data[new_l4:new_end]
    if old["protocol"] not in (PROTO_TCP, PROTO_UDP, PROTO_ICMP if grow else PROTO_ICMPV6):
        expect_equal("L4 data", segment, old_data[old_l4:old_end])
        return
    at = CHECKSUM_OFFSET[protocol]
    expect_equal("L4 checksum", get16(segment, at), full_checksum(protocol, segment, new["source"], new["destination"]))
    check_l4_head("L4", old_data[old_l4:old_end], segment, protocol, meta, grow, result.two_pass, False)

    if not result.two_pass:
        expect_equal("outer payload length", inner_growth, 0)
        masked = [bytearray(data) for data in (segment, old_data[old_l4:old_end])]
        for data in masked:
            data[at:at + 2] = b"\0\0"
        expect_equal("L4 data", masked[0][8:], masked[1][8:])
        return

    # inner header of an icmp error
    old_inner, new_inner = old_l4 + 8, new_l4 + 8
    inner_old, inner_new = ip_fields(old_data, old_inner), ip_fields(new_data, new_inner)
    check_header("inner", inner_old, inner_new, new_data, new_inner, meta, prefixes, True)
    expect_equal("inner growth", inner_growth, inner_new["header"] - inner_old["header"])
    expect_equal("inner payload length", inner_new["payload"], inner_old["payload"])
    old_rest = old_data[old_inner + inner_old["header"]:old_end]
    new_rest = new_data[new_inner + inner_new["header"]:new_end]
    inner_protocol = inner_old["protocol"]
    check_l4_head("inner L4", old_rest, new_rest, inner_protocol, meta, grow, False, True)
    inner_at = CHECKSUM_OFFSET.get(inner_protocol, 0)
    expect_equal("inner L4 checksum kept", new_rest[inner_at:inner_at + 2], old_rest[inner_at:inner_at + 2])
    expect_equal("inner L4 data", new_rest[8:], old_rest[8:])


# FILES

def hex_lines(values, digits=2):
    return "".join("%0*x\n" % (digits, v) for v in values)


def render(cases, prefixes):
    inputs, outputs = [], []
    counts = dict(out=0, zero_udp=0, unsupported=0, two_pass=0)
    segment = 0
    for number, case in enumerate(cases):
        result = nat64.translate(case.frame, case.user, prefixes)
        try:
            verify(case, result, prefixes)
        except Mismatch as error:
            print("case %d (%s): %s" % (number, case.expect, error), file=sys.stderr)
            sys.exit(2)

        inputs += [len(case.frame) >> 8, len(case.frame) & 0xFF] + list(case.user.to_bytes(8, "big")) + [segment]
        inputs += list(case.frame)
        segment = (segment + (len(case.frame) + 31) // 32) % 2

        frame = result.frame or b""
        flags = int(result.two_pass) | int(result.drop == ZERO_UDP) << 1 | int(result.drop == UNSUPPORTED) << 2
        outputs += [len(frame) >> 8, len(frame) & 0xFF] + list(result.user.to_bytes(8, "big")) + [flags] + list(frame)

        counts["out"] += result.frame is not None
        counts["zero_udp"] += result.drop == ZERO_UDP
        counts["unsupported"] += result.drop == UNSUPPORTED
        counts["two_pass"] += result.two_pass
    inputs += [0] * 11

    summary = [len(cases), counts["out"], counts["zero_udp"], counts["unsupported"], counts["two_pass"],
               len(cases) + counts["two_pass"], len(inputs), len(outputs)]
    return hex_lines(inputs), hex_lines(outputs), hex_lines(summary, 8)


def all_files():
    files = {"prefixes.memh": hex_lines(b"".join(PFX_PREFIXES))}
    for number, table in enumerate(RANDOM_TABLES):
        files["pfx_random_%d_prefixes.memh" % number] = hex_lines(b"".join(table))
    for number, table in enumerate(CARRY_TABLES):
        files["carry_%d_prefixes.memh" % number] = hex_lines(b"".join(table))
    for name, make, prefixes in SETS:
        text_in, text_out, text_counts = render(make(), prefixes)
        files[name + "_in.memh"] = text_in
        files[name + "_out.memh"] = text_out
        files[name + "_counts.memh"] = text_counts
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    parser.add_argument("--dir", default=CASES_DIR)
    args = parser.parse_args()

    files = all_files()
    if not args.check:
        os.makedirs(args.dir, exist_ok=True)
        for name, text in files.items():
            with open(os.path.join(args.dir, name), "w") as handle:
                handle.write(text)
        return 0

    stale = []
    for name, text in files.items():
        path = os.path.join(args.dir, name)
        if not os.path.exists(path) or open(path).read() != text:
            stale.append(name)
    for name in stale:
        print("differs: " + os.path.join(args.dir, name))
    print("%d files checked, %d differ" % (len(files), len(stale)))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
