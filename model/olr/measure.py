# ============================================================================
# measure.py : carrier phase and amplitude of a period's last block
# ============================================================================
"""Bit-exact model of the finishing step's carrier measurement.

The last block of a period leaves its complex spectrum X in the upper half of
SRAM B. The step reads X at the peak bin p of the period's sum and two bins
either side, and computes here, in the integers of the RTL, the last block's
own peak, its fraction, the carrier phase at the block's first sample and
the carrier amplitude in lane-output units.
"""

import functools
import math

ITERATIONS = 16
GUARD_BITS = 4
ANGLE_BITS = 24                 # angles in 2^-24 cycle
ANGLE_MASK = (1 << ANGLE_BITS) - 1
HALF_CYCLE = 1 << (ANGLE_BITS - 1)
QUARTER_CYCLE = 1 << (ANGLE_BITS - 2)
FRACTION_BITS = 15              # own fraction in 2^-15 bin
FRACTION_MAX = (1 << FRACTION_BITS) - 1
NORMAL_BITS = 15                # operands of the fraction products fit 16 bits signed
INDEX_BITS = 9                  # gain table over w = |d| M / N from 0 to 0.5
AMPLITUDE_BITS = 64             # amplitude in 2^-16 lane-output LSB
REPORT_FORMAT = 2

ATAN = tuple(int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS) + 0.5))
             for i in range(ITERATIONS))
GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(ITERATIONS))


# ----------------------------------------------------------------------------
# Gain table
# ----------------------------------------------------------------------------
@functools.lru_cache(maxsize=None)
def gain_table():
    """65536 (pi w / sin(pi w)) / K for w = j / 1024, j = 0 to 512."""
    entries = []
    for j in range((1 << INDEX_BITS) + 1):
        w = j / 1024.0
        ratio = 1.0 if j == 0 else math.pi * w / math.sin(math.pi * w)
        entries.append(int(math.floor(65536.0 * ratio / GAIN + 0.5)))
    return tuple(entries)


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def vector(re, im):
    """Magnitude (K |X| 2^4) and angle (2^-24 cycle) of one bin."""
    x, y = re << GUARD_BITS, im << GUARD_BITS
    z = 0
    if x < 0:
        x, y, z = -x, -y, HALF_CYCLE
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return x, z & ANGLE_MASK


def rotate(re, im, angle):
    """(re + j im) 2^4 K e^(j 2 pi angle 2^-24)."""
    x, y = re << GUARD_BITS, im << GUARD_BITS
    z = signed(angle, ANGLE_BITS)
    if z > QUARTER_CYCLE:
        x, y, z = -x, -y, z - HALF_CYCLE
    elif z < -QUARTER_CYCLE:
        x, y, z = -x, -y, z + HALF_CYCLE
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return x, y


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
def halvings(scale, length_log2):
    """The input rounding and every stage of the transform that halves."""
    return 1 + bin(scale & ((1 << length_log2) - 1)).count("1")


def own_fraction(xm, x0, xp, length_log2, samples):
    """Tone position against the own peak bin, 2^-15 bin, from three bins.

    The three-bin solution of the zero-padded block of M samples: with
    Y(v) = X(v) e^(-j pi v / N) and w = e^(-j 2 pi M / N),
    d = (Y(1) - w Y(-1)) / (Y(1) - Y(0) - w (Y(0) - Y(-1))), real part.
    """
    n_shift = ANGLE_BITS - 1 - length_log2           # 1 / (2N) cycle
    alpha = (samples << (ANGLE_BITS - length_log2)) & ANGLE_MASK
    r1 = rotate(xp[0], xp[1], -(1 << n_shift))
    r2 = rotate(xm[0], xm[1], (1 << n_shift) - alpha)
    r3 = rotate(x0[0], x0[1], 0)
    r4 = rotate(x0[0], x0[1], -alpha)
    num = (r1[0] - r2[0], r1[1] - r2[1])
    den = (r1[0] - r3[0] - r4[0] + r2[0], r1[1] - r3[1] - r4[1] + r2[1])

    # One shift brings all four into 16 bits, which leaves the ratio
    largest = max(abs(num[0]), abs(num[1]), abs(den[0]), abs(den[1]))
    shift = max(0, largest.bit_length() - NORMAL_BITS)
    nr, ni, dr, di = (v >> shift for v in (num[0], num[1], den[0], den[1]))
    dot = nr * dr + ni * di
    power = dr * dr + di * di
    if power == 0:
        return 0
    quotient = min((abs(dot) << FRACTION_BITS) // power, FRACTION_MAX)
    return -quotient if dot < 0 else quotient


def measure(bins, length_log2, samples, scale):
    """bins: X at p - 2 to p + 2 as (re, im) integers; samples: M of the block.

    Returns the own peak offset c (-1, 0 or +1 from p), the own fraction
    (2^-15 bin), the phase (2^-16 cycle) and the amplitude (2^-16 LSB).
    """
    vectors = {c: vector(*bins[2 + c]) for c in (0, -1, 1)}
    offset = 0
    for c in (-1, 1):
        if vectors[c][0] > vectors[offset][0]:
            offset = c
    magnitude, angle = vectors[offset]
    fraction = own_fraction(bins[1 + offset], bins[2 + offset], bins[3 + offset],
                            length_log2, samples)

    # Phase at the block's first sample: the angle less pi d (M - 1) / N
    correction = (fraction * (samples - 1)) >> (length_log2 - 8)
    phase24 = (angle - correction) & ANGLE_MASK
    phase = ((phase24 + (1 << 7)) >> 8) & 0xFFFF

    # Amplitude: |X| 2^h / (K G(d, M)) with G(d, M) = M sin(pi w) / (pi w)
    w = (abs(fraction) * samples) >> length_log2
    index = min((w + 16) >> 5, 1 << INDEX_BITS)
    product = (magnitude * gain_table()[index]) << halvings(scale, length_log2)
    amplitude = min(product // (samples << GUARD_BITS), (1 << AMPLITUDE_BITS) - 1)
    return dict(offset=offset, fraction=fraction, phase=phase, amplitude=amplitude,
                magnitude=magnitude, angle=angle)
