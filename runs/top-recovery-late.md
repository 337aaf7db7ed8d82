# Top-level recovery after a late reset

Run: `make BUILD=<folder> TOP_TIMEOUT=3600 <folder>/top/cases/<case>/passed` for the four
cases below, two side by side, on the simulation build of eb27dc5 with the two new case
files and the changed recovered check added (not committed). The build was made from an
export of eb27dc5, because the working tree then held uncommitted RTL changes. The model
(model/olr/top.py) is that of eb27dc5, unchanged.

The lanes section bounds recovery by ctrl cycle D - 2,048. The simulation build has
SAMPLES_PER_SECOND = 320,000, so its second lasts 1.6 ms, and the limits follow from the
50 MHz ctrl clock as listed below.

| Figure | Ctrl cycles | Fraction of the second |
|---|---|---|
| Nominal ctrl cycles in a second | 80,000 | 1 |
| Flag deadline D (seven eighths) | 70,000 | 0.875 |
| Recovery arm limit D - 2,048 | 67,952 | 0.8494 |
| Reset of the late cases, asserted to released | 68,400 to 68,500 | 0.855 to 0.856 |

recover_late_reset follows recover_chan_reset with its chan reset moved from 1.45 s to
1.855 s, and recover_late_dsp_reset follows recover_dsp_reset (D = 2) with its dsp reset
moved the same way. Each has its own seed and 1PPS phases. Both resets last 2 us and are followed by an access in the first cycle
after the release. No predict is armed after them. The reset lies 448 cycles past the limit
and 1,600 before D, so a scheduler that armed the kept table past the limit would still
finish staging (under 1,000 cycles) before D and flip at 1002. By the lanes section no
recovery arm starts in 1001, the kept table is stepped and armed by itself in 1002 and
flips at 1003, so second 1002 is recorded with every slot invalid. Register reads in 1002
expect the effect second 1001, no recovery taken and status bit 7 (recovery arm
outstanding) set. Reads at 3.3 s expect the effect second 1003, one recovery taken and bit
7 clear.

The recovered check took its window from the epoch that follows a reset. It now takes
the recovery epoch of the model (a dsp reset that ends, or a chan reset that begins, at
or past D - 2,048 costs a second, which the model already applied to the packets). For a
late reset it also requires at least one sample packet in the lost second and every one
of them to carry all recorded slots invalid.

## Results

The verdicts are listed below.

| Case | Reset | packets | Second 1002 | Valid again | Wall time |
|---|---|---|---|---|---|
| recover_chan_reset | chan at 1.45 s | 350, 176,088 slot samples equal to the model | 119 packets, all valid | 1002 | 394 s |
| recover_dsp_reset | dsp at 1.45 s, D = 2 | 173, 87,192 | 59 packets, all valid | 1002 | 403 s |
| recover_late_reset | chan at 1.855 s | 398, 200,400 | 119 packets, all 24 slots invalid | 1003, from index 19 | 428 s |
| recover_late_dsp_reset | dsp at 1.855 s, D = 2 | 197, 99,288 | 59 packets, all invalid | 1003, from index 24 | 421 s |

Every check of the four cases passes. The late cases come back one second after their
early counterparts. The index is that of the first packet in 1003 without an invalid
slot. In the chan case it is the first packet to begin in 1003, because the packet before
it spans the epoch and carries the invalid flags of its 1002 instants. The lines below are
from report.txt of recover_late_reset.

```
PASS   access       7 accesses answered, 6 read values as expected
PASS   chan         4 losses of the channelizer input, each explained and back on time
PASS   packets      398 packets, 8350 instants, 200400 slot samples equal to the model
PASS   recovered    valid again from the recovery epoch after each of 1 resets, second 1002 lost to a late reset (119 packets, all slots invalid)
recover_late_reset: passed
```

In recover_late_dsp_reset the decimator reads D = 2 in force with both lanes in sync in
the lost second, the one packet of 1003 that carries invalid slots (index 3) holds filter
memory from 1002, and the register reads are those of the chan case. Two earlier runs of
the late cases, on a build of the same RTL, gave the same figures.

## Spoiled inputs

The compare of each late case was repeated on the same simulation with spoiled inputs.
The model rules were replaced in the compare process only, and model/olr/top.py was not
edited. The outcomes are listed below.

| Spoiled input | recover_late_reset | recover_late_dsp_reset |
|---|---|---|
| `--corrupt` | fails epochs, access, packets, recovered | fails the same four |
| Model returns the kept table at 1002 | fails packets (57,563 problems), recovered (114 of 166 packets invalid from 2.05 s) | fails packets (27,226), recovered (57 of 83) |
| Model returns it at 1004 | fails packets (57 problems), recovered (53 packets of the lost span valid) | fails packets (27), recovered (26) |
| Invalid flags of one recorded packet of 1002 cleared | fails packets, recovered (1 of 119 packets valid) | fails packets, recovered (1 of 59) |
| Each expected register read inverted under its mask, one at a time | fails access, 6 of 6 | fails access, 7 of 7 |

## Not run

A dsp reset that begins before the limit and is released past it was not run. The kept
table section lets such a release make the coming epoch when staging still ends before D,
while the resets paragraph of the lanes section, and the model, give the epoch after, so
the specification must settle that case before a test can hold it. A chan reset that
begins before the limit and ends after it, a release between D and the epoch, a late
recovery after a reference outage and any late case on the production build were not run
either. The late cases are not in the CI list. sim-full picks them up.
