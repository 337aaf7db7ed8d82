# ============================================================================
# accuracy.py : carrier phase and amplitude error of the detector model
# ============================================================================
"""Phase and amplitude of the finishing step against the injected tone.

Every figure runs the bit-exact detector path: olr.fft on each block and
olr.measure on five bins around the peak of the power, or the Detector
class itself where the period matters. Tones are in lane-output units (the
18-bit I and Q that enter the detector), frequencies in bins of N and
drift in bins per block of N samples.
"""

import argparse
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

from olr import detector, fft, measure, stream

AMPLITUDE = 1000.0
OUTPUT_MAX = 65535              # 17-bit FFT output, per part
LEVEL_LIMIT = 60000             # planned peak part, leaves room for noise and rounding
PHASE_BAR = 0.5                 # degrees
AMPLITUDE_BAR = 0.01
PARTIAL = {8: 194, 13: 6020}    # busiest setting's partial block, and D = 1 at N = 8,192


# ----------------------------------------------------------------------------
# Schedules
# ----------------------------------------------------------------------------
def stage_scale(length_log2, halved):
    """SCALE with the first `halved` stages (the widest spans) halving."""
    mask = 0
    for stage in range(halved):
        mask |= 1 << (length_log2 - 1 - stage)
    return mask


def peak_level(amplitude, samples, halved):
    """Output peak of a tone at a bin centre: the input halving, M, the stages."""
    return amplitude / 2 * samples / 2.0 ** halved


def best_scale(length_log2, amplitude, sigma=0.0):
    """Fewest halving stages whose whole-block output stays under LEVEL_LIMIT,
    the noise taken at five standard deviations."""
    n = 1 << length_log2
    for halved in range(length_log2 + 1):
        level = (amplitude / 2 * n + 5 * sigma / 2 * math.sqrt(n)) / 2.0 ** halved
        if level <= LEVEL_LIMIT:
            return stage_scale(length_log2, halved)
    return stage_scale(length_log2, length_log2)


def power_shift_for(period, level):
    """Smallest POWER_SHIFT that keeps P blocks of the peak power under 2^36."""
    shift = 0
    while shift < 15 and period * (int(level * level) >> shift) > detector.SUM_MAX:
        shift += 1
    return shift


# ----------------------------------------------------------------------------
# Stimulus and one measurement
# ----------------------------------------------------------------------------
def tone(length, amplitude, phase, bins, points, drift=0.0, start=0, sigma=0.0, rng=None):
    """Samples start to start + length - 1 of a tone at `bins` (bins of N) at
    sample 0, moving `drift` bins per block of N, phase in radians at sample 0,
    rounded and limited to 18 bits."""
    t = np.arange(start, start + length, dtype=float)
    cycles = (bins * t + drift * t * t / (2 * points)) / points
    x = amplitude * np.exp(1j * (phase + 2 * np.pi * np.mod(cycles, 1.0)))
    if sigma:
        x = x + sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    re = np.clip(np.round(x.real), -131072, 131071).astype(np.int64)
    im = np.clip(np.round(x.imag), -131072, 131071).astype(np.int64)
    return re, im


def true_phase(phase, bins, points, drift, at):
    cycles = (bins * at + drift * at * at / (2.0 * points)) / points
    return (phase / (2 * np.pi) + cycles) % 1.0


def errors(result, phase_cycles, amplitude):
    """Phase error in degrees and relative amplitude error of a measure() result."""
    measured = result["phase"] / 65536.0
    phase_error = ((measured - phase_cycles + 0.5) % 1.0 - 0.5) * 360.0
    return phase_error, result["amplitude"] / 65536.0 / amplitude - 1.0


def block(length_log2, samples, scale, fraction, phase, bin_base, drift=0.0,
          amplitude=AMPLITUDE, sigma=0.0, rng=None):
    """One block of M samples and zeros, peak from the power as the detector finds
    it for P = 1, five bins to measure(). Returns (phase error, amplitude error,
    fraction error, saturated)."""
    n = 1 << length_log2
    re = np.zeros(n, dtype=np.int64)
    im = np.zeros(n, dtype=np.int64)
    re[:samples], im[:samples] = tone(samples, amplitude, phase, bin_base + fraction, n,
                                      drift, sigma=sigma, rng=rng)
    out_re, out_im = fft.fft(re, im, length_log2, 13, scale)
    saturated = bool(np.any(np.abs(out_re) >= OUTPUT_MAX) or np.any(np.abs(out_im) >= OUTPUT_MAX))
    power = out_re * out_re + out_im * out_im
    bins = detector.bit_reversed_bins(length_log2)
    peak = int(bins[int(np.argmax(power))])
    x_re = np.empty(n, dtype=np.int64)
    x_im = np.empty(n, dtype=np.int64)
    x_re[bins], x_im[bins] = out_re, out_im
    around = [(int(x_re[(peak + i) % n]), int(x_im[(peak + i) % n])) for i in range(-2, 3)]
    result = measure.measure(around, length_log2, samples, scale)
    phase_error, amplitude_error = errors(result, true_phase(phase, 0, n, 0, 0), amplitude)
    # Drift moves the tone during the block; the fraction is judged at its middle
    centre = bin_base + fraction + drift * (samples - 1) / (2.0 * n)
    own = peak + result["offset"] + result["fraction"] / 32768.0
    fraction_error = ((own - centre + n / 2) % n) - n / 2
    return phase_error, amplitude_error, fraction_error, saturated


def _block_job(args):
    return block(*args[:7], **args[7])


def fractions(count=41):
    return np.linspace(-0.5, 0.5, count)


def grid(length_log2, samples, scale, drift=0.0, count=41, phases=6):
    """Noiseless blocks over fractions -0.5 to 0.5, several phases and bins."""
    jobs = []
    n = 1 << length_log2
    for f in fractions(count):
        for p in range(phases):
            phase = 2 * np.pi * (p + 0.37) / phases
            bin_base = (n // 5 + 7 * p) % n
            jobs.append((length_log2, samples, scale, f, phase, bin_base, drift, {}))
    return jobs


def summarize(results):
    e = np.array([r[:3] for r in results])
    return dict(phase=float(np.abs(e[:, 0]).max()), amplitude=float(np.abs(e[:, 1]).max()),
                fraction=float(np.abs(e[:, 2]).max()), saturated=any(r[3] for r in results))


# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------
def lengths_of(length_log2):
    n = 1 << length_log2
    return [n, PARTIAL[length_log2], n // 2]


def schedule_sweep(pool, out, quick=False):
    """Noiseless steady tone of AMPLITUDE at every schedule whose top stages halve."""
    out.write("\nSteady noiseless tone, %g LSB, SCALE with the first h stages halving\n"
              % AMPLITUDE)
    out.write("%6s %6s %7s %3s %8s %9s %10s %9s %9s %s\n" % (
        "N", "M", "SCALE", "h", "peak", "peak(M)", "phase deg", "ampl %", "frac bin", "bars"))
    rows = []
    for length_log2 in (8, 13):
        n = 1 << length_log2
        for samples in lengths_of(length_log2):
            for halved in range(length_log2, -1, -1):
                if peak_level(AMPLITUDE, n, halved) > LEVEL_LIMIT:
                    break
                if quick and halved not in (length_log2, length_log2 - 1) \
                        and stage_scale(length_log2, halved) != best_scale(length_log2, AMPLITUDE):
                    continue
                scale = stage_scale(length_log2, halved)
                s = summarize(pool.map(_block_job, grid(length_log2, samples, scale,
                                                         count=21 if quick else 41)))
                held = s["phase"] <= PHASE_BAR and s["amplitude"] <= AMPLITUDE_BAR
                rows.append(dict(points=n, samples=samples, scale=scale, halved=halved, **s))
                out.write("%6d %6d %7s %3d %8.0f %9.0f %10.3f %9.3f %9.5f %s%s\n" % (
                    n, samples, "0x%X" % scale, halved, peak_level(AMPLITUDE, n, halved),
                    peak_level(AMPLITUDE, samples, halved), s["phase"], 100 * s["amplitude"],
                    s["fraction"], "met" if held else "missed",
                    " saturated" if s["saturated"] else ""))
                out.flush()
    return rows


def _noise_job(args):
    length_log2, samples, scale, snr_db, trials, seed = args
    rng = np.random.default_rng(seed)
    n = 1 << length_log2
    sigma = AMPLITUDE * math.sqrt(samples / (2 * 10 ** (snr_db / 10.0)))
    results = []
    for _ in range(trials):
        f = rng.uniform(-0.5, 0.5)
        phase = rng.uniform(0, 2 * np.pi)
        bin_base = int(rng.integers(n // 8, n - n // 8))
        results.append(block(length_log2, samples, scale, f, phase, bin_base,
                             sigma=sigma, rng=rng))
    return results


def noise_sweep(pool, out, quick=False):
    """Block SNR from the threshold to 40 dB: |X|^2 of the tone over the mean noise
    power of a bin in one block, A^2 M / (2 sigma^2)."""
    snrs = (10, 12, 15, 20, 25, 30, 35, 40)
    trials = 60 if quick else 400
    out.write("\nNoise, block SNR A^2 M / (2 sigma^2), random fraction, phase and bin, "
              "%d trials\n" % trials)
    out.write("%6s %6s %7s %5s %10s %10s %10s %10s %6s\n" % (
        "N", "M", "SCALE", "SNR", "phase mean", "phase 95%", "ampl mean", "ampl 95%", "sat"))
    rows = []
    for length_log2 in (8, 13):
        for samples in lengths_of(length_log2):
            for best in (True, False):
                jobs = []
                for snr_db in snrs:
                    sigma = AMPLITUDE * math.sqrt(samples / (2 * 10 ** (snr_db / 10.0)))
                    scale = best_scale(length_log2, AMPLITUDE, sigma) if best \
                        else stage_scale(length_log2, length_log2)
                    jobs.append((length_log2, samples, scale, snr_db, trials,
                                 1000 * length_log2 + snr_db + samples))
                for job, results in zip(jobs, pool.map(_noise_job, jobs)):
                    e = np.abs(np.array([r[:2] for r in results]))
                    row = dict(points=1 << length_log2, samples=samples, scale=job[2],
                               snr=job[3], phase_mean=float(e[:, 0].mean()),
                               phase_95=float(np.percentile(e[:, 0], 95)),
                               amplitude_mean=float(e[:, 1].mean()),
                               amplitude_95=float(np.percentile(e[:, 1], 95)),
                               saturated=sum(r[3] for r in results))
                    rows.append(row)
                    out.write("%6d %6d %7s %5d %10.3f %10.3f %9.2f%% %9.2f%% %6d\n" % (
                        row["points"], samples, "0x%X" % job[2], job[3], row["phase_mean"],
                        row["phase_95"], 100 * row["amplitude_mean"],
                        100 * row["amplitude_95"], row["saturated"]))
                    out.flush()
    return rows


DRIFTS = (0.0, 0.002, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2, 0.5)


def drift_sweep(pool, out, quick=False):
    """A tone whose frequency moves linearly within the block, best schedule,
    phase judged at the block's first sample."""
    out.write("\nDrift within the block, noiseless, best schedule for %g LSB\n" % AMPLITUDE)
    out.write("%6s %6s %7s %9s %10s %9s %9s %s\n" % (
        "N", "M", "SCALE", "bin/block", "phase deg", "ampl %", "frac bin", "bars"))
    rows = []
    for length_log2 in (8, 13):
        scale = best_scale(length_log2, AMPLITUDE)
        for samples in lengths_of(length_log2):
            for drift in DRIFTS:
                s = summarize(pool.map(_block_job, grid(length_log2, samples, scale, drift,
                                                         count=21 if quick else 41)))
                held = s["phase"] <= PHASE_BAR and s["amplitude"] <= AMPLITUDE_BAR
                rows.append(dict(points=1 << length_log2, samples=samples, drift=drift, **s))
                out.write("%6d %6d %7s %9.3f %10.3f %9.3f %9.5f %s\n" % (
                    1 << length_log2, samples, "0x%X" % scale, drift, s["phase"],
                    100 * s["amplitude"], s["fraction"], "met" if held else "missed"))
                out.flush()
    return rows


# ----------------------------------------------------------------------------
# Whole periods through the Detector class
# ----------------------------------------------------------------------------
def period_case(length_log2, period, fraction, phase, drift=0.0, scale=None, power_shift=None,
                amplitude=AMPLITUDE, last_samples=None, bin_base=None):
    """One slot, P blocks written through the detector's writer, the last of them
    M = last_samples long (the partial block of a second) or whole. fraction is
    the tone's position at the first sample of the last block, against bin_base.
    Returns the report and the truth at the report's reference sample."""
    n = 1 << length_log2
    last = n if last_samples is None else last_samples
    per_second = (period - 1) * n + last if last_samples is not None else 1 << 21
    scale = best_scale(length_log2, amplitude) if scale is None else scale
    level = peak_level(amplitude, n, bin(scale & (n - 1)).count("1"))
    if power_shift is None:
        power_shift = power_shift_for(period, level)
    cfg = detector.Config(length_log2=length_log2, length_log2_max=13, period=period, mask=1,
                          threshold=0, scale=scale, power_shift=power_shift, post=False,
                          frames_per_second=per_second)
    model = detector.Detector(cfg)
    bin_base = n // 3 if bin_base is None else bin_base
    reference = (period - 1) * n
    # frequency at sample 0 that puts the tone at bin_base + fraction at the reference
    start_bins = bin_base + fraction - drift * reference / n
    total = reference + last
    re, im = tone(total + 1, amplitude, phase, start_bins, n, drift)
    position = 0
    while position < total + 1:
        second, index = divmod(position, per_second)
        count = min(per_second - index, n - (index % n), total + 1 - position)
        rows = slice(position, position + count)
        stream.detector_write(model, second & 0xFF, index, [0], np.ones((count, 1), bool),
                              np.zeros((count, 1), np.uint8), re[rows, None], im[rows, None])
        position += count
    if not model.reports:
        raise RuntimeError("no report for N = %d, P = %d" % (n, period))
    report = model.reports[-1]
    truth = dict(phase=true_phase(phase, start_bins, n, drift, reference), amplitude=amplitude,
                 bins=bin_base + fraction, reference=reference % per_second)
    return report, truth, cfg


def decode(words):
    """Format 2 report words 8 to 11."""
    offset = (words[8] >> 21) & 3
    own = (words[9] & 0xFFFF)
    return dict(second=words[8] >> 24, index=words[8] & 0x1FFFFF,
                offset=offset - 4 if offset & 2 else offset,
                fraction=own - 0x10000 if own & 0x8000 else own,
                phase=words[9] >> 16, amplitude=(words[10] << 32) | words[11])


def _period_job(args):
    length_log2, period, fraction, phase, drift, extra = args
    report, truth, cfg = period_case(length_log2, period, fraction, phase, drift, **extra)
    fields = decode(report["words"])
    phase_error, amplitude_error = errors(fields, truth["phase"], truth["amplitude"])
    n = cfg.points
    peak = report["peak"]
    return dict(points=n, period=period, drift=drift, fraction=fraction, phase_error=phase_error,
                amplitude_error=amplitude_error, offset=fields["offset"],
                sum_peak=(peak - truth["bins"] + n / 2) % n - n / 2,
                index_ok=fields["index"] == truth["reference"], scale=cfg.scale,
                power_shift=cfg.power_shift)


def period_sweep(pool, out, quick=False):
    """FU-2: a carrier drifting against the mix over periods of P blocks."""
    out.write("\nPeriods through the Detector class, noiseless, drift per block, best schedule,"
              " POWER_SHIFT for P\n")
    out.write("%6s %4s %9s %7s %5s %10s %9s %12s %8s %s\n" % (
        "N", "P", "bin/block", "SCALE", "shift", "phase deg", "ampl %", "sum peak bin",
        "offsets", "bars"))
    rows = []
    cases = [(13, p, 0.01) for p in (1, 16, 128, 192, 255)] + [(13, 255, 0.005)]
    cases += [(8, p, 0.01) for p in (1, 16, 255)] + [(8, p, 0.05) for p in (16, 255)]
    for length_log2, period, drift in cases:
        if quick and period > 16:
            continue
        jobs = [(length_log2, period, f, 2 * np.pi * (k + 0.37) / 3, drift, {})
                for f in fractions(11 if quick else 21) for k in range(3)]
        results = pool.map(_period_job, jobs)
        phase = max(abs(r["phase_error"]) for r in results)
        amplitude = max(abs(r["amplitude_error"]) for r in results)
        peaks = [r["sum_peak"] for r in results]
        offsets = sorted({r["offset"] for r in results})
        held = phase <= PHASE_BAR and amplitude <= AMPLITUDE_BAR
        rows.append(dict(points=1 << length_log2, period=period, drift=drift, phase=phase,
                         amplitude=amplitude, results=results))
        out.write("%6d %4d %9.3f %7s %5d %10.3f %9.3f %5.2f..%5.2f %8s %s\n" % (
            1 << length_log2, period, drift, "0x%X" % results[0]["scale"],
            results[0]["power_shift"], phase, 100 * amplitude, min(peaks), max(peaks),
            ",".join("%+d" % o for o in offsets), "met" if held else "missed"))
        if not all(r["index_ok"] for r in results):
            out.write("       reference index differs from the last block's first sample\n")
        out.flush()
    return rows


def amplitude_sweep(pool, out, quick=False):
    """FU-4: a 1,000 LSB tone at d = 0 and 0.5, two POWER_SHIFT settings, P = 1."""
    out.write("\nFU-4 amplitude through the Detector class, %g LSB, P = 1\n" % AMPLITUDE)
    out.write("%6s %7s %5s %5s %12s %9s %s\n" % ("N", "SCALE", "shift", "d", "amplitude",
                                                 "error %", "bar"))
    rows = []
    jobs = []
    for length_log2 in (8, 13):
        for scale in (best_scale(length_log2, AMPLITUDE), stage_scale(length_log2, length_log2)):
            for shift in (0, 8):
                for f in (0.0, 0.5):
                    jobs.append((length_log2, 1, f, 1.1, 0.0,
                                 dict(scale=scale, power_shift=shift)))
    for job, r in zip(jobs, pool.map(_period_job, jobs)):
        value = AMPLITUDE * (1 + r["amplitude_error"])
        rows.append(dict(points=r["points"], scale=r["scale"], power_shift=r["power_shift"],
                         fraction=job[2], amplitude=value, error=r["amplitude_error"]))
        out.write("%6d %7s %5d %5.2f %12.2f %9.3f %s\n" % (
            r["points"], "0x%X" % r["scale"], r["power_shift"], job[2], value,
            100 * r["amplitude_error"],
            "met" if abs(r["amplitude_error"]) <= AMPLITUDE_BAR else "missed"))
    out.flush()
    return rows


SWEEPS = dict(schedule=schedule_sweep, noise=noise_sweep, drift=drift_sweep,
              periods=period_sweep, amplitude=amplitude_sweep)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", help="file for the tables, as well as standard output")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--quick", action="store_true", help="fewer fractions and trials")
    parser.add_argument("sweeps", nargs="*", help="any of %s, all by default" % ", ".join(SWEEPS))
    args = parser.parse_args(argv)
    unknown = [name for name in args.sweeps if name not in SWEEPS]
    if unknown:
        parser.error("unknown sweep %s" % ", ".join(unknown))

    class Tee:
        def __init__(self, *files):
            self.files = files

        def write(self, text):
            for f in self.files:
                f.write(text)

        def flush(self):
            for f in self.files:
                f.flush()

    files = [sys.stdout]
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        files.append(open(args.out, "w"))
    out = Tee(*files)
    out.write("Carrier measurement accuracy, bars %.1f degree and %.0f%%\n"
              % (PHASE_BAR, 100 * AMPLITUDE_BAR))
    with Pool(args.jobs) as pool:
        for name in args.sweeps or list(SWEEPS):
            SWEEPS[name](pool, out, args.quick)
    for f in files[1:]:
        f.close()


if __name__ == "__main__":
    main()
