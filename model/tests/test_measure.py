# ============================================================================
# test_measure.py : carrier phase and amplitude of the last block
# ============================================================================

import inspect

import numpy as np
import pytest

from olr import accuracy, measure

PHASE_BAR = accuracy.PHASE_BAR
AMPLITUDE_BAR = accuracy.AMPLITUDE_BAR
PHASES = (0.4, 2.5, 4.6)


def report_errors(length_log2, period, fraction, phase, **extra):
    """Phase (degrees) and amplitude errors of the Detector's report for one tone."""
    result = accuracy._period_job((length_log2, period, fraction, phase,
                                   extra.pop("drift", 0.0), extra))
    return abs(result["phase_error"]), abs(result["amplitude_error"]), result


def fu1_cases():
    """Periods of two blocks ending on a partial block of 6,020 or 4,096 of 8,192."""
    return [(samples, fraction, phase) for samples in (6020, 4096)
            for fraction in (0.0, 0.25, 0.5) for phase in PHASES]


def fu1_worst():
    worst_phase = worst_amplitude = 0.0
    for samples, fraction, phase in fu1_cases():
        phase_error, amplitude_error, _ = report_errors(13, 2, fraction, phase,
                                                        last_samples=samples)
        worst_phase = max(worst_phase, phase_error)
        worst_amplitude = max(worst_amplitude, amplitude_error)
    return worst_phase, worst_amplitude


def fu4_cases():
    return [(length_log2, scale, shift, fraction)
            for length_log2 in (8, 13)
            for scale in (accuracy.best_scale(length_log2, accuracy.AMPLITUDE),
                          accuracy.stage_scale(length_log2, length_log2))
            for shift in (0, 8) for fraction in (0.0, 0.5)]


def fu4_worst():
    worst = 0.0
    for length_log2, scale, shift, fraction in fu4_cases():
        _, amplitude_error, _ = report_errors(length_log2, 1, fraction, 1.1, scale=scale,
                                              power_shift=shift)
        worst = max(worst, amplitude_error)
    return worst


# ----------------------------------------------------------------------------
# Design review cases
# ----------------------------------------------------------------------------
def test_fu1_partial_last_block():
    phase_error, amplitude_error = fu1_worst()
    assert phase_error <= PHASE_BAR
    assert amplitude_error <= AMPLITUDE_BAR


def test_fu1_reference_is_the_partial_block():
    _, _, result = report_errors(13, 2, 0.25, 1.0, last_samples=6020)
    assert result["index_ok"]


def test_fu2_drifting_carrier_period_16():
    worst_phase = worst_amplitude = 0.0
    for fraction in (-0.5, -0.25, 0.0, 0.25, 0.5):
        for phase in PHASES[:2]:
            phase_error, amplitude_error, _ = report_errors(13, 16, fraction, phase, drift=0.01)
            worst_phase = max(worst_phase, phase_error)
            worst_amplitude = max(worst_amplitude, amplitude_error)
    assert worst_phase <= PHASE_BAR
    assert worst_amplitude <= AMPLITUDE_BAR


def test_fu4_amplitude_of_a_1000_lsb_tone():
    assert fu4_worst() <= AMPLITUDE_BAR


def test_report_words_of_format_2():
    report, _, _ = accuracy.period_case(8, 1, 0.25, 0.0)
    words = report["words"]
    assert len(words) == 12
    assert words[0] >> 24 == 2
    fields = accuracy.decode(words)
    assert fields["amplitude"] == report["carrier"]["amplitude"]
    assert fields["phase"] == report["carrier"]["phase"]
    assert fields["offset"] == report["carrier"]["offset"]


# ----------------------------------------------------------------------------
# Planted faults: each must break a bar
# ----------------------------------------------------------------------------
def faulty(old, new):
    """measure.measure() with one line of its arithmetic changed."""
    source = inspect.getsource(measure.measure)
    if old not in source:
        pytest.fail("the planted fault's line is gone from measure.measure: %s" % old)
    namespace = dict(vars(measure))
    exec(source.replace(old, new), namespace)
    return namespace["measure"]


def test_fault_phase_correction_sign(monkeypatch):
    monkeypatch.setattr(measure, "measure",
                        faulty("(angle - correction)", "(angle + correction)"))
    phase_error, _ = fu1_worst()
    assert phase_error > PHASE_BAR


def test_fault_block_length_taken_as_n(monkeypatch):
    original = measure.measure
    monkeypatch.setattr(measure, "measure",
                        lambda bins, length_log2, samples, scale:
                        original(bins, length_log2, 1 << length_log2, scale))
    phase_error, amplitude_error = fu1_worst()
    assert phase_error > PHASE_BAR and amplitude_error > AMPLITUDE_BAR


def test_fault_halving_dropped(monkeypatch):
    original = measure.halvings
    monkeypatch.setattr(measure, "halvings",
                        lambda scale, length_log2: original(scale, length_log2) - 1)
    assert fu4_worst() > AMPLITUDE_BAR


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def test_cordic_angle_and_magnitude():
    for angle in np.linspace(-np.pi, np.pi, 37)[:-1]:
        re, im = int(round(30000 * np.cos(angle))), int(round(30000 * np.sin(angle)))
        magnitude, z = measure.vector(re, im)
        assert abs(magnitude / (measure.GAIN * 16) - np.hypot(re, im)) < 2
        error = ((z / 2.0 ** 24 - angle / (2 * np.pi) + 0.5) % 1.0) - 0.5
        assert abs(error) < 2e-5


def test_gain_table_ends():
    table = measure.gain_table()
    assert len(table) == 513
    assert table[0] == round(65536 / measure.GAIN)
    assert abs(table[512] * measure.GAIN / 65536 - np.pi / 2) < 1e-4
