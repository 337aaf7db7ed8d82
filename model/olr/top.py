# =============================================================================
# top.py : whole data path model, converter stimulus to recorder packets
# =============================================================================

import concurrent.futures
import importlib
import json
import os
import re

import numpy as np

from olr import stimulus

SAMPLES_PER_SECOND = stimulus.SAMPLES_PER_SECOND
SUBBAND_SAMPLES_PER_SECOND = SAMPLES_PER_SECOND // 128
PRODUCTION_SAMPLES_PER_SECOND = 200_000_000


def use_second(samples):
    """Second length of the run being compared, for the stimulus and this model.
    The production-second build also has the full FFT length (mk/top.mk)."""
    global SAMPLES_PER_SECOND, SUBBAND_SAMPLES_PER_SECOND, DETECTOR_FFT_LOG2_MAX
    stimulus.use_second(samples)
    SAMPLES_PER_SECOND = stimulus.SAMPLES_PER_SECOND
    SUBBAND_SAMPLES_PER_SECOND = SAMPLES_PER_SECOND // 128
    DETECTOR_FFT_LOG2_MAX = 13 if samples == PRODUCTION_SAMPLES_PER_SECOND else 8
    DETECTOR_RESET[0x002] = DETECTOR_FFT_LOG2_MAX


class ModelMissing(RuntimeError):
    """A unit model that the chain needs is absent or lacks an entry point."""


def unit(name, *attributes):
    try:
        module = importlib.import_module("olr." + name)
    except ImportError as error:
        raise ModelMissing("olr.%s cannot be imported (%s)" % (name, error))
    missing = [a for a in attributes if not hasattr(module, a)]
    if missing:
        raise ModelMissing("olr.%s has no %s" % (name, ", ".join(missing)))
    return module


# -----------------------------------------------------------------------------
# Run record
# -----------------------------------------------------------------------------
class Run:
    """Everything a top-level run leaves in its directory."""

    def __init__(self, directory):
        self.directory = directory
        with open(os.path.join(directory, "plan.json")) as handle:
            self.plan = json.load(handle)
        self.settings = self.plan["settings"]
        use_second(self.plan.get("second_samples", stimulus.SAMPLES_PER_SECOND_SIMULATION))
        if "skew" not in self.plan or "wander" not in self.plan:
            raise ValueError("%s: plan.json lacks the converter timing" % directory)
        self.case_timing = stimulus.Case(name=self.plan["case"], skew=self.plan["skew"],
                                         wander=[tuple(w) for w in self.plan["wander"]])
        memories = [read_memory(os.path.join(directory, "adc%d.hex" % k))
                    for k in range(stimulus.CONVERTERS)]
        self.driver_tones = bool(self.plan.get("driver_tones"))
        if self.driver_tones:
            # The memory holds noise alone and repeats. The driver adds the tones.
            self.noise = memories
            self.tone_words = self.plan["driver_words"]
            self.cosine = read_memory(os.path.join(directory, "cosine.hex"), 32)
            self.run_samples = int(self.plan["run_samples"])
            self.samples = None
            if self.run_samples <= FRAME_MODEL_SAMPLES:
                self.samples = [self.samples_of(k, np.arange(self.run_samples))
                                for k in range(stimulus.CONVERTERS)]
        else:
            self.samples = memories
        self.converter_log = [self._converter_log(k) for k in range(stimulus.CONVERTERS)]
        self.events = self._events()

    def converter_samples(self, k):
        return self.run_samples if self.driver_tones else len(self.samples[k])

    def samples_of(self, k, n):
        """Converter k's samples n, as its driver sent them."""
        if not self.driver_tones:
            return self.samples[k][n]
        return stimulus.driver_samples(self.noise[k], self.tone_words, self.cosine, k, n)

    def _converter_log(self, k):
        path = os.path.join(self.directory, "converter%d.log" % k)
        entries = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                kind = words[0]
                if kind == "pps" and len(words) == 6:
                    entries.append({"kind": "pps", "edge": float(words[2]),
                                    "sample": int(words[3]), "rise": float(words[4]),
                                    "previous": float(words[5])})
                elif kind in ("start", "stop") and len(words) >= 4:
                    entries.append({"kind": kind, "time": float(words[2]),
                                    "sample": int(words[3])})
                elif kind == "ppm" and len(words) == 5:
                    entries.append({"kind": "ppm", "time": float(words[2]),
                                    "ppm": float(words[3]), "sample": int(words[4])})
                else:
                    raise ValueError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
        return entries

    def _events(self):
        path = os.path.join(self.directory, "events.log")
        events = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) < 2:
                    raise ValueError("%s:%d: unparsed line" % (path, number))
                events.append({"time": float(words[0]), "kind": words[1], "words": words[2:]})
        return events


FRAME_MODEL_SAMPLES = 1 << 24     # longest run that the frame model takes whole


def read_memory(path, bits=8):
    """A hex memory file of one word a line, as signed integers."""
    digits = bits // 4
    with open(path, "rb") as handle:
        data = np.frombuffer(handle.read(), dtype=np.uint8)
    if len(data) % (digits + 1) or (len(data) and not (data[digits::digits + 1] == 10).all()):
        raise ValueError("%s: not %d hex digits on every line" % (path, digits))
    table = np.full(256, 255, dtype=np.int64)
    for value, character in enumerate(b"0123456789abcdef"):
        table[character] = value
    for value, character in enumerate(b"ABCDEF"):
        table[character] = value + 10
    nibbles = table[data.reshape(-1, digits + 1)[:, :digits]]
    if (nibbles == 255).any():
        raise ValueError("%s: a character that is not a hex digit" % path)
    values = np.zeros(len(nibbles), dtype=np.int64)
    for column in range(digits):
        values = values << 4 | nibbles[:, column]
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def driven_edges(run, k):
    """Planned seconds whose 1PPS edge the testbench drove on converter k's ball.
    The testbench logs every scheduled edge with a run flag, 0 while the 1PPS is
    suppressed. An edge planned after the end line is never scheduled."""
    flags = [int(e["words"][1]) for e in run.events
             if e["kind"] == "pps" and int(e["words"][0]) == k]
    ends = [e["time"] for e in run.events if e["kind"] == "end"]
    planned = [edge for edge in run.plan["edges"]
               if not ends or edge["balls"][k] <= ends[0]]
    if len(flags) != len(planned):
        raise ValueError("converter %d: %d 1PPS edges logged by the testbench, %d planned"
                         % (k, len(flags), len(planned)))
    return [edge for edge, flag in zip(planned, flags) if flag]


def epoch_problems(run):
    """Sample 0 of every second as the converters logged it against the plan,
    suppressed edges left out on both sides."""
    problems = []
    for k in range(stimulus.CONVERTERS):
        logged = [e["sample"] for e in run.converter_log[k] if e["kind"] == "pps"]
        try:
            planned = [(edge["second"], edge["sample0"][k]) for edge in driven_edges(run, k)]
        except ValueError as error:
            problems.append(str(error))
            continue
        if any(e["kind"] in ("stop", "ppm") for e in run.converter_log[k]):
            continue
        for position, (second, sample) in enumerate(planned):
            if position >= len(logged):
                problems.append("converter %d: no 1PPS logged for second %d" % (k, second))
            elif logged[position] != sample:
                problems.append("converter %d second %d: sample 0 logged %d, planned %d"
                                % (k, second, logged[position], sample))
        if len(logged) > len(planned):
            problems.append("converter %d: %d 1PPS edges logged, %d driven"
                            % (k, len(logged), len(planned)))
    return problems


# -----------------------------------------------------------------------------
# Validity
# -----------------------------------------------------------------------------
def outages(run):
    """Converter sample ranges without a good clock: (converter, first, last)."""
    spans = []
    for k in range(stimulus.CONVERTERS):
        lost_from = None
        for entry in run.converter_log[k]:
            if entry["kind"] == "stop" or (entry["kind"] == "ppm" and entry["ppm"] != 0.0):
                if lost_from is None:
                    lost_from = entry["sample"]
            elif entry["kind"] in ("start",) or (entry["kind"] == "ppm" and entry["ppm"] == 0.0):
                if lost_from is not None and entry["sample"] > 0:
                    spans.append((k, lost_from, entry["sample"]))
                    lost_from = None
        if lost_from is not None:
            spans.append((k, lost_from, run.converter_samples(k)))
    return spans


CHAN_WORD_PS = 10_000            # chan clock, locked to the station reference
FIFO_WORDS = 16                  # capture FIFO between capk and chan
LOSS_LAG_WORDS = 8               # loss flagged behind the word that caused it
CAPTURE_WORD_PS = 2 * stimulus.SAMPLE_PS


def domain_resets(run):
    """Every domain reset after the first 1PPS as the design saw it, from the
    reset level monitor: (domain, asserted, released) in ps, released None when
    the run ended in reset. Power-up resets are left out."""
    resets, asserted = [], {}
    for event in run.events:
        if event["kind"] != "rst":
            continue
        domain, level = event["words"][0], int(event["words"][1])
        if level == 0:
            asserted.setdefault(domain, event["time"])
        elif domain in asserted:
            start = asserted.pop(domain)
            if start >= stimulus.FIRST_PPS_PS:
                resets.append((domain, start, event["time"]))
    resets += [(domain, start, None) for domain, start in asserted.items()
               if start >= stimulus.FIRST_PPS_PS]
    return sorted(resets, key=lambda item: item[1])


HOST_RESET_BITS = {"cap0": 0, "cap1": 1, "cap2": 2, "cap3": 3, "chan": 4, "dsp": 5, "mem": 6,
                   "rx": 7, "tx": 8, "ctrl": 9}
HOST_RESET_LAG_PS = 2_000_000      # register write to the domain's reset
RELOCK_PS = 200_000_000            # clock back to its monitor's next judged windows


def reset_problems(run):
    """Every domain reset has a cause that the specification gives for that domain:
    the testbench forcing it, the host's reset bit, or a stopped clock that its
    monitor or PLL lock answers (capture clocks for capk, the reference for chan,
    dsp and mem)."""
    forced = [(e["time"], e["words"][0]) for e in run.events if e["kind"] == "reset"]
    host = [(e["time"], int(e["words"][3], 16)) for e in run.events
            if e["kind"] == "access" and e["words"][0] == "bus" and e["words"][1] == "w"
            and int(e["words"][2], 16) == 0x0010]
    stopped = {k: [] for k in range(stimulus.CONVERTERS)}
    for k in range(stimulus.CONVERTERS):
        for entry in run.converter_log[k]:
            if entry["kind"] == "stop":
                stopped[k].append([entry["time"], None])
            elif entry["kind"] == "start" and stopped[k] and stopped[k][-1][1] is None:
                stopped[k][-1][1] = entry["time"]
    reference = []
    for event in run.events:
        if event["kind"] == "reference" and event["words"][0] == "0":
            reference.append([event["time"], None])
        elif event["kind"] == "reference" and reference and reference[-1][1] is None:
            reference[-1][1] = event["time"]

    def within(spans, at):
        return any(start <= at <= (end if end is not None else 1 << 62) + RELOCK_PS
                   for start, end in spans)

    problems = []
    for domain, start, _ in domain_resets(run):
        if any(abs(at - start) <= CHAN_WORD_PS * 4 and name == domain for at, name in forced):
            continue
        if any(abs(start - at) <= HOST_RESET_LAG_PS and mask >> HOST_RESET_BITS[domain] & 1
               for at, mask in host):
            continue
        if domain.startswith("cap") and within(stopped[int(domain[3])], start):
            continue
        if domain in ("chan", "dsp", "mem") and within(reference, start):
            continue
        problems.append("%s reset at %.0f ps has no cause" % (domain, start))
    return problems


def edge_second(run, k, time_ps):
    """Second of the last 1PPS edge of converter k's ball at or before time_ps."""
    second = -1
    for edge in run.plan["edges"]:
        if edge["balls"][k] <= time_ps:
            second = edge["second"]
    return second


def chan_transitions(run):
    """Per converter, the validity changes of the channelizer input that the chan
    monitor logged: (time, valid, converter sample of the word, second, position)."""
    sample0 = [[edge["sample0"][k] for edge in run.plan["edges"]]
               for k in range(stimulus.CONVERTERS)]
    out = [[] for _ in range(stimulus.CONVERTERS)]
    for event in run.events:
        if event["kind"] != "chan":
            continue
        k, valid, position = (int(w) for w in event["words"][:3])
        second = edge_second(run, k, event["time"] - position * CHAN_WORD_PS)
        if second < 0 or second >= len(sample0[k]):
            raise ValueError("chan validity change of converter %d at %.0f ps lies outside "
                             "the planned seconds" % (k, event["time"]))
        out[k].append({"time": event["time"], "valid": valid, "second": second,
                       "position": position,
                       "sample": sample0[k][second] + 2 * position})
    return out


def logged_valid(run, k, length):
    """Validity of converter k's channelizer input stream, counted from its first
    epoch, as the chan monitor logged it."""
    valid = np.zeros(length, dtype=bool)
    rising = None
    for change in chan_transitions(run)[k] + [{"valid": 0, "second": None}]:
        if change["second"] is None:
            at = length
        else:
            at = min(length, change["second"] * SAMPLES_PER_SECOND + 2 * change["position"])
        if change["valid"] and rising is None:
            rising = at
        elif not change["valid"] and rising is not None:
            valid[rising:at] = True
            rising = None
    return valid


def expected_losses(run):
    """Losses of the channelizer input that the specification predicts, per
    converter: (earliest, latest) converter sample of the first invalid word, the
    last sample of the outage, and the cause."""
    losses = [[] for _ in range(stimulus.CONVERTERS)]
    case_wander = run.plan.get("wander", [[0.0, 1.0]] * stimulus.CONVERTERS)
    for k in range(stimulus.CONVERTERS):
        ppm_from = None
        for entry in run.converter_log[k]:
            if entry["kind"] == "stop":
                # the FIFO level starts to fall at the stop, and a level two words
                # off its value at release ends the channel with words still queued
                first = entry["sample"] - entry["sample"] % 2
                losses[k].append([first - 2 * (FIFO_WORDS + LOSS_LAG_WORDS), first + 2, None,
                                  "stop"])
            elif entry["kind"] == "start" and losses[k] and losses[k][-1][2] is None:
                losses[k][-1][2] = entry["sample"]
            elif entry["kind"] == "ppm" and entry["ppm"] != 0.0:
                ppm_from = entry
            elif entry["kind"] == "ppm" and ppm_from is not None:
                # the level must move more than one word from its value at release:
                # a drift of 1 to 2 words, give or take the wander of both readings
                wander = 2.0 * case_wander[k][0] / CAPTURE_WORD_PS
                words_per_word = 1e6 / abs(ppm_from["ppm"])
                earliest = ppm_from["sample"] + 2 * int((1.0 - wander) * words_per_word)
                latest = ppm_from["sample"] + 2 * int((2.0 + wander) * words_per_word
                                                      + LOSS_LAG_WORDS)
                losses[k].append([earliest, latest, entry["sample"], "frequency offset"])
                ppm_from = None
    for domain, start, end in domain_resets(run):
        if domain == "chan" or domain.startswith("cap"):
            converters = range(stimulus.CONVERTERS) if domain == "chan" else [int(domain[3])]
            for k in converters:
                # the FIFO between capk and chan is emptied, so up to its content is lost
                first = stimulus.first_sample_at_or_after(run.case_timing, k, start)
                latest = stimulus.first_sample_at_or_after(
                    run.case_timing, k, start + LOSS_LAG_WORDS * CHAN_WORD_PS)
                last = stimulus.first_sample_at_or_after(run.case_timing, k, end or start)
                losses[k].append([first - 2 * (FIFO_WORDS + LOSS_LAG_WORDS), latest, last,
                                  domain + " reset"])
    return [sorted(item, key=lambda loss: loss[0]) for item in losses]


def chan_problems(run, restart_samples=20000):
    """Every logged loss of the channelizer input within a loss the specification
    predicts, every predicted loss seen, and every return at the epoch the restart
    rule gives: the first 1PPS at least restart_samples after the outage."""
    problems = []
    changes = chan_transitions(run)
    sample0 = [[edge["sample0"][k] for edge in run.plan["edges"]]
               for k in range(stimulus.CONVERTERS)]
    for k, expected in enumerate(expected_losses(run)):
        logged = changes[k]
        if not logged or not logged[0]["valid"] or logged[0]["second"] != 0 \
                or logged[0]["position"] != 0:
            problems.append("converter %d: channelizer input not valid from the epoch of "
                            "second 0" % k)
            continue
        pending = list(expected)
        for change in logged[1:]:
            if change["valid"]:
                if change["position"] != 0:
                    problems.append("converter %d valid again at position %d of second %d, "
                                    "not at an epoch" % (k, change["position"],
                                                         change["second"]))
                continue
            # a loss is matched with every predicted loss it lies in, and the
            # channel comes back after the last of their outages
            hits = [loss for loss in pending if loss[0] <= change["sample"] <= loss[1]]
            if not hits:
                problems.append("converter %d lost at sample %d (second %d position %d), "
                                "which no event explains" % (k, change["sample"],
                                                             change["second"],
                                                             change["position"]))
                continue
            overlapping = [loss for loss in pending
                           if loss[0] <= max(h[2] or h[1] for h in hits) and loss not in hits]
            for loss in hits + overlapping:
                pending.remove(loss)
            outage_end = max((loss[2] if loss[2] is not None else 1 << 40)
                             for loss in hits + overlapping)
            back = [s for s, first in enumerate(sample0[k])
                    if first >= outage_end + restart_samples]
            rise = logged[logged.index(change) + 1:logged.index(change) + 2]
            if back and (not rise or rise[0]["second"] != back[0]):
                problems.append("converter %d lost by %s came back in second %s, expected %d"
                                % (k, hits[0][3], rise[0]["second"] if rise else "never",
                                   back[0]))
            elif not back and rise:
                problems.append("converter %d lost by %s came back in second %d, after the "
                                "run's last epoch" % (k, hits[0][3], rise[0]["second"]))
        for loss in pending:
            # a loss that falls in an outage already logged needs no edge of its own
            covered = any(not c["valid"] and c["sample"] <= loss[0]
                          and (nxt is None or nxt["sample"] > loss[1])
                          for c, nxt in zip(logged, logged[1:] + [None]))
            if not covered:
                problems.append("converter %d: %s from sample %d not seen on the "
                                "channelizer input" % (k, loss[3], loss[0]))
    return problems


# -----------------------------------------------------------------------------
# Data path chain
# -----------------------------------------------------------------------------
def subband_rows(streams):
    """Per converter, one row of 64 complex subbands per frame of the stream. The
    first rows, whose filter history reaches before the stream, are None."""
    channelizer = unit("channelizer", "channelize", "TAPS")
    with concurrent.futures.ProcessPoolExecutor(max_workers=len(streams)) as pool:
        bodies = list(pool.map(channelizer.channelize, streams))
    return [[None] * (channelizer.TAPS - 1) + list(body) for body in bodies]


def frame_valid(valid, frame, taps):
    """A subband frame is valid when every input sample under its filter was."""
    first = (frame - taps + 1) * 128
    return first >= 0 and bool(valid[first:(frame + 1) * 128].all())


FRAME_PS = 128 * stimulus.SAMPLE_PS


def frame_at(time_ps):
    """Frame of the data stream that left the converters at time_ps."""
    return int((time_ps - stimulus.FIRST_PPS_PS) // FRAME_PS)


def next_epoch(run, time_ps):
    """First second whose 1PPS (converter 0's ball) follows time_ps."""
    for edge in run.plan["edges"]:
        if edge["balls"][0] > time_ps:
            return edge["second"]
    return len(run.plan["edges"])


def predict_arms(run):
    """Predict arms the design accepted after the host configuration: (ps, second)."""
    arms = []
    for event in run.events:
        words = event["words"]
        if event["kind"] == "access" and words[0] in ("scheduler", "bus") and words[1] == "w" \
                and int(words[2], 16) == 0x1001 and words[5] == "1" and words[9] == "0":
            arms.append((event["time"], int(words[3], 16)))
    return arms


def lane_events(run):
    """Events that reach the selector and lanes, by frame: a chan or dsp reset with
    the second whose epoch ends it, and predict arms."""
    events = {}
    for domain, start, end in domain_resets(run):
        if domain in ("chan", "dsp"):
            epoch = next_epoch(run, end if end is not None else start)
            events.setdefault(frame_at(start), []).append((domain, epoch))
    for at, second in predict_arms(run):
        events.setdefault(frame_at(at) + 1, []).append(("arm", second))
    return events


PREDICT_TABLE = 0x200              # BLOCK_SCHEDULER, slot g at 0x200 + 8g
CONFIGURATION_ARM_S = 0.2          # the host's arm for the first recorded second


def accepted_writes(run):
    """Accepted register writes as (ps, block letter, address in the block, data):
    block 1 scheduler, 8 lane. Bus addresses carry the block in bits 15:12."""
    blocks = {"scheduler": 0x1, "selector": 0x5, "lane": 0x8, "detector": 0xA}
    writes = []
    for event in run.events:
        words = event["words"]
        if event["kind"] != "access" or words[1] != "w" or words[5] != "1" or words[9] != "0":
            continue
        address = int(words[2], 16)
        if words[0] == "bus":
            block, address = address >> 12, address & 0xFFF
        elif words[0] in blocks:
            block = blocks[words[0]]
        else:
            continue
        writes.append((event["time"], block, address, int(words[3], 16)))
    return writes


def predict_table(run, until_ps):
    """The host's predict table after the accepted writes before until_ps, as one
    packed predict per slot."""
    dechirp = unit("dechirp", "pack_predict")
    words = [[0] * 7 for _ in range(64)]
    for at, block, address, data in accepted_writes(run):
        if at < until_ps and block == 0x1 and PREDICT_TABLE <= address < PREDICT_TABLE + 512:
            slot, word = divmod(address - PREDICT_TABLE, 8)
            if word < 7:
                words[slot][word] = data
    table = []
    for w in words:
        table.append(dechirp.pack_predict(w[0] | (w[1] & 0xFFFF) << 32, w[2] | w[3] << 32,
                                          w[4] | (w[5] & 0xFFFF) << 32, w[6] & 0xFFFFF))
    return table


def block_lengths(run, decimation):
    """The lanes' block length by frame from which it holds: the detector's FFT
    points in force times D, which the lanes take from the detector's port."""
    lengths = {0: (1 << DETECTOR_FFT_LOG2_MAX) * decimation}
    for at, block, address, data in accepted_writes(run):
        if block == 0xA and address == 0x002:
            lengths[frame_at(at) + 1] = (1 << data) * decimation
    return lengths


def recovery_second(run, domain, start, end):
    """Second, counted from the first 1PPS, at whose epoch the kept table flips in
    after a chan or dsp reset. The recovery arm for epoch S starts in second S-1
    before ctrl cycle D - 2,048, and it waits in staging while dsp is in reset. A
    chan reset must begin before that cycle. A dsp reset that ends after it still
    makes S when it began before it and ends by D - 1,000, and never makes S when
    it ends after D - 896. Between the two the epoch is not decided."""
    scheduler = unit("scheduler", "ctrl_cycles_per_second", "deadline_cycles")
    cycles = scheduler.ctrl_cycles_per_second(SAMPLES_PER_SECOND)
    deadline = scheduler.deadline_cycles(SAMPLES_PER_SECOND)
    limit = (deadline - 2048) / cycles
    end = start if end is None else end
    epoch = next_epoch(run, end)

    def second_of(time_ps):
        return divmod((time_ps - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS, 1.0)

    second, fraction = second_of(start if domain == "chan" else end)
    if second != epoch - 1 or fraction < limit:
        return epoch
    if domain == "chan":
        return epoch + 1

    # dsp released past the limit
    began, began_fraction = second_of(start)
    if began == second and began_fraction >= limit:
        return epoch + 1
    if fraction <= (deadline - 1000) / cycles:
        return epoch
    if fraction > (deadline - 896) / cycles:
        return epoch + 1
    raise ValueError("dsp reset released at %.6f s, between D - 1,000 and D - 896, where "
                     "the recovery epoch is not decided" % (second + fraction))


def decimation_events(run):
    """Accepted host writes to DECIMATION after the configuration, by frame. Each is
    taken by the decimators at the next epoch frame."""
    events = {}
    for at, block, address, data in accepted_writes(run):
        if block == 0x9 and address == 0x000:
            events.setdefault(frame_at(at) + 1, []).append(("decimation", data))
    return events


def changes_of_decimation(run):
    """The DECIMATION writes that give a D other than the configured one. A full-length
    run writes its configuration over the register bus, so the configured D is among
    the writes."""
    configured = int(run.settings.get("decimation", ["1"])[0])
    return [data for items in decimation_events(run).values() for _, data in items
            if data != configured]


def selection_events(run):
    """Accepted host writes to the selector's next table and its arms, by frame."""
    events = {}
    for at, block, address, data in accepted_writes(run):
        if block == 0x5 and 0x040 <= address < 0x080:
            events.setdefault(frame_at(at) + 1, []).append(("entry", address - 0x040, data))
        elif block == 0x5 and address == 0x001:
            events.setdefault(frame_at(at) + 1, []).append(("select", data, None))
    return events


class Loop:
    """The tracking loop closed around the model: every update the detector model
    posts goes into the lane mailbox of its slot when the detector hands off the
    page, and takes effect at that slot's next block boundary in the lane, which
    is the start of block s + 2 for a period that ends with block s."""

    def __init__(self, run, start):
        self.detector = None
        self.start = start
        self.posted = 0
        registers, restart = detector_settings(run)
        if restart is not None and registers[0x001] & 1:
            detector = unit("detector", "Detector", "Config")
            self.detector = detector.Detector(detector_config(run, registers))
            self.slots = [slot for slot in range(64) if self.detector.cfg.mask >> slot & 1]

    def write(self, key, samples, invalid, tags, lanes):
        if self.detector is None or self.start is None or key < self.start:
            return
        for slot in self.slots:
            if slot in samples:
                i, q = samples[slot]
                self.detector.write(slot, key[0] & 0xFF, key[1],
                                    int(not invalid >> slot & 1), tags[slot], i, q)
        for update in self.detector.updates[self.posted:]:
            slot = update["slot"]
            lanes[slot % 2].post(slot // 2, update["number"], update["freq"], update["rate"])
        self.posted = len(self.detector.updates)


def data_path(run, rows, valid, decimation, delay, start=None):
    """Selector, dechirp lanes, decimators and, when the case enables it, the
    detector with its updates fed back into the lanes, frame by frame. Returns the
    instants, per reset epoch frame the first instant after it, the tag of every
    slot at every instant, the tracking records, the loop, and the place in the
    output order and the D of every instant."""
    selector = unit("selector", "Selector", "entry")
    dechirp = unit("dechirp", "Lane")
    channelizer = unit("channelizer", "TAPS")
    decimator = unit("decimator", "Lane", "setting")
    scheduler = unit("scheduler", "advance")
    frames_per_second = SAMPLES_PER_SECOND // 128

    table = selector.Selector(SAMPLES_PER_SECOND, delay)
    if "selection" in run.settings:
        for slot, (converter, subband) in enumerate(selection_entries(run.settings["selection"])):
            table.write_entry(slot, selector.entry(converter, subband))
        table.arm(TIME_OF_FIRST_PPS + 1, TIME_OF_FIRST_PPS, 0)
    lanes = [dechirp.Lane(lane, frames_per_second, channelizer_delay=delay) for lane in range(2)]
    lengths = block_lengths(run, decimation)
    loop = Loop(run, start)

    # Predict flips by second: the host's arms, and the kept table brought back
    # after a chan or dsp reset. A host arm for the same second replaces a recovery.
    flips = {TIME_OF_FIRST_PPS + 1: ("host", predict_table(
        run, stimulus.time_ps(CONFIGURATION_ARM_S)))}
    kept = None
    events = {}
    down = []
    for domain, reset_start, reset_end in domain_resets(run):
        if domain in ("chan", "dsp"):
            epoch = next_epoch(run, reset_end if reset_end is not None else reset_start)
            recovery = recovery_second(run, domain, reset_start, reset_end)
            events.setdefault(frame_at(reset_start), []).append(
                (domain, TIME_OF_FIRST_PPS + recovery))
            if domain == "chan":
                down.append((frame_at(reset_start), epoch * frames_per_second))
    for at, second in predict_arms(run):
        events.setdefault(frame_at(at) + 1, []).append(
            ("arm", second, predict_table(run, at + 1)))
    for frame, items in selection_events(run).items():
        events.setdefault(frame, []).extend(items)
    for frame, items in decimation_events(run).items():
        events.setdefault(frame, []).extend(items)

    restarts = sorted({detail * frames_per_second for items in lane_events(run).values()
                       for kind, detail in items if kind in ("chan", "dsp")})
    decimators = [decimator.Lane(frames_per_second, delay, decimation) for _ in range(2)]
    pending = [list(restarts), list(restarts)]
    instants, resumes, tags, records = {}, {}, {}, []
    order = {}
    decided = None
    frames = min(len(r) for r in rows)
    for frame in range(frames):
        if frame in lengths:
            for lane in lanes:
                lane.block_frames = lengths[frame]

        # A dsp reset clears the lanes and the staged flips. A chan reset drops the
        # lanes' loaded state and a decided selection switch. Either brings the kept
        # table back at its recovery epoch.
        for item in events.get(frame, []):
            kind = item[0]
            if kind in ("chan", "dsp"):
                if kind == "dsp":
                    for lane in lanes:
                        lane.reset()
                    flips = {}
                else:
                    table.reset()
                    decided = None
                    for lane in lanes:
                        lane.loaded = False
                        lane.select_second = None
                flips = {second: flip for second, flip in flips.items() if flip[0] == "host"}
                if kept is not None and item[1] not in flips:
                    flips[item[1]] = ("recovery", None)
            elif kind == "arm":
                flips[item[1]] = ("host", item[2])
            elif kind == "entry":
                table.write_entry(item[1], item[2])
            elif kind == "select":
                table.armed = True
                table.arm_second = item[1]
            elif kind == "decimation":
                for lane in decimators:
                    lane.set_decimation(item[1])

        second = TIME_OF_FIRST_PPS + frame // frames_per_second
        unseen = any(first <= frame < last for first, last in down)
        if frame % frames_per_second == 0 and second in flips:
            kind, predicts = flips.pop(second)
            if not unseen:
                if kind == "recovery":
                    predicts = scheduler.advance(kept[1], second - kept[0], frames_per_second)
                else:
                    kept = (second, predicts)
                for lane in lanes:
                    lane.flip_second = second
                    for position in range(32):
                        lane.stage(position, predicts[2 * position + lane.lane])

        samples, good = [], []
        for k in range(len(rows)):
            row = rows[k][frame]
            if row is None:
                samples.append([(0, 0)] * 64)
                good.append(False)
            else:
                samples.append([(int(v.real), int(v.imag)) for v in row])
                good.append(frame_valid(valid[k], frame, channelizer.TAPS))
        finished = []
        # The selector sees no decision point while chan is down.
        armed = table.armed
        if unseen:
            table.armed = False
        words = table.frame_out(second, frame % frames_per_second, samples, good)
        if unseen:
            table.armed = armed
        # The changed-slot mask goes to the lanes at the selector's decision point.
        if table.pending_switch is not None and table.pending_switch != decided:
            decided = table.pending_switch
            for lane in lanes:
                lane.select_second, lane.select_mask = decided
        for word in words:
            number = word["lane"]
            mixed, record = lanes[number].step(word)
            if record is not None:
                records.append(dict(record, second=full_second(record["second"], second)))
            if pending[number] and mixed["first"] and frame >= pending[number][0]:
                decimators[number].reset()
                resumes.setdefault(pending[number].pop(0), None)
            out = decimators[number].step(mixed)
            if out is None:
                continue
            key = (out["second"], out["index"])
            # After a change to a larger D the first labels of the new D reach back over
            # instants of the old D. Such an instant is kept under its label and its D.
            active = decimators[number].active
            if order.setdefault(key, (len(order), active))[1] != active:
                if loop.detector is not None:
                    raise ModelMissing("second %d index %d labels instants of D %d and %d, "
                                       "which the detector model cannot tell apart"
                                       % (key + (order[key][1], active)))
                key += (active,)
                order.setdefault(key, (len(order), active))
            for restart in resumes:
                if resumes[restart] is None and frame >= restart:
                    resumes[restart] = key
            samples_out, invalid = instants.setdefault(key, ({}, 0))
            slot = 2 * out["position"] + number
            samples_out[slot] = (out["i"], out["q"])
            tags.setdefault(key, {})[slot] = out["tag"]
            if not out["valid"]:
                invalid |= 1 << slot
            instants[key] = (samples_out, invalid)
            if key not in finished:
                finished.append(key)
        # An instant goes to the detector once both lanes have given it.
        for key in finished:
            if len(instants[key][0]) == 64:
                loop.write((full_second(key[0]), key[1]), instants[key][0], instants[key][1],
                           tags[key], lanes)
    return instants, resumes, tags, records, loop, order


def channelizer_delay():
    """The channelizer delay in frames that the top level hands the lanes and the
    decimators."""
    path = os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "top", "olr_top.sv")
    with open(path) as handle:
        found = re.findall(r"localparam\s+int\s+CHANNELIZER_DELAY\s*=\s*(\d+)\s*;", handle.read())
    if len(found) != 1:
        raise ModelMissing("olr_top.sv sets CHANNELIZER_DELAY %d times" % len(found))
    return int(found[0])


def full_second(tag, near=None):
    near = TIME_OF_FIRST_PPS if near is None else near
    ahead = (tag - near) & 0xFF
    return near + (ahead - 256 if ahead >= 128 else ahead)


def expected_instants(run, start=None):
    """Recorded sample instants: {(second, index): (samples by slot, invalid mask)},
    samples by slot being {slot: (i, q)} at full width before the recorder's format.
    The channelizer input is valid where the chan monitor logged it, which the chan
    check holds against the losses the specification predicts. The epoch frame
    that ends each chan or dsp reset is left in run.resumes, the tag of every slot
    at every instant in run.tags, the tracking records in run.records, the place in
    the output order and the D of every instant in run.order, and the detector model,
    fed from the block that begins at instant start, in run.loop. An instant of a new,
    larger D whose label also names an instant of the old D is keyed (second, index, D)."""
    if run.samples is None or getattr(run, "streamed", False):
        from olr import stream
        return stream.expected_instants(run, start)
    capture = unit("capture", "chan_stream")
    sample0 = [[edge["sample0"][k] for edge in run.plan["edges"]]
               for k in range(stimulus.CONVERTERS)]
    streams = capture.chan_stream(run.samples, sample0, [], SAMPLES_PER_SECOND)
    valid = [logged_valid(run, k, len(stream)) for k, stream in enumerate(streams)]
    for stream, good in zip(streams, valid):
        stream[~good] = 0
    decimation = int(run.settings.get("decimation", ["1"])[0])
    tagged, resumes, tags, records, loop, order = data_path(
        run, subband_rows(streams), valid, decimation, channelizer_delay(), start)
    run.order = {(full_second(key[0]),) + key[1:]: value for key, value in order.items()}
    run.tags = {(full_second(key[0]),) + key[1:]: value for key, value in tags.items()}
    run.resumes = {frame: None if key is None else (full_second(key[0]),) + key[1:]
                   for frame, key in resumes.items()}
    run.records = records
    run.loop = loop
    return {(full_second(key[0]),) + key[1:]: value for key, value in tagged.items()}


def recorder_format_of(settings):
    words = settings.get("record", ["ffffffffffffffff", "16", "0"])
    return int(words[0], 16), int(words[1]), int(words[2])


def recorder_format(run):
    return recorder_format_of(run.settings)


# -----------------------------------------------------------------------------
# Host configuration
# -----------------------------------------------------------------------------
TIME_OF_FIRST_PPS = 1000         # second the host sets before the first 1PPS
SESSION = 0x0001
HOST_PORT = 40000
BITS_CODES = {2: 0, 4: 1, 8: 2, 16: 3}
RECORD_LIMIT = 192               # subbands x bits at D = 1


def selection_entries(words):
    """Slot table as (converter, subband) per slot. "diagonal" spreads the 64 slots
    over the four converters, slot g taking subband g of converter g mod 4."""
    if words[0] == "diagonal":
        return [(g % 4, g) for g in range(64)]
    raise ValueError("unknown selection %s" % words[0])


def configuration_ops(settings):
    """Register writes that set the data path up before the first 1PPS, and the
    arms, which need the second to be known and so follow that 1PPS."""
    selector = unit("selector", "entry")
    setup = [(0x0031, TIME_OF_FIRST_PPS)]
    arms = [(0x1001, TIME_OF_FIRST_PPS + 1)]
    if "decimation" in settings:
        setup.append((0x9000, int(settings["decimation"][0])))
    if "selection" in settings:
        for slot, (converter, subband) in enumerate(selection_entries(settings["selection"])):
            setup.append((0x5040 + slot, selector.entry(converter, subband)))
        arms.append((0x5001, TIME_OF_FIRST_PPS + 1))
    # D takes effect at the first 1PPS, so a recording that fits only a larger D is
    # left disabled here and the case enables it once that D is in force.
    if "record" in settings:
        mask, bits, shift = recorder_format_of(settings)
        setup += [(0xB001, shift << 8 | BITS_CODES[bits]), (0xB002, mask & 0xFFFFFFFF),
                  (0xB003, mask >> 32)]
        if bin(mask).count("1") * bits <= RECORD_LIMIT:
            setup.append((0xB000, 1))
    return setup, arms


def configuration_frames(settings, host_mac, host_ip, start_ps):
    """Session open and numbered requests, 30 us apart from start_ps on, and the
    arms at a fifth of the first second."""
    control = unit("control", "open_message", "request_message", "OP_WRITE", "MAX_OPS")
    packets = unit("packets", "udp_frame", "DEVICE_MAC", "DEVICE_IP", "CONTROL_PORT")

    def frame(payload):
        return packets.udp_frame(packets.DEVICE_MAC, host_mac, host_ip, packets.DEVICE_IP,
                                 HOST_PORT, packets.CONTROL_PORT, payload)

    setup, arms = configuration_ops(settings)
    setup = [(0x2005, int.from_bytes(host_mac[:2], "big")),
             (0x2006, int.from_bytes(host_mac[2:], "big")),
             (0x2007, int.from_bytes(host_ip, "big"))] + setup
    frames = [(start_ps, frame(control.open_message(SESSION)))]
    requests = [(start_ps + (n + 1) * 30_000_000, setup[first:first + control.MAX_OPS])
                for n, first in enumerate(range(0, len(setup), control.MAX_OPS))]
    requests.append((stimulus.time_ps(0.2), arms))
    for sequence, (at_ps, ops) in enumerate(requests, 1):
        chunk = [(control.OP_WRITE, address, data) for address, data in ops]
        frames.append((at_ps, frame(control.request_message(SESSION, sequence, chunk))))
    return frames


# -----------------------------------------------------------------------------
# Carrier switched on at an epoch
# -----------------------------------------------------------------------------
SUBBAND_HZ = 200e6 / 128
STEADY_FROM = 16                 # output samples after the epoch, past every transient
STEADY_COUNT = 32


def gated_slots(run):
    """Slots that carry a carrier switched on at a 1PPS: {slot: second}."""
    if "selection" not in run.settings:
        return {}
    entries = selection_entries(run.settings["selection"])
    slots = {}
    for converter, frequency, _, _, gate in run.plan.get("tones", []):
        if gate < 0:
            continue
        subband = int(round(frequency / SUBBAND_HZ))
        for slot, entry in enumerate(entries):
            if entry == (converter, subband):
                slots[slot] = TIME_OF_FIRST_PPS + gate
    return slots


def half_amplitude_point(samples, second, per_second):
    """Where a carrier switched on at the epoch of second crosses half its steady
    magnitude, in output samples from sample 0 of that second, by linear
    interpolation between the two outputs around the crossing. samples maps
    (second, index) to (i, q). Returns None when the outputs needed are absent."""
    def magnitude(n):
        key = (second + n // per_second, n % per_second)
        return None if key not in samples else float(np.hypot(*samples[key]))

    steady = [magnitude(n) for n in range(STEADY_FROM, STEADY_FROM + STEADY_COUNT)]
    if None in steady:
        return None
    half = float(np.median(steady)) / 2
    for n in range(-STEADY_FROM, STEADY_FROM):
        low, high = magnitude(n - 1), magnitude(n)
        if low is None or high is None:
            return None
        if low < half <= high:
            return n - 1 + (half - low) / (high - low)
    return None


# -----------------------------------------------------------------------------
# Detector reports
# -----------------------------------------------------------------------------
DETECTOR_FFT_LOG2_MAX = 8        # FFT_LOG2_MAX of the testbench build
DETECTOR_RESET = {0x001: 0, 0x002: DETECTOR_FFT_LOG2_MAX, 0x003: 1, 0x004: 0, 0x005: 0,
                  0x006: 0x800, 0x007: 0x1FFF, 0x008: 0}


def detector_settings(run):
    """Detector registers after every accepted write, and the time of the last
    accepted write, which restarts the detector (None without one)."""
    registers = dict(DETECTOR_RESET)
    restart = None
    for event in run.events:
        words = event["words"]
        if event["kind"] != "access" or words[1] != "w" or words[5] != "1" or words[9] != "0":
            continue
        address = int(words[2], 16)
        if words[0] == "bus" and address >> 12 == 0xA:
            address &= 0xFFF
        elif words[0] != "detector":
            continue
        if address in registers:
            registers[address] = int(words[3], 16)
            restart = event["time"]
    return registers, restart


def detector_config(run, registers):
    detector = unit("detector", "Config")
    return detector.Config(length_log2=registers[0x002],
                           length_log2_max=DETECTOR_FFT_LOG2_MAX,
                           period=registers[0x003],
                           mask=registers[0x004] | registers[0x005] << 32,
                           threshold=registers[0x006], scale=registers[0x007],
                           power_shift=registers[0x008], post=bool(registers[0x001] & 2),
                           decimation=int(run.settings.get("decimation", ["1"])[0]),
                           frames_per_second=SUBBAND_SAMPLES_PER_SECOND)


def posts_updates(run):
    registers, restart = detector_settings(run)
    return restart is not None and registers[0x001] & 3 == 3


def expected_reports(run, instants, start):
    """Reports of the detector model fed with the modelled decimator output from
    the block that begins at instant start. Returns the reports and the block of
    every handed-off page by its sequence number. With updates posted the loop
    that expected_instants closed is used, which must have started at the same
    block."""
    loop = getattr(run, "loop", None)
    if loop is not None and loop.detector is not None and loop.start is not None:
        if loop.start != start:
            raise ValueError("the closed loop started at %s, the reports at %s"
                             % (loop.start, start))
        model = loop.detector
    else:
        detector = unit("detector", "Detector", "Config")
        registers, _ = detector_settings(run)
        model = detector.Detector(detector_config(run, registers))
        slots = [slot for slot in range(64) if model.cfg.mask >> slot & 1]
        for key in sorted(instants):
            if key < start:
                continue
            samples, invalid = instants[key]
            tags = run.tags.get(key, {})
            for slot in slots:
                if slot in samples:
                    i, q = samples[slot]
                    model.write(slot, key[0] & 0xFF, key[1], int(not invalid >> slot & 1),
                                tags[slot], i, q)
    blocks = {seq: (full_second(block[0]), block[1]) for seq, block in model.handoffs}
    return model.reports, blocks
