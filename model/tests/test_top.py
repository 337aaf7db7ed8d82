# =============================================================================
# test_top.py : stimulus planner, run record and compare script
# =============================================================================

import glob
import json
import os
import subprocess
import sys

import numpy as np
import pytest

from olr import stimulus, top

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
CASES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "top", "*.case")))
COMPARE = os.path.join(ROOT, "tb", "top", "compare.py")


# -----------------------------------------------------------------------------
# Case files and the 1PPS plan
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("path", CASES, ids=[os.path.basename(p) for p in CASES])
def test_every_case_parses_and_plans(path):
    case = stimulus.parse_case(path)
    edges = stimulus.plan_pps(case)
    assert len(edges) == int(case.seconds) + 1
    for first, second in zip(edges, edges[1:]):
        for k in range(stimulus.CONVERTERS):
            assert second["sample0"][k] - first["sample0"][k] == case.second_samples


def test_unknown_keyword_is_refused(tmp_path):
    path = tmp_path / "bad.case"
    path.write_text("seconds 1\nfrobnicate 3\n")
    with pytest.raises(SystemExit):
        stimulus.parse_case(str(path))


def test_short_read_is_refused(tmp_path):
    path = tmp_path / "bad.case"
    path.write_text("seconds 1\nread 1200 512 ffffffff\n")
    with pytest.raises(SystemExit):
        stimulus.parse_case(str(path))


def test_pps_phase_sweeps_the_word():
    case = stimulus.parse_case(os.path.join(ROOT, "tests", "cases", "top", "basic.case"))
    edge = stimulus.plan_pps(case)[0]
    assert sorted(edge["phase"]) == [0, 1, 2, 3]
    for k in range(stimulus.CONVERTERS):
        ball = edge["balls"][k]
        n = edge["sample0"][k]
        assert stimulus.edge_time(case, k, n - 1) < ball <= stimulus.edge_time(case, k, n)


def test_marginal_edge_is_refused():
    case = stimulus.Case(name="marginal", seconds=1.0)
    case.wander = [(0.0, 1000.0)] * stimulus.CONVERTERS
    saved = stimulus.PPS_AFTER_BIT_PS
    try:
        stimulus.PPS_AFTER_BIT_PS = stimulus.SAMPLE_PS // 4 - 100
        with pytest.raises(SystemExit):
            stimulus.plan_pps(case)
    finally:
        stimulus.PPS_AFTER_BIT_PS = saved


def test_gated_tone_starts_on_sample_zero():
    case = stimulus.Case(name="gate", seconds=1.5)
    case.tones = [stimulus.Tone(k, 2.34375e6, 60.0, 0.0, 1) for k in range(4)]
    edges = stimulus.plan_pps(case)
    samples = stimulus.converter_samples(case, edges, edges[1]["sample0"][3] + 100)
    for k in range(4):
        start = edges[1]["sample0"][k]
        assert not samples[k][:start].any()
        assert samples[k][start] == 60


def test_samples_are_repeatable():
    case = stimulus.parse_case(os.path.join(ROOT, "tests", "cases", "top", "basic.case"))
    edges = stimulus.plan_pps(case)
    a = stimulus.converter_samples(case, edges, 5000)
    b = stimulus.converter_samples(case, edges, 5000)
    for x, y in zip(a, b):
        assert np.array_equal(x, y)
        assert x.min() >= -128 and x.max() <= 127


# -----------------------------------------------------------------------------
# Run records and the compare script
# -----------------------------------------------------------------------------
def fake_run(directory, logged_shift=0, fail_line=False, frame_line="", access=True,
             events="", suppressed=(), converter_edges=None):
    case = stimulus.parse_case(os.path.join(ROOT, "tests", "cases", "top", "basic.case"))
    case.seconds = 0.3
    case.checks = []
    case.settings = {}
    edges, _ = stimulus.write_case(case, str(directory))
    for k in range(4):
        with open(os.path.join(directory, "converter%d.log" % k), "w") as handle:
            handle.write("start %d 40000 0 0\n" % k)
            logged = [e for e in edges if e["second"] not in suppressed] \
                if converter_edges is None else [e for e in edges
                                                 if e["second"] in converter_edges]
            for edge in logged:
                sample = edge["sample0"][k] + (logged_shift if k == 0 else 0)
                handle.write("pps %d %d %d %d %d\n" % (k, edge["balls"][k], sample, 0, 0))
    plan_path = os.path.join(directory, "plan.json")
    plan = json.load(open(plan_path))
    plan["accesses"] = 1
    json.dump(plan, open(plan_path, "w"))
    with open(os.path.join(directory, "events.log"), "w") as handle:
        for edge in edges:
            for ball, ps in enumerate(edge["balls"]):
                handle.write("%d pps %d %d\n" % (ps, ball, edge["second"] not in suppressed))
        if access:
            handle.write("100 access bus r 0000 00000000 ack 1 cycles 1 error 0 data 4f4c5231\n")
        if fail_line:
            handle.write("200 fail something\n")
        handle.write(events)
        handle.write("%d end accesses 1 errors 0 frames_good 0 frames_bad 0 sent 0\n"
                     % stimulus.time_ps(case.seconds))
    with open(os.path.join(directory, "phy_out.txt"), "w") as handle:
        handle.write(frame_line)
    open(os.path.join(directory, "setup.txt"), "w").close()


def edit_plan(directory, **fields):
    plan_path = os.path.join(directory, "plan.json")
    plan = json.load(open(plan_path))
    plan.update(fields)
    json.dump(plan, open(plan_path, "w"))
    return plan


def compare(directory, *extra):
    return subprocess.run([sys.executable, COMPARE, str(directory)] + list(extra),
                          capture_output=True, text=True)


def test_clean_record_passes(tmp_path):
    fake_run(tmp_path)
    result = compare(tmp_path)
    assert result.returncode == 0, result.stdout


def test_corrupt_mode_fails(tmp_path):
    fake_run(tmp_path)
    result = compare(tmp_path, "--corrupt")
    assert result.returncode != 0
    assert "FAIL   epochs" in result.stdout and "FAIL   access" in result.stdout


def test_wrong_epoch_fails(tmp_path):
    fake_run(tmp_path, logged_shift=1)
    assert "FAIL   epochs" in compare(tmp_path).stdout


def test_testbench_failure_fails(tmp_path):
    fake_run(tmp_path, fail_line=True)
    assert "FAIL   simulation" in compare(tmp_path).stdout


def test_suppressed_edge_is_left_out(tmp_path):
    fake_run(tmp_path, suppressed=(0,))
    result = compare(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "0 of 1 planned seconds" in result.stdout


def test_edge_logged_in_a_suppressed_second_fails(tmp_path):
    # the converter saw an edge that the testbench never drove
    fake_run(tmp_path, suppressed=(0,), converter_edges=(0,))
    assert "FAIL   epochs" in compare(tmp_path).stdout


def test_testbench_edge_log_must_match_the_plan(tmp_path):
    fake_run(tmp_path)
    path = os.path.join(tmp_path, "events.log")
    lines = open(path).read().splitlines(True)
    open(path, "w").write("".join(line for line in lines if " pps 2 " not in line))
    result = compare(tmp_path)
    assert "FAIL   epochs" in result.stdout and "1PPS edges logged" in result.stdout


def test_missing_access_fails(tmp_path):
    fake_run(tmp_path, access=False)
    assert "FAIL   access" in compare(tmp_path).stdout


def test_unparsed_frame_line_fails(tmp_path):
    fake_run(tmp_path, frame_line="garbage\n")
    result = compare(tmp_path)
    assert result.returncode != 0 and "unparsed" in result.stdout


def test_bad_crc_frame_fails(tmp_path):
    fake_run(tmp_path, frame_line="frame 1000 crc " + "00" * 64 + "\n")
    assert "FAIL   frames" in compare(tmp_path).stdout


def test_missing_model_is_not_a_pass(tmp_path):
    fake_run(tmp_path)
    edit_plan(tmp_path, checks=["packets"])
    result = compare(tmp_path)
    assert result.returncode != 0


def test_check_that_crashes_is_a_failure(tmp_path):
    fake_run(tmp_path)
    edit_plan(tmp_path, checks=["half_point"],
              settings={"selection": ["diagonal"], "record": ["fff", "16", "0"]},
              tones=[[0, 0.0, 60.0, 0.0, 1]], edges=[])
    result = compare(tmp_path)
    assert result.returncode != 0 and "Traceback" not in result.stderr
    assert "crashed" in result.stdout


def test_outages_follow_the_converter_log(tmp_path):
    fake_run(tmp_path)
    with open(os.path.join(tmp_path, "converter1.log"), "a") as handle:
        handle.write("stop 1 700000000 140000\n")
        handle.write("start 1 800000000 160001 1\n")
    run = top.Run(str(tmp_path))
    assert top.outages(run) == [(1, 140000, 160001)]


# -----------------------------------------------------------------------------
# Resets and channelizer input validity
# -----------------------------------------------------------------------------
DSP_RESET = "500000000 rst dsp 0\n500100000 rst dsp 1\n"


def test_reset_without_cause_fails(tmp_path):
    fake_run(tmp_path, events=DSP_RESET)
    assert "FAIL   resets" in compare(tmp_path).stdout


def test_forced_reset_has_its_cause(tmp_path):
    fake_run(tmp_path, events="500000000 reset dsp 100000\n" + DSP_RESET)
    assert "PASS   resets" in compare(tmp_path).stdout


def test_host_reset_bit_is_a_cause(tmp_path):
    fake_run(tmp_path, events="500000000 rst dsp 0\n500500000 rst dsp 1\n"
             "500300000 access bus w 0010 00000020 ack 1 cycles 1 error 0 data 00000000\n")
    assert "PASS   resets" in compare(tmp_path).stdout


def test_unexplained_frame_at_a_dsp_reset_fails(tmp_path):
    from olr import packets
    body = bytes(60)
    fcs = bytes(b ^ 0xFF for b in packets.fcs(body))
    fake_run(tmp_path, events="500000000 reset dsp 100000\n" + DSP_RESET,
             frame_line="frame 499990000 crc %s\n" % (body + fcs).hex())
    assert "FAIL   frames" in compare(tmp_path).stdout


def chan_run(tmp_path, loss_position):
    fake_run(tmp_path)
    run = top.Run(str(tmp_path))
    edges = run.plan["edges"]
    lines = ["%d chan %d 1 0\n" % (edges[0]["balls"][k] + 200000, k) for k in range(4)]
    stop = edges[0]["sample0"][1] + 2 * 40000
    lines.append("%d chan 1 0 %d\n" % (edges[0]["balls"][1] + 200000 + loss_position * 10000,
                                       loss_position))
    with open(os.path.join(tmp_path, "converter1.log"), "a") as handle:
        handle.write("stop 1 %d %d\n" % (edges[0]["balls"][1] + 400000000, stop))
    with open(os.path.join(tmp_path, "events.log"), "r+") as handle:
        text = handle.read()
        handle.seek(0)
        handle.write("".join(lines) + text)
    return top.Run(str(tmp_path))


def test_loss_at_a_stop_is_explained(tmp_path):
    run = chan_run(tmp_path, 40000 - 10)
    assert top.chan_problems(run) == []


def test_loss_without_event_fails(tmp_path):
    run = chan_run(tmp_path, 30000)
    problems = top.chan_problems(run)
    assert problems and "no event explains" in problems[0]


# -----------------------------------------------------------------------------
# Half-amplitude point of a carrier switched on at an epoch
# -----------------------------------------------------------------------------
def switched_on(centre, per_second=100, amplitude=1000.0):
    samples = {}
    for n in range(-40, 60):
        level = amplitude * min(1.0, max(0.0, 0.5 + (n - centre) / 4.0))
        key = (1001, n) if n >= 0 else (1000, per_second + n)
        samples[key] = (level, 0.0)
    return samples


def test_step_centred_on_the_epoch_is_in_sample_zero():
    point = top.half_amplitude_point(switched_on(0.2), 1001, 100)
    assert abs(point - 0.2) < 1e-9


def test_step_one_sample_late_is_outside_sample_zero():
    point = top.half_amplitude_point(switched_on(1.0), 1001, 100)
    assert abs(point) > 0.5


def test_step_without_its_outputs_is_not_located():
    samples = switched_on(0.0)
    del samples[(1001, 0)]
    assert top.half_amplitude_point(samples, 1001, 100) is None

# -----------------------------------------------------------------------------
# Detector settings and reports
# -----------------------------------------------------------------------------
def test_detector_settings_follow_accepted_writes(tmp_path):
    fake_run(tmp_path, events=(
        "100 access bus w a003 00000002 ack 1 cycles 3 error 0 data 00000000\n"
        "110 access bus w a003 00000000 ack 1 cycles 3 error 1 data 00000000\n"
        "120 access detector w 0001 00000001 ack 1 cycles 4 error 0 data 00000000\n"))
    registers, restart = top.detector_settings(top.Run(str(tmp_path)))
    assert registers[0x003] == 2 and registers[0x001] == 1 and restart == 120
    assert registers[0x006] == 0x800


def test_reports_check_without_a_detector_fails(tmp_path):
    fake_run(tmp_path)
    edit_plan(tmp_path, checks=["reports"])
    result = compare(tmp_path)
    assert "FAIL   reports" in result.stdout and "does not enable" in result.stdout


# -----------------------------------------------------------------------------
# Closed loop, recovery and rates
# -----------------------------------------------------------------------------
def test_half_point_follows_outputs_into_the_next_second():
    per_second = 25
    samples = {}
    for n in range(-40, 60):
        level = 1000.0 * min(1.0, max(0.0, 0.5 + (n - 0.3) / 4.0))
        samples[(1001 + n // per_second, n % per_second)] = (level, 0.0)
    point = top.half_amplitude_point(samples, 1001, per_second)
    assert abs(point - 0.3) < 1e-9


def test_predict_table_takes_the_host_words(tmp_path):
    from olr import dechirp
    words = stimulus.predict_words(-123657.1, -2500.0)
    lines = "".join("%d access bus w %04x %08x ack 1 cycles 2 error 0 data 00000000\n"
                    % (100 + n, 0x1200 + 8 * 3 + n, w) for n, w in enumerate(words))
    lines += "200 access bus w 1200 00000007 ack 1 cycles 2 error 1 data 00000000\n"
    fake_run(tmp_path, events=lines)
    table = top.predict_table(top.Run(str(tmp_path)), 1000)
    expected = dechirp.predict_from_physical(0.0, -123657.1, -2500.0, 0.0, 200e6 / 128)
    phase, freq, rate, accel = dechirp.unpack_predict(table[3])
    assert (phase, freq, rate, accel) == (expected[0], expected[1] % (1 << 64), expected[2],
                                          expected[3])
    assert table[0] == 0 and rate < 0


@pytest.mark.parametrize("check, message", [
    ("rates", "needs monitor_rates"),
    ("recovered", "has no chan, dsp or mem reset"),
    ("staged_update", "0 staging writes and 0 updates"),
    ("pull_in", "has no faded carrier"),
])
def test_new_checks_fail_without_their_inputs(tmp_path, check, message):
    fake_run(tmp_path)
    edit_plan(tmp_path, checks=[check])
    result = compare(tmp_path)
    assert "FAIL   %s" % check in result.stdout and message in result.stdout, result.stdout
