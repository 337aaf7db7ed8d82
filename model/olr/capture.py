# =============================================================================
# capture.py : capture word stream, epoch choice and release model
# =============================================================================

import math
import sys

import numpy as np

SAMPLE_PS = 5000
BIT_PS = 2500
SAMPLING_DELAY_PS = 1250        # DLLDELD quarter period of the 200 MHz pair clock
TRIM_STEP_PS = 25               # DELAYF tap, as assumed in the simulation model
FRAME_CYCLES = 64
TRIM_START = 50                 # 1PPS DELAYF taps after LOADN, and the preferred centre
TRIM_INPUTS = 24                # converter k, input i at 6k + i
TRAIN_TAPS = 128                # DELAYF range swept by the eye search
TRAIN_MIN_EYE = 16              # narrowest run of passing taps taken as an eye
TRAIN_HALF_BIT = 50             # half a bit at the nominal tap

RELEASE_DELAY = 4
GROUP_WINDOW = 4
JOIN_EARLIEST = 10
JOIN_LATEST = 2
LEVEL_TOLERANCE = 1
FIFO_WORDS = 16
IN_FLIGHT = 3                   # written words not yet visible to chan

# -----------------------------------------------------------------------------
# Pins and gearbox
# -----------------------------------------------------------------------------
def serialize(samples, parity):
    """Bit streams in time order: four data pairs and the frame pair.
    Pair j carries bit 2j+1 then bit 2j of each sample, and the frame pair is
    high for both bits of every sample n with n % 2 == parity."""
    samples = np.asarray(samples, dtype=np.int64) & 0xFF
    pairs = []
    for j in range(4):
        bits = np.empty(2 * len(samples), dtype=np.int64)
        bits[0::2] = (samples >> (2 * j + 1)) & 1
        bits[1::2] = (samples >> (2 * j)) & 1
        pairs.append(bits)
    frame = np.repeat((np.arange(len(samples)) % 2 == parity).astype(np.int64), 2)
    return pairs, frame


def gearbox(bits, slip):
    """IDDRX2F words of four bits, Q0 earliest, starting slip bits into the stream."""
    bits = np.asarray(bits)[slip:]
    words = len(bits) // 4
    return bits[:4 * words].reshape(words, 4)


def frame_offset(frame_words):
    """Bit offset at which the frame pair reads 1,1,0,0 across two words, or None."""
    history = np.concatenate([frame_words[:-1], frame_words[1:]], axis=1)
    offsets = set()
    for row in history:
        found = [o for o in range(4) if list(row[o:o + 4]) == [1, 1, 0, 0]]
        if len(found) != 1:
            return None
        offsets.add(found[0])
    return offsets.pop() if len(offsets) == 1 else None


def aligned_samples(pair_words, frame_words):
    """Samples recovered by the capture lane: the frame offset fixes the bit
    alignment and puts the converter's even sample first in each word."""
    offset = frame_offset(frame_words)
    if offset is None:
        raise ValueError("frame pair not aligned")
    stream = [np.concatenate([w[:-1], w[1:]], axis=1)[:, offset:offset + 4] for w in pair_words]
    words = len(stream[0])
    early = np.zeros(words, dtype=np.int64)
    late = np.zeros(words, dtype=np.int64)
    for j in range(4):
        early |= stream[j][:, 0] << (2 * j + 1)
        early |= stream[j][:, 1] << (2 * j)
        late |= stream[j][:, 2] << (2 * j + 1)
        late |= stream[j][:, 3] << (2 * j)
    out = np.empty(2 * words, dtype=np.int64)
    out[0::2] = early
    out[1::2] = late
    return np.where(out >= 128, out - 256, out)


# -----------------------------------------------------------------------------
# Epoch choice
# -----------------------------------------------------------------------------
def pps_bit(edge_ps, grid_ps, trim_taps=0):
    """First sampling instant after the 1PPS edge, in bits of the converter grid.
    Bit p is sampled at grid + 1.25 ns + p x 2.5 ns."""
    late = edge_ps + TRIM_STEP_PS * trim_taps - grid_ps - SAMPLING_DELAY_PS
    return math.ceil(late / BIT_PS)


def pps_ball(start_ps, width_ps, bits, grid_ps=0):
    """The 1PPS ball at the sampling instants of bits 0 to bits-1 for one pulse."""
    instants = grid_ps + SAMPLING_DELAY_PS + BIT_PS * np.arange(bits)
    return ((instants >= start_ps) & (instants < start_ps + width_ps)).astype(np.int64)


def pps_edges(ball):
    """Bits at which the lane takes a 1PPS edge, from the ball read at every
    sampling instant, bit 0 opening an aligned word. An edge needs the ball
    high at its first instant and the two after it, and after a taken edge
    the ball must read low for a whole word before the next."""
    ball = list(ball)
    taken = []
    last_bit, armed, seen, phase = 1, False, False, 0
    for word in range(len(ball) // 4):
        window = ball[4 * word:4 * word + 4]
        head = {2: window[0], 3: window[0] and window[1]}.get(phase, 1)
        confirmed = seen and head
        if confirmed:
            taken.append(4 * (word - 1) + phase)
        previous = [last_bit] + window[:3]
        candidates = [b for b in range(4) if window[b] and not previous[b]
                      and all(window[b + 1:min(b + 3, 4)])]
        seen = armed and not confirmed and bool(candidates)
        phase = candidates[0] if candidates else 0
        if confirmed:
            armed = False
        elif not any(window):
            armed = True
        last_bit = window[3]
    return taken


def epoch_sample(bit, boundary=0, offset=0):
    """Sample 0 of a second. With boundary 0 the decision instant is 1.25 ns
    before a sample's clock edge, with boundary 1 it is 1.25 ns after it."""
    return (bit + 2 - boundary) // 2 + offset


def epoch_from_edge(edge_ps, grid_ps, trim_taps=0, boundary=0, offset=0):
    return epoch_sample(pps_bit(edge_ps, grid_ps, trim_taps), boundary, offset)


def pps_check(counted, from_edge, changed=False):
    """What the lane reports at a 1PPS edge while its epoch is counted. The
    first edge after a new offset or boundary has no one-sample tolerance."""
    difference = from_edge - counted
    if difference == 0:
        return "agrees"
    if abs(difference) == 1 and not changed:
        return "marginal"
    return "mismatch"


def epoch_delivered(counted, from_edge, changed=False):
    """Whether the counted epoch word goes out valid, for an edge that comes
    before it. A refused edge whose epoch lies after the counted one drops the
    lane at the counted epoch word already."""
    return pps_check(counted, from_edge, changed) != "mismatch"


def boundary_from_sweep(first_phase, shift_ps):
    """Decision boundary from a 1PPS trim sweep: the edge lies shift_ps before
    the sampling instant of phase first_phase. Jitter then moves the edge across
    that instant or the one before it, and the boundary is put on the other."""
    if shift_ps < BIT_PS // 2:
        return first_phase % 2
    return (first_phase + 1) % 2


def sweep(skew_ps, closed_ps, tap_ps=TRIM_STEP_PS, taps=TRAIN_TAPS):
    """Frame check at every tap of the eye search: (passed, rotation). The
    data and frame change skew_ps after each pair clock edge and are random
    for closed_ps around each change. A tap passes when its sampling instant
    lies outside that part, and the rotation counts whole bits of delay."""
    results = []
    for tap in range(taps):
        late = tap * tap_ps + skew_ps
        within = late % BIT_PS
        near = min(within, BIT_PS - within)
        results.append((near > closed_ps / 2 if closed_ps > 0 else True, int(late // BIT_PS)))
    return results


def eye_centre(results):
    """Centre that the eye search picks from its sweep: the midpoint of an eye
    with both edges in the range, else half a nominal bit either side of a
    transition with a passing tap on each side, in either case nearest the
    preferred delay. Returns (centre, width, found, both)."""
    eyes, edges = [], []
    run_start = fail_start = None
    run_left = fail_left = False
    run_rotation = None
    for tap, (passed, rotation) in enumerate(results):
        if passed:
            if fail_start is not None:
                if fail_left:
                    edges.append((fail_start + tap - 1, tap - fail_start))
                fail_start = None
            elif run_start is not None and rotation != run_rotation:
                edges.append((2 * tap - 1, 0))
            if run_start is not None and rotation != run_rotation:
                if run_left and tap - run_start >= TRAIN_MIN_EYE:
                    eyes.append((run_start + tap - 1, tap - run_start))
            if run_start is None or rotation != run_rotation:
                run_start, run_left, run_rotation = tap, tap != 0, rotation
        else:
            if run_start is not None and run_left and tap - run_start >= TRAIN_MIN_EYE:
                eyes.append((run_start + tap - 1, tap - run_start))
            if fail_start is None:
                fail_start, fail_left = tap, run_start is not None
            run_start = None
    candidates = [(True, middle, width) for middle, width in eyes]
    for middle, width in edges:
        for side in (-2 * TRAIN_HALF_BIT, 2 * TRAIN_HALF_BIT):
            if 0 <= middle + side <= 254:
                candidates.append((False, middle + side, 2 * TRAIN_HALF_BIT - width))
    if not candidates:
        return TRIM_START, 0, False, False
    both = any(c[0] for c in candidates)
    pool = [c for c in candidates if c[0] == both]
    best = min(pool, key=lambda c: abs(c[1] - 2 * TRIM_START))
    return best[1] // 2, best[2], True, both


class Settings:
    """Host configuration of the capture unit and what a reset does to it.
    Trim offsets, sample offsets and decision boundaries have no reset and
    take their defaults when the device is configured. Every eye search sets
    the frame and data pairs to the centre plus their offsets and the 1PPS to
    its start value plus its offset. A chan reset leaves the taps alone, and
    a capture domain reset searches that converter's eye again."""

    def __init__(self):
        self.trim = [0] * TRIM_INPUTS
        self.centre = [TRIM_START] * 4
        self.taps = [TRIM_START] * TRIM_INPUTS
        self.offset = [0] * 4
        self.boundary = [0] * 4

    def write_trim(self, converter, pin, taps):
        self.trim[6 * converter + pin] = taps

    def write_align(self, converter, offset, boundary):
        self.offset[converter] = offset
        self.boundary[converter] = boundary

    def settle(self):
        for index, offset in enumerate(self.trim):
            base = TRIM_START if index % 6 == 5 else self.centre[index // 6]
            self.taps[index] = min(max(base + offset, 0), TRAIN_TAPS - 1)

    def search(self, converter, centre):
        self.centre[converter] = centre
        self.settle()

    def chan_reset(self):
        pass

    def capture_reset(self, converter, centre):
        self.search(converter, centre)

    def epoch(self, converter, edge_ps, grid_ps):
        """Sample 0 chosen by a 1PPS edge once the taps have settled."""
        pps_taps = self.taps[6 * converter + 5] - TRIM_START
        return epoch_from_edge(edge_ps, grid_ps, pps_taps, self.boundary[converter],
                               self.offset[converter])


def capture_words(samples, epoch, count):
    """Capture words from the epoch on: (sample0, sample1, epoch flag)."""
    return [(int(samples[epoch + 2 * i]), int(samples[epoch + 2 * i + 1]), i == 0)
            for i in range(count)]


# -----------------------------------------------------------------------------
# Release
# -----------------------------------------------------------------------------
def release(arrivals):
    """Group release from the chan cycles at which each channel's epoch word is
    visible (None for a dead channel). Returns the members and the release cycle."""
    seen = [a for a in arrivals if a is not None]
    if not seen:
        return [], None
    first = min(seen)
    members = [k for k, a in enumerate(arrivals) if a is not None and a - first < GROUP_WINDOW]
    last = max(arrivals[k] for k in members)
    # The shared logic sees an arrival a cycle late, so it releases only once
    # the arrival window has closed: never before first + RELEASE_DELAY + 1.
    return members, max(last + RELEASE_DELAY, first + RELEASE_DELAY + 1)


def join_accepted(cycles_ahead):
    """A channel joins a running group when its epoch word is visible this many
    cycles before the common epoch."""
    return JOIN_LATEST <= cycles_ahead <= JOIN_EARLIEST


def level_lost(level, reference):
    return abs(level - reference) > LEVEL_TOLERANCE


# -----------------------------------------------------------------------------
# Channelizer input
# -----------------------------------------------------------------------------
def chan_valid(length, sample0, outages, samples_per_second, converter, restart_samples=20000):
    """Validity of each channelizer input sample of one converter, counted from
    its first epoch. A loss clears the rest of the second, and the channel comes
    back at the first epoch that starts restart_samples after the outage."""
    epochs = sample0[converter]
    valid = np.zeros(length, dtype=bool)
    for second, start in enumerate(epochs):
        first = second * samples_per_second
        if first >= length:
            break
        last = min(first + samples_per_second, length)
        valid[first:last] = True
        for k, lost_from, lost_to in outages:
            if k != converter:
                continue
            if lost_from < start + samples_per_second and lost_to + restart_samples > start:
                cut = max(lost_from - start, 0)
                valid[first + cut:last] = False
    return valid


def chan_stream(samples, sample0, outages, samples_per_second, restart_samples=20000):
    """Channelizer input sample stream of every converter from its first epoch,
    zero where the capture marks samples invalid. sample0[k][s] is the converter
    sample that opens second s. Seconds follow each other by the count, so a
    second whose 1PPS disagrees with the count by one sample keeps the count."""
    streams = []
    for k, values in enumerate(samples):
        values = np.asarray(values, dtype=np.int64)
        epochs = sample0[k]
        length = 0
        if epochs:
            length = min(len(epochs) * samples_per_second, len(values) - epochs[0])
        out = np.zeros(max(length, 0), dtype=np.int64)
        for second, start in enumerate(epochs):
            first = second * samples_per_second
            if first >= length:
                break
            take = min(samples_per_second, length - first, len(values) - start)
            if take > 0:
                out[first:first + take] = values[start:start + take]
        valid = chan_valid(len(out), sample0, outages, samples_per_second, k, restart_samples)
        out[~valid] = 0
        streams.append(out)
    return streams


# -----------------------------------------------------------------------------
# Testbench log check
# -----------------------------------------------------------------------------
def check_log(path):
    """Compare every alignment in a capture testbench log with the model.
    Lines: align k second sample edge_ps grid_ps trim boundary offset, and
    train k skew_ps closed_ps centre width found both for each eye search."""
    problems = []
    lines = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "train" and len(words) == 8:
                k, skew, closed = int(words[1]), float(words[2]), float(words[3])
                centre, found = int(words[4]), int(words[6])
                model, _, model_found, _ = eye_centre(sweep(skew, closed))
                # a sampling instant exactly on a change may fall either way
                if found != int(model_found) or abs(centre - model) > 1:
                    problems.append("%s:%d: converter %d centre %d found %d, model %d found %d"
                                    % (path, number, k, centre, found, model, model_found))
                lines += 1
                continue
            if words[0] != "align" or len(words) != 9:
                problems.append("%s:%d: unparsed line" % (path, number))
                continue
            k, second, sample = int(words[1]), int(words[2]), int(words[3])
            edge, grid = float(words[4]), float(words[5])
            trim, boundary, offset = int(words[6]), int(words[7]), int(words[8])
            model = epoch_from_edge(edge, grid, trim, boundary, offset)
            if model != sample:
                problems.append("%s:%d: channel %d second %d sample %d, model %d"
                                % (path, number, k, second, sample, model))
            lines += 1
    if lines == 0:
        problems.append("%s: no alignments" % path)
    return problems, lines


if __name__ == "__main__":
    failures = 0
    for log in sys.argv[1:]:
        problems, lines = check_log(log)
        for problem in problems:
            print(problem)
        failures += len(problems)
        print("%s: %d alignments, %d differences" % (log, lines, len(problems)))
    sys.exit(1 if failures or len(sys.argv) < 2 else 0)
