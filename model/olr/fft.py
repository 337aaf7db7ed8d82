# ============================================================================
# fft.py : bit-exact detector FFT, radix-2^2 single-path delay feedback
# ============================================================================
"""Bit-exact model of the detector FFT.

The transform is a decimation-in-frequency FFT of N = 2^L points with
17-bit I and Q, computed the way the pipeline computes it: an optional
radix-2 stage for odd L, then radix-2^2 stage pairs whose twiddles are
applied after the second stage of each pair. Output is in bit-reversed
order.
"""

import argparse
import functools
import math
import os

import numpy as np

WIDTH = 17
MAX = (1 << (WIDTH - 1)) - 1
MIN = -(1 << (WIDTH - 1))
UNITY = 1 << 16


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------
def saturate(value):
    return np.clip(value, MIN, MAX)


def limit(value, halve):
    # Rounding can carry MAX - MIN past the top, so a halved value saturates too
    if halve:
        return saturate((value + 1) >> 1)
    return saturate(value)


def negate(value):
    return np.where(value == MIN, MAX, -value)


def round_input(value):
    return np.minimum((np.asarray(value, dtype=np.int64) + 1) >> 1, MAX)


@functools.lru_cache(maxsize=None)
def twiddle_table(group_log2):
    """Cosine and negative sine of 2 pi r / 2^group_log2, r < 2^(group_log2-2)."""
    entries = []
    for r in range(1 << (group_log2 - 2)):
        angle = 6.283185307179586 * r / (2.0 ** group_log2)
        c = math.floor(math.cos(angle) * 65536.0 + 0.5)
        d = math.floor(-math.sin(angle) * 65536.0 + 0.5)
        entries.append((c, d))
    table = np.array(entries, dtype=np.int64)
    table.setflags(write=False)
    return table


def single_log2(length_log2_max):
    return length_log2_max - 1 if length_log2_max % 2 else length_log2_max - 2


def bit_reverse(values, bits):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for k in range(bits):
        result |= ((values >> k) & 1) << (bits - 1 - k)
    return result


# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
def butterfly(re, im, span, halve, rotate):
    n = re.size
    re = re.reshape(n // (2 * span), 2, span)
    im = im.reshape(n // (2 * span), 2, span)
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[:, 0] = limit(re[:, 0] + re[:, 1], halve)
    out_im[:, 0] = limit(im[:, 0] + im[:, 1], halve)
    out_re[:, 1] = limit(re[:, 0] - re[:, 1], halve)
    out_im[:, 1] = limit(im[:, 0] - im[:, 1], halve)
    if rotate and span > 1:
        quarter = span // 2
        late_re = out_re[:, 1, quarter:].copy()
        late_im = out_im[:, 1, quarter:].copy()
        out_re[:, 1, quarter:] = late_im
        out_im[:, 1, quarter:] = negate(late_re)
    return out_re.reshape(n), out_im.reshape(n)


def multiply(re, im, exponent, group_log2):
    table = twiddle_table(group_log2)
    quadrant = exponent >> (group_log2 - 2)
    c0 = table[exponent & ((1 << (group_log2 - 2)) - 1), 0]
    d0 = table[exponent & ((1 << (group_log2 - 2)) - 1), 1]
    c = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c0, d0, -c0], -d0)
    d = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [d0, -c0, -d0], c0)
    k1 = c * (re + im)
    k2 = (d - c) * re
    k3 = (c + d) * im
    out_re = saturate((k1 - k3 + (1 << 15)) >> 16)
    out_im = saturate((k1 + k2 + (1 << 15)) >> 16)
    return out_re, out_im


def pair_exponents(n, group_log2):
    position = np.arange(n) & ((1 << group_log2) - 1)
    b1 = (position >> (group_log2 - 1)) & 1
    b2 = (position >> (group_log2 - 2)) & 1
    j1 = position & ((1 << (group_log2 - 2)) - 1)
    return j1 * (b1 + 2 * b2)


def single_exponents(length_log2, group_log2):
    n = 1 << length_log2
    half = n >> 1
    position = np.arange(n)
    return np.where(position >= half, (position - half) << (group_log2 - length_log2), 0)


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------
def fft(in_re, in_im, length_log2, length_log2_max=13, scale=0x1FFF):
    """One block in stream order; returns the outputs in stream order."""
    n = 1 << length_log2
    assert len(in_re) == n and len(in_im) == n
    assert 8 <= length_log2 <= length_log2_max
    re = round_input(in_re)
    im = round_input(in_im)

    if length_log2 % 2:
        span = n >> 1
        re, im = butterfly(re, im, span, (scale >> (length_log2 - 1)) & 1, rotate=False)
        group = single_log2(length_log2_max) + 1
        re, im = multiply(re, im, single_exponents(length_log2, group), group)

    for k in range(length_log2 // 2 - 1, -1, -1):
        re, im = butterfly(re, im, 1 << (2 * k + 1), (scale >> (2 * k + 1)) & 1, rotate=True)
        re, im = butterfly(re, im, 1 << (2 * k), (scale >> (2 * k)) & 1, rotate=False)
        if k > 0:
            re, im = multiply(re, im, pair_exponents(n, 2 * k + 2), 2 * k + 2)
    return re, im


def spectrum(in_re, in_im, length_log2, length_log2_max=13, scale=0x1FFF):
    """Outputs reordered to bin order (bin k at index k)."""
    re, im = fft(in_re, in_im, length_log2, length_log2_max, scale)
    bins = bit_reverse(np.arange(1 << length_log2), length_log2)
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[bins] = re
    out_im[bins] = im
    return out_re, out_im


# ----------------------------------------------------------------------------
# Testbench vectors
# ----------------------------------------------------------------------------
def write_case(directory, length_log2, length_log2_max, scale, blocks, seed):
    """Random tones and noise, one block after another, for the FFT testbench."""
    rng = np.random.default_rng(seed)
    n = 1 << length_log2
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "stimulus.txt"), "w") as stimulus, \
         open(os.path.join(directory, "expected.txt"), "w") as expected:
        stimulus.write(f"{length_log2} {scale:x} {blocks}\n")
        for block in range(blocks):
            kind = block % 4
            t = np.arange(n)
            if kind == 0:
                amplitude = 120000.0
                tone = rng.integers(0, n)
                x = amplitude * np.exp(2j * np.pi * tone * t / n)
            elif kind == 1:
                x = rng.normal(0, 30000, n) + 1j * rng.normal(0, 30000, n)
            elif kind == 2:
                x = 131071.0 * np.exp(2j * np.pi * (rng.uniform(0, n)) * t / n)
            else:
                x = rng.integers(-131072, 131072, n) + 1j * rng.integers(-131072, 131072, n)
            re = np.clip(np.round(x.real), -131072, 131071).astype(np.int64)
            im = np.clip(np.round(x.imag), -131072, 131071).astype(np.int64)
            for k in range(n):
                stimulus.write(f"{re[k] & 0x3FFFF:05x} {im[k] & 0x3FFFF:05x}\n")
            out_re, out_im = fft(re, im, length_log2, length_log2_max, scale)
            for k in range(n):
                expected.write(f"{out_re[k] & 0x1FFFF:05x} {out_im[k] & 0x1FFFF:05x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("directory")
    parser.add_argument("--length-log2", type=int, default=8)
    parser.add_argument("--length-log2-max", type=int, default=8)
    parser.add_argument("--scale", type=lambda v: int(v, 0), default=0x1FFF)
    parser.add_argument("--blocks", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    write_case(args.directory, args.length_log2, args.length_log2_max, args.scale,
               args.blocks, args.seed)


if __name__ == "__main__":
    main()
