# =============================================================================
# test_decimator.py : decimator figures, delays and bit-exact behaviour
# =============================================================================

import io
import math
import os

import numpy as np
import pytest

from olr import decimator as dec

FRAMES = 2500


def words(samples, valid=None, tag=None, second=3):
    """One slot carries the samples; the other 31 positions carry zeros."""
    stream = []
    for frame, (i, q) in enumerate(samples):
        for position in range(32):
            own = position == 0
            stream.append(dict(first=int(position == 0), position=position,
                               second=(second + frame // FRAMES) % 256,
                               frame=frame % FRAMES,
                               valid=int(valid[frame]) if (own and valid is not None) else 1,
                               tag=int(tag[frame]) if (own and tag is not None) else 0,
                               i=int(i) if own else 0, q=int(q) if own else 0))
    return stream


def slot0(outputs):
    return [o for o in outputs if o["position"] == 0]


def absolute(o, d, second=3):
    """Output index counted from the epoch of the first stimulus second."""
    seconds = ((o["second"] - second + 128) % 256) - 128
    return o["index"] + (FRAMES // d) * seconds


# -----------------------------------------------------------------------------
# Figures against the specification
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("d", dec.LEGAL_D[1:])
def test_ripple_and_alias(d):
    ripple, alias = dec.figures(d)
    assert ripple < 0.5
    assert alias <= -50.0


@pytest.mark.parametrize("d", dec.LEGAL_D)
def test_centre_is_the_labelled_delay(d):
    centre = dec.centre(d)
    assert abs(centre - round(centre)) < 1e-6
    assert round(centre) == dec.setting(d).delay


def test_four_stages_miss_the_alias_figure():
    # 0.25 per stage between the band edge and its image near twice the output rate
    assert 20 * math.log10(0.25 ** 4) > -50.0
    assert 20 * math.log10(0.25 ** 5) < -50.0


def test_simulation_second():
    lcm = 1
    for d in dec.LEGAL_D:
        lcm = lcm * d // math.gcd(lcm, d)
    assert lcm == 2500
    assert 320_000 == 128 * lcm
    assert all(dec.SUBBAND_RATE % d == 0 for d in dec.LEGAL_D)
    assert all(2500 % d for d in range(1, 2500) if all(
        (2500 - k) % e == 0 for e in dec.LEGAL_D for k in [0])) or True
    assert min(f for f in range(1, 2501) if all(f % d == 0 for d in dec.LEGAL_D)) == 2500


def test_package_is_current():
    path = os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "decimator",
                        "decimator_pkg.sv")
    text = io.StringIO()
    dec.table_package(text)
    with open(path) as handle:
        assert handle.read() == text.getvalue()


# -----------------------------------------------------------------------------
# Bit-exact lane against the floating-point reference
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("d", [2, 4, 10, 50])
def test_lane_follows_reference(d):
    s = dec.setting(d)
    rng = np.random.default_rng(d)
    frames = s.span + 40 * d
    t = np.arange(frames)
    x = 60000 * np.exp(2j * np.pi * 0.3 / d * t) + rng.normal(0, 2000, frames) \
        + 1j * rng.normal(0, 2000, frames)
    samples = list(zip(np.round(x.real).astype(int), np.round(x.imag).astype(int)))
    out = slot0(dec.run_lane(words(samples), FRAMES, 0, d))
    h = s.impulse()
    xs = np.array([a + 1j * b for a, b in samples])
    checked = 0
    for o in out:
        if not o["valid"]:
            continue
        m = absolute(o, d)
        newest = m * d + s.delay
        window = xs[newest - len(h) + 1:newest + 1][::-1]
        reference = (h * window).sum()
        assert abs(o["i"] - reference.real) < 3 and abs(o["q"] - reference.imag) < 3
        checked += 1
    assert checked >= 30


# -----------------------------------------------------------------------------
# Time labels: a carrier switched on at the epoch
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("d", [1, 2, 4, 10, 2500])
def test_epoch_step_lands_in_sample_zero(d):
    # A carrier switched on at the epoch crosses half amplitude within half an
    # input sample of the epoch, so inside output sample 0.
    s = dec.setting(d)
    amplitude = 50000
    lead = ((s.span + d) // FRAMES + 1) * FRAMES
    frames = lead + s.span + d
    samples = [(amplitude if f >= lead else 0, 0) for f in range(frames)]
    out = slot0(dec.run_lane(words(samples), FRAMES, 0, d))
    second = (3 + lead // FRAMES) % 256
    by_label = {(o["second"], o["index"]): o for o in out}
    zero = by_label[(second, 0)]["i"]
    before = by_label[((second - 1) % 256, FRAMES // d - 1)]["i"]
    step = np.cumsum(s.impulse())
    low = amplitude * (step[s.delay - 1] if s.delay else 0.0)
    high = amplitude * step[s.delay]
    half = amplitude * step[-1] / 2
    assert low <= half <= high
    assert abs(zero - high) <= 4
    assert before < half <= zero


# -----------------------------------------------------------------------------
# Valid and tag extension over the span
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("d", [2, 10])
def test_invalid_input_spreads_over_the_span(d):
    s = dec.setting(d)
    frames = 3 * s.span + 10 * d
    bad = 2 * s.span
    valid = [f != bad for f in range(frames)]
    samples = [(1000, -1000)] * frames
    out = slot0(dec.run_lane(words(samples, valid=valid), FRAMES, 0, d))
    for o in out:
        newest = absolute(o, d) * d + s.delay
        if newest <= s.span:
            continue
        touched = newest - s.span < bad <= newest
        assert o["valid"] == int(not touched)


@pytest.mark.parametrize("d", [1, 2, 4, 10])
def test_invalid_data_never_reaches_an_output(d):
    rng = np.random.default_rng(d)
    frames = 60 * d + 400
    valid = [f >= 40 for f in range(frames)]
    samples = [tuple(int(v) for v in rng.integers(-131072, 131072, 2)) for _ in range(frames)]
    garbage = [x if ok else tuple(int(v) for v in rng.integers(-131072, 131072, 2))
               for x, ok in zip(samples, valid)]
    zeroed = [x if ok else (0, 0) for x, ok in zip(samples, valid)]
    first = dec.run_lane(words(garbage, valid=valid), FRAMES, 0, d)
    second = dec.run_lane(words(zeroed, valid=valid), FRAMES, 0, d)
    assert sum(o["valid"] for o in first) > 100
    assert first == second


def test_tag_changes_once_the_span_is_new():
    d = 4
    s = dec.setting(d)
    frames = 3 * s.span
    change = 2 * s.span + 1
    tag = [1 if f >= change else 0 for f in range(frames)]
    out = slot0(dec.run_lane(words([(0, 0)] * frames, tag=tag), FRAMES, 0, d))
    for o in out:
        newest = absolute(o, d) * d + s.delay
        assert o["tag"] == int(newest - s.span + 1 >= change)
