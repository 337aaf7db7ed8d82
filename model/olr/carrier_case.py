# ============================================================================
# carrier_case.py : detector cases with a known carrier phase and amplitude
# ============================================================================
"""Detector cases whose reports are held to the injected carrier phase and amplitude.

CONTROL bit 1 is clear, so the mix stays at the predict and a tone's phase at any
output sample follows from its bin, drift and starting phase.
"""

import argparse
import math
import os
import sys

from olr import detector as det
from olr import measure

PHASE_BAR = 0.5                 # degrees
AMPLITUDE_BAR = 1.0             # percent
THRESHOLD = 0x1000


# ----------------------------------------------------------------------------
# Tones
# ----------------------------------------------------------------------------
def tone_phase(carrier, time, points):
    """Phase in cycles at an output sample, with the mix held at the predict.

    The emulator advances a tone by its offset at each output, the first one
    included, so the phase at time t sums t + 1 steps of (k + d + r u / N) / N.
    """
    steps = time + 1
    advance = steps * carrier.offset_bins + carrier.rate_bins * time * steps / (2.0 * points)
    return (carrier.phase + advance / points) % 1.0


def slots_for(count):
    """Slots spread from 0 to 63, so the top address bits of both halves are used."""
    if count == 1:
        return [0]
    return [round(k * 63 / (count - 1)) for k in range(count)]


def build(length_log2, period, decimation, second_outputs, blocks, fractions, amplitude,
          drift, scale, power_shift):
    n = 1 << length_log2
    slots = slots_for(len(fractions))
    mask = 0
    for slot in slots:
        mask |= 1 << slot
    cfg = det.Config(length_log2=length_log2, length_log2_max=length_log2, period=period,
                     mask=mask, threshold=THRESHOLD, scale=scale, power_shift=power_shift,
                     post=False, decimation=decimation,
                     frames_per_second=second_outputs * decimation)
    assert det.mask_allowed(mask, decimation)

    # Bins alternately above and below the predict, phases a quarter cycle and more apart
    carriers = []
    for k, (slot, fraction) in enumerate(zip(slots, fractions)):
        whole = (20 + 13 * k) * (1 if k % 2 == 0 else -1)
        carriers.append(det.Carrier(slot, amplitude, whole + fraction, drift,
                                    phase=(0.1 + 0.27 * k) % 1.0))
    return cfg, carriers, second_outputs, blocks * n


# ----------------------------------------------------------------------------
# Reports against the injected tones
# ----------------------------------------------------------------------------
def wrapped(cycles):
    return (cycles + 0.5) % 1.0 - 0.5


def expectations(detector, carriers, per_second, words):
    """One entry for each report of a tone slot that is valid, above threshold
    and whose last block holds at least N/2 samples."""
    cfg = detector.cfg
    n = cfg.points
    tones = {c.slot: c for c in carriers}
    samples = {(w[0], t): (w[5], w[6]) for t, w in words}
    entries = []
    for report in detector.reports:
        head, reference = report["words"][0], report["words"][8]
        slot = head >> 16 & 0x3F
        below, invalid = head >> 9 & 1, head >> 11 & 1
        if slot not in tones or below or invalid:
            continue
        second, index = reference >> 24, reference & 0x1FFFFF
        length = cfg.block_length(index >> cfg.length_log2)
        if 2 * length < n:
            continue
        time = second * per_second + index
        phase = tone_phase(tones[slot], time, n)

        # The first sample itself must show that phase, to within its rounding
        i, q = samples[(slot, time)]
        seen = math.atan2(q, i) / (2 * math.pi)
        if abs(wrapped(seen - phase)) > 1.0 / tones[slot].amplitude:
            sys.exit(f"slot {slot} time {time}: sample phase {seen:.5f}, tone {phase:.5f}")

        reported_phase = (report["words"][9] >> 16) / 65536.0
        reported_amplitude = (report["words"][10] << 32 | report["words"][11]) / 65536.0
        entries.append(dict(slot=slot, second=second, index=index, phase=phase,
                            amplitude=tones[slot].amplitude, length=length,
                            phase_error=360.0 * wrapped(reported_phase - phase),
                            amplitude_error=100.0 * (reported_amplitude / tones[slot].amplitude - 1),
                            fraction=measure.signed(report["words"][9], 16) / 32768.0))
    return entries


def write(directory, row):
    (length_log2, period, decimation, second_outputs, blocks, pace, scale, power_shift,
     amplitude, fractions, drift, checks) = row
    case = build(length_log2, period, decimation, second_outputs, blocks, fractions, amplitude,
                 drift, scale, power_shift)
    cfg, carriers, per_second, total = case

    # The stimulus is read back for the check of the first samples' phase
    detector, emulator = det.write_case(directory, period, decimation, pace=pace, case=case,
                                        noise=0.0)
    words = []
    with open(os.path.join(directory, "stimulus.txt")) as lines:
        next(lines)
        for line in lines:
            time, slot, second, index, valid, tag, i, q = line.split()
            words.append((int(time), (int(slot), 0, 0, 0, 0,
                                      measure.signed(int(i, 16), 18), measure.signed(int(q, 16), 18))))
    entries = expectations(detector, carriers, per_second, words)

    check_phase = int("p" in checks)
    with open(os.path.join(directory, "carrier.txt"), "w") as out:
        out.write(f"{len(entries)} {PHASE_BAR} {AMPLITUDE_BAR}\n")
        for e in entries:
            out.write(f"{e['slot']} {e['second']} {e['index']} {e['phase']:.9f} "
                      f"{e['amplitude']:.3f} {check_phase} 1\n")
    return detector, entries, check_phase


def parse_row(fields):
    return (int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]),
            int(fields[5]), int(fields[6], 16), int(fields[7]), float(fields[8]),
            [float(v) for v in fields[9].split(",")], float(fields[10]), fields[11])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("directory")
    parser.add_argument("row", nargs=12,
                        help="L, P, D, outputs a second, blocks, pace, SCALE (hex), "
                             "POWER_SHIFT, amplitude, fractions, drift in bins a block, "
                             "checks (pa or a)")
    args = parser.parse_args()
    detector, entries, check_phase = write(args.directory, parse_row(args.row))

    # The model itself must meet the bars on every entry
    failed = 0
    worst_phase = max((abs(e["phase_error"]) for e in entries), default=0.0)
    worst_amplitude = max((abs(e["amplitude_error"]) for e in entries), default=0.0)
    for e in entries:
        miss = abs(e["amplitude_error"]) > AMPLITUDE_BAR \
            or check_phase and abs(e["phase_error"]) > PHASE_BAR
        failed += miss
        print("slot %2d second %d index %6d M %5d fraction %+.4f phase %+.3f deg "
              "amplitude %+.3f%%%s" % (e["slot"], e["second"], e["index"], e["length"],
                                       e["fraction"], e["phase_error"], e["amplitude_error"],
                                       "  MISS" if miss else ""))
    print("model: %d reports, %d against the tones, worst phase %.3f deg%s, amplitude %.3f%%, "
          "%d outside the bars" % (len(detector.reports), len(entries), worst_phase,
                                   "" if check_phase else " (not held to the bar)",
                                   worst_amplitude, failed))
    if failed or not entries:
        sys.exit(1)


if __name__ == "__main__":
    main()
