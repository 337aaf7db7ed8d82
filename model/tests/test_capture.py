# =============================================================================
# test_capture.py : capture word stream, epoch choice and release
# =============================================================================

import numpy as np
import pytest

from olr import capture


def converter_samples(count, seed=1):
    rng = np.random.default_rng(seed)
    return rng.integers(-128, 128, count)


# -----------------------------------------------------------------------------
# Bit alignment and pairing
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("parity", [0, 1])
@pytest.mark.parametrize("slip", [0, 1, 2, 3, 5, 6])
def test_alignment_recovers_samples(parity, slip):
    samples = converter_samples(400)
    pairs, frame = capture.serialize(samples, parity)
    pair_words = [capture.gearbox(p, slip) for p in pairs]
    frame_words = capture.gearbox(frame, slip)
    recovered = capture.aligned_samples(pair_words, frame_words)

    # the first recovered sample is the converter's first even-phase sample
    first = None
    for n in range(8):
        if (n * 2) >= slip and (n % 2) == parity:
            first = n
            break
    assert first is not None
    assert np.array_equal(recovered[:300], samples[first:first + 300])


def test_alignment_refuses_a_broken_frame():
    samples = converter_samples(64)
    pairs, frame = capture.serialize(samples, 0)
    frame[40] ^= 1
    with pytest.raises(ValueError):
        capture.aligned_samples([capture.gearbox(p, 0) for p in pairs], capture.gearbox(frame, 0))


# -----------------------------------------------------------------------------
# Epoch choice
# -----------------------------------------------------------------------------
# grid: clock edge of sample n at 5 ns x n, bit instants 1.25 ns and 3.75 ns later
@pytest.mark.parametrize("edge, boundary, expected", [
    (-1300, 0, 0), (-1200, 0, 1), (200, 0, 1), (1200, 0, 1), (1300, 0, 1), (3800, 0, 2),
    (-1200, 1, 0), (200, 1, 0), (1200, 1, 0), (1300, 1, 1), (3700, 1, 1), (3800, 1, 1),
])
def test_epoch_boundary(edge, boundary, expected):
    assert capture.epoch_from_edge(edge, 0, 0, boundary, 0) == expected


def test_epoch_every_phase_of_a_word():
    # an edge 0.2 ns after each bit edge picks the first sample whose clock edge follows
    for phase in range(4):
        edge = 10 * capture.SAMPLE_PS + phase * capture.BIT_PS + 200
        truth = 10 + (phase + 2) // 2
        assert capture.epoch_from_edge(edge, 0) == truth


def test_offset_and_trim():
    assert capture.epoch_from_edge(200, 0, 0, 0, 7) == 8
    # three taps of 25 ps move an edge 50 ps before the 3.75 ns instant past it
    assert capture.epoch_from_edge(3700, 0, 1, 0, 0) == 1
    assert capture.epoch_from_edge(3700, 0, 3, 0, 0) == 2


def test_jitter_straddling_an_instant():
    # edge 0.3 ns before the instant of bit 1, jitter up to 0.4 ns either side
    edges = [3750 - 300 + j for j in range(-400, 401, 50)]
    for boundary in (0, 1):
        chosen = {capture.epoch_from_edge(e, 0, 0, boundary, 0) for e in edges}
        assert len(chosen) == (2 if boundary == 0 else 1)
    assert capture.boundary_from_sweep(first_phase=1, shift_ps=300) == 1
    assert capture.boundary_from_sweep(first_phase=1, shift_ps=2000) == 0


@pytest.mark.parametrize("width", [7600, 10000, 11000, 200000])
def test_pps_pulse_taken_at_every_phase(width):
    # one edge per pulse, on the first instant inside it, for every position in the word
    for start in range(40000, 50000, 100):
        ball = capture.pps_ball(start, width, 400)
        first = int(np.argmax(ball))
        assert capture.pps_edges(ball) == [first]


def test_pps_glitch_ignored():
    for start in range(40000, 50000, 100):
        assert capture.pps_edges(capture.pps_ball(start, 4900, 400)) == []
    # a glitch 400 ns ahead of the edge leaves the edge alone
    ball = capture.pps_ball(40000, 4900, 600) | capture.pps_ball(440000 + 300, 10000, 600)
    assert capture.pps_edges(ball) == [176]


def test_pps_bounce_gives_one_edge():
    ball = capture.pps_ball(40100, 10000, 400) | capture.pps_ball(52600, 20000, 400)
    assert capture.pps_edges(ball) == [16]


def test_pps_check():
    assert capture.pps_check(1000, 1000) == "agrees"
    assert capture.pps_check(1000, 999) == "marginal"
    assert capture.pps_check(1000, 1001) == "marginal"
    assert capture.pps_check(1000, 1002) == "mismatch"
    # first edge after a new offset or boundary
    assert capture.pps_check(1000, 1000, changed=True) == "agrees"
    assert capture.pps_check(1000, 1001, changed=True) == "mismatch"
    assert capture.pps_check(1000, 999, changed=True) == "mismatch"


def test_moved_epoch_never_delivered():
    assert capture.epoch_delivered(1000, 1000)
    assert capture.epoch_delivered(1000, 1001)
    assert not capture.epoch_delivered(1000, 1001, changed=True)
    assert not capture.epoch_delivered(1000, 1040, changed=True)
    assert not capture.epoch_delivered(1000, 998)


def test_sweep_finds_the_closed_part():
    results = capture.sweep(300, 600)
    failing = [tap for tap, (passed, _) in enumerate(results) if not passed]
    # sampling instants from 1.9 ns to 2.5 ns behind the edge fall in it
    assert failing[0] == 0 and failing[1] == 76 and failing[-1] == 100
    assert results[75][1] == 0 and results[101][1] == 1


def test_eye_between_two_edges():
    centre, width, found, both = capture.eye_centre(capture.sweep(300, 600))
    assert (centre, width, found, both) == (38, 75, True, True)


def test_eye_from_one_transition():
    # an eye cut by the end of the range is placed half a bit from the
    # transition, on the side nearest the preferred delay
    assert capture.eye_centre(capture.sweep(700, 600))[:2] == (22, 75)
    assert capture.eye_centre(capture.sweep(1100, 600))[0] == 6
    assert capture.eye_centre(capture.sweep(1500, 600))[0] == 90


def test_ideal_edges():
    # no closed part, the rotation change alone marks the transition
    centre, width, found, both = capture.eye_centre(capture.sweep(0, 0))
    assert found and not both and abs(centre - capture.TRIM_START) <= 1 and width == 100


def test_no_transition_in_range():
    results = [(True, 0)] * capture.TRAIN_TAPS
    assert capture.eye_centre(results) == (capture.TRIM_START, 0, False, False)


def test_capture_words():
    samples = list(range(20))
    words = capture.capture_words(samples, 5, 3)
    assert words == [(5, 6, True), (7, 8, False), (9, 10, False)]


# -----------------------------------------------------------------------------
# Release and join
# -----------------------------------------------------------------------------
def test_release_window():
    assert capture.release([100, 101, 103, 102]) == ([0, 1, 2, 3], 107)
    assert capture.release([100, 101, None, 102]) == ([0, 1, 3], 106)
    assert capture.release([100, 104, 101, 101]) == ([0, 2, 3], 105)
    assert capture.release([None] * 4) == ([], None)
    assert capture.release([100, None, None, None]) == ([0], 105)
    assert capture.release([100, 100, None, 101]) == ([0, 1, 3], 105)


def test_release_fits_the_fifo():
    # the earliest channel holds its epoch word from arrival to release, with
    # the words still in the pointer synchronizers and the level tolerance
    worst = (capture.IN_FLIGHT + capture.GROUP_WINDOW - 1 + capture.RELEASE_DELAY
             + capture.LEVEL_TOLERANCE)
    assert worst < capture.FIFO_WORDS
    assert capture.IN_FLIGHT + capture.JOIN_EARLIEST + capture.LEVEL_TOLERANCE < capture.FIFO_WORDS
    # the latest channel keeps its level clear of zero by more than the tolerance
    assert capture.RELEASE_DELAY - capture.LEVEL_TOLERANCE > 1
    assert capture.JOIN_LATEST + 1 - capture.LEVEL_TOLERANCE > 0


def test_join_window():
    assert not capture.join_accepted(1)
    assert capture.join_accepted(2)
    assert capture.join_accepted(10)
    assert not capture.join_accepted(11)


def test_level_loss():
    assert not capture.level_lost(6, 5)
    assert capture.level_lost(7, 5)
    assert capture.level_lost(3, 5)


# -----------------------------------------------------------------------------
# Channelizer input
# -----------------------------------------------------------------------------
def test_chan_stream_counts_and_outages():
    sps = 1000
    samples = [np.arange(10000) + 1 for _ in range(4)]
    sample0 = [[100 + 1000 * s for s in range(5)] for _ in range(4)]
    sample0[2] = [101 + 1000 * s for s in range(5)]
    streams = capture.chan_stream(samples, sample0, [(1, 2500, 2600)], sps, restart_samples=100)
    assert streams[0][0] == 101 and streams[0][1999] == 2100
    assert streams[2][0] == 102
    # converter 1 loses the rest of second 2 and comes back at second 3
    assert streams[1][2399] == 2500 and streams[1][2400] == 0
    assert streams[1][2999] == 0 and streams[1][3000] == 3101


# -----------------------------------------------------------------------------
# Host settings through resets
# -----------------------------------------------------------------------------
def test_settings_survive_resets():
    settings = capture.Settings()
    settings.write_align(0, 3, 1)
    settings.write_align(2, 1, 0)
    settings.write_trim(0, 5, 30)
    settings.write_trim(2, 1, 12)
    settings.settle()
    edge, grid = 600, 0
    before = [settings.epoch(k, edge, grid) for k in range(4)]
    # the 1PPS trim moves the edge past an instant and the boundary takes it
    assert before[0] == 4

    settings.chan_reset()
    assert settings.offset == [3, 0, 1, 0] and settings.boundary == [1, 0, 0, 0]
    assert settings.trim[5] == 30 and settings.taps[5] == 80
    assert settings.taps[13] == capture.TRIM_START + 12
    assert [settings.epoch(k, edge, grid) for k in range(4)] == before

    # a new eye search moves the pairs and leaves the 1PPS on its offset
    settings.capture_reset(2, 40)
    assert settings.taps[13] == 52 and settings.taps[17] == capture.TRIM_START
    settings.capture_reset(0, 30)
    assert settings.taps[5] == 80
    assert [settings.epoch(k, edge, grid) for k in range(4)] == before
