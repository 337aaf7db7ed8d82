#!/usr/bin/env python3
# =============================================================================
# run_net.py : network testbench cases against the packet and session model
# =============================================================================

import argparse
import os
import struct
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from olr import control, flash, packets  # noqa: E402

HOST_MAC = bytes.fromhex("020000000010")
HOST_IP = bytes([192, 168, 1, 10])
HOST_PORT = 40000
OPS = {"read": control.OP_READ, "write": control.OP_WRITE}
RECORD_PER_SECOND = 2500
QUIET_NS = 5000 * 20 + 1000        # quiet cycles of the testbench build, and the reset release
ERASE_GAP_US = 260
PLACED_RESET_NS = 30000            # longest wait of a reset placed at a packet or report word
RECORD_FIFO_WORDS = 1024
INSTANT_NS = 640                   # an instant at D = 1, 48 dsp cycles
TRACKS_EMPTIED = 10                # records a dsp reset may take: FIFO, holder and input
TRACK_START_NS = 200               # a record popped just before a dsp reset may still start


# Host addresses and ports of BLOCK_NETWORK, which the device itself holds
NETWORK_DEFAULTS = {0x005: 0xFFFF, 0x006: 0xFFFFFFFF, 0x007: 0xFFFFFFFF,
                    0x008: packets.RECORD_PORT << 16 | packets.REPORT_PORT}
NETWORK_MASKS = {0x005: 0xFFFF, 0x006: 0xFFFFFFFF, 0x007: 0xFFFFFFFF, 0x008: 0xFFFFFFFF}


# -----------------------------------------------------------------------------
# Register targets as the testbench provides them
# -----------------------------------------------------------------------------
class Bus:
    def __init__(self):
        self.scratch = {}
        self.scratch_writes = 0
        self.recorder = {"enable": 0, "bits": 8, "shift": 0, "mask": 0}
        self.decimation = 1
        self.flash = {}
        self.page = [0] * 64
        self.address = 0
        self.unlocked = False
        self.reboot = False
        self.disabled = []          # recorder configurations at each disable
        self.network = dict(NETWORK_DEFAULTS)
        self.frames_bad = 0

    def host(self):
        return ((self.network[0x005] << 32 | self.network[0x006]).to_bytes(6, "big"),
                self.network[0x007].to_bytes(4, "big"))

    def __call__(self, write, address, data):
        block, offset = address >> 12, address & 0xFFF
        if block == 0x8:
            if offset == 0xFFF:
                return False, self.scratch_writes
            if write:
                self.scratch[offset] = data
                self.scratch_writes += 1
                return False, 0
            return False, self.scratch.get(offset, 0)
        if block == 0xB:
            return self.recorder_access(write, offset, data)
        if block == 0x3:
            return self.flash_access(write, offset, data)
        if block == 0x2 and offset in self.network:
            if write:
                self.network[offset] = data & NETWORK_MASKS[offset]
            return False, self.network[offset]
        if block == 0x2 and offset == 0x00C:
            return write, self.frames_bad
        if block == 0x2 and offset == 0x014:
            if write:
                if data != control.REBOOT_KEY:
                    return True, 0
                self.reboot = True
            return False, int(self.reboot)
        return True, 0

    def recorder_access(self, write, offset, data):
        state = dict(self.recorder)
        if offset > 7:
            return True, 0
        if not write:
            if offset == 0:
                return False, state["enable"]
            if offset == 1:
                return False, state["shift"] << 8 | {2: 0, 4: 1, 8: 2, 16: 3}[state["bits"]]
            if offset in (2, 3):
                return False, state["mask"] >> (32 * (offset - 2)) & 0xFFFFFFFF
            if offset in (6, 7):
                return False, 0
            raise ValueError("model has no value for recorder register %d" % offset)
        if offset >= 4:
            return True, 0
        if offset == 0:
            state["enable"] = data & 1
        elif offset == 1:
            state["bits"] = 2 << (data & 3)
            state["shift"] = min((data >> 8) & 0x1F, 17)
        else:
            shift = 32 * (offset - 2)
            state["mask"] = state["mask"] & ~(0xFFFFFFFF << shift) | data << shift
        if state["enable"] and not packets.payload_rate_ok(state["mask"], state["bits"], self.decimation):
            return True, 0
        if self.recorder["enable"] and not state["enable"]:
            self.disabled.append(dict(self.recorder))
        self.recorder = state
        return False, 0

    def flash_access(self, write, offset, data):
        if offset >> 6 == 0x4:
            if write:
                self.page[offset & 63] = data
                return False, 0
            return False, self.page[offset & 63]
        if offset == 0x000:
            if not write:
                raise ValueError("model has no value for the flash command register")
            op = data >> 28
            if not flash.command_allowed(op, self.address, self.unlocked):
                return True, 0
            if op == flash.OP_READ_PAGE:
                base = self.address
                raw = bytes(self.flash.get(base + k, 0xFF) for k in range(256))
                self.page = [struct.unpack(">I", raw[4 * k:4 * k + 4])[0] for k in range(64)]
            elif op == flash.OP_PROGRAM_PAGE:
                base = self.address & ~0xFF
                raw = b"".join(struct.pack(">I", w) for w in self.page)
                for k in range(256):
                    self.flash[base + k] = self.flash.get(base + k, 0xFF) & raw[k]
            elif op == flash.OP_ERASE_SECTOR:
                base = self.address & ~0xFFFF
                for key in [a for a in self.flash if base <= a < base + 0x10000]:
                    del self.flash[key]
            return False, 0
        if offset == 0x001:
            if write:
                self.address = data & 0xFFFFFF
            return False, self.address
        if offset == 0x003:
            if write:
                self.unlocked = data == control.UNLOCK_KEY
            return False, int(self.unlocked)
        return True, 0


# -----------------------------------------------------------------------------
# Case to events and expectations
# -----------------------------------------------------------------------------
def register_ops(words):
    """Register operations of a request line, three words each: name, address, data."""
    return [(OPS[words[k]], int(words[k + 1], 0), int(words[k + 2], 0)) for k in range(0, len(words), 3)]


def udp_request(payload):
    return packets.udp_frame(packets.DEVICE_MAC, HOST_MAC, HOST_IP, packets.DEVICE_IP,
                             HOST_PORT, packets.CONTROL_PORT, payload)


def sample(slot, index, component):
    if component == 0:
        return (slot * 1237 + index * 71) % 262144 - 131072
    return (slot * 3571 + index * 113 + 5) % 262144 - 131072


def ctrl_reset(device, bus, hosts):
    hosts.append(bus.host())
    device.reset()
    bus.frames_bad = 0
    bus.unlocked = False
    bus.recorder = {"enable": 0, "bits": 8, "shift": 0, "mask": 0}
    bus.network = dict(NETWORK_DEFAULTS)
    hosts.append(bus.host())


def build(case_path):
    bus = Bus()
    device = control.Device(bus)
    events, expected, checks = [], [], []
    time_ns = 120000
    quiet_until = QUIET_NS
    last_frame = None
    recordings = []
    reports = []
    tracks = []
    by_header = False               # a tx reset lands in a recording
    report_cut = None               # words of the next report taken before its reset
    report_restart = False          # a tx reset since the last report
    hosts = []                      # host addresses in force around each ctrl reset
    recording_end = 0

    for number, raw in enumerate(open(case_path), 1):
        line = raw.split("#")[0].split()
        if not line:
            continue
        step, args = line[0], line[1:]
        frame = None
        gap_us = 30
        # Decide against the time the engine sees the datagram, about 3 us after its start
        device.quiet = time_ns + 3000 < quiet_until
        if step in ("open", "request", "resend") and abs(time_ns + 3000 - quiet_until) < 5000:
            raise SystemExit("%s:%d: step too close to the end of the quiet time" % (case_path, number))
        device.rebooting = bus.reboot
        if step == "arp":
            frame = packets.arp_request(HOST_MAC, HOST_IP, packets.DEVICE_IP)
            expected.append(("arp", packets.arp_reply(packets.DEVICE_MAC, packets.DEVICE_IP, HOST_MAC, HOST_IP)))
        elif step == "ping":
            # ping SIZE [lost] [gap US]: lost when a reset takes the request or its answer
            size = int(args[0])
            frame = packets.ping_request(HOST_MAC, HOST_IP, packets.DEVICE_MAC, packets.DEVICE_IP, 0x4242, number,
                                         bytes((k * 13 + number) & 0xFF for k in range(size)))
            if "lost" not in args:
                expected.append(("ping", packets.ping_reply(frame)))
            gap_us = int(args[args.index("gap") + 1]) if "gap" in args else 40
        elif step == "runt":
            # An echo request of 46 bytes with a good FCS, which the MAC drops
            frame = packets.ping_request(HOST_MAC, HOST_IP, packets.DEVICE_MAC, packets.DEVICE_IP, 0x4242, number,
                                         b"", pad=False)
            if packets.frame_taken(frame):
                raise SystemExit("%s:%d: runt frame would be taken" % (case_path, number))
            bus.frames_bad += 1
        elif step == "sizedping":
            # sizedping BYTES: an echo request in a frame of BYTES bytes with its FCS,
            # answered when the receiver takes it and otherwise counted in FRAMES_BAD
            frame = packets.ping_request(HOST_MAC, HOST_IP, packets.DEVICE_MAC, packets.DEVICE_IP, 0x4242, number,
                                         bytes((k * 13 + number) & 0xFF for k in range(int(args[0]) - 46)))
            if len(frame) != int(args[0]):
                raise SystemExit("%s:%d: no echo request of %s bytes" % (case_path, number, args[0]))
            if packets.frame_taken(frame):
                expected.append(("ping", packets.ping_reply(frame)))
            else:
                bus.frames_bad += 1
            gap_us = 40
        elif step == "sizedrequest":
            # sizedrequest BYTES SESSION SEQUENCE OPS: a request padded after its IP
            # datagram to a frame of BYTES bytes with its FCS
            session, sequence = int(args[1], 0), int(args[2], 0)
            ops = register_ops(args[3:])
            payload = control.request_message(session, sequence, ops)
            datagram = packets.ipv4(HOST_IP, packets.DEVICE_IP, packets.PROTOCOL_UDP,
                                    packets.udp(HOST_PORT, packets.CONTROL_PORT, payload))
            pad = int(args[0]) - 18 - len(datagram)
            if pad < 0:
                raise SystemExit("%s:%d: request longer than %s bytes" % (case_path, number, args[0]))
            frame = packets.ethernet(packets.DEVICE_MAC, HOST_MAC, packets.ETHERTYPE_IPV4, datagram + bytes(pad))
            if packets.frame_taken(frame):
                expected.append(("control", control.response_frame(frame, device.handle(payload))))
            else:
                bus.frames_bad += 1
            gap_us = 30 + 2 * len(ops)
        elif step == "midreset":
            # midreset DOMAIN DELAY_NS HOLD_NS: a reset that lands in the next frame
            events.append("%d resetafter %s %d %d" % (time_ns, args[0], int(args[1]), int(args[2])))
            report_restart |= "tx" in args[0]
            continue
        elif step == "open":
            payload = control.open_message(int(args[0], 0))
            frame = udp_request(payload)
            expected.append(("control", control.response_frame(frame, device.handle(payload))))
        elif step == "request":
            session, sequence = int(args[0], 0), int(args[1], 0)
            ops = register_ops(args[2:])
            payload = control.request_message(session, sequence, ops)
            frame = udp_request(payload)
            reboot = any(op == (control.OP_WRITE, 0x2014, control.REBOOT_KEY) for op in ops)
            expected.append(("reboot" if reboot else "control", control.response_frame(frame, device.handle(payload))))
            if any(op[1] == 0x3000 for op in ops):
                gap_us = ERASE_GAP_US
            gap_us += 22 * sum(1 for op in ops if op[1] >> 12 == 0xE)
            gap_us += 2 * len(ops)
        elif step == "resend":
            frame = last_frame
            if args and args[0] == "now":
                time_ns = resend_at
            payload = packets.parse_udp(packets.parse_ipv4(packets.parse_ethernet(frame)[3])[3])[2]
            expected.append(("control", control.response_frame(frame, device.handle(payload))))
        elif step == "badcrc":
            good = bytearray(udp_request(control.open_message(0x5A5A)))
            good[-1] ^= 0xFF
            frame = bytes(good)
            bus.frames_bad += 1
        elif step == "reset":
            events.append("%d reset %s %d" % (time_ns, args[0], int(args[1])))
            time_ns += int(args[1]) + 5000
            # Only a ctrl reset returns the recorder and network settings to defaults
            if args[0] in ("ctrl", "ctrl+tx"):
                ctrl_reset(device, bus, hosts)
                quiet_until = time_ns - 5000 + QUIET_NS
            report_restart |= "tx" in args[0]
            continue
        elif step in ("packreset", "reportreset"):
            # packreset DOMAIN WORDS HOLD_NS: a reset once the next sample packet has
            # WORDS words in the record FIFO. reportreset DOMAIN WORDS HOLD_NS: a reset
            # once the next report has handed over WORDS words. Neither moves the time.
            domain, words, hold = args[0], int(args[1]), int(args[2])
            events.append("%d %s %s %d %d" % (time_ns, step, domain, words, hold))
            if step == "packreset":
                if not recordings:
                    raise SystemExit("%s:%d: packreset needs a recording" % (case_path, number))
                by_header = True
                report_restart |= "tx" in domain
            else:
                report_cut = words
            if "ctrl" in domain:
                # the reset lands within PLACED_RESET_NS, so the quiet time is taken from its latest
                if recordings and step == "packreset":
                    recordings[-1] = recordings[-1][:3] + (True,)
                ctrl_reset(device, bus, hosts)
                quiet_until = time_ns + PLACED_RESET_NS + hold + QUIET_NS
            continue
        elif step == "holdreset":
            # holdreset dsp HOLDER HOLD_NS: a dsp reset once the descriptor or track
            # holder has an entry waiting behind another frame. It does not move the time.
            if args[0] != "dsp" or args[1] not in ("descriptor", "track"):
                raise SystemExit("%s:%d: holdreset takes dsp and a holder" % (case_path, number))
            events.append("%d holdreset %s %s %d" % (time_ns, args[0], args[1], int(args[2])))
            by_header |= bool(recordings)
            continue
        elif step == "wirereset":
            # wirereset DOMAIN BYTES HOLD_NS: a reset once the next frame to start has
            # BYTES bytes on the wire, preamble included. It does not move the time.
            domain, count, hold = args[0], int(args[1]), int(args[2])
            events.append("%d wirereset %s %d %d" % (time_ns, domain, count, hold))
            report_restart |= "tx" in domain
            if "ctrl" in domain:
                if recordings and time_ns < recording_end:
                    if recordings[-1][3]:
                        raise SystemExit("%s:%d: the recording is cut already" % (case_path, number))
                    recordings[-1] = recordings[-1][:3] + (True,)
                    by_header = True
                ctrl_reset(device, bus, hosts)
                quiet_until = time_ns + PLACED_RESET_NS + hold + QUIET_NS
            continue
        elif step == "scanreset":
            # scanreset POSITION HOLD_NS: a ctrl reset once the packer scans POSITION,
            # which cuts the recording in progress at an instant the model cannot time
            if not recordings or any(r[3] for r in recordings):
                raise SystemExit("%s:%d: scanreset needs a recording and cuts only one" % (case_path, number))
            events.append("%d scanreset %d %d" % (time_ns, int(args[0]), int(args[1])))
            recordings[-1] = recordings[-1][:3] + (True,)
            time_ns += int(args[1]) + 5000
            ctrl_reset(device, bus, hosts)
            quiet_until = time_ns - 5000 + QUIET_NS
            continue
        elif step == "after":
            time_ns = resend_at + int(args[0]) * 1000
            continue
        elif step == "settle":
            time_ns = max(time_ns, quiet_until + 10000)
            continue
        elif step == "wait":
            time_ns += int(args[0]) * 1000
            continue
        elif step == "record":
            frames, factor = int(args[0]), int(args[1])
            bus.decimation = factor
            recordings.append((frames, factor, dict(bus.recorder), False))
            recording_end = time_ns + frames * factor * INSTANT_NS
            events.append("%d record %d %d" % (time_ns, frames, factor))
            time_ns += 2000
            continue
        elif step == "report":
            reports.append({"words": int(args[0]), "cut": report_cut, "restart": report_restart})
            report_restart = report_cut is not None
            report_cut = None
            events.append("%d report %s" % (time_ns, args[0]))
            time_ns += 2000
            continue
        elif step == "track":
            tracks.append(int(args[0]))
            events.append("%d track %s" % (time_ns, args[0]))
            time_ns += 2000
            continue
        elif step == "tracks":
            tracks.extend(k % 64 for k in range(int(args[0])))
            events.append("%d tracks %s" % (time_ns, args[0]))
            time_ns += 2000
            continue
        elif step == "check":
            checks.append((args[0], int(args[1], 0), "equal"))
            continue
        elif step == "most":
            checks.append((args[0], int(args[1], 0), "most"))
            continue
        elif step == "least":
            checks.append((args[0], int(args[1], 0), "least"))
            continue
        else:
            raise SystemExit("%s:%d: unknown step %s" % (case_path, number, step))
        events.append("%d frame %s" % (time_ns, (packets.PREAMBLE + frame).hex()))
        resend_at = time_ns + (len(frame) + 20) * 8
        time_ns += (len(frame) + 20) * 8 + gap_us * 1000
        if step != "resend":
            last_frame = frame
    events.append("%d end" % (time_ns + 100000))
    return events, expected, checks, recordings, reports, tracks, hosts + [bus.host()], by_header


def expected_record_packets(recordings, frames_sent):
    """Model packets of every recording. A recording cut by a ctrl reset is packed
    up to the instants that the device sent, which must be some but not all."""
    out, failures, closed_by_reset = [], [], None
    index, second = 0, 0
    for frames, factor, config, cut in recordings:
        packer = packets.Packer(config["mask"], config["bits"], config["shift"], factor)
        packed = frames
        if cut:
            packed = frames_sent - sum(r[0] for r in recordings if not r[3])
            if not 0 < packed < frames:
                failures.append("cut recording sent %d of %d instants" % (packed, frames))
            packed = max(0, min(packed, frames))
        for number in range(frames):
            samples = {s: (sample(s, index, 0), sample(s, index, 1)) for s in range(64)}
            invalid = 1 << 5 if index % 97 == 13 else 0
            if number < packed:
                packer.add((1000 + second) & 0xFF, index, samples, invalid)
            index += 1
            if index == RECORD_PER_SECOND // factor:
                index, second = 0, second + 1
        packer.flush()
        for body in packer.packets:
            out.append(packets.sample_packet(0, packets.full_second(1000, body["second"]), body["index"],
                                             body["frames"], config["mask"], config["bits"], config["shift"],
                                             factor, body["flags"], body["invalid"], body["payload"]))
        if cut and packed:
            closed_by_reset = len(out) - 1
    return out, failures, closed_by_reset


def recording_model(recordings):
    """Every recording with all its instants packed: the model packets in order, each
    with its recording, first instant, configuration and start key, and the instants."""
    models, instants = [], []
    index, second = 0, 0
    for number, (frames, factor, config, cut) in enumerate(recordings):
        packer = packets.Packer(config["mask"], config["bits"], config["shift"], factor)
        taken = []
        for _ in range(frames):
            samples = {s: (sample(s, index, 0), sample(s, index, 1)) for s in range(64)}
            taken.append(((1000 + second) & 0xFF, index, samples, 1 << 5 if index % 97 == 13 else 0))
            packer.add(*taken[-1])
            index += 1
            if index == RECORD_PER_SECOND // factor:
                index, second = 0, second + 1
        packer.flush()
        first = 0
        for body in packer.packets:
            models.append(dict(body, recording=number, first=first, factor=factor, config=config, cut=cut,
                               key=(packets.full_second(1000, body["second"]), body["index"])))
            first += body["frames"]
        instants.append(taken)
    return models, instants


def packed_prefix(model, instants, frames):
    """Payload and invalid mask of the first frames instants of a model packet."""
    config = model["config"]
    bit_list, invalid = [], 0
    for _, _, samples, slots in instants[model["recording"]][model["first"]:model["first"] + frames]:
        bit_list += packets.pack_frame_bits(samples, config["mask"], config["bits"], config["shift"])
        invalid |= slots & config["mask"]
    return packets.bits_to_bytes(bit_list), invalid


def model_packet(model, frames, flags, invalid, payload):
    config = model["config"]
    return packets.sample_packet(0, model["key"][0], model["key"][1], frames, config["mask"], config["bits"],
                                 config["shift"], model["factor"], flags, invalid, payload)


def shift_note(models, payload, own):
    """Where a payload sits in the model's word stream of all packets, against the
    words of the model packet that its header names."""
    stream = b"".join(m["payload"] for m in models)
    start = sum(len(m["payload"]) for m in models[:own]) // 4
    end = start + len(models[own]["payload"]) // 4
    probe = payload[:32]
    at = stream.find(probe) if probe else -1
    while at >= 0 and at % 4:
        at = stream.find(probe, at + 1)
    if at < 0:
        return "its first words are nowhere in the model stream"
    return "it holds model words %d to %d, its own packet's are %d to %d (shifted by %+d)" % (
        at // 4, at // 4 + len(payload) // 4 - 1, start, end - 1, at // 4 + len(payload) // 4 - end)


def check_samples_by_header(sample_frames, recordings):
    """Sample packets of a case with tx or dsp resets in its recordings. Either reset
    drops the packets queued and being packed and the instants that fill while it
    lasts, and packing starts afresh at the first complete instant after it. Every
    packet therefore holds exactly the first packet that a packer started at its
    first instant makes, the first packet after a reset carries the discontinuity
    flag, a packet continues the one before it within a run, and a reset loses at
    most a full record FIFO and two packets. Nothing else is missing but the rest
    of a recording that a ctrl reset ended."""
    models, instants = recording_model(recordings)
    flat, position_of = [], {}
    for number, taken in enumerate(instants):
        for position, (second, index, _, _) in enumerate(taken):
            position_of[(packets.full_second(1000, second), index)] = len(flat)
            flat.append((number, position))
    failures, notes = [], {"whole": 0, "restarts": 0}
    packet_words = max(len(m["payload"]) // 4 for m in models) if models else 0

    def first_packet(at, frames=None):
        number, position = flat[at]
        frames_total, factor, config, cut = recordings[number]
        packer = packets.Packer(config["mask"], config["bits"], config["shift"], factor)
        for taken in instants[number][position:position + frames if frames else None]:
            packer.add(*taken)
            if packer.packets:
                break
        packer.flush()
        return packer.packets[0], config, factor, cut

    def words_between(first, last):
        total = 0
        for at in range(first, last):
            config = recordings[flat[at][0]][2]
            total += bin(config["mask"]).count("1") * 2 * config["bits"]
        return total // 32

    def cut_tail(first, last):
        """Whether instants first to last - 1 are the unsent rest of recordings that
        a ctrl reset ended after they had sent some, and last starts a recording."""
        return first > 0 and flat[first][1] > 0 and flat[last][1] == 0 and \
            all(recordings[flat[at][0]][3] for at in range(first, last))

    def unsent_tail_allowed(first):
        return all(recordings[flat[at][0]][3] for at in range(first, len(flat)))

    previous_end, previous_segment = None, None
    for number, (segment, packet, raw) in enumerate(sample_frames):
        name = "sample packet %d (after reset %d, sequence %d, second %d index %d, %d frames, flags %02x)" % (
            number, segment, packet["sequence"], packet["second"], packet["index"], packet["frames"],
            packet["flags"])
        key = (packets.full_second(1000, packet["second"] & 0xFF), packet["index"])
        if key not in position_of:
            failures.append("%s starts at no instant of the recordings" % name)
            continue
        at = position_of[key]
        first_in_run = segment != previous_segment
        body, config, factor, cut = first_packet(at)
        if packet["frames"] < body["frames"] and cut:
            body, config, factor, cut = first_packet(at, packet["frames"])
        flags = body["flags"]
        if not first_in_run and flat[at][1] != 0:
            flags &= ~packets.FLAG_DISCONTINUITY
        got = bytearray(raw[:4] + bytes(8) + raw[12:])
        # The time is unknown only while tx relearns it after a reset, and then only
        # the low byte of the second is defined
        if packet["flags"] & packets.FLAG_TIME_UNKNOWN and (segment > 0 or cut):
            got[12:16] = key[0].to_bytes(4, "big")
            got[24] &= ~packets.FLAG_TIME_UNKNOWN & 0xFF
        want = packets.sample_packet(0, key[0], key[1], body["frames"], config["mask"], config["bits"],
                                     config["shift"], factor, flags, body["invalid"], body["payload"])
        if bytes(got) != want:
            own = next((k for k, m in enumerate(models) if m["key"] == key), None)
            note = shift_note(models, bytes(got[44:]), own) if own is not None else "it starts inside a model packet"
            failures.append("%s differs from what a packer started at its first instant packs; %s:\n"
                            "  want %s\n  got  %s" % (name, note, want[:64].hex(), bytes(got[:64]).hex()))
        else:
            notes["whole"] += 1
        # Instants missing before this packet
        expected_at = 0 if previous_end is None else previous_end
        if at < expected_at:
            failures.append("%s repeats or precedes instants already sent" % name)
        elif at > expected_at:
            if cut_tail(expected_at, at):
                pass
            elif segment == 0 or not first_in_run:
                failures.append("%s: instants %d to %d missing without a reset" % (name, expected_at, at - 1))
            elif words_between(expected_at, at) > RECORD_FIFO_WORDS + 2 * packet_words:
                failures.append("%s: %d words of instants missing across a tx reset, more than the FIFO "
                                "and two packets hold" % (name, words_between(expected_at, at)))
        if first_in_run and segment > 0:
            notes["restarts"] += 1
        previous_end, previous_segment = at + packet["frames"], segment
    last = 0 if previous_end is None else previous_end
    if last < len(flat) and not unsent_tail_allowed(last):
        failures.append("instants %d to %d never sent" % (last, len(flat) - 1))
    summary = "%d packets equal to a packer started at their first instant, %d runs restarted after a " \
              "reset, %d instants" % (notes["whole"], notes["restarts"], len(flat))
    return failures, summary


def expected_reports(reports):
    """The report stream as parts: fixed datagrams, and the datagrams of a report cut
    by a tx reset, of which any leading run may have left before the reset. Report
    numbers count from zero after each tx reset, the words carry the testbench's own
    report count."""
    parts, number = [], 0
    for index, report in enumerate(reports):
        if report["restart"]:
            number = 0
        words = [index << 16 | k for k in range(report["words"])]
        datagrams = packets.report_datagrams(number, words)
        if report["cut"] is None:
            parts.append(("whole", datagrams))
            number += 1
        else:
            whole = report["cut"] // packets.REPORT_FRAGMENT_WORDS
            parts.append(("leading", datagrams[:whole]))
    return parts


def match_reports(got, parts):
    """Whether the datagrams got are the parts in order, the furthest datagram
    reached on the way and the model datagram due there."""
    reach, furthest, due = {0}, 0, None
    for kind, datagrams in parts:
        following = set()
        for at in reach:
            lengths = [len(datagrams)] if kind == "whole" else range(len(datagrams) + 1)
            for length in lengths:
                if got[at:at + length] == datagrams[:length]:
                    following.add(at + length)
            if kind == "whole" and at == max(reach) and datagrams:
                index = next((k for k, d in enumerate(datagrams) if got[at + k:at + k + 1] != [d]), None)
                if index is not None:
                    due = datagrams[index]
        reach = following
        if not reach:
            return False, furthest, due
        furthest = max(reach)
    return len(got) in reach, max(reach), due


def frame_head(frame):
    """A frame in hex, cut after 160 bytes."""
    return frame[:160].hex() + ("..." if len(frame) > 160 else "")


def without_time(packet):
    """A sample packet without its second and time-unknown flag."""
    return packet[:12] + bytes(4) + packet[16:24] + bytes([packet[24] & ~packets.FLAG_TIME_UNKNOWN]) + packet[25:]


# -----------------------------------------------------------------------------
# Checking
# -----------------------------------------------------------------------------
def check(out_path, expected, checks, recordings, reports, tracks, hosts, tx_resets, by_header, placed):
    failures = []
    control_frames, record_frames, report_frames = [], [], []
    summary = None
    prog_n_fall = None
    control_times = []
    bad_frames = []
    marks = []
    record_times = []
    record_starts = []
    track_starts = []
    host_at = 0
    for line in open(out_path):
        fields = line.split()
        if fields[0] == "progn":
            prog_n_fall = int(fields[1])
            continue
        if fields[0] == "mark" and len(fields) == 5:
            marks.append(" ".join(fields[1:]))
            continue
        if fields[0] == "summary":
            summary = dict(item.split("=") for item in fields[1:])
            continue
        if len(fields) != 2:
            failures.append("unparsed output line: %s" % line.strip())
            continue
        raw = bytes.fromhex(fields[1])
        if len(raw) < 8 and packets.PREAMBLE.startswith(raw):
            bad_frames.append("frame at %s ns cut in its preamble" % fields[0])
            continue
        if raw[:8] != packets.PREAMBLE:
            failures.append("bad preamble at %s ns" % fields[0])
            continue
        frame = raw[8:]
        try:
            _, _, kind, body = packets.parse_ethernet(frame)
        except ValueError as error:
            bad_frames.append("frame at %s ns: %s" % (fields[0], error))
            continue
        # Every IPv4 header on the wire holds its checksum
        if kind == packets.ETHERTYPE_IPV4 and (len(body) < 20 or packets.ones_sum(body[:20]) != 0xFFFF):
            failures.append("frame at %s ns to %s %s: IPv4 header checksum does not hold"
                            % (fields[0], frame[0:6].hex(), body[16:20].hex()))
            continue
        port = None
        if kind == packets.ETHERTYPE_IPV4 and body[9] == packets.PROTOCOL_UDP:
            port = struct.unpack(">H", body[22:24])[0]
        # Frames to the host carry one host's addresses whole, in the order the host held them
        if port in (packets.RECORD_PORT, packets.REPORT_PORT):
            address = (frame[0:6], body[16:20])
            if address in hosts[host_at:]:
                host_at = hosts.index(address, host_at)
            else:
                failures.append("frame at %s ns to %s %s, host is %s"
                                % (fields[0], address[0].hex(), address[1].hex(),
                                   " then ".join("%s %s" % (m.hex(), i.hex()) for m, i in hosts[host_at:])))
        if port == packets.RECORD_PORT:
            record_frames.append(frame)
            record_times.append(int(fields[0]))
            record_starts.append(int(fields[0]) - 8 * len(raw))
        elif port == packets.REPORT_PORT:
            report_frames.append(frame)
        else:
            control_frames.append(frame)
            control_times.append(int(fields[0]))
    if summary is None:
        failures.append("simulation ended without a summary line")
    else:
        summary["bad_frames"] = str(len(bad_frames))
    # Frames cut or corrupted by a reset are allowed only where the case counts them
    if bad_frames and not any(name == "bad_frames" for name, _, _ in checks):
        failures += bad_frames

    # Control, ARP and echo answers, in order and byte for byte
    if len(control_frames) != len(expected):
        failures.append("%d answers, expected %d" % (len(control_frames), len(expected)))
    for k, ((kind, want), got) in enumerate(zip(expected, control_frames)):
        if want != got:
            failures.append("answer %d (%s) differs:\n  want %d bytes %s\n  got  %d bytes %s"
                            % (k, kind, len(want), frame_head(want), len(got), frame_head(got)))

    # A reboot answer leaves before PROGRAMN falls
    for k, (kind, _) in enumerate(expected):
        if kind == "reboot" and k < len(control_times):
            if prog_n_fall is None or control_times[k] >= prog_n_fall:
                failures.append("reboot answer at %d ns, PROGRAMN fell at %s ns" % (control_times[k], prog_n_fall))

    # Every reset placed at a word went off
    if len(marks) != placed:
        failures.append("%d of %d placed resets went off" % (len(marks), placed))

    # Recorder stream: contiguous sequence, every packet as the model packs it
    samples_got, tracks_got, sequences = [], [], []
    by_header_frames = []
    frames_sent = 0
    # A good frame that ends after a placed tx reset started after it, because the
    # reset cuts the frame on the wire
    tx_marks = sorted(int(mark.split()[1]) for mark in marks if "tx" in mark.split()[2])
    # A dsp reset lets the frame on the wire go on, so a packet after it started after it
    dsp_marks = sorted((int(mark.split()[1]), int(mark.split()[3])) for mark in marks
                       if mark.split()[0] == "holdreset")
    last_segment = 0
    for frame, at, start in zip(record_frames, record_times, record_starts):
        payload = packets.parse_udp(packets.parse_ipv4(packets.parse_ethernet(frame)[3])[3])[2]
        packet = packets.parse_record(payload)
        segment = sum(1 for mark in tx_marks if mark < at)
        run = segment + sum(1 for mark, _ in dsp_marks if mark < start)
        if by_header and segment != last_segment and packet["sequence"] != 0:
            failures.append("first recorder packet after tx reset %d has sequence %d" % (segment, packet["sequence"]))
        last_segment = segment
        sequences.append(packet["sequence"])
        if packet["type"] == packets.TYPE_SAMPLES:
            samples_got.append(payload[:4] + bytes(8) + payload[12:])
            by_header_frames.append((run, packet, payload))
            frames_sent += packet["frames"]
            # Whole instants only: the frames field gives the payload length
            instant_bits = packet["count"] * 2 * packet["bits"]
            want_bytes = (packet["frames"] * instant_bits + 31) // 32 * 4
            if len(packet["payload"]) != want_bytes and not by_header:
                failures.append("sample packet %d: %d frames of %d bits need %d payload bytes, got %d"
                                % (len(samples_got) - 1, packet["frames"], instant_bits, want_bytes,
                                   len(packet["payload"])))
        else:
            tracks_got.append(dict(packet, raw=payload))
            track_starts.append(start)
    if by_header:
        header_failures, sample_summary = check_samples_by_header(by_header_frames, recordings)
        failures += header_failures
    else:
        samples_want, cut_failures, closed_by_reset = expected_record_packets(recordings, frames_sent)
        failures += cut_failures
        sample_summary = None
        # The packet closed by a ctrl reset leaves while the time of day is relearned, so
        # its second and time-unknown flag depend on where the settings scan stands
        if closed_by_reset is not None and closed_by_reset < len(samples_got):
            samples_want[closed_by_reset] = without_time(samples_want[closed_by_reset])
            samples_got[closed_by_reset] = without_time(samples_got[closed_by_reset])
        if len(samples_got) != len(samples_want):
            failures.append("%d sample packets, expected %d" % (len(samples_got), len(samples_want)))
        for k, (want, got) in enumerate(zip(samples_want, samples_got)):
            if want != got:
                failures.append("sample packet %d differs:\n  want %s\n  got  %s"
                                % (k, want[:64].hex(), got[:64].hex()))
                break
    # The sequence restarts at zero after a tx reset and is contiguous otherwise
    runs = sum(1 for k, number in enumerate(sequences) if number == 0)
    if any(number != (sequences[k - 1] + 1 if k and number else 0) for k, number in enumerate(sequences)) \
            or runs > 1 + tx_resets:
        failures.append("recorder sequence numbers not contiguous from 0 (%d tx resets): %s"
                        % (tx_resets, sequences[:20]))
    if dsp_marks:
        failures += check_tracks_after_dsp_resets([t["slot"] for t in tracks_got], track_starts, tracks, dsp_marks)
    elif [t["slot"] for t in tracks_got] != tracks:
        failures.append("tracking records for slots %s, expected %s" % ([t["slot"] for t in tracks_got], tracks))
    for record in tracks_got:
        slot = record["slot"]
        want = (slot % 3, slot % 16, 0x123456789ABC + slot, -slot * 65536000 & (2**64 - 1), -slot * 315392)
        if (record["kind"], record["tag"], record["phase"], record["freq_offset"], record["rate_offset"]) != want:
            failures.append("tracking record for slot %d has wrong fields" % slot)
        model = packets.tracking_packet(record["sequence"], record["second"], slot, record["sample"], want[2], want[3],
                                        want[4], kind=want[0], tag=want[1], flags=record["flags"])
        if model != record["raw"]:
            failures.append("tracking record for slot %d differs from the model:\n  want %s\n  got  %s"
                            % (slot, model.hex(), record["raw"].hex()))

    # Reports, cut into fragments
    parts = expected_reports(reports)
    got_reports = [packets.parse_udp(packets.parse_ipv4(packets.parse_ethernet(f)[3])[3])[2] for f in report_frames]
    matched, reached, due = match_reports(got_reports, parts)
    if not matched:
        at = "the end" if reached >= len(got_reports) else "datagram %d (%s)" % (
            reached, report_note(got_reports[reached]))
        failures.append("reports differ: %d datagrams, expected %d whole and up to %d of cut reports; "
                        "the model is left at %s where it gives %s"
                        % (len(got_reports), sum(len(d) for kind, d in parts if kind == "whole"),
                           sum(len(d) for kind, d in parts if kind != "whole"), at,
                           "nothing" if due is None else report_note(due)))

    for name, value, kind in checks:
        if summary is None or name not in summary:
            failures.append("summary has no %s" % name)
        elif kind == "equal" and int(summary[name]) != value:
            failures.append("%s is %s, expected %d" % (name, summary[name], value))
        elif kind == "most" and int(summary[name]) > value:
            failures.append("%s is %s, expected at most %d" % (name, summary[name], value))
        elif kind == "least" and int(summary[name]) < value:
            failures.append("%s is %s, expected at least %d" % (name, summary[name], value))

    counts = "answers %d, sample packets %d, tracking %d, report datagrams %d" % (
        len(control_frames), len(samples_got), len(tracks_got), len(got_reports))
    if sample_summary:
        counts += "; " + sample_summary
    return failures, counts


def check_tracks_after_dsp_resets(slots, starts, tracks, dsp_marks):
    """Tracking records of a case with dsp resets. A dsp reset empties the track FIFO
    and its holder, so of the records taken before it only those already on the wire
    may leave, and it loses at most the records those hold."""
    failures, position = [], 0
    for slot, start in zip(slots, starts):
        skipped = position
        while position < len(tracks) and tracks[position] != slot:
            position += 1
        if position == len(tracks):
            failures.append("tracking record for slot %d at %d ns is not the next one sent" % (slot, start))
            return failures
        for lost in range(skipped, position):
            if not any(taken - TRACKS_EMPTIED <= lost < taken for _, taken in dsp_marks):
                failures.append("tracking record %d (slot %d) lost without a dsp reset" % (lost, tracks[lost]))
        for mark, taken in dsp_marks:
            if position < taken and start > mark + TRACK_START_NS:
                failures.append("tracking record %d (slot %d) taken before the dsp reset at %d ns left at %d ns"
                                % (position, slot, mark, start))
        position += 1
    if position < len(tracks):
        failures.append("tracking records %d to %d never sent" % (position, len(tracks) - 1))
    return failures


def report_note(datagram):
    try:
        report = packets.parse_report(datagram)
    except (ValueError, struct.error) as error:
        return "does not parse: %s" % error
    first = report["words"][0] if report["words"] else None
    return "number %d fragment %d%s, %d words, first word %s" % (
        report["number"], report["fragment"], " last" if report["last"] else "", len(report["words"]),
        "none" if first is None else "%08x" % first)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("simulator")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--work", default="build/net")
    args = parser.parse_args()
    passed = failed = 0
    for case in args.cases:
        name = os.path.splitext(os.path.basename(case))[0]
        events, expected, checks, recordings, reports, tracks, hosts, by_header = build(case)
        tx_resets = sum(1 for line in events if line.split()[1] in ("reset", "resetafter", "packreset", "reportreset",
                                                                    "wirereset")
                        and "tx" in line.split()[2])
        placed = sum(1 for line in events if line.split()[1] in ("packreset", "reportreset", "holdreset", "wirereset"))
        events_path = os.path.join(args.work, name + ".events")
        out_path = os.path.join(args.work, name + ".frames")
        with open(events_path, "w") as handle:
            handle.write("\n".join(events) + "\n")
        if os.path.exists(out_path):
            os.remove(out_path)
        run = subprocess.run([args.simulator, "+events=" + events_path, "+out=" + out_path],
                             capture_output=True, text=True, timeout=1200)
        if run.returncode != 0 or not os.path.exists(out_path):
            failures, counts = ["simulator exit %d: %s" % (run.returncode, run.stdout[-500:] + run.stderr[-500:])], ""
        else:
            failures, counts = check(out_path, expected, checks, recordings, reports, tracks, hosts, tx_resets,
                                     by_header, placed)
        if failures:
            failed += 1
            print("FAIL %s (%s)" % (name, counts))
            for failure in failures[:12]:
                print("  " + failure)
        else:
            passed += 1
            print("PASS %s (%s)" % (name, counts))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
