# =============================================================================
# test_stream.py : streamed chain against the frame model's units
# =============================================================================

import numpy as np

from olr import channelizer, dechirp, detector, stimulus, stream

MASK64 = (1 << 64) - 1


# -----------------------------------------------------------------------------
# Driver tones
# -----------------------------------------------------------------------------
def driver_sample(noise, tones, cosine, k, n):
    """One sample by the driver's integer rule, in plain integers."""
    x = int(noise[n % len(noise)]) << stimulus.TONE_SHIFT
    for tone in tones:
        if tone["converter"] != k or n < tone["first"]:
            continue
        m = n - tone["first"]
        phase = (tone["phase"] + tone["frequency"] * m + tone["rate"] * (m * (m - 1) // 2)) \
            & MASK64
        level = tone["level"]
        for start, stop, faded in tone["fades"]:
            if start <= n < stop:
                level = faded
        x += level * int(cosine[phase >> (64 - stimulus.COSINE_BITS)])
    x = (x + (1 << (stimulus.TONE_SHIFT - 1))) >> stimulus.TONE_SHIFT
    return max(-128, min(127, x))


def test_driver_samples_match_integer_rule():
    rng = np.random.default_rng(4)
    noise = rng.integers(-60, 60, 1 << 12)
    cosine = stimulus.cosine_table()
    tones = [{"converter": 2, "index": 0, "first": 100, "phase": 0x1234 << 40,
              "frequency": 302065434207016960, "rate": 46117, "level": 10240,
              "fades": [[210_079_994, 213_279_994, 0]]},
             {"converter": 2, "index": 1, "first": 0, "phase": 0,
              "frequency": 409287134135453696, "rate": (-23058430) & MASK64, "level": 6000,
              "fades": []}]
    n = np.concatenate([np.arange(0, 300), np.arange(210_079_900, 210_080_100),
                        np.arange(213_279_990, 213_280_000), np.arange(2 ** 31 - 5, 2 ** 31 + 5)])
    fast = stimulus.driver_samples(noise, tones, cosine, 2, n)
    slow = [driver_sample(noise, tones, cosine, 2, int(m)) for m in n]
    assert list(fast) == slow


def test_driver_tone_follows_sweep():
    case = stimulus.Case(name="sweep", second_samples=200_000_000)
    case.tones = [stimulus.Tone(1, 3.275e6, 40.0, rate=100.0)]
    edges = [{"sample0": [0, 0, 0, 0]}]
    tones = stimulus.driver_tone_words(case, edges)
    n = np.arange(200_000_000, 200_002_000)
    samples = stimulus.driver_samples(np.zeros(16, dtype=np.int64), tones,
                                      stimulus.cosine_table(), 1, n)
    t = n / 200e6
    ideal = 40 * np.cos(2 * np.pi * (3.275e6 * t + 100.0 * t * t / 2))
    assert np.abs(samples - ideal).max() < 0.6


# -----------------------------------------------------------------------------
# Channelizer, lanes and detector
# -----------------------------------------------------------------------------
def test_channelize_rows_equal_channelize():
    rng = np.random.default_rng(5)
    samples = np.clip(np.round(rng.normal(0, 50, 128 * 300)), -128, 127).astype(np.int64)
    samples[:3000] = 127
    rows = channelizer.channelize(samples)
    re, im = channelizer.channelize_rows(samples)
    assert np.array_equal(rows.real.astype(np.int64), re)
    assert np.array_equal(rows.imag.astype(np.int64), im)


def test_slot_phases_equal_advance():
    rng = np.random.default_rng(6)
    state = stream.Slots()
    slots = [dechirp.Slot() for _ in range(64)]
    for g in range(64):
        predict = dechirp.pack_predict(int(rng.integers(1 << 48)), int(rng.integers(1 << 63)) * 2,
                                       int(rng.integers(-(1 << 40), 1 << 40)),
                                       int(rng.integers(-(1 << 19), 1 << 19)))
        state.load(g, predict)
        slots[g].load(predict)
        offset_rate = int(rng.integers(-(1 << 30), 1 << 30))
        state.offset_rate[g] = offset_rate
        slots[g].offset_rate = offset_rate
    for count in (1, 7, 300):
        phase = state.phases(count)
        for g in (0, 17, 63):
            expected = []
            slot = slots[g]
            for _ in range(count):
                expected.append(slot.phase)
                slot.advance()
            assert list(phase[g]) == expected
        for g in range(64):
            if g not in (0, 17, 63):
                for _ in range(count):
                    slots[g].advance()
    assert [int(v) for v in state.freq] == [s.freq for s in slots]
    assert [int(v) for v in state.offset_freq] == [s.offset_freq for s in slots]


def test_mix_equals_dechirp_mix():
    rng = np.random.default_rng(7)
    i = rng.integers(-(1 << 17), 1 << 17, 5000)
    q = rng.integers(-(1 << 17), 1 << 17, 5000)
    phase = rng.integers(0, 1 << 48, 5000, dtype=np.uint64)
    out_i, out_q = stream.mix(i, q, phase)
    for n in range(0, 5000, 7):
        assert (int(out_i[n]), int(out_q[n])) == dechirp.mix(int(i[n]), int(q[n]), int(phase[n]))


def test_detector_write_equals_write():
    rng = np.random.default_rng(8)
    config = detector.Config(length_log2=8, length_log2_max=8, period=2, mask=0b1011,
                             post=True, frames_per_second=1200)
    slots = [0, 1, 3]
    one, many = detector.Detector(config), detector.Detector(config)
    for second, first, count in ((10, 5, 390), (10, 395, 805), (11, 0, 1200), (12, 0, 530)):
        valid = rng.random((count, 3)) > 0.01
        tags = np.where(rng.random((count, 3)) > 0.002, 3, 4).astype(np.uint8)
        i = rng.integers(-3000, 3000, (count, 3))
        q = rng.integers(-3000, 3000, (count, 3))
        for row in range(count):
            for n, slot in enumerate(slots):
                one.write(slot, second, first + row, int(valid[row, n]), int(tags[row, n]),
                          int(i[row, n]), int(q[row, n]))
        stream.detector_write(many, second, first, slots, valid, tags, i, q)
    assert [r["words"] for r in one.reports] == [r["words"] for r in many.reports]
    assert one.updates == many.updates
    assert len(one.reports) > 5
