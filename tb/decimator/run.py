#!/usr/bin/env python3
# =============================================================================
# run.py : decimator testbench stimulus, simulation and comparison
# =============================================================================

import argparse
import copy
import os
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
from olr import decimator  # noqa: E402

FRAME_CYCLES = 48
FRAMES_PER_SECOND = 320_000 // 128
CHANNELIZER_DELAY = 3


def pack(word):
    fields = [(word["stb"], 1), (word["valid"], 1), (word["first"], 1),
              (word["position"], 5), (word["second"], 8), (word["frame"], 21),
              (word["tag"], 4), (word["i"], 18), (word["q"], 18)]
    value = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return "%020x" % value


def lane_words(lane, frames, second, rng, invalid, tag_change, invalid_frames,
               frames_per_second=FRAMES_PER_SECOND):
    words = []
    t = np.arange(frames)
    for position in range(32):
        slot = 2 * position + lane
        f = (slot - 31.5) / 70.0
        amplitude = 40000 + 1500 * slot
        noise_i = rng.normal(0, 3000, frames)
        noise_q = rng.normal(0, 3000, frames)
        i = np.clip(np.round(amplitude * np.cos(2 * np.pi * f * t) + noise_i), -131072, 131071)
        q = np.clip(np.round(amplitude * np.sin(2 * np.pi * f * t) + noise_q), -131072, 131071)
        words.append((i.astype(int), q.astype(int)))
    stream = []
    for frame in range(frames):
        for position in range(32):
            slot = 2 * position + lane
            valid = 0 if (slot, frame) in invalid or frame < invalid_frames else 1
            tag = 1 if (slot == tag_change[0] and frame >= tag_change[1]) else 0
            i, q = int(words[position][0][frame]), int(words[position][1][frame])
            if frame < invalid_frames:
                i, q = (int(v) for v in rng.integers(-131072, 131072, 2))
            stream.append(dict(stb=1, valid=valid, first=int(position == 0),
                               position=position,
                               second=(second + frame // frames_per_second) % 256,
                               frame=frame % frames_per_second, tag=tag, i=i, q=q))
    return stream


# -----------------------------------------------------------------------------
# DECIMATION written at every cycle around an epoch
# -----------------------------------------------------------------------------
def expected_line(e):
    """A model word in the order of the testbench's O lines: valid, position,
    second, index, tag, I, Q and D."""
    return (e["valid"], e["position"], e["second"], e["index"], e["tag"], e["i"], e["q"],
            e["decimation"])


def differs(e, g):
    """True when an output line differs from a model word, I and Q being compared
    only when the word is valid."""
    want = expected_line(e)
    return g[:5] + g[7:] != want[:5] + want[7:] or (e["valid"] and g[5:7] != want[5:7])


def compare_words(expect, got):
    """Index of the first word that differs, or None."""
    if len(got) < len(expect):
        return len(got)
    for k, (e, g) in enumerate(zip(expect, got)):
        if differs(e, g):
            return k
    return None


def simulate(args, stimulus):
    """Runs the testbench on a stimulus file; the output path, or None on failure."""
    result = os.path.join(args.work, "output.txt")
    run = subprocess.run([args.binary, "+stimulus=" + stimulus, "+output=" + result],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        print("\n".join(run.stdout.splitlines()[-5:]))
        print("FAIL: simulation exit status %d" % run.returncode)
        return None
    return result


def write_sweep(args):
    """One trial every two seconds: a new D is written in the cycle OFFSET from
    lane 0's epoch word, lane 1's epoch word following LAG cycles later. Both
    lanes, STATUS and the decimation port must change D at the same epoch."""
    fps, lag = args.frames_per_second, args.write_sweep
    offsets = list(range(args.sweep_from, args.sweep_to + 1))
    values = (10, 4)
    frames = fps * (2 * len(offsets) + 2)
    second_cycles = fps * FRAME_CYCLES
    rng = np.random.default_rng(100 + lag)
    lanes = [lane_words(n, frames, 7, rng, set(), (-1, 0), 0, fps) for n in range(2)]

    # lane 0 takes cycles 0, 1, 3, 4 ... of each frame, lane 1 the same LAG later
    slots = [k + k // 2 for k in range(32)]
    cycles = [[None, None] for _ in range(frames * FRAME_CYCLES + lag)]
    for frame in range(frames):
        for k, c in enumerate(slots):
            for n in range(2):
                cycles[frame * FRAME_CYCLES + c + n * lag][n] = lanes[n][frame * 32 + k]
    requests = {}
    trials = []
    for i, offset in enumerate(offsets):
        epoch = 1 + 2 * i
        old, new = values[i % 2], values[(i + 1) % 2]
        requests[epoch * second_cycles + offset] = (1, 0, new)
        trials.append(dict(offset=offset, epoch=epoch, old=old, new=new))
    for second in range(frames // fps):
        requests[second * second_cycles + fps // 2 * FRAME_CYCLES + 10] = (0, 1, 0)

    stimulus = os.path.join(args.work, "stimulus.txt")
    with open(stimulus, "w") as out:
        out.write("W 0 %x 0\n" % values[0])
        for c, words in enumerate(cycles):
            if c in requests:
                out.write("Q %x %x %x\n" % requests[c])
            out.write("C %s %s\n" % tuple(pack(w) if w else "0" for w in words))

    result = simulate(args, stimulus)
    if result is None:
        return 1

    got, epochs, changes, responses = [[], []], [{}, {}], [], []
    with open(result) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "O":
                got[int(words[1])].append(tuple(int(w) for w in words[2:]))
            elif words[0] == "E":
                epochs[int(words[1])][int(words[3])] = int(words[2])
            elif words[0] == "G":
                changes.append((int(words[1]), int(words[2])))
            elif words[0] == "A":
                responses.append((int(words[1]), int(words[2]), int(words[5]), int(words[6], 16)))
            elif words[0] not in ("W", "D"):
                raise SystemExit("unparsed output line: %r" % line)

    problems = []
    if 7 not in epochs[0]:
        print("FAIL: no epoch word at the start of the stream")
        return 1
    base = epochs[0][7]
    for second in range(frames // fps):
        label = (7 + second) % 256
        start = [epochs[n].get(label) for n in range(2)]
        if start != [base + second * second_cycles, base + second * second_cycles + lag]:
            problems.append("epoch words of second %d at cycles %s, expected lane 0 at %d and "
                            "lane 1 %d later" % (label, start, base + second * second_cycles, lag))
    sent = sorted(requests)
    if [r[0] for r in responses] != [base + c for c in sent]:
        problems.append("%d requests answered, %d sent, or not in the planned cycles"
                        % (len(responses), len(sent)))
        responses = []
    answered = dict(zip(sent, responses))
    refused = [c for c in sent if c in answered and answered[c][2]]
    if refused:
        problems.append("requests refused at cycles %s" % refused[:4])
    status = {c // second_cycles: answered[c][3] for c in sent
              if requests[c][1] == 1 and c in answered}
    if status.get(0) != values[0] | 3 << 16:
        problems.append("STATUS in the first second reads %#x, expected D %d and both lanes in sync"
                        % (status.get(0, -1), values[0]))

    # each lane against the model, the D change taken at the epoch or the next
    taken = [[], []]
    for n in range(2):
        words = [w if w["valid"] else dict(w, i=0, q=0) for w in lanes[n]]
        lane = decimator.Lane(fps, args.channelizer_delay, values[0])
        position = 0

        def run_model(model, start, stop, change=None, value=None):
            out = []
            for k in range(start, stop):
                if k == change:
                    model.set_decimation(value)
                result = model.step(words[k])
                if result is not None:
                    out.append(result)
            return out

        expect = run_model(lane, 0, 32 * fps)
        bad = compare_words(expect, got[n])
        if bad is not None:
            problems.append("lane %d: word %d of the first second differs" % (n, bad))
            continue
        position = len(expect)
        for trial in trials:
            start = 32 * fps * trial["epoch"]
            stop = start + 64 * fps
            fits = {}
            for name, change in (("E", start), ("E+1", start + 32)):
                model = copy.deepcopy(lane)
                expect = run_model(model, start, stop, change, trial["new"])
                if compare_words(expect, got[n][position:]) is None:
                    fits[name] = (model, len(expect))
            if len(fits) != 1:
                taken[n].append(None)
                problems.append("lane %d, write at %+d: output fits %s of the model's D changes"
                                % (n, trial["offset"], "none" if not fits else "both"))
                break
            name, (lane, count) = fits.popitem()
            taken[n].append(name)
            position += count
        else:
            expect = run_model(lane, 32 * fps * (frames // fps - 1), 32 * frames)
            bad = compare_words(expect, got[n][position:])
            if bad is not None or len(got[n]) != position + len(expect):
                problems.append("lane %d: last second differs at word %s, or %d words extra"
                                % (n, bad, len(got[n]) - position - len(expect)))

    rows = []
    for k, trial in enumerate(trials):
        epoch, old, new = trial["epoch"], trial["old"], trial["new"]
        lane0 = taken[0][k] if k < len(taken[0]) else None
        lane1 = taken[1][k] if k < len(taken[1]) else None
        reads = (status.get(epoch, -1), status.get(epoch + 1, -1))
        if reads == (new | 3 << 16, new | 3 << 16):
            register = "E"
        elif reads == (old | 3 << 16, new | 3 << 16):
            register = "E+1"
        else:
            register = None
        port = None
        window = (base + epoch * second_cycles - FRAME_CYCLES, base + (epoch + 2) * second_cycles)
        moved = [(c, v) for c, v in changes if window[0] <= c < window[1]]
        if len(moved) == 1 and moved[0][1] == new:
            for name, second in (("E", epoch), ("E+1", epoch + 1)):
                if 0 <= moved[0][0] - (base + second * second_cycles) < FRAME_CYCLES:
                    port = name
        rows.append((trial["offset"], lane0, lane1, register, port))
        if not lane0 or len({lane0, lane1, register, port}) != 1:
            problems.append("write at %+d cycles, D %d to %d: lane 0 changes at %s, lane 1 at %s, "
                            "STATUS at %s (reads %#x, %#x), decimation at %s (changes %s)"
                            % (trial["offset"], old, new, lane0, lane1, register, reads[0],
                               reads[1], port, moved))
    early = [r[0] for r in rows if r[1] == "E" and len(set(r[1:])) == 1]
    late = [r[0] for r in rows if r[1] == "E+1" and len(set(r[1:])) == 1]
    if not early or not late:
        problems.append("the sweep does not cross the epoch: %d writes taken at it, %d a "
                        "second later" % (len(early), len(late)))
    elif max(early) >= min(late):
        problems.append("not decided by one cycle: taken at the epoch up to %+d, later from %+d"
                        % (max(early), min(late)))

    print("lane 1 %d cycles behind lane 0: %d writes from %+d to %+d cycles of lane 0's epoch "
          "word, taken at that epoch up to %+d and one second later from %+d"
          % (lag, len(trials), offsets[0], offsets[-1], max(early) if early else 0,
             min(late) if late else 0))
    if problems:
        for p in problems[:21]:
            print("  " + p)
        print("FAIL")
        return 1
    print("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--decimation", type=int)
    parser.add_argument("--frames", type=int)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--switch", type=int, default=None,
                        help="factor written 100 frames before the second epoch")
    parser.add_argument("--switch-frame", type=int, default=2 * FRAMES_PER_SECOND - 100,
                        help="frame before which the --switch factor is written")
    parser.add_argument("--reset", type=int, default=None,
                        help="dsp reset before this frame, with a write of D = 2 held in it")
    parser.add_argument("--invalid-frames", type=int, default=0,
                        help="leading frames in which every word is invalid and random")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected sample, to see the check fail")
    parser.add_argument("--collide", action="store_true",
                        help="repeat position 0 four cycles later in frame 50, "
                             "to see the read-during-write check fail")
    parser.add_argument("--write-sweep", type=int, default=None, metavar="LAG",
                        help="DECIMATION written at every cycle around an epoch, lane 1's "
                             "epoch word LAG cycles after lane 0's")
    parser.add_argument("--sweep-from", type=int, default=-4)
    parser.add_argument("--sweep-to", type=int, default=12)
    parser.add_argument("--frames-per-second", type=int, default=FRAMES_PER_SECOND,
                        help="second length the binary was built for")
    parser.add_argument("--channelizer-delay", type=int, default=CHANNELIZER_DELAY,
                        help="CHANNELIZER_DELAY the binary was built for")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if args.write_sweep is not None:
        return write_sweep(args)
    if args.decimation is None or args.frames is None:
        parser.error("--decimation and --frames are required")

    d = args.decimation
    rng = np.random.default_rng(d)
    span = decimator.setting(d).span
    invalid = {(10, span + 3 * d), (11, span + 3 * d + 1), (40, 2)}
    tag_change = (20, span + 2 * d)
    lanes = [lane_words(n, args.frames, 7, rng, invalid, tag_change, args.invalid_frames)
             for n in range(2)]

    stimulus = os.path.join(args.work, "stimulus.txt")
    with open(stimulus, "w") as out:
        out.write("W 0 3 1\n")
        out.write("W 0 %x 0\n" % d)
        out.write("R 0 0 0\n")
        out.write("W 5 0 1\n")
        for frame in range(args.frames):
            if args.switch is not None and frame == args.switch_frame:
                out.write("W 0 %x 0\n" % args.switch)
            if args.reset is not None and frame == args.reset:
                out.write("X 20 2\n")
                out.write("R 1 0 0\n")
            k = 0
            for c in range(FRAME_CYCLES):
                if c % 3 == 2:
                    out.write("C 0 0\n")
                else:
                    n = frame * 32 + k
                    words = [lanes[0][n], lanes[1][n]]
                    if args.collide and frame == 50 and c == 4:
                        words = [dict(w, position=0) for w in words]
                    out.write("C %s %s\n" % (pack(words[0]), pack(words[1])))
                    k += 1
        out.write("R 3 0 0\n")

    result = simulate(args, stimulus)
    if result is None:
        return 1

    got = [[], []]
    before = None
    registers = []
    resets = []
    forced = None
    with open(result) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "O":
                got[int(words[1])].append(tuple(int(w) for w in words[2:]))
            elif words[0] == "M":
                before, got = got, [[], []]
            elif words[0] == "X":
                resets.append((int(words[1]), int(words[2]), int(words[3], 16), int(words[4])))
            elif words[0] in ("W", "R"):
                registers.append((words[0], int(words[1], 16), int(words[2], 16),
                                  int(words[3])))
            elif words[0] == "D":
                forced = int(words[1])
            elif words[0] in ("E", "G", "A"):
                pass
            else:
                raise SystemExit("unparsed output line: %r" % line)

    problems = []
    switched = args.switch is not None and args.switch_frame < args.frames
    expected_errors = [1, 0, 0, 1] + [0] * switched + [0] * (args.reset is not None) + [0]
    if [r[3] for r in registers] != expected_errors:
        problems.append("register errors %s, expected %s"
                        % ([r[3] for r in registers], expected_errors))
    if registers[2][2] != d:
        problems.append("decimation reads %d" % registers[2][2])
    final = args.switch if switched else d
    if forced != final:
        problems.append("decimation output %s" % forced)
    overflows = [r[2] for r in registers if r[0] == "R" and r[1] == 3]
    if overflows != [0]:
        problems.append("OVERFLOWS reads %s at the end, expected 0" % overflows)

    # The write held in reset gets no acknowledge and changes nothing, the read
    # in the first cycle after the release answers in one cycle with the D
    # requested before the reset, and STATUS then shows that D in force, out of sync
    if args.reset is not None:
        requested = args.switch if switched and args.switch_frame <= args.reset else d
        if args.corrupt:
            requested ^= 1
        if len(resets) != 1:
            problems.append("%d resets ran, expected 1" % len(resets))
        else:
            acks, wait, value, error = resets[0]
            if acks or wait != 0 or value != requested or error:
                problems.append("reset: %d acknowledges in reset, read after release %d cycles late "
                                "gave D %d error %d, expected none, 0, D %d, 0"
                                % (acks, wait, value, error, requested))
        status_reads = [r for r in registers if r[0] == "R" and r[1] == 1]
        if not status_reads or status_reads[0][2] != requested:
            problems.append("STATUS after the reset reads %s, expected %#x (requested D in "
                            "force, out of sync)"
                            % (hex(status_reads[0][2]) if status_reads else "nothing", requested))

    checked = valid_seen = 0
    for n in range(2):
        lane = decimator.Lane(FRAMES_PER_SECOND, args.channelizer_delay, d)
        expect = []
        prefix = None
        # The model is given zero for the data of every invalid word, so any
        # trace of that data in a valid output is a mismatch
        for k, word in enumerate(lanes[n]):
            if not word["valid"]:
                word = dict(word, i=0, q=0)
            if args.switch is not None and k == 32 * args.switch_frame:
                lane.set_decimation(args.switch)
            if args.reset is not None and k == 32 * args.reset:
                lane.reset()
                prefix, expect = expect, []
            out = lane.step(word)
            if out is not None:
                expect.append(out)
        # Words in flight at the reset are lost, so the output before it is
        # a prefix of the model's
        if prefix is not None:
            if before is None or len(before[n]) > len(prefix):
                problems.append("lane %d: output before the reset is not a prefix" % n)
            else:
                for k, (e, g) in enumerate(zip(prefix, before[n])):
                    if differs(e, g):
                        problems.append("lane %d word %d before the reset: got %s expected %s"
                                        % (n, k, g, expected_line(e)))
                        break
                checked += len(before[n])
        if args.corrupt and expect:
            hit = [k for k, e in enumerate(expect) if e["valid"]][-1]
            expect[hit] = dict(expect[hit], i=expect[hit]["i"] ^ 1)
        if len(expect) != len(got[n]):
            problems.append("lane %d: %d words, expected %d" % (n, len(got[n]), len(expect)))
        for k, (e, g) in enumerate(zip(expect, got[n])):
            if differs(e, g):
                if len(problems) < 20:
                    problems.append("lane %d word %d: got %s expected %s"
                                    % (n, k, g, expected_line(e)))
                else:
                    problems.append("...")
                    break
            checked += 1
            valid_seen += e["valid"]
    if valid_seen == 0:
        problems.append("no valid output to compare")

    print("D = %d: %d frames, %d words compared, %d valid"
          % (d, args.frames, checked, valid_seen))
    if problems:
        for p in problems[:21]:
            print("  " + p)
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
