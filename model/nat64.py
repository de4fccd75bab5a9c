ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
VLAN_TPIDS = (0x8100, 0x88A8)

PROTO_ICMP = 1
PROTO_TCP = 6
PROTO_UDP = 17
PROTO_ICMPV6 = 58

DEFAULT_PREFIX = bytes.fromhex("0064ff9b0000000000000000")
DEFAULT_PREFIXES = (DEFAULT_PREFIX,) * 4

# Bytes a lane holds when the first beat of a pass leaves, which is when the outer checksum is written
FIRST_WINDOW = 96

ZERO_UDP = "zero_udp"
UNSUPPORTED = "unsupported"

USER_SECOND_PASS = 1 << 2

L4_HEADER_BYTES = {PROTO_TCP: 20, PROTO_UDP: 8, PROTO_ICMP: 8, PROTO_ICMPV6: 8}
CHECKSUM_OFFSET = {PROTO_TCP: 16, PROTO_UDP: 6, PROTO_ICMP: 2, PROTO_ICMPV6: 2}

# Parameter problem pointers of the fixed headers, RFC 7915 figures 3 and 6
POINTER_4TO6 = {0: 0, 1: 1, 2: 4, 3: 4, 8: 7, 9: 6}
POINTER_4TO6.update({i: 8 for i in range(12, 16)})
POINTER_4TO6.update({i: 24 for i in range(16, 20)})
POINTER_6TO4 = {0: 0, 1: 1, 4: 2, 5: 2, 6: 9, 7: 8}
POINTER_6TO4.update({i: 12 for i in range(8, 24)})
POINTER_6TO4.update({i: 16 for i in range(24, 40)})

UNREACHABLE_4TO6 = {0: 0, 1: 0, 3: 4, 5: 0, 6: 0, 7: 0, 8: 0, 9: 1, 10: 1, 11: 0, 12: 0, 13: 1, 15: 1}
UNREACHABLE_6TO4 = {0: 1, 1: 10, 2: 1, 3: 1, 4: 3}


class Drop(Exception):
    def __init__(self, reason):
        super().__init__(reason)
        self.reason = reason


class Metadata:
    def __init__(self, user):
        self.user = user
        self.translate = user & 1
        self.to_ipv4 = user >> 1 & 1
        self.port_en = user >> 3 & 1
        self.src_sel = user >> 4 & 3
        self.dst_sel = user >> 6 & 3
        self.port = user >> 16 & 0xFFFF
        self.addr = (user >> 32 & 0xFFFFFFFF).to_bytes(4, "big")


def make_user(translate=1, to_ipv4=0, port_en=0, src_sel=0, dst_sel=0, port=0, addr=0, reserved=0):
    return (translate | to_ipv4 << 1 | port_en << 3 | src_sel << 4 | dst_sel << 6
            | reserved << 8 | port << 16 | addr << 32)


class Result:
    def __init__(self, frame, user, two_pass=False, drop=None, recirculated=None):
        self.frame = frame
        self.user = user
        self.two_pass = two_pass
        self.drop = drop
        self.recirculated = recirculated


# CHECKSUM ARITHMETIC

def get16(data, offset):
    return data[offset] << 8 | data[offset + 1]


def put16(data, offset, value):
    data[offset] = value >> 8 & 0xFF
    data[offset + 1] = value & 0xFF


def words(data):
    data = bytes(data)
    if len(data) % 2:
        data += b"\0"
    return [get16(data, i) for i in range(0, len(data), 2)]


def fold(total):
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return ~fold(sum(words(data))) & 0xFFFF


def update(old, removed, added):
    # RFC 1624 eqn 3, HC' = ~(~HC + ~m + m'), which never yields 0xFFFF
    total = (~old & 0xFFFF) + sum(~w & 0xFFFF for w in removed) + sum(added)
    return ~fold(total) & 0xFFFF


class Patch:
    """Field rewrites inside one checksum's coverage, kept for the incremental update."""

    def __init__(self, data):
        self.data = data
        self.removed = []
        self.added = []

    def put16(self, offset, value):
        old = get16(self.data, offset)
        if old != value:
            self.removed.append(old)
            self.added.append(value)
            put16(self.data, offset, value)

    def put(self, offset, values):
        for i in range(0, len(values), 2):
            self.put16(offset + i, get16(values, i))

    def swap(self, old_bytes, new_bytes):
        self.removed += words(old_bytes)
        self.added += words(new_bytes)

    def length(self, old, new):
        self.removed.append(old)
        self.added.append(new)

    def finish(self, offset, protocol):
        value = update(get16(self.data, offset), self.removed, self.added)
        if protocol == PROTO_UDP and value == 0:
            value = 0xFFFF
        put16(self.data, offset, value)


# HEADERS

def find_l3(frame):
    offset = 12
    for _ in range(2):
        if get16(frame, offset) in VLAN_TPIDS:
            offset += 4
    return offset + 2, get16(frame, offset)


def check_ipv4(data, l3):
    version = data[l3] >> 4
    header = 4 * (data[l3] & 15)
    total = get16(data, l3 + 2)
    if version != 4 or header < 20 or total < header:
        raise Drop(UNSUPPORTED)
    if data[l3 + 6] & 0x20 or get16(data, l3 + 6) & 0x1FFF:
        raise Drop(UNSUPPORTED)
    return header, total, data[l3 + 9]


def check_ipv6(data, l3):
    if data[l3] >> 4 != 6:
        raise Drop(UNSUPPORTED)
    next_header = data[l3 + 6]
    if next_header not in (PROTO_TCP, PROTO_UDP, PROTO_ICMPV6):
        raise Drop(UNSUPPORTED)
    return get16(data, l3 + 4), next_header


def ipv6_header(tclass, length, next_header, hop_limit, source, destination):
    return (bytes([0x60 | tclass >> 4, (tclass & 15) << 4, 0, 0])
            + length.to_bytes(2, "big") + bytes([next_header, hop_limit]) + source + destination)


def ipv4_header(tos, total, ttl, protocol, source, destination):
    header = bytearray([0x45, tos]) + total.to_bytes(2, "big")
    header += bytes([0, 0, 0x40, 0, ttl, protocol, 0, 0]) + source + destination
    put16(header, 10, checksum(header))
    return bytes(header)


def need_frame(frame, end):
    if end > len(frame):
        raise ValueError("IP packet runs past the end of the frame")


# ICMP TYPE MAPS

def icmp_4to6(kind, code, rest):
    """Returns type, code, bytes 4..7 and whether the message is an error."""
    if kind in (8, 0):
        return (128 if kind == 8 else 129), code, rest, False
    if kind == 3:
        if code == 2:
            return 4, 1, (6).to_bytes(4, "big"), True
        if code == 4:
            return 2, 0, max(get16(rest, 2) + 20, 1280).to_bytes(4, "big"), True
        if code in UNREACHABLE_4TO6:
            return 1, UNREACHABLE_4TO6[code], rest, True
    if kind == 11:
        return 3, code, rest, True
    if kind == 12 and code in (0, 2) and rest[0] in POINTER_4TO6:
        return 4, 0, POINTER_4TO6[rest[0]].to_bytes(4, "big"), True
    raise Drop(UNSUPPORTED)


def icmp_6to4(kind, code, rest):
    if kind in (128, 129):
        return (8 if kind == 128 else 0), code, rest, False
    if kind == 1 and code in UNREACHABLE_6TO4:
        return 3, UNREACHABLE_6TO4[code], rest, True
    if kind == 2:
        # Saturate, because the ICMPv4 next-hop MTU field has only 16 bits
        mtu = min(max(int.from_bytes(rest, "big") - 20, 0), 0xFFFF)
        return 3, 4, mtu.to_bytes(4, "big"), True
    if kind == 3:
        return 11, code, rest, True
    if kind == 4 and code == 0 and int.from_bytes(rest, "big") in POINTER_6TO4:
        return 12, 0, bytes([POINTER_6TO4[int.from_bytes(rest, "big")], 0, 0, 0]), True
    if kind == 4 and code == 1:
        return 3, 2, bytes(4), True
    raise Drop(UNSUPPORTED)


# FIRST PASS

def grow(frame, l3, meta, prefixes):
    header, total, protocol = check_ipv4(frame, l3)
    need_frame(frame, l3 + total)
    length = total - header
    known = protocol in (PROTO_TCP, PROTO_UDP, PROTO_ICMP)
    if known and length < L4_HEADER_BYTES[protocol]:
        raise Drop(UNSUPPORTED)

    l4 = l3 + header
    source = bytes(frame[l3 + 12:l3 + 16])
    destination = bytes(frame[l3 + 16:l3 + 20])
    new_source = prefixes[meta.src_sel] + source
    new_destination = prefixes[meta.dst_sel] + meta.addr
    next_header = PROTO_ICMPV6 if protocol == PROTO_ICMP else protocol
    new_header = ipv6_header(frame[l3 + 1], length, next_header, frame[l3 + 8], new_source, new_destination)

    out = bytearray(frame)
    out[l3 - 2:l3] = ETHERTYPE_IPV6.to_bytes(2, "big")
    if not known:
        return bytes(out[:l3]) + new_header + bytes(out[l4:]), False

    patch = Patch(out)
    checksum_at = l4 + CHECKSUM_OFFSET[protocol]
    error = False

    # tcp and udp
    if protocol != PROTO_ICMP:
        if protocol == PROTO_UDP and get16(frame, checksum_at) == 0:
            raise Drop(ZERO_UDP)
        patch.swap(source + destination + bytes([0, protocol]), new_source + new_destination + bytes([0, next_header]))
        if meta.port_en:
            patch.put16(l4 + 2, meta.port)

    # icmp to icmpv6
    else:
        kind, code, rest, error = icmp_4to6(frame[l4], frame[l4 + 1], bytes(frame[l4 + 4:l4 + 8]))
        if meta.port_en and not error:
            rest = meta.port.to_bytes(2, "big") + rest[2:]
        patch.put16(l4, kind << 8 | code)
        patch.put(l4 + 4, rest)
        patch.swap(b"", new_source + new_destination + bytes([0, PROTO_ICMPV6]))
        patch.length(0, length)

    patch.finish(checksum_at, protocol)
    return bytes(out[:l3]) + new_header + bytes(out[l4:]), error


def shrink(frame, l3, meta):
    length, next_header = check_ipv6(frame, l3)
    need_frame(frame, l3 + 40 + length)
    if length < L4_HEADER_BYTES[next_header]:
        raise Drop(UNSUPPORTED)

    l4 = l3 + 40
    source = bytes(frame[l3 + 8:l3 + 24])
    destination = bytes(frame[l3 + 24:l3 + 40])
    new_source = meta.addr
    new_destination = destination[12:]
    protocol = PROTO_ICMP if next_header == PROTO_ICMPV6 else next_header
    tclass = (frame[l3] & 15) << 4 | frame[l3 + 1] >> 4
    new_header = ipv4_header(tclass, length + 20, frame[l3 + 7], protocol, new_source, new_destination)

    out = bytearray(frame)
    patch = Patch(out)
    checksum_at = l4 + CHECKSUM_OFFSET[next_header]
    error = False

    # tcp and udp
    if next_header != PROTO_ICMPV6:
        patch.swap(source + destination + bytes([0, next_header]), new_source + new_destination + bytes([0, protocol]))
        if meta.port_en:
            patch.put16(l4, meta.port)

    # icmpv6 to icmp
    else:
        kind, code, rest, error = icmp_6to4(frame[l4], frame[l4 + 1], bytes(frame[l4 + 4:l4 + 8]))
        if meta.port_en and not error:
            rest = meta.port.to_bytes(2, "big") + rest[2:]
        patch.put16(l4, kind << 8 | code)
        patch.put(l4 + 4, rest)
        patch.swap(source + destination + bytes([0, PROTO_ICMPV6]), b"")
        patch.length(length, 0)

    patch.finish(checksum_at, protocol)
    out[l3 - 2:l3] = ETHERTYPE_IPV4.to_bytes(2, "big")
    return bytes(out[:l3]) + new_header + bytes(out[l4:]), error


def first_pass(frame, meta, prefixes):
    l3, ethertype = find_l3(frame)
    if ethertype == ETHERTYPE_IPV4 and not meta.to_ipv4:
        return grow(frame, l3, meta, prefixes)
    if ethertype == ETHERTYPE_IPV6 and meta.to_ipv4:
        return shrink(frame, l3, meta)
    raise Drop(UNSUPPORTED)


# SECOND PASS

def inner_grow(frame, l3, meta, prefixes):
    outer_length = get16(frame, l3 + 4)
    icmp = l3 + 40
    inner = icmp + 8
    present = outer_length - 8
    if present < 20:
        raise Drop(UNSUPPORTED)
    header, total, protocol = check_ipv4(frame, inner)
    if present < header:
        raise Drop(UNSUPPORTED)

    # the embedded packet may end anywhere after its header, unless port_en needs more of it
    inner_l4 = inner + header
    end = inner + present
    port_at = None
    if meta.port_en and protocol == PROTO_ICMP:
        if end < inner_l4 + 1:
            raise Drop(UNSUPPORTED)
        if frame[inner_l4] in (8, 0):
            port_at = inner_l4 + 4
    elif meta.port_en and protocol in (PROTO_TCP, PROTO_UDP):
        port_at = inner_l4
    if port_at is not None and end < port_at + 2:
        raise Drop(UNSUPPORTED)

    # embedded options, or the rewritten port, past the first window
    if inner_l4 > FIRST_WINDOW or (port_at is not None and port_at + 2 > FIRST_WINDOW):
        raise Drop(UNSUPPORTED)

    old_header = bytes(frame[inner:inner_l4])
    new_source = prefixes[meta.dst_sel] + meta.addr
    new_destination = prefixes[meta.src_sel] + old_header[16:20]
    next_header = PROTO_ICMPV6 if protocol == PROTO_ICMP else protocol
    new_header = ipv6_header(old_header[1], total - header, next_header, old_header[8], new_source, new_destination)
    growth = 40 - header

    out = bytearray(frame)
    patch = Patch(out)

    # inner port, its l4 checksum and icmp type left alone
    if port_at is not None:
        patch.put16(port_at, meta.port)

    # outer length and checksum
    patch.swap(old_header, new_header)
    patch.length(outer_length, outer_length + growth)
    put16(out, l3 + 4, outer_length + growth)
    patch.finish(icmp + 2, PROTO_ICMPV6)
    return bytes(out[:inner]) + new_header + bytes(out[inner_l4:])


def inner_shrink(frame, l3, meta):
    outer_total = get16(frame, l3 + 2)
    icmp = l3 + 20
    inner = icmp + 8
    present = outer_total - 28
    if present < 40:
        raise Drop(UNSUPPORTED)
    length, next_header = check_ipv6(frame, inner)
    if meta.port_en and next_header != PROTO_ICMPV6 and present < 44:
        raise Drop(UNSUPPORTED)

    inner_l4 = inner + 40
    old_header = bytes(frame[inner:inner_l4])
    protocol = PROTO_ICMP if next_header == PROTO_ICMPV6 else next_header
    tclass = (old_header[0] & 15) << 4 | old_header[1] >> 4
    new_header = ipv4_header(tclass, length + 20, old_header[7], protocol, old_header[20:24], meta.addr)

    out = bytearray(frame)
    patch = Patch(out)

    # inner port, its l4 checksum and icmpv6 type left alone
    if meta.port_en and next_header != PROTO_ICMPV6:
        patch.put16(inner_l4 + 2, meta.port)

    # outer lengths and checksums
    patch.swap(old_header, new_header)
    patch.finish(icmp + 2, PROTO_ICMP)
    put16(out, l3 + 2, outer_total - 20)
    put16(out, l3 + 10, update(get16(out, l3 + 10), [outer_total], [outer_total - 20]))
    return bytes(out[:inner]) + new_header + bytes(out[inner_l4:])


def second_pass(frame, meta, prefixes):
    l3, _ = find_l3(frame)
    if meta.to_ipv4:
        return inner_shrink(frame, l3, meta)
    return inner_grow(frame, l3, meta, prefixes)


# PACKET

def translate(frame, user, prefixes=DEFAULT_PREFIXES):
    meta = Metadata(user)
    if not meta.translate:
        return Result(bytes(frame), user)

    try:
        first, error = first_pass(frame, meta, prefixes)
    except Drop as drop:
        return Result(None, user, drop=drop.reason)
    if not error:
        return Result(first, user)

    user |= USER_SECOND_PASS
    try:
        second = second_pass(first, meta, prefixes)
    except Drop as drop:
        return Result(None, user, two_pass=True, drop=drop.reason, recirculated=first)
    return Result(second, user, two_pass=True, recirculated=first)
