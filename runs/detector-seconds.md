# Detector over production seconds

## Cause

Blocks follow the lanes' grid from output sample 0 of every second, and a second holds
S = 1,562,500 / D outputs, which N never divides. Up to ce04c2a the last block of
every second (M = ((S - 1) mod N) + 1 samples) was written to SRAM A but never handed
off, because block 0 of the next second was not taken as its successor. At N = 8,192
and D = 100 a second is one full block and 7,433 samples, so 48% of the data was lost,
and at D = 2,500 (S = 625) nothing was ever read. The loop counted time in blocks of
the sequence number, which also counted the lost block, so a rate measured between
two periods on either side of a second boundary came out low by (N + M) / 2N - 1.

## Fix

The partial block is read. The writer divides F (``frames_per_second``) by D, takes
block 0 of the next second as the successor of the last block of a second, and hands
the partial page off like any other. The accumulator feeds zeros to the FFT past the
block's last sample. Every block carries its start and end time in output samples, and
the finishing step measures centres, lead and intervals in half output samples, with
rate_step = trunc(r x 2^(65-L) / (D^2 x dc)) and an 80-bit sequential datapath. The
model took the change first (aa83abb) and the RTL followed (440ce72).

Predict and selection switches take effect at the first sample of a second, which is
now always the first sample of block 0 after a partial block, so a switch never falls
inside a block.

## Model figures

`cd model && python3 -m olr.detector seconds` (one slot, P = 1, 4 production seconds,
the model's writer and reader, samples used over seconds 1 and 2, model of aa83abb, also
printed by the testbench run below):

```
    D   outputs  partial  blocks      used  used old   rate err rate err old
    1   1562500     6020     763   100.00%    99.61%      0.00%      -13.26%
   10    156250      602      79   100.00%    99.61%      0.00%      -46.33%
  100     15625     7433       7   100.00%    52.43%      0.00%       -4.63%
 2500       625      625       3   100.00%     0.00%      0.00%      no rate
```

| D | Samples used, before | after | Rate error across a second, before | after |
|---|---|---|---|---|
| 1 | 99.61% | 100% | -13.3% | 0 |
| 10 | 99.61% | 100% | -46.3% | 0 |
| 100 | 52.43% | 100% | -4.6% | 0 |
| 2,500 | 0% | 100% | no rate (no block read) | 0 |

The rate error is that of the time base alone, at P = 1. Longer periods were not run.

## Testbench

`make sim-detector-seconds` builds `tb_detector` with `FFT_LOG2_MAX = 13` and runs the
cases of `tests/cases/detector/seconds.txt`: N = 8,192, P = 1, slots 0 and 63 with
carriers 20.3 and 20.7 bins off drifting 0.2 bin a block, production seconds, the DR-7
criteria not evaluated. Every report word, update and SRAM B sum is compared with the
model, and OVERRUNS must stay 0.

The table below is the run on 9e5b8d3 (`make BUILD=build/s2 sim-detector-seconds`).
The last column counts the reports whose period is a partial block. With P = 1 a
block that follows a posted update carries the old tag and is skipped, which is why
the partial blocks at D = 1 and 10 were not reported in these short runs.

| Case | D | Seconds | Pace | Words | Reports | Updates | Result | Partial |
|---|---|---|---|---|---|---|---|---|
| seconds_d1 | 1 | 1.1 | 6 | 3,437,500 | 140 | 140 | pass, 0 errors | 0 |
| seconds_d10 | 10 | 1.2 | 96 | 375,000 | 16 | 16 | pass, 0 errors | 0 |
| seconds_d100 | 100 | 6 | 4 | 187,500 | 8 | 8 | pass, 0 errors | 4 |
| seconds_d2500 | 2,500 | 8 | 96 | 10,000 | 6 | 6 | pass, 0 errors | 6 |

The same cases on a40adac (`make sim-detector-seconds`, with the rate gain and the
short rule) gave the table below. Short counts the reports with word 0 bit 8 set.

| Case | D | Reports | Updates | Result | Partial | Short |
|---|---|---|---|---|---|---|
| seconds_d1 | 1 | 140 | 140 | pass, 0 errors | 0 | 0 |
| seconds_d10 | 10 | 16 | 16 | pass, 0 errors | 0 | 0 |
| seconds_d100 | 100 | 8 | 8 | pass, 0 errors | 4 | 0 |
| seconds_d2500 | 2,500 | 14 | 0 | pass, 0 errors | 14 | 14 |

The four cases were run again on d7a7c5d, with the local copy of the length, and gave
the same counts with 0 errors. They were not run on efe70ad or on the merge with main
(ec33993), where `make test-detector` passes.

At D = 2,500 every period is short, so nothing is posted and no block is skipped for
an old tag, which gives 14 reports against 6. Each of them measures 20.50 bins (one
19.50) for carriers 20.3 and 20.7 bins off, the fraction of a 625-sample block. At
D = 100 the partial block holds 7,433 samples and posts. The pages took at most
16,459 cycles and the finishing step at most 365 cycles.

An earlier run on the tree of run 21 of the out-of-context record paced D = 10 and
2,500 at 40 cycles per output. Both failed on the testbench's deadline check: an
update was posted after the block in which the emulated lane applies it had begun
(time step 156,286 against 156,250 at D = 10, 1,253 against 1,250 at D = 2,500),
because at that pace the block between them lasts about 25,000 cycles, less than the
page read, the accumulation of both slots and the finishing step that come before the
update. In production an output sample lasts 48 D cycles, so the cases now run at 96
cycles per output. D = 1 and 100 passed in that run as well.

The DR-7 unit cases at N = 256 (simulation second of 1,250 outputs, M = 226) read the
partial block of every second bit for bit with the model: 584, 344 and 246 reports at
P = 1, 2 and 4, against 488, 294 and 198 before (`make test-detector` on 440ce72).

## Acceptance figures

`make figures-detector` on 2024a9d reran the pull-in at P = 1, 2 and 4 and the
detection and false-alarm table, whose rows listed in the specification came out
unchanged (the Monte Carlo uses only the FFT and the sums). In the pull-in the first
four periods are as before the change except the fourth at P = 4 (0.14 measured,
-0.12 true). In the first period after the fade the true residual is 1.18 bins at
P = 1, -0.45 at P = 2 and 0.07 at P = 4 (0.83, -0.36 and 0.81 before), so the one-bin
hold through the fade is missed at P = 1. The carrier is measured at 0.79 bin in that
period and within 0.62 bin after it. The last rate estimate before
the fade comes from two single-block periods, and its error of about 0.04 bin per
block over 23 blocks gives the drift. The earlier design, run from the model of
ce04c2a, shared every estimate up to the second boundary at 1.0 s, where it measured
the interval between periods 6 and 7 as 3 blocks against a true 2.07.

```
N = 8192, P = 1, D = 10, production second, 20 bins off, 0.275 bin per block (100 Hz/s)
period   time s  measured      true  posted   below
     0     0.00     20.17     20.14    True   False
     1     0.16      0.79      0.79    True   False
     2     0.31      0.11      0.03    True   False
     3     0.47      0.15     -0.16    True   False
    33     2.79      2.00      1.14   False    True
    34     2.84      0.79      1.18    True   False
    35     3.00      0.50      0.42    True   False
    36     3.10     -0.62     -0.55    True   False
```

Every case read pages of two slots in at most 16,459 cycles and finished a period in
at most 368 cycles. At D = 2,500 every report is of a partial block, and the model and
the RTL agreed on a loop that did not settle (steps of 20.5, 2.7 and -19.4 bins). The
short rule now stops those updates (the table above).

## Hold through a fade at P = 1

### Cause

In the pull-in case at P = 1 every third block is measured (the block after an update
carries the old tag and the next one straddles the update), so the loop forms its rate
from two single-block periods three blocks apart and takes their whole residual as rate
error. A residual measured over one block has an error of about 0.1 bin, so every rate
estimate carried about 0.04 bin per block of noise. The carrier swung between -0.53
and +0.26 bin before the fade and drifted from 0.23 to 1.14 bins over its 23 blocks.
The model also showed a second fault once the first was cut down. A period that holds
the 602-sample partial block of a second has a peak about 14 bins wide, and the first
such period after the fade measured 1.50 bins against a true 0.04. With a lower rate
gain alone that period posted its step and sent the carrier to -1.84 bins.

### Fix

The rate gain now falls over the estimates of a loop. The first rate estimate after a
loop begins (first period, switch or restart) keeps the whole residual, so the pull-in
is unchanged, the second takes half and every later one a quarter, which makes the rate
a running mean of the last few estimates. A period whose partial block holds fewer
than N/2 samples is reported with word 0 bit 8 set and posts nothing, and the next
period measures its rate over the longer interval. A threshold of N/2 keeps the DR-7 rate
case (226 of 256 samples) posting. With every partial block short its third period
measured 1.20 bins and its DR-7 criterion failed. In the RTL the gain costs no datapath
logic, because both rate divisions stop g steps early, and the short compare is made
of three registered steps that settle during the threshold product. The model took the
change in 2b250ca and a40adac, and the RTL in a40adac.

### Cost and timing

`detector_finish` alone was synthesized with `synth_ecp5` and placed and routed out of
context at 100 MHz on seed 1 (nextpnr-ecp5 default placer and router), before (the file
of 94331b1) and after (a40adac). The critical path is the threshold compare in both,
so the change adds no path of its own. The LUT count grew by more than the two parts
alone (2,010 with the gain only and 2,025 with the short rule only), and that was not
traced further.

| Figure | Before | After |
|---|---|---|
| LUT4 | 1,919 | 2,365 |
| CCU2C | 327 | 356 |
| TRELLIS_FF | 1,342 | 1,411 |
| TRELLIS_DPR16X4 | 13 | 17 |
| DP16KD | 1 | 1 |
| `clk` after routing | 126.58 MHz | 127.57 MHz |

`make ooc-detector` (seeds 1 and 2, `dsp_clk` at 100 MHz, `mem_clk` at 177 MHz) was
then run on the whole unit three times. Each of the first two found a dsp path that the
change had made and that was then cut. On 5940587 seed 2 ended in the length decode of
the finishing step, reached from the length register through logic shared with
`block_frames`, and the finishing step now takes a local copy of the length (d7a7c5d).
On d7a7c5d, merged with main, seed 1 ran from the mask's rate compare to the clock
enable of every setting, because the settings shared one write enable, and each setting
is now enabled by its own rule (efe70ad). The paths left on efe70ad lie in the reader
and the FFT.

| Tree | dsp MHz, seeds 1 / 2 | mem MHz, seeds 1 / 2 | TRELLIS_COMB | dsp paths |
|---|---|---|---|---|
| 5940587 | 93.62 / 85.12 | 144.59 / 156.05 | 18,388 | FFT first stage; length register to `finish.half` |
| d7a7c5d | 90.93 / 85.09 | 176.09 / 178.86 | 18,487 | `count_held` to the settings' enable; `ready` to the FFT, 10.96 ns of route |
| efe70ad | 91.40 / 90.28 | 196.31 / 168.98 | 18,464 | reader slot enable; FFT twiddle exponent |

```
efe70ad, seed 1
clk-to-q 0.46  0.46 Source unit.reader.slot_TRELLIS_FF_Q.Q
routing  2.42 10.39 Net unit.reader.take_held_..._Z[0] (80,72)
setup    0.00 10.94 Source unit.reader.slot_TRELLIS_FF_Q_5.CE
```

The dsp target of 100 MHz is missed as before (run 23 of the out-of-context record:
92.43 / 95.27 MHz). The mem figures include the SRAM port of main, merged into d7a7c5d.

### Figures

`make figures-detector` (pull-in at N = 8,192, D = 10, production second, seed 3),
before on the model of 1760448 and after on a40adac. Residuals are in bins, measured /
true where both are given.

| Figure | P = 1 before | after | P = 2 before | after | P = 4 before | after |
|---|---|---|---|---|---|---|
| Third period, true | 0.03 | 0.03 | -0.07 | -0.07 | 0.05 | 0.05 |
| True residual at fade end | 1.14 | -0.34 | -0.42 | 0.66 | 0.06 | 0.15 |
| First period after fade | 0.79 / 1.18 | -0.40 / -0.35 | -0.47 / -0.45 | 0.71 / 0.69 | 0.14 / 0.07 | 0.20 / 0.16 |
| Largest true from period 2 | 1.18 | 0.35 | 0.54 | 0.69 | 0.50 | 0.26 |
| One-bin hold | missed | met | met | met | met | met |

```
N = 8192, P = 1, D = 10, production second, 20 bins off, 0.275 bin per block (100 Hz/s), seed 3
period   time s  measured      true  posted   below   short
     2    0.315      0.11      0.03    True   False   False
    10    1.524      0.16      0.01    True   False   False
    33    2.787      3.00     -0.34   False    True   False
    34    2.839     -0.40     -0.35    True   False   False
    35    2.996      1.50      0.04   False   False    True
    36    3.000     -0.05      0.04    True   False   False
```

One seed is one noise draw, so the case was also run on seeds 4, 5 and 6 with
`python3 -m olr.detector pull-in --period P --seed S`, before (model of 1760448) and
after (model of a40adac). The table gives the largest true residual of the reported
periods from period 2 on.

| Seed | P = 1 before | after | P = 2 before | after | P = 4 before | after |
|---|---|---|---|---|---|---|
| 4 | 7.51 | 0.44 | 0.65 | 0.44 | 0.46 | 0.14 |
| 5 | 0.90 | 0.90 | 0.53 | 0.53 | 1.00 | 0.29 |
| 6 | 1.54 | 0.44 | 5.15 | 0.43 | 0.81 | 0.40 |

The earlier design left one bin at three of the nine settings and reached 1.00 bin at
a fourth. The present one stays within 0.44 bin from period 3 on at every setting. Seed 5 at P = 1 has its largest residual, 0.90 bin, in period 2, before
any rate estimate, so it is the same in both. The first three periods are equal in both
designs at every seed, since the first rate estimate keeps its full gain.

## Checks seen to fail

The two new model tests fail with the hand-off of the last block removed (the partial
block is not handed off) and with whole-block time steps (the rate error test reads
-46%), run by patching the model in a Python session. The testbench's check of
``block_frames`` failed on a copy of the unit that shifts D by L - 1 (``block_frames
256, expected 512`` on dr7_p1, then FAIL), built outside the repository.

The model tests of the rate gain and of the short period fail on the model of
1760448 (rate steps all equal, and the short period posts). The unit built with the
`detector_finish.sv` of 94331b1 against the model of a40adac differs in 4 of 8 updates
in dr7_p1 and in rate_p2 (the third and fourth update of each carrier, for example
`update 4: slot 0 number 2 freq 000006dc5d63 rate 001f1c44f3, expected 0 2
000005bc01a3 000f8e2279` in rate_p2), then FAIL, built outside the repository.

## Not run or open

* At D = 2,500 and N = 8,192 each block is 625 samples and 7,567 zeros, and the loop
  of the model did not settle (steps 20.5, 2.7, -19.4 bins in the first three periods
  of slot 0). Every such period is now short and posts nothing, so the loop does not
  run there. N must not exceed S for the loop. No rule refuses it.
* The unit misses 100 MHz for dsp out of context (91.40 / 90.28 MHz on efe70ad), in
  the reader and the FFT. Only seeds 1 and 2 were routed.
* The LUT growth of the finishing step (446 LUT4, against about 100 for either part
  alone) was not traced.
* No case of `make test-detector` has a short period (the DR-7 partial block holds 226
  of 256 samples), so the RTL's short rule is compared with the model only by
  seconds_d2500 here. The cases short_127 and short_128 of the next section now do
  it in CI.
* The page before a partial block must be read within the partial block. At about N
  cycles a slot (16,459 cycles for two slots in these runs) that fails above 35 slots
  at D = 10, where the partial block is lost (OVERRUNS). The model reads every page and
  does not show it, and no testbench case reaches it.
* After a gap the writer advances the time by one block, so the first rate after a
  lost stretch is wrong, as the sequence number was before.
* The rate step at D = 1 and N = 8,192 clamps for this carrier (2^-33 cycle per sample
  squared is 1/128 bin per block per block), so seconds_d1 shows the frequency loop only.

## Short periods and resets at P = 1

### Cases

Two cases of `tests/cases/detector/short.txt` put a short period into
`make test-detector` (target `sim-detector-short`). They are the DR-7 case at P = 1,
D = 4 and N = 256, with the simulation second cut to 1,151 or 1,152 outputs, so its
partial block holds 127 samples (one under N/2, short) or 128 (exactly N/2, posts).
The model writes the case with `--second-outputs`. Besides the comparison of every
report word, update and SRAM B sum with the model, the testbench checks word 0 bit 8
of every report against the rule of the specification, worked out from the report's
start, its block count and the length of the second alone, and `+partial=short` or `+partial=posted` requires the case to
hold a short period that is valid and above threshold, or a posted period that holds
the partial block.

Two reset cases at P = 1 and D = 2 joined `sim-detector-dr7` beside reset_mem and
reset_dsp (P = 4 and 2, time step 2,100). The mem reset comes at time step 1,600,
inside the carriers' period of block 1 of second 1 (1,506 to 1,761), and the dsp reset
at 2,350, inside their period of the 226-sample partial block of second 1 (2,274 to
2,499). Both use the reset sequence of the earlier cases, and the testbench now reads
back every BLOCK_DETECTOR setting after the mem reset too, with no host write.

### Results

The runs were made on eb27dc5 with the working tree's changes to the model's case
writer, the testbench, `mk/detector.mk` and the case file. rtl/ in that tree holds
uncommitted changes in the lane, decimator and network units, none of which the
detector testbench compiles. The DR-7 and reset cases were run through
`make BUILD=build/hC2 sim-detector-dr7` with `DET_CASES` cut to dr7_p1, and
dr7_p2, dr7_p4, rate_p2 and invalid_p2 with the same commands, two at a time. The
model tests (`make model-detector`) passed, 25 of 25, with the new case writer.

| Case | P | D | Reports | Updates | SRAM B sums differing | Result |
|---|---|---|---|---|---|---|
| short_127 | 1 | 4 | 634 | 8 | 0 of 12,800 | pass, 98 short periods, 2 valid and above threshold |
| short_128 | 1 | 4 | 634 | 10 | 0 of 12,800 | pass, no short period, 2 posted periods hold the partial block |
| reset_mem_p1 | 1 | 2 | 244 after the reset | 8 | 0 of 12,800 | fails, REPORTS reads 653 against 516 sent |
| reset_dsp_p1 | 1 | 2 | 98 after the reset | 2 after the reset | 0 of 12,800 | pass, settings read back |
| reset_mem, reset_dsp | 4, 2 | 2 | 148 after the reset | 6, 4 after the dsp reset | 0 of 12,800 | pass, as before |
| dr7_p1, dr7_p2, dr7_p4, rate_p2, invalid_p2 | | | 584, 344, 246, 344, 344 | 8, 8, 6, 8, 7 | 0 | pass, no short period |

The reports of the carriers' partial-block periods, as the model wrote them and the
RTL sent them, are listed below (slot 0 and slot 63, second 1, index 1,024). Word 0 bit
8 is set and bit 10 clear for 127 samples, and the reverse for 128 samples, whose
fractions of +0.41 and -0.39 bin carry the bias of the partial block.

```
short_127  01003101 00038004 01000400 00690000 00000000 00080255 00000000 000011e3
short_127  013f3101 00038004 01000400 ff9d0000 00000000 0008abf1 00000000 00001319
short_128  01003401 00038004 01000400 00690000 00000000 00082e5d 00000000 0000122b
short_128  013f3401 00038004 01000400 ff9c0000 00000000 0008baed 00000000 00001312
```

```
tb_detector: mem reset, driving resumes at time step 1600
tb_detector: 244 reports after the reset, 0 cover earlier samples
tb_detector: SRAM B 12800 words compared, 0 differ
register 012 reads 0000028d, expected 00000204
tb_detector: P = 1, N = 256, D = 2, 160000 words, 8 updates, 516 reports, 1 errors
```

`sim-detector-short` took 43 s and 61 s with the testbench built (each simulation
about 33 s, both at once). Each P = 1 reset case adds about 25 s to
`sim-detector-dr7` (model 7.6 s, simulation 16.5 to 17.9 s), so all four cases are
kept in CI.

### REPORTS counted through a restart

The mem reset of reset_mem_p1 came while the finishing step was sending a report.
A copy of the testbench with a monitor on the finishing step, built in the build
folder, gave the lines below. The report is completed, as the specification requires,
and the step sets `reported` with its last word and returns to IDLE. While the restart
lasts, `detector_finish` takes the branch for a restart outside REPORT, which does
not clear `reported`, so the pulse stays high for the remaining 137 cycles and
REPORTS in `detector_unit` counts each of them. REPORTS rose from 271 to 408 during the
restart, against 272 reports on the stream. The specification keeps REPORTS through a
mem reset as the count of reports sent, so the RTL is at fault. The same holds for any
restart that meets a report, such as an accepted settings write or a change of D,
which was not run. reset_mem at time step 2,100 passes because no report was under way
(REPORTS 217 of 217 in the same monitor). No change was made to the RTL, so
reset_mem_p1 stays in `sim-detector-dr7` and fails, and with it `make test-detector`.

```
diag 2052322611 restart begins, finishing step state 18 word 3, REPORTS 271, words on the stream 2171
diag 2052389281 reported high in restart, state 0, REPORTS 271
diag 2054216039 restart ends, REPORTS 408, words on the stream 2176
diag: reported high 653 cycles, 137 of them in restart, restart 381 cycles, REPORTS 653, reports on the stream 516
```

### Checks seen to fail

Each new case was run once on a spoiled model rule or a planted fault, in copies
outside the repository, and failed. The case files and the testbench were otherwise
unchanged.

| Case | Spoiled input | Result |
|---|---|---|
| short_127 | model short when the partial block is under N/2 - 1 samples | FAIL, 714 errors, `update 6: slot 0 number 3 freq 0005c0000000 rate 7fffffffff, expected 0 3 001d00000000 7fffffffff` |
| short_128 | model short when the partial block is under N/2 + 1 samples | FAIL, 1,198 errors, 512 SRAM B sums differ, `update 6: slot 0 number 3 freq 001d00000000 rate 7fffffffff, expected 0 3 0005c0000000 7fffffffff` |
| short_127 | RTL copy of `detector_finish` with the short limit one sample lower | FAIL, 1,295 errors, 98 reports refused by the rule check (`report of slot 0 from index 1024: short 0 posted 1, the 127-sample partial block gives short 1`) |
| short_127, short_128 | `+partial=posted` and `+partial=short` swapped | FAIL, `the case holds no posted period with a partial block` and the same for short |
| reset_mem_p1 | model restart that keeps the loop table | FAIL, 4 updates differ after the reset, besides REPORTS |
| reset_dsp_p1 | model restart that keeps the loop table | FAIL, 2 errors, both updates after the reset carry a rate step of 0 where the model gives 7fffffffff and 8000000000 |
| reset_dsp_p1 | RTL copy of `detector_unit` whose dsp reset clears CONTROL, the mask and THRESHOLD | FAIL, 12,785 errors, `register 001 reads 00000000, expected 00000003`, no report after the reset |

### Not run

`make test-detector` was not run as a whole, and `sim-detector-dr7` not with its
five DR-7 cases at once. Lint, the SRAM and FFT testbenches were not rerun, since no
RTL changed, and `make sim-detector-seconds` was not run with the new rule check. The short rule is exercised at P = 1 and D = 4 only, and the resets at
P = 1 at D = 2 only. A restart from a settings write or a change of D while a report
is under way was not run.

The interface section describes word 0 bit 8 as a period that holds the partial block
of a second. short_128 reports such a period with bit 8 clear and posts it, as the
detector section of the specification requires, so that description takes in more
periods than the rule does. It was not changed here.

### Counts after a restart, on 32ad263

detector_finish now ends its report and update count pulses when a restart begins. On
32ad263 `make test-detector` passes, reset_mem_p1 included, with REPORTS equal to the
reports sent.

```
tb_detector: P = 1, N = 256, D = 2, 160000 words, 8 updates, 516 reports, 0 errors
tb_detector: 98 reports after the reset, 0 cover earlier samples
tb_detector: SRAM B 12800 words compared, 0 differ
```
