# =============================================================================
# stream.py : streamed data path model for long runs
# =============================================================================

import numpy as np

from olr import channelizer, dechirp, detector, selector, stimulus, top

MASK48 = (1 << 48) - 1
U8 = np.uint64(8)
U16 = np.uint64(16)


class Unsupported(top.ModelMissing):
    """The run holds an event that only the frame model covers."""


# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
class Instants:
    """Modelled instants of a run as arrays: row r is output position first + r,
    counted in output samples from second TIME_OF_FIRST_PPS index 0. Only the
    slots that the recorder or the detector take are kept. Indexing by (second,
    index) gives what the frame model gives for those slots."""

    def __init__(self, per_second, first, slots, rows):
        self.per_second = per_second
        self.first = first
        self.slots = list(slots)
        self.column = {slot: n for n, slot in enumerate(self.slots)}
        self.i = np.zeros((rows, len(self.slots)), dtype=np.int32)
        self.q = np.zeros((rows, len(self.slots)), dtype=np.int32)
        self.tags = np.zeros((rows, len(self.slots)), dtype=np.uint8)
        self.invalid = np.zeros(rows, dtype=np.uint64)

    def row(self, key):
        position = (key[0] - top.TIME_OF_FIRST_PPS) * self.per_second + key[1]
        row = position - self.first
        return row if 0 <= key[1] < self.per_second and 0 <= row < len(self.invalid) else None

    def key(self, row):
        second, index = divmod(self.first + row, self.per_second)
        return (top.TIME_OF_FIRST_PPS + second, index)

    def __len__(self):
        return len(self.invalid)

    def __contains__(self, key):
        return self.row(key) is not None

    def __getitem__(self, key):
        row = self.row(key)
        if row is None:
            raise KeyError(key)
        samples = {slot: (int(self.i[row, n]), int(self.q[row, n]))
                   for n, slot in enumerate(self.slots)}
        return samples, int(self.invalid[row])

    def __iter__(self):
        return (self.key(row) for row in range(len(self.invalid)))

    def keys(self):
        return list(iter(self))

    def get(self, key, default=None):
        """Tag of every kept slot at an instant, as run.tags of the frame model."""
        row = self.row(key)
        if row is None:
            return default
        return {slot: int(self.tags[row, n]) for n, slot in enumerate(self.slots)}


# -----------------------------------------------------------------------------
# Converter side
# -----------------------------------------------------------------------------
def valid_spans(run, k, length):
    """Where converter k's channelizer input is valid, as logged_valid() gives it,
    as (first, last) sample ranges."""
    spans, rising = [], None
    for change in top.chan_transitions(run)[k] + [{"valid": 0, "second": None}]:
        if change["second"] is None:
            at = length
        else:
            at = min(length, change["second"] * top.SAMPLES_PER_SECOND + 2 * change["position"])
        if change["valid"] and rising is None:
            rising = at
        elif not change["valid"] and rising is not None:
            spans.append((rising, at))
            rising = None
    return spans


class Converter:
    """One converter's channelizer input stream and subband rows, made on demand."""

    def __init__(self, run, k):
        self.run = run
        self.k = k
        self.sample0 = [edge["sample0"][k] for edge in run.plan["edges"]]
        self.length = min(len(self.sample0) * top.SAMPLES_PER_SECOND,
                          run.converter_samples(k) - self.sample0[0])
        self.spans = valid_spans(run, k, self.length)

    def stream(self, first, count):
        """Channelizer input j for first <= j < first + count, zero where invalid."""
        j = np.arange(first, first + count, dtype=np.int64)
        second = j // top.SAMPLES_PER_SECOND
        inside = (j >= 0) & (j < self.length) & (second < len(self.sample0))
        epochs = np.asarray(self.sample0, dtype=np.int64)
        sample = epochs[np.minimum(second, len(epochs) - 1)] + j % top.SAMPLES_PER_SECOND
        out = np.zeros(count, dtype=np.int64)
        out[inside] = self.run.samples_of(self.k, sample[inside])
        good = np.zeros(count, dtype=bool)
        for start, stop in self.spans:
            good[max(start - first, 0):max(min(stop - first, count), 0)] = True
        out[~good] = 0
        return out

    def frame_valid(self, frames):
        """frame_valid() of top for an array of frames."""
        first = (frames - channelizer.TAPS + 1) * 128
        last = (frames + 1) * 128
        good = np.zeros(len(frames), dtype=bool)
        for start, stop in self.spans:
            good |= (first >= start) & (last <= stop)
        return good & (first >= 0)

    def rows(self, first, count):
        """Subband rows of frames first to first + count - 1 (I, Q, valid). The rows
        whose filter history reaches before the stream are zero and invalid."""
        taps = channelizer.TAPS
        frames = np.arange(first, first + count)
        re = np.zeros((count, 64), dtype=np.int64)
        im = np.zeros((count, 64), dtype=np.int64)
        begin = max(first, taps - 1)
        if begin < first + count:
            samples = self.stream((begin - taps + 1) * 128, (first + count - begin + taps - 1) * 128)
            body_re, body_im = channelizer.channelize_rows(samples)
            re[begin - first:] = body_re
            im[begin - first:] = body_im
        valid = self.frame_valid(frames) & (frames >= taps - 1)
        return re, im, valid


# -----------------------------------------------------------------------------
# Dechirp lanes, all 64 slots at once
# -----------------------------------------------------------------------------
def signed48(values):
    values = np.asarray(values, dtype=np.int64)
    return ((values + (1 << 47)) & MASK48) - (1 << 47)


class Slots:
    """Predict state of the 64 slots, slot g at index g (lane g mod 2, position
    g // 2), advanced a segment of frames at a time."""

    def __init__(self):
        self.phase = np.zeros(64, dtype=np.uint64)
        self.freq = np.zeros(64, dtype=np.uint64)
        self.rate = np.zeros(64, dtype=np.int64)
        self.accel = np.zeros(64, dtype=np.int64)
        self.offset_freq = np.zeros(64, dtype=np.uint64)
        self.offset_rate = np.zeros(64, dtype=np.int64)
        self.tag = [0] * 64

    def load(self, slot, predict):
        phase, freq, rate, accel = dechirp.unpack_predict(predict)
        self.phase[slot], self.freq[slot] = phase, freq
        self.rate[slot], self.accel[slot] = rate, accel

    def phases(self, count):
        """Phase of every slot at each of the next count frames, and the state
        advanced past them, as Slot.advance() does frame by frame."""
        steps = np.arange(count, dtype=np.int64)
        rate = signed48(self.rate[:, None] + steps[None, :] * self.accel[:, None])
        freq_step = (rate >> 8).astype(np.uint64)
        freq = np.empty((64, count), dtype=np.uint64)
        freq[:, 0] = self.freq
        np.cumsum(freq_step[:, :-1], axis=1, out=freq[:, 1:])
        freq[:, 1:] += self.freq[:, None]
        offset_step = (self.offset_rate >> 8).astype(np.uint64)
        offset = self.offset_freq[:, None] + steps.astype(np.uint64)[None, :] * offset_step[:, None]
        increment = (freq + offset) >> U16
        phase = np.empty((64, count), dtype=np.uint64)
        phase[:, 0] = self.phase
        np.cumsum(increment[:, :-1], axis=1, out=phase[:, 1:])
        phase[:, 1:] += self.phase[:, None]
        phase &= np.uint64(MASK48)

        self.phase = (phase[:, -1] + increment[:, -1]) & np.uint64(MASK48)
        self.freq = freq[:, -1] + freq_step[:, -1]
        self.rate = signed48(self.rate + count * self.accel)
        self.offset_freq = offset[:, -1] + offset_step
        return phase


NCO_TABLE = np.array(dechirp.NCO_TABLE, dtype=np.int64)


def mix(i, q, phase):
    """dechirp.mix() over arrays."""
    top_bits = (phase >> np.uint64(dechirp.PHASE_BITS - dechirp.NCO_PHASE_BITS)).astype(np.int64)
    quadrant, index = top_bits >> 10, top_bits & (dechirp.NCO_TABLE_SIZE - 1)
    near = NCO_TABLE[index]
    far = NCO_TABLE[dechirp.NCO_TABLE_SIZE - 1 - index]
    cosine = np.choose(quadrant, [far, -near, -far, near])
    sine = np.choose(quadrant, [near, far, -near, -far])
    rounding = 1 << (dechirp.MIX_SHIFT - 1)
    out_i = np.clip((i * cosine + q * sine + rounding) >> dechirp.MIX_SHIFT,
                    dechirp.SAMPLE_MIN, dechirp.SAMPLE_MAX)
    out_q = np.clip((q * cosine - i * sine + rounding) >> dechirp.MIX_SHIFT,
                    dechirp.SAMPLE_MIN, dechirp.SAMPLE_MAX)
    return out_i, out_q


# -----------------------------------------------------------------------------
# Detector input a block at a time
# -----------------------------------------------------------------------------
def detector_write(model, second, first_index, slots, valid, tags, i, q):
    """Detector.write() for count consecutive instants of one second and every slot
    in slots (ascending, each in the mask), row r being index first_index + r."""
    cfg = model.cfg
    count = len(valid)
    row = 0
    while row < count:
        index = first_index + row
        block = (second, index >> cfg.length_log2)
        offset = index & (cfg.points - 1)
        run = min(count - row, cfg.points - offset)
        if index + run > cfg.per_second:
            run = cfg.per_second - index
        if not model._enter(block, offset):
            row += run
            continue
        last = index + run - 1
        complete = (last & (cfg.points - 1)) == cfg.points - 1 or last == cfg.per_second - 1
        for n, slot in enumerate(slots):
            status = model.status[slot]
            piece_valid = valid[row:row + run, n]
            piece_tags = tags[row:row + run, n]
            if not status.present:
                status.present = True
                status.tag = int(piece_tags[0])
                status.straddle = False
                status.invalid = (not piece_valid[0]) or offset != 0
            status.straddle |= bool((piece_tags != status.tag).any())
            status.invalid |= bool((~piece_valid).any())
            status.complete = complete
            model.sram_a[model.page, offset:offset + run, slot, 0] = i[row:row + run, n]
            model.sram_a[model.page, offset:offset + run, slot, 1] = q[row:row + run, n]
        row += run


# -----------------------------------------------------------------------------
# Whole chain
# -----------------------------------------------------------------------------
def supported(run, decimation):
    """Reasons why the streamed chain cannot model the run, none when it can."""
    reasons = []
    if decimation != 1:
        reasons.append("D = %d (the streamed chain models D = 1)" % decimation)
    changes = top.changes_of_decimation(run)
    if changes:
        reasons.append("changes of D to %s (the streamed chain keeps the configured D)"
                       % " ".join(str(d) for d in changes))
    resets = [domain for domain, _, _ in top.domain_resets(run)]
    if resets:
        reasons.append("domain resets (%s)" % " ".join(sorted(set(resets))))
    if top.outages(run):
        reasons.append("converter clock outages")
    return reasons


def lane_boundaries(lengths, frames, frames_per_second, delay):
    """Frames at which the lanes start a block: block_count of dechirp.Lane is zero.
    The grid is counted on output time, frame - delay."""
    changes = sorted((at - delay, length) for at, length in lengths.items())
    frames -= delay
    starts, frame = [], 0
    while frame < frames:
        starts.append(frame + delay)
        second_end = (frame // frames_per_second + 1) * frames_per_second
        candidate = second_end
        for position, (at, length) in enumerate(changes):
            stop = changes[position + 1][0] if position + 1 < len(changes) else None
            if stop is not None and stop <= frame + 1:
                continue
            begin = max(at, frame + 1)
            end = stop if stop is not None else second_end
            hit = max(frame + length, begin)
            if hit < end:
                candidate = min(candidate, hit)
                break
        frame = candidate
    return starts


def expected_instants(run, start=None, chunk_frames=None):
    """top.expected_instants() for long runs at D = 1 without resets or outages:
    the same chain from converter samples to detector, kept for the recorded and
    detected slots only, a lane block at a time."""
    decimation = int(run.settings.get("decimation", ["1"])[0])
    reasons = supported(run, decimation)
    if reasons:
        raise Unsupported("the streamed model does not cover %s" % ", ".join(reasons))

    frames_per_second = top.SAMPLES_PER_SECOND // 128
    delay = top.channelizer_delay()
    converters = [Converter(run, k) for k in range(stimulus.CONVERTERS)]
    frames = min(c.length for c in converters) // 128

    loop = top.Loop(run, start)
    mask = top.recorder_format(run)[0]
    if loop.detector is not None:
        mask |= loop.detector.cfg.mask
    slots = [slot for slot in range(64) if mask >> slot & 1]
    instants = Instants(frames_per_second, -delay, slots, frames)
    records = []

    # selection, predict flips and block lengths, as top.data_path() takes them
    table = selector.Selector(top.SAMPLES_PER_SECOND, delay)
    if "selection" in run.settings:
        for slot, (converter, subband) in enumerate(top.selection_entries(run.settings["selection"])):
            table.write_entry(slot, selector.entry(converter, subband))
        table.arm(top.TIME_OF_FIRST_PPS + 1, top.TIME_OF_FIRST_PPS, 0)
    flips = {top.TIME_OF_FIRST_PPS + 1: top.predict_table(
        run, stimulus.time_ps(top.CONFIGURATION_ARM_S))}
    events = {}
    for at, second in top.predict_arms(run):
        events.setdefault(top.frame_at(at) + 1, []).append(
            ("arm", second, top.predict_table(run, at + 1)))
    for frame, items in top.selection_events(run).items():
        events.setdefault(frame, []).extend(items)
    lengths = top.block_lengths(run, decimation)

    # Segments end at every lane block start, selection event, and the last
    # frame of a second, where the selector decides. Switches fall on the lane
    # block start at output time 0 of a second.
    boundaries = set(lane_boundaries(lengths, frames, frames_per_second, delay))
    cuts = {0} | boundaries
    cuts |= {frame for frame in events if frame < frames}
    cuts |= {second * frames_per_second - 1 for second in range(1, frames // frames_per_second + 2)
             if second * frames_per_second - 1 < frames}
    if chunk_frames:
        cuts |= set(range(0, frames, chunk_frames))
    cuts = sorted(cut for cut in cuts if 0 <= cut < frames) + [frames]

    state = Slots()
    mailbox = [None] * 64
    loaded = False
    decided = None
    select_second = None
    select_mask = 0

    for begin, end in zip(cuts, cuts[1:]):
        count = end - begin
        second = top.TIME_OF_FIRST_PPS + begin // frames_per_second
        frame_in_second = begin % frames_per_second

        for item in events.get(begin, []):
            if item[0] == "arm":
                flips[item[1]] = item[2]
            elif item[0] == "entry":
                table.write_entry(item[1], item[2])
            elif item[0] == "select":
                table.armed = True
                table.arm_second = item[1]

        # selector decision and switch
        table.step(second, frame_in_second)
        if table.pending_switch is not None and table.pending_switch != decided:
            decided = table.pending_switch
            select_second, select_mask = decided
        entries = [selector.entry_fields(value) for value in table.tables[table.active]]

        # lane events at the first frame of the segment
        kinds = [None] * 64
        if frame_in_second == delay and second in flips:
            predicts = flips.pop(second)
            for slot in range(64):
                state.load(slot, predicts[slot])
                state.tag[slot] = (state.tag[slot] + 1) & 15
                kinds[slot] = dechirp.KIND_PREDICT
            loaded = True
        if frame_in_second == delay and select_second is not None \
                and (select_second & 0xFF) == (second & 0xFF):
            for slot in range(64):
                if select_mask >> slot & 1:
                    state.offset_freq[slot] = 0
                    state.offset_rate[slot] = 0
                    if kinds[slot] is None:
                        state.tag[slot] = (state.tag[slot] + 1) & 15
                    kinds[slot] = dechirp.KIND_SELECTION
            select_second = None
        if begin in boundaries:
            for slot in range(64):
                if mailbox[slot] is None:
                    continue
                number, freq_step, rate_step = mailbox[slot]
                mailbox[slot] = None
                if number == state.tag[slot] and kinds[slot] is None:
                    state.offset_freq[slot] = np.uint64(
                        (int(state.offset_freq[slot])
                         + (dechirp.signed(freq_step, dechirp.FREQ_STEP_BITS) << 16))
                        % (1 << 64))
                    state.offset_rate[slot] = dechirp.signed(
                        int(state.offset_rate[slot])
                        + dechirp.signed(rate_step, dechirp.RATE_STEP_BITS), 48)
                    state.tag[slot] = (state.tag[slot] + 1) & 15
                    kinds[slot] = dechirp.KIND_UPDATE
        for slot, kind in enumerate(kinds):
            if kind is not None:
                records.append(dict(kind=kind, slot=slot, second=second,
                                    frame=frame_in_second, tag=state.tag[slot],
                                    phase=int(state.phase[slot]),
                                    offset_freq=int(state.offset_freq[slot]),
                                    offset_rate=int(state.offset_rate[slot]) & MASK48))

        # converter rows and the mix of the kept slots
        needed = sorted({entries[slot][0] for slot in slots})
        rows = {c: converters[c].rows(begin, count) for c in needed}
        phase = state.phases(count)
        tags = np.array([state.tag[slot] for slot in slots], dtype=np.uint8)
        valid = np.zeros((count, len(slots)), dtype=bool)
        out_i = np.zeros((count, len(slots)), dtype=np.int64)
        out_q = np.zeros((count, len(slots)), dtype=np.int64)
        for n, slot in enumerate(slots):
            converter, subband = entries[slot]
            re, im, good = rows[converter]
            mixed_i, mixed_q = mix(re[:, subband], im[:, subband], phase[slot])
            valid[:, n] = good & loaded
            out_i[:, n] = np.where(valid[:, n], mixed_i, 0)
            out_q[:, n] = np.where(valid[:, n], mixed_q, 0)

        # decimator at D = 1: frame f is output position f - delay
        rows_at = slice(begin, end)
        instants.i[rows_at] = out_i
        instants.q[rows_at] = out_q
        instants.tags[rows_at] = tags[None, :]
        bits = np.array([1 << slot for slot in slots], dtype=np.uint64)
        instants.invalid[rows_at] = np.bitwise_or.reduce(
            np.where(valid, np.uint64(0), bits[None, :]), axis=1)

        # detector, from the block that starts at start, with its updates posted
        if loop.detector is not None and loop.start is not None:
            detected = [n for n, slot in enumerate(slots) if loop.detector.cfg.mask >> slot & 1]
            names = [slots[n] for n in detected]
            position = begin - delay
            piece = 0
            while piece < count:
                second_out, index = divmod(position + piece, frames_per_second)
                run_length = min(count - piece, frames_per_second - index)
                key = (top.TIME_OF_FIRST_PPS + second_out, index)
                skip = 0
                if key < loop.start:
                    skip = min(run_length, (loop.start[0] - key[0]) * frames_per_second
                               + loop.start[1] - key[1])
                if skip < run_length:
                    rows_piece = slice(piece + skip, piece + run_length)
                    detector_write(loop.detector, key[0] & 0xFF, index + skip, names,
                                   valid[rows_piece][:, detected],
                                   np.broadcast_to(tags[detected], (run_length - skip,
                                                                    len(detected))),
                                   out_i[rows_piece][:, detected],
                                   out_q[rows_piece][:, detected])
                piece += run_length
            for update in loop.detector.updates[loop.posted:]:
                mailbox[update["slot"]] = (update["number"], update["freq"], update["rate"])
            loop.posted = len(loop.detector.updates)

    run.tags = instants
    run.resumes = {}
    run.records = records
    run.loop = loop
    return instants
