# ============================================================================
# test_carrier.py : host formula against the bit-exact chain
# ============================================================================

import functools

import pytest

from olr import accuracy, carrier, dechirp

SUBBAND = 10
OFFSET = 0.2137                 # carrier, cycles per subband sample from the centre
AMPLITUDE = 60.0
PHASE = 0.3
FIRST = 1000
SECONDS = 4
FRAMES = 2500                   # simulation second


def bin_cycles(decimation):
    return 1.0 / (256 * decimation)


def predicts(decimation, rate=0.0):
    """The first predict 3.3 bins off the carrier, and a switch at FIRST + 2 to one
    1.6 bins off on the other side, with another phase. rate in cycles per subband
    sample squared, for the carrier and both predicts."""
    step = bin_cycles(decimation)
    switch = 2 * FRAMES
    return {FIRST: carrier.predict_word(OFFSET + 3.3 * step - rate / 2, 0.1, rate),
            FIRST + 2: carrier.predict_word(OFFSET - 1.6 * step + rate * (switch - 0.5), 0.7,
                                            rate)}


@functools.lru_cache(maxsize=None)
def run(decimation, rate=0.0):
    tone = carrier.Carrier(AMPLITUDE, (SUBBAND + OFFSET) / 128, PHASE, rate / 128 ** 2)
    _, reports, records = carrier.chain(tone, SUBBAND, predicts(decimation, rate),
                                            SECONDS, decimation=decimation,
                                            frames_per_second=FRAMES, first_second=FIRST)
    return tone, reports, records


def recovered(decimation, records=None, rate=0.0, predict_rate=True, **extra):
    """(second, frame of the reference, phase error in degrees, amplitude error) of
    every valid report above threshold."""
    tone, reports, chain_records = run(decimation, rate)
    records = chain_records if records is None else records
    armed = {second: dechirp.unpack_predict(word) for second, word in
             predicts(decimation, rate).items()}
    if not predict_rate:
        armed = {second: (phase, freq, 0, 0) for second, (phase, freq, _, _) in armed.items()}
    rows = []
    for report in reports:
        words = report["words"]
        fields = carrier.report_fields(words)
        if fields["invalid"] or fields["below"]:
            continue
        result = carrier.converter_carrier(words, records, armed, SUBBAND, FIRST + 1,
                                           frames_per_second=FRAMES, **extra)
        sample = (result["second"] - FIRST) * 128 * FRAMES + result["sample"]
        truth = float(tone.cycles(sample))
        error = ((result["phase"] - truth + 0.5) % 1.0 - 0.5) * 360.0
        rows.append((result["second"], decimation * fields["index"], error,
                     result["amplitude"] / AMPLITUDE - 1.0))
    return rows


@pytest.mark.parametrize("decimation,rate", [(1, 0.0), (2, 0.0), (4, 0.0), (2, 2.5e-8)])
def test_converter_phase_and_amplitude(decimation, rate):
    rows = recovered(decimation, rate=rate)
    assert len(rows) >= 4
    for second, frame, phase_error, amplitude_error in rows:
        assert abs(phase_error) <= accuracy.PHASE_BAR, (second, frame, phase_error)
        assert abs(amplitude_error) <= accuracy.AMPLITUDE_BAR, (second, frame, amplitude_error)


@pytest.mark.parametrize("decimation", [2])
def test_reports_cross_updates_and_the_switch(decimation):
    _, _, records = run(decimation)
    rows = recovered(decimation)
    updates = [(r["second"], r["frame"]) for r in records if r["kind"] == dechirp.KIND_UPDATE]
    switch = [(r["second"], r["frame"]) for r in records if r["kind"] == dechirp.KIND_PREDICT]
    start = (FIRST + 2, carrier.CHANNELIZER_DELAY)
    assert len(updates) >= 2 and start in switch
    # reports measured after an update in force, and after the switch
    assert any(updates[0] < (second, frame) < start for second, frame, _, _ in rows)
    assert any((second, frame) > start for second, frame, _, _ in rows)


def test_fault_channelizer_delay_left_out():
    rows = recovered(2, channelizer_delay=0)
    assert max(abs(row[2]) for row in rows) > accuracy.PHASE_BAR


def test_fault_loop_offsets_left_out():
    _, _, records = run(2)
    stripped = [dict(r, offset_freq=0, offset_rate=0) for r in records]
    rows = recovered(2, records=stripped)
    assert max(abs(row[2]) for row in rows) > accuracy.PHASE_BAR


def test_fault_predict_rate_left_out():
    rows = recovered(2, rate=2.5e-8, predict_rate=False)
    assert max(abs(row[2]) for row in rows) > accuracy.PHASE_BAR


def test_subband_zero_refused():
    _, reports, records = run(2)
    with pytest.raises(ValueError):
        carrier.converter_carrier(reports[-1]["words"], records, {}, 0, FIRST)


def test_format_1_refused():
    _, reports, _ = run(2)
    with pytest.raises(ValueError):
        carrier.report_fields(reports[-1]["words"][:8])
