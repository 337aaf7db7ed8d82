# =============================================================================
# scheduler.py : predict table, arm rule and staging words
# =============================================================================

from . import dechirp

SLOTS = 64
WORDS_PER_SLOT = 8
STAGED_WORDS = 7
CTRL_CLOCK = 50_000_000
CONVERTER_RATE = 200_000_000

# Staging of 64 slots takes under 2,048 ctrl cycles when the lanes run
STAGE_BUDGET_CYCLES = 2048


def ctrl_cycles_per_second(samples_per_second):
    return samples_per_second * (CTRL_CLOCK // 1_000_000) // (CONVERTER_RATE // 1_000_000)


def deadline_cycles(samples_per_second):
    """Last ctrl cycle of second S-1 at which the armed flag may still rise."""
    cycles = ctrl_cycles_per_second(samples_per_second)
    return cycles - cycles // 8


def predict_words(predict):
    """Seven 32-bit register words of one slot's predict."""
    phase, freq, rate, accel = dechirp.unpack_predict(predict)
    rate = dechirp.wrap(rate, dechirp.RATE_BITS)
    accel = dechirp.wrap(accel, dechirp.ACCEL_BITS)
    return [phase & 0xFFFFFFFF, phase >> 32,
            freq & 0xFFFFFFFF, freq >> 32,
            rate & 0xFFFFFFFF, rate >> 32,
            accel]


def words_predict(words):
    phase = words[0] | (words[1] & 0xFFFF) << 32
    freq = words[2] | words[3] << 32
    rate = words[4] | (words[5] & 0xFFFF) << 32
    accel = words[6] & 0xFFFFF
    return (phase | freq << 48 | rate << 112 | accel << 160)


class Scheduler:
    """Arm rule of the ctrl-domain predict scheduler."""

    def __init__(self, samples_per_second):
        self.deadline = deadline_cycles(samples_per_second)
        self.table = [[0] * WORDS_PER_SLOT for _ in range(SLOTS)]
        self.busy = False
        self.arm_second = None
        self.effect_second = None

    def reset(self):
        """ctrl reset: an arm in progress is lost, table and seconds are kept."""
        self.busy = False

    def write(self, slot, word, value):
        if self.busy or word >= STAGED_WORDS:
            return False
        self.table[slot][word] = value & 0xFFFFFFFF
        return True

    def accepts(self, second, tod_second, tod_known, cycle_in_second):
        if not tod_known or self.busy:
            return False
        ahead = (second - tod_second) & 0xFFFFFFFF
        if ahead == 0 or ahead >= 1 << 31:
            return False
        if ahead == 1 and cycle_in_second + STAGE_BUDGET_CYCLES >= self.deadline:
            return False
        return True

    def arm(self, second, tod_second, tod_known, cycle_in_second):
        if not self.accepts(second, tod_second, tod_known, cycle_in_second):
            return False
        self.busy = True
        self.arm_second = second
        return True

    def predicts(self):
        return [words_predict(self.table[slot]) for slot in range(SLOTS)]

    def taken(self):
        self.effect_second = self.arm_second
        self.busy = False


# -----------------------------------------------------------------------------
# Kept table
# -----------------------------------------------------------------------------
def step_second(predict, frames_per_second):
    """Advance one predict by one second of N samples, as the scheduler does."""
    n = frames_per_second
    n2 = n * (n - 1) // 2
    n3 = n * (n - 1) * (n - 2) // 6
    phase, freq, rate, accel = dechirp.unpack_predict(predict)
    phase_sum = (256 * n * freq + n2 * rate + n3 * accel) % (1 << 72)
    freq_sum = (n * rate + n2 * accel) % (1 << 72)
    return dechirp.pack_predict(phase + (phase_sum >> 24), freq + (freq_sum >> 8),
                                rate + n * accel, accel)


def advance(predicts, seconds, frames_per_second):
    """The kept table after the given number of one-second steps."""
    table = list(predicts)
    for _ in range(seconds):
        table = [step_second(p, frames_per_second) for p in table]
    return table
