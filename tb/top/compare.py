#!/usr/bin/env python3
# =============================================================================
# compare.py : top-level run against the whole data path model
# =============================================================================

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import numpy as np  # noqa: E402

from olr import stimulus, stream, top  # noqa: E402

RECORD_TAIL = 0.05               # seconds of samples still in flight at the end


class CheckFailed(Exception):
    pass


# -----------------------------------------------------------------------------
# Decoded frames
# -----------------------------------------------------------------------------
def read_frames(directory, running=False):
    """Decoded frames. With running set, the run may still be writing, so a last
    line without its newline is left out."""
    path = os.path.join(directory, "phy_out.txt")
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if running and not line.endswith("\n"):
                break
            words = line.split()
            if len(words) != 4 or words[0] != "frame":
                raise CheckFailed("%s:%d: unparsed line" % (path, number))
            try:
                data = bytes.fromhex(words[3])
            except ValueError:
                raise CheckFailed("%s:%d: bad hex" % (path, number))
            frames.append({"time": float(words[1]), "status": words[2], "data": data,
                           "line": number})
    return frames


def classify(frames):
    """Split good frames by kind: records, reports, control, other."""
    packets = top.unit("packets", "parse_ethernet", "parse_ipv4", "parse_udp", "parse_record",
                       "RECORD_PORT", "REPORT_PORT", "CONTROL_PORT")
    kinds = {"record": [], "report": [], "control": [], "arp": [], "icmp": [], "bad": []}
    for frame in frames:
        if frame["status"] != "good":
            kinds["bad"].append(frame)
            continue
        try:
            _, _, ethertype, payload = packets.parse_ethernet(frame["data"])
            if ethertype == packets.ETHERTYPE_ARP:
                kinds["arp"].append(frame)
                continue
            _, _, protocol, body = packets.parse_ipv4(payload)
            if protocol == packets.PROTOCOL_ICMP:
                kinds["icmp"].append(frame)
                continue
            port, _, datagram = packets.parse_udp(body)
            if port == packets.RECORD_PORT:
                kinds["record"].append(dict(frame, packet=packets.parse_record(datagram)))
            elif port == packets.REPORT_PORT:
                kinds["report"].append(dict(frame, packet=packets.parse_report(datagram)))
            elif port == packets.CONTROL_PORT:
                kinds["control"].append(dict(frame, payload=datagram))
            else:
                raise ValueError("UDP port %d" % port)
        except (ValueError, IndexError) as error:
            raise CheckFailed("frame at line %d does not parse: %s" % (frame["line"], error))
    return kinds


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_simulation(run, frames):
    ends = [e for e in run.events if e["kind"] == "end"]
    if len(ends) != 1:
        raise CheckFailed("the simulation did not reach its end line")
    fails = [e for e in run.events if e["kind"] == "fail"]
    if fails:
        raise CheckFailed("%d testbench failures, first: %s"
                          % (len(fails), " ".join(fails[0]["words"])))
    return "ended at %.3f ms" % (ends[0]["time"] / 1e9)


def check_setup(run, frames):
    path = os.path.join(run.directory, "setup.txt")
    with open(path) as handle:
        problems = [line.strip() for line in handle if line.strip()]
    if problems:
        raise CheckFailed("; ".join(problems))
    return "stimulus, host requests and simulation complete"


def check_ping(run, frames):
    packets = top.unit("packets", "ping_reply", "parse_ethernet")
    sent = []
    with open(os.path.join(run.directory, "phy_in.txt")) as handle:
        for line in handle:
            frame = bytes.fromhex(line.split()[1])[8:]
            if packets.parse_ethernet(frame)[2] == packets.ETHERTYPE_IPV4 and frame[23] == 1:
                sent.append(frame)
    if not sent:
        raise CheckFailed("the case sends no echo request")
    replies = [f["data"] for f in classify(frames)["icmp"]]
    for request in sent:
        if packets.ping_reply(request) not in replies:
            raise CheckFailed("no echo reply to request %d" % sent.index(request))
    return "%d echo replies equal to the model" % len(sent)


def check_control(run, frames):
    """Every control response has status OK and every operation succeeded."""
    control = top.unit("control", "parse", "STATUS_OK", "OP_OK")
    responses = [control.parse(f["payload"]) for f in classify(frames)["control"]]
    sent = 0
    with open(os.path.join(run.directory, "phy_in.txt")) as handle:
        for line in handle:
            frame = bytes.fromhex(line.split()[1])[8:]
            if len(frame) > 37 and frame[23] == 17 and frame[36:38] == bytes([0x13, 0x89]):
                sent += 1
    if len(responses) != sent:
        raise CheckFailed("%d control responses to %d requests" % (len(responses), sent))
    for number, response in enumerate(responses):
        if response["status"] != control.STATUS_OK:
            raise CheckFailed("response %d status %d" % (number, response["status"]))
        for op, address, data, result in response["ops"]:
            if result != control.OP_OK:
                raise CheckFailed("response %d: operation on %04x ended %d"
                                  % (number, address, result))
    return "%d responses, every operation OK" % len(responses)


def check_epochs(run, frames):
    problems = top.epoch_problems(run)
    if problems:
        raise CheckFailed("; ".join(problems[:4]))
    return "%d of %d planned seconds x 4 converters on plan" % (
        len(top.driven_edges(run, 0)), len(run.plan["edges"]))


def check_access(run, frames):
    accesses = [e for e in run.events if e["kind"] == "access"]
    planned = run.plan.get("accesses", 0)
    if len(accesses) != planned:
        raise CheckFailed("%d accesses logged, %d scheduled" % (len(accesses), planned))
    for access in accesses:
        words = access["words"]
        if words[5] != "1":
            raise CheckFailed("no answer: %s" % " ".join(words))
    for expect in run.plan.get("expect", []):
        later = [a for a in accesses if a["time"] >= expect["time"]
                 and a["words"][0] == expect["block"] and int(a["words"][2], 16) == expect["address"]]
        if not later:
            raise CheckFailed("no access to %s %04x after %.0f ps"
                              % (expect["block"], expect["address"], expect["time"]))
        data = int(later[0]["words"][11], 16)
        if data & expect["mask"] != expect["value"]:
            raise CheckFailed("%s %04x read %08x, expected %08x under mask %08x"
                              % (expect["block"], expect["address"], data, expect["value"],
                                 expect["mask"]))
    return "%d accesses answered, %d read values as expected" % (len(accesses),
                                                                  len(run.plan.get("expect", [])))


WIRE_BYTE_PS = 8000              # 1 Gb/s
LONGEST_FRAME_BYTES = 1538       # largest frame with preamble, FCS and gap


def aborted_frames(run, frames):
    """Bad frames that a reset explains, by line. A dsp reset starves a recorder
    sample packet on the wire, which leaves with an inverted FCS, and a tx reset cuts
    the frame on the wire short. Each reset explains at most the one frame that was
    on the wire when it was asserted."""
    packets = top.unit("packets", "fcs", "parse_ethernet", "parse_ipv4", "parse_udp",
                       "parse_record", "RECORD_PORT")
    explained = {}
    for domain, start, _ in top.domain_resets(run):
        if domain not in ("dsp", "tx"):
            continue
        on_wire = [f for f in frames if f["status"] != "good" and f["line"] not in explained
                   and f["time"] <= start < f["time"] + LONGEST_FRAME_BYTES * WIRE_BYTE_PS]
        if len(on_wire) != 1:
            continue
        frame = on_wire[0]
        if domain == "dsp":
            data = frame["data"]
            if frame["status"] != "crc" or len(data) < 64 \
                    or data[-4:] != bytes(b ^ 0xFF for b in packets.fcs(data[:-4])):
                continue
            try:
                _, _, _, payload = packets.parse_ethernet(data[:-4] + packets.fcs(data[:-4]))
                _, _, _, body = packets.parse_ipv4(payload)
                port, _, datagram = packets.parse_udp(body)
                if port != packets.RECORD_PORT:
                    continue
                frame["sequence"] = packets.parse_record(datagram)["sequence"]
            except (ValueError, IndexError):
                continue
        explained[frame["line"]] = "%s reset at %.0f ps" % (domain, start)
    return explained


def check_frames(run, frames):
    kinds = classify(frames)
    explained = aborted_frames(run, frames)
    bad = [f for f in kinds["bad"] if f["line"] not in explained]
    if bad:
        raise CheckFailed("%d frames with a bad preamble, length or CRC, first at line %d "
                          "(%s, %.0f ps)" % (len(bad), bad[0]["line"], bad[0]["status"],
                                             bad[0]["time"]))
    summary = ", ".join("%d %s" % (len(v), k) for k, v in kinds.items() if k != "bad")
    if explained:
        summary += ", %d cut by a reset (%s)" % (len(explained), "; ".join(explained.values()))
    return summary


def check_resets(run, frames):
    problems = top.reset_problems(run)
    if problems:
        raise CheckFailed("%d domain resets without a cause, first: %s"
                          % (len(problems), "; ".join(problems[:3])))
    return "%d domain resets, each forced, asked by the host or answering a stopped clock" \
        % len(top.domain_resets(run))


def check_chan(run, frames):
    problems = top.chan_problems(run)
    if problems:
        raise CheckFailed("%d problems, first: %s" % (len(problems), "; ".join(problems[:3])))
    changes = top.chan_transitions(run)
    return "%d losses of the channelizer input, each explained and back on time" % sum(
        sum(1 for c in item if not c["valid"]) for item in changes)


CUT_LATENCY_S = 50e-6 / 1.6e-3   # reset to the last instant out of the decimator
DISABLE_LATENCY_S = 10e-6 / 1.6e-3   # instants still in the lanes at a ctrl reset
RECORD_FIFO_BYTES = 4096
PACKET_BYTES = 1024


def instant_time(key, per_second):
    """Run seconds at which the last frame of an instant left the converters."""
    return key[0] - top.TIME_OF_FIRST_PPS + (key[1] + 2) / per_second


def decimator_cuts(run):
    """Breaks in the decimator's instant sequence from the monitor: (ps, last before,
    first after), second wraps left out."""
    cuts = []
    for event in run.events:
        if event["kind"] != "dec":
            continue
        tags = [int(w) for w in event["words"][:4]]
        near = top.TIME_OF_FIRST_PPS + int((event["time"] - stimulus.FIRST_PPS_PS)
                                           // stimulus.SECOND_PS)
        before = (top.full_second(tags[0], near), tags[1])
        after = (top.full_second(tags[2], near), tags[3])
        if after[1] == 0 and after[0] == before[0] + 1:
            continue
        cuts.append((event["time"], before, after))
    return cuts


def reset_gaps(run, expected, seen, per_second, mask, bits, problems, left=None, tx_gaps=None):
    """Modelled instants that a reset keeps from the recording. A chan or dsp reset
    stops the decimator until the epoch frame after it, a chan reset can cut the last
    instant before the break short, a dsp reset also empties the
    recorder (at most its FIFO, the packet being packed and the one on the wire),
    and a ctrl reset disables the recorder for the rest of the run, after the
    packet then open has left. A tx reset empties the record FIFO, cuts the packet
    on the wire and leaves the packet being packed short, so the instants between
    the last whole packet that left before it and the first whole one after it are
    excused, as many as the FIFO, three packets and the reset's own length hold.
    Every packet that leaves is compared in full all the same. left gives the time
    at which each seen instant left in a whole packet, and tx_gaps collects the
    number of instants excused at each tx reset."""
    excused = set()
    cuts = [cut for cut in decimator_cuts(run) if cut[1] != (top.TIME_OF_FIRST_PPS, 0)]
    frames_per_second = top.SUBBAND_SAMPLES_PER_SECOND
    instant_bytes = bin(mask).count("1") * 2 * bits // 8
    resets = top.domain_resets(run)
    ends = [e["time"] for e in run.events if e["kind"] == "end"]
    run_end = ends[0] if ends else float("inf")
    broken = set()
    for domain, start, end in resets:
        at = (start - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS
        if domain in ("chan", "dsp"):
            epoch = top.next_epoch(run, end if end is not None else start)
            later = [cut for cut in cuts if cut[0] > start]
            if not later and stimulus.time_ps(epoch - 0.0) >= run_end - 1e7:
                # no epoch ends this reset within the run
                excused |= {key for key in expected
                            if instant_time(key, per_second) > at - CUT_LATENCY_S}
                continue
            if not later:
                problems.append("%s reset at %.0f ps: the decimator output has no break "
                                "after it" % (domain, start))
                continue
            cut_time, before, after = later[0]
            # the first reset of a gap places the break, a later one shares it
            if cut_time not in broken:
                broken.add(cut_time)
                if not at - CUT_LATENCY_S <= instant_time(before, per_second) \
                        <= at + CUT_LATENCY_S:
                    problems.append("%s reset at %.0f ps: last instant before the break "
                                    "is second %d index %d" % ((domain, start) + before))
            resume = run.resumes.get(epoch * frames_per_second)
            if after != resume:
                problems.append("%s reset at %.0f ps: decimator resumed at %s, model at %s"
                                % (domain, start, after, resume))
            excused |= {key for key in expected if before < key < after}
            if domain == "chan" and before not in seen:
                # The reset can cut the frame in the lanes short, and the recorder
                # packs only instants that reached lane position 31 on both lanes.
                excused.add(before)
            if domain == "dsp":
                lost = sorted(key for key in expected if key <= before and key not in seen)
                last_seen = max([key for key in seen if key <= before], default=(0, 0))
                tail = [key for key in lost if key > last_seen]
                limit = (RECORD_FIFO_BYTES + 2 * PACKET_BYTES) // instant_bytes
                if len(tail) > limit:
                    problems.append("dsp reset at %.0f ps lost %d instants, the recorder "
                                    "holds at most %d" % (start, len(tail), limit))
                excused |= set(tail[-limit:])
        elif domain == "ctrl":
            # the open packet closes and leaves, later instants meet a disabled recorder
            excused |= {key for key in expected
                        if instant_time(key, per_second) > at - DISABLE_LATENCY_S}

    # tx resets last, so a gap that another reset explains is not counted again
    for domain, start, end in resets:
        if domain != "tx" or left is None:
            continue
        before = [key for key, time in left.items() if time < start]
        after = [key for key, time in left.items() if time > start]
        if not after:
            continue
        low, high = max(before, default=(0, 0)), min(after)
        gap = sorted(key for key in expected
                     if low < key < high and key not in seen and key not in excused)
        hold = ((end if end is not None else run_end) - start) / stimulus.SECOND_PS
        limit = (RECORD_FIFO_BYTES + 3 * PACKET_BYTES) // instant_bytes + int(hold * per_second) + 1
        if len(gap) > limit:
            problems.append("tx reset at %.0f ps lost %d instants, second %d index %d to "
                            "second %d index %d, more than the %d that the recorder holds"
                            % ((start, len(gap)) + gap[0][:2] + gap[-1][:2] + (limit,)))
        else:
            excused |= set(gap)
        if tx_gaps is not None:
            tx_gaps.append(len(gap))
    return excused


def sequence_problems(run, frames, kinds):
    """Recorder sequence numbers count on, restart at 0 after a tx reset and skip
    the packet that a dsp reset starved on the wire."""
    aborted_frames(run, frames)
    aborted = [f for f in frames if "sequence" in f]
    tx_resets = [start for domain, start, _ in top.domain_resets(run) if domain == "tx"]
    packets = sorted([(f["time"], f["packet"]["sequence"]) for f in kinds["record"]]
                     + [(f["time"], f["sequence"]) for f in aborted])
    problems = []
    for (t0, a), (t1, b) in zip(packets, packets[1:]):
        if b == a + 1 or (b == 0 and any(t0 < t <= t1 for t in tx_resets)):
            continue
        problems.append("sequence %d follows %d" % (b, a))
    for at in tx_resets:
        following = [number for time, number in packets if time > at]
        if following and following[0] != 0:
            problems.append("the first recorder packet after the tx reset at %.0f ps has "
                            "sequence %d" % (at, following[0]))
    return problems


def check_packets(run, frames):
    packets = top.unit("packets", "unpack_samples", "quantize")
    kinds = classify(frames)
    records = [f["packet"] for f in kinds["record"] if f["packet"]["type"] == 1]
    if not records:
        raise CheckFailed("no recorder sample packets")
    mask, bits, shift = top.recorder_format(run)
    expected = modelled_instants(run, frames)
    if isinstance(expected, stream.Instants):
        return streamed_packets(run, frames, kinds, records, expected, mask, bits, shift)

    seen = set()
    left = {}
    problems = []
    compared = 0
    lost = 0
    configured = int(run.settings.get("decimation", ["1"])[0])
    per_second = top.SUBBAND_SAMPLES_PER_SECOND // configured
    order = getattr(run, "order", {})
    changed = any(entry[1] != configured for entry in order.values())
    previous = None
    sample_frames = [f for f in kinds["record"] if f["packet"]["type"] == 1]
    whole_times = [f["time"] for f in sample_frames if not f["packet"]["flags"] & LOST_FLAG]
    for frame in sample_frames:
        packet = frame["packet"]
        if packet["flags"] & LOST_FLAG:
            lost += 1
            problem = lost_packet_problem(run, frame, whole_times, expected, per_second, mask,
                                          bits, shift)
            if problem:
                problems.append(problem)
            continue
        # A run that changes D labels each packet with the D of its instants, whose
        # indices count at that D.
        if changed or packet["decimation"] != configured:
            if not packet["decimation"] \
                    or top.SUBBAND_SAMPLES_PER_SECOND % packet["decimation"]:
                problems.append("packet %d second %d index %d: header D %d"
                                % (packet["sequence"], packet["second"], packet["index"],
                                   packet["decimation"]))
                continue
            per_second = top.SUBBAND_SAMPLES_PER_SECOND // packet["decimation"]
        if packet["index"] >= per_second:
            problems.append("packet %d second %d index %d: header D %d gives %d outputs a "
                            "second" % (packet["sequence"], packet["second"], packet["index"],
                                        packet["decimation"], per_second))
            continue
        frame_bits = bin(packet["mask"]).count("1") * 2 * packet["bits"]
        needed = (packet["frames"] * frame_bits + 31) // 32 * 4
        if len(packet["payload"]) != needed:
            problems.append("packet %d second %d index %d: payload %d bytes, %d frames need "
                            "%d, flags %02x" % (packet["sequence"], packet["second"],
                                                 packet["index"], len(packet["payload"]),
                                                 packet["frames"], needed, packet["flags"]))
            continue
        try:
            frames_in_packet = packets.unpack_samples(packet)
        except ValueError as error:
            problems.append("packet %d does not unpack: %s" % (packet["sequence"], error))
            continue
        invalid = 0
        # With the time unknown (flags bit 1) only the low byte of the second is defined
        # (network interface, recorder header), so the full second is taken from the
        # second tag nearest the run's own time.
        second = packet["second"]
        if packet["flags"] & 0x02:
            second = top.full_second(second & 0xFF, max(k[0] for k in expected))
        differences = []
        for offset, values in enumerate(frames_in_packet):
            position = packet["index"] + offset
            key = (second + position // per_second, position % per_second)
            if key in order and order[key][1] != packet["decimation"] \
                    and key + (packet["decimation"],) in order:
                key += (packet["decimation"],)
            if key not in expected:
                problems.append("packet %d holds second %d index %d, which the model does "
                                "not record" % ((packet["sequence"],) + key[:2]))
                break
            if key in order:
                place, decimation = order[key]
                if decimation != packet["decimation"]:
                    problems.append("packet %d holds second %d index %d under header D %d, "
                                    "the model gives it at D %d"
                                    % ((packet["sequence"],) + key[:2]
                                       + (packet["decimation"], decimation)))
                if key in seen or (previous is not None and place <= previous[0]):
                    problems.append("packet %d holds second %d index %d %s"
                                    % ((packet["sequence"],) + key[:2]
                                       + ("again" if key in seen else
                                          "after second %d index %d" % previous[1][:2],)))
                previous = (place, key)
            samples, invalid_slots = expected[key]
            invalid |= invalid_slots & mask
            for slot, value in values.items():
                model = tuple(packets.quantize(v, bits, shift) for v in samples[slot])
                compared += 1
                if value != model and not invalid_slots >> slot & 1:
                    differences.append("second %d index %d slot %d: recorded %s, model %s"
                                       % (key[:2] + (slot, value, model)))
            seen.add(key)
            left[key] = frame["time"]
        if differences:
            problems.append("packet %d second %d index %d: %d slot samples differ, %s"
                            % (packet["sequence"], second, packet["index"], len(differences),
                               shift_note(packet, second, expected, per_second, mask, bits,
                                          shift)))
            problems += differences
        if packet["invalid"] != invalid:
            problems.append("packet %d invalid flags %016x, model %016x"
                            % (packet["sequence"], packet["invalid"], invalid))

    # The run ends with samples still in the pipeline, and the last sample packet
    # leaves only once it is full, so instants within the last RECORD_TAIL seconds
    # and the time one packet takes to fill are not required.
    ends = [e["time"] for e in run.events if e["kind"] == "end"]
    last = ((ends[0] - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS - RECORD_TAIL
            - max(p["frames"] for p in records) / per_second)
    tx_gaps = []
    excused = reset_gaps(run, expected, seen, per_second, mask, bits, problems, left, tx_gaps)

    def rate_of(key):
        return top.SUBBAND_SAMPLES_PER_SECOND // order[key][1] if key in order else per_second

    missing = sorted(key for key in set(expected) - seen - excused
                     if key[0] - top.TIME_OF_FIRST_PPS + key[1] / rate_of(key) < last)
    problems += sequence_problems(run, frames, kinds)
    problems += discontinuity_problems(run, sample_frames)
    if missing:
        problems.append("%d modelled instants not recorded, first second %d index %d"
                        % ((len(missing),) + missing[0][:2]))
    if problems:
        raise CheckFailed("%d problems in %d packets (%d slot samples compared), first: %s"
                          % (len(problems), len(records), compared, "; ".join(problems[:3])))

    detail = "%d packets, %d instants, %d slot samples equal to the model" % (
        len(records), len(seen), compared)
    if lost:
        detail += ", %d packets cut by a tx reset hold the end of their model payload" % lost
    if tx_gaps:
        detail += ", instants missing at each tx reset %s" % " ".join(str(n) for n in tx_gaps)
    return detail


LOST_FLAG = 0x04
DISCONTINUITY_FLAG = 0x01
GAP_MARGIN_S = 0.01              # before the first instant of the packet ahead


def discontinuity_problems(run, sample_frames):
    """Only the first sample packet, and a packet after a gap, a restart or a packer
    overrun, carries the discontinuity flag. A gap or a restart needs a domain reset
    or a host write to the recorder after the first instant of the packet ahead of
    it was taken, or a change of D between the two headers, whose new labels break
    the index sequence. A packer overrun, which no legal configuration causes, is
    left to the OVERRUNS read of the case."""
    causes = [start for _, start, _ in top.domain_resets(run)]
    causes += [at for at, block, _, _ in top.accepted_writes(run) if block == 0xB]
    causes = [(at - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS for at in causes]
    problems = []
    ahead = None
    for frame in sample_frames:
        packet = frame["packet"]
        at = (frame["time"] - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS
        if packet["flags"] & DISCONTINUITY_FLAG and ahead is not None \
                and packet["decimation"] == ahead[2] \
                and not any(ahead[1] - GAP_MARGIN_S <= cause <= at for cause in causes):
            problems.append("packet %d second %d index %d D %d carries the discontinuity "
                            "flag, with no reset, restart or change of D since packet %d"
                            % (packet["sequence"], packet["second"], packet["index"],
                               packet["decimation"], ahead[0]))
        second = packet["second"]
        if packet["flags"] & 0x02:
            second = top.full_second(second & 0xFF, top.TIME_OF_FIRST_PPS + int(at))
        per_second = top.SUBBAND_SAMPLES_PER_SECOND / max(packet["decimation"], 1)
        ahead = (packet["sequence"],
                 second - top.TIME_OF_FIRST_PPS + packet["index"] / per_second,
                 packet["decimation"])
    return problems


def payload_values(payload, count, bits):
    """The first count signed values of a sample payload, MSB first."""
    data = np.frombuffer(payload, dtype=np.uint8)
    if bits == 8:
        return data[:count].astype(np.int8).astype(np.int64)
    raw = np.unpackbits(data)[:count * bits].reshape(count, bits).astype(np.int64)
    values = raw @ (1 << np.arange(bits - 1, -1, -1, dtype=np.int64))
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def streamed_packets(run, frames, kinds, records, expected, mask, bits, shift):
    """check_packets() against the streamed model's arrays, a packet at a time."""
    per_second = expected.per_second
    slots = [slot for slot in range(64) if mask >> slot & 1]
    if any(slot not in expected.column for slot in slots):
        raise CheckFailed("the model keeps slots %s, the recorder takes %s"
                          % (expected.slots, slots))
    columns = [expected.column[slot] for slot in slots]
    slot_bits = np.array([1 << slot for slot in slots], dtype=np.uint64)
    model_i = expected.i[:, columns].astype(np.int64)
    model_q = expected.q[:, columns].astype(np.int64)
    if shift:
        model_i = (model_i + (1 << (shift - 1))) >> shift
        model_q = (model_q + (1 << (shift - 1))) >> shift
    top_value = (1 << (bits - 1)) - 1
    model_i = np.clip(model_i, -top_value - 1, top_value)
    model_q = np.clip(model_q, -top_value - 1, top_value)
    defined = (expected.invalid[:, None] & slot_bits[None, :]) == 0

    seen = np.zeros(len(expected), dtype=bool)
    problems = []
    compared = valid = 0
    for frame in kinds["record"]:
        packet = frame["packet"]
        if packet["type"] != 1:
            continue
        name = "packet %d second %d index %d" % (packet["sequence"], packet["second"],
                                                 packet["index"])
        if packet["flags"] & LOST_FLAG:
            problems.append("%s carries the lost flag, which no tx reset explains" % name)
            continue
        if packet["mask"] != mask or packet["bits"] != bits:
            problems.append("%s: mask %016x and %d bits, the settings give %016x and %d"
                            % (name, packet["mask"], packet["bits"], mask, bits))
            continue
        if packet["index"] >= per_second:
            problems.append("%s: header D %d gives %d outputs a second"
                            % (name, packet["decimation"], per_second))
            continue
        count = packet["frames"] * len(slots) * 2
        needed = (count * bits + 31) // 32 * 4
        if len(packet["payload"]) != needed:
            problems.append("%s: payload %d bytes, %d frames need %d, flags %02x"
                            % (name, len(packet["payload"]), packet["frames"], needed,
                               packet["flags"]))
            continue
        second = packet["second"]
        if packet["flags"] & 0x02:
            second = top.full_second(second & 0xFF, expected.key(len(expected) - 1)[0])
        first = expected.row((second + packet["index"] // per_second,
                              packet["index"] % per_second))
        if first is None or first + packet["frames"] > len(expected):
            problems.append("%s holds instants that the model does not record" % name)
            continue
        rows = slice(first, first + packet["frames"])
        values = payload_values(packet["payload"], count, bits).reshape(packet["frames"],
                                                                        len(slots), 2)
        wrong = ((values[:, :, 0] != model_i[rows]) | (values[:, :, 1] != model_q[rows])) \
            & defined[rows]
        compared += values.shape[0] * values.shape[1]
        valid += int(defined[rows].sum())
        if wrong.any():
            row, column = [int(n) for n in np.argwhere(wrong)[0]]
            key = expected.key(first + row)
            problems.append("%s: %d slot samples differ, first second %d index %d slot %d: "
                            "recorded %s, model %s"
                            % (name, int(wrong.sum()), key[0], key[1], slots[column],
                               tuple(int(v) for v in values[row, column]),
                               (int(model_i[first + row, column]),
                                int(model_q[first + row, column]))))
        invalid = int(np.bitwise_or.reduce(expected.invalid[rows])) & mask
        if packet["invalid"] != invalid:
            problems.append("%s: invalid flags %016x, model %016x"
                            % (name, packet["invalid"], invalid))
        seen[rows] = True

    ends = [e["time"] for e in run.events if e["kind"] == "end"]
    last = ((ends[0] - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS - RECORD_TAIL
            - max(p["frames"] for p in records) / per_second)
    positions = expected.first + np.arange(len(expected))
    required = positions / per_second < last
    missing = np.flatnonzero(required & ~seen)
    problems += sequence_problems(run, frames, kinds)
    problems += discontinuity_problems(run, [f for f in kinds["record"]
                                             if f["packet"]["type"] == 1])
    if len(missing):
        problems.append("%d modelled instants not recorded, first second %d index %d"
                        % ((len(missing),) + expected.key(int(missing[0]))))
    if problems:
        raise CheckFailed("%d problems in %d packets (%d slot samples compared), first: %s"
                          % (len(problems), len(records), compared, "; ".join(problems[:3])))
    return "%d packets, %d instants, %d slot samples (%d of them valid) equal to the model" % (
        len(records), int(seen.sum()), compared, valid)


def model_bits(packet, second, offsets, expected, per_second, mask, bits, shift):
    """Model payload bits of a packet's instants and which of them are defined (not
    in an invalid slot), or the first key that the model does not record."""
    packets = top.unit("packets", "quantize")
    stream, defined = [], []
    for offset in offsets:
        position = packet["index"] + offset
        key = (second + position // per_second, position % per_second)
        if key not in expected:
            return None, None, key
        samples, invalid_slots = expected[key]
        for slot in range(64):
            if mask >> slot & 1:
                for value in samples[slot]:
                    code = packets.quantize(value, bits, shift) & ((1 << bits) - 1)
                    stream += [code >> (bits - 1 - k) & 1 for k in range(bits)]
                    defined += [not invalid_slots >> slot & 1] * bits
    return stream, defined, None


def payload_bits(payload):
    return [byte >> (7 - k) & 1 for byte in payload for k in range(8)]


def lost_packet_problem(run, frame, whole_times, expected, per_second, mask, bits, shift):
    """A packet with the lost flag leaves after a tx reset, before any whole packet,
    and holds the end of the model payload of the instants that its header names."""
    packet = frame["packet"]
    name = "packet %d second %d index %d (lost flag, %d frames)" % (
        packet["sequence"], packet["second"], packet["index"], packet["frames"])
    resets = [start for domain, start, _ in top.domain_resets(run)
              if domain == "tx" and start < frame["time"]]
    if not resets or any(resets[-1] < at < frame["time"] for at in whole_times):
        return "%s is not the first to leave after a tx reset" % name
    second = packet["second"]
    if packet["flags"] & 0x02:
        second = top.full_second(second & 0xFF, max(k[0] for k in expected))
    stream, defined, missing = model_bits(packet, second, range(packet["frames"]), expected,
                                          per_second, mask, bits, shift)
    if missing:
        return "%s names second %d index %d, which the model does not record" % (
            (name,) + missing)
    stream += [0] * (-len(stream) % 32)
    defined += [False] * (-len(defined) % 32)
    got = payload_bits(packet["payload"])
    if len(got) > len(stream):
        return "%s holds %d payload bytes, more than the %d of its frames" % (
            name, len(got) // 8, len(stream) // 8)
    tail = len(stream) - len(got)
    if any(bit != stream[tail + k] and defined[tail + k] for k, bit in enumerate(got)):
        return "%s: its %d payload bytes are not the end of the model payload, %s" % (
            name, len(got) // 8, shift_note(packet, second, expected, per_second, mask, bits,
                                            shift))
    return None


def shift_note(packet, second, expected, per_second, mask, bits, shift):
    """Where a packet's first payload words lie in the model's stream of the instants
    from two packets before its first instant to two packets after its last."""
    span = 2 * max(packet["frames"], 1)
    offsets = [offset for offset in range(-span, packet["frames"] + span)
               if packet["index"] + offset >= 0
               and (second + (packet["index"] + offset) // per_second,
                    (packet["index"] + offset) % per_second) in expected]
    stream, defined, _ = model_bits(packet, second, offsets, expected, per_second, mask, bits,
                                    shift)
    own = sum(1 for offset in offsets if offset < 0) * bin(mask).count("1") * 2 * bits
    got = payload_bits(packet["payload"][:32])
    if not stream or not got:
        return "no model stream around it"
    starts = [start for start in range(own % 32, len(stream) - len(got) + 1, 32)
              if all(bit == stream[start + k] or not defined[start + k]
                     for k, bit in enumerate(got))]
    if not starts:
        return "its first words are nowhere in the model around it"
    nearest = min(starts, key=lambda start: abs(start - own))
    return "its payload starts %+d words from its own first instant in the model" % (
        (nearest - own) // 32)


def modelled_instants(run, frames):
    """The model chain runs once per compare and is shared by the checks. When the
    detector posts updates the loop is closed from the block where the device's
    first period starts."""
    if not hasattr(run, "modelled"):
        start = report_start(run, frames) if top.posts_updates(run) else None
        run.modelled = top.expected_instants(run, start)
    return run.modelled


def recorded_samples(run, frames):
    """Recorded sample instants of sample packets: {(second, index): {slot: (i, q)}}."""
    packets = top.unit("packets", "unpack_samples")
    per_second = top.SUBBAND_SAMPLES_PER_SECOND // int(run.settings.get("decimation", ["1"])[0])
    near = top.TIME_OF_FIRST_PPS + int(run.plan["edges"][-1]["second"])
    out = {}
    for frame in classify(frames)["record"]:
        packet = frame["packet"]
        if packet["type"] != 1:
            continue
        second = packet["second"]
        if packet["flags"] & 0x02:
            second = top.full_second(second & 0xFF, near)
        try:
            instants = packets.unpack_samples(packet)
        except ValueError as error:
            raise CheckFailed("packet %d does not unpack: %s" % (packet["sequence"], error))
        for offset, values in enumerate(instants):
            position = packet["index"] + offset
            out[(second + position // per_second, position % per_second)] = values
    return out


def check_half_point(run, frames):
    """A carrier switched on at a 1PPS crosses half its steady magnitude inside the
    output sample that the plan names (sample 0 of that second), in the model and
    in the recording alike."""
    slots = top.gated_slots(run)
    mask, bits, shift = top.recorder_format(run)
    slots = {slot: second for slot, second in slots.items() if mask >> slot & 1}
    if not slots:
        raise CheckFailed("no recorded slot carries a carrier switched on at a 1PPS")
    if shift != 0 or bits != 16:
        raise CheckFailed("the recording must be 16 bits unshifted, it is %d bits shift %d"
                          % (bits, shift))
    target = run.plan.get("half_amplitude_sample", 0)
    per_second = top.SUBBAND_SAMPLES_PER_SECOND // int(run.settings.get("decimation", ["1"])[0])
    expected = modelled_instants(run, frames)
    recorded = recorded_samples(run, frames)
    problems, found = [], []
    for slot, second in sorted(slots.items()):
        model = {key: value[0][slot] for key, value in expected.items() if slot in value[0]}
        rtl = {key: value[slot] for key, value in recorded.items() if slot in value}
        for name, samples in (("model", model), ("recording", rtl)):
            point = top.half_amplitude_point(samples, second, per_second)
            if point is None:
                problems.append("slot %d: the %s does not hold the outputs around second %d "
                                "index 0" % (slot, name, second))
            elif abs(point - target) > 0.5:
                problems.append("slot %d: the %s crosses half amplitude at %+.3f output "
                                "samples, outside sample %d" % (slot, name, point, target))
            else:
                found.append(point)
    if problems:
        raise CheckFailed("; ".join(problems[:4]))
    return "%d slots, model and recording cross half amplitude at %+.3f to %+.3f " \
        "output samples, inside sample %d" % (len(slots), min(found), max(found), target)


REPORT_LATENCY_S = 50e-6 / 1.6e-3   # converter to detector, well under one block


def report_start(run, frames):
    """Where the device's first period starts, which must be the first whole block
    after the detector's restart, or the second one when the first began within
    the detector's latency of it."""
    registers, restart = top.detector_settings(run)
    if restart is None or not registers[0x001] & 1:
        raise CheckFailed("the case does not enable the detector")
    reports = [f["packet"] for f in classify(frames)["report"]]
    if not reports:
        raise CheckFailed("no detection reports")
    points = 1 << registers[0x002]
    per_second = top.SUBBAND_SAMPLES_PER_SECOND // int(run.settings.get("decimation", ["1"])[0])
    restart_s = (restart - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS
    seconds = [top.TIME_OF_FIRST_PPS + edge["second"] for edge in run.plan["edges"]]
    boundaries = [(second, k * points) for second in seconds
                  for k in range(per_second // points)
                  if instant_time((second, k * points), per_second)
                  > restart_s - REPORT_LATENCY_S]
    first = reports[0]["words"][2]
    start = (top.full_second(first >> 24), first & 0x1FFFFF)
    if start not in boundaries[:1] and not (
            boundaries[1:2] == [start]
            and instant_time(boundaries[0], per_second) < restart_s + REPORT_LATENCY_S):
        raise CheckFailed("first period starts at second %d index %d, the first block after "
                          "the restart at %.4f s is second %d index %d"
                          % (start + (restart_s,) + (boundaries[0] if boundaries else (0, 0))))
    return start


def report_fields(words):
    fraction = words[3] >> 16
    return "slot %d period %d bin %d fraction %d peak sum %d noise %d second %d index %d " \
        "flags %x" % (words[0] >> 16 & 0x3F, words[1] >> 16, words[3] & 0x1FFF,
                      fraction - (fraction >> 15 << 16), words[4] << 32 | words[5],
                      words[6] << 32 | words[7], words[2] >> 24, words[2] & 0x1FFFFF,
                      words[0] >> 9 & 0x7)


def check_reports(run, frames):
    """Every detection report equals the detector model's, word for word, fed with
    the modelled decimator output from the first block after the detector's
    restart. Reports of periods that end within the last blocks of the run are
    not required."""
    registers, restart = top.detector_settings(run)
    if restart is None or not registers[0x001] & 1:
        raise CheckFailed("the case does not enable the detector")
    reports = [f["packet"] for f in classify(frames)["report"]]
    if not reports:
        raise CheckFailed("no detection reports")
    packets = top.unit("packets", "report_length")
    problems = []
    for number, report in enumerate(reports):
        words = report["words"]
        if report["number"] != number or report["fragment"] != 0 or not report["last"] \
                or not words or len(words) != packets.report_length(words[0]):
            raise CheckFailed("report datagram %d: number %d, fragment %d, last %d, %d words"
                              % (number, report["number"], report["fragment"],
                                 report["last"], len(report["words"])))

    points = 1 << registers[0x002]
    per_second = top.SUBBAND_SAMPLES_PER_SECOND // int(run.settings.get("decimation", ["1"])[0])
    start = report_start(run, frames)
    expected = modelled_instants(run, frames)

    model, blocks = top.expected_reports(run, expected, start)
    ends = [e["time"] for e in run.events if e["kind"] == "end"]
    last = (ends[0] - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS - 2.0 * points / per_second
    required = sum(1 for report in model
                   if instant_time((blocks[report["seq"]][0],
                                    (blocks[report["seq"]][1] + 1) * points - 1), per_second)
                   < last)
    for number, report in enumerate(reports):
        if number >= len(model):
            problems.append("report %d (%s) is not in the model"
                            % (number, report_fields(report["words"])))
        elif report["words"] != model[number]["words"]:
            problems.append("report %d: %s, model %s"
                            % (number, report_fields(report["words"]),
                               report_fields(model[number]["words"])))
    if len(reports) < required:
        problems.append("%d reports, the model requires %d" % (len(reports), required))
    if problems:
        raise CheckFailed("%d problems, first: %s" % (len(problems), "; ".join(problems[:2])))
    below = sum(1 for report in model[:len(reports)] if report["below"])
    return "%d reports equal to the model (%d above and %d below threshold), periods from " \
        "second %d index %d" % ((len(reports), len(reports) - below, below) + start)


def record_fields(record):
    return "slot %d kind %d second %d frame %d tag %d phase %012x offsets %016x %+d" % (
        record["slot"], record["kind"], record["second"], record["frame"], record["tag"],
        record["phase"], record["offset_freq"], record["offset_rate"])


def check_tracking(run, frames):
    """Every tracking record the recorder sent equals the lanes' model record for the
    same slot and sample, and none that the model gives is missing, the last
    RECORD_TAIL seconds of the run left out."""
    modelled_instants(run, frames)
    frames_per_second = top.SUBBAND_SAMPLES_PER_SECOND
    sent = []
    for frame in classify(frames)["record"]:
        packet = frame["packet"]
        if packet["type"] != 2:
            continue
        sent.append({"slot": packet["slot"], "kind": packet["kind"],
                     "second": packet["second"], "frame": packet["sample"],
                     "tag": packet["tag"], "phase": packet["phase"],
                     "offset_freq": packet["freq_offset"] & ((1 << 64) - 1),
                     "offset_rate": packet["rate_offset"]})
    model = {}
    for record in run.records:
        rate = record["offset_rate"] & ((1 << 48) - 1)
        rate -= rate >> 47 << 48
        model[(record["second"], record["frame"], record["slot"])] = dict(
            record, offset_rate=rate, offset_freq=record["offset_freq"] & ((1 << 64) - 1))
    if not sent:
        raise CheckFailed("no tracking records")
    problems = []
    for record in sent:
        key = (record["second"], record["frame"], record["slot"])
        expected = model.pop(key, None)
        if expected is None:
            problems.append("record not in the model: %s" % record_fields(record))
        elif any(record[name] != expected[name] for name in record):
            problems.append("record %s, model %s" % (record_fields(record),
                                                     record_fields(expected)))
    ends = [e["time"] for e in run.events if e["kind"] == "end"]
    last = (ends[0] - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS - RECORD_TAIL
    missing = [r for key, r in sorted(model.items())
               if key[0] - top.TIME_OF_FIRST_PPS + key[1] / frames_per_second < last]
    if missing:
        problems.append("%d model records not sent, first: %s"
                        % (len(missing), record_fields(missing[0])))
    if problems:
        raise CheckFailed("%d problems, first: %s" % (len(problems), "; ".join(problems[:2])))
    kinds = [sum(1 for r in sent if r["kind"] == k) for k in range(3)]
    return "%d records equal to the model (%d updates, %d predict and %d selection switches)" \
        % ((len(sent),) + tuple(kinds))


def check_switch_reports(run, frames):
    """At every predict or selection switch that the host arms, each detector slot
    reports the partial block that ends the second before it, and posts updates on
    both sides of it, so that the run applies updates at block boundaries as well.
    The case must keep the block before that partial block from posting an update
    (a carrier faded out), or the partial block is skipped for it by rule. DROPPED
    is read by the case itself."""
    registers, restart = top.detector_settings(run)
    if restart is None or registers[0x001] & 3 != 3:
        raise CheckFailed("the case does not enable the detector with updates posted")
    switches = sorted({data for at, block, address, data in top.accepted_writes(run)
                       if block in (0x1, 0x5) and address == 0x001 and at > restart})
    if not switches:
        raise CheckFailed("the case arms no switch after the detector's restart")
    points = 1 << registers[0x002]
    per_second = top.SUBBAND_SAMPLES_PER_SECOND // int(run.settings.get("decimation", ["1"])[0])
    partial = (per_second - 1) // points * points
    reports = [report_residual(f["packet"]["words"]) + (f["packet"]["words"][2],)
               for f in classify(frames)["report"]]
    slots = [slot for slot in range(64) if (registers[0x004] | registers[0x005] << 32) >> slot & 1]
    problems = []
    for second in switches:
        for slot in slots:
            mine = [(top.full_second(r[5] >> 24), r[5] & 0x1FFFFF, r[3]) for r in reports
                    if r[0] == slot]
            if not any(r[:2] == (second - 1, partial) for r in mine):
                problems.append("slot %d: no report of the partial block at second %d "
                                "index %d" % (slot, second - 1, partial))
            before = sum(r[2] for r in mine if r[:2] < (second, 0))
            after = sum(r[2] for r in mine if r[:2] >= (second, 0))
            if not before or not after:
                problems.append("slot %d: %d updates posted before the switch at second %d "
                                "and %d after it" % (slot, before, second, after))
    if problems:
        raise CheckFailed("%d problems, first: %s" % (len(problems), "; ".join(problems[:3])))
    return "%d switches, each with the partial block before it reported and updates " \
        "posted on both sides in %d slots" % (len(switches), len(slots))


RECOVERY_MARGIN_S = 0.05         # filter memory after the epoch, at most 27 frames at D = 2


def check_recovered(run, frames):
    """After every chan, dsp or mem reset, and so after every reference outage, the
    recording is valid again from the recovery epoch on without host action: every
    sample packet from RECOVERY_MARGIN_S after that epoch to the next reset or
    converter loss has no invalid slot, and there is at least one. A chan reset that
    begins past ctrl cycle D - 2,048, or a dsp reset released too late for the
    recovery's staging (top.recovery_second), moves the recovery one epoch on, and
    every packet of the second it loses carries every recorded slot invalid."""
    packets = [f["packet"] for f in classify(frames)["record"] if f["packet"]["type"] == 1]
    resets = [(domain, start, end) for domain, start, end in top.domain_resets(run)
              if domain in ("chan", "dsp", "mem")]
    if not resets:
        raise CheckFailed("the case has no chan, dsp or mem reset")
    # A capture reset or a stopped converter clock ends a window, because its channel
    # is invalid until a later 1PPS, which the chan check holds to its own rule.
    losses = [start for domain, start, _ in top.domain_resets(run)
              if domain in ("chan", "dsp", "mem") or domain.startswith("cap")]
    losses += [entry["time"] for log in run.converter_log for entry in log
               if entry["kind"] == "stop" or (entry["kind"] == "ppm" and entry["ppm"])]
    ends = [e["time"] for e in run.events if e["kind"] == "end"]
    run_end = (ends[0] - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS - RECORD_TAIL
    per_second = top.SUBBAND_SAMPLES_PER_SECOND // int(run.settings.get("decimation", ["1"])[0])
    mask = top.recorder_format(run)[0]

    def start_of(packet):
        return packet["second"] - top.TIME_OF_FIRST_PPS + packet["index"] / per_second

    problems, windows, seen, late = [], 0, set(), []
    for domain, start, end in resets:
        if end is None:
            continue
        epoch = top.next_epoch(run, end)
        following = sorted(at for at in losses if at > end)
        until = (following[0] - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS if following \
            else run_end

        # lost second of a late reset
        if domain in ("chan", "dsp"):
            recovery = top.recovery_second(run, domain, start, end)
            if recovery > epoch:
                lost = [p for p in packets if epoch <= start_of(p) < min(recovery, until)]
                if not lost:
                    problems.append("no sample packet in second %d, lost to the %s reset at "
                                    "%.0f ps" % (top.TIME_OF_FIRST_PPS + epoch, domain, start))
                partly = [p for p in lost if p["invalid"] != mask]
                if partly:
                    problems.append("%d of %d packets of second %d, lost to the %s reset, "
                                    "carry valid slots, first index %d flags %016x"
                                    % (len(partly), len(lost), top.TIME_OF_FIRST_PPS + epoch,
                                       domain, partly[0]["index"], partly[0]["invalid"]))
                late.append((top.TIME_OF_FIRST_PPS + epoch, len(lost)))
            epoch = recovery

        begin = epoch + RECOVERY_MARGIN_S
        if begin >= until or (begin, until) in seen:
            continue
        seen.add((begin, until))
        windows += 1
        inside = [p for p in packets if begin <= start_of(p) < until - 0.01]
        if not inside:
            problems.append("no sample packet between %.3f and %.3f s" % (begin, until))
        invalid = [p for p in inside if p["invalid"]]
        if invalid:
            problems.append("%d of %d packets from %.3f s (after the epoch of second %d) "
                            "carry invalid slots, first second %d index %d flags %016x"
                            % (len(invalid), len(inside), begin, epoch, invalid[0]["second"],
                               invalid[0]["index"], invalid[0]["invalid"]))
    if not windows:
        problems.append("no reset is followed by a whole epoch within the run")
    if problems:
        raise CheckFailed("; ".join(problems[:3]))
    detail = "valid again from the recovery epoch after each of %d resets" % windows
    for epoch, count in late:
        detail += ", second %d lost to a late reset (%d packets, all slots invalid)" % (
            epoch, count)
    return detail


def check_staged_update(run, frames):
    """A tracking update reached the lanes while a predict table was being staged
    into them, between the first and the last staging write of one arm."""
    stages = [e["time"] for e in run.events if e["kind"] == "stage"]
    updates = [e["time"] for e in run.events if e["kind"] == "update"]
    if not stages or not updates:
        raise CheckFailed("%d staging writes and %d updates logged" % (len(stages),
                                                                      len(updates)))
    spans, first = [], stages[0]
    for before, after in zip(stages, stages[1:] + [None]):
        if after is None or after - before > 5e6:
            spans.append((first, before))
            first = after
    inside = [u for u in updates if any(a <= u <= b for a, b in spans)]
    if not inside:
        raise CheckFailed("no update among %d arrived in the %d staging spans (%s)"
                          % (len(updates), len(spans), ", ".join("%.0f to %.0f ps" % span
                                                                 for span in spans)))
    return "%d of %d updates arrived during staging, first at %.0f ps" % (
        len(inside), len(updates), inside[0])


# -----------------------------------------------------------------------------
# Rates and pull-in
# -----------------------------------------------------------------------------
SRAM_HZ = 400e6 / 3


def rate_figures(run, frames, start_s=0.002):
    """Recorder and detector rates between the first SRAM count after start_s and
    the last one: simulated and wall-clock stretch, sample packets, payload rate,
    missing sequence numbers and instants, and the SRAM transfers."""
    counts = [(e["time"], [int(w) for w in e["words"][1:3] + e["words"][4:6]])
              for e in run.events if e["kind"] == "rates"]
    counts = [c for c in counts if c[0] >= stimulus.time_ps(start_s)]
    if len(counts) < 2:
        raise CheckFailed("%d SRAM counts after %.3f s, the case needs monitor_rates"
                          % (len(counts), start_s))
    (t0, first), (t1, last) = counts[0], counts[-1]
    seconds = (t1 - t0) * 1e-12
    kinds = classify(frames)
    records = [f for f in kinds["record"] if t0 <= f["time"] < t1]
    samples = [f["packet"] for f in records if f["packet"]["type"] == 1]
    payload = sum(p["frames"] * bin(p["mask"]).count("1") * 2 * p["bits"] for p in samples)
    sequences = sorted(f["packet"]["sequence"] for f in records)
    gaps = sum(b - a - 1 for a, b in zip(sequences, sequences[1:]) if b != a + 1)
    per_second = top.SUBBAND_SAMPLES_PER_SECOND // int(run.settings.get("decimation", ["1"])[0])
    positions = sorted((p["second"], p["index"], p["frames"]) for p in samples)
    holes = 0
    for (s0, i0, n0), (s1, i1, _) in zip(positions, positions[1:]):
        follows = (s1 * per_second + i1) - (s0 * per_second + i0 + n0)
        holes += max(0, follows)
    # The first sample packet of the run opens the recording with the discontinuity flag
    opening = next((f["packet"] for f in kinds["record"] if f["packet"]["type"] == 1), None)
    flagged = sum(1 for p in samples if p["flags"] & 0x05 and p is not opening)
    # The detector writes from the first block boundary after its restart on.
    writing = [c for c in counts if c[1][0] > 0]
    (ta, base) = writing[0] if len(writing) > 1 else (t1, last)
    span = max(t1 - ta, 1) * 1e-12
    delta = [b - a for a, b in zip(base, last)]
    return {"from_s": (t0 - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS,
            "to_s": (t1 - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS,
            "detector_from_s": (ta - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS,
            "seconds": seconds, "packets": len(samples), "tracking": len(records) - len(samples),
            "payload_bps": payload / seconds, "sequence_gaps": gaps, "instant_holes": holes,
            "flagged": flagged, "sram_a_writes": delta[0] / span,
            "sram_a_reads": delta[1] / span, "sram_b_writes": delta[2] / span,
            "sram_b_reads": delta[3] / span,
            "sram_a_load": (delta[0] + delta[1]) / span / SRAM_HZ,
            "sram_b_load": (delta[2] + delta[3]) / span / SRAM_HZ}


def rate_targets(run):
    """Recorder payload and detector input that the case's settings ask for."""
    mask, bits, _ = top.recorder_format(run)
    decimation = int(run.settings.get("decimation", ["1"])[0])
    per_second = top.SUBBAND_HZ / decimation
    registers, _ = top.detector_settings(run)
    detector = bin(registers[0x004] | registers[0x005] << 32).count("1") * per_second
    return bin(mask).count("1") * 2 * bits * per_second, detector


RATE_TOLERANCE = 0.005


def check_rates(run, frames):
    """Over at least one whole second from before an epoch to after the next, the
    recorder carries the payload its settings ask for with no sequence number or
    instant missing, and the detector takes its whole input into SRAM A."""
    figures = rate_figures(run, frames)
    payload, detector = rate_targets(run)
    problems = []
    if figures["from_s"] > 0.01 or figures["detector_from_s"] > 0.02 \
            or figures["to_s"] < 1.01:
        problems.append("the counts span %.4f to %.4f s, not a whole second with an epoch "
                        "on each side" % (figures["from_s"], figures["to_s"]))
    if abs(figures["payload_bps"] / payload - 1) > RATE_TOLERANCE:
        problems.append("payload %.2f Mb/s, settings ask %.2f Mb/s"
                        % (figures["payload_bps"] / 1e6, payload / 1e6))
    if abs(figures["sram_a_writes"] / detector - 1) > RATE_TOLERANCE:
        problems.append("detector input %.3f Msps, settings ask %.3f Msps"
                        % (figures["sram_a_writes"] / 1e6, detector / 1e6))
    for name in ("sequence_gaps", "instant_holes", "flagged"):
        if figures[name]:
            problems.append("%d %s" % (figures[name], name.replace("_", " ")))
    if problems:
        raise CheckFailed("; ".join(problems))
    return ("%.4f to %.4f s: %d packets, payload %.2f Mb/s, detector %.3f Msps, SRAM A %.0f%%, "
            "SRAM B %.0f%%, no drop" % (figures["from_s"], figures["to_s"], figures["packets"],
                                         figures["payload_bps"] / 1e6,
                                         figures["sram_a_writes"] / 1e6,
                                         100 * figures["sram_a_load"],
                                         100 * figures["sram_b_load"]))


def report_residual(words):
    """Residual of a report in bins, with its flags: (slot, bins, invalid, posted, below)."""
    length_log2 = words[1] >> 12 & 0xF
    points = 1 << length_log2
    peak = words[3] & 0x1FFF
    fraction = words[3] >> 16
    fraction -= fraction >> 15 << 16
    signed_bin = peak - points if peak >= points // 2 else peak
    return (words[0] >> 16 & 0x3F, signed_bin + fraction / 256.0, words[0] >> 11 & 1,
            words[0] >> 10 & 1, words[0] >> 9 & 1)


PULL_IN_PERIODS = 3


def check_pull_in(run, frames):
    """The acceptance criterion on the device's own reports: each swept carrier,
    started about 20 bins off its predict, is measured within one bin from its
    third valid period on, the fade gives periods below threshold that post
    nothing, and the carrier is still within one bin after it."""
    sweeps = [s for s in run.plan.get("sweeps", []) if s[3]]
    if not sweeps:
        raise CheckFailed("the case has no faded carrier")
    entries = top.selection_entries(run.settings["selection"])
    reports = [r["packet"]["words"] for r in classify(frames)["report"]]
    found = []
    for converter, frequency, _, fades in sweeps:
        subband = int(round(frequency / top.SUBBAND_HZ))
        slot = entries.index((converter, subband))
        mine = [report_residual(w) for w in reports if w[0] >> 16 & 0x3F == slot]
        valid = [r for r in mine if not r[2]]
        if len(valid) < PULL_IN_PERIODS + 2:
            raise CheckFailed("slot %d: %d valid reports" % (slot, len(valid)))
        if abs(valid[0][1]) < 10:
            raise CheckFailed("slot %d: first residual %+.2f bins, the case starts it about "
                              "20 bins off" % (slot, valid[0][1]))
        late = [r for r in valid[PULL_IN_PERIODS - 1:] if not r[4]]
        wide = [r[1] for r in late if abs(r[1]) >= 1.0]
        if wide:
            raise CheckFailed("slot %d: residual %+.2f bins after period %d"
                              % (slot, wide[0], PULL_IN_PERIODS))
        below = [r for r in valid if r[4]]
        if not below or any(r[3] for r in below):
            raise CheckFailed("slot %d: %d periods below threshold in the fade, %d posted"
                              % (slot, len(below), sum(r[3] for r in below)))
        after = valid[valid.index(below[-1]) + 1:]
        if not [r for r in after if not r[4]]:
            raise CheckFailed("slot %d: no period above threshold after the fade" % slot)
        found.append("slot %d %+.2f to %+.2f bins, %d below threshold"
                     % (slot, valid[0][1], valid[PULL_IN_PERIODS - 1][1], len(below)))
    return "; ".join(found)


# -----------------------------------------------------------------------------
# Power-up
# -----------------------------------------------------------------------------
PHY_RESET_PS = 200 * 20_000      # PHY reset count of the simulation build, ctrl cycles


def check_powerup(run, frames):
    """With no request but the case's open and reads, the device sends nothing but
    their answers, keeps prog_n high and phy_reset_n low for the PHY reset count,
    opens the session and reads every register at its configuration value."""
    control = top.unit("control", "parse", "MSG_OPEN", "MSG_REPLY", "STATUS_OK", "OP_OK")
    reads = run.plan.get("reads", [])
    if not reads:
        raise CheckFailed("the case reads no register")
    problems = []

    try:
        kinds = classify(frames)
    except CheckFailed as error:
        kinds = None
        problems.append("a frame was sent unasked: %s" % error)
    if kinds is not None:
        unasked = [(k, f) for k in ("record", "report", "arp", "icmp", "bad") for f in kinds[k]]
        if unasked:
            kind, first = min(unasked, key=lambda item: item[1]["time"])
            problems.append("%d frames sent unasked, first a %s frame at %.0f ps (line %d, "
                            "%d bytes)" % (len(unasked), kind, first["time"], first["line"],
                                           len(first["data"])))

    low = [e for e in run.events if e["kind"] == "prog_n" and e["words"] != ["1"]]
    if low:
        problems.append("prog_n went to %s at %.0f ps" % (low[0]["words"][0], low[0]["time"]))

    # The pins settle at time 0, so each time step counts with the level it ends at
    levels = {}
    for event in run.events:
        if event["kind"] == "pins" and event["words"][:1] == ["phy_reset_n"]:
            levels[event["time"]] = event["words"][1]
    if 0.0 not in levels:
        problems.append("no phy_reset_n level logged at power-up")
    early = [t for t, level in sorted(levels.items()) if level != "0" and t < PHY_RESET_PS]
    if early:
        problems.append("phy_reset_n high at %.0f ps, before the PHY reset count" % early[0])

    answers = [control.parse(f["payload"]) for f in (kinds or {}).get("control", [])]
    opens = [a for a in answers if a["type"] == control.MSG_OPEN | control.MSG_REPLY]
    if not opens or opens[0]["status"] != control.STATUS_OK:
        problems.append("the open was answered %s" % ("status %d" % opens[0]["status"]
                                                      if opens else "not at all"))
    data = {}
    for answer in answers:
        if answer["type"] == control.MSG_OPEN | control.MSG_REPLY \
                or answer["status"] != control.STATUS_OK:
            continue
        for _, address, word, result in answer["ops"]:
            if result == control.OP_OK:
                data[address] = word
    groups, missing, checked, off = [], 0, 0, 0
    for address, count, mask, value in reads:
        wrong = []
        for word_address in range(address, address + count):
            checked += 1
            if word_address not in data:
                missing += 1
            elif data[word_address] & mask != value:
                wrong.append(data[word_address])
        if wrong:
            off += len(wrong)
            groups.append("%04x %d of %d (first %08x under %08x, not %08x)"
                          % (address, len(wrong), count, wrong[0], mask, value))
    if missing:
        problems.append("%d of %d reads not answered" % (missing, checked))
    if groups:
        problems.append("%d of %d registers off their configuration value: %s"
                        % (off, checked, ", ".join(groups)))

    if problems:
        raise CheckFailed("; ".join(problems))
    return "no frame unasked, prog_n high, PHY held in reset, session opened, %d registers " \
        "at their configuration value" % checked


CHECKS = {
    "reports": check_reports,
    "chan": check_chan,
    "resets": check_resets,
    "simulation": check_simulation,
    "epochs": check_epochs,
    "access": check_access,
    "frames": check_frames,
    "setup": check_setup,
    "ping": check_ping,
    "control": check_control,
    "packets": check_packets,
    "half_point": check_half_point,
    "rates": check_rates,
    "tracking": check_tracking,
    "staged_update": check_staged_update,
    "recovered": check_recovered,
    "pull_in": check_pull_in,
    "switch_reports": check_switch_reports,
    "powerup": check_powerup,
}
ALWAYS = ["setup", "simulation", "epochs", "access", "resets", "frames"]


# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# With --corrupt the expectations are spoiled before the checks run, so a case
# shows that its checks can fail.
def corrupt(run):
    global PULL_IN_PERIODS, RECOVERY_MARGIN_S, RATE_TOLERANCE
    run.plan["edges"][-1]["sample0"][0] += 1
    run.plan["half_amplitude_sample"] = 1
    run.plan["accesses"] += 1
    for expect in run.plan.get("expect", []):
        expect["value"] ^= expect["mask"]
    for read in run.plan.get("reads", []):
        read[3] ^= read[2]
    # the decimator break after the first chan or dsp reset goes unseen
    resets = [start for domain, start, _ in top.domain_resets(run) if domain in ("chan", "dsp")]
    if resets:
        breaks = [event for event in run.events if event["kind"] == "dec"
                  and event["time"] > resets[0]]
        if breaks:
            run.events.remove(breaks[0])
    original = top.expected_instants

    def spoiled(run_, start=None):
        instants = original(run_, start)
        mask = top.recorder_format(run_)[0]
        slot = (mask & -mask).bit_length() - 1
        if isinstance(instants, stream.Instants):
            column = instants.column[slot]
            good = np.flatnonzero((instants.invalid >> np.uint64(slot)) & np.uint64(1) == 0)
            if len(good):
                row = good[len(good) // 2]
                value = int(instants.i[row, column])
                instants.i[row, column] = value + 4096 if value < 0 else value - 4096
            good = []
        else:
            good = [key for key in sorted(instants) if not instants[key][1] >> slot & 1]
        if good:
            key = good[len(good) // 2]
            samples, invalid = instants[key]
            samples = dict(samples)
            i, q = samples[slot]
            samples[slot] = (i + 4096 if i < 0 else i - 4096, q)
            instants[key] = (samples, invalid)
        # one modelled tracking record moves its phase by one step
        records = getattr(run_, "records", [])
        if records:
            records[len(records) // 2]["phase"] ^= 1
        return instants

    top.expected_instants = spoiled

    # the carrier must be in by its first period, the recording valid half a second
    # before the epoch that ends each reset, the rates exact, and no update is logged
    PULL_IN_PERIODS = 1
    RECOVERY_MARGIN_S = -0.5
    RATE_TOLERANCE = -1.0
    run.events = [event for event in run.events if event["kind"] != "update"]

    # one modelled report above threshold names the wrong peak bin
    original_reports = top.expected_reports

    def spoiled_reports(run_, instants, start):
        reports, blocks = original_reports(run_, instants, start)
        above = [report for report in reports if not report["below"] and report["words"][5]]
        if above:
            report = above[len(above) // 2]
            report["words"] = list(report["words"])
            report["words"][3] ^= 1
        return reports, blocks

    top.expected_reports = spoiled_reports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--corrupt", action="store_true",
                        help="spoil the expectations; every check that runs must fail")
    parser.add_argument("--rates", action="store_true",
                        help="print the rate figures of a run so far, which may still run")
    parser.add_argument("--model", choices=("frame", "streamed"),
                        help="model chain, by default streamed for runs whose driver makes "
                             "the tones and frame by frame for the others")
    args = parser.parse_args()

    if args.rates:
        run = top.Run(args.directory)
        figures = rate_figures(run, read_frames(args.directory, running=True))
        payload, detector = rate_targets(run)
        for name, value in sorted(figures.items()):
            print("%-14s %.6g" % (name, value))
        print("%-14s %.6g" % ("payload_asked", payload))
        print("%-14s %.6g" % ("detector_asked", detector))
        return 0

    failures = 0
    rows = []
    try:
        run = top.Run(args.directory)
        frames = read_frames(args.directory)
    except (OSError, ValueError, CheckFailed) as error:
        print("FAIL  %-12s %s" % ("load", error))
        return 1

    run.streamed = args.model == "streamed" or (args.model is None and run.driver_tones)
    if args.corrupt:
        corrupt(run)
    names = ALWAYS + [c for c in run.plan["checks"] if c not in ALWAYS]
    if set(run.settings) - {"ping", "arp"} and "control" not in names:
        names.insert(len(ALWAYS), "control")
    if "packets" in names and "chan" not in names:
        names.insert(names.index("packets"), "chan")
    for name in names:
        if name not in CHECKS:
            rows.append(("FAIL", name, "unknown check"))
            failures += 1
            continue
        try:
            detail = CHECKS[name](run, frames)
            rows.append(("PASS", name, detail))
        except top.ModelMissing as error:
            rows.append(("NOTRUN", name, str(error)))
            failures += 1
        except CheckFailed as error:
            rows.append(("FAIL", name, str(error)))
            failures += 1
        except Exception as error:  # a check that crashes has failed
            rows.append(("FAIL", name, "crashed: %s: %s" % (type(error).__name__, error)))
            failures += 1
    for status, name, detail in rows:
        print("%-6s %-12s %s" % (status, name, detail))
    print("%s: %s" % (run.plan["case"], "passed" if failures == 0 else "%d checks failed or not run"
                      % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
