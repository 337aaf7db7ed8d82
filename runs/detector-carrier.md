<!-- ======================================================================= -->
<!-- detector-carrier.md : carrier phase and amplitude against injected tones  -->
<!-- ======================================================================= -->

# Detector carrier phase and amplitude against injected tones

Report format 2 adds the carrier's phase and amplitude, measured in the last block of
each period, to every detection report. For a noiseless tone steady within its last
block, whole or partial with M of at least N/2, the phase must lie within 0.5 degree
and the amplitude within 1% of the injected values at any fraction (the architecture,
section on the field upgrade, and the design review, FU-1, FU-2 and FU-4). This record
runs the detector unit against such tones and plants three faults in the measurement.

## 1 Run

`make sim-detector-carrier` (in `test-detector`, so in CI) and
`make sim-detector-carrier-long` (outside CI) were run with Verilator 5.046 and
Python 3.11 on the detector RTL of 7ac8e2e merged with the test commits up to e6fc414.
`model/olr/carrier_case.py` writes each case of `tests/cases/detector/carrier.txt`
with the model's `write_case` and adds `carrier.txt`, which gives for every report of a
tone slot that is valid, above threshold and ends on a block of at least N/2 samples
the tone's phase and amplitude at the report's reference sample (word 8). The phase
follows from the tone's starting phase, bin and drift, because CONTROL bit 1 is clear
and the mix stays at the predict. It is also checked against the angle of the
noiseless first sample in the stimulus. The model's own reports must meet the bars
before a case is written. `tb_detector +carrier` compares every report word, update
and SRAM B word written (sums and X) with the model, holds each listed report to the
bars and requires every entry to be met by exactly one report. The target also
moves one phase of the tone table by a degree and one amplitude by 2%, and the run must
then fail on both.

## 2 Cases and results

The table below lists the cases. Each has one tone per slot in slots spread from 0 to
63, at bins 20, -33, 46 and -59 plus the fraction, and reports every block with no
update. Worst errors are over the reports listed in `carrier.txt`. At the 1,000 LSB
level only the amplitude is held to its bar.

| Case | N | P | D | Last blocks M | SCALE | POWER_SHIFT | Tone | Fractions | Drift, bin a block | Reports held | Worst phase | Worst amplitude | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| carrier_steady | 256 | 1 | 2 | 256, 128 | 0x1FFF | 0 | 20,000 | 0, 0.25, 0.5, -0.25 | 0 | 40 | 0.027 deg | 0.024% | pass |
| carrier_partial_p3 | 256 | 3 | 2 | 128 | 0x00F5 | 0 | 8,000 | 0, 0.25, 0.5 | 0 | 9 | 0.039 deg | 0.022% | pass |
| carrier_drift_p16 | 256 | 16 | 2 | 256 | 0x1FFF | 0 | 20,000 | 0, 0.25, 0.5 | 0.01 | 6 | 0.349 deg | 0.082% | pass |
| carrier_level_ps0 | 256 | 1 | 2 | 256 | 0x1FFF | 0 | 1,000 | 0, 0.5 | 0 | 10 | not held | 0.146% | pass |
| carrier_level_ps8 | 256 | 1 | 2 | 256 | 0x1FFF | 8 | 1,000 | 0, 0.5 | 0 | 10 | not held | 0.146% | pass |
| carrier_8k_m6020 | 8,192 | 1 | 1 | 8,192, 6,020 | 0x1FFF | 0 | 20,000 | 0, 0.25, 0.5, -0.25 | 0 | 16 | 0.057 deg | 0.040% | pass |
| carrier_8k_half | 8,192 | 1 | 1 | 8,192, 4,096 | 0x1FFF | 0 | 20,000 | 0, 0.25, 0.5, -0.25 | 0 | 16 | 0.079 deg | 0.056% | pass |
| carrier_8k_drift_p16 | 8,192 | 16 | 1 | 8,192 | 0x1FFF | 0 | 20,000 | 0, 0.25, 0.5 | 0.01 | 6 | 0.357 deg | 0.093% | pass |
| carrier_8k_level_ps0 | 8,192 | 1 | 1 | 8,192 | 0x1FFF | 0 | 1,000 | 0, 0.5 | 0 | 6 | not held | 0.390% | pass |
| carrier_8k_level_ps8 | 8,192 | 1 | 1 | 8,192 | 0x1FFF | 8 | 1,000 | 0, 0.5 | 0 | 6 | not held | 0.390% | pass |

Every report word, update and SRAM B word equals the model's in all ten cases, and the
design's errors are the model's. The moved tone table failed with 2 reports outside
the bars, as it must. Lines from the logs:

```
--- carrier_steady
tb_detector: SRAM B 1024 words compared, 0 differ
tb_detector: carrier: 40 of 40 reports met by a tone, worst phase 0.027 deg, amplitude 0.024%, 0 outside the bars
tb_detector: finishing step at most 265 cycles, page read at most 1124 of 12288
--- carrier_8k_m6020
tb_detector: carrier: 16 of 16 reports met by a tone, worst phase 0.057 deg, amplitude 0.040%, 0 outside the bars
planted_tone: moved phase and amplitude caught
```

The drift of 0.01 bin a block is the review's figure for N = 8,192, and it is kept in
bins at N = 256, because the error it causes depends on the drift in bins. Within the
last block it costs about 0.35 degree at both lengths, all of it a phase error of the
same sign, so a drift of a few hundredths of a bin a block already passes the bar (the
model gives 1.05 degree at 0.03 bin a block, N = 256, P = 16).

`sim-detector-carrier` took 54 s on its own with the testbench build and 15 s after
it, which is what it adds to CI, where `test-detector` has built the testbench already. `sim-detector-carrier-long` took 3 min 19 s with its build.

## 3 Planted faults

Rows M6 to M8 of `flow/mutations.tsv` were committed before they were run. Each was
run by `flow/mutation.py` on a table of those three rows (the check passes on the
copy without a fault first).

| Row | Fault | Line | Check | Result |
|---|---|---|---|---|
| M6 | phase correction added instead of subtracted | `detector_measure.sv`, `turned = best_angle - correction` | sim-detector-carrier | caught: phase up to 179 deg off, all five cases differ from the model |
| M7 | M taken as N | `detector_finish.sv`, `.samples_last (points_last)` | sim-detector-carrier | caught: carrier_steady and carrier_partial_p3, amplitude 51.9% and phase 8.8 deg off on blocks of 128 samples |
| M8 | one halving dropped from h | `detector_measure.sv`, `halvings <= 5'd0 + ...` | sim-detector-carrier | caught: every amplitude 50% low |

M7 passes the cases whose last blocks are whole, as it should, because M = N there.

## 4 Observations

- At the 1,000 LSB level with every stage halving, the peak bin holds about 250 LSB at
  N = 8,192 and d = 0.5. The model then gives an amplitude 1.055% high on a partial
  block of M = N/2 at d = 0.5, and phases up to 1.2 degree off. That lies outside the
  condition of the bars (a peak bin of a few thousand LSB), so the 1,000 LSB cases use
  whole blocks, as FU-4 does.
- From 7ac8e2e on, a period's last block writes X in place of its sums, in the model
  and the RTL alike, and the case files list only the words written. At P = 1 the
  comparison of SRAM B therefore covers X alone, and at P > 1 the sums of the earlier
  blocks beside it.

## 5 Not run

- Noise on the tones. The cases hold noiseless tones only.
- P = 255, N other than 256 and 8,192, and a period whose last block follows a switch.
- The top-level drifting carrier at P = 16 of FU-2's test.
