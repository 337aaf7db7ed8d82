# =============================================================================
# test_recovery.py : recovery epoch after chan and dsp resets
# =============================================================================

import types

import pytest

from olr import scheduler, stimulus, top


def plan_run(seconds=6):
    edges = [{"second": n, "balls": [stimulus.FIRST_PPS_PS + n * stimulus.SECOND_PS] * 5}
             for n in range(seconds)]
    return types.SimpleNamespace(plan={"edges": edges})


def at(second, cycle):
    """Time of ctrl cycle CYCLE of second SECOND, counted from the first 1PPS."""
    cycles = scheduler.ctrl_cycles_per_second(top.SAMPLES_PER_SECOND)
    return stimulus.FIRST_PPS_PS + (second + cycle / cycles) * stimulus.SECOND_PS


DEADLINE = scheduler.deadline_cycles(top.SAMPLES_PER_SECOND)
LIMIT = DEADLINE - 2048


@pytest.mark.parametrize("domain, start, end, epoch", [
    # released before the limit
    ("dsp", (1, 100), (1, LIMIT - 10), 2),
    # begun before the limit, released after it with time left to stage
    ("dsp", (1, LIMIT - 100), (1, LIMIT + 10), 2),
    ("dsp", (1, LIMIT - 100), (1, DEADLINE - 1000), 2),
    ("dsp", (0, DEADLINE), (1, DEADLINE - 1000), 2),
    # too late for the staging
    ("dsp", (1, LIMIT - 100), (1, DEADLINE - 895), 3),
    ("dsp", (1, LIMIT - 100), (2, 10), 3),
    # begun past the limit
    ("dsp", (1, LIMIT + 10), (1, LIMIT + 50), 3),
    # a chan reset counts from its start
    ("chan", (1, LIMIT - 10), (1, DEADLINE - 500), 2),
    ("chan", (1, LIMIT + 10), (1, LIMIT + 50), 3),
])
def test_recovery_epoch(domain, start, end, epoch):
    assert top.recovery_second(plan_run(), domain, at(*start), at(*end)) == epoch


def test_release_in_the_staging_window_is_not_decided():
    with pytest.raises(ValueError, match="not decided"):
        top.recovery_second(plan_run(), "dsp", at(1, LIMIT - 100), at(1, DEADLINE - 950))
