<!-- ======================================================================= -->
<!-- field-upgrade-baseline.md : release 1.0 figures of detector and network -->
<!-- ======================================================================= -->

# Release 1.0 figures of the units that the field upgrade changes

The field upgrade (carrier phase and amplitude in every detection report) may grow the
detector and the recorder by under a tenth each, in TRELLIS_COMB, DP16KD and MULT18X18D
(the architecture, section on the field upgrade). This record gives the release 1.0
figures of both units, from the out-of-context synthesis and packing of each unit
alone, so that the upgrade is measured the same way.

## 1 Runs

Both targets were run in a clean clone of ea7c968 (release 1.0) with Yosys 0.69 and
nextpnr-ecp5 on seed 1:

- `make ooc-detector DET_SEEDS=1`: the detector unit with both SRAM controllers and their
  pins, in the wrapper tb/detector/detector_ooc.sv, hierarchy kept;
- `make ooc-net NET_SEEDS=1`: the network unit (recorder, MAC, control engine, register
  bus and flash controller) without its I/O cells.

Yosys gives the cell counts and nextpnr the packed TRELLIS_COMB and TRELLIS_FF counts.

## 2 Figures

The figures of release 1.0 are listed below.

| Figure | Detector | Network unit |
|---|---|---|
| LUT4 (Yosys) | 11,047 | 7,179 |
| CCU2C (Yosys) | 2,314 | 923 |
| TRELLIS_DPR16X4, LUT RAM (Yosys) | 327 | 224 |
| Flip-flops (Yosys / nextpnr) | 11,582 / 11,320 | 6,114 / 6,114 |
| TRELLIS_COMB (nextpnr) | 18,691 | 10,891 |
| DP16KD | 35 | 10 |
| MULT18X18D | 20 | 0 |
| Clocks, seed 1 (MHz) | dsp 95.27, mem 162.15 | tx 163.35, rx 185.67, ctrl 88.61, dsp 101.53 |

Report lines:

```
detector   Info:         TRELLIS_COMB:   18691/  83640    22%
detector   Info:               DP16KD:      35/    208    16%
detector   Info:           MULT18X18D:      20/    156    12%
network    Info:         TRELLIS_COMB:   10891/  83640    13%
network    Info:               DP16KD:      10/    208     4%
```

## 3 Allowance

The architecture gives the detector's release figure as 18,595 TRELLIS_COMB, the figure of
fd1415e in the detector section's resource table, and from it an allowance of 1,859. The
release itself packs to 18,691, because the finishing step and the writer changed after
fd1415e. The smaller allowance is kept, so the upgraded detector may reach at most
18,691 + 1,859 = 20,550 TRELLIS_COMB, 38 DP16KD and 21 MULT18X18D. A tenth of the
network unit is 1,089 TRELLIS_COMB, under one DP16KD and no MULT18X18D, so the upgraded
network unit may reach 11,979 TRELLIS_COMB and must keep 10 DP16KD and no multiplier.

The whole design of release 1.0 is listed in the specification's resource table
(183 DP16KD, 118 MULT18X18D).

## 4 Not run

Only seed 1 was placed for each unit, for the clock figures. The unit's logic count does
not depend on the seed.
