# =============================================================================
# decimator.py : decimator lanes, bit-exact model and filter design
# =============================================================================

import argparse
import math
import sys

import numpy as np
from scipy.optimize import linprog

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
SUB_BITS = 18
SAMPLE_MIN = -(1 << (SUB_BITS - 1))
SAMPLE_MAX = (1 << (SUB_BITS - 1)) - 1
LANE_SLOTS = 32
SECOND_TAG_BITS = 8
TAG_BITS = 4

SUBBAND_RATE = 1_562_500
LEGAL_D = [1, 2, 4, 10, 20, 50, 100, 250, 500, 1250, 2500]

CIC_STAGES = 5
CIC_TOP = 71                               # top-aligned register MSB + 1
INTEGRATOR_BITS = [66, 56, 46, 37, 28]
COMB_BITS = [24, 23, 22, 21, 21]
CIC_OUT_SHIFT = COMB_BITS[-1] - SUB_BITS   # comb output to 18 bits
INTEGRATOR_DELAY = CIC_STAGES - 1          # old-value integrator pipeline
PRE_AVERAGE = True

HALFBAND_TAPS = 27
FIR_TAPS = 23
COEF_BITS = 18
COEF_FRAC = 16
PASS_FRACTION = 0.4                        # of the output rate, each side
FIR_RIPPLE = 0.02                          # linear, design bound


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def ceil_log2(value):
    return (value - 1).bit_length()


# -----------------------------------------------------------------------------
# Filter design
# -----------------------------------------------------------------------------
def cic_response(f, rate, pre):
    """Magnitude of the pre-average and CIC at f cycles per input sample."""
    f = np.asarray(f, dtype=float)
    s = np.sin(np.pi * f)
    with np.errstate(invalid="ignore", divide="ignore"):
        h = np.where(np.abs(s) < 1e-15, 1.0, np.sin(np.pi * f * rate) / (rate * s))
    h = np.abs(h) ** CIC_STAGES
    if pre:
        h = h * np.abs(np.cos(np.pi * f))
    return h


def halfband_design():
    # Even taps from a 14-tap type II lowpass at twice the rate, so that the
    # centre tap is 0.5 and every other odd tap is exactly zero.
    from scipy.signal import remez
    branch = remez(HALFBAND_TAPS // 2 + 1, [0, PASS_FRACTION], [1], fs=1)
    return 0.5 * branch


def fir_design(rate, pre, gain):
    """Symmetric FIR by 2 behind the CIC, minimax stopband with a ripple bound."""
    half = (FIR_TAPS - 1) // 2
    grid_pass = np.linspace(0.0, PASS_FRACTION / 2, 400)
    grid_stop = np.linspace(0.5 - PASS_FRACTION / 2, 0.5, 400)

    def basis(nu):
        k = np.arange(half + 1)
        b = 2 * np.cos(2 * np.pi * np.outer(nu, k))
        b[:, 0] = 1
        return b

    passband = (gain * cic_response(grid_pass / rate, rate, pre))[:, None] * basis(grid_pass)
    stopband = (gain * cic_response(grid_stop / rate, rate, pre))[:, None] * basis(grid_stop)
    rows, bounds = [], []
    for row in passband:
        rows += [np.r_[row, 0], np.r_[-row, 0]]
        bounds += [1 + FIR_RIPPLE, -(1 - FIR_RIPPLE)]
    for row in stopband:
        rows += [np.r_[row, -1], np.r_[-row, -1]]
        bounds += [0, 0]
    cost = np.zeros(half + 2)
    cost[-1] = 1
    result = linprog(cost, A_ub=np.array(rows), b_ub=np.array(bounds),
                     bounds=[(None, None)] * (half + 2), method="highs")
    if result.status != 0:
        raise RuntimeError("FIR design failed for R = %d: %s" % (rate, result.message))
    g = result.x[:-1]
    return np.r_[g[:0:-1], g[0], g[1:]]


def quantize_pairs(taps):
    """Stored coefficients: pairs doubled for the halving pre-adder, centre as is."""
    n = len(taps)
    pairs = [int(round(2 * taps[j] * (1 << COEF_FRAC))) for j in range(n // 2)]
    centre = [int(round(taps[n // 2] * (1 << COEF_FRAC)))] if n % 2 else []
    for c in pairs + centre:
        if not -(1 << (COEF_BITS - 1)) <= c < (1 << (COEF_BITS - 1)):
            raise ValueError("coefficient %d out of range" % c)
    return pairs + centre


def taps_from_stored(stored, n):
    half = n // 2
    taps = np.zeros(n)
    for j in range(half):
        taps[j] = taps[n - 1 - j] = stored[j] / 2 / (1 << COEF_FRAC)
    if n % 2:
        taps[half] = stored[half] / (1 << COEF_FRAC)
    return taps


class Setting:
    """Everything that one decimation factor fixes."""

    def __init__(self, decimation):
        if decimation not in LEGAL_D:
            raise ValueError("illegal decimation %d" % decimation)
        self.decimation = decimation
        self.rate = decimation // 2 if decimation >= 4 else 1
        self.pre = decimation >= 4 and self.rate % 2 == 0 and PRE_AVERAGE
        if decimation == 1:
            self.mode, self.period, self.offset = "bypass", 1, 0
            self.delay, self.span, self.coefficients = 0, 1, []
        elif decimation == 2:
            self.mode, self.period, self.offset = "halfband", 2, HALFBAND_TAPS // 2
            self.delay, self.span = HALFBAND_TAPS // 2, HALFBAND_TAPS
            self.coefficients = quantize_pairs(halfband_design())
        else:
            r = self.rate
            self.mode, self.period = "cic", r
            self.growth = ceil_log2(r ** CIC_STAGES)
            self.top = SUB_BITS + self.pre + self.growth
            self.shift = CIC_TOP - self.top
            self.gain = r ** CIC_STAGES / 2 ** self.growth
            twice_centre = 2 * INTEGRATOR_DELAY + self.pre + CIC_STAGES * (r - 1)
            if twice_centre % 2:
                raise ValueError("CIC centre is not a whole input sample at D = %d"
                                 % decimation)
            self.offset = twice_centre // 2
            self.delay = self.offset + r * (FIR_TAPS - 1) // 2
            self.span = (INTEGRATOR_DELAY + self.pre + CIC_STAGES * (r - 1) + 1
                         + r * (FIR_TAPS - 1))
            self.coefficients = quantize_pairs(fir_design(r, self.pre, self.gain))

    # total linear response, for the sweep
    def response(self, f):
        f = np.asarray(f, dtype=float)
        if self.mode == "bypass":
            return np.ones_like(f)
        if self.mode == "halfband":
            even = taps_from_stored(self.coefficients, 14)
            taps = np.zeros(HALFBAND_TAPS)
            taps[0::2] = even
            taps[HALFBAND_TAPS // 2] = 0.5
            return np.abs(np.exp(-2j * np.pi * np.outer(f, np.arange(HALFBAND_TAPS))) @ taps)
        taps = taps_from_stored(self.coefficients, FIR_TAPS)
        fir = np.abs(np.exp(-2j * np.pi * np.outer(f * self.rate, np.arange(FIR_TAPS)))
                     @ taps)
        return self.gain * cic_response(f, self.rate, self.pre) * fir

    def impulse(self):
        """Total impulse response at the input rate, pipeline delay included."""
        if self.mode == "bypass":
            return np.array([1.0])
        if self.mode == "halfband":
            even = taps_from_stored(self.coefficients, 14)
            taps = np.zeros(HALFBAND_TAPS)
            taps[0::2] = even
            taps[HALFBAND_TAPS // 2] = 0.5
            return taps
        h = np.ones(1)
        if self.pre:
            h = np.convolve(h, [1.0, 1.0])
        for _ in range(CIC_STAGES):
            h = np.convolve(h, np.ones(self.rate))
        h = np.r_[np.zeros(INTEGRATOR_DELAY), h] / ((1 + self.pre) * 2 ** self.growth)
        fir = np.zeros(self.rate * (FIR_TAPS - 1) + 1)
        fir[::self.rate] = taps_from_stored(self.coefficients, FIR_TAPS)
        return np.convolve(h, fir)


SETTINGS = {}


def setting(decimation):
    if decimation not in SETTINGS:
        SETTINGS[decimation] = Setting(decimation)
    return SETTINGS[decimation]


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
def figures(decimation, points=801):
    """Ripple (dB peak to peak) over the central 80% and the worst alias (dB),
    each alias taken against the response where it lands."""
    s = setting(decimation)
    fo = 1.0 / decimation
    band = np.linspace(-PASS_FRACTION * fo, PASS_FRACTION * fo, points)
    passband = s.response(band)
    ripple = 20 * np.log10(passband.max() / passband.min())
    if decimation == 1:
        return ripple, -math.inf
    shifts = np.arange(-(decimation // 2), decimation // 2 + 1)
    shifts = shifts[shifts != 0]
    f = band[None, :] + fo * shifts[:, None]
    keep = (f > -0.5) & (f <= 0.5)
    alias = np.zeros_like(f)
    alias[keep] = s.response(f[keep])
    worst = (alias / passband[None, :]).max()
    return ripple, 20 * np.log10(worst)


def centre(decimation):
    h = setting(decimation).impulse()
    return float((np.arange(len(h)) * h).sum() / h.sum())


def sweep(out=sys.stdout):
    out.write("%6s %8s %10s %10s %10s %10s %8s\n"
              % ("D", "mode", "ripple dB", "alias dB", "centre", "delay", "span"))
    for d in LEGAL_D:
        s = setting(d)
        ripple, alias = figures(d)
        out.write("%6d %8s %10.3f %10.1f %10.3f %10d %8d\n"
                  % (d, s.mode, ripple, alias, centre(d), s.delay, s.span))


# -----------------------------------------------------------------------------
# Bit-exact lane
# -----------------------------------------------------------------------------
class Slot:
    def __init__(self):
        self.primed = False

    def prime(self, tag):
        self.primed = True
        self.previous = (0, 0)
        self.integrators = [[0] * CIC_STAGES for _ in range(2)]
        self.combs = [[0] * CIC_STAGES for _ in range(2)]
        self.odd = [(0, 0)] * 7
        self.history = [(0, 0)] * FIR_TAPS
        self.valid_count = 0
        self.tag_count = 0
        self.tag_out = self.tag_pending = tag


def integrate(state, sample, shift):
    first = sample << (shift - (CIC_TOP - INTEGRATOR_BITS[0])) \
        if shift >= CIC_TOP - INTEGRATOR_BITS[0] \
        else sample >> (CIC_TOP - INTEGRATOR_BITS[0] - shift)
    old = list(state)
    state[0] = wrap(old[0] + first, INTEGRATOR_BITS[0])
    for k in range(1, CIC_STAGES):
        step = old[k - 1] >> (INTEGRATOR_BITS[k - 1] - INTEGRATOR_BITS[k])
        state[k] = wrap(old[k] + step, INTEGRATOR_BITS[k])
    return state[-1]


def comb(state, value):
    value = wrap(value >> (INTEGRATOR_BITS[-1] - COMB_BITS[0]), COMB_BITS[0])
    for k in range(CIC_STAGES):
        out = wrap(value - state[k], COMB_BITS[k])
        state[k] = value
        value = out
        if k + 1 < CIC_STAGES:
            value = wrap(value >> (COMB_BITS[k] - COMB_BITS[k + 1]), COMB_BITS[k + 1])
    return saturate((value + (1 << (CIC_OUT_SHIFT - 1))) >> CIC_OUT_SHIFT)


def fir(history, coefficients, centre_sample=None):
    """history[0] newest; returns (i, q)."""
    n = len(history)
    result = []
    for part in range(2):
        acc = 0
        for j in range(n // 2):
            acc += coefficients[j] * ((history[j][part] + history[n - 1 - j][part]) >> 1)
        if n % 2:
            acc += coefficients[n // 2] * history[n // 2][part]
        if centre_sample is not None:
            acc += centre_sample[part] << (COEF_FRAC - 1)
        result.append(saturate((acc + (1 << (COEF_FRAC - 1))) >> COEF_FRAC))
    return tuple(result)


class Lane:
    """One decimator lane; feed mix words in order, collect dec words."""

    def __init__(self, frames_per_second, channelizer_delay, decimation=1):
        self.frames = frames_per_second
        self.channelizer_delay = channelizer_delay
        self.pending = decimation
        self.active = decimation
        self.synced = False
        self.frame = None
        self.slots = [Slot() for _ in range(LANE_SLOTS)]

    def set_decimation(self, decimation):
        setting(decimation)
        self.pending = decimation

    def reset(self):
        """dsp reset: the requested D is kept and is in force from the reset on."""
        self.active = self.pending
        self.synced = False
        self.frame = None
        self.slots = [Slot() for _ in range(LANE_SLOTS)]

    def _sync(self):
        s = setting(self.active)
        t = -self.channelizer_delay
        self.phase = (t - s.offset) % s.period
        self.parity = ((t - s.offset) // s.period) % 2
        first = -((s.delay - t) // s.decimation)         # ceil((t - delay) / D)
        self.per_second = self.frames // s.decimation
        self.seconds = first // self.per_second
        self.index = first - self.seconds * self.per_second

    def _advance(self):
        s = setting(self.active)
        self.phase += 1
        if self.phase == s.period:
            self.phase = 0
            self.parity ^= 1

    def _frame_start(self, frame):
        if frame == 0:
            if not self.synced or self.pending != self.active:
                for slot in self.slots:
                    slot.primed = False
            self.active = self.pending
            self.synced = True
            self._sync()
        elif self.synced and frame == (self.frame + 1) % self.frames:
            if self.job_frame:
                self.index += 1
                if self.index == self.per_second:
                    self.index = 0
                    self.seconds += 1
            self._advance()
        else:
            self.synced = False
            for slot in self.slots:
                slot.primed = False
        self.frame = frame
        s = setting(self.active)
        self.bank_frame = self.phase == 0
        self.job_frame = self.bank_frame and (s.mode != "cic" or self.parity == 1)

    def step(self, word):
        if word["first"]:
            self._frame_start(word["frame"])
        if not self.synced:
            return None
        s = setting(self.active)
        position = word["position"]
        # Pruning leaves every input in the low bits of the integrators for
        # good, so an invalid word enters as zero to keep its data out of
        # later valid outputs.
        sample = (word["i"], word["q"]) if word["valid"] else (0, 0)
        second = word["second"]
        label = ((second + self.seconds) % (1 << SECOND_TAG_BITS), self.index)

        if s.mode == "bypass":
            if not self.job_frame:
                return None
            return dict(position=position, second=label[0], index=label[1],
                        decimation=s.decimation, tag=word["tag"], valid=int(word["valid"]),
                        i=sample[0], q=sample[1])

        slot = self.slots[position]
        if not slot.primed:
            slot.prime(word["tag"])
            slot.valid_count = s.span
        elif not word["valid"]:
            slot.valid_count = s.span
        elif slot.valid_count:
            slot.valid_count -= 1
        if word["tag"] != slot.tag_pending:
            slot.tag_pending = word["tag"]
            slot.tag_count = s.span - 1
        elif slot.tag_count:
            slot.tag_count -= 1
        if slot.tag_count == 0:
            slot.tag_out = slot.tag_pending

        out = None
        if s.mode == "halfband":
            if self.bank_frame:
                slot.history = [sample] + slot.history[:13]
                data = fir(slot.history[:14], s.coefficients, slot.odd[6])
                out = data
            else:
                slot.odd = [sample] + slot.odd[:6]
        else:
            cic_out = None
            for part in range(2):
                u = sample[part] + slot.previous[part] if s.pre else sample[part]
                last = integrate(slot.integrators[part], u, s.shift)
                if self.bank_frame:
                    value = comb(slot.combs[part], last)
                    cic_out = (value,) if cic_out is None else cic_out + (value,)
            slot.previous = sample
            if self.bank_frame:
                slot.history = [cic_out] + slot.history[:FIR_TAPS - 1]
                if self.job_frame:
                    out = fir(slot.history, s.coefficients)
        if out is None or not self.job_frame:
            return None
        return dict(position=position, second=label[0], index=label[1],
                    decimation=s.decimation, tag=slot.tag_out,
                    valid=int(slot.valid_count == 0), i=out[0], q=out[1])


def run_lane(words, frames_per_second, channelizer_delay, decimation):
    lane = Lane(frames_per_second, channelizer_delay, decimation)
    outputs = []
    for word in words:
        out = lane.step(word)
        if out is not None:
            outputs.append(out)
    return outputs


CHANNELIZER_DELAY = 0


def decimate(lanes, decimation, frames_per_second=None, channelizer_delay=None):
    """Whole-stream entry point: lanes are two lists of mix words. Returns
    {(second, index): ({slot: (i, q)}, invalid mask over slots)}."""
    if frames_per_second is None:
        from olr import stimulus
        frames_per_second = stimulus.SAMPLES_PER_SECOND // 128
    if channelizer_delay is None:
        channelizer_delay = CHANNELIZER_DELAY
    instants = {}
    for lane_number, words in enumerate(lanes):
        for out in run_lane(words, frames_per_second, channelizer_delay, decimation):
            key = (out["second"], out["index"])
            samples, invalid = instants.setdefault(key, ({}, 0))
            slot = 2 * out["position"] + lane_number
            samples[slot] = (out["i"], out["q"])
            if not out["valid"]:
                invalid |= 1 << slot
            instants[key] = (samples, invalid)
    return instants



# -----------------------------------------------------------------------------
# Engine schedule
# -----------------------------------------------------------------------------
BANKS = 5
HALFBAND_CYCLES = 3
FIR_CYCLES = 5


def engine_schedule(taps, cycles):
    """Place every symmetric pair of a job on the five multipliers.

    Multipliers 0 and 2 take the I and Q products of one pair, 1 and 3 of a
    second pair, and 4 takes the I and then the Q product of the pairs left
    over, whose words wait in two hold registers. Each bank is read at most
    once a cycle; a tap j lives in the bank of class j mod 5."""
    half = taps // 2
    items = [(j, taps - 1 - j) for j in range(half)] + ([(half, half)] if taps % 2 else [])
    spare = len(items) - 2 * cycles

    def classes(item):
        return {w % BANKS for w in set(item)}

    def place_spare(assign, used, chosen):
        for order in itertools_permutations(range(cycles), 2 * len(chosen)):
            uses = [(order[2 * t], order[2 * t + 1]) for t in range(len(chosen))]
            if any(a >= b for a, b in uses):
                continue
            if any(uses[t][0] <= uses[t - 1][1] - 1 for t in range(1, len(uses))):
                continue
            taken = [set(u) for u in used]
            reads = {}
            for t, i in enumerate(chosen):
                for w in sorted(set(items[i])):
                    for k in range(uses[t][0], (uses[t - 1][1] - 1 if t else -1), -1):
                        if w % BANKS not in taken[k]:
                            taken[k].add(w % BANKS)
                            reads[(i, w)] = k
                            break
                    else:
                        break
            if len(reads) == sum(len(set(items[i])) for i in chosen):
                return uses, reads
        return None

    for chosen in itertools_combinations(range(len(items)), spare):
        full = [i for i in range(len(items)) if i not in chosen]

        def search(n, assign, used):
            if n == len(full):
                return place_spare(assign, used, chosen)
            i = full[n]
            for k in range(cycles):
                if sum(1 for x in assign.values() if x == k) >= 2:
                    continue
                if used[k] & classes(items[i]) or \
                        len(classes(items[i])) < len(set(items[i])):
                    continue
                assign[i] = k
                used[k] |= classes(items[i])
                found = search(n + 1, assign, used)
                if found:
                    return found
                del assign[i]
                used[k] -= classes(items[i])
            return None

        assign = {}
        found = search(0, assign, [set() for _ in range(cycles)])
        if found:
            uses, reads = found
            return items, assign, list(chosen), uses, reads
    raise RuntimeError("no engine schedule for %d taps in %d cycles" % (taps, cycles))


def itertools_permutations(values, count):
    import itertools
    return itertools.permutations(values, count)


def itertools_combinations(values, count):
    import itertools
    return itertools.combinations(values, count)


def engine_table(taps, cycles):
    """Per cycle: tap read in each bank class, the two full pairs and the spare
    multiplier's operands, component and pair."""
    items, assign, chosen, uses, reads = engine_schedule(taps, cycles)
    rows = []
    for k in range(cycles):
        row = dict(read=[None] * BANKS, full=[], spare=None, load=[7, 7])
        for i, kk in sorted(assign.items()):
            if kk == k:
                a, b = items[i]
                row["read"][a % BANKS] = a
                row["read"][b % BANKS] = b
                row["full"].append((a % BANKS, b % BANKS, i))
        for (i, w), kk in reads.items():
            if kk == k:
                row["read"][w % BANKS] = w
                t = chosen.index(i)
                if uses[t][1] > k:
                    for part, word in enumerate(items[i]):
                        if word == w:
                            row["load"][part] = w % BANKS
        for t, i in enumerate(chosen):
            if k in uses[t]:
                a, b = items[i]
                source = [(w % BANKS) if reads[(i, w)] == k else 7 for w in (a, b)]
                row["spare"] = (source[0], source[1], uses[t].index(k), i)
        rows.append(row)
    return rows


# -----------------------------------------------------------------------------
# Generated tables
# -----------------------------------------------------------------------------
def table_package(out=sys.stdout):
    tables = [engine_table(14, HALFBAND_CYCLES), engine_table(FIR_TAPS, FIR_CYCLES)]
    for rows in tables:
        rows += [dict(read=[None] * BANKS, full=[], spare=None, load=[7, 7])] \
            * (FIR_CYCLES - len(rows))

    def field(name, width, values):
        out.write("  localparam logic [%d:0] %s = {\n" % (2 * FIR_CYCLES * width - 1, name))
        out.write(",\n".join("    {" + ", ".join(values(rows, k) for k in reversed(range(FIR_CYCLES)))
                             + "}" for rows in reversed(tables)))
        out.write("\n  };\n\n")

    rule = "// " + "=" * 76 + "\n"
    out.write(rule)
    out.write("// decimator_pkg.sv : decimator settings, coefficients and engine schedule\n")
    out.write(rule + "\n")
    out.write("// Generated by: cd model && python3 -m olr.decimator package "
              "> ../rtl/decimator/decimator_pkg.sv\n\n")
    out.write("package decimator_pkg;\n\n")
    out.write("  localparam int SETTINGS    = %d;\n" % len(LEGAL_D))
    out.write("  localparam int CIC_TOP     = %d;\n" % CIC_TOP)
    out.write("  localparam int COEF_FRAC   = %d;\n" % COEF_FRAC)
    out.write("  localparam int BANKS       = %d;\n" % BANKS)
    out.write("  localparam int CYCLES      = %d;\n\n" % FIR_CYCLES)
    out.write("  // Every table lists its last entry first, so that entry k lies k entries\n")
    out.write("  // up from bit 0. Reads index a packed copy and build no index arithmetic.\n\n")

    out.write("  // " + "-" * 74 + "\n  // Settings by factor\n  // " + "-" * 74 + "\n")
    out.write("  localparam logic [1:0] MODE_BYPASS = 2'd0, MODE_HALFBAND = 2'd1, MODE_CIC = 2'd2;\n\n")
    out.write("  typedef struct packed {\n")
    out.write("    logic [11:0] decimation;\n    logic [1:0]  mode;\n")
    out.write("    logic [10:0] period;\n    logic        pre;\n    logic [5:0]  shift;\n")
    out.write("    logic [15:0] offset;\n    logic [15:0] delay;\n    logic [15:0] span;\n")
    out.write("  } setting_t;\n\n")
    out.write("  localparam int SETTING_BITS = $bits(setting_t);\n\n")
    out.write("  localparam logic [SETTINGS*SETTING_BITS-1:0] SETTING_TABLE = {\n")
    rows = []
    for d in LEGAL_D:
        st = setting(d)
        mode = {"bypass": 0, "halfband": 1, "cic": 2}[st.mode]
        rows.insert(0, "    {12'd%-4d, 2'd%d, 11'd%-4d, 1'b%d, 6'd%-2d, 16'd%-5d, 16'd%-5d, 16'd%-5d}"
                    % (d, mode, st.period, int(st.pre), getattr(st, "shift", 0),
                       st.offset, st.delay, st.span))
    out.write(",\n".join(rows) + "\n  };\n\n")
    out.write("  function automatic setting_t setting_of(input int k);\n")
    out.write("    logic [SETTINGS-1:0][SETTING_BITS-1:0] rows;\n")
    out.write("    rows = SETTING_TABLE;\n    return rows[k];\n  endfunction\n\n")
    out.write("  // Single fields of a row\n")
    out.write("  /* verilator lint_off UNUSEDSIGNAL */\n")
    for name, width in [("decimation", 12), ("mode", 2), ("period", 11), ("shift", 6),
                        ("offset", 16), ("delay", 16)]:
        out.write("  function automatic logic [%d:0] setting_%s(input int k);\n" % (width - 1, name))
        out.write("    setting_t row;\n    row = setting_of(k);\n    return row.%s;\n" % name)
        out.write("  endfunction\n\n")
    out.write("  /* verilator lint_on UNUSEDSIGNAL */\n\n")

    out.write("  // " + "-" * 74 + "\n  // Engine schedule, half-band then FIR, by cycle\n  // "
              + "-" * 74 + "\n")
    for name, width, kind in [("schedule_class", 3, "logic [2:0]"), ("schedule_flag", 1, "logic")]:
        out.write("  function automatic %s %s(input logic [%d:0] entries, input logic mode,\n"
                  % (kind, name, 2 * FIR_CYCLES * width - 1))
        out.write("  %s input logic [2:0] step);\n" % (" " * (len(kind) + len(name) + 20)))
        types = ["logic [1:0][%d:0]" % (FIR_CYCLES * width - 1),
                 "logic [CYCLES-1:0]" + ("[%d:0]" % (width - 1) if width > 1 else "")]
        size = max(len(kind) for kind in types)
        out.write("    %-*s by_mode;\n    %-*s by_step;\n" % (size, types[0], size, types[1]))
        out.write("    by_mode = entries;\n    by_step = by_mode[mode];\n    return by_step[step];\n")
        out.write("  endfunction\n\n")
    out.write("  // Tap read in each bank class, 31 for none\n")
    field("READ_TAP", 25, lambda rows, k: "{" + ", ".join(
        "5'd%d" % (31 if t is None else t) for t in reversed(rows[k]["read"])) + "}")

    def full(rows, k, n, part):
        f = rows[k]["full"]
        return "3'd%d" % (f[n][part] if n < len(f) else 7)
    out.write("  // Bank classes of the two pairs on multipliers 0 and 2, 1 and 3\n")
    field("PAIR0_A", 3, lambda rows, k: full(rows, k, 0, 0))
    field("PAIR0_B", 3, lambda rows, k: full(rows, k, 0, 1))
    field("PAIR1_A", 3, lambda rows, k: full(rows, k, 1, 0))
    field("PAIR1_B", 3, lambda rows, k: full(rows, k, 1, 1))

    def spare(rows, k, part):
        sp = rows[k]["spare"]
        if part < 2:
            return "3'd%d" % (sp[part] if sp else 7)
        if part == 2:
            return "1'b%d" % (1 if sp else 0)
        return "1'b%d" % (sp[2] if sp else 0)
    out.write("  // Multiplier 4: operand classes (7 from the hold registers), enable, Q\n")
    field("SPARE_A", 3, lambda rows, k: spare(rows, k, 0))
    field("SPARE_B", 3, lambda rows, k: spare(rows, k, 1))
    field("SPARE_ON", 1, lambda rows, k: spare(rows, k, 2))
    field("SPARE_Q", 1, lambda rows, k: spare(rows, k, 3))
    out.write("  // Hold register loads, 7 for none\n")
    field("LOAD_A", 3, lambda rows, k: "3'd%d" % rows[k]["load"][0])
    field("LOAD_B", 3, lambda rows, k: "3'd%d" % rows[k]["load"][1])

    out.write("  // " + "-" * 74 + "\n  // Coefficients by factor and cycle: multiplier 4, pair 1, pair 0\n  // "
              + "-" * 74 + "\n")
    out.write("  localparam logic [54*SETTINGS*CYCLES-1:0] COEFFICIENT = {\n")
    rows = []
    for d in LEGAL_D:
        st = setting(d)
        words = []
        for k in range(FIR_CYCLES):
            table = tables[0 if st.mode == "halfband" else 1]
            row = table[k]
            items = [row["full"][0][2] if len(row["full"]) > 0 else None,
                     row["full"][1][2] if len(row["full"]) > 1 else None,
                     row["spare"][3] if row["spare"] else None]
            values = [st.coefficients[i] if (i is not None and st.coefficients) else 0
                      for i in items]
            word = 0
            for n, v in enumerate(values):
                word |= (v & 0x3FFFF) << (18 * n)
            words.append("54'h%014x" % word)
        rows.insert(0, "    {" + ", ".join(reversed(words)) + "}")
    out.write(",\n".join(rows) + "\n  };\n\n")
    out.write("  function automatic logic [53:0] coefficient_of(input int setting, input int step);\n")
    out.write("    logic [SETTINGS-1:0][54*CYCLES-1:0] by_setting;\n")
    out.write("    logic [CYCLES-1:0][53:0]            by_step;\n")
    out.write("    by_setting = COEFFICIENT;\n    by_step    = by_setting[setting];\n")
    out.write("    return by_step[step];\n  endfunction\n\n")
    out.write("endpackage\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m olr.decimator")
    parser.add_argument("command", choices=["sweep", "package"])
    parser.add_argument("--stages", type=int, default=CIC_STAGES,
                        help="CIC stages for the sweep (the RTL has 5)")
    args = parser.parse_args(argv)
    if args.command == "sweep":
        if args.stages != CIC_STAGES:
            # Alternative for comparison only, no pre-average and a whole-sample centre
            globals().update(CIC_STAGES=args.stages, PRE_AVERAGE=False,
                             INTEGRATOR_DELAY=0)
        sweep()
    else:
        table_package()


if __name__ == "__main__":
    main()
