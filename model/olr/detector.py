# ============================================================================
# detector.py : bit-exact corner turn, accumulation and tracking update
# ============================================================================
"""Bit-exact model of the carrier detector.

The model follows the detector block by block: the writer's block status
per slot, the reader's period decisions, the FFT of fft.py, power
accumulation in SRAM B, the peak search and the tracking update. The last
block of every second is shorter than N and is transformed with zeros in
place of its missing samples. A lane emulator closes the loop for the test
cases and the figures.
"""

import argparse
import functools
import math
import os

import numpy as np

from olr import fft, measure

SLOTS = 64
SUM_BITS = 36
SUM_MAX = (1 << SUM_BITS) - 1
SEQ_BITS = 16
TIME_BITS = 29                  # block times in output samples
CENTRE_BITS = TIME_BITS + 1     # period centres in half output samples
SUBBAND_RATE = 1_562_500
FREQ_BITS = 48
RATE_BITS = 40
REPORT_FORMAT = measure.REPORT_FORMAT
RATE_SHIFT_MAX = 2              # the rate gain falls 1, 1/2, 1/4 and stays there


# ----------------------------------------------------------------------------
# Integer helpers, as the sequential arithmetic computes them
# ----------------------------------------------------------------------------
def isqrt(value):
    return math.isqrt(int(value))


def tdiv(numerator, denominator):
    """Quotient rounded toward zero."""
    magnitude = abs(int(numerator)) // int(denominator)
    return -magnitude if numerator < 0 else magnitude


def clamp(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def bit_reverse(value, bits):
    result = 0
    for k in range(bits):
        result |= ((value >> k) & 1) << (bits - 1 - k)
    return result


@functools.lru_cache(maxsize=None)
def bit_reversed_bins(length_log2):
    """Bin of every position of the FFT's output stream."""
    bins = np.array([bit_reverse(j, length_log2) for j in range(1 << length_log2)])
    bins.setflags(write=False)
    return bins


def mask_allowed(mask, decimation):
    """Total rate 1.5625/D Msps per slot, at most 40 Msps."""
    return 5 * bin(mask).count("1") <= 128 * decimation


# ----------------------------------------------------------------------------
# Configuration and per-slot state
# ----------------------------------------------------------------------------
class Config:
    def __init__(self, length_log2=8, length_log2_max=8, period=1, mask=0, threshold=0x800,
                 scale=0x1FFF, power_shift=0, post=True, decimation=1,
                 frames_per_second=SUBBAND_RATE, rate_shift_max=RATE_SHIFT_MAX,
                 report_format=REPORT_FORMAT):
        self.report_format = report_format
        self.length_log2 = length_log2
        self.length_log2_max = length_log2_max
        self.period = period
        self.mask = mask
        self.threshold = threshold
        self.scale = scale
        self.power_shift = power_shift
        self.post = post
        self.decimation = decimation
        self.frames_per_second = frames_per_second
        self.rate_shift_max = rate_shift_max

    @property
    def points(self):
        return 1 << self.length_log2

    @property
    def per_second(self):
        """Output samples in a second."""
        return self.frames_per_second // self.decimation

    @property
    def last_number(self):
        """Number of the last block of a second, which is partial unless N divides it."""
        return (self.per_second - 1) >> self.length_log2

    @property
    def last_offset(self):
        return (self.per_second - 1) & (self.points - 1)

    def block_length(self, number):
        return self.last_offset + 1 if number == self.last_number else self.points


class Period:
    def __init__(self):
        self.started = False
        self.active = False
        self.tag = 0
        self.count = 0
        self.invalid = False
        self.number = 0
        self.second = 0
        self.index = 0
        self.start_seq = 0
        self.start_time = 0


class Loop:
    def __init__(self):
        self.waiting = False
        self.prev_valid = False
        self.prev_tag = 0
        self.prev_center = 0
        self.rates = 0              # rate estimates since the loop began, up to the cap


class BlockStatus:
    def __init__(self):
        self.present = False
        self.tag = 0
        self.straddle = False
        self.invalid = False
        self.complete = False


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------
class Detector:
    def __init__(self, config):
        self.cfg = config
        n = config.points
        self.sram_a = np.zeros((2, n, SLOTS, 2), dtype=np.int64)
        self.sram_b = np.zeros((SLOTS, n), dtype=np.int64)
        self.sram_x = np.zeros((SLOTS, n, 2), dtype=np.int64)    # upper half of SRAM B
        self.sum_written = np.zeros((SLOTS, n), dtype=bool)
        self.x_written = np.zeros((SLOTS, n), dtype=bool)
        self.reading = None         # (second, number) of the block being read
        self.periods = [Period() for _ in range(SLOTS)]
        self.loops = [Loop() for _ in range(SLOTS)]
        self.updates = []
        self.reports = []
        self.dropped = 0
        self.handoffs = []          # (seq, second, block) of every page handed off
        # writer
        self.synced = False
        self.page = 0
        self.block = None
        self.seq = 0
        self.time = 0               # output sample time of the block's first sample
        self.status = [BlockStatus() for _ in range(SLOTS)]
        self.on_handoff = None

    def restart(self):
        """A dsp or mem reset, or a restart: the settings hold, every table clears.

        Work in flight is lost and the writer waits for the next block boundary.
        """
        self.periods = [Period() for _ in range(SLOTS)]
        self.loops = [Loop() for _ in range(SLOTS)]
        self.status = [BlockStatus() for _ in range(SLOTS)]
        self.synced = False
        self.block = None

    # ------------------------------------------------------------------------
    # Writer
    # ------------------------------------------------------------------------
    def _begin(self, block, page, advance):
        self.block = block
        self.page = page
        self.seq = (self.seq + 1) & ((1 << SEQ_BITS) - 1)
        self.time = (self.time + advance) & ((1 << TIME_BITS) - 1)
        self.status = [BlockStatus() for _ in range(SLOTS)]

    def _length(self):
        return self.cfg.block_length(self.block[1]) if self.block else self.cfg.points

    def _enter(self, block, offset):
        """Follows the block sequence to the block of a sample at `offset` in it;
        False when the sample falls outside every block."""
        cfg = self.cfg
        if self.synced and block == self.block:
            return True
        # The last block of a second is followed by block 0 of the next
        successor = self.synced and (
            block == (self.block[0], self.block[1] + 1)
            or (block == ((self.block[0] + 1) & 0xFF, 0)
                and self.block[1] == cfg.last_number))
        if successor:
            length = self._length()
            self._handoff()
            self._begin(block, 1 - self.page, length)
        elif offset == 0:
            # Across a gap the time advances by one block, as the sequence does
            self.synced = True
            self._begin(block, self.page, cfg.points)
        else:
            self.synced = False
            return False
        return True

    def write(self, slot, second, index, valid, tag, i, q):
        cfg = self.cfg
        if not (cfg.mask >> slot) & 1:
            return
        block = (second, index >> cfg.length_log2)
        offset = index & (cfg.points - 1)
        if not self._enter(block, offset):
            return
        status = self.status[slot]
        if not status.present:
            status.present = True
            status.tag = tag
            status.straddle = False
            status.invalid = (not valid) or offset != 0
        else:
            status.straddle |= tag != status.tag
            status.invalid |= not valid
        status.complete = offset == cfg.points - 1 or index == cfg.per_second - 1
        self.sram_a[self.page, offset, slot] = (i, q)

    def _handoff(self):
        self.handoffs.append((self.seq, self.block))
        self.read_page(self.page, self.seq, self.block, self.status, self.time,
                       self._length())
        if self.on_handoff:
            self.on_handoff(self.seq, self.block)

    # ------------------------------------------------------------------------
    # Reader and periods
    # ------------------------------------------------------------------------
    def read_page(self, page, seq, block, status, time, length):
        cfg = self.cfg
        n = cfg.points
        self.reading = block
        for slot in range(SLOTS):
            if not (cfg.mask >> slot) & 1:
                continue
            st = status[slot]
            period = self.periods[slot]
            loop = self.loops[slot]
            if not st.present:
                if period.active:
                    period.invalid = True
                continue
            if st.straddle:
                self.dropped += 1
                period.active = False
                continue
            if loop.waiting and st.tag == loop.prev_tag:
                continue
            loop.waiting = False
            invalid = st.invalid or not st.complete
            first = not period.active or st.tag != period.tag
            if first:
                period.number = (period.number + 1) & 0xFFFF if period.started else 0
                period.started = True
                period.tag = st.tag
                period.count = 1
                period.invalid = invalid
                period.second = block[0]
                period.index = (block[1] << cfg.length_log2) & ((1 << 21) - 1)
                period.start_seq = seq
                period.start_time = time
            else:
                period.count += 1
                period.invalid |= invalid
            last = period.count == cfg.period
            period.active = not last
            end = (time + length) & ((1 << TIME_BITS) - 1)
            self.accumulate(page, slot, first, last, seq, length, end)

    # ------------------------------------------------------------------------
    # FFT, power and accumulation
    # ------------------------------------------------------------------------
    def accumulate(self, page, slot, first, last, seq, length, end):
        cfg = self.cfg
        n = cfg.points
        samples = self.sram_a[page, :, slot].copy()
        samples[length:] = 0
        re, im = fft.fft(samples[:, 0], samples[:, 1], cfg.length_log2,
                         cfg.length_log2_max, cfg.scale)
        power = (re * re + im * im) >> cfg.power_shift
        bins = bit_reversed_bins(cfg.length_log2)
        if first:
            sums = power
        else:
            sums = np.minimum(self.sram_b[slot, bins] + power, SUM_MAX)
        # The last block writes X in place of its sums, which only the peak
        # search and the two neighbours need, so a bin costs one read and one write
        if last:
            self.sram_x[slot, bins, 0] = re
            self.sram_x[slot, bins, 1] = im
            self.x_written[slot, bins] = True
            position = int(np.argmax(sums))        # first maximum in stream order
            self.finish(slot, int(bins[position]), int(sums[position]), int(sums.sum()), seq,
                        end, length, self.reading, first)
        else:
            self.sram_b[slot, bins] = sums
            self.sum_written[slot, bins] = True

    # ------------------------------------------------------------------------
    # Peak, threshold and tracking update
    # ------------------------------------------------------------------------
    def neighbour_sum(self, slot, k, first):
        """Sum of bin k over the period: the first P - 1 blocks from the lower half
        and the last block's power from its X."""
        cfg = self.cfg
        re, im = (int(v) for v in self.sram_x[slot, k])
        power = (re * re + im * im) >> cfg.power_shift
        earlier = 0 if first else int(self.sram_b[slot, k])
        return min(earlier + power, SUM_MAX)

    def finish(self, slot, peak, peak_sum, total, last_seq, end_time, length, block, first):
        cfg = self.cfg
        n = cfg.points
        L = cfg.length_log2
        period = self.periods[slot]
        loop = self.loops[slot]
        noise = total >> L
        below = (peak_sum << 8) < noise * cfg.threshold
        fraction = 0
        if not below:
            upper = self.neighbour_sum(slot, (peak + 1) % n, first)
            lower = self.neighbour_sum(slot, (peak - 1) % n, first)
            neighbour = upper if upper > lower else lower
            centre = isqrt(peak_sum)
            side = isqrt(neighbour)
            fraction = (side << 8) // (centre + side) if centre + side else 0
            if upper <= lower:
                fraction = -fraction
        signed_bin = peak - n if peak >= n // 2 else peak
        error = signed_bin * 256 + fraction

        # A partial block of fewer than N/2 samples widens the peak by more than
        # two and biases the fraction, so its period is reported and posts nothing
        span = (end_time - period.start_time) & ((1 << TIME_BITS) - 1)
        short = span + (n >> 1) < period.count << L
        post = cfg.post and not period.invalid and not below and not short
        if post:
            # Times in half output samples, from the first sample of the period
            # to the end of its last block; the update takes effect one block later
            mask = (1 << CENTRE_BITS) - 1
            centre_time = (2 * period.start_time + span) & mask
            lead = span + 2 * n
            interval = (centre_time - loop.prev_center) & mask
            rate_valid = loop.prev_valid and period.tag == (loop.prev_tag + 1) & 15 \
                and interval != 0
            if rate_valid:
                # Each estimate after the first of a loop takes half the weight of
                # the one before, down to 2^-RATE_SHIFT_MAX, as a running mean
                shift = loop.rates
                total_error = error + tdiv(tdiv(error * lead, interval), 1 << shift)
                d = cfg.decimation
                rate = tdiv(error << (65 - L - shift), d * d * interval)
                loop.rates = min(loop.rates + 1, cfg.rate_shift_max)
            else:
                total_error = error
                rate = 0
                loop.rates = 0
            freq = clamp(tdiv(total_error << (40 - L), cfg.decimation), FREQ_BITS)
            rate = clamp(rate, RATE_BITS)
            self.updates.append(dict(slot=slot, number=period.tag, freq=freq, rate=rate,
                                     seq=last_seq))
            loop.waiting = True
            loop.prev_valid = True
            loop.prev_tag = period.tag
            loop.prev_center = centre_time

        # Carrier phase and amplitude from the last block's own spectrum
        around = [tuple(int(v) for v in self.sram_x[slot, (peak + i) % n]) for i in range(-2, 3)]
        carrier = measure.measure(around, L, length, cfg.scale)
        reference = (block[1] << L) & ((1 << 21) - 1)

        words = [
            (cfg.report_format << 24) | (slot << 16) | (period.tag << 12) | (int(period.invalid) << 11)
            | (int(post) << 10) | (int(below) << 9) | (int(short) << 8) | (period.count & 0xFF),
            (period.number << 16) | (L << 12) | (cfg.decimation & 0xFFF),
            (period.second << 24) | period.index,
            ((fraction & 0xFFFF) << 16) | peak,
            (peak_sum >> 32) & 0xF,
            peak_sum & 0xFFFFFFFF,
            (noise >> 32) & 0xF,
            noise & 0xFFFFFFFF,
            (block[0] << 24) | ((carrier["offset"] & 3) << 21) | reference,
            (carrier["phase"] << 16) | (carrier["fraction"] & 0xFFFF),
            carrier["amplitude"] >> 32,
            carrier["amplitude"] & 0xFFFFFFFF,
        ]
        if cfg.report_format == 1:
            words = words[:8]
        self.reports.append(dict(slot=slot, words=words, peak=peak, fraction=fraction,
                                 error=error, below=below, short=short, posted=post,
                                 seq=last_seq, carrier=carrier))


# ----------------------------------------------------------------------------
# Lane emulator and carriers
# ----------------------------------------------------------------------------
class Carrier:
    """Carrier in one slot, frequency in bins of the FFT length, rate in bins per block."""

    def __init__(self, slot, amplitude, offset_bins, rate_bins, fades=(), phase=0.0):
        self.slot = slot
        self.amplitude = amplitude
        self.offset_bins = offset_bins
        self.rate_bins = rate_bins
        self.fades = fades          # (first block, last block, amplitude) ranges
        self.phase = phase          # cycles, before the first output sample


class Emulator:
    """Lanes and decimator seen from the detector: tags, loop offsets and the signal.

    An update posted while page s is read is applied at the start of block s + 2
    plus tag_delay output samples, which is where the decimator's output tag moves.
    """

    def __init__(self, config, carriers, noise, per_second, seed=1, tag_delay=5,
                 blocks=20, invalid=()):
        self.cfg = config
        self.carriers = {c.slot: c for c in carriers}
        self.noise = noise
        self.per_second = per_second
        self.rng = np.random.default_rng(seed)
        self.tag_delay = tag_delay
        self.blocks = blocks
        self.invalid = set(invalid)            # (slot, time) with valid low
        n = config.points
        d = config.decimation
        self.bin_cycles = 1.0 / (n * d)        # cycles per subband sample per bin
        self.tags = [0] * SLOTS
        self.freq = [0.0] * SLOTS             # loop offset, cycles per subband sample
        self.rate = [0.0] * SLOTS             # cycles per subband sample squared
        self.phase = [0.0] * SLOTS
        for carrier in carriers:
            self.phase[carrier.slot] = carrier.phase
        self.pending = []                      # (time, slot, update)
        self.residual_log = []                 # (time, slot, residual in bins)

    def carrier_frequency(self, carrier, time):
        """Carrier offset from the predict in cycles per subband sample at output time."""
        n = self.cfg.points
        d = self.cfg.decimation
        return (carrier.offset_bins + carrier.rate_bins * time / n) * self.bin_cycles

    def block_starts(self, total):
        """(time, second, index) of each output sample and where each block begins."""
        per = self.per_second
        times = np.arange(total)
        return times // per, times % per

    def run(self, detector, total_samples, on_word=None, restart=None):
        cfg = self.cfg
        n = cfg.points
        d = cfg.decimation
        seconds, indices = self.block_starts(total_samples)
        slots = [s for s in range(SLOTS) if (cfg.mask >> s) & 1]
        seq_start = {}                    # seq -> output time where that block began
        current = {"seq": None}

        def handoff(seq, block):
            # Updates of this page apply at the start of block seq + 2
            for update in detector.updates[handoff.seen:]:
                self.pending.append((seq + 2, update))
            handoff.seen = len(detector.updates)
        handoff.seen = 0
        detector.on_handoff = handoff

        self.restart_split = None
        for time in range(total_samples):
            second = int(seconds[time]) & 0xFF
            index = int(indices[time])
            if time == restart:
                self.restart_split = (len(detector.reports), len(detector.updates))
                detector.restart()
            if index % n == 0:
                begin_seq = (detector.seq + 1) & ((1 << SEQ_BITS) - 1)
                seq_start[begin_seq] = time
            self._apply(detector, seq_start, time)
            for slot in slots:
                sample = self._sample(slot, time)
                valid = (slot, time) not in self.invalid
                word = (slot, second, index, int(valid), self.tags[slot],
                        int(sample[0]), int(sample[1]))
                if on_word:
                    on_word(time, word)
                detector.write(*word)
            # loop offsets advance over the D subband samples of this output
            for slot in slots:
                self.freq[slot] += self.rate[slot] * d

    def _apply(self, detector, seq_start, time):
        keep = []
        for seq, update in self.pending:
            start = seq_start.get(seq & ((1 << SEQ_BITS) - 1))
            if start is not None and time >= start + self.tag_delay:
                slot = update["slot"]
                if update["number"] == self.tags[slot]:
                    self.freq[slot] += update["freq"] * 2.0 ** -48
                    self.rate[slot] += update["rate"] * 2.0 ** -72
                    self.tags[slot] = (self.tags[slot] + 1) & 15
                    update["applied"] = time
            else:
                keep.append((seq, update))
        self.pending = keep

    def _sample(self, slot, time):
        carrier = self.carriers.get(slot)
        d = self.cfg.decimation
        value = 0j
        if carrier is not None:
            residual = self.carrier_frequency(carrier, time) - self.freq[slot]
            self.residual_log.append((time, slot, residual / self.bin_cycles))
            self.phase[slot] = (self.phase[slot] + residual * d) % 1.0
            amplitude = carrier.amplitude
            block = time // self.cfg.points
            for first, last, level in carrier.fades:
                if first <= block <= last:
                    amplitude = level
            value = amplitude * np.exp(2j * np.pi * self.phase[slot])
        value += self.noise * (self.rng.standard_normal() + 1j * self.rng.standard_normal())
        i = int(np.clip(np.round(value.real), -131072, 131071))
        q = int(np.clip(np.round(value.imag), -131072, 131071))
        return i, q


# ----------------------------------------------------------------------------
# Testbench case files
# ----------------------------------------------------------------------------
def dr7_case(period, length_log2=8, decimation=2, rate=2.0 ** -16, per_second=1250):
    """Carriers 20 bins off with a Doppler rate in the first and last slot read.

    At D = 2 the 50 slots carry 39.06 Msps. The largest rate step of update_t,
    2^-33 cycle per sample squared, moves a carrier by 2^-15 bin per block at
    N = 256 and D = 2, so the default rate is half that. The simulation second
    of per_second outputs is kept at every D.
    """
    mask = 0
    for slot in list(range(25)) + list(range(39, 64)):
        mask |= 1 << slot
    cfg = Config(length_log2=length_log2, length_log2_max=length_log2, period=period,
                 mask=mask, threshold=0x1000, decimation=decimation,
                 frames_per_second=per_second * decimation)
    carriers = [Carrier(0, 3000.0, 20.3, rate), Carrier(63, 3000.0, 20.7, -rate)]
    blocks = 3 * (period + 2) + 3
    return cfg, carriers, per_second, blocks


def seconds_case(decimation, seconds, length_log2=13):
    """Carriers 20 bins off, drifting 0.2 bin a block, in slots 0 and 63 over production seconds."""
    cfg = Config(length_log2=length_log2, length_log2_max=13, period=1,
                 mask=1 | 1 << 63, threshold=0x1000, decimation=decimation)
    carriers = [Carrier(0, 3000.0, 20.3, 0.2), Carrier(63, 3000.0, 20.7, -0.2)]
    total = int(seconds * cfg.per_second)
    return cfg, carriers, cfg.per_second, total


def busiest_case(decimation=2, length_log2=8, second_outputs=2498, seconds=2.0, carriers=None,
                 post=True, rate=2.0 ** -16):
    """As many slots as the mask rule allows at D, with carriers about 20 bins off.

    The slots are taken from both ends of the 64, as in the DR-7 case. Carriers
    sit in the first `carriers` of them (all by default), alternately above and
    below the predict, with the DR-7 rate of alternate sign. The simulation
    second holds second_outputs outputs, which keeps the production partial block
    of M = 194 samples at N = 256 and D = 2 for 2,498 (9 N + 194).
    """
    count = min(128 * decimation // 5, SLOTS)
    slots = list(range((count + 1) // 2)) + list(range(SLOTS - count // 2, SLOTS))
    mask = 0
    for slot in slots:
        mask |= 1 << slot
    cfg = Config(length_log2=length_log2, length_log2_max=length_log2, period=1, mask=mask,
                 threshold=0x1000, decimation=decimation, post=post,
                 frames_per_second=second_outputs * decimation)
    assert mask_allowed(mask, decimation)
    chosen = slots if carriers is None else slots[:carriers]
    tones = [Carrier(slot, 3000.0, (20.3 + 0.01 * k) * (1 if k % 2 == 0 else -1),
                     rate if k % 2 == 0 else -rate)
             for k, slot in enumerate(chosen)]
    total = int(round(seconds * second_outputs))
    return cfg, tones, second_outputs, total


def write_case(directory, period, decimation=2, rate=2.0 ** -16, pace=None, seed=7,
               invalid=(), seconds=None, restart=None, second_outputs=1250, case=None,
               noise=700.0):
    """Testbench files; pace is the number of dsp cycles per output sample.

    With restart, the detector loses its tables before the words of that time
    step, as a reset of either domain does in the testbench. A case given as
    (config, carriers, outputs per second, outputs) replaces the DR-7 case.
    """
    if case:
        cfg, carriers, per_second, total = case
    elif seconds:
        cfg, carriers, per_second, total = seconds_case(decimation, seconds)
    else:
        cfg, carriers, per_second, blocks = dr7_case(period, decimation=decimation, rate=rate,
                                                     per_second=second_outputs)
        total = blocks * cfg.points + cfg.points // 2
    n = cfg.points
    detector = Detector(cfg)
    emulator = Emulator(cfg, carriers, noise, per_second, seed=seed, invalid=invalid)
    os.makedirs(directory, exist_ok=True)
    words = []
    emulator.run(detector, total, on_word=lambda t, w: words.append((t, w)), restart=restart)
    pace = pace or 48 * cfg.decimation

    with open(os.path.join(directory, "config.txt"), "w") as out:
        out.write(f"{cfg.length_log2} {cfg.period} {cfg.mask & 0xFFFFFFFF:08x} "
                  f"{cfg.mask >> 32:08x} {cfg.threshold:04x} {cfg.scale:04x} "
                  f"{cfg.power_shift} {cfg.decimation} {int(cfg.post)} {pace} "
                  f"{cfg.frames_per_second}\n")
    with open(os.path.join(directory, "stimulus.txt"), "w") as out:
        out.write(f"{len(words)}\n")
        for time, (slot, second, index, valid, tag, i, q) in words:
            out.write(f"{time} {slot} {second} {index} {valid} {tag} "
                      f"{i & 0x3FFFF:05x} {q & 0x3FFFF:05x}\n")
    # Each update must reach the lane before the first word of block seq + 2
    with open(os.path.join(directory, "updates.txt"), "w") as out:
        out.write(f"{len(detector.updates)}\n")
        for u in detector.updates:
            deadline = u.get("applied", total) - emulator.tag_delay
            out.write(f"{u['slot']} {u['number']} {u['freq'] & ((1 << 48) - 1):012x} "
                      f"{u['rate'] & ((1 << 40) - 1):010x} {deadline}\n")
    with open(os.path.join(directory, "reports.txt"), "w") as out:
        out.write(f"{len(detector.reports)}\n")
        for r in detector.reports:
            out.write(" ".join(f"{w:08x}" for w in r["words"]) + "\n")
    if restart is not None:
        with open(os.path.join(directory, "restart.txt"), "w") as out:
            out.write("%d %d %d\n" % ((restart,) + emulator.restart_split))
    # Every sum word written, then every X word written, {re, im} as 18-bit
    # fields at {1, slot, bin}
    with open(os.path.join(directory, "sram_b.txt"), "w") as out:
        slots = [s for s in range(SLOTS) if (cfg.mask >> s) & 1]
        sums = [(s, k) for s in slots for k in range(n) if detector.sum_written[s, k]]
        written = [(s, k) for s in slots for k in range(n) if detector.x_written[s, k]]
        out.write(f"{len(sums) + len(written)}\n")
        for slot, k in sums:
            out.write(f"{(slot << 13) | k:05x} {int(detector.sram_b[slot, k]):09x}\n")
        for slot, k in written:
            re, im = (int(v) & 0x3FFFF for v in detector.sram_x[slot, k])
            out.write(f"{(1 << 19) | (slot << 13) | k:05x} {(re << 18) | im:09x}\n")
    return detector, emulator


def summary(detector, emulator, slots):
    """Per carrier: each update's step in bins and the residual at each report."""
    cfg = detector.cfg
    lines = []
    for slot in slots:
        steps = [u["freq"] * cfg.decimation * cfg.points / 2.0 ** 48
                 for u in detector.updates if u["slot"] == slot]
        errors = [r["error"] / 256.0 for r in detector.reports if r["slot"] == slot]
        lines.append(dict(slot=slot, steps=steps, measured=errors))
    return lines


def busiest_summary(detector):
    """Slots, blocks, reports by the second of their period, updates and their kinds."""
    cfg = detector.cfg
    slots = bin(cfg.mask).count("1")
    blocks = cfg.last_number + 1
    by_second = {}
    for report in detector.reports:
        second = report["words"][2] >> 24
        by_second[second] = by_second.get(second, 0) + 1
    rates = sum(1 for u in detector.updates if u["rate"] != 0)
    return [
        "slots %d, N = %d, D = %d, P = %d, %d outputs a second in %d blocks, partial block %d"
        % (slots, cfg.points, cfg.decimation, cfg.period, cfg.per_second, blocks,
           cfg.last_offset + 1),
        "reports %d, by second %s, %d a second if every slot reports each block"
        % (len(detector.reports), " ".join("%d:%d" % kv for kv in sorted(by_second.items())),
           slots * blocks),
        "updates %d, %d with a rate step, %d below threshold, %d short, dropped %d"
        % (len(detector.updates), rates, sum(r["below"] for r in detector.reports),
           sum(r["short"] for r in detector.reports), detector.dropped),
    ]


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def rate_in_bins(rate_hz_per_s, length_log2, decimation):
    """A Doppler rate in bins per block at FFT length N and decimation D."""
    block = (1 << length_log2) * decimation / SUBBAND_RATE
    return rate_hz_per_s * block * block


def pull_in(length_log2=13, period=4, decimation=10, rate_hz_per_s=100.0, fade=(30, 53),
            blocks=84, seed=3, rate_shift_max=RATE_SHIFT_MAX):
    """A carrier 20 bins off its predict with a Doppler rate, faded below threshold.

    Production second (1,562,500 subband samples), fade given in output blocks of N.
    """
    n = 1 << length_log2
    per_second = SUBBAND_RATE // decimation
    cfg = Config(length_log2=length_log2, length_log2_max=13, period=period, mask=1,
                 threshold=0x1000, decimation=decimation, rate_shift_max=rate_shift_max)
    carrier = Carrier(0, 200.0, 20.0, rate_in_bins(rate_hz_per_s, length_log2, decimation),
                      fades=[(fade[0], fade[1], 0.0)])
    detector = Detector(cfg)
    emulator = Emulator(cfg, [carrier], 1000.0, per_second, seed=seed)
    emulator.run(detector, blocks * n)
    return detector, emulator


def period_residuals(detector, emulator):
    """True residual in bins averaged over the samples of each reported period."""
    cfg = detector.cfg
    n = cfg.points
    per_second = emulator.per_second
    log = np.array([(t, r) for t, s, r in emulator.residual_log])
    rows = []
    for report in detector.reports:
        words = report["words"]
        count = words[0] & 0xFF
        second = words[2] >> 24
        index = words[2] & ((1 << 21) - 1)
        start = second * per_second + index
        # Blocks are contiguous, and the last of a second is shorter
        t = start
        for _ in range(count):
            t += cfg.block_length((t % per_second) >> cfg.length_log2)
        times = np.arange(start, min(t, len(log)))
        true = float(np.mean(log[times, 1])) if len(times) else float("nan")
        rows.append((start / per_second, report, true))
    return rows


class _CountingDetector(Detector):
    """The model's writer and reader, with the transform replaced by a log of blocks."""

    def __init__(self, config):
        super().__init__(config)
        self.read = []              # (first sample time, length, seq, start, end) per block
        self.clock = 0

    def read_page(self, page, seq, block, status, time, length):
        self.current = (seq, time, length)
        super().read_page(page, seq, block, status, time, length)

    def accumulate(self, page, slot, first, last, seq, length, end):
        seq, time, length = self.current
        self.read.append((seq, time, length, end))


def second_coverage(length_log2, decimations, seconds=3, period=1):
    """Samples used and the error of the loop's time base across second boundaries.

    One slot of production seconds is written through the model's writer and
    reader. The rate error is the largest relative difference between the
    interval of two period centres in the loop's time base and the true
    interval, over consecutive periods, as the relative error of a rate
    measured over it. The same is given for the earlier design, which read no
    partial block and counted time in half blocks of the sequence number.
    """
    rows = []
    n = 1 << length_log2
    for d in decimations:
        cfg = Config(length_log2=length_log2, length_log2_max=13, period=period, mask=1,
                     threshold=0, decimation=d, post=False)
        per = cfg.per_second
        total = seconds * per
        detector = _CountingDetector(cfg)
        starts = []
        for time in range(total):
            second, index = divmod(time, per)
            if index % n == 0:
                starts.append(time)
            detector.write(0, second & 0xFF, index, 1, 0, 0, 0)
        # True time of each block read, by its sequence number
        first_seq = detector.handoffs[0][0]
        begin = {(first_seq + k) & 0xFFFF: t for k, t in enumerate(starts)}
        blocks = detector.read
        # Samples used over the whole seconds after the first, before the last
        window = range(per, (seconds - 1) * per)
        used = sum(b[2] for b in blocks if begin[b[0]] in window)
        used_old = sum(b[2] for b in blocks if begin[b[0]] in window and b[2] == n)
        worst = worst_old = 0.0
        for k in range(period, len(blocks) - period + 1, period):
            one, two = blocks[k - period:k], blocks[k:k + period]
            true_one = begin[one[0][0]] + begin[one[-1][0]] + one[-1][2]
            true_two = begin[two[0][0]] + begin[two[-1][0]] + two[-1][2]
            base_one = one[0][1] + one[-1][3]
            base_two = two[0][1] + two[-1][3]
            error = (true_two - true_one) / (base_two - base_one) - 1
            worst = error if abs(error) > abs(worst) else worst
        # Earlier design: full blocks only, centres in half blocks of the sequence
        full = [b for b in blocks if b[2] == n]
        for k in range(period, len(full) - period + 1, period):
            one, two = full[k - period:k], full[k:k + period]
            true_one = begin[one[0][0]] + begin[one[-1][0]] + n
            true_two = begin[two[0][0]] + begin[two[-1][0]] + n
            seq_one = 2 * one[0][0] + (one[-1][0] - one[0][0]) + 1
            seq_two = 2 * two[0][0] + (two[-1][0] - two[0][0]) + 1
            error = (true_two - true_one) / 2 / ((seq_two - seq_one) * n / 2) - 1
            worst_old = error if abs(error) > abs(worst_old) else worst_old
        rows.append(dict(decimation=d, per_second=per, partial=per % n, used=used / len(window),
                         used_old=used_old / len(window), rate_error=worst,
                         rate_error_old=worst_old if len(full) > period else None,
                         blocks=len(blocks)))
    return rows


def print_second_coverage(length_log2=13, decimations=(1, 10, 100, 2500), seconds=4):
    print("N = %d, P = 1, production second, %d seconds, one slot" % (1 << length_log2,
                                                                        seconds))
    print("%5s %9s %8s %7s %9s %9s %10s %12s" % ("D", "outputs", "partial", "blocks",
                                                "used", "used old", "rate err", "rate err old"))
    rows = second_coverage(length_log2, decimations, seconds)
    for row in rows:
        old = "%11.2f%%" % (100 * row["rate_error_old"]) \
            if row["rate_error_old"] is not None else "%12s" % "no rate"
        print("%5d %9d %8d %7d %8.2f%% %8.2f%% %9.2f%% %s" % (
            row["decimation"], row["per_second"], row["partial"], row["blocks"],
            100 * row["used"], 100 * row["used_old"], 100 * row["rate_error"], old))
    return rows


def print_pull_in(period, plot=None, seed=3):
    detector, emulator = pull_in(period=period, seed=seed)
    cfg = detector.cfg
    print("N = %d, P = %d, D = %d, production second, 20 bins off, %.3f bin per block (100 Hz/s),"
          " seed %d" % (cfg.points, period, cfg.decimation,
                        rate_in_bins(100.0, cfg.length_log2, cfg.decimation), seed))
    print("%6s %8s %9s %9s %7s %7s %7s" % ("period", "time s", "measured", "true", "posted",
                                           "below", "short"))
    rows = period_residuals(detector, emulator)
    for k, (time, report, true) in enumerate(rows):
        print("%6d %8.3f %9.2f %9.2f %7s %7s %7s" % (k, time, report["error"] / 256.0, true,
                                                     report["posted"], report["below"],
                                                     report["short"]))
    if plot:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as plt
        log = np.array([(t, r) for t, s, r in emulator.residual_log])
        plt.figure(figsize=(6, 3.5))
        plt.plot(log[::64, 0] / emulator.per_second, log[::64, 1], label="true residual")
        plt.plot([t for t, r, _ in rows], [r["error"] / 256.0 for _, r, _ in rows], "o",
                 label="measured")
        plt.xlabel("time (s)")
        plt.ylabel("residual (bins)")
        plt.legend()
        plt.tight_layout()
        plt.savefig(plot)
    return rows


def _trials(args):
    length_log2, period, trials, snr_db, seed = args
    rng = np.random.default_rng(seed)
    n = 1 << length_log2
    sigma = 1000.0
    amplitude = sigma * math.sqrt(2.0 * 10 ** (snr_db / 10.0) / n)
    bins = np.array([bit_reverse(j, length_log2) for j in range(n)])
    t = np.arange(n)
    noise_only, with_signal = [], []
    for _ in range(trials):
        for signal, store in ((False, noise_only), (True, with_signal)):
            sums = np.zeros(n, dtype=np.int64)
            tone = int(rng.integers(n))
            for _ in range(period):
                x = sigma * (rng.standard_normal(n) + 1j * rng.standard_normal(n))
                if signal:
                    x = x + amplitude * np.exp(2j * np.pi * (tone * t / n + rng.uniform()))
                re = np.clip(np.round(x.real), -131072, 131071).astype(np.int64)
                im = np.clip(np.round(x.imag), -131072, 131071).astype(np.int64)
                out_re, out_im = fft.fft(re, im, length_log2, 13, 0x1FFF)
                sums[bins] = np.minimum(sums[bins] + out_re * out_re + out_im * out_im, SUM_MAX)
            peak = int(sums.max())
            right = int(np.argmax(sums)) == tone if signal else False
            store.append((peak, int(sums.sum()) >> length_log2, right))
    return period, noise_only, with_signal


def threshold_curves(length_log2, periods, ratios, trials, snr_db, seed=5):
    """Monte Carlo false-alarm and detection rates per period, bit-exact FFT and sums.

    A false alarm is a noise-only period whose peak passes the threshold. A
    detection is a period with a tone whose peak passes and lies on the tone.
    """
    from multiprocessing import Pool
    jobs = [(length_log2, p, trials[k], snr_db, seed + k) for k, p in enumerate(periods)]
    with Pool(len(jobs)) as pool:
        runs = pool.map(_trials, jobs)
    results = {}
    for period, noise_only, with_signal in runs:
        rows = []
        for ratio in ratios:
            threshold = int(round(ratio * 256))
            false_alarm = np.mean([(p << 8) >= m * threshold for p, m, _ in noise_only])
            detection = np.mean([(p << 8) >= m * threshold and right
                                 for p, m, right in with_signal])
            rows.append((ratio, false_alarm, detection, len(noise_only)))
        results[period] = rows
    return results


def theory(length_log2, period, ratio, snr_db):
    """False alarm over N bins, and detection: the tone's bin passes and is the peak.

    In units of the noise mean per block, a noise bin summed over P blocks is
    gamma(P), and the tone's bin is half a non-central chi-square with 2P
    degrees of freedom and non-centrality 2 P snr.
    """
    from scipy import stats
    n = 1 << length_log2
    single = stats.gamma.sf(period * ratio, period)
    false_alarm = -math.expm1(n * math.log1p(-single)) if single < 1 else 1.0
    snr = 10 ** (snr_db / 10.0)
    top = period * (1 + snr) + 40 * math.sqrt(period * (1 + 2 * snr))
    s = np.linspace(period * ratio, max(top, period * ratio + 1), 20001)
    density = 2 * stats.ncx2.pdf(2 * s, 2 * period, 2 * period * snr)
    peak = np.exp((n - 1) * stats.gamma.logcdf(s, period))
    detection = float(np.sum(density * peak) * (s[1] - s[0]))
    return false_alarm, detection


def print_rates(length_log2, periods, trials, snr_db):
    ratios = [1.5, 2, 3, 4, 5, 6, 8, 10, 12, 14, 16]
    results = threshold_curves(length_log2, periods, ratios, trials, snr_db)
    print("N = %d, tone %.1f dB over the noise in its bin per block, all stages halving"
          % (1 << length_log2, snr_db))
    print("%3s %6s %7s %10s %10s %10s %10s" % ("P", "trials", "ratio", "Pfa model",
                                              "Pfa theory", "Pd model", "Pd theory"))
    for period in periods:
        for ratio, false_alarm, detection, count in results[period]:
            fa_theory, d_theory = theory(length_log2, period, ratio, snr_db)
            print("%3d %6d %7.1f %10.3f %10.3f %10.3f %10.3f" % (
                period, count, ratio, false_alarm, fa_theory, detection, d_theory))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    case = sub.add_parser("case", help="write a DR-7 testbench case")
    case.add_argument("directory")
    case.add_argument("--period", type=int, default=1)
    case.add_argument("--decimation", type=int, default=2)
    case.add_argument("--rate", type=float, default=2.0 ** -16,
                      help="carrier rate in bins per block")
    case.add_argument("--pace", type=int, help="dsp cycles per output sample")
    case.add_argument("--invalid", default="-",
                      help="slot:time pairs with valid low, comma separated, or -")
    case.add_argument("--seconds", type=float,
                      help="production seconds at N = 8,192 instead of the DR-7 case")
    case.add_argument("--restart", type=int,
                      help="time step at which a reset restarts the detector")
    case.add_argument("--second-outputs", type=int, default=1250,
                      help="output samples in a simulation second")
    pull = sub.add_parser("pull-in", help="pull-in figure at full FFT length")
    pull.add_argument("--period", type=int, default=4)
    pull.add_argument("--plot")
    pull.add_argument("--seed", type=int, default=3, help="noise seed")
    rates = sub.add_parser("rates", help="detection and false-alarm rates")
    rates.add_argument("--length-log2", type=int, default=13)
    rates.add_argument("--periods", default="1,4,16,64")
    rates.add_argument("--trials", default="300,300,300,100")
    rates.add_argument("--snr-db", type=float, default=8.0)
    busiest = sub.add_parser("busiest", help="write a case at the most slots D allows")
    busiest.add_argument("directory")
    busiest.add_argument("--decimation", type=int, default=2)
    busiest.add_argument("--second-outputs", type=int, default=2498,
                         help="output samples in a simulation second")
    busiest.add_argument("--seconds", type=float, default=4.3,
                         help="simulation seconds driven")
    busiest.add_argument("--carriers", type=int, help="slots with a carrier, all by default")
    busiest.add_argument("--post", type=int, choices=(0, 1), default=1,
                         help="CONTROL bit 1, updates posted")
    busiest.add_argument("--pace", type=int, help="dsp cycles per output sample")
    seconds = sub.add_parser("seconds", help="samples used and time base across seconds")
    seconds.add_argument("--length-log2", type=int, default=13)
    seconds.add_argument("--seconds", type=int, default=4)
    args = parser.parse_args()

    if args.command == "case":
        invalid = [] if args.invalid == "-" else \
            [tuple(int(v) for v in pair.split(":")) for pair in args.invalid.split(",")]
        detector, emulator = write_case(args.directory, args.period, args.decimation,
                                        args.rate, args.pace, invalid=invalid,
                                        seconds=args.seconds, restart=args.restart,
                                        second_outputs=args.second_outputs)
        for line in summary(detector, emulator, (0, 63)):
            print("slot %2d steps %s measured %s rates %s" % (
                line["slot"], " ".join("%.2f" % s for s in line["steps"]),
                " ".join("%.2f" % e for e in line["measured"]),
                " ".join("%d" % u["rate"] for u in detector.updates if u["slot"] == line["slot"])))
    elif args.command == "busiest":
        case = busiest_case(args.decimation, second_outputs=args.second_outputs,
                            seconds=args.seconds, carriers=args.carriers, post=bool(args.post))
        detector, emulator = write_case(args.directory, 1, args.decimation, pace=args.pace,
                                        case=case)
        for line in busiest_summary(detector):
            print(line)
    elif args.command == "pull-in":
        print_pull_in(args.period, args.plot, args.seed)
    elif args.command == "seconds":
        print_second_coverage(args.length_log2, seconds=args.seconds)
    else:
        print_rates(args.length_log2, [int(p) for p in args.periods.split(",")],
                    [int(t) for t in args.trials.split(",")], args.snr_db)


if __name__ == "__main__":
    main()
