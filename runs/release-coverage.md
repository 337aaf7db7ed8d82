# Line coverage over the CI cases and the directed cases

Run: `make coverage-all` on commit ad0f26c (Verilator 5.046, `--coverage-line`, define
TB_COVERAGE), the eight CI cases and the nine `cover_*` cases, eight at a time, merged by
`verilator_coverage` and reported by `tb/top/coverage.py --target 90`. The same run on
commit 1a4b384 gave 94.7%.

## Causes and fixes

The earlier figure (record top-coverage, 82.4%) came from the resets case alone. Merging
the CI cases lost every case that ended with a testbench failure, because `$fatal` stops
Verilator before it writes its coverage file, and resets ends that way. The coverage
build now defines TB_COVERAGE, under which the testbench ends such a run at `$finish`;
the failures still reach the compare through the event log.

The eight CI cases together hit 76.9% of the lines. The largest gaps were the flash
controller, the detector's interpolation and tracking update (no CI case enables the
detector), the register blocks, the half-band and CIC paths of the decimator (every CI
case runs at D = 1), 2- and 4-bit recording, ARP and the time-of-day bridging. Nine
directed cases were written from the interface documents for these functions. Their
expected register values are the documented ones.

Two case faults were found and fixed on the way. The recorder refuses a format whose
payload is over the limit at the D in force, and D changes only at the next epoch, so
the decimation cases record 24 slots at 8 bits, which fits at D = 1. The detector at its
reset scaling saturated every bin, so every period read below threshold; the case now
halves every FFT stage and shifts the power down by 8.

## Result

```
unit              lines      hit percent
capture             496      474   95.6%
channelizer         152      149   98.0%
common              157      154   98.1%
decimator           507      474   93.5%
detector            942      907   96.3%
lane                564      549   97.3%
net                1328     1229   92.5%
system              172      155   90.1%
top                  33       33  100.0%
total              4351     4124   94.8%  target 90%
```

The same run on commit ee59eeb, after the register stages between the units, gave
94.8% again (4,156 of 4,383 lines, every unit at 90.4% or more, the CI cases alone
77.0%) with the same case verdicts.

The report fails below the target. On the data of the CI cases alone,
`tb/top/coverage.py --target 90` reports 76.9% and exits with status 1. The table below
gives the total with the CI cases alone and with each directed case added to them alone.

| Cases | Lines hit | Percent |
|---|---|---|
| 8 CI cases | 3,344 | 76.9% |
| CI + cover_detector | 3,774 | 86.7% |
| CI + cover_registers | 3,533 | 81.2% |
| CI + cover_flash | 3,472 | 79.8% |
| CI + cover_decimation_4 | 3,406 | 78.3% |
| CI + all nine directed cases | 4,124 | 94.8% |

The verdicts of the cases in this run are listed below. A failing case still counts for
coverage.

| Case | Verdict |
|---|---|
| basic, clock_drop, dr1_phases, dr8_timestamps, dr11_dead_domain | pass |
| resets | fail: no capture clock edge within 1 us at the end of each of the four forced cap resets, a bad-CRC frame, 33,441 slot samples off the model from second 1001 on |
| frequency_offset | fail: 6 packets without the invalid flags the model expects |
| dr4_invalid | fail: a bad-CRC frame, 60 packets with invalid flags the model does not expect |
| cover_registers | fail: a selector cancel (0x5003) with no arm pending is answered without error, against the lanes interface document |
| cover_flash, cover_detector, cover_decimation_2, cover_record_2bit, cover_record_4bit | pass |
| cover_decimation_4, cover_decimation_10 | fail: a few samples one LSB off the model at D = 4 and 10 (CIC path) |
| cover_pps_bridge | fail: the epochs check matches logged edges to seconds by position and does not allow for the suppressed 1PPS; the time registers read as documented |

After this run the four failing directed cases were fixed and rerun case by case, not in
a new coverage run: cover_registers (selector cancel refused with no arm pending,
069e3df), cover_decimation_4 and cover_decimation_10 (invalid decimator input taken as
zero, e50c78e; the packets check leaves out the last, unfilled packet, 1bde902) and
cover_pps_bridge (epochs check, 6c9ca25) pass. The coverage build now takes the SRAM
board delays of the top-level build; the figure above was made without them.

## What the figure does not show

About 30 of the 227 lines not hit are constant functions that run only at elaboration
(decimator_lane `back_table`, `class_of`, `schedule_fits`, fft_twiddle `make_table`).
Branches inside functions called from expressions read as not hit even where the run takes
them: recorder `saturate` and `component_pair` show 0 at 2 and 4 bits, although those
packets equal the model. Most of the remaining lines are the control protocol's refusals
(malformed, stale, other session, replay), which need host frames that the top-level
host model cannot build, and saturation limits. Line coverage says nothing about
whether the lines did the right thing; the cases' own checks do that.

## Rerun on bf92b84

`make coverage-all` was run again on bf92b84, whose RTL holds the eye search, the
recovery of the kept table, the partial-block read and the register stages of runs 15
to 17 of runs/top-pnr, over the nine CI cases (tracking_loop among them) and the nine
directed cover cases. It took 17.8 minutes, with the machine shared with place and
route:

```
unit              lines      hit percent
capture             735      706   96.1%
channelizer         152      149   98.0%
common              165      162   98.2%
decimator           514      477   92.8%
detector           1183     1148   97.0%
lane                757      731   96.6%
net                1352     1255   92.8%
system              177      160   90.4%
top                  24       24  100.0%
total              5059     4812   95.1%  target 90%
```

Seventeen cases passed. cover_registers failed two access checks, because its
expectations predated two register changes of the interface section: 0x4070 is now the
eye search report of converter 0 (TRAIN), where the case expected an error, and a TRIM
read gives the taps set, the eye centre plus the offset, in bits 14:8, where the case
expected the offset alone. Brought to the interface section (TRAIN read at 0x4073, an
error at 0x4074, the offset checked in bits 6:0), the case failed once more on the lanes'
block length, which now follows the detector and refuses a write of another value, and
passed with that expectation too:

```
PASS   access       137 accesses answered, 36 read values as expected
cover_registers: passed
```

The figure above comes from the run with the two failing checks. Coverage was not
merged again after the case was corrected.

## Release RTL

`make coverage-all` on f6fa1b6, whose RTL holds the capture release a cycle behind the
channels, the detector settings kept through resets, the loop's rate gain and short
rule, the detector and SRAM register stages and the restart copies, over the nine CI
cases and the nine directed cover cases. All eighteen passed, cover_registers among
them, and the coverage was merged from all eighteen:

```
unit              lines      hit percent
capture             743      715   96.2%
channelizer         152      149   98.0%
common              168      165   98.2%
decimator           514      477   92.8%
detector           1324     1287   97.2%
lane                758      732   96.6%
net                1352     1255   92.8%
system              177      160   90.4%
top                  24       24  100.0%
total              5212     4964   95.2%  target 90%
```

It took 16.6 minutes with the machine shared with four place-and-route runs. The gaps
are those listed above. Line coverage says nothing of the short-period rule, which runs
on every period: no top-level case holds a short period, and only the unit testbench's
seconds_d2500 compares one with the model.

## 7adf1f5

`make coverage-all BUILD=build/rel28c` on 7adf1f5: all eighteen cases passed (the nine CI
cases and the nine directed ones), merged:

```
unit              lines      hit percent
capture             743      715   96.2%
channelizer         152      149   98.0%
common              168      165   98.2%
decimator           514      477   92.8%
detector           1331     1294   97.2%
lane                774      748   96.6%
net                1352     1255   92.8%
system              177      160   90.4%
top                  24       24  100.0%
total              5235     4987   95.3%  target 90%
```

## 32ad263

`make coverage-all` on 32ad263 (the five RTL fixes): all eighteen cases pass, and the
testbench covers 5,015 of 5,267 lines, 95.2%, against the 90% target.

```
unit              lines      hit percent
capture             743      715   96.2%
decimator           523      486   92.9%
detector           1333     1296   97.2%
lane                781      755   96.7%
net                1366     1265   92.6%
system              177      160   90.4%
total              5267     5015   95.2%  target 90%
```

## fcd7e5d

`make coverage-all` on fcd7e5d (the timing restructures of the detector, capture and
channelizer): all eighteen cases pass, and the testbench covers 5,036 of 5,288 lines,
95.2%, against the 90% target.

```
unit              lines      hit percent
capture             751      723   96.3%
channelizer         149      146   98.0%
common              168      165   98.2%
decimator           523      486   92.9%
detector           1349     1312   97.3%
lane                781      755   96.7%
net                1366     1265   92.6%
system              177      160   90.4%
top                  24       24  100.0%
total              5288     5036   95.2%  target 90%
```

## f4499f2, the final RTL

`make coverage-all` on 44b2161 (RTL of f4499f2, which rewrites one loop of the capture
release for Icarus): all eighteen cases pass, and the figures are those of fcd7e5d line
for line, 5,036 of 5,288 lines, 95.2%.

```
capture             751      723   96.3%
total              5288     5036   95.2%  target 90%
```

## 5d7b5da, from a clean clone

`make coverage-all`, in the simulation group of `make full` in a clean clone of 5d7b5da
(the recorder's report register added): all eighteen cases pass, 5,048 of 5,302 lines,
95.2%.

```
capture             751      723   96.3%
detector           1349     1312   97.3%
net                1380     1277   92.5%
system              177      160   90.4%
total              5302     5048   95.2%  target 90%
```

## fd7e18d

`make coverage-all` on fd7e18d (the selector's table reads registered): all eighteen
cases pass, 5,062 of 5,316 lines, 95.2%.

```
lane                796      770   96.7%
net                1380     1277   92.5%
system              177      160   90.4%
total              5316     5062   95.2%  target 90%
```

## 255a281

`make coverage-all` on the working tree of 255a281 (the RTL of 6345327, the setting
holder, with the integer driver tones and the streamed model): all eighteen cases pass,
5,068 of 5,322 lines, 95.2%.

## 7d85fe0

`make coverage-all` on 7d85fe0: all eighteen cases pass, 5,068 of 5,322 lines, 95.2%.

## The repaired RTL (34176e5)

`make coverage-all` on 34176e5, beside three place-and-route runs and the gate-level
smoke test: the twelve CI cases (decimation_change_4_to_1 and switch_blocks_d1 added)
and the nine directed cover cases all passed.

| Unit | Lines | Covered | Share |
|---|---|---|---|
| capture | 752 | 724 | 96.3% |
| channelizer | 149 | 146 | 98.0% |
| common | 186 | 183 | 98.4% |
| decimator | 543 | 506 | 93.2% |
| detector | 1,687 | 1,644 | 97.5% |
| lane | 813 | 787 | 96.8% |
| net | 1,429 | 1,327 | 92.9% |
| system | 178 | 161 | 90.4% |
| top | 24 | 24 | 100.0% |
| total | 5,761 | 5,502 | 95.5% |

The uncovered lines were not read for this run.
