# =============================================================================
# dechirp.py : predict state, NCO and complex mixer, bit-exact
# =============================================================================

import math

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------
PHASE_BITS = 48          # 2^-48 cycle
FREQ_BITS = 64           # 2^-64 cycle per sample
RATE_BITS = 48           # 2^-72 cycle per sample^2, signed
ACCEL_BITS = 20          # 2^-72 cycle per sample^3, signed
OFFSET_FREQ_BITS = 64    # 2^-64 cycle per sample
OFFSET_RATE_BITS = 48    # 2^-72 cycle per sample^2, signed
TAG_BITS = 4
CHANNELIZER_DELAY = 1    # frames; the decimators label frame f as output time f - 1
FREQ_STEP_BITS = 48      # 2^-48 cycle per sample
RATE_STEP_BITS = 40      # 2^-72 cycle per sample^2

NCO_PHASE_BITS = 12
NCO_TABLE_SIZE = 1 << (NCO_PHASE_BITS - 2)
NCO_AMPLITUDE = (1 << 17) - 1
SAMPLE_MAX = (1 << 17) - 1
SAMPLE_MIN = -(1 << 17)
MIX_SHIFT = 17

KIND_UPDATE = 0
KIND_PREDICT = 1
KIND_SELECTION = 2

PREDICT_BITS = PHASE_BITS + FREQ_BITS + RATE_BITS + ACCEL_BITS   # 180


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def nco_table():
    return [round(NCO_AMPLITUDE * math.sin(2 * math.pi * (k + 0.5) / (4 * NCO_TABLE_SIZE)))
            for k in range(NCO_TABLE_SIZE)]


NCO_TABLE = nco_table()


def nco(phase):
    """Cosine and sine at the 12-bit phase above a 48-bit phase word."""
    top = phase >> (PHASE_BITS - NCO_PHASE_BITS)
    quadrant, index = top >> 10, top & (NCO_TABLE_SIZE - 1)
    near, far = NCO_TABLE[index], NCO_TABLE[NCO_TABLE_SIZE - 1 - index]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def mix(i, q, phase):
    """Multiply by exp(-j phase), round half up and saturate to 18 bits."""
    cosine, sine = nco(phase)
    rounding = 1 << (MIX_SHIFT - 1)
    out_i = saturate((i * cosine + q * sine + rounding) >> MIX_SHIFT)
    out_q = saturate((q * cosine - i * sine + rounding) >> MIX_SHIFT)
    return out_i, out_q


# -----------------------------------------------------------------------------
# Predict words
# -----------------------------------------------------------------------------
def pack_predict(phase, freq, rate, accel):
    return (wrap(phase, PHASE_BITS)
            | wrap(freq, FREQ_BITS) << PHASE_BITS
            | wrap(rate, RATE_BITS) << (PHASE_BITS + FREQ_BITS)
            | wrap(accel, ACCEL_BITS) << (PHASE_BITS + FREQ_BITS + RATE_BITS))


def unpack_predict(word):
    phase = wrap(word, PHASE_BITS)
    freq = wrap(word >> PHASE_BITS, FREQ_BITS)
    rate = signed(word >> (PHASE_BITS + FREQ_BITS), RATE_BITS)
    accel = signed(word >> (PHASE_BITS + FREQ_BITS + RATE_BITS), ACCEL_BITS)
    return phase, freq, rate, accel


def predict_from_physical(phase_cycles, freq_hz, rate_hz_s, accel_hz_s2, sample_rate):
    """Round a polynomial predict to the state formats (host side helper).

    The discrete recursion gives phase(n) = phase + n f + C(n,2) r + C(n,3) a,
    so the coefficients are matched to the Taylor series at the epoch.
    """
    f = freq_hz / sample_rate
    r = rate_hz_s / sample_rate ** 2
    a = accel_hz_s2 / sample_rate ** 3
    # phase(n) = phi + f n + r n^2/2 + a n^3/6 in the continuous form
    d1 = f + r / 2 + a / 6
    d2 = r + a
    d3 = a
    return (round(phase_cycles * 2 ** PHASE_BITS) % (1 << PHASE_BITS),
            round(d1 * 2 ** FREQ_BITS) % (1 << FREQ_BITS),
            round(d2 * 2 ** 72),
            round(d3 * 2 ** 72))


# -----------------------------------------------------------------------------
# Slot state
# -----------------------------------------------------------------------------
class Slot:
    __slots__ = ("phase", "freq", "rate", "accel", "offset_freq", "offset_rate", "tag")

    def __init__(self):
        self.phase = self.freq = self.rate = self.accel = 0
        self.offset_freq = self.offset_rate = 0
        self.tag = 0

    def load(self, predict):
        self.phase, self.freq, self.rate, self.accel = unpack_predict(predict)

    def advance(self):
        total = wrap(self.freq + self.offset_freq, FREQ_BITS)
        self.phase = wrap(self.phase + (total >> (FREQ_BITS - PHASE_BITS)), PHASE_BITS)
        self.freq = wrap(self.freq + (self.rate >> 8), FREQ_BITS)
        self.rate = signed(self.rate + self.accel, RATE_BITS)
        self.offset_freq = wrap(self.offset_freq + (self.offset_rate >> 8), OFFSET_FREQ_BITS)


class Lane:
    """One dechirp lane of 32 slots, processing lane words in arrival order.
    Switches and the block grid start at frame channelizer_delay of each second,
    the frame that the decimators label output time 0."""

    def __init__(self, lane, frames_per_second, block_frames=1,
                 channelizer_delay=CHANNELIZER_DELAY):
        self.lane = lane
        self.frames = frames_per_second
        self.delay = channelizer_delay
        self.block_frames = max(1, block_frames)
        self.block_count = 0
        self.slots = [Slot() for _ in range(32)]
        self.spare = [0] * 32
        self.mailbox = [None] * 32
        self.flip_second = None        # second of a decided predict flip
        self.select_second = None      # second and mask of a selection switch
        self.select_mask = 0
        self.loaded = False
        self.applied = 0
        self.discarded = 0

    def reset(self):
        """dsp reset: every state clears, the block length is kept."""
        self.__init__(self.lane, self.frames, self.block_frames, self.delay)

    def stage(self, position, predict):
        self.spare[position] = predict

    def post(self, position, number, freq_step, rate_step):
        self.mailbox[position] = (number, freq_step, rate_step)

    def step(self, word):
        """Mix one lane word; returns the mix word and a record or None."""
        position = word["position"]
        slot = self.slots[position]
        record_kind = None

        first_of_second = word["frame"] == self.delay
        if position == 0:
            if first_of_second or self.block_count + 1 >= self.block_frames:
                self.block_count = 0
            else:
                self.block_count += 1
        boundary = self.block_count == 0

        if first_of_second and self.flip_second is not None \
                and (self.flip_second & 0xFF) == word["second"]:
            slot.load(self.spare[position])
            slot.tag = wrap(slot.tag + 1, TAG_BITS)
            record_kind = KIND_PREDICT
            if position == 0:
                self.loaded = True
            if position == 31:
                self.flip_second = None
        if first_of_second and self.select_second is not None \
                and (self.select_second & 0xFF) == word["second"]:
            if self.select_mask >> (2 * position + self.lane) & 1:
                slot.offset_freq = slot.offset_rate = 0
                if record_kind is None:
                    slot.tag = wrap(slot.tag + 1, TAG_BITS)
                record_kind = KIND_SELECTION
            if position == 31:
                self.select_second = None

        if boundary and self.mailbox[position] is not None:
            number, freq_step, rate_step = self.mailbox[position]
            self.mailbox[position] = None
            if number == slot.tag and record_kind is None:
                slot.offset_freq = wrap(slot.offset_freq
                                        + (signed(freq_step, FREQ_STEP_BITS) << 16),
                                        OFFSET_FREQ_BITS)
                slot.offset_rate = signed(slot.offset_rate
                                          + signed(rate_step, RATE_STEP_BITS),
                                          OFFSET_RATE_BITS)
                slot.tag = wrap(slot.tag + 1, TAG_BITS)
                record_kind = KIND_UPDATE
                self.applied += 1
            else:
                self.discarded += 1

        out_i, out_q = mix(word["i"], word["q"], slot.phase)
        out = dict(lane=self.lane, position=position, first=word["first"],
                   valid=int(word["valid"] and self.loaded), second=word["second"],
                   frame=word["frame"], tag=slot.tag, i=out_i, q=out_q)
        record = None
        if record_kind is not None:
            record = dict(kind=record_kind, slot=2 * position + self.lane,
                          second=word["second"], frame=word["frame"], tag=slot.tag,
                          phase=slot.phase, offset_freq=slot.offset_freq,
                          offset_rate=wrap(slot.offset_rate, OFFSET_RATE_BITS))
        slot.advance()
        return out, record
