# ============================================================================
# carrier.py : host formula, report to converter-input carrier
# ============================================================================
"""Carrier phase and amplitude at the converter input from a format 2 report.

converter_carrier() is the host's formula. It takes the report words, the
tracking records of the report's slot and the predicts that the host armed,
and gives the carrier at the converter sample that the report's reference
sample is centred on. chain() runs the bit-exact chain from converter samples
to reports with the tracking loop closed, for the model tests and as the
expected side of a top-level case.
"""

import functools
import math

import numpy as np

from olr import channelizer, dechirp, decimator, detector, filters, measure

SUBBAND_RATE = 1_562_500
CHANNELIZER_DELAY = 1           # frames, the channelizer's delay that labelling removes
SCALE_72 = 1 << 72
FRAME_SAMPLES = 128


# ----------------------------------------------------------------------------
# Gains along the chain
# ----------------------------------------------------------------------------
@functools.lru_cache(maxsize=None)
def _window():
    coefficients = filters.quantize().astype(float)
    return coefficients, np.arange(len(coefficients)) - len(coefficients) // 2


def channelizer_gain(offset):
    """Subband magnitude per LSB of a real converter tone at `offset` subbands from
    the subband centre: |sum h[m] e^(j 2 pi offset (m - 256) / 128)| / 2^15."""
    coefficients, centred = _window()
    response = np.sum(coefficients * np.exp(2j * np.pi * offset * centred / FRAME_SAMPLES))
    return float(abs(response)) / 2.0 ** 15


@functools.lru_cache(maxsize=None)
def mixer_gain():
    """Mean magnitude of the NCO's cosine and sine pairs, over 2^17."""
    table = dechirp.NCO_TABLE
    size = len(table)
    return float(np.mean([math.hypot(table[k], table[size - 1 - k]) for k in range(size)])) \
        / 2.0 ** dechirp.MIX_SHIFT


def decimator_gain(decimation, frequency):
    """Decimator magnitude at `frequency` cycles per subband sample."""
    return float(decimator.setting(decimation).response([abs(frequency)])[0])


# ----------------------------------------------------------------------------
# Report and record fields
# ----------------------------------------------------------------------------
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def report_fields(words):
    """Fields of a format 2 report that the formula uses."""
    if len(words) != 12 or words[0] >> 24 != measure.REPORT_FORMAT:
        raise ValueError("not a format 2 report (word 0 format %d, %d words)"
                         % (words[0] >> 24, len(words)))
    length_log2 = (words[1] >> 12) & 0xF
    points = 1 << length_log2
    peak = words[3] & 0x1FFF
    return dict(slot=(words[0] >> 16) & 0x3F, invalid=(words[0] >> 11) & 1,
                below=(words[0] >> 9) & 1, length_log2=length_log2,
                decimation=words[1] & 0xFFF,
                peak=peak - points if peak >= points // 2 else peak,
                second=words[8] >> 24, offset=signed(words[8] >> 21, 2),
                index=words[8] & 0x1FFFFF, phase=words[9] >> 16,
                fraction=signed(words[9], 16),
                amplitude=((words[10] << 32) | words[11]) / 65536.0)


def full_second(tag, near):
    """The second whose low byte is tag, nearest to near."""
    ahead = (tag - near) & 0xFF
    return near + (ahead - 256 if ahead >= 128 else ahead)


# ----------------------------------------------------------------------------
# Mix in force
# ----------------------------------------------------------------------------
def _polynomial(n, freq, rate, accel):
    """Predict phase advance over n samples from its epoch, 2^-72 cycle."""
    return (n * freq << 8) + n * (n - 1) // 2 * rate + n * (n - 1) * (n - 2) // 6 * accel


def mix_at(records, predicts, second, frame, frames_per_second):
    """NCO phase (cycles) and frequency (cycles per subband sample) of the slot's mix
    at subband sample `frame` of `second`, from the latest record at or before it,
    the predict switch that record follows and the predict armed for that switch."""
    at = (second, frame)
    earlier = [r for r in records if (r["second"], r["frame"]) <= at]
    switches = [r for r in earlier if r["kind"] == dechirp.KIND_PREDICT]
    if not switches:
        raise ValueError("no predict switch at or before second %d frame %d" % at)
    switch = max(switches, key=lambda r: (r["second"], r["frame"]))
    record = max(earlier, key=lambda r: (r["second"], r["frame"]))
    if switch["second"] not in predicts:
        raise ValueError("no predict for the switch at second %d" % switch["second"])
    _, freq, rate, accel = predicts[switch["second"]]
    freq &= (1 << 64) - 1
    rate = signed(rate, dechirp.RATE_BITS)
    accel = signed(accel, dechirp.ACCEL_BITS)
    offset_freq = signed(record["offset_freq"], dechirp.OFFSET_FREQ_BITS)
    offset_rate = signed(record["offset_rate"], dechirp.OFFSET_RATE_BITS)

    def count(s, f):
        return (s - switch["second"]) * frames_per_second + f - switch["frame"]

    n = count(second, frame)
    n_record = count(record["second"], record["frame"])
    steps = n - n_record
    phase = (record["phase"] << 24) + _polynomial(n, freq, rate, accel) \
        - _polynomial(n_record, freq, rate, accel) \
        + (steps * offset_freq << 8) + steps * (steps - 1) // 2 * offset_rate
    frequency = (freq << 8) + n * rate + n * (n - 1) // 2 * accel \
        + (offset_freq << 8) + steps * offset_rate
    frequency = (frequency % SCALE_72) / SCALE_72
    return (phase % SCALE_72) / SCALE_72, frequency - 1.0 if frequency >= 0.5 else frequency


# ----------------------------------------------------------------------------
# Host formula
# ----------------------------------------------------------------------------
def converter_carrier(words, records, predicts, subband, near_second,
                      frames_per_second=SUBBAND_RATE, channelizer_delay=CHANNELIZER_DELAY):
    """Carrier at the converter input from one format 2 report.

    words: the twelve report words. records: the tracking records of the
    report's slot (kind, second as the full 32-bit second, frame, phase,
    offset_freq, offset_rate as the type 2 packet gives them). predicts:
    {second: (phase, freq, rate, accel)}, the predict of the slot that took
    effect at the epoch of that second, in the lane's formats. subband: the
    subband (1 to 63) that the slot selects. near_second: a full second within
    128 of the report's (the report carries its low byte).

    Returns the second and the converter sample within it (128 D i), the
    carrier's phase there in cycles (a cosine's phase), its amplitude in
    converter LSB and its offset from the subband centre in subbands.
    """
    fields = report_fields(words)
    if not 0 < subband < 64:
        raise ValueError("subband %d: subband 0 carries a real signal" % subband)
    points = 1 << fields["length_log2"]
    d = fields["decimation"]
    second = full_second(fields["second"], near_second)

    # Subband sample at the centre of the reference output sample
    frame = d * fields["index"] + channelizer_delay
    frame_second = second + frame // frames_per_second
    frame %= frames_per_second
    mix_phase, mix_frequency = mix_at(records, predicts, frame_second, frame, frames_per_second)

    residual = (fields["peak"] + fields["offset"] + fields["fraction"] / 32768.0) / (points * d)
    frequency = (mix_frequency + residual + 0.5) % 1.0 - 0.5
    phase = (fields["phase"] / 65536.0 + mix_phase) % 1.0
    gain = mixer_gain() * channelizer_gain(frequency) * decimator_gain(d, residual)
    return dict(second=second, sample=FRAME_SAMPLES * d * fields["index"], phase=phase,
                amplitude=fields["amplitude"] / gain, frequency=frequency,
                mix_phase=mix_phase, residual=residual, slot=fields["slot"])


# ----------------------------------------------------------------------------
# Bit-exact chain for one slot
# ----------------------------------------------------------------------------
class Carrier:
    """A real converter tone A cos(2 pi (f n + r n^2 / 2) + phase), f in cycles per
    converter sample, n counted from sample 0 of the first second."""

    def __init__(self, amplitude, frequency, phase, rate=0.0):
        self.amplitude = amplitude
        self.frequency = frequency
        self.phase = phase
        self.rate = rate

    def cycles(self, n):
        n = np.asarray(n, dtype=float)
        whole = np.floor(n / 2 ** 20) * 2 ** 20
        part = n - whole
        # Split n so that the products keep their fraction of a cycle in double precision
        base = (self.frequency * whole) % 1.0 + self.frequency * part
        return (base + 0.5 * self.rate * n * n + self.phase) % 1.0

    def samples(self, first, count, noise, rng):
        n = np.arange(first, first + count)
        x = self.amplitude * np.cos(2 * np.pi * self.cycles(n))
        x = x + noise * rng.standard_normal(count)
        return np.clip(np.round(x), -128, 127).astype(np.int64)


def chain(carrier, subband, predicts, seconds, decimation=2, length_log2=8, period=1,
          scale=0xFC, frames_per_second=2500, first_second=1000, noise=1.0, seed=1,
          threshold=0x1000):
    """Converter 0 samples through the channelizer, dechirp lane 0 position 0
    (slot 0), decimator and detector, with the detector's updates posted to the
    lane's mailbox as the top-level loop posts them. predicts: {second:
    packed predict} flipped in at those epochs, the first at first_second.
    Returns the detector, its reports and the slot's tracking records with full
    seconds."""
    rng = np.random.default_rng(seed)
    frames = seconds * frames_per_second
    history = (channelizer.TAPS - 1) * FRAME_SAMPLES
    samples = carrier.samples(-history, history + frames * FRAME_SAMPLES, noise, rng)
    rows = channelizer.channelize(samples)[:, subband]

    lane = dechirp.Lane(0, frames_per_second, decimation << length_log2, CHANNELIZER_DELAY)
    filters_lane = decimator.Lane(frames_per_second, CHANNELIZER_DELAY, decimation)
    cfg = detector.Config(length_log2=length_log2, length_log2_max=13, period=period, mask=1,
                          threshold=threshold, scale=scale, post=True, decimation=decimation,
                          frames_per_second=frames_per_second)
    model = detector.Detector(cfg)
    records = []
    posted = 0
    for frame in range(frames):
        second = first_second + frame // frames_per_second
        in_second = frame % frames_per_second
        if in_second == 0 and second in predicts:
            lane.flip_second = second
            lane.stage(0, predicts[second])
        value = rows[frame]
        word = dict(lane=0, position=0, valid=1, first=1, second=second & 0xFF,
                    frame=in_second, i=int(value.real), q=int(value.imag))
        mixed, record = lane.step(word)
        # Only position 0 is fed, so the flip is closed here as position 31 would
        if in_second == CHANNELIZER_DELAY:
            lane.flip_second = None
        if record is not None:
            records.append(dict(record, second=second))
        out = filters_lane.step(mixed)
        if out is None:
            continue
        model.write(0, out["second"], out["index"], out["valid"], out["tag"], out["i"], out["q"])
        for update in model.updates[posted:]:
            lane.post(0, update["number"], update["freq"], update["rate"])
        posted = len(model.updates)
    return model, model.reports, records


def predict_word(frequency, phase=0.0, rate=0.0):
    """Packed predict: offset from the subband centre in cycles per subband sample,
    phase in cycles, rate in cycles per subband sample squared."""
    return dechirp.pack_predict(int(round(phase * 2 ** 48)) % (1 << 48),
                                int(round(frequency * 2 ** 64)) % (1 << 64),
                                int(round(rate * 2 ** 72)), 0)
