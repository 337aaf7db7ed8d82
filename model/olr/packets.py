# =============================================================================
# packets.py : network packet formats, bit-exact
# =============================================================================

import struct
import zlib

# -----------------------------------------------------------------------------
# Defaults after reset
# -----------------------------------------------------------------------------
DEVICE_MAC = bytes.fromhex("024f4c520001")
DEVICE_IP = bytes([192, 168, 1, 2])
CONTROL_PORT = 5001
REPORT_PORT = 5002
RECORD_PORT = 5003

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
PROTOCOL_ICMP = 1
PROTOCOL_UDP = 17

MIN_FRAME = 60             # without FCS
MAX_FRAME = 1514           # without FCS
PREAMBLE = bytes([0x55] * 7 + [0xD5])

# Recorder and report datagrams
RECORD_MAGIC = 0x4F52
REPORT_MAGIC = 0x4F44
CONTROL_MAGIC = 0x4F43
VERSION = 1
TYPE_SAMPLES = 1
TYPE_TRACKING = 2
TYPE_REPORT = 3
PAYLOAD_MAX_BITS = 8192    # sample bits per recorder packet
REPORT_FRAGMENT_WORDS = 256

FLAG_DISCONTINUITY = 0x01
FLAG_TIME_UNKNOWN = 0x02
FLAG_LOST = 0x04

BITS_CODES = {2: 0, 4: 1, 8: 2, 16: 3}


# -----------------------------------------------------------------------------
# Ethernet
# -----------------------------------------------------------------------------
def fcs(frame):
    return zlib.crc32(frame).to_bytes(4, "little")


def ethernet(dst, src, ethertype, payload, pad=True):
    frame = dst + src + struct.pack(">H", ethertype) + payload
    if pad and len(frame) < MIN_FRAME:
        frame += bytes(MIN_FRAME - len(frame))
    return frame + fcs(frame)


def frame_taken(frame):
    """Whether the receiver passes a frame (with its FCS) on: 64 to 1,522 bytes,
    as IEEE 802.3 requires of a frame, and a good FCS."""
    return MIN_FRAME + 4 <= len(frame) <= MAX_FRAME + 8 and fcs(frame[:-4]) == frame[-4:]


def parse_ethernet(frame):
    """Return (dst, src, ethertype, payload) of a frame that carries its FCS."""
    if len(frame) < MIN_FRAME + 4:
        raise ValueError("runt frame of %d bytes" % len(frame))
    if fcs(frame[:-4]) != frame[-4:]:
        raise ValueError("FCS mismatch")
    return frame[0:6], frame[6:12], struct.unpack(">H", frame[12:14])[0], frame[14:-4]


# -----------------------------------------------------------------------------
# IPv4, UDP, ICMP, ARP
# -----------------------------------------------------------------------------
def ones_sum(data):
    if len(data) % 2:
        data = data + b"\0"
    total = 0
    for k in range(0, len(data), 2):
        total += (data[k] << 8) | data[k + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return ~ones_sum(data) & 0xFFFF


def ipv4(src, dst, protocol, payload, ident=0, ttl=64):
    header = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(payload), ident,
                                   0x4000, ttl, protocol, 0, src, dst))
    header[10:12] = struct.pack(">H", checksum(bytes(header)))
    return bytes(header) + payload


def parse_ipv4(packet):
    if packet[0] != 0x45:
        raise ValueError("IPv4 options or version")
    if ones_sum(packet[:20]) != 0xFFFF:
        raise ValueError("IPv4 header checksum")
    length = struct.unpack(">H", packet[2:4])[0]
    return packet[12:16], packet[16:20], packet[9], packet[20:length]


def udp(src_port, dst_port, payload):
    # Checksum field zero: no UDP checksum, which IPv4 allows
    return struct.pack(">HHHH", src_port, dst_port, 8 + len(payload), 0) + payload


def parse_udp(datagram):
    src_port, dst_port, length, _ = struct.unpack(">HHHH", datagram[:8])
    return src_port, dst_port, datagram[8:length]


def udp_frame(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, payload):
    return ethernet(dst_mac, src_mac, ETHERTYPE_IPV4,
                    ipv4(src_ip, dst_ip, PROTOCOL_UDP, udp(src_port, dst_port, payload)))


def arp_request(host_mac, host_ip, target_ip):
    body = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, host_mac, host_ip, bytes(6), target_ip)
    return ethernet(b"\xff" * 6, host_mac, ETHERTYPE_ARP, body)


def arp_reply(device_mac, device_ip, host_mac, host_ip):
    body = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 2, device_mac, device_ip, host_mac, host_ip)
    return ethernet(host_mac, device_mac, ETHERTYPE_ARP, body)


def icmp_echo(kind, ident, sequence, data):
    body = bytearray(struct.pack(">BBHHH", kind, 0, 0, ident, sequence) + data)
    body[2:4] = struct.pack(">H", checksum(bytes(body)))
    return bytes(body)


def ping_request(host_mac, host_ip, device_mac, device_ip, ident, sequence, data, pad=True):
    packet = ipv4(host_ip, device_ip, PROTOCOL_ICMP, icmp_echo(8, ident, sequence, data), ident=ident)
    return ethernet(device_mac, host_mac, ETHERTYPE_IPV4, packet, pad)


def ping_reply(request):
    """The device's answer to an echo request frame: addresses swapped, type 0,
    checksum updated, IP identification and TTL kept."""
    dst, src, _, payload = parse_ethernet(request)
    header = bytearray(payload[:20])
    header[12:16], header[16:20] = payload[16:20], payload[12:16]
    length = struct.unpack(">H", payload[2:4])[0]
    icmp = bytearray(payload[20:length])
    icmp[0] = 0
    total = struct.unpack(">H", icmp[2:4])[0] + 0x0800
    total = (total & 0xFFFF) + (total >> 16)
    icmp[2:4] = struct.pack(">H", total)
    frame_body = bytes(header) + bytes(icmp) + payload[length:]
    return ethernet(src, dst, ETHERTYPE_IPV4, frame_body)


# -----------------------------------------------------------------------------
# Recorder sample packets
# -----------------------------------------------------------------------------
def quantize(value, bits, shift):
    """Round half up after an arithmetic right shift, then saturate."""
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def pack_frame_bits(samples, mask, bits, shift):
    """Bits of one sample instant, enabled slots ascending, I then Q, MSB first.
    samples[slot] = (i, q)."""
    out = []
    for slot in range(64):
        if mask >> slot & 1:
            i, q = samples[slot]
            for value in (quantize(i, bits, shift), quantize(q, bits, shift)):
                value &= (1 << bits) - 1
                out.extend((value >> (bits - 1 - k)) & 1 for k in range(bits))
    return out


def bits_to_bytes(bit_list):
    while len(bit_list) % 32:
        bit_list = bit_list + [0]
    data = bytearray()
    for k in range(0, len(bit_list), 8):
        byte = 0
        for bit in bit_list[k:k + 8]:
            byte = byte << 1 | bit
        data.append(byte)
    return bytes(data)


def record_header(kind, sequence, second, word4, word5, word6, mask, invalid):
    return struct.pack(">HBBQIIIIQQ", RECORD_MAGIC, VERSION, kind, sequence, second,
                       word4, word5, word6, mask, invalid)


def sample_packet(sequence, second, index, frames, mask, bits, shift, decimation, flags, invalid, payload):
    count = bin(mask).count("1")
    word5 = frames << 16 | count << 8 | bits
    word6 = flags << 24 | (decimation & 0xFFF) << 8 | shift
    return record_header(TYPE_SAMPLES, sequence, second, index, word5, word6, mask, invalid) + payload


def parse_record(payload):
    magic, version, kind, sequence, second, word4, word5, word6, mask, invalid = \
        struct.unpack(">HBBQIIIIQQ", payload[:44])
    if magic != RECORD_MAGIC or version != VERSION:
        raise ValueError("not a recorder packet")
    packet = {"type": kind, "sequence": sequence, "second": second}
    if kind == TYPE_SAMPLES:
        packet.update(index=word4 & 0x1FFFFF, frames=word5 >> 16, count=word5 >> 8 & 0xFF,
                      bits=word5 & 0xFF, flags=word6 >> 24, decimation=word6 >> 8 & 0xFFF,
                      shift=word6 & 0xFF, mask=mask, invalid=invalid, payload=payload[44:])
    elif kind == TYPE_TRACKING:
        packet.update(slot=word4 >> 24 & 0x3F, sample=word4 & 0x1FFFFF,
                      phase=word5 << 16 | word6 & 0xFFFF, kind=word6 >> 20 & 0x3, tag=word6 >> 16 & 0xF,
                      freq_offset=mask, rate_offset=signed(invalid, 64), flags=word6 >> 24)
    else:
        raise ValueError("unknown recorder packet type %d" % kind)
    return packet


def unpack_samples(packet):
    """Inverse of the packing: list of frames, each a dict slot -> (i, q)."""
    bits = packet["bits"]
    slots = [s for s in range(64) if packet["mask"] >> s & 1]
    stream = int.from_bytes(packet["payload"], "big")
    total = len(packet["payload"]) * 8
    frames, position = [], 0
    for _ in range(packet["frames"]):
        frame = {}
        for slot in slots:
            values = []
            for _ in range(2):
                raw = stream >> (total - position - bits) & ((1 << bits) - 1)
                values.append(signed(raw, bits))
                position += bits
            frame[slot] = tuple(values)
        frames.append(frame)
    return frames


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def full_second(tod_second, second_tag):
    """The 32-bit second whose low byte is the tag, nearest the time of day."""
    difference = (second_tag - tod_second) & 0xFF
    if difference >= 0x80:
        difference -= 0x100
    return (tod_second + difference) & 0xFFFFFFFF


def payload_rate_ok(mask, bits, decimation):
    """Payload rate 1.5625/D Msps x 2 x bits per subband, limit 600 Mb/s."""
    return bin(mask).count("1") * bits <= 192 * decimation


class Packer:
    """The recorder's dsp-side packer: sample instants in, packet bodies out.
    Packets close when the next instant would pass PAYLOAD_MAX_BITS, on a break
    in the sample sequence and on flush()."""

    def __init__(self, mask, bits, shift, decimation):
        self.mask, self.bits, self.shift, self.decimation = mask, bits, shift, decimation
        self.frame_bits = bin(mask).count("1") * 2 * bits
        self.packets = []
        self.current = None
        self.gap = True

    def add(self, second, index, samples, invalid_slots, successor=True):
        if self.current is not None and (not successor or
                                          self.current["bits"] + self.frame_bits > PAYLOAD_MAX_BITS):
            self.flush()
        if self.current is None:
            self.current = {"second": second, "index": index, "frames": 0, "bits": 0,
                            "stream": [], "invalid": 0,
                            "flags": FLAG_DISCONTINUITY if (self.gap or not successor) else 0}
            self.gap = False
        self.current["stream"] += pack_frame_bits(samples, self.mask, self.bits, self.shift)
        self.current["frames"] += 1
        self.current["bits"] += self.frame_bits
        self.current["invalid"] |= invalid_slots & self.mask

    def flush(self):
        if self.current is not None:
            self.packets.append(dict(self.current, payload=bits_to_bytes(self.current["stream"])))
            self.current = None


def tracking_packet(sequence, second, slot, sample, phase, freq_offset, rate_offset, kind=0, tag=0, flags=0):
    """Type 2 packet: the lanes' record in full. Phase is 48 bits of 2^-48 cycle
    (the top 32 at offset 20, the low 16 at offset 26), the frequency offset 64 bits
    of 2^-64 cycle per sample, the rate offset 48 bits of 2^-72 cycle per sample
    squared, sign-extended."""
    word4 = (slot & 0x3F) << 24 | (sample & 0x1FFFFF)
    word6 = flags << 24 | (kind & 0x3) << 20 | (tag & 0xF) << 16 | (phase & 0xFFFF)
    return record_header(TYPE_TRACKING, sequence, second, word4, phase >> 16 & 0xFFFFFFFF, word6,
                         freq_offset & (2**64 - 1), signed(rate_offset, 48) & (2**64 - 1))


# -----------------------------------------------------------------------------
# Detection reports
# -----------------------------------------------------------------------------
def report_datagrams(number, words):
    """Split one report body into datagrams of at most REPORT_FRAGMENT_WORDS."""
    chunks = [words[k:k + REPORT_FRAGMENT_WORDS] for k in range(0, len(words), REPORT_FRAGMENT_WORDS)] or [[]]
    out = []
    for fragment, chunk in enumerate(chunks):
        last = fragment == len(chunks) - 1
        head = struct.pack(">HBBIHH", REPORT_MAGIC, VERSION, TYPE_REPORT, number,
                           0x8000 if last else 0, fragment)
        out.append(head + b"".join(struct.pack(">I", w) for w in chunk))
    return out


REPORT_LENGTHS = {1: 8, 2: 12}      # words of a detection report by its format, word 0 31:24


def report_length(first_word):
    """Words of a detection report whose word 0 is first_word, None for an unknown format."""
    return REPORT_LENGTHS.get(first_word >> 24 & 0xFF)


def parse_report(payload):
    magic, version, kind, number, flags, fragment = struct.unpack(">HBBIHH", payload[:12])
    if magic != REPORT_MAGIC or version != VERSION or kind != TYPE_REPORT:
        raise ValueError("not a report datagram")
    words = [struct.unpack(">I", payload[k:k + 4])[0] for k in range(12, len(payload), 4)]
    return {"number": number, "last": bool(flags & 0x8000), "fragment": fragment, "words": words}
