# =============================================================================
# stimulus.py : converter stimulus and top-level run schedule
# =============================================================================

import json
import math
import os
import shlex
from dataclasses import dataclass, field

import numpy as np

# -----------------------------------------------------------------------------
# Timing of the simulated board
# -----------------------------------------------------------------------------
SAMPLE_PS = 5000                 # converter sample, 200 Msps
SAMPLES_PER_SECOND = 320_000     # simulation second
SAMPLES_PER_SECOND_SIMULATION = SAMPLES_PER_SECOND
SECOND_PS = SAMPLE_PS * SAMPLES_PER_SECOND
FIRST_PPS_PS = 400_000_000       # leaves time for lock and host set-up
PPS_WIDTH_PS = 10_000_000
CONVERTERS = 4
PPS_BALLS = 5
LEAD_PS = 40_000                 # first converter sample
DRIVER_SAMPLES = 1 << 22         # stimulus memory of converter_driver.sv
MIN_MARGIN_PS = 300              # 1PPS edge to the nearest capture instant
PPS_AFTER_BIT_PS = 200           # 1PPS edge behind the bit edge it follows


@dataclass
class Tone:
    converter: int
    frequency: float             # Hz
    amplitude: float             # LSB
    phase: float = 0.0           # radians
    gate_second: int = -1        # switched on at sample 0 of this second
    rate: float = 0.0            # Hz/s, from the first sample
    fades: list = field(default_factory=list)   # (from, to in seconds, amplitude)


@dataclass
class Case:
    name: str
    seconds: float = 3.0
    second_samples: int = SAMPLES_PER_SECOND
    seed: int = 1
    tones: list = field(default_factory=list)
    noise: list = field(default_factory=lambda: [0.0] * CONVERTERS)
    wander: list = field(default_factory=lambda: [(0.0, 1000.0)] * CONVERTERS)
    skew: list = field(default_factory=lambda: [0.0] * CONVERTERS)
    pps_skew: list = field(default_factory=lambda: [0.0] * PPS_BALLS)
    pps_phase: list = field(default_factory=lambda: [0])
    frame_parity: str = "random"
    oscillator_ppm: float = 13.0
    events: list = field(default_factory=list)     # (time in seconds, words)
    registers: list = field(default_factory=list)  # (time in seconds, block, r/w, addr, data, err)
    settings: dict = field(default_factory=dict)   # data path configuration
    checks: list = field(default_factory=list)     # named checks the case must pass
    expect: list = field(default_factory=list)     # read data expected of accesses
    reads: list = field(default_factory=list)      # control port reads (address, count, mask, value)
    rate_interval: float = 0.0   # seconds between SRAM transfer counts, 0 for none
    driver_memory: int = 0       # noise memory of a run whose tones the driver makes


def time_ps(second):
    """Simulation time of a point given in seconds after the first 1PPS."""
    return FIRST_PPS_PS + int(round(second * SECOND_PS))


def use_second(samples):
    """Length of the second for the run at hand, the build parameter
    SAMPLES_PER_SECOND of the simulator that runs it."""
    global SAMPLES_PER_SECOND, SECOND_PS
    SAMPLES_PER_SECOND = int(samples)
    SECOND_PS = SAMPLE_PS * SAMPLES_PER_SECOND


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------
def _converters(word):
    return list(range(CONVERTERS)) if word == "all" else [int(word)]


def parse_case(path):
    name = os.path.splitext(os.path.basename(path))[0]
    case = Case(name=name)
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = shlex.split(line)
            key, args = words[0], words[1:]
            try:
                if key == "seconds":
                    case.seconds = float(args[0])
                elif key == "seed":
                    case.seed = int(args[0])
                elif key == "second_samples":
                    case.second_samples = int(args[0])
                    if case.second_samples % 128:
                        raise ValueError("a second holds whole frames of 128 samples")
                elif key == "chirp":
                    # chirp CONVERTER FREQUENCY AMPLITUDE RATE
                    for k in _converters(args[0]):
                        case.tones.append(Tone(k, float(args[1]), float(args[2]),
                                               rate=float(args[3])))
                elif key == "fade":
                    # fade CONVERTER FREQUENCY FROM TO AMPLITUDE, times in seconds
                    matched = [t for t in case.tones if t.converter in _converters(args[0])
                               and t.frequency == float(args[1])]
                    if not matched:
                        raise ValueError("fade of a tone that is not defined above it")
                    for tone in matched:
                        tone.fades.append((float(args[2]), float(args[3]), float(args[4])))
                elif key == "tone":
                    gate = int(args[4]) if len(args) > 4 else -1
                    for k in _converters(args[0]):
                        case.tones.append(Tone(k, float(args[1]), float(args[2]),
                                               float(args[3]) if len(args) > 3 else 0.0, gate))
                elif key == "noise":
                    for k in _converters(args[0]):
                        case.noise[k] = float(args[1])
                elif key == "wander":
                    for k in _converters(args[0]):
                        case.wander[k] = (float(args[1]), float(args[2]))
                elif key == "skew":
                    case.skew[int(args[0])] = float(args[1])
                elif key == "pps_skew":
                    case.pps_skew[int(args[0])] = float(args[1])
                elif key == "pps_phase":
                    case.pps_phase = [int(a) for a in args]
                    if any(p not in range(4) for p in case.pps_phase):
                        raise ValueError("phase outside 0..3")
                elif key == "frame_parity":
                    if args[0] not in ("random", "even", "odd"):
                        raise ValueError("frame_parity is random, even or odd")
                    case.frame_parity = args[0]
                elif key == "oscillator_ppm":
                    case.oscillator_ppm = float(args[0])
                elif key in ("reset", "drop", "ppm", "reference", "pps_off", "pps_on",
                             "host_reset"):
                    case.events.append((float(args[0]), [key] + args[1:]))
                elif key == "access":
                    # access SECOND BLOCK r|w ADDRESS DATA ERROR [MASK VALUE]
                    case.registers.append((float(args[0]), args[1], args[2],
                                           int(args[3], 16), int(args[4], 16), int(args[5])))
                    if len(args) == 8:
                        case.expect.append({"second": float(args[0]), "block": args[1],
                                            "address": int(args[3], 16),
                                            "mask": int(args[6], 16), "value": int(args[7], 16)})
                    elif len(args) != 6:
                        raise ValueError("access takes six or eight fields")
                elif key == "read":
                    # read ADDRESS COUNT MASK VALUE, through the control port after the
                    # quiet time: COUNT words from ADDRESS on, each VALUE under MASK
                    if len(args) != 4:
                        raise ValueError("read takes four fields")
                    address, count = int(args[0], 16), int(args[1])
                    if count < 1 or address + count > 0x10000:
                        raise ValueError("read of %d words from %04x" % (count, address))
                    case.reads.append((address, count, int(args[2], 16), int(args[3], 16)))
                elif key == "predict":
                    # predict SECOND SLOT OFFSET_HZ RATE_HZ_S, written to the host table
                    for word, value in enumerate(predict_words(float(args[2]),
                                                               float(args[3]))):
                        case.registers.append((float(args[0]), "bus", "w",
                                               PREDICT_TABLE + 8 * int(args[1]) + word,
                                               value, 0))
                elif key == "driver_tones":
                    # driver_tones MEMORY: the driver makes the tones over MEMORY
                    # samples of noise, as a run longer than its memory does
                    case.driver_memory = int(args[0])
                    if not 0 < case.driver_memory <= DRIVER_SAMPLES:
                        raise ValueError("the driver holds 1 to %d samples" % DRIVER_SAMPLES)
                elif key == "monitor_rates":
                    case.rate_interval = float(args[0])
                elif key == "set":
                    case.settings[args[0]] = args[1:]
                elif key == "check":
                    case.checks.extend(args)
                else:
                    raise ValueError("unknown keyword %s" % key)
            except (IndexError, ValueError) as error:
                raise SystemExit("%s:%d: %s" % (path, number, error))
    return case


PREDICT_TABLE = 0x1200            # BLOCK_SCHEDULER table, slot g at 8g
SUBBAND_RATE = 200e6 / 128


def predict_words(offset_hz, rate_hz_s):
    """The seven table words of a predict with phase 0 at its epoch."""
    from olr import dechirp
    phase, freq, rate, accel = dechirp.predict_from_physical(0.0, offset_hz, rate_hz_s, 0.0,
                                                             SUBBAND_RATE)
    rate &= (1 << 48) - 1
    accel &= (1 << 20) - 1
    return [phase & 0xFFFFFFFF, phase >> 32, freq & 0xFFFFFFFF, freq >> 32,
            rate & 0xFFFFFFFF, rate >> 32, accel]


# -----------------------------------------------------------------------------
# Converter timing
# -----------------------------------------------------------------------------
def converter_start(case, k):
    return LEAD_PS + case.skew[k]


def edge_time(case, k, n):
    """Rising edge of sample n at the pins, the formula of converter_driver.sv."""
    start = converter_start(case, k)
    amplitude, period = case.wander[k]
    phase = 0.7 * k
    ideal = start + n * SAMPLE_PS
    return ideal + amplitude * math.sin(2.0 * math.pi * (ideal - start) / (period * SAMPLE_PS)
                                        + phase)


def capture_instants(case, k, n):
    """The four 2.5 ns instants at which a capture samples its 1PPS ball in sample n
    and n+1, each a quarter period after a pair clock edge."""
    rise = edge_time(case, k, n)
    fall = rise + SAMPLE_PS / 2
    after = edge_time(case, k, n + 1)
    return [rise + SAMPLE_PS / 4, fall + SAMPLE_PS / 4, after + SAMPLE_PS / 4,
            after + SAMPLE_PS / 2 + SAMPLE_PS / 4]


def first_sample_at_or_after(case, k, at_ps):
    start = converter_start(case, k)
    n = max(0, int((at_ps - start) // SAMPLE_PS) - 2)
    while edge_time(case, k, n) < at_ps:
        n += 1
    return n


def plan_pps(case):
    """Place the 1PPS edge of each converter's ball at that converter's 2.5 ns
    phase of a word, just after a bit edge and so clear of the capture instants,
    and predict sample 0 by the pin rule (first sample at or after the edge).
    The phase stays fixed for a run, so every second holds exactly
    case.second_samples samples of every converter."""
    first = []
    for k in range(CONVERTERS):
        n = first_sample_at_or_after(case, k, time_ps(0) + case.pps_skew[k])
        first.append(n - n % 2)
    edges = []
    for second in range(int(math.floor(case.seconds)) + 1):
        balls, phases, planned = [], [], []
        for k in range(CONVERTERS):
            phase = case.pps_phase[k % len(case.pps_phase)]
            n = first[k] + second * case.second_samples
            edge = edge_time(case, k, n) + phase * SAMPLE_PS / 2 + PPS_AFTER_BIT_PS
            m = first_sample_at_or_after(case, k, edge)
            margin = min(abs(edge - t) for t in capture_instants(case, k, m - 1))
            if margin < MIN_MARGIN_PS:
                raise SystemExit("%s: 1PPS of second %d is %d ps from a capture instant of "
                                 "converter %d" % (case.name, second, margin, k))
            balls.append(int(round(edge)))
            phases.append(phase)
            planned.append(m)
        balls.append(FIRST_PPS_PS + second * SAMPLE_PS * case.second_samples
                     + int(case.pps_skew[4]))
        edges.append({"second": second, "balls": balls, "phase": phases, "sample0": planned})
    return edges


# -----------------------------------------------------------------------------
# Samples
# -----------------------------------------------------------------------------
def tone_wave(case, tone, edges, n):
    """One tone at converter samples n, gated, swept and faded as the case says."""
    k = tone.converter
    start = edges[tone.gate_second]["sample0"][k] if tone.gate_second >= 0 else 0
    t = (n - start) / 200e6
    wave = tone.amplitude * np.cos(2 * np.pi * (tone.frequency * t + tone.rate * t * t / 2)
                                   + tone.phase)
    wave[n < start] = 0.0
    second = (n - edges[0]["sample0"][k]) / case.second_samples
    for first, last, level in tone.fades:
        wave[(second >= first) & (second < last)] *= level / tone.amplitude
    return wave


def driver_tones(case, count):
    """Tones are generated in the driver when the run outlasts its stimulus memory,
    which then holds noise alone and repeats, or when the case asks for it."""
    return count > DRIVER_SAMPLES or case.driver_memory > 0


def converter_samples(case, edges, count):
    rng = np.random.default_rng(case.seed)
    live = driver_tones(case, count)
    count = min(count, case.driver_memory or DRIVER_SAMPLES)
    n = np.arange(count, dtype=np.float64)
    out = []
    for k in range(CONVERTERS):
        x = np.zeros(count)
        for tone in case.tones:
            if tone.converter == k and not live:
                x += tone_wave(case, tone, edges, n)
        if case.noise[k] > 0:
            x += rng.normal(0.0, case.noise[k], count)
        out.append(np.clip(np.round(x), -128, 127).astype(np.int64))
    return out


# -----------------------------------------------------------------------------
# Tones made in the converter driver
# -----------------------------------------------------------------------------
COSINE_BITS = 16                 # table index, top bits of the phase
COSINE_ONE = 1 << 16
LEVEL_ONE = 1 << 8               # tone level in 2^-8 LSB
TONE_SHIFT = 24
SAMPLE_HZ = 200e6


def cosine_table():
    k = np.arange(1 << COSINE_BITS)
    return np.round(COSINE_ONE * np.cos(2 * np.pi * k / (1 << COSINE_BITS))).astype(np.int64)


def driver_tone_words(case, edges):
    """Integer words of every tone: first sample, phase, frequency and rate in 2^-64
    cycle (per sample, per sample squared), level in 2^-8 LSB, and the fades as
    sample ranges. The phase of sample first + m is phase + frequency m +
    rate m (m - 1) / 2 modulo 2^64, which matches f t + r t^2 / 2."""
    words = []
    for index, tone in enumerate(case.tones):
        k = tone.converter
        first = edges[tone.gate_second]["sample0"][k] if tone.gate_second >= 0 else 0
        rate = tone.rate / SAMPLE_HZ ** 2
        frequency = tone.frequency / SAMPLE_HZ + rate / 2
        origin = edges[0]["sample0"][k]
        fades = [[origin + math.ceil(start * case.second_samples),
                  origin + math.ceil(stop * case.second_samples),
                  int(round(level * LEVEL_ONE))] for start, stop, level in tone.fades]
        words.append({"converter": k, "index": index, "first": first,
                      "phase": int(round(tone.phase / (2 * math.pi) * 2 ** 64)) % 2 ** 64,
                      "frequency": int(round(frequency * 2 ** 64)) % 2 ** 64,
                      "rate": int(round(rate * 2 ** 64)) % 2 ** 64,
                      "level": int(round(tone.amplitude * LEVEL_ONE)), "fades": fades})
    return words


def driver_samples(noise, tones, cosine, k, n):
    """Converter k's samples n as the driver makes them from its noise memory and
    the integer tone words."""
    n = np.asarray(n, dtype=np.int64)
    count = len(n)
    x = noise[n % len(noise)].astype(np.int64) << TONE_SHIFT
    for tone in tones:
        if tone["converter"] != k:
            continue
        on = n >= tone["first"]
        m = np.where(on, n - tone["first"], 0).astype(np.uint64)
        phase = (np.uint64(tone["phase"]) + np.uint64(tone["frequency"]) * m
                 + np.uint64(tone["rate"]) * ((m * (m - np.uint64(1))) >> np.uint64(1)))
        level = np.full(count, tone["level"], dtype=np.int64)
        for start, stop, faded in tone["fades"]:
            level[(n >= start) & (n < stop)] = faded
        wave = level * cosine[(phase >> np.uint64(64 - COSINE_BITS)).astype(np.int64)]
        x += np.where(on, wave, 0)
    x = (x + (1 << (TONE_SHIFT - 1))) >> TONE_SHIFT
    return np.clip(x, -128, 127)


# -----------------------------------------------------------------------------
# Schedule for tb_top
# -----------------------------------------------------------------------------
DOMAIN_BLOCK = {"chan": "capture", "dsp": "lane", "mem": "memory", "ctrl": "scheduler",
                "tx": "recorder", "rx": "network", "cap0": "capture", "cap1": "capture",
                "cap2": "capture", "cap3": "capture"}
HOST_RESET_BIT = {"cap0": 0, "cap1": 1, "cap2": 2, "cap3": 3, "chan": 4, "dsp": 5, "mem": 6,
                  "rx": 7, "tx": 8, "ctrl": 9}


def schedule_lines(case, edges, rng, live=False):
    lines = []

    def at(ps, text):
        lines.append((int(ps), text))

    for k in range(CONVERTERS):
        parity = {"even": 0, "odd": 1}.get(case.frame_parity, int(rng.integers(2)))
        amplitude, period = case.wander[k]
        at(0, "converter %d %d %.3f %.3f %.6f 0 %d"
           % (k, converter_start(case, k), amplitude, period, 0.7 * k, parity))
    at(0, "oscillator_ppm %.3f" % case.oscillator_ppm)
    if case.rate_interval > 0:
        at(0, "monitor_rates %d" % round(case.rate_interval * SECOND_PS))
    if live:
        for k in range(CONVERTERS):
            at(0, "wrap %d" % k)
        for tone in driver_tone_words(case, edges):
            at(0, "tone %d %d %d %016x %016x %016x %d"
               % (tone["converter"], tone["index"], tone["first"], tone["phase"],
                  tone["frequency"], tone["rate"], tone["level"]))
            for first, last, level in tone["fades"]:
                at(0, "fade %d %d %d %d %d" % (tone["converter"], tone["index"], first, last,
                                               level))
    for edge in edges:
        for ball, ps in enumerate(edge["balls"]):
            at(ps, "pps %d %d" % (ball, PPS_WIDTH_PS))

    for second, words in case.events:
        ps = time_ps(second)
        kind = words[0]
        if kind == "reset":
            # reset DOMAIN DURATION_US [BLOCK ADDRESS EXPECT_ERROR]
            domain, duration = words[1], float(words[2]) * 1e6
            extra = ""
            if len(words) > 3:
                extra = " %s %s %s" % (words[3], words[4], words[5])
            at(ps, "reset %s %.0f%s" % (domain, duration, extra))
        elif kind == "host_reset":
            mask = 0
            for domain in words[1:]:
                mask |= 1 << HOST_RESET_BIT[domain]
            at(ps, "access bus w 0010 %08x 0" % mask)
        elif kind == "drop":
            # drop CONVERTER DURATION_MS
            k, duration = int(words[1]), float(words[2]) * 1e9
            at(ps, "stop %d" % k)
            at(ps + duration, "start %d %d" % (k, int(rng.integers(2))))
        elif kind == "ppm":
            at(ps, "ppm %d %s" % (int(words[1]), words[2]))
        elif kind == "reference":
            at(ps, "reference %d" % (1 if words[1] == "on" else 0))
            if words[1] == "off":
                for k in range(CONVERTERS):
                    at(ps, "stop %d" % k)
            else:
                for k in range(CONVERTERS):
                    at(ps, "start %d %d" % (k, int(rng.integers(2))))
        elif kind == "pps_off":
            at(ps, "pps_run 0")
        elif kind == "pps_on":
            at(ps, "pps_run 1")

    for second, block, direction, address, data, error in case.registers:
        at(time_ps(second), "access %s %s %04x %08x %d" % (block, direction, address, data, error))

    at(time_ps(case.seconds), "end")
    lines.sort(key=lambda item: item[0])
    return ["%d %s" % item for item in lines]


# -----------------------------------------------------------------------------
# Host requests through the PHY
# -----------------------------------------------------------------------------
def phy_lines(case, requests):
    """requests: (time in ps, frame bytes with FCS) from the control model."""
    from olr import packets
    lines = []
    for at_ps, frame in requests:
        lines.append("%d %s" % (at_ps, (packets.PREAMBLE + frame).hex()))
    return lines


def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    rng = np.random.default_rng(case.seed + 1000)
    edges = plan_pps(case)
    earliest = min(converter_start(case, k) for k in range(CONVERTERS))
    count = int((time_ps(case.seconds) - earliest) // SAMPLE_PS) + 4096
    live = driver_tones(case, count)
    if live and not case.driver_memory and case.second_samples == SAMPLES_PER_SECOND_SIMULATION:
        raise SystemExit("%s: %d samples per converter, the driver holds %d"
                         % (case.name, count, DRIVER_SAMPLES))
    samples = converter_samples(case, edges, count)
    run_samples, count = count, len(samples[0])
    if live:
        with open(os.path.join(directory, "cosine.hex"), "w") as handle:
            handle.write("".join("%08x\n" % (v & 0xFFFFFFFF) for v in cosine_table()))
    for k in range(CONVERTERS):
        with open(os.path.join(directory, "adc%d.hex" % k), "w") as handle:
            handle.write("\n".join("%02x" % (v & 0xFF) for v in samples[k]))
            handle.write("\n")
    schedule = schedule_lines(case, edges, rng, live)
    # a short run ends before the host's arms for second 1 are due
    accesses = sum(1 for line in schedule
                   if line.split()[1] in ("access", "reset") and len(line.split()) == 7
                   and int(line.split()[0]) < time_ps(case.seconds))
    with open(os.path.join(directory, "schedule.txt"), "w") as handle:
        handle.write("\n".join(schedule) + "\n")
    with open(os.path.join(directory, "plan.json"), "w") as handle:
        json.dump({"case": case.name, "edges": edges, "samples": count, "accesses": accesses,
                   "second_samples": case.second_samples, "driver_tones": live,
                   "run_samples": run_samples,
                   "driver_words": driver_tone_words(case, edges) if live else [],
                   "expect": [dict(e, time=time_ps(e["second"])) for e in case.expect],
                   "reads": case.reads,
                   "settings": case.settings, "checks": case.checks,
                   "skew": case.skew, "wander": case.wander,
                   "tones": [[t.converter, t.frequency, t.amplitude, t.phase, t.gate_second]
                             for t in case.tones],
                   "sweeps": [[t.converter, t.frequency, t.rate, t.fades] for t in case.tones]},
                  handle, indent=1)
    return edges, samples
