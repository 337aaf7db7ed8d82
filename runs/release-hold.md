<!-- ======================================================================= -->
<!-- release-hold.md : setup and hold between outputs of one PLL            -->
<!-- ======================================================================= -->

# Setup and hold between related clocks

Run: `make related-hold RELATED_SKEW=0.1` on the crossings of the netlist of b16d98c and
run 13, floorplan set B, seed 5 (runs/top-pnr), scripts of commit e753b41, nextpnr
0.11.1. Seed 4 of the same run was worked out the same way.

## Cause

nextpnr 0.11.1 gives the delay between two outputs of one PLL the wrong sign, so the
setup and hold that it reports between chan and dsp, between tx and ctrl, and against
tx90 cannot be taken as they stand. Its log of seed 5 lists only maximum delays for these
pairs (`Max delay posedge $glbnet$chan_clk -> posedge $glbnet$dsp_clk : 3.15 ns`, a reset
path) and reports no hold violation anywhere.

## Method

`flow/related_hold.py` takes the reference frequencies from the FREQUENCY constraints,
the period and phase of every PLL output from the EHXPLLL settings in `system_unit.sv`,
and finds, over the common period of each pair, the
shortest time from a launching edge to the next capturing edge (setup window) and from
the last capturing edge at or before it (hold window). Each path between the pair then
takes its data delay from the routed walk of `crossing_bounds.py` (earliest and latest),
the clock arrival of both registers (0.15 ns from every PLL output to its global buffer,
the primary network at no delay as nextpnr times it), an assumed skew of 0.1 ns between
the two primary nets, and the setup and hold of the slice register from the speed
grade 7 timing database (DI hold 0.268 ns, M hold 0.269 ns, setup 0). A path into
anything but a synchronizer must show a positive margin on both, or the target fails.

The windows are listed below.

| Launch | Capture | Setup window, ns | Hold window, ns |
|---|---|---|---|
| chan | dsp | 3.333 | 0 |
| dsp | chan | 3.333 | 0 |
| ctrl | tx | 4.000 | 0 |
| tx | ctrl | 4.000 | 0 |
| tx | tx90 | 2.000 | 6.000 |
| mem | mem capture | 6.562 | 0.938 |

## Result

Every register path between two outputs of one PLL is received by a synchronizer, so
all of them are asynchronous by design and are bounded in runs/release-cdc. No register
path joins tx90 or mem capture to another clock: each drives only the ODDRX1F of a
forwarded clock (RGMII TXC, the SRAM clocks), whose relation to the data is in the
interface budgets. The margins of the timed paths come out positive even so, listed
below for seed 5 (seed 4 in brackets).

| Launch | Capture | Kind | Bits | Setup, ns | Hold, ns |
|---|---|---|---|---|---|
| chan | dsp | Gray pointer | 12 | 1.872 [1.898] | 0.337 [0.337] |
| chan | dsp | Held bus (selection mask and second) | 72 | 1.360 [1.412] | 0.337 [0.346] |
| chan | dsp | Two-flop synchronizer | 1 | 1.895 [1.929] | 0.719 [0.679] |
| dsp | chan | Gray pointer | 12 | 1.840 [1.833] | 0.408 [0.475] |
| dsp | chan | Two-flop synchronizer | 1 | 1.846 [1.924] | 0.739 [0.684] |
| ctrl | tx | Gray pointer | 20 | 2.302 [2.305] | 0.343 [0.482] |
| tx | ctrl | Gray pointer | 36 | 2.086 [2.049] | 0.476 [0.346] |

The FIFO words (288, 512 and 256 bits) and the resets (9, 9, 18 and 15 bits) between
these pairs are not timed as paths, for the reasons given in the clocks section.

```
    chan -> dsp      setup window 3.333 ns, hold window 0.000 ns
    chan dsp      Gray pointer                                      12   1.872   0.337  lanes.g_crossing[1].lane_fifo.write_gray_sync1_TRELLIS_FF_Q_5.
    chan dsp      bus held by its source, qualified by a synchro    72   1.360   0.337  lanes.g_lane[1].lane.select_clear_LUT4_Z_C_LUT4_Z_1_D_LUT4_Z_2
      tx -> ctrl     setup window 4.000 ns, hold window 0.000 ns
      tx ctrl     Gray pointer                                      36   2.086   0.476  network.control_fifo.read_gray_sync1_TRELLIS_FF_Q_4.DI
```

`make bounds-selftest` runs the script on a test pair (`flow/tests/related_pair.*`): a
Gray pointer with 0.12 ns of data delay, whose hold of -0.148 ns is allowed because a
synchronizer receives it, and a bare path with 1.1 ns, which passes. With the bare path
cut to 0.12 ns (`related_short.delays.json`) the script fails:

```
related_hold: chan -> dsp: pair.bare_launch -> pair.bare_capture.DI setup 3.133 ns, hold -0.148 ns
bounds-selftest: the short bare path fails, as it must
```

## Not checked

* The hold margins of 0.34 ns rest on the primary network, which nextpnr gives no
  delay. They hold for a skew between two primary nets of up to 0.43 ns, which no
  document available to the project bounds.
* The dividers of one PLL are taken to start together, so the phases are exactly those
  of the settings. The PLL's own jitter is not included.

## Run 17, seed 2

`make related-hold BUILD=build/s18 CDC_ROUTE=build/pnr18/G2` on the route of run 17,
seed 2 (netlist of 70e181e) found again that every register path between two outputs of
one PLL ends in a synchronizer. The smallest margins are a setup of 1.196 ns (the
selection mask held from chan into dsp) and a hold of 0.337 ns (the same bus, and the
Gray pointer of the tx setting FIFO), with the skew of 0.1 ns between primary nets
assumed as before.

## Run 23, seed 1

`make related-hold BUILD=build/s26 CDC_ROUTE=build/pnr26/G1` on the route of run 23,
seed 1 (netlist of 7adf1f5, every clock met): every register path between two outputs of
one PLL ends in a synchronizer or a Gray pointer. The smallest setup is 0.963 ns (the
selection bus held from chan into dsp) and the smallest hold 0.337 ns (lane 0's FIFO
Gray pointer from dsp into chan), with the skew of 0.1 ns between primary nets assumed
as before.

## 32ad263, run 24 seed 4

`make related-hold` on run 24 seed 4: every register path between two outputs of one PLL
ends in a synchronizer; the smallest setup is 1.108 ns (the selection bus held from chan
into dsp) and the smallest hold 0.343 ns (the control FIFO's Gray pointer from ctrl into
tx), with the assumed 0.1 ns of primary-net skew.

## fcd7e5d, run 25 seed 4

`make related-hold BUILD=build/s28 CDC_ROUTE=build/pnr28/G4` on run 25 seed 4, the
committed seed: every register path between two outputs of one PLL ends in a
synchronizer. The smallest setup is 1.398 ns (the selection bus held from chan into
dsp) and the smallest hold 0.337 ns (the same bus, and the control length FIFO's Gray
pointer from ctrl into tx), with the assumed 0.1 ns of primary-net skew.

## f4499f2, run 29 seed 5

`make related-hold` on run 29 seed 5 of the final netlist, before the committed seed had
finished routing: every register path between two outputs of one PLL ends in a
synchronizer, setup 1.352 ns and hold 0.337 ns at least, with 0.1 ns of primary-net
skew assumed.

```
chan dsp  bus held by its source, qualified by a synchro  72  1.352  0.337
ctrl tx   Gray pointer                                    20  2.497  0.337
```

On run 29 seed 4, the committed seed: every such path ends in a synchronizer, setup
1.037 ns at least (the selection bus held from chan into dsp) and hold 0.346 ns at least
(the control FIFO's Gray pointer from tx into ctrl).

```
chan dsp  bus held by its source, qualified by a synchro  72  1.037  0.476
tx ctrl   Gray pointer                                    36  2.355  0.346
```

## 5d7b5da, run 30 seeds 4, 5 and 6

`make related-hold` on the clean-clone routes of run 30: every register path between
two outputs of one PLL ends in a synchronizer. Seed 5: setup 1.467 ns and hold 0.337 ns
at least (the selection bus held from chan into dsp). Seed 6: setup 1.292 ns at least
(the chan-down synchronizer from chan into dsp) and hold 0.337 ns at least (the control
FIFO's Gray pointer from ctrl into tx). The committed seed 4: setup 1.112 ns at least (the
selection bus held from chan into dsp) and hold 0.475 ns at least (a lane FIFO's Gray
pointer from dsp into chan). 0.1 ns of primary-net skew is assumed.

```
seed 5  chan dsp  bus held by its source, qualified by a synchro  72  1.467  0.337
seed 6  chan dsp  two-flop synchronizer                            2  1.292  0.966
seed 6  ctrl tx   Gray pointer                                    20  2.297  0.337
seed 4  chan dsp  bus held by its source, qualified by a synchro  72  1.112  0.483
seed 4  dsp chan  Gray pointer                                    12  1.758  0.475
```

## 6345327, run 32 seed 7

`make related-hold` on run 32 seed 7: every register path between outputs of one PLL ends
in a synchronizer, related-clock setup 1.402 ns and hold 0.337 ns at least (0.1 ns of
primary-net skew assumed).
