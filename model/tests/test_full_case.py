# =============================================================================
# test_full_case.py : the full-length case's noise floor against its threshold
# =============================================================================
# The full-length case fades its carriers to nothing and asks for periods below
# threshold. With the converter noise of its first run (3 LSB) the FFT's noise
# floor at N = 8,192 with every stage halving rounds to about one unit, the
# noise-only peak is 25 to 41 times the noise estimate, and the fade was never
# below the threshold of 16 (runs/top-full-rates). This test takes the case's own
# noise, SCALE, POWER_SHIFT, THRESHOLD and LENGTH_LOG2, puts that noise through the
# channelizer model for the subband level, and applies the detector's rule to
# noise-only blocks of the bit-exact FFT. It runs at P = 1, as the case does.

import os

import numpy as np
import pytest

from olr import channelizer, fft, stimulus

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
CASE = os.path.join(ROOT, "tests", "cases", "top", "full_rates.case")
BLOCKS = 8
FRAMES = 1000


def detector_writes(case):
    writes = {}
    for _, block, direction, address, data, _ in case.registers:
        if block == "bus" and direction == "w" and address >> 12 == 0xA:
            writes[address & 0xFFF] = data
    return writes


def subband_sigma(noise, seed=1):
    """Standard deviation of one subband's I and Q for converter noise of the given
    standard deviation, through the 8-bit converter and the channelizer model."""
    rng = np.random.default_rng(seed)
    samples = np.clip(np.round(rng.normal(0.0, noise, 128 * FRAMES)), -128, 127)
    out = channelizer.channelize(samples)[:, 2]
    return float(np.sqrt((out.real.var() + out.imag.var()) / 2))


def noise_only_ratios(noise, writes, seed=2):
    """Peak over noise estimate of noise-only blocks, as the detector computes them,
    and whether each is below threshold."""
    length_log2 = writes[0x002]
    scale = writes.get(0x007, 0x1FFF)
    shift = writes.get(0x008, 0)
    threshold = writes[0x006]
    sigma = subband_sigma(noise)
    rng = np.random.default_rng(seed)
    n = 1 << length_log2
    out = []
    for _ in range(BLOCKS):
        re = np.round(sigma * rng.standard_normal(n)).astype(np.int64)
        im = np.round(sigma * rng.standard_normal(n)).astype(np.int64)
        x_re, x_im = fft.spectrum(re, im, length_log2, 13, scale)
        power = (x_re.astype(np.int64) ** 2 + x_im.astype(np.int64) ** 2) >> shift
        peak, noise_estimate = int(power.max()), int(power.sum()) >> length_log2
        out.append((peak / max(noise_estimate, 1), (peak << 8) < noise_estimate * threshold))
    return out


@pytest.fixture(scope="module")
def case():
    return stimulus.parse_case(CASE)


def test_full_case_fade_is_below_threshold(case):
    writes = detector_writes(case)
    assert writes[0x003] == 1, "the test holds for periods of one block"
    results = noise_only_ratios(case.noise[2], writes)
    assert all(below for _, below in results), \
        "noise-only peak over noise %s against threshold %.1f" % (
            [round(r, 1) for r, _ in results], writes[0x006] / 256)


def test_first_run_noise_is_caught(case):
    """The converter noise of the first full-length run must fail the same rule."""
    results = noise_only_ratios(3.0, detector_writes(case))
    assert not all(below for _, below in results)


class _Run:
    """The parts of a run that the D rule of the streamed model reads"""

    def __init__(self, decimation, writes):
        self.settings = {"decimation": [str(decimation)]}
        self.events = [{"kind": "access", "time": at,
                        "words": ["bus", "w", "9000", "%08x" % data, "ack", "1", "cycles", "8",
                                  "error", "0"]}
                       for at, data in writes]


def test_streamed_model_takes_the_configured_d_written_over_the_bus():
    from olr import top
    assert top.changes_of_decimation(_Run(1, [(150452001, 1)])) == []
    assert top.changes_of_decimation(_Run(1, [(150452001, 1), (500000000000, 2)])) == [2]
    assert top.changes_of_decimation(_Run(4, [(150452001, 1)])) == [1]
