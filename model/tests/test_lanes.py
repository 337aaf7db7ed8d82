# =============================================================================
# test_lanes.py : selector, dechirp and scheduler model tests
# =============================================================================

import math
import random

from olr import dechirp, decimator, scheduler, selector

SUBBAND_RATE = 1_562_500.0
EPOCH = 1_562_500


# -----------------------------------------------------------------------------
# NCO and mixer
# -----------------------------------------------------------------------------
def test_nco_phase_error_under_half_step():
    worst = 0.0
    for top in range(4096):
        phase = top << 36
        cosine, sine = dechirp.nco(phase)
        angle = math.atan2(sine, cosine) / (2 * math.pi)
        error = (angle - top / 4096 + 0.5) % 1.0 - 0.5
        worst = max(worst, abs(error))
    # midpoint quantization: half of one 12-bit step plus amplitude rounding
    assert worst < 1.3e-4


def test_mixer_rounds_and_saturates():
    assert dechirp.mix(0, 0, 0) == (0, 0)
    for phase in range(0, 1 << 48, 1 << 42):
        for i, q in ((131071, 131071), (-131072, -131072), (131071, -131072)):
            out = dechirp.mix(i, q, phase)
            assert all(dechirp.SAMPLE_MIN <= v <= dechirp.SAMPLE_MAX for v in out)
    assert dechirp.mix(-131072, -131072, 1 << 45)[0] == dechirp.SAMPLE_MIN


def test_mixer_removes_a_tone():
    freq = 0.1234
    predict = dechirp.pack_predict(0, round(freq * 2 ** 64), 0, 0)
    slot = dechirp.Slot()
    slot.load(predict)
    amplitude = 60000
    for n in range(2000):
        angle = 2 * math.pi * freq * n
        i, q = round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))
        out_i, out_q = dechirp.mix(i, q, slot.phase)
        slot.advance()
        # half a 12-bit phase step at this amplitude is 46
        assert abs(out_q) < 50 and abs(out_i - amplitude) < 50


# -----------------------------------------------------------------------------
# Phase accuracy over one epoch
# -----------------------------------------------------------------------------
def run_epoch(freq_hz, rate_hz_s, accel_hz_s2, samples=EPOCH):
    predict = dechirp.predict_from_physical(0.0, freq_hz, rate_hz_s, accel_hz_s2, SUBBAND_RATE)
    slot = dechirp.Slot()
    slot.load(dechirp.pack_predict(*predict))
    for _ in range(samples):
        slot.advance()
    t = samples / SUBBAND_RATE
    exact = freq_hz * t + rate_hz_s * t * t / 2 + accel_hz_s2 * t ** 3 / 6
    return ((slot.phase / 2 ** 48 - exact) + 0.5) % 1.0 - 0.5


def test_phase_error_over_epoch_at_range_limits():
    # frequency at the subband edge, Ka-band orbiter rate and acceleration
    error = run_epoch(780_000.3, 4_500.7, 26.0)
    assert abs(error) < 1e-3 - 1.3e-4


def test_phase_error_over_epoch_negative_rate():
    error = run_epoch(-612_345.6, -3_210.9, -17.3)
    assert abs(error) < 1e-3 - 1.3e-4


def test_formats_cover_the_stated_ranges():
    _, _, rate, accel = dechirp.predict_from_physical(0.0, 0.0, 4_547.0, 26.5, SUBBAND_RATE)
    assert abs(rate) < 1 << (dechirp.RATE_BITS - 1)
    assert abs(accel) < 1 << (dechirp.ACCEL_BITS - 1)


def test_pack_round_trip():
    rng = random.Random(3)
    for _ in range(100):
        fields = (rng.getrandbits(48), rng.getrandbits(64),
                  rng.randint(-(1 << 47), (1 << 47) - 1), rng.randint(-(1 << 19), (1 << 19) - 1))
        assert dechirp.unpack_predict(dechirp.pack_predict(*fields)) == fields
        words = scheduler.predict_words(dechirp.pack_predict(*fields))
        assert scheduler.words_predict(words) == dechirp.pack_predict(*fields)


# -----------------------------------------------------------------------------
# Lane switches and updates
# -----------------------------------------------------------------------------
def lane_words(second, frames, lane=0):
    for frame in range(frames):
        for position in range(32):
            yield dict(lane=lane, position=position, valid=1, first=int(position == 0),
                       second=second, frame=frame, i=1000, q=0)


def test_flip_switches_every_slot_on_the_first_sample():
    lane = dechirp.Lane(0, 8)
    for position in range(32):
        lane.stage(position, dechirp.pack_predict(position << 40, 0, 0, 0))
    lane.flip_second = 1
    outputs = []
    for word in lane_words(1, 3):
        out, record = lane.step(word)
        outputs.append((out, record))
    switch = 32 * dechirp.CHANNELIZER_DELAY
    for position in range(32):
        out, record = outputs[position]
        assert record is None and out["valid"] == 0 and out["tag"] == 0
        out, record = outputs[switch + position]
        assert record["kind"] == dechirp.KIND_PREDICT and record["phase"] == position << 40
        assert record["frame"] == dechirp.CHANNELIZER_DELAY
        assert out["valid"] == 1 and out["tag"] == 1


def test_update_applies_once_at_block_start_and_stale_is_discarded():
    lane = dechirp.Lane(0, 64, block_frames=4)
    lane.loaded = True
    for word in lane_words(0, 2):
        lane.step(word)
    lane.post(5, 0, 1 << 30, 1 << 20)    # current tag
    lane.post(6, 3, 1 << 30, 0)          # stale tag
    records = []
    for word in lane_words(0, 8):
        if word["frame"] < 2:
            continue
        out, record = lane.step(word)
        if record:
            records.append(record)
    assert [r["slot"] for r in records] == [10]
    assert records[0]["frame"] == 4 + dechirp.CHANNELIZER_DELAY and records[0]["tag"] == 1
    assert lane.applied == 1 and lane.discarded == 1


def test_selection_switch_clears_offsets_and_advances_tag():
    lane = dechirp.Lane(1, 8)
    lane.loaded = True
    lane.slots[3].offset_freq = 12345
    lane.slots[3].offset_rate = -7
    lane.slots[3].tag = 9
    lane.select_second = 1
    lane.select_mask = 1 << (2 * 3 + 1)
    records = [lane.step(word)[1] for word in lane_words(1, 2, lane=1)]
    switch = 32 * dechirp.CHANNELIZER_DELAY
    assert records[switch + 3]["kind"] == dechirp.KIND_SELECTION
    assert records[switch + 3]["tag"] == 10
    assert lane.slots[3].offset_rate == 0
    assert all(r is None for k, r in enumerate(records) if k != switch + 3)


def test_switch_and_update_start_detector_blocks_at_d1():
    """At D = 1 the first sample of a second under a switch, and the first sample
    under an applied update, are the first of a detector block in output time."""
    frames, points = 64, 8
    lane = dechirp.Lane(0, frames, block_frames=points)
    output = decimator.Lane(frames, dechirp.CHANNELIZER_DELAY, 1)
    lane.stage(0, dechirp.pack_predict(0, 1 << 58, 0, 0))
    lane.flip_second = 1
    tags = {}
    for second in range(3):
        for frame in range(frames):
            if second == 2 and frame == 0:
                lane.stage(0, dechirp.pack_predict(0, 1 << 57, 0, 0))
                lane.flip_second = 2
            if second == 1 and frame == 20:
                lane.post(0, lane.slots[0].tag, 1 << 30, 0)
            word = dict(lane=0, position=0, valid=1, first=1, second=second, frame=frame,
                        i=1000, q=0)
            mixed, record = lane.step(word)
            # only position 0 is fed, so the flip is closed here
            if record is not None and record["kind"] == dechirp.KIND_PREDICT:
                lane.flip_second = None
            out = output.step(mixed)
            if out is not None:
                tags[(out["second"], out["index"])] = out["tag"]
    changes = [key for key, tag in sorted(tags.items())
               if (key[0], key[1] - 1) in tags and tags[(key[0], key[1] - 1)] != tag]
    changes += [(s, 0) for s in (1, 2) if tags.get((s - 1, frames - 1)) != tags.get((s, 0))]
    assert sorted(changes) == [(1, 0), (1, 24), (2, 0)]
    assert all(index % points == 0 for _, index in changes)


# -----------------------------------------------------------------------------
# Arm rules
# -----------------------------------------------------------------------------
def test_selector_arm_window():
    model = selector.Selector(32_000)
    last = model.frames - 1 - selector.ARM_MARGIN_FRAMES
    assert not model.arm(5, 5, 0)
    assert not model.arm(5, 4, last)
    assert model.arm(5, 4, last - 1)
    assert not model.arm(6, 3, 0)      # one arm at a time


def test_selector_cancel_needs_an_undecided_arm():
    model = selector.Selector(32_000)
    assert not model.cancel()
    assert model.arm(5, 3, 0)
    assert model.cancel()
    assert not model.cancel()
    assert model.arm(5, 3, 10)
    model.decide(4)
    assert not model.cancel()
    assert model.armed


def test_scheduler_arm_window():
    model = scheduler.Scheduler(32_000)
    limit = model.deadline - scheduler.STAGE_BUDGET_CYCLES
    assert not model.accepts(3, 2, True, limit)
    assert model.accepts(3, 2, True, limit - 1)
    assert model.accepts(4, 2, True, 7_999)
    assert not model.accepts(3, 2, False, 0)
    assert not model.accepts(2, 2, True, 0)


def test_selector_takes_an_arm_whose_decision_point_went_by():
    model = selector.Selector(32_000)
    assert model.arm(5, 3, 10)
    model.decide(6)
    assert model.pending_switch[0] == 7 and model.arm_second == 7 and model.missed


# -----------------------------------------------------------------------------
# Kept table
# -----------------------------------------------------------------------------
def test_kept_step_follows_the_sample_recursion():
    rng = random.Random(7)
    frames = 2_500
    bound = frames + frames * frames // (1 << 17) + 2
    for _ in range(8):
        predict = dechirp.pack_predict(rng.getrandbits(48), rng.getrandbits(64),
                                       rng.randint(-(1 << 40), 1 << 40),
                                       rng.randint(-(1 << 19), (1 << 19) - 1))
        slot = dechirp.Slot()
        slot.load(predict)
        for _ in range(frames):
            slot.advance()
        phase, freq, rate, accel = dechirp.unpack_predict(scheduler.step_second(predict, frames))
        error = (phase - slot.phase + (1 << 47)) % (1 << 48) - (1 << 47)
        assert rate == slot.rate and accel == slot.accel
        assert abs(error) <= bound


def test_kept_table_advances_by_whole_seconds():
    rng = random.Random(9)
    table = [dechirp.pack_predict(rng.getrandbits(48), rng.getrandbits(64),
                                  rng.randint(-(1 << 40), 1 << 40), rng.randint(-(1 << 19), (1 << 19) - 1))
             for _ in range(4)]
    twice = scheduler.advance(table, 2, 250)
    assert twice == [scheduler.step_second(scheduler.step_second(p, 250), 250) for p in table]
    assert scheduler.advance(table, 0, 250) == table
