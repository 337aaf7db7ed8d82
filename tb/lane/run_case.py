#!/usr/bin/env python3
# =============================================================================
# run_case.py : expands a lanes case and checks a run against the model
# =============================================================================

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from olr import dechirp, scheduler, selector  # noqa: E402

CHAN_BLOCK = 0x5000
DSP_BLOCK = 0x8000
CTRL_BLOCK = 0x1000
NEXT_TABLE = 0x040
PREDICT_TABLE = 0x200

# The testbench keeps the lanes' default channelizer delay, so switches fall on
# this frame of the second
SWITCH_FRAME = dechirp.CHANNELIZER_DELAY


def pattern(converter, subband, second, frame):
    x = ((converter * 0x9E3779B1) ^ (subband * 0x85EBCA77)
         ^ (frame * 0xC2B2AE3D) ^ (second * 0x27D4EB2F)) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
    x ^= x >> 12
    i = dechirp.signed(x, 18)
    q = dechirp.signed(x >> 14, 18)
    return i, q


# -----------------------------------------------------------------------------
# Case expansion
# -----------------------------------------------------------------------------
def random_predict(rng):
    return dechirp.pack_predict(rng.getrandbits(48), rng.getrandbits(64),
                                rng.randint(-(1 << 40), 1 << 40),
                                rng.randint(-(1 << 15), (1 << 15) - 1))


def expand(case_path):
    """Return the command lines and the plan the checker replays."""
    rng = random.Random(1)
    commands = []
    plan = dict(select_tables=[], predict_tables=[], expects=[], samples=None, end=None,
                blocks=[], outages=[], recoveries=[], missed=[])
    current_select = [0] * 64

    def cmd(code, a=0, b=0, c=0, d=0):
        commands.append("%d %d %d %x %x" % (code, a, b, c & (1 << 64) - 1, d & (1 << 64) - 1))

    for raw in pathlib.Path(case_path).read_text().splitlines():
        line = raw.split("#")[0].split()
        if not line:
            continue
        exact = None
        if line[0] == "seed":
            rng = random.Random(int(line[1]))
            continue
        if line[0] == "samples":
            plan["samples"] = int(line[1])
            continue
        if line[0] == "end":
            cmd(1, int(line[1]), int(line[2]))
            plan["end"] = (int(line[1]), int(line[2]))
            continue
        if line[0] == "at":
            cmd(1, int(line[1]), int(line[2]))
            line = line[3:]
        elif line[0] == "atctrl":
            cmd(9, int(line[1]), int(line[2]))
            line = line[3:]
        elif line[0] == "ctrl_at":
            # the next ctrl access is sampled in exactly this cycle of the
            # second, by the testbench's own count
            exact = (int(line[1]), int(line[2]))
            line = line[3:]
        action, args = line[0], line[1:]
        if action == "block":
            # block length from the detector, and a host write that agrees
            # with it or, when given, the value to write
            written = int(args[1]) if len(args) > 1 else int(args[0])
            cmd(13, int(args[0]), 0, written)
            plan["blocks"].append((int(args[0]), written))
        elif action == "select":
            table = list(current_select)
            if args[0] == "random":
                table = [selector.entry(rng.randrange(4), rng.randrange(64)) for _ in range(64)]
            else:
                for slot in rng.sample(range(64), int(args[1])):
                    table[slot] = selector.entry(rng.randrange(4), rng.randrange(64))
            current_select = table
            plan["select_tables"].append(table)
            for slot in range(64):
                cmd(2, CHAN_BLOCK | NEXT_TABLE | slot, 0, table[slot])
        elif action == "select_arm":
            cmd(2, CHAN_BLOCK | 0x001, 0, int(args[0]))
        elif action == "select_cancel":
            cmd(2, CHAN_BLOCK | 0x003, 0, 0)
        elif action == "predicts":
            table = [random_predict(rng) for _ in range(64)]
            plan["predict_tables"].append(table)
            for slot in range(64):
                for word, value in enumerate(scheduler.predict_words(table[slot])):
                    cmd(4, CTRL_BLOCK | PREDICT_TABLE | slot * 8 + word, 0, value)
        elif action == "predict_arm":
            if exact:
                cmd(16, exact[0], exact[1], CTRL_BLOCK | 0x001, int(args[0]))
            else:
                cmd(4, CTRL_BLOCK | 0x001, 0, int(args[0]))
        elif action == "updates":
            count, kind = int(args[0]), args[1]
            for _ in range(count):
                slot = rng.randrange(64)
                number = -1 if kind == "good" else 17
                cmd(8, slot, number, rng.randint(-(1 << 40), 1 << 40), rng.randint(-(1 << 30), 1 << 30))
        elif action == "reset":
            # reset DOMAIN CYCLES READ_ADDRESS EXPECT [HELD_WRITE_ADDRESS HELD_WRITE_DATA]
            domain = {"chan": 1, "dsp": 2, "ctrl": 3}[args[0]]
            block = {"chan": CHAN_BLOCK, "dsp": DSP_BLOCK, "ctrl": CTRL_BLOCK}[args[0]]
            held = 0
            if len(args) > 4:
                held = (block | int(args[4], 0)) << 32 | int(args[5], 0)
            cmd(11, domain, int(args[1]), block | int(args[2], 0), held)
            plan.setdefault("resets", []).append((args[0], int(args[2], 0), int(args[3], 0)))
        elif action == "outage":
            # outage DOMAINS CTRL_CYCLES: chan, dsp or both held in reset with
            # the stream muted until the first epoch after the release
            mask = {"chan": 1, "dsp": 2, "both": 3}[args[0]]
            cmd(12, mask, int(args[1]))
            plan["outages"].append(mask)
        elif action == "recover":
            plan["recoveries"] = [int(v) for v in args]
        elif action == "missed":
            # accepted host arms that the case expects never to take effect
            plan["missed"] = [int(v) for v in args]
        elif action == "compare":
            plan["compare"] = True
        elif action == "sweep":
            cmd(10, int(args[0]), int(args[1]))
            plan["sweep"] = True
        elif action == "epoch_sweep":
            cmd(14, int(args[0]), int(args[1]))
            plan["epoch_sweep"] = True
        elif action == "switches":
            plan["switches"] = [int(v) for v in args]
        elif action == "read":
            domain, address = args[0], int(args[1], 0)
            code = {"chan": 5, "dsp": 6, "ctrl": 7}[domain]
            block = {"chan": CHAN_BLOCK, "dsp": DSP_BLOCK, "ctrl": CTRL_BLOCK}[domain]
            if exact and domain == "ctrl":
                cmd(17, exact[0], exact[1], block | address)
            elif exact:
                raise SystemExit("ctrl_at takes a ctrl access in %s: %s" % (case_path, raw))
            else:
                cmd(code, block | address)
            plan["expects"].append((domain, address, int(args[2], 0) if len(args) > 2 else None))
        elif action == "cancel_sweep":
            # cancel_sweep FIRST_SECOND FROM TO: one trial every two seconds.
            # A new table armed for T+1 is cancelled OFFSET chan cycles from its
            # decision point, then the status is read and slot 0 is written and
            # the table armed for T+2 at once, before any switch.
            first_second, low, high = (int(v) for v in args)
            trials = list(range(low, high + 1))
            # every table differs from the others in every slot, so each
            # switch changes all 64 slots whichever bank it leaves
            columns = [rng.sample([v for v in range(256) if v != current_select[slot]],
                                  2 * len(trials)) for slot in range(64)]
            plan["cancel_sweep"] = []
            for j, offset in enumerate(trials):
                second = first_second + 2 * j
                table = [columns[slot][2 * j] for slot in range(64)]
                late = columns[0][2 * j + 1]
                cmd(1, second, 10)
                for slot in range(64):
                    cmd(2, CHAN_BLOCK | NEXT_TABLE | slot, 0, table[slot])
                cmd(1, second, 20)
                cmd(2, CHAN_BLOCK | 0x001, 0, second + 1)
                cmd(15, second, offset, CHAN_BLOCK | 0x003, 0)
                cmd(5, CHAN_BLOCK | 0x000)
                cmd(2, CHAN_BLOCK | NEXT_TABLE, 0, late)
                cmd(2, CHAN_BLOCK | 0x001, 0, second + 2)
                for at in (second + 1, second + 2):
                    cmd(1, at, 5)
                    cmd(5, CHAN_BLOCK | 0x002)
                    cmd(5, CHAN_BLOCK | 0x080)
                plan["cancel_sweep"].append(dict(offset=offset, second=second, entry=table[0],
                                                 late=late))
        else:
            raise SystemExit("unknown action in %s: %s" % (case_path, raw))
    return commands, plan


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
class Failures:
    def __init__(self, limit=20):
        self.count = 0
        self.limit = limit

    def __call__(self, text):
        self.count += 1
        if self.count <= self.limit:
            print("FAIL", text)


def read_lines(path):
    return [line.split() for line in pathlib.Path(path).read_text().splitlines() if line.strip()]


def check(case_path, out_dir, samples):
    _, plan = expand(case_path)
    samples = plan["samples"] or samples
    frames = selector.frames_per_second(samples)
    fail = Failures()
    events = read_lines(out_dir / "events.txt")
    mix_lines = read_lines(out_dir / "mix.txt")
    record_lines = read_lines(out_dir / "records.txt")
    if not events or events[-1][0] != "END":
        fail("run did not reach its end")
        return fail.count

    model_selector = selector.Selector(samples)
    model_scheduler = scheduler.Scheduler(samples)
    lanes = [dechirp.Lane(lane, frames) for lane in range(2)]
    select_tables = iter(plan["select_tables"])
    predict_tables = iter(plan["predict_tables"])
    expects = iter(plan["expects"])
    pending_table = None
    flips = {}             # second -> predicts
    updates = []           # (lane second, lane frame, slot, number, freq, rate)
    block = 1

    for event in events:
        if event[0] == "W" and event[1] == "chan":
            address, data, error = int(event[2]), int(event[3]), int(event[4])
            second, frame = int(event[5]), int(event[6])
            local = address & 0xFFF
            if model_selector.armed and (second, frame) >= (model_selector.arm_second, SWITCH_FRAME + 2):
                model_selector.armed = False
            if NEXT_TABLE <= local < NEXT_TABLE + 64:
                if pending_table is None:
                    pending_table = next(select_tables)
                ok = model_selector.write_entry(local - NEXT_TABLE, data)
            elif local == 0x001:
                # the model sees the frame that was being written at the access
                ok = model_selector.arm(data, second, frame)
                pending_table = None
            elif local == 0x003:
                # the switch is decided from the last frame of the second before it
                decided = (second, frame) >= (model_selector.arm_second - 1, frames - 1)
                ok = not decided and model_selector.cancel()
            else:
                ok = True
            if ok != (error == 0):
                fail("selector write %#x data %d: device error %d, model accepts %s"
                     % (address, data, error, ok))
            if local == 0x001 and error:
                model_selector.armed = False
        elif event[0] == "B":
            block, written, error = int(event[1]), int(event[2]), int(event[3])
            if error != (written != block):
                fail("block length %d, write of %d: device error %d" % (block, written, error))
        elif event[0] == "W" and event[1] == "ctrl":
            address, data, error = int(event[2]), int(event[3]), int(event[4])
            tod, cycle = int(event[5]), int(event[6])
            local = address & 0xFFF
            if model_scheduler.busy and tod >= model_scheduler.arm_second:
                model_scheduler.taken()
            if local >= PREDICT_TABLE:
                slot, word = divmod(local - PREDICT_TABLE, 8)
                ok = model_scheduler.write(slot, word, data)
            elif local == 0x001:
                ok = model_scheduler.arm(data, tod, True, cycle)
                if ok:
                    flips[data] = model_scheduler.predicts()
            else:
                ok = True
            if ok != (error == 0):
                fail("scheduler write %#x data %d at second %d cycle %d: device error %d, "
                     "model accepts %s" % (address, data, tod, cycle, error, ok))
        elif event[0] == "U":
            updates.append(((int(event[5]), int(event[6]), int(event[7])), int(event[1]),
                            int(event[2]), int(event[3], 16), int(event[4], 16)))
        elif event[0] == "X" and event[1] == "3":
            model_scheduler.reset()
        elif event[0] == "R":
            domain, address, value, error = event[1], int(event[2]) & 0xFFF, int(event[3]), int(event[4])
            expect = next(expects)
            if expect[2] is not None and (value != expect[2] or error):
                fail("read %s %#x gave %d (error %d), expected %d"
                     % (domain, address, value, error, expect[2]))
    model_selector.tables = [[0] * 64, [0] * 64]
    for lane in lanes:
        lane.block_frames = max(1, block)

    # A recovery switch loads the table last taken from the host, advanced
    # by one-second steps to the recovery second
    for second in plan["missed"]:
        flips.pop(second, None)
    host_flips = dict(flips)
    for second in sorted(plan["recoveries"]):
        base = max((s for s in host_flips if s < second), default=None)
        if base is None:
            fail("recovery at second %d with no table taken before it" % second)
            continue
        flips[second] = scheduler.advance(host_flips[base], second - base, frames)

    # Each reset is applied to the model at the stream position logged after
    # its release. Output from eight frames before a chan or dsp reset to the
    # next predict switch is left out, since the lanes are invalid until then.
    domains = {"1": "chan", "2": "dsp", "3": "ctrl"}
    resets = [(domains[e[1]], (int(e[5]), int(e[6]))) for e in events if e[0] == "X"]
    for event, (domain, address, expect) in zip((e for e in events if e[0] == "X"),
                                                 plan.get("resets", [])):
        value, error, held_acks = int(event[3]), int(event[4]), int(event[7])
        if error or value != expect or held_acks:
            fail("%s reset: %d acknowledges in reset, first access read %#x = %d (error %d), "
                 "expected none and %d" % (domain, held_acks, address, value, error, expect))
    if len(resets) != len(plan.get("resets", [])):
        fail("%d resets ran, case has %d" % (len(resets), len(plan.get("resets", []))))
    windows = []
    for domain, (second, frame) in resets:
        if domain != "ctrl":
            back = second * frames + frame - 8
            following = min([s for s in flips if s > second], default=1 << 30)
            windows.append(((back // frames, back % frames), (following, SWITCH_FRAME)))

    # An outage mutes the stream until the epoch frame logged at its end
    outages = []
    for event in (e for e in events if e[0] == "O"):
        mask, down, up = int(event[1]), (int(event[2]), int(event[3])), (int(event[4]), int(event[5]))
        back = down[0] * frames + down[1] - 8
        following = min([s for s in flips if s > down[0]], default=1 << 30)
        windows.append(((back // frames, back % frames), (following, SWITCH_FRAME)))
        outages.append((mask, down, up))
    if len(outages) != len(plan["outages"]):
        fail("%d outages ran, case has %d" % (len(outages), len(plan["outages"])))
    muted_until = (0, 0)

    def excluded(second, frame):
        return any(start <= (second, frame) < stop for start, stop in windows)

    # Replay the accepted selection arms and cancels in stream order
    select_arms = []
    for event in events:
        if event[0] == "W" and event[1] == "chan" and int(event[2]) & 0xFFF in (0x001, 0x003) \
                and int(event[4]) == 0:
            arm_second = int(event[3]) if int(event[2]) & 0xFFF == 0x001 else None
            select_arms.append((int(event[5]), int(event[6]), arm_second))
    select_writes = [(int(e[5]), int(e[6]), int(e[2]) & 0xFFF, int(e[3])) for e in events
                     if e[0] == "W" and e[1] == "chan" and NEXT_TABLE <= int(e[2]) & 0xFFF < NEXT_TABLE + 64
                     and int(e[4]) == 0]

    end_second, end_frame = int(events[-1][1]), int(events[-1][2])
    lane_mix = [[m for m in mix_lines if m[0] == "0"], [m for m in mix_lines if m[0] == "1"]]
    expected = [[], []]    # (fields, follows a left-out stretch, whole word compared)
    gap = [False, False]
    model_records = []
    first_checked = min(flips) if flips else 0
    # an update follows the last word its lane had taken when it was written
    pending_updates = [sorted((u for u in updates if u[1] % 2 == lane), key=lambda u: u[0])
                       for lane in range(2)]

    for second in range(end_second + 1):
        for frame in range(frames):
            if (second, frame) >= (end_second, max(0, end_frame - 4)):
                break
            while resets and resets[0][1] <= (second, frame):
                domain, _ = resets.pop(0)
                if domain == "chan":
                    model_selector.reset()
                elif domain == "dsp":
                    for lane in lanes:
                        lane.reset()
            while select_writes and select_writes[0][:2] <= (second, frame):
                _, _, local, data = select_writes.pop(0)
                model_selector.tables[1 - model_selector.active][local - NEXT_TABLE] = data
            while select_arms and select_arms[0][:2] <= (second, frame):
                _, _, arm_second = select_arms.pop(0)
                model_selector.armed = arm_second is not None
                if arm_second is not None:
                    model_selector.arm_second = arm_second
            while outages and outages[0][1] <= (second, frame):
                mask, _, muted_until = outages.pop(0)
                if mask & 1:
                    model_selector.reset()
                    for lane in lanes:
                        lane.loaded = False
                        lane.select_second = None
                if mask & 2:
                    for lane in lanes:
                        lane.reset()
            muted = (second, frame) < muted_until
            # an arm whose decision point went by unseen is taken at this one
            if frame == frames - 1 and not muted and model_selector.armed \
                    and model_selector.pending_switch is None \
                    and model_selector.arm_second - second <= 1:
                mask = model_selector.changed_mask()
                for lane in lanes:
                    lane.select_second = second + 1
                    lane.select_mask = mask
            if frame == frames - 1 and (second + 1) in flips:
                for lane in lanes:
                    lane.flip_second = second + 1
                    for position in range(32):
                        lane.stage(position, flips[second + 1][2 * position + lane.lane])
            if muted:
                continue
            samples_in = [[pattern(c, s, second, frame) for s in range(64)] for c in range(4)]
            words = model_selector.frame_out(second, frame, samples_in, [1, 1, 1, 1])
            left_out = excluded(second, frame)
            for word in words:
                lane = lanes[word["lane"]]
                queue = pending_updates[word["lane"]]
                while queue and queue[0][0] < (second & 0xFF, frame, word["position"]):
                    _, slot, number, freq, rate = queue.pop(0)
                    lane.post(slot // 2, number, freq, rate)
                out, record = lane.step(word)
                if left_out:
                    gap[word["lane"]] = True
                    continue
                want = [out["lane"], out["position"], out["second"], out["frame"], out["valid"],
                        out["tag"], out["i"], out["q"]]
                expected[word["lane"]].append((want, gap[word["lane"]], second >= first_checked))
                gap[word["lane"]] = False
                if record is not None and second >= first_checked:
                    model_records.append(record)

    # Device words are taken in order. Only where the model left a stretch
    # out may device words be skipped, up to the next expected word.
    compared = skipped = 0
    for lane in range(2):
        lines, k = lane_mix[lane], 0
        for want, after_gap, whole in expected[lane]:
            if after_gap:
                while k < len(lines) and [int(v) for v in lines[k][:4]] != want[:4]:
                    k += 1
                    skipped += 1
            if k >= len(lines):
                fail("device output of lane %d ended before second %d frame %d"
                     % (lane, want[2], want[3]))
                break
            got = [int(v) for v in lines[k]]
            k += 1
            if whole:
                compared += 1
                if got != want:
                    fail("second %d frame %d lane %d position %d: device %s model %s"
                         % (want[2], want[3], lane, want[1], got[2:], want[2:]))
            elif got[:4] != want[:4] or got[4] != 0:
                fail("valid or misplaced output before the first predict took effect: %s" % got)

    device_records = []
    for line in record_lines:
        kind, slot, second, frame, tag = (int(v) for v in line[:5])
        if second >= (first_checked & 0xFF) and (second, frame) < (end_second & 0xFF, max(0, end_frame - 4)) \
                and not excluded(second, frame):
            device_records.append((kind, slot, second, frame, tag, int(line[5], 16),
                                   int(line[6], 16), int(line[7], 16)))
    wanted_records = [(r["kind"], r["slot"], r["second"], r["frame"], r["tag"], r["phase"],
                       r["offset_freq"], r["offset_rate"]) for r in model_records]
    if sorted(device_records) != sorted(wanted_records):
        fail("records differ: device %d, model %d" % (len(device_records), len(wanted_records)))
        for record in sorted(set(device_records) ^ set(wanted_records))[:5]:
            print("  ", record, "device" if record in device_records else "model")

    applied = sum(lane.applied for lane in lanes)
    print("compared %d samples from second %d, %d records, %d updates applied, %d discarded"
          % (compared, first_checked, len(wanted_records), applied, sum(l.discarded for l in lanes))
          + (", %d resets, %d device words skipped" % (len(plan["resets"]), skipped)
             if plan.get("resets") else ""))
    if compared == 0:
        fail("nothing compared")
    return fail.count


def check_resets(plan, out_dir):
    """Access after each reset, no valid sample between a reset and the next
    predict switch, and switches only at the seconds the case expects."""
    fail = Failures()
    events = read_lines(out_dir / "events.txt")
    if not events or events[-1][0] != "END":
        fail("run did not reach its end")
        return fail.count
    resets = [e for e in events if e[0] == "X"]
    if len(resets) != len(plan["resets"]):
        fail("%d resets ran, case has %d" % (len(resets), len(plan["resets"])))
    windows, keep = [], []
    for event, (domain, address, expect) in zip(resets, plan["resets"]):
        value, error = int(event[3]), int(event[4])
        if error or value != expect:
            fail("first access after the %s reset read %#x = %d (error %d), expected %d"
                 % (domain, address, value, error, expect))
        (keep if domain == "ctrl" else windows).append((int(event[5]), int(event[6])))
    # a ctrl reset alone leaves the data valid up to the next data-domain
    # reset, less the four frames that the lanes run behind the stream
    keep = [(point, min([(w[0], w[1] - 4) for w in windows if w > point],
                        default=(1 << 30, 0))) for point in keep]
    switches = sorted({int(line[2]) for line in read_lines(out_dir / "records.txt")
                       if int(line[0]) == dechirp.KIND_PREDICT})
    if switches != plan["switches"]:
        fail("predicts switched at seconds %s, expected %s" % (switches, plan["switches"]))
    invalid_after = dropped = 0
    for line in read_lines(out_dir / "mix.txt"):
        second, frame, valid = int(line[2]), int(line[3]), int(line[4])
        for start, stop in keep:
            if start <= (second, frame) < stop and not valid:
                dropped += 1
        for window in windows:
            nxt = min([s for s in switches if s > window[0]], default=1 << 30)
            if window <= (second, frame) < (nxt, SWITCH_FRAME) and valid:
                invalid_after += 1
        if switches and second >= switches[-1] and (second, frame) >= (switches[-1], SWITCH_FRAME) and not valid:
            fail("sample after the last switch is not valid: %s" % line)
            break
    if dropped:
        fail("%d samples invalid after a ctrl reset alone" % dropped)
    expects = iter(plan["expects"])
    for event in (e for e in events if e[0] == "R"):
        domain, address, value, error = event[1], int(event[2]) & 0xFFF, int(event[3]), int(event[4])
        expect = next(expects)
        if expect[2] is not None and (value != expect[2] or error):
            fail("read %s %#x gave %d (error %d), expected %d"
                 % (domain, address, value, error, expect[2]))
    if invalid_after:
        fail("%d valid samples between a reset and the next predict switch" % invalid_after)
    print("%d resets, switches at %s" % (len(resets), switches))
    return fail.count


def check_sweep(out_dir):
    """Every trial switches all 64 slots on the switch frame of its second, or none."""
    fail = Failures()
    trials = [(int(e[1]), int(e[2])) for e in read_lines(out_dir / "events.txt") if e[0] == "S"]
    flipped = {}
    for line in read_lines(out_dir / "records.txt"):
        kind, slot, second, frame = (int(v) for v in line[:4])
        if kind == dechirp.KIND_PREDICT:
            flipped.setdefault(second, []).append((slot, frame))
    outcome = []
    for second, offset in trials:
        slots = flipped.pop(second, [])
        if slots and (sorted(s for s, _ in slots) != list(range(64))
                      or any(frame != SWITCH_FRAME for _, frame in slots)):
            fail("arm at %+d cycles: %d slots switched in second %d" % (offset, len(slots), second))
        outcome.append((offset, bool(slots)))
    if flipped:
        fail("switches outside the trials: %s" % sorted(flipped))
    taken = [offset for offset, switched in outcome if switched]
    missed = [offset for offset, switched in outcome if not switched]
    if not trials:
        fail("no trials ran")
    elif taken and missed and max(taken) >= min(missed):
        fail("outcome is not decided by one sampling point: switched up to %+d, not from %+d"
             % (max(taken), min(missed)))
    elif not taken or not -4 <= max(taken) <= -1:
        # the two-flop synchronizer puts the sampling point one to four cycles late
        fail("flag sampled at %+d cycles, not at the decision point"
             % (max(taken) if taken else 0))
    print("%d trials from %+d to %+d: %d switched all 64 slots (up to %+d), %d switched none"
          % (len(trials), trials[0][1] if trials else 0, trials[-1][1] if trials else 0,
             len(taken), max(taken) if taken else 0, len(missed)))
    return fail.count


def check_epoch_sweep(out_dir):
    """After a chan reset, every trial switches all 64 slots on the switch frame of the
    epoch, or none, and one sampling point near the first epoch word decides."""
    fail = Failures()
    trials = [(int(e[1]), int(e[2])) for e in read_lines(out_dir / "events.txt") if e[0] == "E"]
    flipped = {}
    for line in read_lines(out_dir / "records.txt"):
        kind, slot, second, frame = (int(v) for v in line[:4])
        if kind == dechirp.KIND_PREDICT:
            flipped.setdefault(second, []).append((slot, frame))
    outcome = []
    for second, offset in trials:
        slots = flipped.pop(second, [])
        if slots and (sorted(s for s, _ in slots) != list(range(64))
                      or any(frame != SWITCH_FRAME for _, frame in slots)):
            fail("flag at %+d cycles: %d slots switched in second %d" % (offset, len(slots), second))
        outcome.append((offset, bool(slots)))
    if flipped:
        fail("switches outside the trials: %s" % sorted(flipped))
    taken = [offset for offset, switched in outcome if switched]
    missed = [offset for offset, switched in outcome if not switched]
    if not trials:
        fail("no trials ran")
    elif not taken or not missed:
        fail("the sweep does not cross the sampling point: %d switched, %d not"
             % (len(taken), len(missed)))
    elif max(taken) >= min(missed):
        fail("outcome is not decided by one sampling point: switched up to %+d, not from %+d"
             % (max(taken), min(missed)))
    print("%d trials from %+d to %+d cycles of the first epoch word: %d switched all 64 slots "
          "(up to %+d), %d switched none"
          % (len(trials), min(o for _, o in trials) if trials else 0,
             max(o for _, o in trials) if trials else 0, len(taken),
             max(taken) if taken else 0, len(missed)))
    return fail.count


def check_cancel_sweep(plan, out_dir, samples):
    """A cancel near the decision point either wins, with no switch at that
    epoch, or is refused because the switch is decided and the switch then
    happens. The lanes and the selector table switch at the same second."""
    fail = Failures(40)
    frames = selector.frames_per_second(samples)
    events = read_lines(out_dir / "events.txt")
    if not events or events[-1][0] != "END":
        fail("run did not reach its end")
        return fail.count
    switches = {}
    for line in read_lines(out_dir / "records.txt"):
        kind, slot, second, frame = (int(v) for v in line[:4])
        if kind == dechirp.KIND_SELECTION:
            switches.setdefault((second, frame), set()).add(slot)

    trials = plan["cancel_sweep"]
    cancels = [e for e in events if e[0] == "K"]
    if len(cancels) != len(trials):
        fail("%d cancels ran, case has %d" % (len(cancels), len(trials)))
        return fail.count

    # events of each trial, in the order the case issues them
    stream = [e for e in events if e[0] == "K" or (e[0] in ("W", "R") and e[1] == "chan")]
    # the trials follow the first table and its arm
    position = [e[0] for e in stream].index("K") - 65
    effect, active = 1, plan["select_tables"][0][0]
    outcome = []
    for trial in trials:
        steps = stream[position:position + 73]
        position += 73
        offset, second = trial["offset"], trial["second"]
        name = "cancel at %+d cycles (arm for %d)" % (offset, second + 1)
        kinds = [e[0] for e in steps]
        if kinds != ["W"] * 65 + ["K", "R", "W", "W"] + ["R"] * 4:
            fail("%s: events out of order: %s" % (name, "".join(kinds)))
            break
        table_errors = [int(e[4]) for e in steps[:64]]
        arm_error = int(steps[64][4])
        _, _, _, error, port_second, port_frame, port_subband = (int(v) for v in steps[65][1:])
        status = int(steps[66][3])
        late_write, late_arm = int(steps[67][4]), int(steps[68][4])
        effect_next, active_next = int(steps[69][3]), int(steps[70][3])
        effect_after, active_after = int(steps[71][3]), int(steps[72][3])

        # the request met the intended word on the sub port
        want = (second * frames + frames - 1) * 64 + offset
        if (port_second * frames + port_frame) * 64 + port_subband != want:
            fail("%s: sampled with second %d frame %d subband %d on the port"
                 % (name, port_second, port_frame, port_subband))
        if any(table_errors) or arm_error:
            fail("%s: table writes or arm refused before the trial" % name)
            continue

        lanes_next = switches.pop((second + 1, SWITCH_FRAME), set())
        lanes_after = switches.pop((second + 2, SWITCH_FRAME), set())
        if error == 0:
            # the cancel won: nothing pending, nothing decided, the new arm is
            # accepted and both the table and the lanes switch at T+2
            if status & 0x3:
                fail("%s accepted, status %#x has armed or decided set" % (name, status))
            if late_write or late_arm:
                fail("%s accepted, then the slot write (error %d) or the arm for %d (error %d) "
                     "was refused" % (name, late_write, second + 2, late_arm))
            if lanes_next:
                fail("%s accepted, yet the lanes switched %d slots at %d"
                     % (name, len(lanes_next), second + 1))
            if effect_next != effect or active_next != active:
                fail("%s accepted, yet the table switched at %d (effect second %d, slot 0 %d)"
                     % (name, second + 1, effect_next, active_next))
            if len(lanes_after) != 64:
                fail("%s accepted: the lanes switched %d slots at %d, the new arm needs 64"
                     % (name, len(lanes_after), second + 2))
            if effect_after != second + 2 or active_after != trial["late"]:
                fail("%s accepted: at %d the effect second reads %d and slot 0 %d, expected %d "
                     "and %d" % (name, second + 2, effect_after, active_after, second + 2,
                                 trial["late"]))
            effect, active = second + 2, trial["late"]
        else:
            # refused because the switch is decided: it happens at T+1 as armed
            if not status & 0x2:
                fail("%s refused, status %#x does not show the switch decided" % (name, status))
            if not late_write or not late_arm:
                fail("%s refused, yet the slot write (error %d) or the arm for %d (error %d) "
                     "was accepted while the decided switch was pending"
                     % (name, late_write, second + 2, late_arm))
            if len(lanes_next) != 64 or lanes_after:
                fail("%s refused: the lanes switched %d slots at %d and %d at %d, expected 64 "
                     "and none" % (name, len(lanes_next), second + 1, len(lanes_after), second + 2))
            if (effect_next, active_next, effect_after, active_after) != \
                    (second + 1, trial["entry"], second + 1, trial["entry"]):
                fail("%s refused: effect second %d and %d, slot 0 %d and %d at %d and %d, "
                     "expected %d and the armed table's %d"
                     % (name, effect_next, effect_after, active_next, active_after, second + 1,
                        second + 2, second + 1, trial["entry"]))
            effect, active = second + 1, trial["entry"]
        outcome.append((offset, error == 0))

    low = trials[0]["second"]
    stray = sorted(k for k in switches if k[0] >= low)
    if stray:
        fail("selection switches outside the trials: %s" % stray[:5])
    won = [offset for offset, accepted in outcome if accepted]
    refused = [offset for offset, accepted in outcome if not accepted]
    if not won or not refused:
        fail("the sweep does not cross the decision point: %d cancels accepted, %d refused"
             % (len(won), len(refused)))
    elif max(won) >= min(refused):
        fail("outcome is not decided by one point: accepted up to %+d, refused from %+d"
             % (max(won), min(refused)))
    print("%d cancels from %+d to %+d cycles of the decision point: accepted up to %+d, "
          "refused from %+d" % (len(outcome), trials[0]["offset"], trials[-1]["offset"],
                                max(won) if won else 0, min(refused) if refused else 0))
    return fail.count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["commands", "check"])
    parser.add_argument("case")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--samples", type=int, default=32_000)
    args = parser.parse_args()
    if args.action == "commands":
        commands, _ = expand(args.case)
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "commands.txt").write_text("\n".join(commands) + "\n")
        return 0
    _, plan = expand(args.case)
    if plan.get("sweep"):
        failures = check_sweep(args.out)
    elif plan.get("cancel_sweep"):
        failures = check_cancel_sweep(plan, args.out, plan["samples"] or args.samples)
    elif plan.get("epoch_sweep"):
        failures = check_epoch_sweep(args.out)
    elif plan.get("resets") and not plan.get("compare"):
        failures = check_resets(plan, args.out)
    else:
        failures = check(args.case, args.out, args.samples)
    print("%s: %s" % (args.case, "PASS" if failures == 0 else "FAIL (%d)" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
