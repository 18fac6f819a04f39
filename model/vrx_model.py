import random

ID_VALUE = 0x56525801

# register map
ID = 0x000
CTRL = 0x004
STATUS = 0x008
TABLE_ADDR = 0x010
TABLE_LO = 0x014
TABLE_HI = 0x018
TABLE_CMD = 0x01C
GEOM0_LO = 0x020
GEOM0_HI = 0x024
GEOM1_LO = 0x028
GEOM1_HI = 0x02C
FLOW_CMD = 0x030
CTX0 = 0x040
NOFLOW_DROPS = 0x140
ROWS_WRITTEN = 0x144
AXI_ERRORS = 0x148
POOL_STALLS = 0x14C

PORT_COUNTER_OFFSET = {
    "rx_frames": 0x00,
    "format_drops": 0x04,
    "error_drops": 0x08,
    "length_drops": 0x0C,
    "accepted": 0x10,
}

STATUS_INIT_DONE = 1 << 0
STATUS_IDLE = 1 << 1
STATUS_CMD_BUSY = 1 << 2
STATUS_TABLE_BUSY = 1 << 3
STATUS_CLOCK_SELECT = 1 << 4

FLOW_OP_GEOMETRY = 1
FLOW_OP_READ = 2

MASK32 = 0xFFFFFFFF
PAGE_BYTES = 256
BEAT_BYTES = 32
BURST_BEATS = 16
BOUNDARY = 4096

HEADER_BASE = 56
SRD_BYTES = 6
GROUP_BYTES = 5


def port_counter(port, name):
    return 0x100 + 0x20 * port + PORT_COUNTER_OFFSET[name]


def counter_addresses():
    addresses = []
    for port in range(2):
        for name in PORT_COUNTER_OFFSET:
            addresses.append(port_counter(port, name))
    addresses += [NOFLOW_DROPS, ROWS_WRITTEN, AXI_ERRORS, POOL_STALLS]
    return addresses


# hashes

def rotl8(value, amount):
    amount %= 8
    value &= 0xFF
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def key_bytes(group, udp_port):
    return [
        udp_port & 0xFF,
        (udp_port >> 8) & 0xFF,
        group & 0xFF,
        (group >> 8) & 0xFF,
        (group >> 16) & 0xFF,
        (group >> 24) & 0xFF,
    ]


def hash0(group, udp_port):
    result = 0
    for value in key_bytes(group, udp_port):
        result ^= value
    return result


def hash1(group, udp_port):
    b = key_bytes(group, udp_port)
    return (rotl8(b[0], 1) ^ rotl8(b[1], 2) ^ rotl8(b[2], 3)
            ^ rotl8(b[3], 4) ^ rotl8(b[4], 5) ^ rotl8(b[5], 6))


def hash2(group, udp_port):
    b = key_bytes(group, udp_port)
    return (rotl8(b[0], 3) ^ rotl8(b[1], 6) ^ rotl8(b[2], 1)
            ^ rotl8(b[3], 7) ^ rotl8(b[4], 2) ^ rotl8(b[5], 5) ^ 0xA5)


def buckets(group, udp_port):
    return (hash0(group, udp_port), hash1(group, udp_port), hash2(group, udp_port))


def table_entry(group, udp_port, flow, valid=True):
    return ((1 << 63) if valid else 0) | ((flow & 0x7F) << 48) | ((udp_port & 0xFFFF) << 32) | (group & MASK32)


# pixel repack

def repack_group(group_bytes):
    value = int.from_bytes(bytes(group_bytes), "big")
    cb = (value >> 30) & 0x3FF
    y0 = (value >> 20) & 0x3FF
    cr = (value >> 10) & 0x3FF
    y1 = value & 0x3FF
    word = (y1 << 30) | (cr << 20) | (y0 << 10) | cb
    return word.to_bytes(5, "little")


def repack(payload):
    if len(payload) % GROUP_BYTES:
        raise ValueError("payload is not whole pixel groups")
    out = bytearray()
    for start in range(0, len(payload), GROUP_BYTES):
        out += repack_group(payload[start:start + GROUP_BYTES])
    return bytes(out)


# burst split

class Burst:
    def __init__(self, address, strobes):
        self.address = address
        self.strobes = strobes

    @property
    def length(self):
        return len(self.strobes) - 1

    def key(self):
        return (self.address, self.length, self.strobes[0], self.strobes[-1])

    def __repr__(self):
        return "Burst(0x%08x, len=%d, first=0x%08x, last=0x%08x)" % self.key()


def split_bursts(address, count):
    """Bursts of one row: bytes [address, address + count) modulo 2^32."""
    bursts = []
    if count <= 0:
        return bursts
    first = address
    end = address + count
    start = first & ~(BEAT_BYTES - 1)
    while start < end:
        boundary = (start // BOUNDARY + 1) * BOUNDARY
        stop = min(boundary, start + BURST_BEATS * BEAT_BYTES, ((end + BEAT_BYTES - 1) // BEAT_BYTES) * BEAT_BYTES)
        strobes = []
        for beat in range(start, stop, BEAT_BYTES):
            strobe = 0
            for lane in range(BEAT_BYTES):
                if first <= beat + lane < end:
                    strobe |= 1 << lane
            strobes.append(strobe)
        bursts.append(Burst(start & MASK32, strobes))
        start = stop
    return bursts


# frames

def ipv4_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


class FrameSpec:
    """What a generator asks for; build() gives the bytes on the stream."""

    def __init__(self, group, udp_port, sequence, rows, payloads=None, marker=False, rng=None):
        self.group = group
        self.udp_port = udp_port
        self.sequence = sequence & MASK32
        self.rows = list(rows)
        self.marker = marker
        if payloads is None:
            rng = rng or random.Random(sequence)
            payloads = [bytes(rng.getrandbits(8) for _ in range(length)) for length, _, _ in self.rows]
        self.payloads = payloads
        self.ethertype = 0x0800
        self.version_ihl = 0x45
        self.flags_fragment = 0x4000
        self.protocol = 17
        self.rtp_byte0 = 0x80
        self.continuation = None
        self.ip_total_adjust = 0
        self.udp_length_adjust = 0
        self.cut_to = None
        self.padding = 0

    def build(self):
        count = len(self.rows)
        continuation = self.continuation
        if continuation is None:
            continuation = [1] * (count - 1) + [0]
        payload = b"".join(self.payloads)
        udp_length = 8 + 12 + 2 + SRD_BYTES * count + len(payload) + self.udp_length_adjust
        ip_total = 20 + udp_length + self.ip_total_adjust
        ethernet = bytes([0x01, 0x00, 0x5E, (self.group >> 16) & 0x7F, (self.group >> 8) & 0xFF, self.group & 0xFF])
        ethernet += bytes([0x02, 0x00, 0x00, 0x00, 0x10, 0x01])
        ethernet += self.ethertype.to_bytes(2, "big")
        ip = bytearray(20)
        ip[0] = self.version_ihl
        ip[2:4] = (ip_total & 0xFFFF).to_bytes(2, "big")
        ip[4:6] = (self.sequence & 0xFFFF).to_bytes(2, "big")
        ip[6:8] = self.flags_fragment.to_bytes(2, "big")
        ip[8] = 64
        ip[9] = self.protocol
        ip[12:16] = bytes([192, 168, 10, 2])
        ip[16:20] = self.group.to_bytes(4, "big")
        ip[10:12] = ipv4_checksum(bytes(ip)).to_bytes(2, "big")
        udp = bytearray(8)
        udp[0:2] = (0xC000 | (self.udp_port & 0xFF)).to_bytes(2, "big")
        udp[2:4] = self.udp_port.to_bytes(2, "big")
        udp[4:6] = (udp_length & 0xFFFF).to_bytes(2, "big")
        rtp = bytearray(12)
        rtp[0] = self.rtp_byte0
        rtp[1] = (0x80 if self.marker else 0) | 96
        rtp[2:4] = (self.sequence & 0xFFFF).to_bytes(2, "big")
        rtp[4:8] = ((0x10000000 + self.sequence * 90) & MASK32).to_bytes(4, "big")
        rtp[8:12] = (0x5EED0000 | (self.udp_port & 0xFFFF)).to_bytes(4, "big")
        extended = ((self.sequence >> 16) & 0xFFFF).to_bytes(2, "big")
        srds = bytearray()
        for index, (length, row, offset) in enumerate(self.rows):
            srds += (length & 0xFFFF).to_bytes(2, "big")
            srds += (row & 0x7FFF).to_bytes(2, "big")
            srds += (((continuation[index] & 1) << 15) | (offset & 0x7FFF)).to_bytes(2, "big")
        frame = ethernet + bytes(ip) + bytes(udp) + bytes(rtp) + extended + bytes(srds) + payload
        frame += bytes(self.padding)
        if self.cut_to is not None:
            frame = frame[:self.cut_to]
        return bytes(frame)


def plain_frame(length, ethertype, rng):
    """A frame that is not ST 2110-20 video (format drop)."""
    body = bytearray(rng.getrandbits(8) for _ in range(length))
    body[12:14] = ethertype.to_bytes(2, "big")
    if ethertype == 0x0800:
        body[14] = 0x45
        body[20:22] = b"\x00\x00"
        body[23] = 17
        body[42] = 0x40
    return bytes(body)


class Parsed:
    def __init__(self):
        self.verdict = None
        self.group = None
        self.udp_port = None
        self.sequence = None
        self.marker = False
        self.rows = []
        self.payloads = []


def parse(frame, error):
    """Parser verdict: 'format', 'error', 'length' or 'ok' (lookup still to come)."""
    result = Parsed()
    data = bytes(frame)
    if format_reason(data) is not None:
        result.verdict = "format"
        return result
    count = srd_count(data)
    result.group = int.from_bytes(data[30:34], "big")
    result.udp_port = int.from_bytes(data[36:38], "big")
    result.marker = bool(data[43] & 0x80)
    result.sequence = (int.from_bytes(data[54:56], "big") << 16) | int.from_bytes(data[44:46], "big")
    if error:
        result.verdict = "error"
        return result
    if len(data) < HEADER_BASE + SRD_BYTES * count:
        result.verdict = "length"
        return result
    for index in range(count):
        base = HEADER_BASE + SRD_BYTES * index
        length = int.from_bytes(data[base:base + 2], "big")
        row = int.from_bytes(data[base + 2:base + 4], "big") & 0x7FFF
        offset = int.from_bytes(data[base + 4:base + 6], "big") & 0x7FFF
        result.rows.append((length, row, offset))
    ip_total = int.from_bytes(data[16:18], "big")
    udp_length = int.from_bytes(data[38:40], "big")
    lengths = [length for length, _, _ in result.rows]
    bad = ip_total != 20 + udp_length
    bad = bad or udp_length != 22 + SRD_BYTES * count + sum(lengths)
    bad = bad or any(length == 0 or length % GROUP_BYTES for length in lengths)
    bad = bad or len(data) < 14 + ip_total
    if bad:
        result.verdict = "length"
        return result
    position = HEADER_BASE + SRD_BYTES * count
    for length in lengths:
        result.payloads.append(data[position:position + length])
        position += length
    result.verdict = "ok"
    return result


def format_reason(data):
    """Format checks on the first two beats; a format drop has no further verdict."""
    if len(data) < HEADER_BASE + SRD_BYTES:
        return "short"
    if int.from_bytes(data[12:14], "big") != 0x0800:
        return "ethertype"
    if data[14] != 0x45:
        return "version or header length"
    flags_fragment = int.from_bytes(data[20:22], "big")
    if flags_fragment & 0x2000 or flags_fragment & 0x1FFF:
        return "fragment"
    if data[23] != 17:
        return "protocol"
    rtp = data[42]
    if rtp >> 6 != 2 or rtp & 0x3F:
        return "rtp"
    third = HEADER_BASE + 2 * SRD_BYTES + 4
    if srd_count(data) == 3 and len(data) > third and data[third] & 0x80:
        return "third row continues"
    return None


def srd_count(data):
    """SRD headers announced by the C bits, as far as the frame holds them."""
    count = 1
    while count < 3:
        flag = HEADER_BASE + SRD_BYTES * (count - 1) + 4
        if flag >= len(data) or not data[flag] & 0x80:
            break
        count += 1
    return count


# flow context

class Geometry:
    def __init__(self, base0, base1, tile_offset, stride, width, height):
        self.base0 = base0 & MASK32
        self.base1 = base1 & MASK32
        self.tile_offset = tile_offset & 0xFFFFFF
        self.stride = stride & 0xFFFF
        self.width = width & 0xFFF
        self.height = height & 0xFFF

    def words(self):
        word0 = self.base0 | (self.base1 << 32)
        word1 = self.tile_offset | (self.stride << 24) | (self.width << 40) | (self.height << 52)
        return word0, word1


class Context:
    def __init__(self):
        self.words = [0, 0, 0, 0]

    def geometry(self):
        word0, word1 = self.words[0], self.words[1]
        return Geometry(word0 & MASK32, word0 >> 32, word1 & 0xFFFFFF, (word1 >> 24) & 0xFFFF,
                        (word1 >> 40) & 0xFFF, (word1 >> 52) & 0xFFF)

    def state(self):
        word = self.words[2]
        return {
            "expected": word & MASK32,
            "valid": (word >> 32) & 1,
            "current": (word >> 33) & 1,
            "row": (word >> 34) & 0x7FFF,
            "offset": (word >> 49) & 0x7FFF,
        }

    def set_state(self, expected, valid, current, row, offset):
        self.words[2] = ((expected & MASK32) | (valid << 32) | (current << 33)
                         | ((row & 0x7FFF) << 34) | ((offset & 0x7FFF) << 49))

    def counters(self):
        word = self.words[3]
        return word & MASK32, (word >> 32) & 0xFFFF, (word >> 48) & 0xFFFF

    def set_counters(self, frames, gaps, positions):
        self.words[3] = (frames & MASK32) | ((gaps & 0xFFFF) << 32) | ((positions & 0xFFFF) << 48)


class RowWrite:
    def __init__(self, port, flow, address, data):
        self.port = port
        self.flow = flow
        self.address = address & MASK32
        self.data = data

    def bursts(self):
        return split_bursts(self.address, len(self.data))


class Outcome:
    def __init__(self, port, verdict, flow=None, writes=None):
        self.port = port
        self.verdict = verdict
        self.flow = flow
        self.writes = writes or []


class Block:
    """Architectural state: flow table, contexts and counters."""

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.table = [0] * 256
        self.contexts = [Context() for _ in range(128)]
        self.counters = {address: 0 for address in counter_addresses()}

    def count(self, address, amount=1):
        self.counters[address] = (self.counters[address] + amount) & MASK32

    def table_write(self, bucket, entry):
        self.table[bucket & 0xFF] = entry & ((1 << 64) - 1)

    def lookup(self, group, udp_port):
        for bucket in buckets(group, udp_port):
            entry = self.table[bucket]
            if entry >> 63 and (entry & MASK32) == group and ((entry >> 32) & 0xFFFF) == udp_port:
                return (entry >> 48) & 0x7F
        return None

    def geometry_command(self, flow, word0, word1):
        self.contexts[flow].words = [word0, word1, 0, 0]

    def frame(self, port, data, error):
        self.count(port_counter(port, "rx_frames"))
        parsed = parse(data, error)
        if parsed.verdict == "format":
            self.count(port_counter(port, "format_drops"))
            return Outcome(port, "format")
        if parsed.verdict == "error":
            self.count(port_counter(port, "error_drops"))
            return Outcome(port, "error")
        if parsed.verdict == "length":
            self.count(port_counter(port, "length_drops"))
            return Outcome(port, "length")
        flow = self.lookup(parsed.group, parsed.udp_port)
        if flow is None:
            self.count(NOFLOW_DROPS)
            return Outcome(port, "noflow")
        self.count(port_counter(port, "accepted"))
        writes = self.update(port, flow, parsed)
        self.count(ROWS_WRITTEN, len(writes))
        return Outcome(port, "accepted", flow, writes)

    def update(self, port, flow, parsed):
        context = self.contexts[flow]
        geometry = context.geometry()
        state = context.state()
        frames, gaps, positions = context.counters()
        sequence = parsed.sequence
        if state["valid"] and sequence != state["expected"]:
            gaps += 1
        first_row, first_offset = parsed.rows[0][1], parsed.rows[0][2]
        if state["valid"]:
            allowed = [
                (state["row"], state["offset"]),
                ((state["row"] + 1) & 0x7FFF, 0),
                (0, 0),
            ]
            if (first_row, first_offset) not in allowed:
                positions += 1
        last_length, last_row, last_offset = parsed.rows[-1]
        expected_row = last_row
        expected_offset = (last_offset + last_length // GROUP_BYTES * 2) & 0x7FFF
        frames += 1
        current = state["current"]
        base = geometry.base1 if current else geometry.base0
        writes = []
        for (length, row, offset), payload in zip(parsed.rows, parsed.payloads):
            if row >= geometry.height or offset >= geometry.width:
                continue
            count = min(length, ((geometry.width - offset) // 2) * GROUP_BYTES)
            if count <= 0:
                continue
            address = (base + geometry.tile_offset + row * geometry.stride + (offset // 2) * GROUP_BYTES) & MASK32
            writes.append(RowWrite(port, flow, address, repack(payload[:count])))
        if parsed.marker:
            current ^= 1
            expected_row, expected_offset = 0, 0
        context.set_state(sequence + 1, 1, current, expected_row, expected_offset)
        context.set_counters(frames, gaps, positions)
        return writes


def pages_of(length):
    return (length + PAGE_BYTES - 1) // PAGE_BYTES


def segment_pages(data):
    """Pages the writers take for one frame's segments (an empty segment takes none)."""
    data = bytes(data)
    if format_reason(data) is not None:
        return 0
    count = srd_count(data)
    position = HEADER_BASE + SRD_BYTES * count
    pages = 0
    for index in range(count):
        base = HEADER_BASE + SRD_BYTES * index
        length = int.from_bytes(data[base:base + 2], "big") if base + 2 <= len(data) else 0
        present = max(0, min(length, len(data) - position))
        pages += max(1, pages_of(present))
        position += length
    return pages
