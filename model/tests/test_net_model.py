# =============================================================================
# test_net_model.py : packet, session and flash model tests
# =============================================================================

import struct
import zlib

import pytest

from olr import control, flash, packets

HOST_MAC = bytes.fromhex("020000000010")
HOST_IP = bytes([192, 168, 1, 10])


# -----------------------------------------------------------------------------
# Frames
# -----------------------------------------------------------------------------
def test_fcs_residue():
    frame = packets.ethernet(HOST_MAC, packets.DEVICE_MAC, 0x0800, bytes(range(30)))
    crc = 0xFFFFFFFF
    for byte in frame:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    assert crc == 0xDEBB20E3
    assert len(frame) == 64


def test_bad_fcs_rejected():
    frame = bytearray(packets.ethernet(HOST_MAC, packets.DEVICE_MAC, 0x0800, bytes(50)))
    frame[20] ^= 1
    with pytest.raises(ValueError):
        packets.parse_ethernet(bytes(frame))


def test_runt_and_long_frames_dropped():
    runt = packets.ping_request(HOST_MAC, HOST_IP, packets.DEVICE_MAC, packets.DEVICE_IP, 1, 1, b"", pad=False)
    assert len(runt) == 46 and not packets.frame_taken(runt)
    padded = packets.ping_request(HOST_MAC, HOST_IP, packets.DEVICE_MAC, packets.DEVICE_IP, 1, 1, b"")
    assert len(padded) == 64 and packets.frame_taken(padded)
    longest = packets.ethernet(HOST_MAC, packets.DEVICE_MAC, 0x0800, bytes(1504))
    assert len(longest) == 1522 and packets.frame_taken(longest)
    assert not packets.frame_taken(packets.ethernet(HOST_MAC, packets.DEVICE_MAC, 0x0800, bytes(1505)))


def test_arp_reply_fields():
    reply = packets.arp_reply(packets.DEVICE_MAC, packets.DEVICE_IP, HOST_MAC, HOST_IP)
    dst, src, kind, body = packets.parse_ethernet(reply)
    assert (dst, src, kind) == (HOST_MAC, packets.DEVICE_MAC, packets.ETHERTYPE_ARP)
    assert body[6:8] == b"\x00\x02" and body[8:14] == packets.DEVICE_MAC and body[24:28] == HOST_IP


def test_ping_reply_checksums():
    request = packets.ping_request(HOST_MAC, HOST_IP, packets.DEVICE_MAC, packets.DEVICE_IP, 7, 3, bytes(range(200)))
    reply = packets.ping_reply(request)
    _, _, _, ip = packets.parse_ethernet(reply)
    src, dst, protocol, icmp = packets.parse_ipv4(ip)
    assert (src, dst, protocol) == (packets.DEVICE_IP, HOST_IP, 1)
    assert icmp[0] == 0 and packets.ones_sum(icmp) == 0xFFFF


# -----------------------------------------------------------------------------
# Recorder
# -----------------------------------------------------------------------------
def test_quantize():
    assert packets.quantize(5, 2, 1) == 1
    assert packets.quantize(-131072, 8, 0) == -128
    assert packets.quantize(131071, 16, 2) == 32767
    assert packets.quantize(6, 4, 2) == 2
    assert packets.quantize(-6, 4, 2) == -1


def test_payload_rule():
    assert packets.payload_rate_ok((1 << 24) - 1, 8, 1)
    assert not packets.payload_rate_ok((1 << 25) - 1, 8, 1)
    assert packets.payload_rate_ok((1 << 64) - 1, 2, 1)
    assert not packets.payload_rate_ok((1 << 64) - 1, 16, 5)
    assert packets.payload_rate_ok((1 << 64) - 1, 16, 6)


def test_packer_round_trip():
    mask = 0b1011 << 10 | 1 << 63
    packer = packets.Packer(mask, 4, 3, 1)
    frames = []
    for index in range(300):
        samples = {s: ((s * 37 + index * 11) % 4001 - 2000, (s * 53 - index * 7) % 3001 - 1500) for s in range(64)}
        frames.append(samples)
        packer.add(5, index, samples, 0)
    packer.flush()
    decoded = []
    for body in packer.packets:
        payload = packets.sample_packet(0, 5, body["index"], body["frames"], mask, 4, 3, 1, body["flags"],
                                        body["invalid"], body["payload"])
        packet = packets.parse_record(payload)
        assert len(packet["payload"]) * 8 <= packets.PAYLOAD_MAX_BITS
        decoded += packets.unpack_samples(packet)
    assert len(decoded) == 300
    for frame, samples in zip(decoded, frames):
        for slot, (i, q) in frame.items():
            assert (i, q) == (packets.quantize(samples[slot][0], 4, 3), packets.quantize(samples[slot][1], 4, 3))
    assert packer.packets[0]["flags"] == packets.FLAG_DISCONTINUITY
    assert all(p["flags"] == 0 for p in packer.packets[1:])


def test_tracking_record_round_trip():
    packet = packets.tracking_packet(9, 1001, 37, 12345, 0x89AB_CDEF_0123, 2**64 - 5, -(2**47) + 3,
                                     kind=2, tag=11, flags=packets.FLAG_TIME_UNKNOWN)
    assert len(packet) == 44
    record = packets.parse_record(packet)
    assert (record["slot"], record["sample"], record["kind"], record["tag"]) == (37, 12345, 2, 11)
    assert record["phase"] == 0x89AB_CDEF_0123 and record["freq_offset"] == 2**64 - 5
    assert record["rate_offset"] == -(2**47) + 3 and record["flags"] == packets.FLAG_TIME_UNKNOWN
    assert packet[20:24] == bytes.fromhex("89abcdef") and packet[26:28] == bytes.fromhex("0123")


def test_full_second():
    assert packets.full_second(1000, 1000 & 0xFF) == 1000
    assert packets.full_second(1000, (1000 - 3) & 0xFF) == 997
    assert packets.full_second(0x1FF, 0x01) == 0x201


def test_report_fragments():
    datagrams = packets.report_datagrams(9, list(range(600)))
    parsed = [packets.parse_report(d) for d in datagrams]
    assert [p["fragment"] for p in parsed] == [0, 1, 2]
    assert [p["last"] for p in parsed] == [False, False, True]
    assert sum((p["words"] for p in parsed), []) == list(range(600))


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
class Bus:
    def __init__(self):
        self.registers = {}
        self.writes = 0

    def __call__(self, write, address, data):
        if address >> 12 == 0xF:
            return True, 0
        if write:
            self.writes += 1
            self.registers[address] = data
            return False, 0
        return False, self.registers.get(address, 0)


def status(response):
    return control.parse(response)["status"]


def ready_device(bus):
    device = control.Device(bus)
    device.quiet = False
    return device


def test_session_order_and_replay():
    bus = Bus()
    device = ready_device(bus)
    write = control.request_message(77, 1, [(control.OP_WRITE, 0x8001, 5)])
    assert status(device.handle(write)) == control.STATUS_NO_SESSION
    assert status(device.handle(control.open_message(77))) == control.STATUS_OK
    first = device.handle(write)
    assert status(first) == control.STATUS_OK and bus.writes == 1
    assert device.handle(write) == first and bus.writes == 1
    assert status(device.handle(control.request_message(77, 3, []))) == control.STATUS_STALE
    assert status(device.handle(control.request_message(78, 2, []))) == control.STATUS_OTHER_SESSION
    read = device.handle(control.request_message(77, 2, [(control.OP_READ, 0x8001, 0)]))
    assert control.parse(read)["ops"][0][2] == 5
    assert status(device.handle(write)) == control.STATUS_STALE


def test_duplicate_open_keeps_sequence():
    device = ready_device(Bus())
    device.handle(control.open_message(5))
    device.handle(control.request_message(5, 1, []))
    response = control.parse(device.handle(control.open_message(5)))
    assert response["sequence"] == 1
    assert status(device.handle(control.request_message(5, 1, []))) == control.STATUS_OK


def test_stop_at_first_error():
    device = ready_device(Bus())
    device.handle(control.open_message(1))
    response = control.parse(device.handle(control.request_message(1, 1, [
        (control.OP_WRITE, 0x8000, 1), (control.OP_READ, 0xF000, 0), (control.OP_WRITE, 0x8000, 2)])))
    assert [op[3] for op in response["ops"]] == [control.OP_OK, control.OP_BUS_ERROR, control.OP_NOT_RUN]


def test_resent_erase_after_reset_refused():
    bus = Bus()
    device = ready_device(bus)
    device.handle(control.open_message(9))
    erase = control.request_message(9, 1, [(control.OP_WRITE, 0x3000, flash.OP_ERASE_SECTOR << 28)])
    device.handle(erase)
    device.reset()
    assert status(device.handle(erase)) == control.STATUS_NO_SESSION
    assert status(device.handle(control.open_message(9))) == control.STATUS_NOT_READY
    device.quiet = False
    assert status(device.handle(erase)) == control.STATUS_NO_SESSION
    assert bus.writes == 1


def test_older_session_refused():
    device = ready_device(Bus())
    device.handle(control.open_message(10))
    device.handle(control.open_message(11))
    assert status(device.handle(control.open_message(10))) == control.STATUS_OLD_SESSION
    assert device.session == 11
    assert status(device.handle(control.request_message(10, 1, []))) == control.STATUS_OTHER_SESSION
    assert status(device.handle(control.open_message(0x8000000B))) == control.STATUS_OLD_SESSION
    assert status(device.handle(control.open_message(0x8000000A))) == control.STATUS_OK


def test_rebooting_refuses_new_work():
    device = ready_device(Bus())
    device.handle(control.open_message(3))
    first = device.handle(control.request_message(3, 1, []))
    device.rebooting = True
    assert status(device.handle(control.request_message(3, 2, []))) == control.STATUS_REBOOTING
    assert device.handle(control.request_message(3, 1, [])) == first
    assert status(device.handle(control.open_message(4))) == control.STATUS_NOT_READY


# -----------------------------------------------------------------------------
# Flash layout
# -----------------------------------------------------------------------------
def bitstream(length, seed):
    body = bytes((seed * 131 + k * 7) & 0xFF for k in range(length))
    return b"\xff\x00Lattice\x00\x00\xff" + flash.BITSTREAM_PREAMBLE + body


def test_layout_limits():
    assert flash.protected(flash.GOLDEN_BASE) and flash.protected(flash.JUMP_BASE)
    assert not flash.protected(flash.GOLDEN_BASE - flash.PAGE_BYTES)
    assert not flash.command_allowed(flash.OP_ERASE_SECTOR, flash.JUMP_SECTOR, False)
    assert flash.command_allowed(flash.OP_ERASE_SECTOR, flash.JUMP_SECTOR, True)
    assert flash.command_allowed(flash.OP_READ_PAGE, flash.JUMP_BASE, False)


def test_image_check_passes_good_image():
    image = flash.assemble(bitstream(5000, 1), bitstream(4000, 2), flash.jump_block(flash.GOLDEN_BASE))
    assert flash.check_image(image) == []


def test_image_check_catches_faults():
    good = bytearray(flash.assemble(bitstream(5000, 1), bitstream(4000, 2), flash.jump_block(flash.GOLDEN_BASE)))
    no_jump = bytearray(good)
    no_jump[flash.JUMP_BASE:] = b"\xff" * 256
    assert any("jump block" in f for f in flash.check_image(bytes(no_jump)))
    swapped = bytearray(good)
    swapped[0:16] = b"\xff" * 16
    assert any("update image" in f for f in flash.check_image(bytes(swapped)))
    stray = bytearray(good)
    stray[flash.JUMP_SECTOR] = 0
    assert any("below the jump block" in f for f in flash.check_image(bytes(stray)))
    elsewhere = bytearray(good)
    elsewhere[flash.JUMP_BASE:] = flash.jump_block(0x400000)
    assert any("does not jump" in f for f in flash.check_image(bytes(elsewhere)))
    garbage = bytearray(good)
    garbage[flash.JUMP_BASE:flash.JUMP_BASE + 64] = bytes(range(1, 65))
    assert any("does not jump" in f for f in flash.check_image(bytes(garbage)))


# ecpmulti --goldenaddr 0x800000 of Project Trellis 1.4 wrote these 58 bytes at 0xFFFF00
ECPMULTI_JUMP = bytes.fromhex(
    "ffffffffffffffffffffffffffffffff" "ffffbdb3" "ffffffff" "2200000000000000"
    "7e00000003800000" "ffffffffffffffffffffffffffffffffffff")


def test_jump_block_matches_ecpmulti():
    block = flash.jump_block(flash.GOLDEN_BASE)
    assert block[:len(ECPMULTI_JUMP)] == ECPMULTI_JUMP
    assert block[len(ECPMULTI_JUMP):] == b"\xff" * (256 - len(ECPMULTI_JUMP))
    assert flash.jump_target(block) == flash.GOLDEN_BASE
