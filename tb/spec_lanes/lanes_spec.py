#!/usr/bin/env python3
# =============================================================================
# lanes_spec.py : selector and lane cases from the datasheet
# =============================================================================

import argparse
import math
import os
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from olr import dechirp  # noqa: E402

# -----------------------------------------------------------------------------
# Datasheet figures
# -----------------------------------------------------------------------------
SLOTS = 64
CHAN_NS = 10.0
DATA_START = 2048                     # chan cycle of frame 0 of second FIRST_SECOND
FIRST_SECOND = 1
CHAN_BLOCK, LANE_BLOCK, SCHED_BLOCK = 0x5000, 0x8000, 0x1000
REG_ACK_CYCLES = 16
PHASE_LIMIT = 0.001                   # cycle, over the second
STAGE_BUDGET = 2048
CTRL_PER_SAMPLE = 4                   # ctrl cycles per converter sample: 50 MHz against 200 Msps
SWITCH_FRAME = 1                      # frame of output time 0, after the channelizer's delay

SEL_STATUS, SEL_ARM, SEL_EFFECT, SEL_CANCEL = 0x000, 0x001, 0x002, 0x003
SEL_SECOND, SEL_NEXT, SEL_ACTIVE = 0x006, 0x040, 0x080
LANE_STATUS, LANE_BLOCK_FRAMES, LANE_APPLIED, LANE_DISCARDED = 0x000, 0x001, 0x002, 0x003
LANE_BREAKS, LANE_TAKEN, LANE_RECEIVED = 0x004, 0x005, 0x006
SCHED_STATUS, SCHED_ARM, SCHED_EFFECT, SCHED_CYCLE, SCHED_TABLE = 0x000, 0x001, 0x002, 0x003, 0x200

MASK48, MASK64 = (1 << 48) - 1, (1 << 64) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def data_i(c, s):
    return (c * 64 + s) * 700 - 89600


def data_q(c, s, f):
    return ((f * 37 + c * 11 + s * 5) % 181 - 90) * 1000


def entry(converter, subband):
    return converter << 6 | subband


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
class Plan:
    """Commands in time order, and the events the checker needs."""

    def __init__(self, samples_per_second):
        self.sps = samples_per_second
        self.data_start = DATA_START
        self.lead_frames = 20
        self.fps = samples_per_second // 128
        self.lines = []
        self.notes = []          # (kind, fields) for the checker
        self.block_frames = 1
        self.predicts = {}       # second -> table of 64 (phase, freq, rate, accel)
        self.selections = {}     # second -> table of 64 entries
        self.updates = []        # (second, frame, slot, number, freq_step, rate_step)

    def time(self, second, frame, subband=0):
        """ns at which the word (second, frame, subband) is on the sub port."""
        cycle = self.data_start + 1 + ((second - FIRST_SECOND) * self.fps + frame) * 64 + subband
        return cycle * CHAN_NS

    def add(self, ns, domain, op, *args):
        self.lines.append((int(ns), len(self.lines), domain, op, args))

    def reg(self, ns, domain, address, write=0, data=0, tag=None):
        block = {"chan": CHAN_BLOCK, "dsp": LANE_BLOCK, "ctrl": SCHED_BLOCK}[domain]
        self.add(ns, domain, "reg", block | address, write, data & 0xffffffff)
        self.notes.append(("reg", domain, block | address, write, data & 0xffffffff, tag,
                           int(ns), len(self.lines)))

    def write(self, path):
        with open(path, "w") as out:
            for ns, _, domain, op, args in sorted(self.lines):
                args = tuple(args) + (0,) * (4 - len(args))
                out.write(" ".join(str(x) for x in (ns, domain, op) + args) + "\n")

    # predict table words for one slot
    @staticmethod
    def predict_words(phase, freq, rate, accel):
        rate &= MASK48
        accel &= (1 << 20) - 1
        return [phase & 0xffffffff, phase >> 32 & 0xffff, freq & 0xffffffff, freq >> 32,
                rate & 0xffffffff, rate >> 32, accel]

    def write_predicts(self, ns, table, tag="table write"):
        for slot, predict in enumerate(table):
            for word, value in enumerate(self.predict_words(*predict)):
                self.reg(ns, "ctrl", SCHED_TABLE + 8 * slot + word, 1, value, tag)

    def write_selection(self, ns, table, tag="selection write"):
        for slot, value in enumerate(table):
            self.reg(ns, "chan", SEL_NEXT + slot, 1, value, tag)

    def update(self, second, frame, slot, number, freq_step, rate_step):
        self.add(self.time(second, frame, 32), "dsp", "update", slot, number, freq_step, rate_step)
        self.updates.append((second, frame, slot, number, freq_step, rate_step))


def random_predicts(rng):
    table = []
    for _ in range(SLOTS):
        phase = int(rng.integers(0, 1 << 48, dtype=np.uint64))
        freq = int(rng.integers(0, 1 << 63, dtype=np.uint64)) * 2 + int(rng.integers(0, 2))
        rate = int(rng.integers(-(1 << 46), 1 << 46))
        accel = int(rng.integers(-(1 << 19), 1 << 19))
        table.append((phase, freq, rate, accel))
    return table


def random_selection(rng, avoid=()):
    pool = [v for v in range(1, 256) if v not in avoid]
    return [int(v) for v in rng.choice(pool, SLOTS, replace=False)]


# -----------------------------------------------------------------------------
# Expected lane behaviour, from the state rules
# -----------------------------------------------------------------------------
class SlotState:
    def __init__(self):
        self.phase = self.freq = self.rate = self.accel = 0
        self.ofreq = self.orate = 0
        self.tag = 0
        self.loaded = False
        self.mailbox = None
        # exact state in 2^-80 cycle units, no truncation
        self.exact_phase = self.exact_freq = self.exact_rate = self.exact_accel = 0
        self.exact_ofreq = self.exact_orate = 0
        self.since_switch = 0


class Expectation:
    """Mix words and records of every slot, second by second."""

    def __init__(self, plan, seconds, stop=None, resets=()):
        self.plan = plan
        self.words = {}          # (lane, position, second, frame) -> expected fields
        self.records = []        # (slot, second, frame, kind, tag, phase, ofreq, orate, tolerance, exact)
        self.discards = 0
        self.applied = 0
        self.replaced = 0
        slots = [SlotState() for _ in range(SLOTS)]
        selection, first_selection = None, False
        pending = defaultdict(list)
        for second, frame, slot, number, fstep, rstep in plan.updates:
            pending[(second, frame)].append((slot, number, fstep, rstep))
        fps, block = plan.fps, plan.block_frames
        for second in seconds:
            changed = set()
            for frame in range(fps):
                if stop and (second, frame) >= stop:
                    return
                if frame == SWITCH_FRAME and second in plan.selections:
                    new = plan.selections[second]
                    changed = set(range(SLOTS)) if selection is None else \
                        {g for g in range(SLOTS) if new[g] != selection[g]}
                    first_selection = selection is None
                    selection = new
                elif frame == SWITCH_FRAME:
                    first_selection = False
                block_now = block
                domain = getattr(plan, "reset_frames", {}).get((second, frame))
                if domain == "dsp":
                    slots = [SlotState() for _ in range(SLOTS)]
                elif domain == "chan":
                    for state in slots:
                        state.loaded = False
                for g in range(SLOTS):
                    state = slots[g]
                    events = []
                    if frame == SWITCH_FRAME and second in plan.predicts:
                        p = plan.predicts[second][g]
                        state.phase, state.freq, state.rate, state.accel = p[0], p[1], signed(p[2], 48), signed(p[3], 20)
                        state.exact_phase = p[0] << 32
                        state.exact_freq = p[1] << 16
                        state.exact_rate = signed(p[2], 48) << 8
                        state.exact_accel = signed(p[3], 20) << 8
                        state.loaded = True
                        state.since_switch = 0
                        events.append(1)
                    if frame == SWITCH_FRAME and g in changed:
                        state.ofreq = state.orate = 0
                        state.exact_ofreq = state.exact_orate = 0
                        events.append(2)
                    if events:
                        state.tag = (state.tag + 1) % 16
                    if (frame - SWITCH_FRAME) % block_now == 0 and state.mailbox is not None:
                        number, fstep, rstep = state.mailbox
                        state.mailbox = None
                        if number == state.tag and not events:
                            state.ofreq = (state.ofreq + (fstep << 16)) & MASK64
                            state.orate = signed(state.orate + signed(rstep, 40), 48)
                            state.exact_ofreq += fstep << 32
                            state.exact_orate += signed(rstep, 40) << 8
                            state.tag = (state.tag + 1) % 16
                            events.append(0)
                            self.applied += 1
                        else:
                            self.discards += 1
                    lane, position = g % 2, g // 2
                    if selection is None:
                        self.words[(lane, position, second % 256, frame)] = dict(valid=0, slot=g)
                        continue
                    c, s = selection[g] >> 6, selection[g] & 63
                    x = (data_i(c, s), data_q(c, s, frame))
                    exact = (state.exact_phase % (1 << 80)) / float(1 << 80)
                    word = dict(valid=int(state.loaded), tag=state.tag, x=x, phase=state.phase,
                                exact=exact, slot=g, first_selection=first_selection)
                    if state.loaded:
                        word["y"] = dechirp.mix(x[0], x[1], state.phase)
                    self.words[(lane, position, second % 256, frame)] = word
                    n = state.since_switch
                    tolerance = n + 2 * (n * (n - 1) // 2 >> 16) + 4
                    for kind in events:
                        self.records.append((g, second % 256, frame, kind, state.tag, state.phase,
                                             state.ofreq, state.orate & MASK48, tolerance,
                                             state.exact_phase % (1 << 80), first_selection))

                    # advance one sample
                    state.phase = (state.phase + (((state.freq + state.ofreq) & MASK64) >> 16)) & MASK48
                    state.freq = (state.freq + (state.rate >> 8)) & MASK64
                    state.rate = signed(state.rate + state.accel, 48)
                    state.ofreq = (state.ofreq + (state.orate >> 8)) & MASK64
                    state.exact_phase += state.exact_freq + state.exact_ofreq
                    state.exact_freq += state.exact_rate
                    state.exact_rate += state.exact_accel
                    state.exact_ofreq += state.exact_orate
                    state.since_switch += 1

                # updates posted in this frame reach the mailboxes after it
                for slot, number, fstep, rstep in pending.get((second, frame), []):
                    if slots[slot].mailbox is not None:
                        self.replaced += 1
                    slots[slot].mailbox = (number, fstep, rstep)


# -----------------------------------------------------------------------------
# Log
# -----------------------------------------------------------------------------
class Log:
    def __init__(self, path):
        self.mix, self.records, self.access, self.updates = [], [], [], []
        self.resets, self.violations, self.end = [], [], None
        base, last = 0, 0

        def unwrap(second):
            nonlocal base, last
            if second + base < last - 128:
                base += 256
            last = second + base
            return second + base

        with open(path) as lines:
            for line in lines:
                f = line.split()
                if not f:
                    continue
                if f[0] == "M":
                    word = [int(x) for x in f[1:]]
                    word[5] = unwrap(word[5])
                    self.mix.append(tuple(word))
                elif f[0] == "R":
                    lane, cycle, kind, slot, second, frame, tag = (int(x) for x in f[1:8])
                    self.records.append(dict(lane=lane, cycle=cycle, kind=kind, slot=slot,
                                             second=unwrap(second), frame=frame, tag=tag,
                                             phase=int(f[8], 16), ofreq=int(f[9], 16),
                                             orate=int(f[10], 16), rst=int(f[11])))
                elif f[0] == "A":
                    self.access.append(dict(domain=f[1], cycle=int(f[2]), address=int(f[3], 16),
                                            write=int(f[4]), data=int(f[5], 16), wait=int(f[6]),
                                            error=int(f[7]), read=int(f[8], 16)))
                elif f[0] == "U":
                    self.updates.append(tuple(int(x) for x in f[1:]))
                elif f[0] == "X":
                    self.resets.append((f[1], int(f[2]), int(f[3])))
                elif f[0] == "V":
                    self.violations.append(line.strip())
                elif f[0] == "Z":
                    self.end = tuple(int(x) for x in f[1:])
        if self.end is None:
            raise SystemExit(f"{path}: the run did not finish")


class Report:
    def __init__(self, case):
        self.case, self.failures, self.lines = case, 0, []

    def check(self, name, ok, detail):
        self.lines.append(f"  {'pass' if ok else 'FAIL'}  {name}: {detail}")
        self.failures += 0 if ok else 1

    def show(self):
        print(f"case {self.case}")
        print("\n".join(self.lines))


def first(items, count=4):
    items = list(items)
    return ", ".join(str(x) for x in items[:count]) + (" ..." if len(items) > count else "")


def match_accesses(report, plan, log):
    """Pair every planned register access with its logged response, in order."""
    pairs = []
    for domain in ("chan", "dsp", "ctrl"):
        planned = sorted((n for n in plan.notes if n[0] == "reg" and n[1] == domain),
                         key=lambda n: (n[6], n[7]))
        logged = [a for a in log.access if a["domain"] == domain]
        if len(planned) != len(logged) or any(n[2] != a["address"] or n[3] != a["write"]
                                              for n, a in zip(planned, logged)):
            report.check(f"{domain} register accesses completed", False,
                         f"{len(logged)} logged, {len(planned)} planned")
            return []
        pairs += list(zip(planned, logged))
    late = [a for n, a in pairs if (a["wait"] < 0 or a["wait"] > REG_ACK_CYCLES)
            and not (n[5] or "").endswith("in reset")]
    report.check("every register access acknowledged within 16 cycles", not late,
                 f"{len(pairs)} accesses, {len(late)} late or never"
                 + (f" ({first((a['domain'], hex(a['address']), a['cycle']) for a in late)})"
                    if late else ""))
    return pairs


def check_tagged(report, pairs, tag, want_error, read=None, mask=0xffffffff, name=None):
    hits = [a for n, a in pairs if n[5] == tag]
    if not hits:
        report.check(name or tag, False, "no access with this tag")
        return
    bad = [a for a in hits if a["wait"] < 0 or a["error"] != want_error or
           (read is not None and (a["read"] & mask) != (read & mask))]
    detail = f"{len(hits)} accesses, {'error' if want_error else 'no error'} expected"
    if read is not None:
        detail += f", read {read & mask:#x} expected"
    if bad:
        detail += f", {len(bad)} differ (first: error {bad[0]['error']} read {bad[0]['read']:#x})"
    report.check(name or tag, not bad, detail)


def check_mix(report, plan, expect, log, seconds_checked):
    got = {}
    duplicates = 0
    for lane, cycle, valid, first_flag, position, second, frame, tag, i, q, rst in log.mix:
        key = (lane, position, second, frame)
        if key in got:
            duplicates += 1
        got[key] = dict(valid=valid, first=first_flag, tag=tag, y=(i, q), cycle=cycle)

    loose = getattr(plan, "loose_frames", set())
    wanted = [k for k, w in expect.words.items() if w["valid"] and k[2] in seconds_checked
              and (k[2], k[3]) not in loose]
    missing = [k for k in wanted if k not in got]
    invalid = [k for k in wanted if k in got and not got[k]["valid"]]
    extra = [k for k, g in got.items() if g["valid"] and k[2] in seconds_checked and
             (k[2], k[3]) not in loose and
             (k[2], k[3]) < plan.stop and (k not in expect.words or not expect.words[k]["valid"])]
    report.check("valid samples where the predict is loaded, and nowhere else",
                 not (missing or invalid or extra or duplicates),
                 f"{len(wanted)} expected, {len(missing)} missing, {len(invalid)} invalid, "
                 f"{len(extra)} valid before a predict switch, {duplicates} repeated"
                 + (f" (first {first(missing + invalid + extra, 3)})" if missing or invalid or extra else ""))

    present = [k for k in wanted if k in got]
    bad_first = [k for k in present if got[k]["first"] != int(k[1] == 0)]
    bad_tag = [k for k in present if got[k]["tag"] != expect.words[k]["tag"]]
    bad_value = [k for k in present if got[k]["y"] != expect.words[k]["y"]]
    report.check("slot routing and mixed values bit for bit", not bad_value,
                 f"{len(present)} samples of {len(seconds_checked)} seconds, {len(bad_value)} differ"
                 + (f" (first {first(bad_value, 3)})" if bad_value else ""))
    report.check("tag of every sample", not bad_tag,
                 f"{len(bad_tag)} differ" + (f" (first {first(bad_tag, 3)}: "
                                             f"{got[bad_tag[0]]['tag']} for "
                                             f"{expect.words[bad_tag[0]]['tag']})" if bad_tag else ""))
    report.check("first flag on position 0", not bad_first, f"{len(bad_first)} differ")

    # phase against the untruncated predict, measured from the mixer output
    worst, worst_key, measured = 0.0, None, 0
    for k in present:
        w = expect.words[k]
        x, y = complex(*w["x"]), complex(*got[k]["y"])
        if abs(x) < 20000:
            continue
        phase = (math.atan2(x.imag, x.real) - math.atan2(y.imag, y.real)) / (2 * math.pi)
        error = (phase - w["exact"] + 0.5) % 1.0 - 0.5
        measured += 1
        if abs(error) > abs(worst):
            worst, worst_key = error, k
    report.check("phase against a floating-point predict", measured > 0 and abs(worst) < PHASE_LIMIT,
                 f"worst {worst:+.2e} cycle over {measured} samples (at {worst_key}), "
                 f"limit {PHASE_LIMIT} cycle")
    return got


def check_records(report, expect, log):
    got = defaultdict(list)
    for r in log.records:
        got[(r["slot"], r["second"], r["frame"])].append(r)
    wanted = defaultdict(list)
    for rec in expect.records:
        wanted[(rec[0], rec[1], rec[2])].append(rec)

    bad, phase_bad, worst_phase = [], [], 0
    for key, recs in wanted.items():
        kinds = sorted(r[3] for r in recs)
        seen = got.get(key, [])
        seen_kinds = sorted(r["kind"] for r in seen)
        # a coinciding predict and selection switch may give one record or one of each
        allowed = [kinds]
        if kinds == [1, 2]:
            allowed += [[1], [2]]
        if recs[0][10] and kinds == [1]:
            allowed += [[1, 2]]
        if seen_kinds not in allowed:
            bad.append((key, kinds, seen_kinds))
            continue
        rec = recs[-1]
        for r in seen:
            if (r["tag"], r["phase"], r["ofreq"], r["orate"]) != (rec[4], rec[5], rec[6], rec[7]):
                bad.append((key, "fields"))
            exact = rec[9] >> 32
            error = (r["phase"] - exact + (1 << 47)) % (1 << 48) - (1 << 47)
            worst_phase = max(worst_phase, abs(error) / rec[8])
            if abs(error) > rec[8]:
                phase_bad.append(key)
    extra = [k for k in got if k not in wanted]
    report.check("tracking records: kind, tag, phase and offsets", not bad and not extra,
                 f"{sum(len(v) for v in wanted.values())} expected at {len(wanted)} samples, "
                 f"{len(log.records)} seen, {len(bad)} differ, {len(extra)} unexpected"
                 + (f" (first {first(bad + extra, 2)})" if bad or extra else ""))
    report.check("record phase against the exact predict", not phase_bad,
                 f"worst error {worst_phase:.2f} of its truncation bound, {len(phase_bad)} over")


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
def startup(plan, ns=0):
    for domain in ("chan", "dsp", "ctrl"):
        plan.add(ns, domain, "reset", 0)
    for domain in ("chan", "dsp", "ctrl"):
        plan.add(ns + 300, domain, "reset", 1)


def case_main(rng, sps):
    """First selection and predicts, updates, a selection change, new predicts."""
    plan = Plan(sps)
    fps = plan.fps
    startup(plan)
    t = plan.time

    selection_a = random_selection(rng)
    unused = [v for v in range(1, 256) if v not in selection_a]
    selection_b = list(selection_a)
    changed = sorted(int(g) for g in rng.choice(range(2, SLOTS - 2), 20, replace=False)
                     if g not in (30, 31, 32))
    for g, value in zip(changed, rng.choice(unused, len(changed), replace=False)):
        selection_b[g] = int(value)
    selection_b[40], selection_b[41] = selection_a[41], selection_a[40]
    predicts_1, predicts_2 = random_predicts(rng), random_predicts(rng)
    plan.selections = {3: selection_a, 5: selection_b}
    plan.predicts = {3: predicts_1, 6: predicts_2}
    plan.block_frames = 10
    plan.changed = sorted(set(changed) | {40, 41})

    # second 1: selection A armed for second 3, with the refusals around it
    plan.reg(t(1, 2), "chan", SEL_STATUS, tag="selector status after the first epoch")
    plan.write_selection(t(1, 3), selection_a)
    plan.reg(t(1, 8), "chan", SEL_ARM, 1, 1, "selection arm for the current second refused")
    plan.reg(t(1, 8), "chan", SEL_ARM, 1, 0, "selection arm for an earlier second refused")
    plan.reg(t(1, 10), "chan", SEL_ARM, 1, 3, "selection arm for second 3 accepted")
    plan.reg(t(1, 12), "chan", SEL_ARM, 1, 4, "selection arm while one is pending refused")
    plan.reg(t(1, 12), "chan", SEL_NEXT + 5, 1, 0x3f, "selection write while armed refused")
    plan.reg(t(1, 12), "chan", SEL_NEXT + 5, 0, 0, "selection entry unchanged by the refused write")

    # second 1: predicts armed for second 3
    plan.add(t(1, 3), "ctrl", "tod_known", 0)
    plan.reg(t(1, 3), "ctrl", SCHED_ARM, 1, 3, "predict arm with time unknown refused")
    plan.add(t(1, 3), "ctrl", "tod_known", 1)
    plan.write_predicts(t(1, 5), predicts_1)
    plan.reg(t(1, 60), "ctrl", SCHED_ARM, 1, 1, "predict arm for the current second refused")
    plan.reg(t(1, 60), "ctrl", SCHED_ARM, 1, 3, "predict arm for second 3 accepted")
    plan.reg(t(1, 60), "ctrl", SCHED_TABLE + 9, 1, 0x1234, "predict write while armed refused")
    plan.reg(t(1, 60), "ctrl", SCHED_TABLE + 10, 0, 0, "predict read during staging refused")
    plan.reg(t(1, 60), "ctrl", SCHED_ARM, 1, 4, "predict arm while one is outstanding refused")

    plan.add(t(1, 19), "dsp", "block", 10)
    plan.reg(t(1, 20), "dsp", LANE_BLOCK_FRAMES, 1, 0, "block length write that disagrees refused")
    plan.reg(t(1, 20), "dsp", LANE_BLOCK_FRAMES, 0, 0, "block length reads the detector's 10")
    plan.reg(t(1, 21), "dsp", LANE_BLOCK_FRAMES, 1, 10, "block length write")
    plan.reg(t(1, 21), "dsp", LANE_BLOCK_FRAMES, 0, 0, "block length reads back 10")

    # second 3: updates with matching and stale numbers, a replaced update
    for g in range(16):
        plan.update(3, 15, g, 1, int(rng.integers(-(1 << 40), 1 << 40)),
                    int(rng.integers(-(1 << 34), 1 << 34)))
    for g in range(16, 20):
        plan.update(3, 15, g, 0, 1 << 40, 0)
    plan.update(3, 25, 0, 2, -(1 << 39), 1 << 33)
    plan.update(3, 24, 1, 2, 1 << 41, 0)
    plan.update(3, 26, 1, 2, -(1 << 41), -(1 << 33))
    plan.update(3, 35, 2, 1, 1 << 40, 0)
    plan.reg(t(3, 30), "ctrl", SCHED_TABLE + 10, 0, 0, "predict table holds the armed value",
             )
    plan.reg(t(3, 5), "ctrl", SCHED_EFFECT, 0, 0, "predict effect second 3")
    plan.reg(t(3, 5), "chan", SEL_EFFECT, 0, 0, "selection effect second 3")

    # second 3: selection B armed for second 5, predicts 2 for second 6
    plan.write_selection(t(3, 50), selection_b)
    plan.reg(t(3, 56), "chan", SEL_ARM, 1, 5, "selection arm for second 5 accepted")
    plan.write_predicts(t(3, 60), predicts_2)
    plan.reg(t(4, 20), "ctrl", SCHED_ARM, 1, 6, "predict arm for second 6 accepted")

    # second 4: updates on changed and unchanged slots, two waiting at the switch
    for g in range(20, 44):
        plan.update(4, 15, g, 1, int(rng.integers(-(1 << 40), 1 << 40)),
                    int(rng.integers(-(1 << 34), 1 << 34)))
    probe_changed = plan.changed[0]
    probe_kept = next(g for g in range(44, SLOTS) if g not in plan.changed)
    plan.update(4, fps - 5, probe_changed, 1, 1 << 40, 0)
    plan.update(4, fps - 5, probe_kept, 1, 1 << 40, 0)
    plan.reg(t(4, fps - 10), "chan", SEL_ACTIVE + probe_changed, 0, 0,
             "active selection unchanged before the epoch")
    plan.reg(t(5, 5), "chan", SEL_ACTIVE + probe_changed, 0, 0,
             "active selection changed after the epoch")
    plan.probes = (probe_changed, probe_kept)

    # second 5: an update waiting at the predict switch of second 6
    plan.update(5, fps - 5, probe_kept, 2, 1 << 40, 0)
    plan.update(5, 45, 50, 1, 1 << 38, 1 << 30)

    # closing reads
    plan.reg(t(7, 10), "dsp", LANE_APPLIED, 0, 0, "updates applied")
    plan.reg(t(7, 10), "dsp", LANE_DISCARDED, 0, 0, "updates discarded")
    plan.reg(t(7, 10), "dsp", LANE_RECEIVED, 0, 0, "updates received")
    plan.reg(t(7, 10), "dsp", LANE_TAKEN, 0, 0, "predict tables taken")
    plan.reg(t(7, 10), "ctrl", SCHED_EFFECT, 0, 0, "predict effect second 6")
    plan.reg(t(7, 10), "chan", SEL_EFFECT, 0, 0, "selection effect second 5")
    plan.add(t(7, 30), "chan", "end")
    plan.seconds = list(range(1, 8))
    plan.stop = (7, 20)
    plan.checked = set(range(3, 8))
    return plan


def check_main(report, plan, log):
    expect = Expectation(plan, plan.seconds, stop=plan.stop)
    pairs = match_accesses(report, plan, log)
    sel_a, sel_b = plan.selections[3], plan.selections[5]
    p1 = plan.predicts[3]
    check_tagged(report, pairs, "selector status after the first epoch", 0, read=1 << 4, mask=1 << 4)
    for tag in ("selection arm for the current second refused",
                "selection arm for an earlier second refused",
                "selection arm while one is pending refused", "selection write while armed refused",
                "predict arm with time unknown refused", "predict arm for the current second refused",
                "predict write while armed refused", "predict read during staging refused",
                "predict arm while one is outstanding refused",
                "block length write that disagrees refused"):
        check_tagged(report, pairs, tag, 1)
    for tag in ("selection arm for second 3 accepted", "selection arm for second 5 accepted",
                "predict arm for second 3 accepted", "predict arm for second 6 accepted",
                "selection write", "table write", "block length write"):
        check_tagged(report, pairs, tag, 0)
    check_tagged(report, pairs, "selection entry unchanged by the refused write", 0, read=sel_a[5],
                 mask=0xff)
    check_tagged(report, pairs, "predict table holds the armed value", 0,
                 read=Plan.predict_words(*p1[1])[2])
    check_tagged(report, pairs, "block length reads the detector's 10", 0, read=10)
    check_tagged(report, pairs, "block length reads back 10", 0, read=10)
    check_tagged(report, pairs, "predict effect second 3", 0, read=3)
    check_tagged(report, pairs, "selection effect second 3", 0, read=3)
    check_tagged(report, pairs, "predict effect second 6", 0, read=6)
    check_tagged(report, pairs, "selection effect second 5", 0, read=5)
    probe = plan.probes[0]
    check_tagged(report, pairs, "active selection unchanged before the epoch", 0, read=sel_a[probe],
                 mask=0xff)
    check_tagged(report, pairs, "active selection changed after the epoch", 0, read=sel_b[probe],
                 mask=0xff)
    check_tagged(report, pairs, "updates applied", 0, read=expect.applied)
    check_tagged(report, pairs, "updates received", 0, read=len(plan.updates))
    check_tagged(report, pairs, "predict tables taken", 0, read=2)
    discarded = [a for n, a in pairs if n[5] == "updates discarded"]
    allowed = {expect.discards, expect.discards + expect.replaced}
    report.check("updates discarded", bool(discarded) and discarded[0]["read"] in allowed,
                 f"read {discarded[0]['read'] if discarded else None}, expected {sorted(allowed)} "
                 f"({expect.discards} refused at a boundary, {expect.replaced} replaced)")

    got = check_mix(report, plan, expect, log, plan.checked)
    check_records(report, expect, log)

    # selection change: the frame before the switch frame of second 5 from A, the
    # switch frame from B
    rows = []
    for g in plan.changed:
        before = (g % 2, g // 2, 5, SWITCH_FRAME - 1)
        after = (g % 2, g // 2, 5, SWITCH_FRAME)
        ok = (before in got and after in got and got[before]["y"] == expect.words[before]["y"]
              and got[after]["y"] == expect.words[after]["y"])
        rows.append(ok)
    report.check("selection change at output time 0 of second 5 and not before", all(rows),
                 f"{len(rows)} changed slots, frame {SWITCH_FRAME - 1} of second 5 from the old "
                 f"table and frame {SWITCH_FRAME} from the new, {rows.count(False)} differ")
    switched = [k for k in got if k[2] == 3 and k[3] == SWITCH_FRAME and got[k]["valid"]]
    early = [k for k in got if k[2] == 3 and k[3] < SWITCH_FRAME and got[k]["valid"]]
    report.check("first predicts switch all 64 slots on the switch frame of second 3",
                 len(switched) == SLOTS and not early,
                 f"{len(switched)} slots valid on frame {SWITCH_FRAME} of second 3, "
                 f"{len(early)} valid before it")
    report.check("no port activity in reset", not log.violations,
                 f"{len(log.violations)} violations" + (f" ({log.violations[0]})" if log.violations else ""))


# ctrl clock of the testbench: first rising edge and period, in ps
CTRL_FIRST_PS, CTRL_PERIOD_PS = 3100 + 10001, 20002
CHAN_FIRST_PS, CHAN_PERIOD_PS = 5000, 10000
DSP_FIRST_PS, DSP_PERIOD_PS = 1700 + 6667, 13334


def ctrl_edge_after(ps):
    """Index of the first ctrl rising edge at or after ps."""
    return max(0, -(-(ps - CTRL_FIRST_PS) // CTRL_PERIOD_PS))


def tod_change_ctrl(plan, second, lag):
    """ctrl edge index at which tod_second becomes second (see the testbench)."""
    chan_cycle = plan.data_start + lag + (second - FIRST_SECOND) * plan.fps * 64
    # tod follows chan_cycle, the count of chan edges seen
    return ctrl_edge_after(CHAN_FIRST_PS + (chan_cycle - 1) * CHAN_PERIOD_PS + 1)


def ctrl_ns(edge):
    """ns just before ctrl edge index edge, so a command issues on that edge."""
    return (CTRL_FIRST_PS + (edge - 1) * CTRL_PERIOD_PS) // 1000 + 2


def arm_limit(sps):
    per_second = sps // CTRL_PER_SAMPLE
    return per_second - per_second // 8 - STAGE_BUDGET


# Counter value in the ctrl cycle an access issues at edge index e of a second
# that began at edge index b is e - b - COUNTER_OFFSET. The count reads 0 in the
# cycle in which the second steps.
COUNTER_OFFSET = 0


def setup_predicts(plan, rng, second, predicts, selection):
    """First selection and predicts, taken at the given second."""
    t = plan.time
    plan.write_selection(t(second - 2, 3), selection)
    plan.reg(t(second - 2, 10), "chan", SEL_ARM, 1, second, "first selection arm accepted")
    plan.write_predicts(t(second - 2, 5), predicts)
    plan.reg(t(second - 2, 60), "ctrl", SCHED_ARM, 1, second, "first predict arm accepted")
    plan.selections[second] = selection
    plan.predicts[second] = predicts


def case_arm(rng, sps):
    """Arm rules at their limits, and the staging time for the race case."""
    plan = Plan(sps)
    fps = plan.fps
    startup(plan)
    t = plan.time
    limit = arm_limit(sps)
    plan.limit = limit

    # no epoch seen yet: the stream starts 20 frames before second 1
    plan.reg(t(0, fps - 10), "chan", SEL_ARM, 1, 2, "selection arm before an epoch refused")
    setup_predicts(plan, rng, 3, random_predicts(rng), random_selection(rng))

    # selection arm frame rule: F-4 refused, F-5 accepted, cancel before the decision
    selection_b = random_selection(rng)
    plan.write_selection(t(3, 5), selection_b)
    plan.reg(t(3, fps - 4, 32), "chan", SEL_ARM, 1, 4, "selection arm in frame F-4 refused")
    plan.reg(t(4, fps - 5, 32), "chan", SEL_ARM, 1, 5, "selection arm in frame F-5 accepted")
    plan.reg(t(5, 10), "chan", SEL_ARM, 1, 6, "selection arm for second 6 accepted")
    plan.reg(t(5, 20), "chan", SEL_CANCEL, 1, 0, "selection cancel before the decision")
    plan.reg(t(5, 30), "chan", SEL_STATUS, 0, 0, "selector status after the cancel")
    plan.selections[5] = selection_b

    # predict arm limit, from the counter read just before each arm
    plan.limit_arms = []
    for second, targets in ((4, (limit, limit + 2)), (5, (limit - 1,))):
        start = tod_change_ctrl(plan, second, 0)
        for target in targets:
            edge = start + target + COUNTER_OFFSET - 1
            plan.reg(ctrl_ns(edge), "ctrl", SCHED_CYCLE, 0, 0, "cycle before a limit arm")
            plan.reg(ctrl_ns(edge), "ctrl", SCHED_ARM, 1, second + 1, "limit arm")
            plan.limit_arms.append(second + 1)
    plan.predicts[6] = plan.predicts[3]

    # staging time: poll the armed bit after the accepted limit arm
    start = tod_change_ctrl(plan, 5, 0) + limit + 40
    for k in range(450):
        plan.reg(ctrl_ns(start + 3 * k), "ctrl", SCHED_STATUS, 0, 0, "armed poll")
    plan.reg(t(6, 20), "ctrl", SCHED_EFFECT, 0, 0, "predict effect second 6")
    plan.add(t(6, 40), "chan", "end")
    plan.seconds = list(range(1, 7))
    plan.stop = (6, 30)
    return plan


def check_arm(report, plan, log):
    pairs = match_accesses(report, plan, log)
    for tag in ("selection arm before an epoch refused", "selection arm in frame F-4 refused"):
        check_tagged(report, pairs, tag, 1)
    for tag in ("first selection arm accepted", "first predict arm accepted",
                "selection arm in frame F-5 accepted", "selection arm for second 6 accepted",
                "selection cancel before the decision"):
        check_tagged(report, pairs, tag, 0)
    check_tagged(report, pairs, "selector status after the cancel", 0, read=0, mask=1)

    # each limit arm against the rule, with the counter read just before it
    rows, ok, seen = [], True, set()
    accesses = [a for n, a in pairs if n[5] in ("cycle before a limit arm", "limit arm")]
    outstanding = False
    for read, arm in zip(accesses[0::2], accesses[1::2]):
        counter = read["read"] + arm["cycle"] - read["cycle"]
        accept = counter < plan.limit and not outstanding
        got = arm["wait"] > 0 and not arm["error"]
        ok &= accept == got
        outstanding |= got
        seen.add(counter - plan.limit)
        rows.append(f"{counter}:{'accepted' if got else 'refused'}")
        if counter >= plan.limit:
            outstanding = outstanding and True
    report.check("predict arm limit D - 2,048", ok and len(rows) == 3,
                 f"limit {plan.limit}, arms at {', '.join(rows)}"
                 + ("" if {-1, 0} <= seen else " (boundary not reached exactly)"))

    # staging time from the first poll that shows the armed bit
    polls = [a for n, a in pairs if n[5] == "armed poll"]
    accepted = [a for n, a in pairs if n[5] == "limit arm" and not a["error"]]
    armed = [a for a in polls if a["read"] >> 1 & 1]
    staging = armed[0]["cycle"] - accepted[-1]["cycle"] if armed and accepted else None
    report.check("armed flag raised after staging", staging is not None and staging < STAGE_BUDGET,
                 f"{staging} ctrl cycles from the accepted arm to the first poll showing armed, "
                 f"budget {STAGE_BUDGET}")
    with open(os.path.join(plan.directory, "staging.txt"), "w") as out:
        out.write(f"{staging}\n")

    expect = Expectation(plan, plan.seconds, stop=plan.stop)
    check_mix(report, plan, expect, log, set(range(3, 7)))
    check_records(report, expect, log)
    check_tagged(report, pairs, "predict effect second 6", 0, read=6)
    report.check("no port activity in reset", not log.violations,
                 f"{len(log.violations)} violations")


DECISION_NS = 738       # lane 0 takes position 0 of frame F-1 this long after it is on sub
RACE_STEP_NS = 20
RACE_SPAN_NS = 1300     # two frames are 1,280 ns


def ctrl_edge_ps(edge):
    return CTRL_FIRST_PS + edge * CTRL_PERIOD_PS


def case_race(rng, sps, staging=None):
    """Armed flag raised at steps of 20 ns across the decision point."""
    plan = Plan(sps)
    fps = plan.fps
    startup(plan)
    t = plan.time
    limit = arm_limit(sps)
    setup_predicts(plan, rng, 3, random_predicts(rng), random_selection(rng))
    if staging is None:
        raise SystemExit("race: --staging from the arm case is required")
    arm_count = limit - 12
    plan.trials = []
    offsets = list(range(-RACE_SPAN_NS, RACE_SPAN_NS + 1, RACE_STEP_NS))
    second = 5
    for offset in offsets:
        target_ps = (t(second - 1, fps - 1) + DECISION_NS + offset) * 1000
        best = None
        for lag in range(0, 9000):
            edge = tod_change_ctrl(plan, second - 1, lag) + arm_count + COUNTER_OFFSET - 1
            error = ctrl_edge_ps(edge + staging) - target_ps
            if best is None or abs(error) < abs(best[0]):
                best = (error, lag, edge)
            if error > 0 and best[0] < 0 and abs(error) > 40000:
                break
        _, lag, edge = best
        plan.add(t(second - 2, fps // 2), "chan", "tod_lag", lag)
        plan.reg(ctrl_ns(edge), "ctrl", SCHED_ARM, 1, second, "race arm")
        plan.reg(t(second, 200), "ctrl", SCHED_EFFECT, 0, 0, "race effect")
        plan.reg(t(second + 1, 200), "ctrl", SCHED_STATUS, 0, 0, "race status")
        plan.trials.append((second, offset, lag))
        # a missed arm holds the table until its second has passed
        second += 1 if offset < -200 else 2
    plan.add(t(second, 10), "chan", "end")
    plan.staging = staging
    return plan


def check_race(report, plan, log):
    pairs = match_accesses(report, plan, log)
    arms = [a for n, a in pairs if n[5] == "race arm"]
    status = [a for n, a in pairs if n[5] == "race status"]
    effect = [a for n, a in pairs if n[5] == "race effect"]
    fps = plan.fps
    take_cycle = {}
    for lane, cycle, valid, first_flag, position, second, frame, *_ in log.mix:
        if lane == 0 and position == 0 and frame == fps - 1:
            take_cycle[second] = cycle - 10
    switches = defaultdict(list)
    for r in log.records:
        if r["kind"] == 1:
            switches[(r["second"], r["frame"])].append(r["slot"])

    rows, bad = [], []
    for (second, planned, lag), arm, st, ef in zip(plan.trials, arms, status, effect):
        flag_ps = ctrl_edge_ps(arm["cycle"] + plan.staging)
        decision_ps = DSP_FIRST_PS + take_cycle.get(second - 1, 0) * DSP_PERIOD_PS
        offset = (flag_ps - decision_ps) / 1000.0
        slots = switches.get((second, SWITCH_FRAME), [])
        switched = sorted(slots) == list(range(SLOTS))
        none = not slots
        missed = bool(st["read"] >> 4 & 1)
        consistent = (not arm["error"] and ((switched and ef["read"] == second and not missed) or
                                            (none and missed)))
        rows.append((offset, switched, none))
        if not consistent:
            bad.append((second, round(offset), len(slots), arm["error"], st["read"], ef["read"]))
    armed = {trial[0] for trial in plan.trials} | {3}
    stray = [k for k in switches if k[1] != SWITCH_FRAME or k[0] not in armed]
    report.check("every race arm switches all 64 slots on the switch frame or is reported missed",
                 not bad and not stray,
                 f"{len(rows)} trials, {sum(r[1] for r in rows)} switched all slots, "
                 f"{sum(r[2] for r in rows)} switched none, {len(bad)} other, "
                 f"{len(stray)} switches off the switch frame of an armed second"
                 + (f" (first {first(bad, 2)})" if bad else ""))
    taken = [r[0] for r in rows if r[1]]
    missed = [r[0] for r in rows if r[2]]
    span = (min(r[0] for r in rows), max(r[0] for r in rows)) if rows else (0, 0)
    monotonic = not taken or not missed or max(taken) < min(missed)
    near = bool(taken) and bool(missed) and -150 <= max(taken) <= 150 and -150 <= min(missed) <= 150
    report.check("one transition, at the decision point", monotonic and near,
                 f"flag offsets {span[0]:+.0f} to {span[1]:+.0f} ns from the decision, last taken "
                 f"{max(taken) if taken else None:+.0f} ns, first missed "
                 f"{min(missed) if missed else None:+.0f} ns (staging {plan.staging} ctrl cycles "
                 f"from the arm case)")
    report.check("no port activity in reset", not log.violations, f"{len(log.violations)} violations")


def kept_step(predict, fps):
    """One second of the kept table, from the formula of the scheduler section."""
    phase, freq, rate, accel = predict[0], predict[1], signed(predict[2], 48), signed(predict[3], 20)
    c2, c3 = fps * (fps - 1) // 2, fps * (fps - 1) * (fps - 2) // 6
    phase += ((256 * fps * freq + c2 * rate + c3 * accel) % (1 << 72)) >> 24
    freq += ((fps * rate + c2 * accel) % (1 << 72)) >> 8
    rate += fps * accel
    return (phase & MASK48, freq & MASK64, rate & MASK48, predict[3])


def kept_table(table, seconds, fps):
    for _ in range(seconds):
        table = [kept_step(p, fps) for p in table]
    return table


def case_resets(rng, sps):
    """chan, dsp and ctrl reset alone in mid-traffic, each with an access right after."""
    plan = Plan(sps)
    fps = plan.fps
    startup(plan)
    t = plan.time
    selection_a, selection_c = random_selection(rng), random_selection(rng)
    predicts_1, predicts_2 = random_predicts(rng), random_predicts(rng)
    setup_predicts(plan, rng, 3, predicts_1, selection_a)
    plan.add(t(1, 19), "dsp", "block", 10)
    plan.reg(t(1, 20), "dsp", LANE_BLOCK_FRAMES, 1, 10, "block length write")
    plan.block_frames = 10
    plan.reset_frames, plan.loose_frames = {}, set()
    plan.add(t(1, 1), "chan", "quiet_to_epoch", 1)

    def reset(domain, second, frame, cycles, access, tag, during):
        ns = t(second, frame, 17)
        period = {"chan": 10, "dsp": 13.334, "ctrl": 20.002}[domain]
        plan.add(ns, domain, "reset", 0)
        for address, write, data, what in during:
            plan.reg(ns + 3 * period, domain, address, write, data, what + " in reset")
        plan.add(ns + cycles * period, domain, "reset", 1)
        plan.reg(ns + cycles * period, domain, access[0], access[1], access[2], tag)
        plan.reset_frames[(second, frame)] = domain
        for f in range(frame - 3, frame + 4):
            plan.loose_frames.add((second, f))

    # chan reset in second 4; the stream comes back at the next epoch
    reset("chan", 4, 100, 120, (SEL_STATUS, 0, 0), "selector status in the first cycle after reset",
          [(SEL_STATUS, 0, 0, "selector read")])
    plan.reg(t(5, 5), "chan", SEL_STATUS, 0, 0, "selector status after the first epoch")
    plan.write_selection(t(5, 8), selection_c)
    plan.reg(t(5, 20), "chan", SEL_ARM, 1, 7, "selection arm after a chan reset accepted")
    plan.reg(t(5, 20), "ctrl", SCHED_ARM, 1, 7, "predict arm after a chan reset accepted")
    plan.selections[7] = selection_c
    plan.predicts[7] = predicts_1
    # the chan reset comes before ctrl cycle D - 2,048 of second 4, so the table
    # taken at 3 is back at 5 without a host arm
    plan.predicts[5] = kept_table(predicts_1, 2, fps)

    # dsp reset in second 7, with a write and an update while it is held
    ns = t(7, 100, 17)
    plan.add(ns + 20, "dsp", "update", 5, 2, 1 << 40, 0)
    reset("dsp", 7, 100, 120, (LANE_BLOCK_FRAMES, 0, 0), "block length in the first cycle after reset",
          [(LANE_BLOCK_FRAMES, 1, 7, "block length write")])
    plan.reg(t(7, 110), "dsp", LANE_RECEIVED, 0, 0, "updates received after the dsp reset")
    plan.reg(t(7, 110), "dsp", LANE_APPLIED, 0, 0, "updates applied after the dsp reset")
    plan.reg(t(7, 120), "dsp", LANE_BLOCK_FRAMES, 1, 10, "block length write")
    plan.write_predicts(t(8, 5), predicts_2)
    plan.reg(t(8, 60), "ctrl", SCHED_ARM, 1, 9, "predict arm after a dsp reset accepted")
    plan.predicts[9] = predicts_2
    plan.predicts[8] = kept_table(predicts_1, 1, fps)

    # second 9: loop offsets, then a ctrl reset during staging of an arm for second 11
    for g in range(8):
        plan.update(9, 15, g, 1, int(rng.integers(-(1 << 40), 1 << 40)),
                    int(rng.integers(-(1 << 34), 1 << 34)))
    plan.write_predicts(t(9, 40), predicts_1)
    plan.reg(t(9, 90), "ctrl", SCHED_ARM, 1, 11, "predict arm before the ctrl reset accepted")
    reset("ctrl", 9, 95, 120, (SCHED_TABLE + 8 + 2, 0, 0), "predict table in the first cycle after reset",
          [(SCHED_TABLE + 8 + 2, 1, 0x5a5a5a5a, "predict write")])
    plan.loose_frames -= {(9, f) for f in range(92, 99)}
    del plan.reset_frames[(9, 95)]
    plan.reg(t(10, 100), "ctrl", SCHED_ARM, 1, 12, "predict arm after the ctrl reset accepted")
    plan.predicts[12] = predicts_1
    plan.add(t(12, 40), "chan", "end")
    plan.seconds = list(range(1, 13))
    plan.stop = (12, 30)
    return plan


def check_resets(report, plan, log):
    pairs = match_accesses(report, plan, log)
    for tag in ("selector read in reset", "block length write in reset", "predict write in reset"):
        hits = [a for n, a in pairs if n[5] == tag]
        report.check(f"no acknowledge: {tag}", bool(hits) and all(a["wait"] < 0 for a in hits),
                     f"waits {[a['wait'] for a in hits]} (-1: none in 64 cycles)")
    # Configuration survives a reset of its domain (clocks and resets datasheet): the
    # table bank in force (bit 3) stays 1, the epoch-seen state (bit 4) clears.
    check_tagged(report, pairs, "selector status in the first cycle after reset", 0, read=0x08,
                 mask=0x18)
    check_tagged(report, pairs, "selector status after the first epoch", 0, read=0x10, mask=0x10)
    check_tagged(report, pairs, "block length in the first cycle after reset", 0, read=10,
                 mask=0xffff)
    check_tagged(report, pairs, "predict table in the first cycle after reset", 0,
                 read=Plan.predict_words(*plan.predicts[12][1])[2])
    check_tagged(report, pairs, "updates received after the dsp reset", 0, read=0)
    check_tagged(report, pairs, "updates applied after the dsp reset", 0, read=0)
    for tag in ("selection arm after a chan reset accepted", "predict arm after a chan reset accepted",
                "predict arm after a dsp reset accepted", "predict arm before the ctrl reset accepted",
                "predict arm after the ctrl reset accepted"):
        check_tagged(report, pairs, tag, 0)
    in_reset = [m for m in log.mix if m[10] == 0] + [r for r in log.records if r["rst"] == 0]
    report.check("no mix word or record while dsp is in reset", not in_reset,
                 f"{len(in_reset)} words or records")
    report.check("no acknowledge or update_ready in reset", not log.violations,
                 f"{len(log.violations)} violations" + (f" ({log.violations[0]})" if log.violations else ""))
    expect = Expectation(plan, plan.seconds, stop=plan.stop)
    check_mix(report, plan, expect, log, set(range(3, 13)))
    # a predict switch that meets a selection switch may be recorded as either kind
    counts = defaultdict(int)
    for r in log.records:
        if r["kind"] in (1, 2):
            counts[(r["second"], r["frame"])] += 1
    switched = sorted(k for k, v in counts.items() if v >= SLOTS)
    report.check("predict switches",
                 switched == [(s, SWITCH_FRAME) for s in (3, 5, 7, 8, 9, 12)],
                 f"at {switched}, expected seconds 3, 5 and 8 (recovered after the chan and dsp "
                 f"resets), 7, 9 and 12 (the arm for 11 was lost with the ctrl reset)")


def case_early(rng, sps):
    """The stream opens with an epoch frame about 220 chan cycles after the resets end,
    as a 1PPS just after a chan reset gives through the channelizer latency."""
    plan = Plan(sps)
    plan.data_start, plan.lead_frames = 250, 0
    startup(plan)
    t = plan.time
    plan.reg(t(1, 2), "chan", SEL_STATUS, 0, 0, "selector status after an opening epoch")
    setup_predicts(plan, rng, 3, random_predicts(rng), random_selection(rng))
    plan.add(t(3, 20), "chan", "end")
    plan.seconds = list(range(1, 4))
    plan.stop = (3, 10)
    return plan


def check_early(report, plan, log):
    pairs = match_accesses(report, plan, log)
    check_tagged(report, pairs, "selector status after an opening epoch", 0, read=0x10, mask=0x10)
    check_tagged(report, pairs, "first selection arm accepted", 0)
    check_tagged(report, pairs, "first predict arm accepted", 0)
    expect = Expectation(plan, plan.seconds, stop=plan.stop)
    check_mix(report, plan, expect, log, {3})


CASES = {"early": (case_early, check_early), "main": (case_main, check_main),
         "arm": (case_arm, check_arm),
         "resets": (case_resets, check_resets),
         "race": (case_race, check_race)}


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["commands", "check"])
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("directory")
    parser.add_argument("--samples-per-second", type=int, default=32000)
    parser.add_argument("--staging", help="staging.txt written by the arm case")
    parser.add_argument("--corrupt", action="store_true",
                        help="expect every predict phase half a cycle off")
    args = parser.parse_args()

    rng = np.random.default_rng(sum(map(ord, args.case)))
    build, check = CASES[args.case]
    if args.case == "race":
        with open(args.staging) as text:
            plan = build(rng, args.samples_per_second, staging=int(text.read()))
    else:
        plan = build(rng, args.samples_per_second)
    plan.directory = args.directory
    os.makedirs(args.directory, exist_ok=True)
    if args.command == "commands":
        plan.write(os.path.join(args.directory, "commands.txt"))
        with open(os.path.join(args.directory, "plusargs.txt"), "w") as out:
            out.write(f"+data_start={plan.data_start} +lead_frames={plan.lead_frames}\n")
        print(f"case {args.case}: {len(plan.lines)} commands")
        return 0

    if args.corrupt:
        for table in (plan.predicts, ):
            for second in list(table):
                table[second] = [(p[0] ^ (1 << 47), p[1], p[2], p[3]) for p in table[second]]
    log = Log(os.path.join(args.directory, "log.txt"))
    report = Report(args.case)
    check(report, plan, log)
    report.show()
    print(f"case {args.case}: {'passed' if report.failures == 0 else f'FAILED, {report.failures} checks'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
