<!-- ======================================================================= -->
<!-- detector-busiest.md : detector unit at D = 2 with 51 slots, N = 256       -->
<!-- ======================================================================= -->

# Detector unit at the busiest legal setting

The busiest legal setting of the detector is D = 2 with 51 slots (39.84 Msps), N = 256
and P = 1 (the architecture, section on the field upgrade, and the design review,
FU-3). A block lasts N x 48 x D = 24,576 dsp cycles, and the page of the block before
the partial block of a second (M = 194 samples) must be read within M x 48 x D = 18,624
cycles (the detector section, subband mask and rate). This record measures release 1.0's
detector RTL at that setting, before the upgrade changes it. No RTL was changed.

## 1 Run

`make sim-detector-busiest` (outside CI) was run on ce0ba18 with Verilator 5.046 and
Python 3.11. The model's `busiest` subcommand writes each case of
`tests/cases/detector/busiest.txt`, and `tb_detector` runs it with `+busiest`. Every
report word, update and SRAM B sum is compared with the model. The target fails a case
on an overrun, a report of the model that the design does not send, or an update posted
after its block began. A case with CONTROL bit 1 clear must also hold a report of every
slot for every block of each whole second. The testbench paces one output of every slot
per 96 dsp cycles (48 D) and holds `report_ready` low on a quarter of the cycles at
random.

The simulation second was cut to 2,498 outputs (9 N + 194), so the block grid and the
partial block of 194 samples are those of the production second (781,250 = 3,051 N +
194), and 4.3 seconds were driven: 43 blocks, four of them partial, 547,791 words. The
production second was not run. The testbench simulates about 31,000 dsp cycles a
second, so two production seconds (150 million dsp cycles, 80 million stimulus words)
would take about 80 minutes a case. Each page carries the same work in both grids, so
the page figures hold for the production second, and the report rate scales by
3,052 / 10 blocks.

The table below lists the cases. The carriers are 20.3 to 20.8 bins off, alternately
above and below the predict, with amplitude 3,000 against noise of 700 per component,
so every carrier is far above THRESHOLD = 0x1000.

| Case | CONTROL bit 1 | Carriers | Pace |
|---|---|---|---|
| busiest_post | set | all 51 slots | 96 |
| busiest_reports | clear | all 51 slots | 96 |
| busiest_noise | clear | none | 96 |
| planted_pace | clear | none | 48, planted |

Lines from the testbench log:

```
busiest_post
tb_detector: busiest: OVERRUNS 13 (13 pulses), reports 714, 0 of the model's lost, 191 of 714 updates late
tb_detector: busiest: 26 pages before a whole block, worst 32310 of 24576 cycles (131%): ... finishing 18929 busy 18978 waited for, 49 slot cycles in 31726 cycles
tb_detector: busiest: 3 pages before a partial block, worst 32108 of 18624 cycles (172%): ...
tb_detector: busiest: slot cycle 629.4 mean, 703 most, over 700 slots: bins 256.1, to the peak 4.0, finishing 369.3, to the next block 0.0
tb_detector: busiest: finishing step, rate step: 663 reports, at most 390 cycles, mean 383
busiest_reports
tb_detector: busiest: OVERRUNS 4 (4 pulses), reports 1938, 204 of the model's lost, 0 of 0 updates late
tb_detector: busiest: reports by second 0:459 1:459 2:459 3:459 4:102, 4 whole, 51 x 10 = 510 if every slot reports each block
tb_detector: busiest: 4 pages before a partial block, worst 19282 of 18624 cycles (103%): ...
tb_detector: busiest: slot cycle 381.4 mean, 438 most, over 1900 slots: bins 256.1, to the peak 4.0, finishing 121.2, to the next block 0.0
busiest_noise
tb_detector: busiest: OVERRUNS 0 (0 pulses), reports 2142, 0 of the model's lost, 0 of 0 updates late
tb_detector: busiest: reports by second 0:510 1:510 2:510 3:510 4:102, 4 whole, 51 x 10 = 510 if every slot reports each block
tb_detector: busiest: 4 pages before a partial block, worst 15763 of 18624 cycles (84%): ...
planted_pace: overruns and lost reports caught, as they must be
busiest cases failed: busiest_post busiest_reports
```

## 2 Results

The results of the four cases are given below. The page time runs from the swap that
begins the next block to the end of the page's read, so the 64-cycle guard is included
and a page overruns once it passes the next block's time. The finishing step is timed
from the peak to the end of its report, stalls of the report queue included.

| Case | OVERRUNS | Worst page, whole next / partial next | Finishing step, most | Reports a second | Result |
|---|---|---|---|---|---|
| busiest_post | 13 | 32,310 / 32,108 | 390 (rate), 184 (frequency) | 153 to 204 | fail: overruns, 191 of 714 updates late |
| busiest_reports | 4 | 19,284 / 19,282 | 129 (measured) | 459 of 510 | fail: partial block of every slot lost |
| busiest_noise | 0 | 15,763 / 15,763 | 37 (below threshold) | 510 of 510 | pass, bit-exact |
| planted_pace | 23 | 22,186 of 12,288 | 36 | 204 to 255 | fails, as planted |

In busiest_reports the page before each partial block took 19,282 cycles against
18,624, so at the start of the next second the writer found the reader busy and wrote
block 0 over the partial block (OVERRUNS 4, one a second). Each slot lost one report a
second, 459 instead of 510. At the production grid that is 155,601 reports a second
instead of 155,652. The reports that were sent equal the model's up to the first lost
one (report 459, slot 0's partial block of second 0). The report of block 0 of the next
second then comes with word 0 bit 11 set, because the writer marks the page that it
keeps writing after the overrun as lost:

```
report word 3672: 01000801 last 0, expected 01000001
report word 3674: 01000000 last 0, expected 00000900
```

The detector section says that this page is not marked lost. With updates posted, that
block's period would post nothing.

In busiest_post each slot reports every third block. The block after a posted update
still carries the old tag and is skipped, and the next one straddles the tag change at
the lanes' update point and is dropped. The model sends 153 to 204 reports a second,
and the design sends the same reports. Every third page holds 51 last blocks that each
post an update with a rate step, and that page takes 32,310 cycles, past even a whole
block. The 13 overruns fall on the skipped blocks, so no report is lost, but 191 of
the 714 updates reach the lanes after the block in which they must take effect. The
155,652 reports a second of FU-3 therefore arise only with CONTROL bit 1 clear or with
periods below threshold.

Every SRAM B sum equals the model's in all three cases, because every block at P = 1
starts a period and the sums hold only the latest page.

## 3 Budget

At P = 1 every block is the first and last of its period, so a slot's block writes its
256 sums without reading, and a period above threshold adds the two neighbour reads:
258 SRAM B accesses a slot. Over the slot cycles below that is at most 0.84 accesses
per dsp cycle (63 M a second, 47% of 133.33 MHz), so SRAM B does not limit.

A slot's block costs the larger of two terms. The reader reads SRAM A with 16 reads in
flight, which bounds a slot at 308 cycles (busiest_noise, where the accumulator waits
on the FFT's supply). The accumulator takes 256 cycles for the bins, 4 to the peak,
then the finishing step F, and only then starts the next last block, because a
period's last block waits at its first bin until the finishing step is idle
(`block_go` in `detector_accumulator.sv`). The slot cycle is thus 260 + F where that
exceeds 308. A page takes 49 slot cycles and about 580 to 650 cycles more (the guard,
the first block's passage through the FFT and the end of the reader's last slot), so
page = (C - 2) s + 650 at most, with C = 51. The per-slot figures are listed below.

| Term | Below threshold | Measured, not posted | Posted, frequency step | Posted, rate step |
|---|---|---|---|---|
| SRAM B accesses | 256 | 258 | 258 | 258 |
| Finishing step F, most | 37 | 129 | 184 | 390 |
| Slot cycle s (260 + F, at least 308) | 308 | 389 | 444 | 650 |
| Page, 49 s + 650 | 15,742 | 19,711 | 22,406 | 32,500 |
| Page, measured | 15,763 | 19,284 | not run alone | 32,310 |
| Against 24,576 (whole next block) | meets | meets | meets | misses |
| Against 18,624 (partial next block) | meets | misses | misses | misses |

The limits allow s = (18,624 - 650) / 49 = 366 cycles a slot before a partial block and
(24,576 - 650) / 49 = 488 before a whole one. With the finishing step in series, F may
be at most 106 and 228 cycles. Only a page whose slots nearly all fall below threshold
fits both limits.

## 4 Conclusion

The release RTL does not meet the busiest legal setting. The limiting term is the
finishing step in series with the next slot's last block: the slot cycle is 260 + F
instead of the larger of the reader's 308 cycles and F. With CONTROL bit 1 clear and
carriers in every slot, the page before each partial block overruns by 658 cycles, and
each slot's partial block is lost. With updates posted and a rate step in every slot,
every page that ends the slots' periods overruns even a whole block. Were the finishing
step overlapped with the next slot's bins, every report-only page and every page with
frequency steps alone would fit, but the rate-step finishing step of up to 390 cycles
would still exceed the 366 cycles a slot that the partial block allows. The field
upgrade's bound of one slot's read per finishing step therefore needs both the overlap
and a shorter finishing step.

The detector section's statements that C = 25, D = 1 is the worst legal case and that
the swap never waits at a legal mask do not hold at D = 2 with 51 slots, and neither
does its statement that the page after a lost partial block is not marked lost.

## 5 Not run

- The production second of 781,250 outputs (see section 1).
- The recorder and transmitter at 600 Mb/s beside the reports (the top level of FU-3's
  test), P greater than 1, and N greater than 256.
- `update_ready` held low. The testbench keeps it high.
- Regression after the testbench change: `make sim-detector-dr7` (its five cases split
  into two invocations of at most four), `make sim-detector-short` and
  `make model-detector` passed. The rest of `make test-detector` was not rerun, since
  neither its RTL nor its testbenches changed.

## 6 Field upgrade RTL

The detector of 7ac8e2e writes X in place of the sums of a period's last block, so a bin
of a last block still costs one SRAM B access at P = 1, and runs the finishing step
beside the next slot's last block, which waits only while a peak is pending. Its
carrier measurement adds a CORDIC, a multiplier and a divider to the finishing step.
`make sim-detector-busiest` was run again, unchanged, on 7ac8e2e merged with the test
commits up to e6fc414 (Verilator 5.046). The four cases took 54 s side by side. The
table below compares the release RTL (ce0ba18, section 2) with 7ac8e2e.

| Case | OVERRUNS | Worst page, whole next | Worst page, partial next | Longest finishing step | Reports lost, updates late | Result |
|---|---|---|---|---|---|---|
| busiest_post, ce0ba18 | 13 | 32,310 of 24,576 | 32,108 of 18,624 | 390 | 0, 191 of 714 | fail |
| busiest_post, 7ac8e2e | 0 | 16,985 of 24,576 | 16,789 of 18,624 | 340 | 0, 0 of 714 | pass |
| busiest_reports, ce0ba18 | 4 | 19,284 of 24,576 | 19,282 of 18,624 | 129 | 204 of 2,142, 0 | fail |
| busiest_reports, 7ac8e2e | 0 | 15,763 of 24,576 | 15,763 of 18,624 | 267 | 0 of 2,142, 0 | pass |
| busiest_noise, ce0ba18 | 0 | 15,763 of 24,576 | 15,763 of 18,624 | 37 | 0 of 2,142, 0 | pass |
| busiest_noise, 7ac8e2e | 0 | 15,763 of 24,576 | 15,763 of 18,624 | 267 | 0 of 2,142, 0 | pass |
| planted_pace, ce0ba18 | 23 | 22,186 of 12,288 | not listed | 36 | lost | fails, as planted |
| planted_pace, 7ac8e2e | 23 | 22,186 of 12,288 | 22,175 of 9,312 | 266 | 1,173 of 2,142 lost | fails, as planted |

The longest finishing step is the longest run of `finish_idle` low, stalls included.
Every report word, update and SRAM B word (sums and X) equals the model's. With
CONTROL bit 1 clear every slot now reports every block, 510 reports in each whole
simulation second. The slot cycle is 307.5 cycles on average and 325 at most in
busiest_reports, so the page is again set by the reader's SRAM A reads and not by the
finishing step, and a report's finishing step of at most 268 cycles lies within one
slot's read. With a rate step in every slot the slot cycle rises to 329.5 on average
(341 at most), because the next last block waits 47.8 cycles on average for the
pending peak, and the worst page uses 90% of the partial block's time.

```
busiest_reports
tb_detector: busiest: OVERRUNS 0 (0 pulses), reports 2142, 0 of the model's lost, 0 of 0 updates late
tb_detector: busiest: 4 pages before a partial block, worst 15763 of 18624 cycles (84%): ...
tb_detector: busiest: slot cycle 307.5 mean, 325 most, over 2100 slots: bins 302.5, to the peak 4.0, peak waiting 0.0, to the next block 1.0
busiest_post
tb_detector: busiest: OVERRUNS 0 (0 pulses), reports 714, 0 of the model's lost, 0 of 714 updates late
tb_detector: busiest: 4 pages before a partial block, worst 16789 of 18624 cycles (90%): ...
tb_detector: busiest: finishing step, rate step: 663 reports, at most 335 cycles, mean 6
```

The per-kind finishing step of this testbench starts at the take of the peak, and with
a peak waiting the take is logged in the cycle that ends the report before it, so the
mean of 6 cycles for rate steps is a fault of the count, not of the design. The
longest run of `finish_idle` low (340 cycles) is used above.

## 7 Beside 600 Mb/s of recording

The top-level case `tests/cases/top/busiest_recording.case` (`make top-busiest`,
outside CI) runs the whole design at the busiest setting with the recorder at
600 Mb/s: D = 2, 48 slots recorded at 8 bits, 51 slots into the detector at N = 256,
P = 1, CONTROL bit 1 clear. It needs its own build with a simulation second of 311,808
converter samples, which gives 1,218 outputs at D = 2 (4 N + 194), so the partial
block holds the production second's 194 samples. The simulation second lasts 1.559 ms
of run time and holds five pages of 51 reports, 163,565 reports a second of run time,
more than the production second's 155,652. 1.4 simulation seconds were driven, with
the recorder enabled 2 ms of simulation second after the first 1PPS, because 48 slots
at 8 bits exceed the payload limit at D = 1. The run took about 90 s. The checks
compare every sample packet and report with the model and count missing sequence
numbers and instants, and the detector's OVERRUNS and the recorder's OVERRUNS and LOST
must read 0 at 1.38 s. The arm of second 1001 sends a burst of 64 tracking records
while the partial block's page is read, so that page's reports wait behind the burst.

| RTL | Detector OVERRUNS | REPORTS, on the wire | Recorder OVERRUNS, LOST | Payload, drops | Reports equal to the model | Result |
|---|---|---|---|---|---|---|
| ce0ba18 (release) | 1 | 204, 204 | 0, 0 | 598.93 Mb/s, none | not compared (eight-word reports) | fail |
| 7ac8e2e | 0 | 255, 255 | 0, 0 | 598.93 Mb/s, none | 255 of 255 | pass |

On the release RTL the page before the partial block overruns, as in section 2, and
the 51 reports of the partial block are lost. On 7ac8e2e all five pages of second 1000
report every slot. The partial block's page is read while the burst of second 1001 is
sent, so its reports left from 183 us to 339 us after the partial block ended, against
33 us to 215 us after its block for an ordinary page. The detector's report queue
holds four words and the recorder's report FIFO eight reports, so the finishing step
waits on `report_ready` once eight reports are queued. No overrun followed, because
that page is read in the whole block 0 of the next second. The blocks of every slot that straddle
the switch are dropped (the detector section, switches) in the model and the design
alike, so block 0 of second 1001 gives no report. The run on 7ac8e2e used the
top-level compare of 7ac8e2e with the report length check changed from 8 to 12 words
by hand, because that change was not yet committed beside the RTL.

```
PASS   rates        0.0034 to 1.3934 s: 169 packets, payload 598.93 Mb/s, detector 39.843 Msps, SRAM A 53%, SRAM B 23%, no drop
PASS   packets      169 packets, 1690 instants, 81120 slot samples equal to the model
PASS   reports      255 reports equal to the model (221 above and 34 below threshold), periods from second 1000 index 0
```

The transmitter's load in the production second follows from the frame sizes that the
run shows (1,050 and 106 bytes with FCS, 20 byte times more for preamble and gap). The
table below gives it.

| Traffic | Frames a second | Byte times a frame | Load |
|---|---|---|---|
| Sample packets, 48 slots at 8 bits, D = 2, 10 instants of 96 bytes a packet | 78,125 | 1,070 | 668.8 Mb/s |
| Reports, 12 words (48 bytes, 12-byte report header, UDP, IP, Ethernet) | 155,652 | 126 | 156.9 Mb/s |
| Sum | | | 825.6 Mb/s |
| Left for control answers and tracking records | | | 174.4 Mb/s |

The payload of 600 Mb/s and the reports take 82.6% of the link. Tracking records have
precedence over reports, so a burst of 64 records at a switch (110 byte times each)
holds the reports back for about 64 x 110 / 0.331 = 21,300 byte times (170 us), with
0.331 the share of the link left by the samples. Bursts come at a 1PPS, while the
partial block's page is read, and that page has a whole block's time. The run shows
such a burst with no overrun and no report lost, in a run-time second that carries 5%
more reports than the production second. The page's last report left 339 us after
its block ended, 11 us after the next block ended, so the margin there is small.

Not run: the production second at the top level, control traffic during the run, a
switch burst that meets a page ending the periods of every slot with rate steps
(CONTROL bit 1 set), and P greater than 1.

## 8 Detector of 2aeba5a

The same target was run on 2aeba5a, which adds to 7ac8e2e the leaner measurement unit
and its timing change (the CORDIC's half turn decided a cycle ahead). Every case passes, with every report word,
update and SRAM B word equal to the model's. The figures are listed below.

| Case | OVERRUNS | Worst page, before whole / before partial block | Finishing step, worst | Reports | Result |
|---|---|---|---|---|---|
| busiest_post | 0 | 17,060 of 24,576 / 16,821 of 18,624 | 343 (rate step), 304 (frequency step) | 714, 0 updates late | pass |
| busiest_reports | 0 | 15,763 / 15,763 | 307 | 2,142 (51 x 42 blocks) | pass |
| busiest_noise | 0 | 15,763 / 15,763 | 307 | 2,142 | pass |
| planted_pace | 23 | 22,186 of 12,288 | 306 | 969, 1,173 lost | fails, as it must |

```
busiest_post
tb_detector: busiest: OVERRUNS 0 (0 pulses), reports 714, 0 of the model's lost, 0 of 714 updates late
tb_detector: busiest: slot cycle 330.4 mean, 343 most, over 700 slots: bins 265.0, to the peak 15.5, peak waiting 48.8, to the next block 1.0
tb_detector: busiest: finishing step, rate step: 663 reports, at most 343 cycles, mean 332
busiest_reports
tb_detector: busiest: 4 pages before a partial block, worst 15763 of 18624 cycles (84%): ...
```

A slot now takes its bins and the wait for a pending peak, not the bins and the whole
step, so the page before a partial block keeps 1,803 cycles (10%) with rate steps in
every slot. The top-level case of section 7 was not run again on this RTL.
