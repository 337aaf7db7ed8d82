# =============================================================================
# channelizer.py : bit-exact polyphase channelizer model
# =============================================================================

import argparse
import os
from dataclasses import dataclass

import numpy as np

from olr import filters

BRANCHES = filters.BRANCHES
TAPS = filters.TAPS_PER_BRANCH
POINTS = BRANCHES // 2                 # complex FFT length, samples per frame cycle
SUBBANDS = 64
SUB_BITS = 18
FRAME_BITS = 21
TWIDDLE_ONE = 1 << 16                  # Q16 twiddles

# Pipeline, in chan cycles after the input register (see the RTL)
CHAIN_DEPTH = 38                       # input register to output register
LATENCY = BRANCHES - 1 + CHAIN_DEPTH   # frame start to subband 0, input register to output register
PORT_LATENCY = LATENCY + 1             # input port to output port
HISTORY_TAP = (LATENCY - 2) // 64
BLANK_CYCLES = LATENCY + 62
LABEL_DELAY = LATENCY - 1              # frame start line, stage A to the output register input


class RangeError(ArithmeticError):
    pass


# -----------------------------------------------------------------------------
# Fixed-point helpers
# -----------------------------------------------------------------------------
def check(values, bits, name):
    values = np.asarray(values, dtype=np.int64)
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    if values.size and (values.min() < low or values.max() > high):
        raise RangeError(f"{name} exceeds {bits} bits: {values.min()} .. {values.max()}")
    return values


def round_shift(values, shift):
    values = np.asarray(values, dtype=np.int64)
    return (values + (1 << (shift - 1))) >> shift


def saturate(values, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(values, -high - 1, high)


def bit_reverse(value, bits=6):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def _twiddle(angle):
    return (np.round(TWIDDLE_ONE * np.cos(angle)).astype(np.int64),
            np.round(TWIDDLE_ONE * np.sin(angle)).astype(np.int64))


def twiddle_first():
    """W64^(n3 (k1 + 2 k2)) by stream index k1.k2.n3 after the second stage."""
    index = np.arange(POINTS)
    exponent = (index & 15) * ((index >> 5 & 1) + 2 * (index >> 4 & 1))
    cos, sin = _twiddle(2 * np.pi * exponent / POINTS)
    return cos, -sin


def twiddle_second():
    """W64^(4 n3 (k1 + 2 k2)) by stream index modulo 16 after the fourth stage."""
    index = np.arange(16)
    exponent = 4 * (index & 3) * ((index >> 3 & 1) + 2 * (index >> 2 & 1))
    cos, sin = _twiddle(2 * np.pi * exponent / POINTS)
    return cos, -sin


def twiddle_split():
    """-j W128^k for the real-FFT split."""
    cos, sin = _twiddle(2 * np.pi * np.arange(SUBBANDS) / BRANCHES)
    return -sin, -cos


def coefficient_words():
    """Per input cycle c, coefficient of tap t and sample e at [18 (2t + e)]."""
    coefficients = filters.quantize()
    words = []
    for cycle in range(POINTS):
        word = 0
        for tap in range(TAPS):
            for sample in range(2):
                value = int(coefficients[2 * cycle + sample + BRANCHES * tap])
                word |= (value & 0x3FFFF) << (18 * (2 * tap + sample))
        words.append(word)
    return words


COEFFICIENTS = filters.quantize()
TWIDDLE_FIRST = twiddle_first()
TWIDDLE_SECOND = twiddle_second()
TWIDDLE_SPLIT = twiddle_split()


# -----------------------------------------------------------------------------
# Data path, one frame
# -----------------------------------------------------------------------------
def polyphase(window):
    """512 samples, oldest first, to 128 branch outputs of 18 bits."""
    window = np.asarray(window, dtype=np.int64)
    products = (COEFFICIENTS * window).reshape(TAPS, BRANCHES)
    check(products, 26, "product")
    total = check(products.sum(axis=0), 28, "branch sum")
    return check(round_shift(total, 7), 18, "filter output")


def butterfly(re, im, delay, rotate, bits):
    """One stage over the last axis; leading axes are independent transforms."""
    lead = re.shape[:-1]
    re = re.reshape(*lead, -1, 2, delay).copy()
    im = im.reshape(*lead, -1, 2, delay).copy()
    if rotate:
        # -j on the later element of blocks whose next index bit is set
        odd = (np.arange(re.shape[-3]) & 1).astype(bool)
        later_re, later_im = re[..., odd, 1, :].copy(), im[..., odd, 1, :].copy()
        re[..., odd, 1, :], im[..., odd, 1, :] = later_im, -later_re
    out_re = np.concatenate([re[..., :1, :] + re[..., 1:, :], re[..., :1, :] - re[..., 1:, :]], axis=-2)
    out_im = np.concatenate([im[..., :1, :] + im[..., 1:, :], im[..., :1, :] - im[..., 1:, :]], axis=-2)
    out_re, out_im = out_re.reshape(*lead, -1), out_im.reshape(*lead, -1)
    return check(out_re, bits, f"stage {delay}"), check(out_im, bits, f"stage {delay}")


def rotate(re, im, table, shift, name):
    cos, sin = table
    product_re = re * cos - im * sin
    product_im = re * sin + im * cos
    return (check(round_shift(product_re, shift), 18, name),
            check(round_shift(product_im, shift), 18, name))


def fft(re, im):
    """64-point radix-2^2 DIF FFT, natural in, bit-reversed out, scaled by 1/128."""
    re, im = check(re, 18, "fft input"), check(im, 18, "fft input")
    re, im = butterfly(re, im, 32, False, 19)
    re, im = butterfly(re, im, 16, True, 20)
    re, im = check(round_shift(re, 2), 18, "round 1"), check(round_shift(im, 2), 18, "round 1")
    re, im = rotate(re, im, TWIDDLE_FIRST, 17, "twiddle 1")

    re, im = butterfly(re, im, 8, False, 19)
    re, im = butterfly(re, im, 4, True, 20)
    re, im = check(round_shift(re, 2), 18, "round 2"), check(round_shift(im, 2), 18, "round 2")
    second = (np.tile(TWIDDLE_SECOND[0], 4), np.tile(TWIDDLE_SECOND[1], 4))
    re, im = rotate(re, im, second, 16, "twiddle 2")

    re, im = butterfly(re, im, 2, False, 19)
    re, im = butterfly(re, im, 1, True, 20)
    return check(round_shift(re, 2), 18, "fft output"), check(round_shift(im, 2), 18, "fft output")


def split(stream_re, stream_im):
    """Bit-reversed FFT output to subbands 0..63 of the 128-point real transform."""
    order = np.array([bit_reverse(j) for j in range(POINTS)])
    z_re = np.empty(POINTS, dtype=np.int64)
    z_im = np.empty(POINTS, dtype=np.int64)
    z_re[order], z_im[order] = stream_re, stream_im
    k = np.arange(SUBBANDS)
    mirror = (-k) % POINTS
    sum_re = check(round_shift(z_re[k] + z_re[mirror], 1), 18, "split sum")
    sum_im = check(round_shift(z_im[k] - z_im[mirror], 1), 18, "split sum")
    diff_re = check(round_shift(z_re[k] - z_re[mirror], 1), 18, "split difference")
    diff_im = check(round_shift(z_im[k] + z_im[mirror], 1), 18, "split difference")
    cross_re, cross_im = rotate(diff_re, diff_im, TWIDDLE_SPLIT, 16, "split product")
    return (saturate(sum_re + cross_re, SUB_BITS), saturate(sum_im + cross_im, SUB_BITS))


def frame(window):
    """512 input samples, oldest first, to 64 subbands (I, Q)."""
    branches = polyphase(window)
    stream_re, stream_im = fft(branches[0::2], branches[1::2])
    return split(stream_re, stream_im)


def channelize(samples):
    """Frame-level model: one row of 64 complex subbands per frame from frame 3 on."""
    samples = np.asarray(samples, dtype=np.int64)
    frames = len(samples) // BRANCHES
    out = np.empty((max(frames - TAPS + 1, 0), SUBBANDS), dtype=np.complex128)
    for index in range(TAPS - 1, frames):
        window = samples[(index - TAPS + 1) * BRANCHES:(index + 1) * BRANCHES]
        re, im = frame(window)
        out[index - TAPS + 1] = re + 1j * im
    return out


# -----------------------------------------------------------------------------
# Data path, many frames at once
# -----------------------------------------------------------------------------
def channelize_rows(samples):
    """channelize() for long streams: the same rows, computed a block of frames at a
    time. Returns I and Q as two integer arrays of rows by 64 subbands."""
    samples = np.asarray(samples, dtype=np.int64)
    frames = len(samples) // BRANCHES
    rows = max(frames - TAPS + 1, 0)
    out_re = np.empty((rows, SUBBANDS), dtype=np.int64)
    out_im = np.empty((rows, SUBBANDS), dtype=np.int64)
    order = np.array([bit_reverse(j) for j in range(POINTS)])
    k = np.arange(SUBBANDS)
    mirror = (-k) % POINTS
    step = 4096
    for first in range(0, rows, step):
        count = min(step, rows - first)
        start = first * BRANCHES
        index = start + np.arange(count)[:, None] * BRANCHES + np.arange(TAPS * BRANCHES)
        windows = samples[index]
        products = (COEFFICIENTS * windows).reshape(count, TAPS, BRANCHES)
        check(products, 26, "product")
        total = check(products.sum(axis=1), 28, "branch sum")
        branches = check(round_shift(total, 7), 18, "filter output")

        re, im = fft(branches[:, 0::2], branches[:, 1::2])

        z_re = np.empty_like(re)
        z_im = np.empty_like(im)
        z_re[:, order], z_im[:, order] = re, im
        sum_re = check(round_shift(z_re[:, k] + z_re[:, mirror], 1), 18, "split sum")
        sum_im = check(round_shift(z_im[:, k] - z_im[:, mirror], 1), 18, "split sum")
        diff_re = check(round_shift(z_re[:, k] - z_re[:, mirror], 1), 18, "split difference")
        diff_im = check(round_shift(z_im[:, k] + z_im[:, mirror], 1), 18, "split difference")
        cross_re, cross_im = rotate(diff_re, diff_im, TWIDDLE_SPLIT, 16, "split product")
        out_re[first:first + count] = saturate(sum_re + cross_re, SUB_BITS)
        out_im[first:first + count] = saturate(sum_im + cross_im, SUB_BITS)
    return out_re, out_im


def reference(samples):
    """Floating-point channelizer with the unquantized prototype at the same scale."""
    taps = filters.window(filters.design())
    fixed = filters.quantize().astype(float)
    taps = taps * (np.abs(fixed).max() / np.abs(taps).max())
    samples = np.asarray(samples, dtype=float)
    frames = len(samples) // BRANCHES
    out = np.empty((max(frames - TAPS + 1, 0), SUBBANDS), dtype=np.complex128)
    for index in range(TAPS - 1, frames):
        window = samples[(index - TAPS + 1) * BRANCHES:(index + 1) * BRANCHES]
        branches = (taps * window).reshape(TAPS, BRANCHES).sum(axis=0)
        spectrum = np.fft.fft(branches)[:SUBBANDS] / 2 ** 14
        spectrum[0] = spectrum[0].real
        out[index - TAPS + 1] = spectrum
    return out


# -----------------------------------------------------------------------------
# Cycle model of the unit
# -----------------------------------------------------------------------------
@dataclass
class InWord:
    valid: int = 0
    frame_start: int = 0
    epoch: int = 0
    sample1: int = 0
    sample0: int = 0


@dataclass
class OutWord:
    stb: int = 0
    valid: int = 0
    epoch: int = 0
    subband: int = 0
    frame: int = 0
    i: int = 0
    q: int = 0


class Channelizer:
    """Cycle model of the unit: control as in the RTL, data path per frame.

    step() takes the input port word and the reset of one cycle and returns the
    output port word of that cycle.  I and Q are None where the specification
    leaves them undefined (valid low).
    """

    def __init__(self):
        self.cycle = 0
        self.start_line = [(0, 0)] * LABEL_DELAY      # (start, epoch), newest first, no reset
        self.taps = np.zeros((TAPS, BRANCHES), dtype=np.int64)
        self.results = {}
        self._reset()

    def _reset(self):
        self.registered = InWord()
        self.counter = 0
        self.synced = 0
        self.ok_acc = 0
        self.blank = 0
        self.ok_history = [0] * (HISTORY_TAP + 3)
        self.fill = 0
        self.frame_valid = 0
        self.out = OutWord(i=0, q=0)

    def step(self, word, rst_n=1):
        if not rst_n:
            self._reset()
            self.start_line = [(0, 0)] + self.start_line[:-1]
            self.cycle += 1
            return self.out

        result = self.out
        self._edge(self.registered)
        self.registered = InWord(**vars(word))
        self.cycle += 1
        return result

    def _edge(self, word):
        counter = self.counter
        expected = (counter & 63) == 0
        if word.frame_start:
            position = ((counter >> 6 & 1) ^ (0 if expected else 1)) << 6
        else:
            position = counter
        low = position & 63
        starts = low == 0 and (self.synced or word.frame_start)
        sync_event = word.frame_start and (not self.synced or not expected)

        # output register, each frame opened by its start from the line
        line_start, line_epoch = self.start_line[-1]
        label_start = line_start and self.fill == LABEL_DELAY
        window_ok = int(all(self.ok_history[HISTORY_TAP - 1:HISTORY_TAP + 3]))
        previous = self.out
        more = previous.stb and previous.subband != 63
        out = OutWord(stb=previous.stb, epoch=previous.epoch, subband=previous.subband,
                      frame=previous.frame)
        if label_start:
            self.frame_valid = window_ok
            out.stb, out.epoch, out.subband = 1, line_epoch, 0
            out.frame = 0 if line_epoch else (previous.frame + 1) % (1 << FRAME_BITS)
        elif more:
            out.subband = previous.subband + 1
        else:
            out.stb = 0
        valid = int(bool((window_ok if label_start else more and self.frame_valid) and self.blank == 0))
        out.valid = valid
        subband = out.subband
        if valid:
            key = self.cycle + 1 - LATENCY - subband
            re, im = self.results[key]
            out.i, out.q = int(re[subband]), int(im[subband])
        else:
            out.i = out.q = None
        self.out = out

        # delay memory and frame data path
        self.taps[:, 2 * low:2 * low + 2] = np.roll(self.taps[:, 2 * low:2 * low + 2], -1, axis=0)
        self.taps[TAPS - 1, 2 * low] = word.sample0
        self.taps[TAPS - 1, 2 * low + 1] = word.sample1
        if low == 63 and self.synced:
            self.results[self.cycle - 63] = frame(self.taps.reshape(-1))
            self.results.pop(self.cycle - 63 - 64 * 8, None)

        # frame history and start line
        self.start_line = [(int(starts), int(bool(word.frame_start and word.epoch)))] + \
            self.start_line[:-1]
        if self.fill < LABEL_DELAY:
            self.fill += 1
        if starts:
            completed = int(bool(self.synced and self.ok_acc and expected))
            self.ok_history = [completed] + self.ok_history[:-1]
            self.ok_acc = int(bool(word.valid and word.frame_start))
        else:
            self.ok_acc = int(bool(self.ok_acc and word.valid))

        if sync_event:
            self.blank = BLANK_CYCLES
        elif self.blank:
            self.blank -= 1
        self.synced = int(bool(self.synced or word.frame_start))
        self.counter = (position + 1) % 128


# -----------------------------------------------------------------------------
# Generated RTL tables
# -----------------------------------------------------------------------------
def _pair(re, im):
    return ((int(re) & 0x3FFFF) << 18) | (int(im) & 0x3FFFF)


def _table(name, width, words, digits):
    bits = (len(words) - 1).bit_length()
    lines = [f"  function automatic logic [{width - 1}:0] {name}(input logic [{bits - 1}:0] address);",
             "    case (address)"]
    lines += [f"      {bits}'d{index:<2}: return {width}'h{word:0{digits}x};"
              for index, word in enumerate(words)]
    lines += ["      default: return '0;", "    endcase", "  endfunction"]
    return "\n".join(lines)


def write_tables(path):
    rule = "// " + "=" * 76
    tables = [
        _table("coefficient", 144, coefficient_words(), 36),
        _table("twiddle_first", 36, [_pair(*w) for w in zip(*TWIDDLE_FIRST)], 9),
        _table("twiddle_second", 36, [_pair(*w) for w in zip(*TWIDDLE_SECOND)], 9),
        _table("twiddle_split", 36, [_pair(*w) for w in zip(*TWIDDLE_SPLIT)], 9),
    ]
    text = "\n".join([
        rule,
        "// chan_tables_pkg.sv : channelizer coefficient and twiddle tables",
        rule,
        "// Generated by: cd model && python3 -m olr.channelizer tables "
        "../rtl/channelizer/chan_tables_pkg.sv",
        "",
        "package chan_tables_pkg;",
        "",
        "  // Tables are case functions because Icarus takes no unpacked array parameter",
        "",
        "  // Prototype taps, word c holds tap t of sample e at [18 (2t + e)]",
        tables[0],
        "",
        "  // Twiddles, Q16, {re, im}",
        tables[1],
        "",
        tables[2],
        "",
        tables[3],
        "",
        "endpackage",
        "",
    ])
    with open(path, "w") as handle:
        handle.write(text)


# -----------------------------------------------------------------------------
# Test cases
# -----------------------------------------------------------------------------
@dataclass
class Case:
    frames: int = 40
    seed: int = 1
    noise: float = 0.0
    tones: tuple = ()
    epoch_every: int = 0
    lead: int = 5
    gaps: tuple = ()
    resyncs: tuple = ()
    drops: tuple = ()
    resets: tuple = ()
    full_scale: str = ""


def read_case(path):
    case = Case()
    tones, gaps, resyncs, drops, resets = [], [], [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            key, values = fields[0], fields[1:]
            try:
                if key in ("frames", "seed", "epoch_every", "lead"):
                    setattr(case, key, int(values[0]))
                elif key == "noise":
                    case.noise = float(values[0])
                elif key == "tone":
                    tones.append(tuple(float(v) for v in values[:3]))
                elif key == "gap":
                    gaps.append((int(values[0]), int(values[1])))
                elif key == "resync":
                    resyncs.append(int(values[0]))
                elif key == "drop_start":
                    drops.append(int(values[0]))
                elif key == "reset":
                    resets.append((int(values[0]), int(values[1])))
                elif key == "full_scale":
                    case.full_scale = values[0]
                else:
                    raise ValueError(f"unknown key {key}")
            except (IndexError, ValueError) as error:
                raise ValueError(f"{path}:{number}: {error}") from None
    case.tones, case.gaps, case.resyncs = tuple(tones), tuple(gaps), tuple(resyncs)
    case.drops, case.resets = tuple(drops), tuple(resets)
    return case


def case_samples(case, count):
    rng = np.random.default_rng(case.seed)
    n = np.arange(count)
    signal = rng.normal(0.0, case.noise, count) if case.noise else np.zeros(count)
    for position, amplitude, phase in case.tones:
        signal += amplitude * np.cos(2 * np.pi * position / BRANCHES * n + phase)
    if case.full_scale == "alternate":
        signal = np.where(n % 2, 127.0, -128.0)
    elif case.full_scale == "worst":
        # Every fourth frame sees the sign of its own taps at every branch,
        # which drives each branch sum to its bound.
        frame_of = n // BRANCHES
        position = n % BRANCHES
        tap = COEFFICIENTS[position + BRANCHES * (frame_of % TAPS)]
        signal = np.where(tap >= 0, 127.0, -128.0)
    elif case.full_scale == "random":
        signal = np.where(rng.random(count) > 0.5, 127.0, -128.0)
    return np.clip(np.round(signal), -128, 127).astype(np.int64)



RESET_CYCLES = 3


def case_stimulus(case):
    """Per-cycle (rst_n, InWord) list for a case."""
    cycles = case.lead + case.frames * 64
    samples = case_samples(case, 2 * cycles)
    starts = set()
    origin = case.lead
    events = sorted(case.resyncs)
    frame_count = 0
    epochs = set()
    cycle = origin
    while cycle < cycles:
        upcoming = [e for e in events if cycle < e < cycle + 64]
        starts.add(cycle)
        if case.epoch_every and frame_count % case.epoch_every == 0:
            epochs.add(cycle)
        frame_count += 1
        cycle = upcoming[0] if upcoming else cycle + 64
    starts -= set(case.drops)
    stimulus = []
    for cycle in range(cycles):
        rst_n = int(cycle >= RESET_CYCLES and not any(a <= cycle < b for a, b in case.resets))
        valid = int(cycle >= origin and not any(a <= cycle < b for a, b in case.gaps))
        word = InWord(valid=valid, frame_start=int(cycle in starts),
                      epoch=int(cycle in epochs),
                      sample1=int(samples[2 * cycle + 1]), sample0=int(samples[2 * cycle]))
        stimulus.append((rst_n, word))
    return stimulus


def write_case(case_path, directory):
    case = read_case(case_path)
    stimulus = case_stimulus(case)
    model = Channelizer()
    os.makedirs(directory, exist_ok=True)
    valid_words = 0
    with open(os.path.join(directory, "stimulus.txt"), "w") as stim, \
            open(os.path.join(directory, "expected.txt"), "w") as expect:
        for rst_n, word in stimulus:
            out = model.step(word, rst_n)
            stim.write(f"{rst_n} {word.valid} {word.frame_start} {word.epoch} "
                       f"{word.sample1 & 0xFF:02x} {word.sample0 & 0xFF:02x}\n")
            care = int(out.valid and out.i is not None)
            i = out.i if care else 0
            q = out.q if care else 0
            expect.write(f"{out.stb} {out.valid} {out.epoch} {out.subband:02x} "
                         f"{out.frame:06x} {care} {i & 0x3FFFF:05x} {q & 0x3FFFF:05x}\n")
            valid_words += care
    return len(stimulus), valid_words


def figures():
    """Figures of the bit-exact model for the specification."""
    n = np.arange(32 * BRANCHES)

    def tone(position, amplitude=127.0):
        values = amplitude * np.cos(2 * np.pi * position / BRANCHES * n + 0.3)
        return np.clip(np.round(values), -128, 127).astype(np.int64)

    def power(samples, subband):
        return float(np.mean(np.abs(channelize(samples)[:, subband]) ** 2))

    centre = power(tone(20.0), 20)
    passband = [10 * np.log10(power(tone(20.0 + offset), 20) / centre)
                for offset in np.linspace(-0.4, 0.4, 33)]
    stopband = [10 * np.log10(power(tone(20.0 + offset), 20) / centre)
                for offset in list(np.arange(1.5, 12.0, 0.125)) + list(-np.arange(1.5, 12.0, 0.125))]

    rng = np.random.default_rng(1)
    noise = np.clip(np.round(rng.normal(0.0, 20.0, 200 * BRANCHES)), -128, 127).astype(np.int64)
    fixed = channelize(noise)
    floating = reference(noise)
    gain = float(np.std(floating[:, 1:].real) / np.std(noise))
    error = float(np.mean(np.abs(fixed - floating)[:, 1:] ** 2) / 2)
    quantization = (gain ** 2) / 12

    print(f"full-scale tone at a subband centre  |X| = {np.sqrt(centre):.0f}")
    print(f"noise gain per part                  {gain:.2f} output LSB per input LSB rms")
    print(f"8-bit quantization noise at output   {gain / np.sqrt(12):.2f} LSB rms per part")
    print(f"bit-exact ripple over +-0.4 subband  {max(passband) - min(passband):.3f} dB")
    print(f"bit-exact rejection from 1.5 subbands {-max(stopband):.2f} dB")
    print(f"fixed-point error per part           {np.sqrt(error):.3f} LSB rms, "
          f"{10 * np.log10(error / quantization):.1f} dB against the input quantization noise")


def main():
    parser = argparse.ArgumentParser(description="Channelizer model")
    commands = parser.add_subparsers(dest="command", required=True)
    tables = commands.add_parser("tables", help="write the RTL table package")
    tables.add_argument("path")
    case = commands.add_parser("case", help="write stimulus and expected output of a case")
    case.add_argument("case")
    case.add_argument("directory")
    commands.add_parser("figures", help="print the figures of the bit-exact model")
    arguments = parser.parse_args()

    if arguments.command == "tables":
        write_tables(arguments.path)
    elif arguments.command == "figures":
        figures()
    else:
        cycles, valid_words = write_case(arguments.case, arguments.directory)
        print(f"{arguments.case}: {cycles} cycles, {valid_words} valid words")
        if valid_words == 0:
            print("no valid output word in the case")
            return 1
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
