# ============================================================================
# test_detector.py : corner turn, periods and tracking loop of the model
# ============================================================================

import numpy as np
import pytest

from olr import detector as det


def run_dr7(period, apply_updates=True):
    cfg, carriers, per_second, blocks = det.dr7_case(period)
    detector = det.Detector(cfg)
    emulator = det.Emulator(cfg, carriers, 700.0, per_second, seed=7)
    if not apply_updates:
        emulator._apply = lambda *args: None
    emulator.run(detector, blocks * cfg.points + cfg.points // 2)
    return detector, emulator


def dr7_met(detector, slots=(0, 63)):
    cfg = detector.cfg
    for slot in slots:
        steps = [u["freq"] * cfg.decimation * cfg.points / 2.0 ** 48
                 for u in detector.updates if u["slot"] == slot]
        errors = [r["error"] / 256.0 for r in detector.reports if r["slot"] == slot]
        if sum(abs(s) > 10 for s in steps) != 1 or len(errors) < 3 or abs(errors[2]) >= 1:
            return False
    return True


@pytest.mark.parametrize("period", [1, 2, 4])
def test_dr7_one_step_then_within_a_bin(period):
    detector, _ = run_dr7(period)
    assert dr7_met(detector)


def test_dr7_criteria_fail_without_the_lane():
    # Updates that never reach the lane leave the carrier 20 bins off
    detector, _ = run_dr7(1, apply_updates=False)
    assert not dr7_met(detector)


def test_mask_rule():
    assert det.mask_allowed((1 << 25) - 1, 1)
    assert not det.mask_allowed((1 << 26) - 1, 1)
    assert det.mask_allowed((1 << 51) - 1, 2)
    assert not det.mask_allowed((1 << 52) - 1, 2)
    assert det.mask_allowed((1 << 64) - 1, 4)


def test_busiest_case_grid_and_reports():
    # 51 slots at D = 2, and the production partial block of 194 samples
    cfg, carriers, per_second, total = det.busiest_case(2, seconds=2.2, post=False)
    assert bin(cfg.mask).count("1") == 51 and len(carriers) == 51
    assert cfg.last_number == 9 and cfg.last_offset + 1 == 194
    assert (det.SUBBAND_RATE // 2 - 1) % 256 + 1 == 194
    detector = det.Detector(cfg)
    det.Emulator(cfg, carriers, 700.0, per_second, seed=7).run(detector, total)
    seconds = [r["words"][2] >> 24 for r in detector.reports]
    assert seconds.count(0) == seconds.count(1) == 51 * 10


def test_integer_helpers():
    assert det.tdiv(-7, 2) == -3 and det.tdiv(7, 2) == 3
    assert det.isqrt(2 ** 36 - 1) == 2 ** 18 - 1
    assert det.clamp(1 << 50, 48) == (1 << 47) - 1
    assert det.clamp(-(1 << 50), 48) == -(1 << 47)


def feed_block(detector, second, number, tags, valid=True):
    n = detector.cfg.points
    for k in range(n):
        detector.write(0, second, number * n + k, valid, tags[k], 100, -100)


def test_straddling_block_dropped_and_stale_tag_not_summed():
    cfg = det.Config(length_log2=8, period=2, mask=1, threshold=0, decimation=1)
    detector = det.Detector(cfg)
    n = cfg.points
    feed_block(detector, 0, 0, [0] * n)
    feed_block(detector, 0, 1, [0] * n)            # period of tag 0 ends here
    feed_block(detector, 0, 2, [0] * n)            # tag 0 after the update: skipped
    feed_block(detector, 0, 3, [0] * 5 + [1] * (n - 5))   # straddles: dropped
    feed_block(detector, 0, 4, [1] * n)            # first block of tag 1
    feed_block(detector, 0, 5, [1] * n)
    feed_block(detector, 0, 6, [1] * n)
    assert detector.dropped == 1
    assert [r["seq"] for r in detector.reports] == [2, 6]
    assert len(detector.updates) == 2
    assert detector.updates[0]["number"] == 0 and detector.updates[1]["number"] == 1


def test_invalid_block_posts_no_update():
    cfg = det.Config(length_log2=8, period=2, mask=1, threshold=0, decimation=1)
    detector = det.Detector(cfg)
    n = cfg.points
    feed_block(detector, 0, 0, [0] * n, valid=False)
    feed_block(detector, 0, 1, [0] * n)
    feed_block(detector, 0, 2, [0] * n)
    assert len(detector.reports) == 1
    assert detector.reports[0]["words"][0] >> 11 & 1
    assert detector.updates == []


def test_block_cut_short_by_a_gap_is_not_read():
    cfg = det.Config(length_log2=8, period=1, mask=1, threshold=0, decimation=1)
    detector = det.Detector(cfg)
    n = cfg.points
    feed_block(detector, 0, 0, [0] * n)
    for k in range(n // 2):                        # the lanes stop half-way
        detector.write(0, 0, n + k, True, 0, 1, 1)
    feed_block(detector, 1, 0, [0] * n)
    feed_block(detector, 1, 1, [0] * n)
    assert [h[1] for h in detector.handoffs] == [(0, 0), (1, 0)]


def test_partial_block_at_second_end_is_read_with_zeros():
    n = 256
    cfg = det.Config(length_log2=8, period=1, mask=1, threshold=0, decimation=1,
                     post=False, frames_per_second=n + n // 2)
    detector = det.Detector(cfg)
    feed_block(detector, 0, 0, [0] * n)
    for k in range(n // 2):                        # the last block of the second
        detector.write(0, 0, n + k, True, 0, 64, 0)
    feed_block(detector, 1, 0, [0] * n)
    feed_block(detector, 1, 1, [0] * n)
    assert [h[1] for h in detector.handoffs] == [(0, 0), (0, 1), (1, 0)]
    partial = detector.reports[1]
    assert not partial["words"][0] >> 11 & 1        # complete, so valid
    assert partial["peak"] == 0
    # Half of a DC block holds a quarter of the power of a whole one in bin 0
    cfg_full = det.Config(length_log2=8, period=1, mask=1, threshold=0, decimation=1,
                          post=False, frames_per_second=2 * n)
    full = det.Detector(cfg_full)
    feed_block(full, 0, 0, [0] * n)
    for k in range(n):
        full.write(0, 0, n + k, True, 0, 64, 0)
    feed_block(full, 1, 0, [0] * n)
    assert full.reports[1]["peak"] == 0
    assert partial["words"][5] * 4 == full.reports[1]["words"][5]


def test_second_coverage_and_rate_error():
    rows = det.second_coverage(13, [10, 100], seconds=3)
    for row in rows:
        assert row["used"] == pytest.approx(1.0)
        assert abs(row["rate_error"]) < 1e-3


def feed_tone(detector, second, number, tag, bin_offset=1):
    n = detector.cfg.points
    for k in range(n):
        phase = 2 * np.pi * bin_offset * k / n
        detector.write(0, second, number * n + k, True, tag, int(round(1000 * np.cos(phase))),
                       int(round(1000 * np.sin(phase))))


def test_rate_gain_halves_to_a_quarter():
    # Equal residuals over equal intervals: each rate estimate after the first of
    # the loop takes half the weight of the one before, down to a quarter
    # D = 2,500 keeps a one-bin residual over two blocks inside the rate field
    cfg = det.Config(length_log2=8, period=1, mask=1, threshold=0, decimation=2500,
                     frames_per_second=2500 << 20)
    detector = det.Detector(cfg)
    for number in range(11):
        feed_tone(detector, 0, number, number // 2)
    rates = [u["rate"] for u in detector.updates]
    assert len(rates) == 5 and rates[0] == 0 and rates[1] > 0
    assert rates[2:] == [rates[1] >> 1, rates[1] >> 2, rates[1] >> 2]


def test_partial_block_period_posts_nothing():
    n = 256
    cfg = det.Config(length_log2=8, period=1, mask=1, threshold=0, decimation=1,
                     frames_per_second=n + n // 2 - 1)
    detector = det.Detector(cfg)
    feed_tone(detector, 0, 0, 0)
    for k in range(n // 2 - 1):                    # the partial block, new tag
        detector.write(0, 0, n + k, True, 1, 1000, 0)
    feed_tone(detector, 1, 0, 1)
    first, partial = detector.reports[:2]
    assert first["posted"] and not first["words"][0] >> 8 & 1
    assert not partial["posted"] and partial["words"][0] >> 8 & 1
    assert not partial["words"][0] >> 11 & 1 and not partial["words"][0] >> 9 & 1
    assert len(detector.updates) == 1
    # Half a block is enough to post
    cfg.frames_per_second += 1
    detector = det.Detector(cfg)
    feed_tone(detector, 0, 0, 0)
    for k in range(n // 2):
        detector.write(0, 0, n + k, True, 1, 1000, 0)
    feed_tone(detector, 1, 0, 1)
    assert detector.reports[1]["posted"] and not detector.reports[1]["words"][0] >> 8 & 1


def test_restart_keeps_settings_and_clears_the_loop():
    cfg = det.Config(length_log2=8, period=1, mask=1, threshold=0, decimation=2500,
                     frames_per_second=2500 << 20)
    detector = det.Detector(cfg)
    for number in range(4):
        feed_tone(detector, 0, number, number // 2)
    assert detector.updates[-1]["rate"] != 0
    detector.restart()
    for k in range(10):                            # cut short inside a block
        detector.write(0, 0, 4 * 256 + 10 + k, True, 2, 0, 0)
    feed_tone(detector, 0, 5, 2)
    feed_tone(detector, 0, 6, 2)
    assert detector.cfg is cfg
    after = detector.reports[-1]
    assert after["words"][1] >> 16 == 0            # period number from 0
    assert detector.updates[-1]["rate"] == 0
