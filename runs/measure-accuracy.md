<!-- ======================================================================= -->
<!-- measure-accuracy.md : carrier phase and amplitude accuracy of the model -->
<!-- ======================================================================= -->

# Carrier measurement accuracy of the model

Run: `cd model && python3 -m olr.accuracy --out ../build/measure-accuracy/accuracy.txt`
on fa74490 (measure.py as on 7ca59e7), Python 3.11, six processes, 104 s. Every figure
runs the bit-exact path: `fft.fft` on each block and `measure.measure` on five bins
around the peak of the power, or the `Detector` class (writer, reader, sums, finishing
step) where the period matters. The tone has 1,000 LSB in lane-output units. A
noiseless figure is the largest error over 41 fractions from -0.5 to +0.5 bin, six
phases and six bins. The bars are 0.5 degree and 1% (the architecture, section on the
field upgrade). `--quick` gives a shorter run of the same tables.

## 1 Steady tone and SCALE

SCALE halves the first s stages, so a whole block's output peak is 500 N / 2^s LSB and a
partial block's M/N of it. Lines from the output:

```
     N      M   SCALE   h     peak   peak(M)  phase deg    ampl %  frac bin bars
   256    194    0xFF   8      500       379      0.520     0.496   0.00319 missed
   256    128    0xFF   8      500       250      1.012     0.882   0.00802 missed
   256    128    0xFE   7     1000       500      0.584     0.681   0.00486 missed
   256    128    0xFC   6     2000      1000      0.403     0.341   0.00333 met
  8192   8192  0x1FFF  13      500       500      0.498     0.401   0.00176 met
  8192   6020  0x1FFF  13      500       367      0.500     0.728   0.00284 met
  8192   4096  0x1FFF  13      500       250      0.873     0.643   0.00802 missed
  8192   4096  0x1FFE  12     1000       500      0.763     0.498   0.00665 missed
  8192   4096  0x1FFC  11     2000      1000      0.434     0.294   0.00372 met
  8192   4096  0x1FC0   7    32000     16000      0.102     0.143   0.00090 met
```

| Setting | Whole block | M = 6,020 or 194 | M = N/2 |
|---|---|---|---|
| N = 256, full halving (0xFF) | 0.348 deg, 0.46% | 0.520 deg, 0.50%, missed | 1.012 deg, 0.88%, missed |
| N = 256, best (0xC0) | 0.079 deg, 0.13% | 0.097 deg, 0.09% | 0.086 deg, 0.08% |
| N = 8,192, full halving (0x1FFF) | 0.498 deg, 0.40% | 0.500 deg, 0.73% | 0.873 deg, 0.64%, missed |
| N = 8,192, best (0x1FC0) | 0.059 deg, 0.12% | 0.063 deg, 0.09% | 0.102 deg, 0.14% |

The bars hold wherever the block's own output peak is 735 LSB or more, and are missed in
five of the eight cases at 500 LSB or less. At full halving the 17-bit output of a tone of
A LSB is A/2 for a whole block whatever N, 500 LSB here, and the rounding of the halving
stages limits the phase. The whole block at N = 8,192 and the 6,020-sample block sit on
the bar at full halving.

## 2 Noise

Block SNR A^2 M / (2 sigma^2), 400 trials, random fraction, phase and bin. Best schedule
(one more halving at 10 and 12 dB); full halving gives the same within the spread.

| N | M | SNR dB | Phase mean / 95% (deg) | Amplitude mean / 95% |
|---|---|---|---|---|
| 256 | 256 | 12 | 28.2 / 98.8 | 17.4% / 39.7% |
| 256 | 256 | 40 | 0.90 / 2.18 | 0.67% / 1.80% |
| 256 | 194 | 40 | 0.74 / 1.78 | 0.59% / 1.45% |
| 8,192 | 8,192 | 12 | 41.7 / 151 | 15.7% / 35.3% |
| 8,192 | 8,192 | 20 | 9.30 / 23.6 | 6.54% / 16.3% |
| 8,192 | 8,192 | 30 | 2.91 / 7.36 | 2.22% / 5.75% |
| 8,192 | 8,192 | 40 | 0.89 / 2.23 | 0.65% / 1.63% |
| 8,192 | 4,096 | 40 | 0.69 / 1.77 | 0.57% / 1.40% |

## 3 Drift

Within one block (noiseless, best schedule), the bars hold up to 0.01 bin per block for a
whole block (0.42 degree at both N), 0.02 for M = 6,020 and 194, and 0.05 for M = N/2. A
whole block reads 0.76 degree at 0.02, 1.86 at 0.05, 3.73 at 0.1 and 19.0 at 0.5 bin per
block, about 37 degrees per bin; the amplitude stays within 0.27% up to 0.2 bin.

Over a period (the `Detector` class, 0.01 bin per block, POWER_SHIFT raised to keep the
sums under 2^36):

```
     N    P bin/block   SCALE shift  phase deg    ampl % sum peak bin  offsets bars
  8192    1     0.010  0x1FC0     0      0.455     0.119 -0.45.. 0.50       +0 met
  8192   16     0.010  0x1FC0     0      0.431     0.069 -0.55.. 0.40    +0,+1 met
  8192  128     0.010  0x1FC0     1      0.392     0.097 -1.10..-0.15    +0,+1 met
  8192  192     0.010  0x1FC0     2      0.402     0.088 -1.45..-0.45    +0,+1 met
  8192  255     0.010  0x1FC0     2      0.627    53.944 -1.75..-0.80       +1 missed
  8192  255     0.005  0x1FC0     2      0.218     0.117 -1.10..-0.15    +0,+1 met
   256  255     0.010    0xC0     2      0.574    53.901 -1.75..-0.80       +1 missed
```

Up to P = 192 the period's drift does not enter (the errors are those of P = 1). At
P = 255 the last block's tone lies up to 1.75 bins from the sum's peak. The own peak is
chosen among p - 1, p and p + 1 only, so it is taken at p + 1 with a fraction above 0.5,
and the gain table, which ends at half a bin, leaves the amplitude 54% low. This is a
known miss of FU-2's case at P = 255. A wider reach, more bins read and a gain table to
one bin, would be needed for 2.5 bins of drift. Neither measure.py nor the RTL was
changed.

## 4 FU-4

A 1,000 LSB tone at P = 1 reads 1,000.00 and 1,000.21 (N = 256, 0xC0, d = 0 and 0.5),
1,002.05 and 1,000.61 (0xFF), 999.89 and 1,000.11 (N = 8,192, 0x1FC0), 1,001.13 and
1,001.09 (0x1FFF), equal at POWER_SHIFT 0 and 8.

## 5 Host formula

`model/tests/test_carrier.py` runs `carrier.chain` (a 60 LSB converter tone at subband
10 + 0.2137 through channelizer, dechirp lane, decimator and detector with the loop
closed, four simulation seconds, a predict switch at the third) and applies
`carrier.converter_carrier` to every valid report: within 0.055 degree and 0.057% at
D = 1 (20 reports, 18 updates), D = 2 (6 reports) and D = 4 (4 reports), and within
0.045 degree and 0.049% with a Doppler rate of 2.5e-8 cycle per subband sample squared.
With the channelizer's frame left out of the reference, with the records' offsets left
out and with the predict's rate left out it reads 79, 171 and 15 degrees off, and the
tests of those faults require it.

## 6 Not run

The RTL, which is being written to equal the model, was not compared. No top-level run
and no production-length chain were made: the formula was checked on the simulation
second (2,500 frames), N = 256, P = 1 and one slot, with no selection switch, no
restart and no carrier in subband 0, which the formula does not cover. The noise
figures use Gaussian noise added in the lane output, not noise through the chain, and
single blocks (P = 1) only; no noisy period of 16 or 255 blocks was run. The
FU-2 case at P = 255 misses, as above.
