# =============================================================================
# selector.py : subband selector and lane interleave, bit-exact
# =============================================================================

CONVERTERS = 4
SUBBANDS = 64
SLOTS = 64
LANE_SLOTS = 32
SUBBAND_SAMPLES_PER_FRAME = 128

# Arms later than this many frames before the last frame of the second are refused
ARM_MARGIN_FRAMES = 3

# The table switches on the frame that the decimators label output time 0
CHANNELIZER_DELAY = 1


def frames_per_second(samples_per_second):
    return samples_per_second // SUBBAND_SAMPLES_PER_FRAME


def lane_of(slot):
    return slot % 2, slot // 2


def entry(converter, subband):
    return (converter << 6) | subband


def entry_fields(value):
    return (value >> 6) & 3, value & 63


class Selector:
    """Selection tables, arm and frame reordering at frame granularity."""

    def __init__(self, samples_per_second, channelizer_delay=CHANNELIZER_DELAY):
        self.frames = frames_per_second(samples_per_second)
        self.delay = channelizer_delay
        self.tables = [[0] * SLOTS, [0] * SLOTS]
        self.active = 0
        self.armed = False
        self.arm_second = 0
        self.effect_second = None
        self.pending_switch = None    # (second, changed mask) decided, not yet read
        self.missed = False

    def reset(self):
        """chan reset: a decided switch is dropped, tables, bank and arm are kept."""
        self.pending_switch = None

    # host side
    def write_entry(self, slot, value):
        if self.armed:
            return False
        self.tables[1 - self.active][slot] = value & 0xFF
        return True

    def arm(self, second, data_second, data_frame):
        """Arm for a second while frame data_frame of data_second is written."""
        if self.armed:
            return False
        ahead = (second - data_second) & 0xFFFFFFFF
        if ahead == 0 or ahead >= 1 << 31:
            return False
        if ahead == 1 and data_frame >= self.frames - 1 - ARM_MARGIN_FRAMES:
            return False
        self.armed = True
        self.arm_second = second
        return True

    def cancel(self):
        """Cancel the pending arm; refused with none pending or its switch decided."""
        if not self.armed or self.pending_switch is not None:
            return False
        self.armed = False
        return True

    def changed_mask(self):
        mask = 0
        for slot in range(SLOTS):
            if self.tables[0][slot] != self.tables[1][slot]:
                mask |= 1 << slot
        return mask

    # decision at the start of the last frame of a second
    def decide(self, data_second):
        if not self.armed:
            return
        ahead = (self.arm_second - data_second) & 0xFFFFFFFF
        if ahead == 1:
            self.pending_switch = (self.arm_second, self.changed_mask())
        elif ahead == 0 or ahead >= 1 << 31:
            # its own decision point went by unseen, so this one takes it
            self.arm_second = data_second + 1
            self.pending_switch = (self.arm_second, self.changed_mask())
            self.missed = True

    # decision in the last frame of a second, switch at output time 0 of the arm second
    def step(self, second, frame):
        if frame == self.frames - 1:
            self.decide(second)
        if frame == self.delay and self.pending_switch is not None \
                and (self.pending_switch[0] & 0xFF) == (second & 0xFF):
            self.active = 1 - self.active
            self.effect_second = self.pending_switch[0]
            self.armed = False
            self.pending_switch = None

    def frame_out(self, second, frame, samples, valid):
        """Return the 64 lane words of one frame in slot order.

        samples[c][s] is (i, q) of converter c, subband s; valid[c] is the
        frame valid of converter c.  Words are dictionaries in mix order.
        """
        self.step(second, frame)
        words = []
        table = self.tables[self.active]
        for slot in range(SLOTS):
            converter, subband = entry_fields(table[slot])
            i, q = samples[converter][subband]
            words.append(dict(lane=slot % 2, position=slot // 2,
                              valid=int(bool(valid[converter])),
                              first=int(slot < 2), second=second & 0xFF,
                              frame=frame, i=i, q=q))
        return words
