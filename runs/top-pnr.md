# Whole-design place and route

Every run below is the whole design synthesized by `make synth` (Yosys 0.69,
`synth_ecp5 -nowidelut`) and placed and routed by `flow/pnr.sh` (nextpnr-ecp5 0.11.1,
`--85k --package CABGA554 --speed 7`, the constraints file of the pin plan, no
allow-fail or allow-unconstrained option). Figures are copied from the runs' logs and
report files, which are not kept.

## Run 1: DLLDELD refused (early1)

The first netlist held every unit but the detector, which was still an empty shell.
nextpnr stopped in packing after 23 s:

    Info: 	        TRELLIS_COMB:   55276/  83640    66%
    ERROR: cell type 'DLLDELD' is unsupported (instantiated as 'capture.g_io[0].io.clock_shift')

The DLLDELD bel exists in the device database, but the nextpnr-ecp5 packer has no
support for the cell. A one-converter test design gave the same error (runs/capture-io).
Fix: the capture clock path lost its DLLDELD and DDRDLLA. The pair clock drives the edge
clock directly and every input DELAYF starts a quarter of a bit late. The same runs
showed that ecppack refuses the LVDS25 input standard, so the pin plan now uses LVDS.

## Run 2: routing failed on the constant net (early2)

To see the timing of the rest before the capture unit changed, the DLLDELD cells of the
run 1 netlist were replaced by wires with a Yosys `techmap` in the run folder (not a
flow change). Placement with the static placer took 688 s on a loaded machine, and the
placer's estimate was:

| Clock | Target MHz | Estimate MHz |
|---|---|---|
| chan_clk | 100 | 57.72 |
| dsp_clk | 75 | 47.03 |
| tx_clk | 125 | 77.72 |
| rgmii_rxc | 125 | 105.27 |
| mem_clk | 133.33 | 307.50 |
| ctrl_clk | 50 | 60.16 |
| cap_clk[0..3] | 100 | 119.16 to 147.60 |

Router1 then worked for 40 minutes and failed:

    Warning: Failed to find a route for arc 699 of net $PACKER_GND_NET.
    ERROR: Routing design failed.

The decimator tied unused multiplier inputs to zero in that netlist, which its own
out-of-context run had also failed to route. The decimator has since left them open,
as the channelizer and lanes already did. The next netlist has constants only on the
control pins of the multipliers (CE, CLK, RST, SIGNED, SOURCE). Router2 replaces router1
in `flow/pnr.sh` from here on, because router1 needed 40 minutes for 245,000 arcs.

## Run 3: conflicting clocks in the SRAM data pads (s2)

With the capture and decimator changes, packing stopped:

    ERROR: IOLOGIC 'detector.sram_b.ctrl.g_data[9].pad$IOL' has conflicting clocks 'mem_clk' and 'mem_capture_clk'

An I/O cell of the device has one clock for its input and output registers, so a data
pad cannot hold its output register on `mem_clk` and its capture register on the
capture phase, as the plan had it. Fix: every SRAM pad register runs on `mem_clk`, and
the forwarded SRAM clock leaves from an ODDRX1F on the PLL output instead, 0.9375 ns
ahead of `mem_clk`. The budget in the detector section balances the write setup, read
setup and read hold margins at about 0.9 ns under the assumed figures, and the SRAM
testbench passes at the new phase and fails 2.5 ns off it.

## Runs 4 to 7: placement figures and a route that does not converge

With every unit at full size the netlist of run 6 (commit 1103a4c) holds 35,735 LUT4,
8,938 CCU2C, 1,189 LUT RAM cells, 49,785 flip-flops, 161 DP16KD and 118 MULT18X18D.
nextpnr packs it into 64,551 of 83,640 TRELLIS_COMB (77%). The placer's estimates of the
runs were as follows (MHz, estimate after placement, before routing).

| Clock (target) | run 4, s3 static | run 4, s3 heap | run 5, s4 static | run 6, s5 static |
|---|---|---|---|---|
| chan (100) | 79.0 | 80.9 | 62.0 | 63.2 |
| dsp (75) | 76.7 | 70.4 | 41.2 | 50.8 |
| mem (133.33) | 85.5 | 68.4 | 73.8 | 83.9 |
| tx (125) | 80.3 | 97.1 | 103.4 | 78.6 |
| rx (125) | 107.5 | 130.3 | 114.5 | 105.1 |
| ctrl (50) | 63.5 | 70.4 | 48.7 | 61.8 |
| cap0 to cap3 (100) | 109 to 143 | 143 to 189 | 108 to 164 | 78 to 153 |

The s4 and s5 netlists add the detector's FFT, corner turn and accumulation, which the
s3 netlist did not have. No route finished. Router2 reduced its overuse slowly (run 4:
1,078 overused wires after 37 iterations and two hours; run 6: 18,847 after 9
iterations), and router1 on run 5 still had 283,000 arcs to route after 37,000
iterations. The runs were stopped. The placer's estimates give no critical path, so the
paths behind the in-context figures are not known; the units meet their clocks out of
context (runs/*-ooc), so the loss lies between the units and in the congestion.

The router's congestion map of run 5 (HEATMAP=1) showed demand spread over the whole die
with its peak in the middle columns, where the units meet. The most congested nets were
a pipeline enable of the detector's accumulator (890), the decimator's reset (871), the
constant nets (653 and 571) and the write enables and read multiplexers of the
tracking-record queues of the top level (555, 535, 414), which held two 64-word queues
of 201 bits in LUT RAM.

Fixes made from these runs, whose effect is not yet measured by a finished route:

| Cause | Fix | Commit |
|---|---|---|
| 201-bit LUT RAM queues and their read multiplexers in the middle of the die | queues in block RAM through the dual-clock FIFO with one clock | 3e200d9 |
| Units far apart with their buses routed in one cycle | two register stages on chan_in, sub, mix, dec and the decimation factor | 43dd4b2 |
| Equal reset synchronizers of SRAM A and SRAM B merged into one net across the die | synchronizers kept as their own instances (`read_slang --keep-hierarchy`) | 1103a4c |
| Annealing refinement took most of each placement | parallel refinement engine; run 7's log shows that the static placer ignores the option and still anneals, so it gained nothing | a99727f |

## Run 7: four seeds of the netlist of 1103a4c

Run 7 placed the netlist of 1103a4c on seeds 1 to 4 side by side (router2 on seeds 1, 2
and 4, router1 on seed 3). The placer's estimates were as follows (MHz).

| Clock (target) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| chan (100) | 68.8 | 61.7 | 71.1 | 70.7 |
| dsp (75) | 50.5 | 50.0 | 55.4 | 50.8 |
| mem (133.33) | 76.6 | 82.9 | 77.0 | 62.1 |
| tx (125) | 95.6 | 102.5 | 65.1 | 106.5 |
| rx (125) | 96.4 | 136.6 | 134.0 | 111.7 |
| ctrl (50) | 61.3 | 61.0 | 64.9 | 68.1 |
| cap0 (100) | 134.6 | 94.9 | 117.9 | 89.6 |
| cap1 (100) | 79.5 | 67.7 | 66.7 | 93.8 |
| cap2 (100) | 124.5 | 151.1 | 123.5 | 158.0 |
| cap3 (100) | 112.6 | 175.3 | 124.3 | 155.8 |

The register stages and the block-RAM queues did not lift chan, dsp or mem. The capture
clocks vary from seed to seed between 67 and 175 MHz, while every capture domain reaches
153 MHz or more out of context, so the placer does not keep each capture's logic next to
its I/O cells. None of the four routes finished before the session had to end: after 9
iterations router2 on seed 2 still had 15,766 overused wires, and router1 on seed 3 had
252,550 arcs left after 91,000 iterations. The runs were stopped, and no critical path
of the whole device is known.

A placement of the same netlist with the heap placer (seed 1, no route) is drawn in
top-pnr-run7.png by unit. It shows what the estimates suggest: channelizer 0 sits at the
lower left, far from converter 0's bank at the upper left, the detector is split between
the upper left and the lower right around its two SRAMs with the FFT between them, the
capture logic is scattered over the top half away from banks 7 and 2, and the decimators
fill the middle of the left half.

## Run 8: the heap placement of run 7 routed, with congestion maps

The heap placement of run 7 (seed 1, netlist of 1103a4c, 1,042 s of analytic placement
and 821 s of parallel refinement) was loaded again with `--no-pack --no-place` and
routed twice, by router2 with its congestion maps and by router1. Its estimates were
chan 69.3, dsp 64.9, mem 82.5, tx 101.8, rx 143.5, ctrl 84.2 and cap 137.8 to 213.2 MHz,
better than the static placements, but it used more wire, and neither route finished.

| Router | Progress | Static placement of run 7 |
|---|---|---|
| router2, iteration 1 | 105,309 overused of 1,293,046 wires | 91,740 of 1,196,235 (seed 2) |
| router2, iteration 8 | 25,299 overused | 16,624 |
| router2, iteration 10 | 25,572 overused, rising again; stopped | 15,451 |
| router1, 30 min | 182,764 arcs left after 304,000 iterations | 252,550 left after 91,000 |
| router1, 2 h 37 min | 57,349 arcs left after 851,000 iterations; stopped | |

The placement had filled multiplier row 34 (52 of 52) and block RAM rows 22 and 70
(52 of 52 each), while multiplier row 58 held 24 and block RAM rows 46 and 82 held 29
and 28. The congestion map of the first iteration shows bright lines along multiplier
rows 34 and 10 (top-pnr-run8-heat.png). Summed over the nets of each unit, the
channelizers held 109,542 of the 371,089 overuse counts of that iteration, mostly on
their multiplier nets (rotations, split products), then the decimators (60,285), the
detector's accumulator (53,159) and the lanes (29,286). The single nets with the most
overuse were the constant nets (1,867 and 539), the dsp reset (715), the FFT enable
(637) and the slot position bits of the lane inputs (up to 573), which address the
lanes' distributed-RAM tables.

After eight iterations the remaining overuse lay in two spots: a 17 by 17 tile window
around (40, 40) that held 2,599 decimator cells, and the network's control engine and
setting FIFO around (70, 75). The decimators then held 16,448 of the 52,530 counts,
the channelizers 6,698, the lanes 5,203 and the accumulator 4,705.

The fixes of commit 3dc1627 follow from this run.

| Cause | Fix |
|---|---|
| dsp reset (6,725 LSR loads), FFT enable (3,602 CE loads), ctrl reset (2,938) and chan reset (1,576) on general routing, each behind a LUT inverter | each leaves its flip-flop through a DCCA onto one of the four free primary clock nets; active-low resets reach the slice LSR through its inverter (LSRMUX = INV) instead of a LUT |
| multiplier row 34 and block RAM row 22 full | floorplan (flow/floorplan.py): each channelizer and its converter's capture logic in a quarter of the upper half, beside its pins, with 20 of the 24 to 28 multipliers and block RAMs of that quarter's rows; the other 38 multipliers in row 58 |
| decimators packed in the middle of the die | floorplan set B also keeps the decimators in the lower half |

## Run 9: globals and floorplan, six runs of the netlist of 3dc1627

The netlist of 3dc1627 (four DCCA nets, LSR inverters, 64,455 TRELLIS_COMB after
packing) was placed by the static placer six times side by side: floorplan set B on
seeds 1 and 2 with router2 and on seed 3 with router1, set A on seed 1 with router2 and
seed 2 with router1, and no floorplan on seed 1 with router2 as the control. The
placer's estimates (MHz) did not improve on run 7.

| Clock (target) | B1 | B2 | B3 | A1 | A2 | none |
|---|---|---|---|---|---|---|
| chan (100) | 63.5 | 59.0 | 59.6 | 70.8 | 75.0 | 66.1 |
| dsp (75) | 53.1 | 44.7 | 49.9 | 45.1 | 47.4 | 45.7 |
| mem (133.33) | 79.1 | 68.4 | 82.5 | 67.1 | 64.7 | 82.5 |
| tx (125) | 89.0 | 112.5 | 97.7 | 80.9 | 93.2 | 77.3 |
| rx (125) | 117.3 | 137.7 | 121.2 | 183.6 | 128.5 | 121.0 |
| ctrl (50) | 59.2 | 56.8 | 62.0 | 65.5 | 60.2 | 61.8 |
| cap0 to cap3 (100) | 100 to 172 | 113 to 133 | 107 to 153 | 91 to 187 | 97 to 160 | 92 to 161 |

The floorplan cut the placer's wirelength from 690,439 (no floorplan) to 514,739 to
541,464, and router2 cleared overuse much faster with it: after eight iterations set B
had 6,205 and 8,214 overused wires, set A about 12,000 and the control 21,264. Router2
still did not finish. Its lowest counts were 997 (B2, iteration 22) and 3,918 (B1,
iteration 17), after which the overuse grew again on every run (B2: 7,286 at iteration
49), so the router2 runs were stopped. The congestion maps of B1 (top-pnr-run9-heat.png)
show the overuse that could not be cleared right of the middle of the die, from block
RAM row 46 at x = 75 down to (65, 75). The nets there belong to the dechirp lanes
(4,980 of 20,798 overuse counts at iteration 30), the decimators (4,195), the
channelizers (2,414), the tracking-record queues (1,623) and the recorder. Router1 did
better on this placement: seed 3 of set B came down to 390 unrouted arcs after 453,000
iterations (2,500 s) and then stalled (111 arcs left after 4,978 s, when it was
stopped), and set A came down to 19,292 after 505,000 and finished (below).

### The first finished route: set A, seed 2, router1

Router1 finished the route of set A on seed 2 after 553,485 iterations (3,304 s, 280,953
arcs), 1 h 28 min after the start, and wrote its configuration. This is the first whole
route of the design. Its figures after routing:

| Clock | Target MHz | Routed MHz | Result |
|---|---|---|---|
| cap_clk[0] to cap_clk[3] | 100 | 139.9, 149.8, 136.5, 157.8 | met |
| chan_clk | 100 | 89.36 | missed |
| dsp_clk | 75 | 69.06 | missed |
| mem_clk | 133.33 | 87.49 | missed |
| tx_clk | 125 | 124.69 | missed |
| rgmii_rxc | 125 | 139.02 | met |
| ctrl_clk | 50 | 77.12 | met |

nextpnr reported no hold violation. The device use was 64,455 of 83,640 TRELLIS_COMB
(77%), 49,606 TRELLIS_FF (59%), 1,189 TRELLIS_RAMW, 161 of 208 DP16KD, 118 of 156
MULT18X18D, 178 I/O, 3 of 4 PLLs and 16 of 16 primary clock nets. ecppack packed the
configuration into a compressed bitstream of 1,699,105 bytes in 7 s (not kept). The
placement is drawn in top-pnr-run9-placement.png.

The critical paths show what limits each missed clock:

```
dsp  14.48 ns: accumulator token queue -> enable decision, (124,42) -> (90,44) -> (32,75)
               -> (123,80), 1.71 ns logic, 12.77 ns routing
mem  11.43 ns: SRAM A response FIFO write reset synchronizer at (113,66) -> SRAM A read
               pipe at (18,19), 7.06 ns of one route
chan 11.19 ns: capture release logic (refused event, second known), 12 LUT levels
               between (102,12) and (76,12), 2.54 ns logic, 8.65 ns routing
tx    8.02 ns: track and control-length FIFO flags -> transmitter state, (13,51) ->
               (57,51) -> (6,55), 6.73 ns routing
```

The dsp and mem paths are placement: the accumulator spreads over the whole width of
the die, and a synchronizer of SRAM A's port sits 95 columns from the controller. The
chan path is logic depth in the capture unit's release logic, which out of context
meets 133 MHz with 0.1 MHz to spare (runs/capture-ooc). The tx path misses by 0.02 ns.

Fix: floorplan set C, which pairs each dechirp lane with the decimator lane it feeds
and gives each pair one half of the lower two thirds, so the two pairs and their
block RAM rows no longer meet right of the middle.

## Run 10: set C and a second route with set B (netlist of 131ae06)

The netlist of 131ae06 (the decimator's invalid data taken as zero, the selector's
cancel rule, the tx and FIFO timing changes) was placed with set C on seeds 1 to 3 and
with set B on seed 4. The static placer's strict legaliser did not finish on any of
the three set C runs within 30 minutes; set C's lane regions overlapped the regions of
channelizers 0 and 2 (y = 44 to 50), and so did the set D regions of the first try of
run 11, which stalled in the same step. The runs were stopped, and the floorplan now
keeps its regions apart.

Set B on seed 4, routed by router1, finished in 1,386 s of routing, less than half the
time of run 9's route:

| Clock | Target MHz | Placer estimate | Routed MHz | Result |
|---|---|---|---|---|
| cap_clk[0] to cap_clk[3] | 100 | 114.3 to 180.3 | 140.0 to 167.9 | met |
| chan_clk | 100 | 63.41 | 87.56 | missed |
| dsp_clk | 75 | 46.17 | 66.24 | missed |
| mem_clk | 133.33 | 74.20 | 112.52 | missed |
| tx_clk | 125 | 78.60 | 116.85 | missed |
| rgmii_rxc | 125 | 143.33 | 171.41 | met |
| ctrl_clk | 50 | 70.81 | 82.26 | met |

No hold violation was reported. The critical paths are those of run 9: the
accumulator's enable decision across the die ((112,81) to (16,55) to (115,73), 13.39 ns
of route in 15.10 ns), SRAM A's response FIFO write reset synchronizer at (114,25)
driving the controller's side at (10,16), the capture release logic (2.54 ns of logic,
8.88 ns of route) and the network's FIFO flags from (69,50) to (12,44). The placement
is drawn in top-pnr-run10-placement.png. The run folder records an exit status of 127,
which is not nextpnr's: flow/pnr.sh was edited while the run was going, and bash read
the rest of the changed file after nextpnr had ended normally. Scripts are no longer
edited while runs use them.

## Run 11: FFT enable copies (netlist of 90e8f75)

The netlist of 90e8f75 replaced the FFT enable's primary net by seven flop copies, one
per stage group, each its own keep_hierarchy instance. It was placed with set AD (seeds
1 and 2, regions kept apart), set A (seed 2) and set B (seeds 4 and 5, with the
floorplan script of run 10), all by the static placer, and with set AD by the heap
placer (seed 3). None of the five static placements left the strict legaliser, after
21 minutes for the first three and 10 minutes for the two set B runs, while the
netlists of 3dc1627 and 131ae06 had passed that step within a few minutes in runs 9
and 10, set B included. The runs were stopped and the enable copies taken out again
(04bac1d), so the FFT enable is on its primary net as in the routed runs. Which part
of the change stalls the legaliser was not found.

## Run 12: the netlist of 04bac1d, set B on two seeds

The netlist of 04bac1d (the FFT enable on its primary net again, and the detector's
zero-power fraction fixed) was placed with set B on seeds 4 and 5, set A on seed 2 and
set AD on seed 1, all by the static placer and routed by router1. Set AD, whose regions
no longer overlap, again did not leave the strict legaliser within 14 minutes and was
stopped, so the set D regions themselves stall it; set B is now the default of the flow.
Set A's route came down to 100 arcs after 5,481 s and was stopped there.
Both set B runs finished, with no hold violation reported:

| Clock | Target MHz | Routed, seed 4 | Routed, seed 5 | Result |
|---|---|---|---|---|
| cap_clk[0] to cap_clk[3] | 100 | 142.9 to 161.6 | 153.8 to 171.3 | met |
| chan_clk | 100 | 85.14 | 85.70 | missed |
| dsp_clk | 75 | 73.16 | 72.94 | missed |
| mem_clk | 133.33 | 109.27 | 111.11 | missed |
| tx_clk | 125 | 132.33 | 137.44 | met |
| rgmii_rxc | 125 | 165.67 | 161.97 | met |
| ctrl_clk | 50 | 80.16 | 82.63 | met |
| Router1 time | | 2,106 s | 1,669 s | |

Both runs used 64,455 of 83,640 TRELLIS_COMB, 49,618 TRELLIS_FF, 161 DP16KD and 118
MULT18X18D. ecppack packed seed 5's configuration into 1,693,217 bytes (not kept). Seed 5's placement is drawn in top-pnr-run12-placement.png. tx now meets
its clock on both seeds; its worst path on seed 5 is the report FIFO's block RAM read
(4.85 ns) and 2.42 ns of route. The other critical paths:

```
mem  seed 4  9.15 ns: mem reset flop (63,12) -> inverter (113,11) -> LSR of SRAM A's pad
                      registers along the top edge, (6,0): 8.38 ns of route
dsp  seed 4 13.67 ns: lane 1 crossing FIFO word -> lane 1 switch logic, 11.34 ns of route
dsp  seed 5 13.71 ns: detector reader slot (124,35) -> mask decision (103,71), 11.59 ns
                      of route
chan seed 5 11.67 ns: register bus request -> capture release logic, 2.54 ns logic,
                      9.13 ns of route
```

The mem path is now the reset of SRAM A's I/O registers, which spans the whole top
edge; the dsp paths are long routes between units and differ from seed to seed, 0.4 ns
short of 13.33 ns; the chan path is still the capture release logic.

## Run 13: SRAM pad registers without a reset (netlist of b16d98c)

The netlist of b16d98c, whose SRAM address, data, release and capture pad registers no
longer take the mem reset, was placed with set B on seeds 4 and 5 and routed by router1.
Both finished (2,341 s and 1,952 s of routing), with no hold violation reported:

| Clock | Target MHz | Run 12, seed 5 | Run 13, seed 4 | Run 13, seed 5 | Result |
|---|---|---|---|---|---|
| cap_clk[0] to cap_clk[3] | 100 | 153.8 to 171.3 | 148.9 to 172.7 | 150.4 to 168.8 | met |
| chan_clk | 100 | 85.70 | 78.38 | 94.70 | missed |
| dsp_clk | 75 | 72.94 | 69.04 | 70.38 | missed |
| mem_clk | 133.33 | 111.11 | 119.69 | 115.79 | missed |
| tx_clk | 125 | 137.44 | 144.51 | 133.12 | met |
| rgmii_rxc | 125 | 161.97 | 148.48 | 136.84 | met |
| ctrl_clk | 50 | 82.63 | 85.23 | 86.13 | met |

The run used 64,615 TRELLIS_COMB, 49,618 TRELLIS_FF, 161 DP16KD and 118 MULT18X18D,
and ecppack packed its configuration into 1,696,169 bytes (not kept). The pad reset is
off the mem path, which now starts at the write-side reset synchronizer of SRAM A's
response FIFO, placed at (117,19), 109 columns from the controller at (8,15) (7.34 ns of
route in 8.64 ns), as in run 9. The dsp path is the lane 1 crossing word to lane 1's
switch logic again (11.67 ns of route), and the chan path runs from the register bus
request through the capture trims (7.81 ns of route). The placement is drawn in
top-pnr-run13-placement.png. On seed 4 mem starts at the mem reset flop again, now
on the loads that keep the reset (7.59 ns of route), and chan falls to 78.38 MHz, so
the chan and dsp figures move by several MHz between seeds.

## Run 14: the committed seed on the netlist of b16d98c

Seeds 1, 2 and 3 of the netlist of run 13 were started with set B and router1, because
the release needs the committed seed (1) and runs 12 and 13 had used 4 and 5. Seeds 2
and 3 were stopped during routing to free the machine for run 15, whose netlist carries
the fixes of the next section. Seed 1 was stopped after 2,274 s of routing with 17,504
arcs still to route and 391 overused wires, against about 2,000 s for a whole route of
run 13. Its placement was the weakest of any set B run:

```
Info: HPWL after legalise: 626195.000000 (delta: 93179.062500)
Info: Max frequency for clock '$glbnet$dsp_clk': 44.70 MHz (FAIL at 75.00 MHz)
Info: Max frequency for clock '$glbnet$chan_clk': 61.76 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock '$glbnet$mem_clk': 88.68 MHz (FAIL at 133.33 MHz)
```

These are the placer's estimates before routing. No figure of this run is used elsewhere.

## Run 15: the first fixes at their causes (netlist of 2ff8274)

The netlist of 2ff8274 carries the first fixes that follow from run 13: a copy of each
capture register request at its own converter, SRAM mem resets from a synchronizer per
consumer, the hold queue deciding from flops, the lane crossing word registered in each
lane, register stages on the detector update and the tracking records, and an FFT
without a shared enable (the fourth DCCA is gone). It was placed with set B on seeds 1
to 4 and with set F on seed 1, and routed by router1, with the machine shared with
other jobs at a load of 22 to 32 on 15 cores. Seeds 1 and 2 finished:

| Clock | Target MHz | Run 13, seed 5 | Run 15, seed 1 | Run 15, seed 2 | Result |
|---|---|---|---|---|---|
| cap_clk[0] to cap_clk[3] | 100 | 150.4 to 168.8 | 149.75 to 166.81 | 146.50 to 178.83 | met |
| chan_clk | 100 | 94.70 | 88.28 | 82.54 | missed |
| dsp_clk | 75 | 70.38 | 69.34 | 70.45 | missed |
| mem_clk | 133.33 | 115.79 | 130.06 | 118.20 | missed |
| tx_clk | 125 | 133.12 | 134.21 | 131.32 | met |
| rgmii_rxc | 125 | 136.84 | 151.58 | 158.40 | met |
| ctrl_clk | 50 | 86.13 | 77.23 | 80.55 | met |

No hold violation was reported. Routing took 3,620 and 3,784 s under the load, against
1,952 s for run 13. The run used 64,726 TRELLIS_COMB, 51,454 TRELLIS_FF, 163 DP16KD and
118 MULT18X18D. The placement of seed 1 is drawn in top-pnr-run15-placement.png.

The paths left have moved. The chan path is now the selector's decision to the load
enable of its switch mask, whose 64 registers feed the lanes and were placed 62 columns
and 37 rows away (5.11 ns of route in 11.33 ns):

```
Info:    routing  5.11  11.33 Net lanes.selector.missed_..._LUT4_D_Z[1] (54,8) -> (116,45)
Info:                          Sink lanes.selector.switch_mask_TRELLIS_FF_Q_2.CE
```

The mem path is the read of the SRAM port counters into the memory register response,
seven LUT levels between SRAM A's port and the response register (7.69 ns on seed 1).
The dsp path runs inside the detector's block writer through a LUT placed at (121,12),
far from the rest of the writer (11.67 ns of route in 14.42 ns).

Seeds 3 and 4 of set B did not leave the static placer's strict legalisation in 26
minutes and were stopped; the floorplan check accepted set B on this netlist, so the
cause is not the split clusters of runs/top-floorplan, and it was not found. Set F on
seed 1 stopped in one annealing iteration for 22 minutes and was stopped; runs/
top-floorplan traces that hang to a region edge between block columns, which the check
now refuses.

## Run 16: set G on the netlist of e88ef6c (stopped)

The netlist of e88ef6c adds the eye search, the recovery of the kept table, the
partial-block read and the detector's further register stages, and puts 38,841 LUT4,
9,867 CCU2C and 169 DP16KD on the device. It was placed with set G, the new default of
flow/floorplan.py, on seeds 1 and 2. Both left strict legalisation and annealing
(wirelength 554,082 and 566,239 against 528,806 and 531,290 for set B on the smaller
netlist of run 15). Both were stopped about 770 s into routing, with 137,605 and 152,752
arcs left, to give the machine to run 17, whose netlist adds the selector and counter
fixes that follow from run 15. Their placement estimates, before routing, were chan
59.15 / 60.40, dsp 52.51 / 52.50 and mem 73.20 / 80.30 MHz. No figure of this run is
used elsewhere.

## Run 17: the selector and counter fixes (netlist of 70e181e)

The netlist of 70e181e adds to run 16 the selector's switch mask loaded a cycle after the
decision from copies, and the memory register block reading registered copies of the
SRAM port counters, the two fixes that follow from the paths of run 15. It was placed
with set G on seeds 1 to 4, the committed seed and three others, and routed by router1.
All four left strict legalisation and annealing. Seed 2 finished routing in 1,976 s:

| Clock | Target MHz | Run 15, seed 1 (set B) | Run 17, seed 2 (set G) | Result |
|---|---|---|---|---|
| cap_clk[0] to cap_clk[3] | 100 | 149.75 to 166.81 | 138.31 to 148.37 | met |
| chan_clk | 100 | 88.28 | 72.36 | missed |
| dsp_clk | 75 | 69.34 | 72.88 | missed |
| mem_clk | 133.33 | 130.06 | 140.15 | met |
| tx_clk | 125 | 134.21 | 148.15 | met |
| rgmii_rxc | 125 | 151.58 | 161.81 | met |
| ctrl_clk | 50 | 77.23 | 78.28 | met |

No hold violation was reported. The run used 70,352 of 83,640 TRELLIS_COMB, 54,887
TRELLIS_FF, 169 DP16KD and 118 MULT18X18D, and its placement is drawn in
top-pnr-run17-placement.png. mem meets its clock on the whole device for the first time;
its path is now the register bridge's request into the memory block's answer (1.92 ns of
logic, 5.22 ns of route).

The chan path is the release logic of the capture unit, which gathers the four channels
in one cycle: a channel's lost flag, decoded in converter 1's logic at the left edge,
runs to the release decision at (75,21) and (111,23) and back to a flag copy of
converter 0 at (23,24), 12.11 ns of route in 13.82 ns:

```
Info:    routing  3.40  4.86 Net channel_lost[1] (12,20) -> (75,21)
Info:    routing  2.14  7.96 Net capture.core.release_logic.released_next_..._D[1] (75,21) -> (111,23)
Info:    routing  4.53  13.82 Net capture.core.release_logic.g_channel[3].flag_copy_d_2 (111,21) -> (23,24)
```

This is the one path that the capture unit's own timing record left uncut, because a
register in it moves every release by a cycle. The dsp path starts at the detector
writer's store_slot register, placed at (45,9) in the top rows with the SRAM A port that
it also feeds, and runs 6.45 ns to the writer's status table at (124,51). Both are
single long routes that the next register stages (a registered release decision, taken
by all four channels a cycle later; a copy of store_slot kept with the status table)
would cut.

Seed 1, the committed seed, finished routing in 4,079 s and misses the same two clocks
by more: chan 61.21 and dsp 66.05 MHz, with mem 140.19, tx 160.13, rx 154.61, ctrl
78.60 and cap 139.84 to 156.86 MHz met and no hold violation. Its chan path is the same
release logic, ending at converter 0's flag copy after 4.41 ns of route from (112,17)
to (20,17) in 16.34 ns. Seeds 3 and 4 were stopped in their route tails so that the
session could close: seed 3 after 3,901 s with 275 arcs left and seed 4 after 4,296 s
with 511 arcs left, each taking several minutes per thousand iterations:

```
Info:     611000 |   167424     431468 |  489   511 |       275|     308.07    3901.19|
Info:     569000 |   148590     408331 |  504   489 |       511|     203.38    4296.34|
```

| Seed | Routed | chan | dsp | mem | tx | rx | ctrl |
|---|---|---|---|---|---|---|---|
| 1 | 4,079 s | 61.21 | 66.05 | 140.19 | 160.13 | 154.61 | 78.60 |
| 2 | 1,976 s | 72.36 | 72.88 | 140.15 | 148.15 | 161.81 | 78.28 |
| 3 | stopped, 275 arcs left | | | | | | |
| 4 | stopped, 511 arcs left | | | | | | |

The release rule, every clock met on the committed seed and on one of three others, is
not met. Runs 13, 15 and 17 were three attempts, each with fixes at the causes that the
route before it showed; each missed chan and dsp. mem was met for the first time in
run 17, on both finished seeds.

## Run 18: the release logic a cycle behind the channels (netlist of 67cc962)

The netlist of 67cc962 gives the capture unit's shared release logic its view of the
channels from two registers, a cycle late, and splits the detector writer's status update
into a registered read and a write a cycle later, the two fixes that run 17 named. It was
placed with set G on seeds 1 to 4 and routed by router1, all four to the end
(2,106 to 2,935 s):

| Seed | Router1 | chan | dsp | mem | tx | rx | ctrl | cap_clk[0..3] |
|---|---|---|---|---|---|---|---|---|
| 1 | 2,935 s | 96.29 | 65.94 | 137.23 | 137.49 | 165.21 | 77.91 | 145.69 to 153.82 |
| 2 | 2,106 s | 101.57 | 73.09 | 136.22 | 151.47 | 150.42 | 82.58 | 141.70 to 155.18 |
| 3 | 2,143 s | 95.38 | 67.76 | 145.94 | 154.58 | 138.24 | 77.85 | 134.70 to 159.46 |
| 4 | 2,638 s | 84.90 | 67.58 | 142.01 | 170.97 | 156.62 | 82.42 | 145.77 to 153.96 |

Targets are 100 (chan), 75 (dsp), 133.33 (mem), 125 (tx, rx), 50 (ctrl) and 100 MHz (capture
clocks). No hold violation was reported on any seed. chan rose from 61.21 and 72.36 MHz
(run 17) to 84.90 to 101.57, and seed 2 meets it by 0.15 ns. dsp is still missed on every
seed. mem, tx, rx, ctrl and the capture clocks are met on all four. The placement of
seed 2 is drawn in top-pnr-run18-placement.png.

The gather across the die is gone from the chan paths. What is left are four different
single causes, each in one or two seeds:

```
seeds 2, 3  9.85 / 10.48 ns  release phase -> wide compare (phase_zero_next) -> flag copy of a far channel, 4.39 / 4.85 ns of route
seed 1      10.38 ns         capture register request -> address decode mid-die -> request copy of converter 3, 4.41 ns
seed 4      11.78 ns         channel 1's own read decision through a LUT at (89,19), beside channel 1's flag
                             copies, which the placer had put by the shared logic at (109..112,18..19)
```

The dsp paths have two causes:

```
seeds 1, 2  15.17 / 13.68 ns  dechirp lane 0: tag sum -> update number compare -> apply -> 64-bit offset sum
                              (synthesis moves the apply mux in front of the adder), 2.7 ns of route inside the lane
seeds 3, 4  14.76 / 14.80 ns  detector ready (restart) at (115,74) -> SRAM A response pop at (21..29,5..6)
                              -> outstanding-read count, 7.68 / 7.94 ns of route
```

The mem path on every seed is the memory register block's read multiplexer, from the
registered copies of the port counters into the response (6.85 to 7.34 ns in 7.5).

Fixes that follow, for the next run: the phase compares taken a cycle ahead into two
registers (7b9da9a); the update number compared with the slot's tag as both are read
(f269d50); the register request copied by each converter before any decode, acknowledged
a cycle later (6ee35e2); floorplan rules that keep each channel's release state, flag
copies and request copy with its converter (6ee35e2); copies of the detector's restart
kept by the SRAM ports and the units that read it; and the memory register block's
address decoded a cycle ahead.

## Run 19: the first fixes of run 18 (netlist of 2c8884a, stopped)

The netlist of 2c8884a adds to run 18 the phase compares taken a cycle ahead, the tag
match of the dechirp lane, the capture register request copied by each converter, and
the floorplan rules that keep each channel's release state and copies with its
converter. It was placed with set G on seeds 1 to 4, and the floorplan check accepted
the new rules. All four left legalisation; the placer's chan estimates rose to 73.34 to
84.67 MHz (59.15 to 70.35 in run 18). The runs were stopped in routing once the detector
changes had landed, so that the machine could place run 20, which holds them as well.
Run 19 gives no routed figure.

## Run 20: every fix of run 18 (netlist of a03f0bd)

The netlist of a03f0bd holds the fixes of run 19 and the detector's: copies of the
restart kept by the units and SRAM pops that read it, the memory register block's
address decoded a cycle ahead, the settings kept through resets, the loop's rate gain
and short rule, and the register stages that brought the detector to 97.72 / 98.64 MHz
out of context. It was placed with set G on seeds 1 to 5 and routed by router1:

| Seed | Router1 | chan | dsp | mem | tx | rx | ctrl | cap_clk[0..3] |
|---|---|---|---|---|---|---|---|---|
| 1 | stalled in strict legalisation (stopped after 62 min) | | | | | | | |
| 2 | 1,501 s | 106.48 | 68.84 | 166.11 | 152.02 | 164.26 | 80.06 | 131.61 to 153.14 |
| 3 | 2,412 s | 108.54 | 63.25 | 158.35 | 159.80 | 166.89 | 83.47 | 132.00 to 155.47 |
| 4 | 1,532 s | 113.93 | 71.22 | 157.08 | 158.58 | 155.64 | 75.49 | 133.56 to 160.62 |
| 5 | 1,895 s | 109.11 | 69.32 | 156.13 | 158.43 | 153.19 | 83.04 | 142.90 to 150.67 |

No hold violation was reported. chan is met on every routed seed with at least 0.61 ns
to spare (9.39 ns on seed 2), and mem now has 1.0 to 1.5 ns. dsp is missed on every seed.
The placement of seed 4 is drawn in top-pnr-run20-placement.png.

Seed 1 did not leave strict legalisation. A second placement of seed 1 with one thread
instead of two wrote the same log line for line up to the same point, so the stall is
fixed for this netlist and seed. Seed 2 left it after about 20 minutes where the others
took a few. The floorplan check accepted the plan, so this is a third cause of a
legaliser stall beside the two that it refuses, and it was not found.

The dsp paths all lie in the dechirp lanes, whose logic set G leaves free:

```
seeds 2, 4  14.53 / 14.04 ns  lane's sequence check (frame and second compares) -> 3.5 to 3.7 ns across
                              the die -> the 32-bit SEQUENCE counter in lane control
seeds 3, 5  15.81 / 14.42 ns  lane 1's predict switch and block boundary decision into its pending
                              flags, its LUTs spread over (55,35), (102,64) and (81,47) on seed 3,
                              4.15 and 2.30 ns of route
```

The fixes that follow: lane control counts the sequence check from a register, a cycle
later (451432e), and floorplan set H keeps each dechirp lane on one side of the lower
half, beside its multipliers in row 58 and the decimators.

## Run 21: the lanes' sequence counter and set H (netlist of 451432e)

The netlist of 451432e adds to run 20 a register in front of the lanes' sequence counter.
It was placed with set H on seeds 1 to 4 and with set G on seeds 1 to 4, and routed by
router1:

| Set, seed | Result | chan | dsp | mem | tx | rx | ctrl | cap_clk[0..3] |
|---|---|---|---|---|---|---|---|---|
| H, 1 to 4 | stalled in strict legalisation, stopped after 19 min | | | | | | | |
| G, 1 | stalled in strict legalisation, stopped after 34 min | | | | | | | |
| G, 4 | stalled in strict legalisation, stopped after 29 min | | | | | | | |
| G, 2 | stopped in routing with 268 arcs left, so that the session could land | | | | | | | |
| G, 3 | stopped in routing with 1398 arcs left, so that the session could land | | | | | | | |

Set H keeps each dechirp lane on one side of the lower half. The floorplan check accepted
it (lane regions at 325 and 352 of 2,440 tiles), and all four seeds stopped in strict
legalisation, where set G's seeds 2 and 3 of the same netlist left it after about 10 and
20 minutes. The stall is a third kind beside the two that the check refuses, and its
cause was not found. Seed 1 of set G stalled again, as on the netlist of a03f0bd, and so
did seed 4.

Seeds 2 and 3 of set G were stopped in their route tails, so that the session could
land, and give no routed figure. Run 21 therefore gives no answer on dsp; its only change
from run 20 is the sequence counter's register, and the lane boundary decision of seeds
3 and 5 of run 20 is untouched by it.

## Run 22: the lanes' block boundary from registers, and their memories in block RAM

Two netlists were placed with set G and routed by router1, beside each other:

* b58acaa (build s24): the dechirp lane's block boundary decision from registered flags
  (first frame, position 0 and last frame compared in the second register, the block
  count's zero kept as a flag), one LUT deep instead of eleven;
* 33ec7f1 (build s25): the same, with each lane's loop offsets and update mailbox moved
  from 104 LUT RAM slices into seven DP16KD (1,003 LUT RAM slices left of 1,211, 69,593
  TRELLIS_COMB instead of 70,922, 183 DP16KD). Set H and the HeAP placer were tried on
  it too.

`flow/pnr.sh` now stops a run whose log stays on "Strict legalising" for 40 minutes and
marks it stalled.

| Netlist, set, seed | Result | chan | dsp | mem | tx | rx | ctrl | cap_clk[0..3] |
|---|---|---|---|---|---|---|---|---|
| b58acaa, G, 1 | stalled in strict legalisation, stopped after 41 min | | | | | | | |
| b58acaa, G, 2 | router1 1,580 s | 119.99 | 78.64 | 152.84 | 120.58 | 173.82 | 80.69 | 133.94 to 154.70 |
| b58acaa, G, 3 | stalled in strict legalisation, stopped after 41 min | | | | | | | |
| 33ec7f1, G, 1 | stalled in strict legalisation, stopped after 41 min | | | | | | | |
| 33ec7f1, G, 2 | router1 3,084 s | 114.97 | 70.37 | 165.95 | 140.35 | 158.81 | 81.77 | met |
| 33ec7f1, G, 3 | stalled in strict legalisation, stopped after 41 min | | | | | | | |
| 33ec7f1, H, 1 | stalled in strict legalisation, stopped after 41 min | | | | | | | |
| 33ec7f1, G, 1, HeAP placer | refused in its first legalisation (below) | | | | | | | |

No hold violation was reported. On b58acaa, seed 2, dsp is met for the first time on the
whole device, with 0.61 ns to spare (12.72 ns against 13.33), and chan has 1.67 ns; tx
misses by 0.29 ns on a transmitter state path whose LUTs lie at (32,57), (66,52) and
(29,71), with 2.65 and 3.09 ns of route. Its placement is drawn in
top-pnr-run22-placement.png. The lanes' boundary path of run 20 is gone from both
routes.

The slowest dsp paths:

```
b58acaa seed 2  12.72 ns  a detector flop at (121,55) -> the LUT that makes a synchronous reset (LSR) net,
                          placed at (63,8), 5.66 ns away -> back to (118,56), 5.04 ns
33ec7f1 seed 2  14.21 ns  SRAM A port's memory_up synchronizer at (77,3) -> the detector's restart
                          decision at (103,71), 4.91 ns -> SRAM A's restart copy at (63,9), 5.93 ns
```

The legaliser stalls. The static placer's strict legaliser places the cells one
cluster at a time, largest first, and has no limit on its search for a cluster: a
cluster may only displace cells that belong to no cluster, and must leave the tile legal
(every flip-flop of a tile on one clock and one LSR net, each slice's pair on one clock
enable). Two causes were open: LUT RAM, whose cluster needs slices A to C of one tile
free, and flip-flops of small control sets. `flow/lutram_room.py` counted 76 to 82 tiles
with slices A to C empty at the end of every finished placement (run 20 seed 4, run 22
seed 2 of both netlists), and moving 208 LUT RAM slices into block RAM changed neither
that room nor the stalls: three of four placements of 33ec7f1 stalled, as two of three of
b58acaa did. The HeAP placer, which limits its search (10,000 tries a cell), stopped at
once on the same netlist:

    ERROR: Unable to find legal placement for cell 'decimators.lanes[0].lane.spare_q8_TRELLIS_FF_Q_35'
    of type 'TRELLIS_FF' after 10001 attempts

That flip-flop takes a multiplier's product (so it is in no cluster) and has a
synchronous reset of its own as its LSR net, a control set of 72 flip-flops. The netlist
of 33ec7f1 has 258 control sets; 159 of them are synchronous resets (1,579 flip-flops),
and 131 sets have 8 flip-flops or fewer. A flip-flop of such a set needs a tile whose
other flip-flops share its LSR net, next to where its data lies. The fix that follows:
synchronous resets are made from logic in front of D (flow/synth.ys, and tb/gate/gate.ys
for the gate-level netlist), so every flip-flop without an asynchronous reset shares
one LSR net per clock. The same change removes the reset LUT of b58acaa's slowest dsp
path. The detector registers each SRAM side's state before its restart decision, a cycle
later, for the path of 33ec7f1.

## Run 23: synchronous resets from logic (netlist of 7adf1f5)

The netlist of 7adf1f5 (build s26: 39,642 LUT4, 9,946 CCU2C, 1,003 LUT RAM slices,
57,013 TRELLIS_FF, 183 DP16KD, 118 MULT18X18D) has its synchronous resets made in logic
in front of D, so every flip-flop without an asynchronous reset shares one LSR net per
clock: 99 control sets instead of 258, 10 of them with 8 flip-flops or fewer instead of
131. Five seeds of set G and seed 1 of set H were placed side by side, two threads each,
and routed by router1 (`FLOORPLAN_SET=G ROUTER=router1 PNR_THREADS=2 flow/pnr.sh
build/s26/synth/olr_top.json constraints/olr.lpf build/pnr26/G<seed> <seed>`). A first
start of the same six runs was cut off by a machine restart before any route finished;
seeds 1 and 2 of set G and seed 1 of set H had left strict legalisation then too.

| Set, seed | Result | chan | dsp | mem | tx | rx | ctrl | cap_clk[0..3] |
|---|---|---|---|---|---|---|---|---|
| G, 1 (committed) | router1 6,829 s | 109.91 | 85.29 | 175.84 | 164.91 | 159.80 | 83.17 | 136.33 to 154.23 |
| G, 2 | router1 5,391 s | 114.30 | 81.27 | 132.84 | 160.62 | 163.69 | 78.84 | 140.06 to 145.05 |
| G, 3 | router1 2,508 s | 109.64 | 85.43 | 157.63 | 168.10 | 164.12 | 81.35 | 138.93 to 143.70 |
| G, 4 | router1 6,267 s | 105.56 | 84.30 | 157.26 | 161.39 | 150.33 | 74.48 | 128.60 to 144.95 |
| G, 5 | stalled in strict legalisation, stopped after 41 min | | | | | | | |
| H, 1 | router1 2,076 s | 117.99 | 76.06 | 161.24 | 144.63 | 153.89 | 77.12 | 115.45 to 146.95 |

Targets in MHz: chan 100, dsp 75, mem 133.33, tx 125, rx 125, ctrl 50, cap_clk 100. No
hold violation was reported on any route. Seed 1, the committed seed, meets every clock,
and so do seeds 3 and 4 of set G and seed 1 of set H: the release rule of the committed
seed and one of three others is met for the first time. Seed 2 misses mem by 0.03 ns
(7.53 ns against 7.50). Four of five set G placements and the set H placement left
strict legalisation, against two of seven in run 22. Its placement is drawn in
top-pnr-run23-placement.png (seed 1). Router1 ran 35 to 114 minutes with six runs,
a gate-level simulation and the crossing check sharing the machine.

Margins of chan and dsp, the two clocks that the earlier runs missed: chan 0.90, 1.25,
0.88 and 0.53 ns on set G seeds 1 to 4 and 1.52 ns on set H; dsp 1.61, 1.03, 1.63 and
1.47 ns on set G and 0.19 ns on set H. The 0.5 ns margin asked of chan and dsp on every
reported seed holds on the four set G routes and is missed by dsp on set H.

The slowest paths (`report.json`, critical paths):

```
G1 chan  9.10 ns  capture release logic: phase_zero_next (80,26) -> second_start (103,19), 1.97 ns
                  -> second_known_next (54,20), 2.70 ns -> chan_in (105,26), 3.22 ns
G1 dsp  11.73 ns  lane 0 offset_ram DP16KD (19,46), 4.85 ns clock to output -> offset_word (59,45),
                  2.47 ns -> number_match1 (90,47), 2.47 ns
G4 chan  9.47 ns  channelizer 3 position (109,16) -> channelizer 0 position LUT (14,45), 6.42 ns
G2 mem   7.53 ns  SRAM A port head_fenced (100,2) -> request FIFO fetch (71,5), 2.18 ns
                  -> head_fenced (105,4), 2.18 ns
H1 dsp  13.15 ns  detector ready_next (88,63) -> (120,66), 2.00 ns -> restart_hold[4] (41,11), 6.60 ns
```

The offset memory of the lanes is read without its output register (4.85 ns from clock
to output), and the lane's compare that follows it is placed 71 columns away. The
channelizers share a position count across the die (G4). SRAM A's fenced head and its
request FIFO fetch are 29 to 34 columns apart (G2). The detector's restart hold copies
lie at the SRAM A side, 79 columns from their decision (H1).

The bitstream packs from seed 1: `ecppack --compress` wrote 1,840,673 bytes (not kept).
`make cdc-check cdc-bounds related-hold BUILD=build/s26 CDC_ROUTE=build/pnr26/G1` on the
same netlist and route: 297 crossings in 105 groups, none unresolved; 122 buses
bounded, none over its bound, the largest share a two-flop synchronizer from dsp into
mem in SRAM B's port, 4.35 ns of 7.50; every register path between two outputs of one PLL
ends in a synchronizer, with the smallest setup 0.963 ns (the selection bus held from
chan into dsp) and the smallest hold 0.337 ns (a lane FIFO's Gray pointer from dsp into
chan), with the assumed 0.1 ns of primary-net skew (runs/release-cdc, runs/release-hold).

The HeAP placer was not run on this netlist in this run. In the cut-off start it
stopped at once again, now on a decimator flip-flop of a clock-enable set (hold_a,
36 flip-flops, enable select3): the control sets of clock enables are the next limit of
HeAP's search, which the static placer does not share.

## Run 23 again from a clean clone

`make pnr-seeds pack` in a fresh clone of eb27dc5 (RTL of 7adf1f5, build/ empty, seeds
1 to 4 side by side, two threads each) gave every figure of run 23's set G seeds 1 to 4
to the hundredth of a MHz, seed 2's mem miss of 132.84 MHz included, and the release
rule of timing_summary.py was met (committed seed 1, seeds 3 and 4 meeting every clock,
chan and dsp at least 0.53 and 1.47 ns to spare). ecppack wrote 1,840,673 bytes again.
Router1 took 3,333 to 9,550 s on a machine shared with up to eight other jobs. The
placements and routes are therefore repeatable from committed files.

## Run 24: the five fixes of 32ad263 (netlist of 32ad263)

`make synth` on 32ad263, which fixes the tx reset of the packer, the selection cancel in
the decision cycle, the scheduler's count at the second step, the split D of the
decimator and the count pulses of the detector at a restart: 39,624 LUT4, 57,026
TRELLIS_FF, 183 DP16KD, 118 MULT18X18D, 1,221 control sets as in 7adf1f5 (746 with 8
flip-flops or fewer, against 745). Set G, router1, two threads a seed, seeds 1 to 8.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 1 | stalled in strict legalisation (40 min; again with a 150 min limit, see below) | | | | | | | |
| 2 | stalled in strict legalisation | | | | | | | |
| 3 | stalled in strict legalisation | | | | | | | |
| 4 | 107.41 | 84.39 | 155.96 | 157.41 | 168.29 | 82.20 | 127.86-151.54 | 2,831 |
| 5 | 106.34 | 83.19 | 156.42 | 170.68 | 169.69 | 77.91 | 124.95-147.91 | 2,495 |
| 6 | 111.27 | 74.26 MISSED | 173.61 | 163.69 | 163.69 | 82.31 | 138.66-152.65 | 2,466 |
| 7 | 107.32 | 80.16 | 158.25 | 154.32 | 162.68 | 78.34 | 138.79-154.97 | 2,350 |
| 8 | 104.24 | 81.63 | 171.61 | 156.57 | 149.63 | 76.75 | 132.15-149.01 | 2,309 |

Targets in MHz: chan 100, dsp 75, mem 133.33, tx 125, rx 125, ctrl 50, cap_clk 100. No
hold violation on any route. Setup to spare on chan and dsp: 0.69 and 1.48 ns (seed 4),
0.60 and 1.31 (5), 1.01 and -0.13 (6), 0.68 and 0.86 (7), 0.41 and 1.08 ns (8).

Three of the first four placements stalled where run 23, on a netlist with the same
control sets, stalled on one of five. The legaliser is deterministic for a netlist and
seed (the clean-clone repeat above), so the stalls follow the placement, not the load.
Seed 1 was started again with a legalisation limit of 9,000 s to see whether it is slow
or endless; it had not left strict legalisation after 98 minutes (20:08 to 21:47)
when this record was written. The committed seed therefore moves to 4, the first seed that placed, and the
reported seeds to 4 to 7 (Makefile). With them the release rule of timing_summary.py is
not met: seeds 4, 5 and 7 meet every clock, but seed 6 misses dsp by 0.13 ns, and seed 8
would also keep only 0.41 ns of chan.

```
release rule: committed build/pnr27/G4; others meeting every clock: build/pnr27/G5, build/pnr27/G7
release rule: build/pnr27/G6: $glbnet$dsp_clk keeps -0.134 ns, under 0.5 ns
release rule: NOT MET
```

Slowest paths:

```
G4 dsp  11.85 ns  detector.accumulator token_flush enable chain
G4 chan  9.31 ns  g_channelizer[3] position -> g_channelizer[0] sample_memory read
G5 chan  9.40 ns  capture release_logic releasing_next -> chan_in, longest route 3.78 ns
G6 dsp  13.47 ns  detector.writer write_queue write_pointer -> g_lane[1].queue do_push,
                  longest route 4.59 ns
G7 dsp  12.47 ns  detector.accumulator token_flush enable chain, longest route 4.78 ns
```

The dsp miss of seed 6 is the detector writer's queue enable, one of the detector's
out-of-context paths already above its budget (runs/detector-ooc); the chan paths are the
capture release logic and the channelizer position shared across the die, as in run 23.
None of the five fixes lies on these paths.

The bitstream packs from seed 4: `ecppack --compress` wrote 1,835,951 bytes (not kept).
`make cdc-check` on the netlist finds 299 crossings in 105 groups, none unresolved (two
more than 7adf1f5, the packer's new reset synchronizer). `make cdc-bounds related-hold`
on seed 4's route: 122 buses within bound, the largest share the scheduler's target
second held from ctrl into dsp, 7.87 of 13.33 ns; related-clock setup 1.108 ns (the
selection bus held from chan into dsp) and hold 0.343 ns (the control FIFO's Gray
pointer from ctrl into tx) at least, with the assumed 0.1 ns of primary-net skew.
The placement picture of seed 4 is top-pnr-run24-placement.png.

## Run 25: timing restructures at the causes (netlist of fcd7e5d)

fcd7e5d changes the logic at the causes of run 24's slowest paths, with the function
unchanged (reader and accumulator proved equal to 32ad263, runs/formal-detector): the
detector writer's take decision reads a registered room flag (seed 6's miss), the
reader's scan copies shift a cycle after the step, the accumulator's token_end is a
flop, each channelizer keeps its own frame and epoch flags (synthesis had merged the
four into one), the capture release joins the two halves of `valid` at its output, and
the capture bus copies carry the register class decoded ahead of them. `make synth`
gives 70,099 TRELLIS_COMB and 57,302 TRELLIS_FF after packing, 183 DP16KD and 118
MULT18X18D. Set G, router1, two threads a seed, seeds 1 to 8, with up to 18 other jobs
on the machine (top-level cases, out-of-context runs, placements of run 26).

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 1 | stalled in strict legalisation | | | | | | | |
| 2 | 115.05 | 84.17 | 171.85 | 152.28 | 176.99 | 83.26 | 132.87-146.61 | 2,621 |
| 3 | 113.30 | 83.88 | 173.37 | 148.04 | 161.37 | 79.10 | 126.68-145.58 | 2,663 |
| 4 | 107.40 | 79.56 | 147.51 | 156.96 | 171.06 | 80.00 | 140.21-152.44 | 3,123 |
| 5 | 111.81 | 84.52 | 153.59 | 169.18 | 140.75 | 79.35 | 140.71-147.86 | 2,872 |
| 6 | 113.17 | 79.47 | 156.84 | 178.35 | 170.82 | 82.39 | 138.93-155.42 | 2,897 |
| 7 | stalled in strict legalisation | | | | | | | |
| 8 | 115.45 | 81.72 | 157.88 | 164.74 | 153.73 | 82.78 | 133.62-151.81 | 2,643 |

Every seed that placed meets every clock with no hold violation. Setup to spare on chan
and dsp: 1.31 and 1.45 ns (seed 2), 1.17 and 1.41 (3), 0.69 and 0.76 (4), 1.06 and 1.50
(5), 1.16 and 0.75 (6), 1.34 and 1.10 ns (8), so every routed seed keeps the 0.5 ns of
the release rule (run 24: -0.13 ns of dsp on seed 6, 0.41 ns of chan on seed 8). The
worst chan figure of seeds 2, 3, 6 and 8 rose from 104.24 to 113.17 MHz. The rule is
still not met, because seed 7, one of the reported seeds, stalled in strict legalisation:

```
release rule: committed build/pnr28/G4; others meeting every clock: build/pnr28/G5, build/pnr28/G6
release rule: build/pnr28/G7: no timing figures, margin not shown
release rule: NOT MET
```

The stalls of seeds 1 and 7 are those explained in runs/legaliser-stall: a reset
synchronizer of the capture FIFOs finds no compatible tile in its converter region after
the unconstrained logic has filled it. Run 26 routes the same netlist with pocket tiles
for such sets.

Slowest paths (source and end register):

```
G4 chan  9.31 ns  capture release_logic releasing_next -> g_channel[0].flag_copy
G5 chan  8.94 ns  capture release_logic window_open_next -> g_channel[0].flag_copy
G2 chan  8.69 ns  lanes.selector request -> decide_take
G4 dsp  12.57 ns  detector.accumulator samples read_pointer -> tokens read_pointer
G6 dsp  12.58 ns  decimators.lanes[1] job_read -> job (clock enable)
G3 dsp  11.92 ns  lanes.g_lane[0] ahead_word -> chan_up (clock enable)
```

None of run 24's slowest paths is among them. The dsp paths left are the decimator's job
enable, the lanes' crossing enable and the accumulator's sample queue into its token
queue; the chan paths are the capture release's shared flags into a channel's copy and
the selector's decision.

The bitstream packs from seed 4: `ecppack --compress` wrote 1,843,988 bytes (not kept).
`make cdc-check` on the netlist finds 299 crossings in 105 groups, none unresolved.
The placement picture of seed 4 is top-pnr-run25-placement.png.

## Run 26: pocket tiles for small control sets (netlist of fcd7e5d)

The netlist of run 25, placed with `FLOORPLAN_SET=G FLOORPLAN_POCKETS=1` on seeds 4 to 7
(router1, two threads a seed). The floorplan reserves 156 pocket tiles for the 55 control
sets of at most 24 lone flip-flops (runs/legaliser-stall):

```
floorplan G: pocket chan0: 5 tiles for 5 control sets, 12 reserved
floorplan G: pocket sram_a: 8 tiles for 7 control sets, 18 reserved
floorplan G: pocket die: 35 tiles for 26 control sets, 72 reserved
```

Every seed left strict legalisation, seed 7 among them, which stalled in run 25.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 | 108.72 | 84.69 | 154.85 | 142.47 | 110.04 MISSED | 78.91 | 125.03-154.06 | 2,696 |
| 5 | 108.01 | 89.13 | 151.45 | 145.82 | 118.06 MISSED | 80.08 | 144.28-148.61 | 2,643 |
| 6 | 113.13 | 86.29 | 160.85 | 147.51 | 165.59 | 78.87 | 127.44-155.50 | 3,276 |
| 7 | still routing when this was written (363 overused wires after 3,480 s of router1) | | | | | | | |

The pockets cost rx. On seeds 4 and 5 the receiver's enable logic was placed 40 to 50
columns from its pins and its own registers, and the rx paths ran 9.09 and 8.47 ns
against 8 ns:

```
P4 rx  9.09 ns  network.rx_fifo write_reset -> receiver word (clock enable), 7.80 ns of route
P5 rx  8.47 ns  network.receiver rx_byte -> assembly (clock enable), 6.97 ns of route
```

The 72 pocket tiles spread over the die for the unconstrained sets break up the area
next to the RGMII pins, where the receiver had been placed whole. chan and dsp keep at
least 0.80 ns and 1.52 ns on seeds 4 to 6. The next attempt keeps the pockets in the
converter and SRAM regions, where the stalls happen, also for the lone flip-flops of
small sets with LUT-driven members, and leaves the die's unconstrained logic as it was;
it was not run. The placement picture of seed 6 is top-pnr-run26-placement.png.

## Run 27: the final netlist, set G (netlist of f4499f2)

`make synth` on f4499f2, whose capture release writes one loop in a form that Icarus
accepts, gives a netlist that maps differently from fcd7e5d's (108,649 cells against
108,534). Set G without pockets, seeds 4 to 7, router1.

| Seed | Result |
|---|---|
| 4 | stalled in strict legalisation (no output for 2,442 s) |
| 5 | stalled in strict legalisation (2,450 s) |
| 6 | stalled in strict legalisation (2,458 s) |
| 7 | placed; still routing when this was written |

Three of four seeds stalled, against two of eight in run 25 on a netlist with the same
control sets, which bears out the cause found in runs/legaliser-stall: whether a region
keeps a tile for its reset synchronizers depends on the placement alone. No route of
the final netlist meets the release rule, and none is in the README's met table.

## Run 28: pockets in the regions only (netlist of f4499f2)

The final netlist of run 27, placed with `FLOORPLAN_SET=G FLOORPLAN_POCKETS=2` on seeds 4
to 7 (router1, two threads a seed, beside the full-length run). Every seed left strict
legalisation, the three that stalled in run 27 among them.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 | 92.67 MISSED | 78.86 | 164.93 | 152.86 | 173.97 | 78.62 | 138.31-146.31 | 4,929 |
| 5 | 120.82 | 85.87 | 161.76 | 140.63 | 152.28 | 78.31 | 132.96-153.52 | 2,988 |
| 6 | stopped after 7,256 s of routing with 295 wires still overused | | | | | | | |
| 7 | 102.16 | 78.51 | 158.53 | 140.67 | 181.42 | 80.85 | 132.33-171.14 | 2,775 |

No hold violation on the three routes. Seed 5 keeps 1.72 ns of chan and 1.69 ns of dsp,
seed 7 only 0.21 ns of chan, and the committed seed misses chan by 0.79 ns, so the
release rule is not met. Both chan paths are a channel's read decision that leaves its
converter's region and comes back:

```
G4 chan 10.79 ns  g_lane[0].capture_fifo fetch -> (26,26) -> (54,25) -> (23,25) -> (19,35) -> g_lane[0] head
G7 chan  9.79 ns  capture.core.head[17] (14,32) -> (24,26) -> (22,25) -> (11,35) -> g_lane[0] head
G7 dsp  12.74 ns  decimators.lanes[1].lane.job_read (100,84) -> e1 carry chain (87,80) -> job
```

The LUTs on the way are named `capture.core.lost_event_*`, `capture.core.refused_event_*`
and `capture.core.taken_*`. Yosys names a cell after the net it drives, and these nets
are the capture core's own vectors (one bit per channel), so the cells carry no channel
index and no rule of the floorplan matched them: 3,145 logic cells of `capture.core.` were
unconstrained in seed 7's route. Channel 0's region is y = 28 to 50, and the decision
went up to y = 25 and across to x = 54. Run 29 adds a rule for them.

The placement picture of seed 4 is top-pnr-run28-placement.png.

## Run 29: capture core cells kept with their channel (netlist of f4499f2)

The netlist of run 28, with floorplan.py of ffb985b: set G, pockets in the regions
(`FLOORPLAN_POCKETS=2`) and the capture core's cells that carry no channel index sent
to the converter region that all their constrained neighbours lie in. Seeds 4 to 7,
router1, two threads a seed, beside the full-length run.

```
floorplan G: affinity chan0: 593 cells of capture.core.
floorplan G: affinity chan1: 503 cells of capture.core.
floorplan G: affinity chan2: 135 cells of capture.core.
floorplan G: affinity chan3: 629 cells of capture.core.
```

Every seed left strict legalisation.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 110.95 | 88.45 | 162.81 | 145.65 | 175.32 | 70.02 | 136.43-150.78 | 5,883 |
| 5 | 114.16 | 76.56 | 162.65 | 144.70 | 163.05 | 68.90 | 133.62-151.03 | 2,856 |
| 6 | still routing at 9,084 s with 319 wires overused when this was written | | | | | | | |
| 7 | still routing at 8,979 s with 385 wires overused when this was written | | | | | | | |

No hold violation on either route. The committed seed meets every clock with 0.99 ns of
chan and 2.03 ns of dsp to spare, against a miss of 0.79 ns of chan in run 28, and seed
5 meets every clock too, so the first half of the release rule holds. Seed 5 keeps only
0.27 ns of dsp, so the margin half does not:

```
G5 dsp 13.06 ns  network.report_descriptor_fifo write reset (15,48) -> network.report_fifo
                 write accept (16,52) -> detector.finish.report_queue pop (91,54) ->
                 network.recorder.report_accept (17,55) -> network.report_fifo memory CEA (44,70)
G4 chan 9.01 ns  capture.core.head[88] (113,7) -> refused_event (113,8) ->
                 release_logic.join_copy (84,8) -> taken (114,8) -> lost_event CE (113,9)
G4 dsp 11.31 ns  detector.writer.length (85,81) -> detector.finish half (99,59) -> writer match_next
```

The recorder accepts a report word when the detector's report queue is not empty and
its own FIFOs have room, and the detector pops its queue on that same condition. Yosys
maps both to one LUT, which the placer put by the detector, so the recorder's FIFO
enable crosses the die twice in one dsp cycle. A floorplan cannot shorten it, because
the detector and the network sit at opposite edges; it needs a register in the report
handshake. The chan path of seed 4 keeps a LUT of `release_logic.join_copy` (a vector
of the channels' copies, named without an index) 29 columns outside channel 3.

`ecppack --compress` packs seed 4's route. `make cdc-bounds related-hold` ran on seed 5
and seed 4 (runs/release-cdc, runs/release-hold). The placement picture of seed 4 is
top-pnr-run29-placement.png.

## Run 30: the report handshake registered (netlist of 5d7b5da)

The recorder takes report words into a register with a skid entry (5d7b5da), so the
detector's queue pop and the recorder's FIFO enable are no longer one LUT. The run is
the route group of `make full` in a clean clone of 5d7b5da with build/ empty: seeds 4
to 7 side by side, two threads a seed, set G, pockets in the regions, router1, beside
the simulation group and the full-length run. The netlist has 70,189 TRELLIS_COMB and
57,370 TRELLIS_FF. Every seed left strict legalisation. The placer's estimates of dsp
were 58.39, 76.62, 64.49 and 68.57 MHz on seeds 4 to 7, against 46.06 to 58.26 in run 29.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 111.51 | 83.78 | 164.34 | 163.37 | 154.15 | 78.25 | 144.38-156.74 | 12,306 |
| 5 | 106.02 | 76.62 | 144.38 | 144.80 | 168.61 | 79.35 | 129.72-154.51 | 2,643 |
| 6 | 117.12 | 87.38 | 145.96 | 161.55 | 151.03 | 80.37 | 135.80-152.14 | 4,089 |
| 7 | still routing at 13,916 s with 615 wires overused when this was written | | | | | | | |

No hold violation on any finished route. The committed seed 4 and seeds 5 and 6 meet
every clock, so the first half of the release rule holds. Seed 4 keeps 1.03 ns of chan
and 1.40 ns of dsp, seed 6 1.46 ns of chan and 1.89 ns of dsp. Seed 5 keeps 0.57 ns of chan and 0.28 ns of
dsp, so the margin half of the release rule fails again, on a new path:

```
G5 dsp 13.05 ns  detector.finish.block_halves (101,69) -> LUT (101,69) -> LUT (78,87)
                 -> detector.writer word_number (109,59) -> match_ahead (113,56) -> number_last
G5 chan 9.43 ns  lanes.selector.table0 DO (40,15) -> decide_take (51,12) -> missed (50,9)
                 -> ... -> missed (54,12)
G6 dsp 11.44 ns  network.recorder.candidate_enable carry chain (80,66) -> scan_active (63,57)
G6 chan 8.54 ns  lanes.selector.table0 DO (46,14) -> decide_take -> missed (50,12)
G4 dsp 11.94 ns  detector.a_pair_free -> ... (112,5x) -> accumulator.token_flush (45,24)
                 -> (112,52), a net across the die
G4 chan 8.97 ns  lanes.selector.table1 DO (50,13) -> ... -> missed (57,11)
```

The report handshake is gone from the dsp paths. Seed 5's dsp path runs from the
finishing step's length decode to the writer's block-number shift: the writer and the
finishing step each keep a registered copy of LENGTH_LOG2, synthesis merged the two
copies (`detector.writer.length` and `detector.finish.length` are the same four bits in
the netlist), and one decode of the merged copy sits between the two units. The same
path was seed 2's in the detector out of context (runs/detector-ooc, run 38). The chan
paths are now the selector's decision from its table in block RAM, through about eight
LUT levels.

`make cdc-check` on the netlist: 299 crossings in 105 groups, none unresolved.
`make cdc-bounds related-hold` on seeds 4, 5 and 6 (runs/release-cdc, runs/release-hold):
122 buses bounded on each, none over its bound. `ecppack --compress` packs the committed
seed's route into 1,840,296 bytes and seed 6's into 1,844,023 (not kept). The placement picture of the committed seed 4
is top-pnr-run30-placement.png.

## Run 31: selection-table reads registered (netlist of fd7e18d)

The selector registers both table reads before its bank choice and compare (fd7e18d),
on top of the detector writer's own LENGTH_LOG2 copy (0f51bb2). Seeds 4 to 7 were placed
side by side with two threads a seed, set G, pockets in the regions, router1, beside the
simulation group of this netlist. The netlist has 70,136 TRELLIS_COMB and 57,450
TRELLIS_FF.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 114.44 | 87.16 | 156.76 | 142.11 | 176.96 | 76.53 | 133.78-158.63 | 2,688 |
| 5 | 108.12 | 85.24 | 151.33 | **123.14** | 162.07 | 77.98 | 133.26-163.69 | 1,243 |
| 6 | 112.94 | **70.08** | 165.15 | 148.65 | 146.63 | 77.91 | 130.43-151.79 | 1,271 |
| 7 | stalled in strict legalisation, stopped after 2,436 s without output | | | | | | | |

No hold violation on the three routes. The selector's table reads left the chan paths:
the worst chan path of seeds 4 and 6 is now the selector's switch decision (the data
second against the arm second, into `active`, 8.74 and 8.85 ns), and seed 5's a capture
release flag copy (9.25 ns). But seed 5 misses tx and seed 6 misses dsp, and seed 7
did not leave legalisation, so only the committed seed meets every clock and the
release rule fails outright on this netlist.

```
G5 tx  8.12 ns  setting FIFO stored (27,59) -> transmitter setting_pop (60,51)
                -> 3.28 ns -> setting FIFO read pointer (23,71) -> stored
G6 dsp 14.27 ns decimators.lanes[1] epoch0 (5,56) -> 5.10 ns -> (70,88) -> (82,88)
                -> (107,89) -> 3.35 ns -> lane 1 frame state enable (76,60)
```

The tx path is the transmitter's combinational pop of the setting FIFO, which took the
read pointer logic 37 columns away and back. The dsp path is decimator lane 1 spread
over the whole lower half, which set G allows: its input register sits by the dechirp
lane at the left edge and its frame state enables at x = 70 to 107. The same lane's job
enable was seed 7's dsp path in run 28. The placement picture of seed 6 is
top-pnr-run31-placement.png, where the decimators (pink) cover the lower left and the
bottom centre and the lanes sit among the channelizers.

The fix that followed: the network unit holds the next setting in a register between
the FIFO and the transmitter (6345327), so the pop only clears that register. For the
decimator lanes, run 32 places the same netlist with set G and with set E (each dechirp
lane, its crossing and the decimator lane it feeds on one side of the lower half),
seeds 4 to 7 each.

## Run 32: setting holder, sets G and E (netlist of 6345327)

The network unit holds the next setting in a register between its FIFO and the
transmitter (6345327). The netlist (70,134 TRELLIS_COMB, 57,487 TRELLIS_FF)
was placed with set G (two threads a seed) and with set E (one thread a seed) on seeds 4
to 7, eight runs side by side, router1.

| Set, seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| G, 4 (committed) | stalled in strict legalisation, stopped after 2,400 s without output | | | | | | | |
| G, 5 | stopped by hand in router1's tail after about 8,800 s (82 wires overused at 8,212 s), to free its core for run 33 | | | | | | | |
| G, 6 | **99.91** | 84.62 | **133.07** | 158.88 | 134.50 | 80.18 | 128.60-152.70 | 1,130 |
| G, 7 | 111.57 | 83.30 | 165.45 | 172.24 | 153.89 | 79.10 | 136.91-154.70 | 1,836 |
| I, 4 | stalled in strict legalisation, stopped after 2,400 s without output | | | | | | | |
| I, 5 | 107.48 | 86.89 | 179.92 | 142.23 | 162.26 | 76.66 | 130.06-146.48 | 1,399 |
| I, 6 | 106.95 | 86.13 | 161.29 | **120.99** | 154.94 | 78.81 | 130.57-155.16 | 2,009 |
| I, 7 | 101.09 | 83.09 | 183.08 | 152.04 | 166.89 | 71.68 | 139.66-150.58 | 1,770 |
| E, 4 and 6 | stalled in strict legalisation | | | | | | | |
| E, 5 and 7 | refused by strict legalisation: "Unable to find legal placement for all cells" after 13 and 14 minutes | | | | | | | |

No hold violation on the finished routes. The setting FIFO no longer appears in any tx
path, and tx kept 158.88 and 172.24 MHz on seeds 6 and 7. A run of seed 4 again with
the same options and `--debug-placer` reached the same placement (iteration 743, the same
wirelength) and stopped on the same line, so the stall is repeatable; the debug output
adds nothing inside the legaliser, and the stalled cells were not read out.

```
G6 chan 10.01 ns capture.core head (22,36) -> taken -> refused_event (30,32) -> (55,31)
                 -> (28,32) -> (21,36) -> capture FIFO 0 fetch -> head, seven LUTs
G6 mem  7.51 ns  SRAM A write queue read pointer (98,2) -> 3.57 ns -> queue LUT RAM
                 (38,3) -> 2.94 ns -> request_address (100,3)
G6/G7 dsp 11.82 / 12.01 ns  recorder stage1_valid -> payload check carry chain
```

Seed 6's chan path is the capture release's shared decision (the same family as run
29's seed 4, 9.01 ns), and its mem path is SRAM A's write queue, whose LUT RAM the
placer put 60 columns from its pointers inside the thin SRAM A region along the top
edge. Set E, which keeps each dechirp lane, its crossing and its decimator lane on one
side of the lower half, legalised no seed, so it is not a way out for the decimators.
The placement picture of seed 7 is top-pnr-run32-placement.png.

Set I (9a3ddd7) is set G with each decimator lane held on one side of the lower half
below multiplier row 58 (805 of 1,647 tiles and 27 DP16KD each), for the spread lane of
run 31. It was placed on the same netlist after the others, while set G's seed 5 was
still routing. Seed 4 stalled again, so the committed seed stalls with sets G, E and I
alike on this netlist. Seeds 5 and 7 meet every clock, seed 6 misses tx:

```
I6 tx   8.27 ns  transmitter descriptor pop (54,52) -> 3.17 ns -> descriptor FIFO
                 read pointer (12,64), carry chain -> fetch
I7 dsp  12.03 ns decimator lane 1 job -> read_address, now within (90,80) to (93,83)
I7 chan 9.89 ns  capture.core head -> capture FIFO fetch -> head (0.11 ns to spare)
```

The decimator lane stays together under set I, and its job path is now logic depth
(12.03 ns) rather than distance. The tx miss is the setting FIFO's case again on the
descriptor FIFO: every tx-side FIFO's read pointer sits by its write side in the dsp
logic, 40 columns from the transmitter that pops it, so a holder register for each of
them, or a region that keeps the tx side of the network unit together, is the next
step. The capture release's shared decision is the chan path on every route of this
netlist (9.30 to 10.01 ns).

On this netlist `make cdc-bounds related-hold` on seed 7 bounds 122 of 122 buses (largest
share SRAM B's two-flop synchronizer from dsp into mem, 5.39 of 7.50 ns) with related-clock
setup 1.402 ns and hold 0.337 ns at least.

## Run 33: read holders on every tx-side FIFO (netlist of 7d85fe0)

The five FIFOs that the transmitter pops (record descriptor, track record, report
descriptor, control length, setting) are read into holder registers (7d85fe0), the fix
for the tx misses of run 31 seed 5 and run 32 set I seed 6. The netlist has 70,242
TRELLIS_COMB and 57,923 TRELLIS_FF. Seeds 4 to 7 were placed side by side with set G,
two threads a seed, router1, beside `.ci/run` and the network unit out of context.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 114.90 | 82.54 | 175.78 | 159.31 | 150.06 | 81.53 | 129.07-150.85 | 1,331 |
| 5 | 113.39 | 83.54 | 165.81 | 161.13 | 143.64 | 83.40 | 125.17-156.99 | 1,059 |
| 6 | still routing after 2,600 s of router1 when this was written (106 wires overused) | | | | | | | |
| 7 | stalled in strict legalisation, stopped after 2,400 s without output | | | | | | | |

No hold violation on the finished routes. The committed seed and seed 5 meet every
clock, so the first half of the release rule holds on this netlist, and both keep more
than 0.5 ns of chan and dsp (seed 4 1.30 ns and 1.22 ns, seed 5 1.18 ns and 1.36 ns).
The committed seed, which stalled in strict legalisation on the netlist of 6345327 with
sets G, E and I, legalised this time; nothing was changed for it, so its stall was a
matter of that placement. Seed 7 stalled and seed 6 had not finished routing, so the
margin half of the rule (every reported seed) is not shown on this netlist.

```
G4 chan 8.70 ns  lanes.selector switch decision into active
G5 chan 8.82 ns  capture release phase_zero_next -> channel 0 flag copy
G4 dsp  12.12 ns detector.writer write queue flag (110,47) -> 5.25 ns across the die
G5 dsp  11.97 ns detector.accumulator samples read pointer -> 3.85 ns -> a_pair_free
```

`make cdc-bounds related-hold` on seed 4: 122 of 122 buses within bound (largest share
SRAM B's two-flop synchronizer from dsp into mem, 5.92 of 7.50 ns), related-clock setup
0.984 ns and hold 0.337 ns at least. `ecppack --compress` packs seed 4's route into
1,842,427 bytes (not kept). `make cdc-check` on the netlist: 299 crossings in 105
groups, none unresolved. The placement picture of seed 4 is
top-pnr-run33-placement.png.

## Run 34: pockets for mostly lone region sets (netlist of ea7c968)

The netlist is that of run 33 (70,242 TRELLIS_COMB, 57,923 TRELLIS_FF; the RTL has not
changed since 7d85fe0). The floorplan of ea7c968 gives pockets also to the lone
flip-flops of every set of up to 1,000 flip-flops that are mostly lone, in a region
that overlaps no larger one, and keeps a region's pockets out of the smaller regions
that overlap its box (runs/legaliser-stall, sections 5 to 5.4). The pockets take 64,
96, 98 and 64 tiles of chan0 to chan3 and 30 of each SRAM region. The run is the route
group of `make full` in a clean clone of ea7c968 with build/ empty: seeds 4 to 7 side
by side, set G, two threads a seed, router1, beside the simulation group, the
full-length run, `.ci/run` in another clone and the network unit out of context.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 119.01 | 83.48 | 159.21 | 161.29 | 152.65 | 80.52 | 140.43-152.46 | 1,276 |
| 5 | 126.12 | 84.58 | 159.41 | 159.18 | 146.31 | 75.60 | 129.74-149.08 | 1,729 |
| 6 | 117.84 | 90.91 | 151.40 | 170.82 | 148.81 | 81.45 | 133.07-156.37 | 1,179 |
| 7 | 111.99 | 78.30 | 158.63 | 165.23 | 156.35 | 80.17 | 142.41-162.15 | 1,549 |

Every seed left strict legalisation, seed 7 among them, which stalled in runs 31 to 33
and in the clean clone of f045700. Every seed meets every clock with no hold violation,
and `make pnr-seeds` reports the release rule met: chan and dsp keep 1.60 and 1.35 ns on
seed 4, 2.07 and 1.51 on seed 5, 1.51 and 2.33 on seed 6, and 1.07 and 0.56 on seed 7.
The placer's wirelength after refinement was 598,558 to 623,911. Router1 took 1,179 to
1,729 s on every seed, where it took 1,059 s to more than 15,000 s in runs 29 to 33.

```
G4 chan  8.40 ns  capture.core.refused_event -> g_lane[0].capture_fifo.fetch (6.49 ns route)
G5 chan  7.93 ns  capture release phase_zero_next -> g_channel[0].flag_copy (6.84 ns route)
G7 chan  8.93 ns  capture release phase_zero_next -> g_channel[0].flag_copy (7.84 ns route)
G4 dsp  11.98 ns  detector.writer.write_queue LUT RAM output, 10.69 ns of route
G5 dsp  11.82 ns  dsp_mux.target_req -> decimators.pending
G6 dsp  11.00 ns  decimators.lanes[1].lane.job_read -> job
G7 dsp  12.77 ns  detector.writer.write_queue LUT RAM output, 11.48 ns of route
```

The slowest dsp paths are still the writer's write queue read across the die (run 33
had it at 12.12 ns on seed 4), 0.56 ns inside the clock on seed 7.

`make cdc-check` on the netlist: 299 crossings in 105 groups, none unresolved, 34
read-only tables recognised. `make cdc-bounds related-hold` on seed 4: 122 of 122 buses
within bound, the largest share the scheduler's target second held from ctrl into dsp
(7.82 of 13.33 ns, skew 6.74 ns) and, among the synchronizers, SRAM B's two-flop
synchronizer from dsp into mem (4.25 of 7.50 ns); related-clock setup 0.842 ns and hold
0.343 ns at least (0.1 ns of primary-net skew assumed). `ecppack --compress` packs seed
4's route into 1,845,420 bytes (not kept). The placement picture of seed 4 is
top-pnr-run34-placement.png.

## Run 35: seeds 1, 2, 3 and 8 of the release floorplan (netlist of ea7c968)

The release's placements beyond its four reported seeds: the same netlist (the RTL of
ea7c968, synthesized in the working checkout; the same cell counts as run 34) and the
floorplan of ea7c968, seeds 1, 2, 3 and 8 side by side, two threads a seed, router1,
beside the full-length run.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 1 | 129.07 | 83.30 | 143.10 | 164.10 | 148.10 | 76.89 | 133.08-160.51 | 1,733 |
| 2 | 113.24 | 88.14 | 161.97 | 169.23 | 142.71 | 79.67 | 141.94-153.35 | 1,213 |
| 3 | 122.87 | 75.82 | 171.14 | 166.28 | 151.35 | 75.99 | 138.33-154.42 | 1,149 |
| 8 | stalled in strict legalisation, stopped by the watchdog after 2,438 s | | | | | | | |

Seeds 1 to 3 meet every clock with no hold violation. chan and dsp keep 2.25 and 1.33 ns
on seed 1 and 1.17 and 1.99 ns on seed 2, but only 0.14 ns of dsp on seed 3, whose path
runs through twelve LUT levels from dechirp lane 0's look-ahead word and pop decision
through the lane control's epoch and arm logic into a clock enable whose logic also
takes the synchronized `chan_up` (13.19 ns, 10.44 ns of it route, from x = 57 to 67). That path keeps its LUT levels on
every seed; it shows only where the placer spreads it. Seed 8 stalled on SRAM A's LUT
RAM with the SRAM A box full (runs/legaliser-stall, section 5.5).

```
G1 chan  7.75 ns  lanes.selector.frame_complete -> active
G1 dsp  12.01 ns  dsp_mux.target_req -> decimators.pending
G2 chan  8.83 ns  capture release phase_zero_next -> g_channel[0].flag_copy
G2 dsp  11.35 ns  network.recorder.stage1_enabled -> stage1_valid
G3 dsp  13.19 ns  lanes.g_lane[0].lane.ahead_word -> ahead_pop -> lanes.control epoch/arm -> a clock enable
```

The placement picture of seed 3 is top-pnr-run35-placement.png.

## Run 36: two floorplan fixes for the stall of seed 8 (netlist of ea7c968)

Three placements of seeds 4 to 8 on the netlist of runs 34 and 35, two threads a seed,
router1, beside the full-length run, each with a change to the pockets of ea7c968
(runs/legaliser-stall, section 5.5):

| Variant | Seeds placed | Result |
|---|---|---|
| LUT RAM tiles of the SRAM regions, two a cluster (136 a box) | none | all five stalled at about 26,560 unplaced; SRAM A's own logic short of tiles |
| LUT RAM tiles, one a cluster (69 a box) | 4, 6, 7, 8 | seed 5 stalled; mem missed on all four routes: 100.93, 116.44, 99.06 and 94.93 MHz |
| SRAM boxes closed to unconstrained logic | none | all five stalled at about 54,830 unplaced; converter regions full, chan2 and chan3 LUT RAM unplaced |

```
LUT RAM tiles, seed 8, mem 10.53 ns: write_queue.read_pointer (95,2) -> 5.09 ns -> LUT RAM (10,9)
                                      -> 4.44 ns -> request_address (95,5)
```

Neither change is kept; the floorplan of ea7c968 stays. The stalled placements were
stopped by hand after two probe snapshots without progress; the routes of the second
variant were read for their worst mem paths only.

## Run 37: the field upgrade's netlist (3fc671a), seeds 4 to 6

The first whole-design placement of the upgraded detector (report format 2): the
netlist of 3fc671a, synthesized on a new machine (72,673 TRELLIS_COMB, 185 DP16KD, 119
MULT18X18D after packing), the floorplan of ea7c968, seeds 4, 5 and 6 side by side, two
threads a seed, router1, beside simulations of other work.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 | stalled in strict legalisation, stopped by the watchdog after 2,446 s | | | | | | | |
| 5 | 101.04 | 82.25 | 165.29 | 163.85 | 146.03 | 77.26 | 123.08-154.77 | 1,921 |
| 6 | stalled in strict legalisation, stopped by the watchdog after 2,452 s | | | | | | | |

Seed 5 meets every clock with no hold violation, but keeps only 0.10 ns of chan, on the
capture core's loss decision through a FIFO fetch into the head register (9.90 ns, 8.19
ns of it route across the four converters' FIFOs). Its worst dsp path is the lane
control's (12.16 ns, 9.41 ns of it route, eleven LUTs as in run 35). The committed seed 4 stalled, so this
netlist does not meet the release rule; which cells the legaliser cycled on was not read.

```
seed 5 dsp  12.16 ns  lanes.g_lane[0].lane.ahead_word -> ahead_pop -> lanes.control.epoch_second -> CE
seed 5 chan  9.90 ns  capture.core.lost_event -> capture_fifo.fetch -> capture.core.head
```

The placement picture of seed 5 is top-pnr-run37-placement.png.

## Run 38: strict legalisation on the repaired netlist (34176e5)

The repaired RTL (34176e5: the network holders, long frames and ctrl reset, the
decimator's job queue and bypass pacing, the lanes on output time, the power-up values)
packs to 76,183 logic cells. Placed with floorplan set G and the pockets of ea7c968
(`FLOORPLAN_POCKETS=2`), seeds 1 to 8 side by side, two threads a seed, every seed
reached the final strict legalisation within eight minutes and wrote nothing more. They
were stopped by hand after 22 minutes, where run 37's seed 5 had legalised within four.
Two snapshots of seeds 4 and 8 taken 3.5 minutes apart (flow/probe) held 58,928 and
58,977 cells unplaced, each unchanged, with the same mix of types and regions, so the
legaliser was stuck early in its queue, among the larger clusters, and not on the lone
flip-flops that the pockets serve.

The variants below were placed on the same netlist, two threads a seed, beside the
first ones' routes and the sign-off simulations.

| Placement | Seeds | Result |
|---|---|---|
| pockets of ea7c968 (`FLOORPLAN_POCKETS=2`) | 1 to 8 | all stalled in strict legalisation |
| no pockets (`FLOORPLAN_POCKETS=0`) | 4, 5 | seed 4 stalled (stopped after 7 min); seed 5 legalised in 6 min and was then stopped by mistake with the stalled runs |
| die-wide pockets (`FLOORPLAN_POCKETS=1`) | 1, 4 to 12 | 1, 4, 6, 10 and 12 legalised; 5, 7, 8, 9 and 11 stalled (stopped after 15 or 16 min) |
| pockets of ea7c968 and die-wide pockets for the unconstrained small sets | 4, 5 | both stalled (stopped after 11 min); not kept |
| floorplan set B | 4, 5 | both stalled (stopped after 8 min) |
| pockets of ea7c968 with the mostly lone rule kept to converter clocks (chan1's pockets back to 31 tiles for 10 sets) | 4 to 7 | all stalled (stopped after 10 min); not kept |
| HeAP placer | 4 | `Unable to find legal placement for cell 'decimators.lanes[0].lane.active_TRELLIS_FF_Q_3'`, as in run 23 |

The same placement (pockets of ea7c968, seed 5, one thread) of three netlists between
3fc671a and 34176e5 stalled on each, and the watchdog stopped them after 900 s: the
network mends alone (f313ec5, 76,136 cells), with the decimator's queue (819091f) and
with the lanes and power-up values (1b7aea4). Seed 5 of 3fc671a had legalised in run
37, so the network mends, which add reset synchronizers and their reset nets in tx and
dsp (the holders' resets and the ctrl reset's level for the settings), are the first
change after which this seed stalls.
Which cluster the legaliser cycles on was not read out. With the pockets of ea7c968
the repaired netlist gives chan1 two more pocket sets than 3fc671a (the channelizer's
126 lone chan_rst_n flip-flops and 16 ctrl_rst_n ones), which take 40 more tiles of that
region, read from the pocket sets of both netlists with the floorplan's own functions;
keeping them out did not help (last row above).

Die-wide pockets were the default's alternative in run 26, where they placed seeds 4
to 7 and cost rx on two seeds. They placed half of the seeds here, the committed seed 4
among them, and become the default (`FLOORPLAN_POCKETS=1`): 35 tiles for 27 control sets
across the die and 5 to 8 tiles in each region.

```
floorplan G: pocket die: 35 tiles for 27 control sets, 72 reserved
floorplan G: pocket chan1: 8 tiles for 6 control sets, 18 reserved
```

## Run 39: routes of the repaired netlist with die-wide pockets (34176e5)

The seeds of run 38 that legalised with die-wide pockets were routed with router1, two
threads a seed, beside the other placements and the sign-off simulations.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 | 116.50 | 76.68 | **129.33** | **119.90** | 128.97 | 76.37 | 113.11-143.97 | 2,055 |
| 6 | 126.76 | 76.14 | 148.50 | **115.31** | 130.26 | 79.73 | 130.23-145.75 | 1,937 |
| 1 | 114.64 | 83.96 | 137.19 | **123.02** | 138.01 | 74.12 | 132.26-151.88 | 3,499 |
| 10 | 121.80 | 86.35 | **131.06** | 126.10 | 127.34 | 73.48 | 139.20-154.37 | 2,758 |
| 12 | 111.64 | 83.79 | **128.85** | **114.50** | 154.06 | 82.98 | 132.01-147.41 | 2,834 |
| 5, 7 | stalled in strict legalisation (run 38) | | | | | | | |

No hold violation on any seed. tx misses on four of the five routes, mem on seeds 4, 10
and 12, and dsp keeps only 0.29 and 0.20 ns on seeds 4 and 6, so `make pnr-seeds` would report the release
rule not met: the committed seed misses two clocks and no other seed meets every clock.

Seed 10 meets tx (126.10 MHz) and misses only mem, on SRAM A's write queue as on seeds 4
and 12 (7.63 and 7.76 ns from its read pointer to the request address). Every missed tx
path is the same one: the transmitter's frame decision from its tx_en register
through load_ahead into a LUT 28 to 35 columns east, near the track record holder's
data, and back into the report descriptor FIFO's fetch and the holder flags (8.13 to
8.67 ns, 6.6 to 7.2 ns of it route). The network unit is placed in two pieces, one in
the converter regions of the upper left and one across the middle of the die; the
placement picture of seed 4 is top-pnr-run39-placement.png. With the pockets of ea7c968
(run 37) tx reached 163.85 MHz, so the spread follows the die-wide pockets, as the rx
losses did in run 26. The mem path of seed 4 is SRAM A's write queue read from its
LUT RAM 66 columns from its pointers, and the dsp paths are the scheduler's target
request into the recorder and the decimators' pending flag (dsp_mux to
decimation_stage, 13.04 and 13.13 ns).

```
seed 4 tx   8.34 ns  transmitter.tx_en (26,54) -> load_ahead LUT (55,49) -> report_descriptor_fifo.fetch (27,55)
seed 4 mem  7.73 ns  sram_a.port.write_queue.read_pointer (104,3) -> LUT RAM (38,2) -> request_address (101,2)
seed 6 dsp 13.13 ns  dsp_mux.target_req (56,11) -> recorder.mask_count (73,56) -> decimators.pending (75,62)
```

`make cdc-bounds related-hold` on seed 4's route: 124 buses bounded, none over its
bound, related-clock setup 0.531 ns and hold 0.343 ns at least. ecppack packs seed 4's
route into 1,886,555 bytes (not kept).

## Run 40: the three path mends of c56d85a, die-wide pockets

c56d85a ends run 39's three missed paths at flip-flops: each SRAM queue's head is a
register loaded from its LUT RAM, the sample and tracking header words load under one
flag set with the frame's kind, and the written D is decoded as an OR of matches rather
than a chain of eleven priority multiplexers. Synthesized with a clean log (59,889
TRELLIS_FF, 941 TRELLIS_DPR16X4, 191 DP16KD), placed with the floorplan of 34176e5
(set G, die-wide pockets), seeds 4 to 7, 1 and 10 side by side, two threads a seed,
router1, beside `make test` and the sign-off simulations; seeds 2, 3, 8 and 9 were
added when three of the first six stalled.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 5 | 106.10 | 86.36 | 152.09 | 128.68 | 142.88 | 76.70 | 139.26-147.43 | 1,760 |
| 4, 1, 10, 8 | stalled in strict legalisation, stopped by the watchdog after 900 s | | | | | | | |
| 6, 7 | legalised; still routing after about 85 minutes (165 and 49 overused wires), stopped | | | | | | | |
| 2, 3, 9 | legalised; stopped in annealing to free the machine | | | | | | | |

Seed 5 meets every clock with no hold violation, chan with 0.58 ns and dsp with 1.75 ns
to spare. Its tx path is the reset of the setting FIFO's read side from the system's tx
reset (7.77 ns), its chan path the capture core's loss decision through a converter's
FIFO fetch into the head register (9.43 ns, 7.51 ns of it route, as in run 37). The
committed seed 4 stalled, so the release rule is not met.

A probe snapshot of seed 4, placed again with a longer watchdog (flow/probe), found 681
cells unplaced, 321 LUTs and 236 flip-flops of them converter 0's capture lane in
chan0, and no progress. Of chan0's 1,281 logic tiles 1,269 held a flip-flop, 654 of them
mostly chan0's own cells and 625 mostly unconstrained logic. The network's pins lie at
chan0's left edge, and in run 39's route of seed 4 about 4,000 network cells and 1,600
lane cells sat in chan0's box. The unconstrained clusters are legalised before the
region's lone cells, so those found no tile left.

The placement picture of seed 5 is top-pnr-run40-placement.png.

## Run 41: held tiles in the converter regions (netlist of c56d85a)

flow/floorplan.py holds back 8% of each converter region's logic tiles (103 in chan0 and
chan2, 118 in chan1 and chan3), spread over its box like the pockets and open to the
region's own cells only. Same netlist, seeds 4 to 7, 1 and 10, then 2, 3 and 8.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 | 113.16 | 85.90 | 134.72 | 126.68 | 149.39 | 79.53 | 136.17-143.18 | 3,053 |
| 5 | 101.66 | 89.86 | **127.44** | 126.12 | 144.78 | 77.46 | 131.89-148.37 | 1,806 |
| 6 | legalised; still routing after about 70 minutes (210 overused wires), stopped | | | | | | | |
| 1, 2, 7 | stalled in strict legalisation (watchdog, 900 s) | | | | | | | |
| 10, 3, 8 | legalised; stopped while routing to free the machine | | | | | | | |

The held tiles let the committed seed 4 and seed 10 legalise, and seed 4 meets every
clock with no hold violation, but with 0.08 ns of mem and 0.11 ns of tx to spare. Seed 5
misses mem on a path that c56d85a made: the scheduler's issue decision through the
write queue's fetch, whose LUT sat by the queue's RAM 25 to 35 columns from the
scheduler, and back into the queue's counts (7.85 ns, 6.35 ns of it route); seed 4's mem
path is the same one (7.42 ns). Seed 5 keeps only 0.16 ns of chan, on the capture core's
loss decision as in run 40.

```
seed 5 mem 7.85 ns  sram_a.port issue_write (98,3) -> write_queue.fetch LUT (73,3) -> (108,8) -> queue count
seed 4 tx  7.89 ns  transmitter.tx_en ... -> report_descriptor_fifo fetch -> holder flag
```

A probe snapshot of seed 7, placed again, held 58,880 cells unplaced twice, 2.5 minutes
apart: the legaliser was in its LUT RAM clusters, with 356 of 941 RAM write slices left,
and SRAM B's request FIFO had 2 of its 20 LUT RAM slices placed. 811 of the 924 logic
tiles of SRAM B's box held logic, 6,098 of those cells unconstrained. This is the stall of
run 35's seed 8 on SRAM A (runs/legaliser-stall, section 5.5), now on SRAM B.

The placement picture of seed 4 is top-pnr-run41-placement.png.

## Run 42: held tiles in the SRAM regions too (netlist of c56d85a)

The same floorplan with SRAM A and SRAM B holding back 8% of their tiles as well (70 and
74), for their own cells, on the two seeds that stalled in run 41 for the longest:

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 7 | 106.47 | 88.06 | 144.70 | 149.93 | 136.28 | 80.10 | 132.15-153.99 | 3,063 |
| 1 | **86.77** | 87.00 | 152.02 | **117.72** | 137.53 | 77.77 | 133.01-157.41 | 2,344 |

Both seeds legalised. Seed 7 meets every clock with no hold violation and 0.61 ns of
chan to spare. Seed 1 misses chan and tx; its chan path is the capture core's release
decision again, from converter 3's taken flags through a LUT at (73,23), 40 columns
from the converter's FIFOs, and back, then through converter 3's FIFO fetch 18 rows up
at (116,5) into the head register (11.52 ns, 9.82 ns of it route). No hold violation.

```
seed 1 chan 11.52 ns  capture.core taken (101,26) -> (112,23) -> (73,23) -> (116,23) -> (116,5) -> head (112,23)
```

The held SRAM regions become the default (`FLOORPLAN_HOLD_REGIONS=chan,sram`), with the
queue mend of run 43.
The placement picture of seed 7 is top-pnr-run42-placement.png.

## Run 43: the queue's two output registers and held SRAM regions (netlist of 4eb38d0)

4eb38d0 gives each SRAM queue two output registers, filled from its LUT RAM by a fetch
that waits on flip-flops alone, so the scheduler's pop no longer reaches the queue's
RAM side (run 41's seed 5 mem path). Synthesized with a clean log (60,053 TRELLIS_FF,
941 TRELLIS_DPR16X4, 191 DP16KD), placed with the floorplan of cbe553b (set G,
die-wide pockets, converter and SRAM regions each holding back 8% of their tiles), seeds
4 to 7 side by side, two threads a seed, router1, beside `make test` and the sign-off
simulations.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 | 122.67 | 84.28 | 134.26 | 143.41 | 143.33 | 79.30 | 131.46-149.28 | 2,078 |
| 5 | 120.88 | 86.09 | 146.48 | **123.33** | 151.79 | 80.15 | 139.31-147.36 | 3,554 |
| 6 | 117.99 | 80.10 | 137.74 | 146.93 | 156.10 | 77.19 | 139.70-152.86 | 2,654 |
| 7 | 123.62 | 79.85 | **123.67** | 136.07 | 169.46 | 76.91 | 130.74-154.23 | 2,279 |

All four seeds left strict legalisation. No hold violation on any route. The committed
seed 4 and seed 6 meet every clock; seed 5 misses tx and seed 7 misses mem. Seed 5's tx
path is the assertion of the system's tx reset through the OR with the dsp side's reset
into the reset synchronizer of the transmitter's dsp FIFOs (8.11 ns, 7.08 ns of it
route across the die, from (57,31) through (33,65) to (8,19)); the synchronizer clears
asynchronously, but nextpnr times the path into its reset input as it does any other.

`python3 flow/timing_summary.py --release` on the four routes:

```
release rule: committed build/pnr-r43/seed4; others meeting every clock: build/pnr-r43/seed6
release rule: MET
```

Every seed keeps more than 0.5 ns of chan and dsp (at least 1.52 ns of chan, seed 6,
and 0.81 ns of dsp, seed 7).

The tightest path of seed 4 and the missed path of seed 7 are the same: SRAM A's
response FIFO, whose write side's accept decision sits by the pads where the response
arrives while its write pointer and LUT RAM sit by the dsp read side, 55 to 74 columns
west (7.45 ns on seed 4, 0.05 ns to spare; 8.09 ns on seed 7). Seed 4's dsp path runs from
the decimator output stage through the detector's control decode to a write enable of
the writer's lane queue LUT RAM (11.86 ns, 10.04 ns of it route), 1.47 ns to spare.

```
seed 4 mem 7.45 ns  sram_a.port.response_fifo write-side flop (90,2) -> write_accept (16,4) -> write-side logic (21,4)
seed 7 mem 8.09 ns  sram_a.port.response_fifo write pointer (20,5) -> write_accept (75,5) -> write pointer (20,5)
seed 4 dsp 11.86 ns dec_stage (29,56) -> detector.control decode (85,57) -> writer lane queue WRE (28,74)
seed 5 tx  8.11 ns  system.tx_reset (57,31) -> reset OR (33,65) -> network.tx_dsp_fifo_reset LSR (8,19)
```

Sign-off on the route of seed 4 and the RTL of cbe553b: `make cdc-bounds related-hold
CDC_ROUTE=<seed 4>` bounds 124 buses, none over its bound, with related-clock setup
0.515 ns and hold 0.337 ns at least; `ecppack --compress` packs the route into 1,888,408
bytes (not kept). On cbe553b `make test` passed 26 of 26 steps (1,335 s beside the four
routes), `make cdc-check` lists 305 crossings in 106 groups with none unresolved, `make
fourstate` 21 of 21 control outputs known, `make test-powerup` 8 of 8 seeds, `make
gate-smoke` 147 frames equal to the RTL run's, and `make coverage-all` 95.5% (5,523 of
5,782 lines).

The placement picture of seed 4 is top-pnr-run43-placement.png.

## Run 44: the D in the decimator's words, the report FIFOs and the network's reset paths (netlist of 6012e45)

6012e45 carries the decimation D in every decimator word, which the recorder and the
detector take from the words, keeps a held report's length, D and period entry in the
finishing step, grows the report FIFO to 1,024 words and 128 descriptors, registers the
network's tx-side holder resets and ctrl clear and shortens six tx and rx paths.
Synthesized with a clean log (60,400 TRELLIS_FF, 962 TRELLIS_DPR16X4, 191 DP16KD,
41,929 LUT4), placed with the floorplan of cbe553b, seeds 4 to 7 side by side, two
threads a seed, router1, beside `make test`, the sign-off simulations and the
full-length case.

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 | 119.66 | 79.51 | 170.62 | 147.60 | 155.79 | 75.83 | 139.59-145.86 | 2,320 |
| 5 | routing | | | | | | | past 11,000 |
| 6 | routing | | | | | | | past 11,000 |
| 7 | 118.15 | 77.24 | 184.54 | 129.75 | 176.80 | 77.51 | 128.24-151.40 | 2,534 |

All four seeds left strict legalisation. Seeds 4 and 7 meet every clock with no hold
violation; seed 7 keeps 0.386 ns of dsp, under the release rule's 0.5 ns. Seeds 5 and 6
were still in router1 past 11,000 s, with 86 and 121 wires overused and falling by a
few a minute, when this was written.

```
release rule: committed build/pnr-r44/seed4; others meeting every clock: build/pnr-r44/seed7
release rule: build/pnr-r44/seed7: $glbnet$dsp_clk keeps 0.386 ns, under 0.5 ns
release rule: NOT MET
```

SRAM A's response FIFO, the tightest mem path of run 43, no longer leads: mem has 170.62
and 184.54 MHz on seeds 4 and 7. The worst tx path of seeds 4 and 7 starts at the
system's tx reset, which runs across the die to the LUT that joins it with the dsp reset
ahead of the recorder's sink reset and the read-side reset synchronizers of the record
and report FIFOs inside cdc_fifo. The transmitter's holders no longer have such a gate
(the run 43 seed 5 path is gone), but cdc_fifo joins the two sides' resets in every
FIFO. Seed 7's dsp path is the detector's restart copy for the accumulator, routed
from (95,8) to the FFT butterfly at (14,78), 12.28 of its 12.95 ns in route.

```
seed 4 chan 8.35 ns  capture_req (84,15) -> capture.core bus copy (59,28) -> bus_copy_d (58,30), 7.27 ns route
seed 4 dsp 12.58 ns  dec_staged (23,45) -> word decode shared with the recorder (91,57) -> writer lane 1 push (53,67) -> queue flop (52,77)
seed 4 tx  6.78 ns   system.tx_reset (82,65) -> reset AND (23,48) -> network.record_fifo read_reset LSR (20,65)
seed 7 tx  7.71 ns   system.tx_reset (82,19) -> reset AND (19,48) -> network.report_fifo read_reset LSR (8,65)
seed 7 dsp 12.95 ns  detector.restart_copy[2] (95,8) -> accumulator FFT butterfly held_first (14,78)
```

Sign-off on the route of seed 4 and the RTL of 6012e45: `make cdc-bounds related-hold
CDC_ROUTE=<seed 4>` bounds 124 buses, none over its bound, with related-clock setup
0.960 ns and hold 0.337 ns at least; `ecppack --compress` packs the route into 1,899,024
bytes (not kept). On the same RTL `make test` passed 26 of 26 steps (836 s beside the
four routes), `make sim-full` 41 of 41 cases (1,001 s), `make cdc-check` lists 305
crossings in 106 groups with none unresolved, `make fourstate` 21 of 21 control outputs
known, `make test-powerup` 8 of 8 seeds, `make gate-smoke` 147 frames equal to the RTL
run's, `make coverage-all` 95.6% (5,584 of 5,843 lines) and `make sim-detector-change`
both cases.

The placement picture of seed 4 is top-pnr-run44-placement.png.

## Run 45: the writer's words registered on arrival, FFT clear copies, registered successor flags (netlist of ca6c8d0)

ca6c8d0 mends the two dsp paths of run 44 and the network unit's out-of-context dsp
miss: the detector writer registers each lane's word on arrival in a register_copy of
its own before the mask select and the compare of the word's D (seed 4's path, where
synthesis had shared logic on the decimator's words with the recorder); each FFT stage
takes the clear through a register_copy, so the accumulator's restart copy drives only
those flops across the die (seed 7's path); the recorder's successor tests read
registered bank flags instead of a 21-bit increment in the packer's decision; and
mac_rx decodes its byte lane one-hot (runs/net-ooc). Synthesized with a clean log
(59,891 TRELLIS_FF, 962 TRELLIS_DPR16X4, 191 DP16KD, 42,002 LUT4, 119 MULT18X18D),
placed with the floorplan of cbe553b, seeds 4 to 7 side by side, two threads a seed,
router1, beside `make test`, the sign-off simulations, `make ooc-detector` and `.ci/run`.
The placer's estimate of dsp after placement was 56.94, 65.45 and 58.39 MHz on seeds 4
to 6 (53.27, 51.70 and 51.33 in run 44).

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 | 124.88 | 76.25 | 155.62 | 132.93 | 170.50 | 77.21 | 116.88-138.12 | 6,695 |
| 5 | 118.67 | 87.87 | 151.79 | 155.35 | **102.47** | 75.08 | 120.32-146.22 | 3,056 |
| 6 | 116.01 | 86.09 | 165.98 | 165.07 | 152.46 | 79.51 | 132.28-147.08 | 3,643 |
| 7 | routing | | | | | | | past 7,100 |

All four seeds left strict legalisation. The committed seed 4 and seed 6 meet every clock
with no hold violation; seed 5 misses rx. Seed 7 was still in router1 past 7,100 s with
278 wires overused when this was written. Neither path of run 44 is left: the writer's
lane push and the FFT's clear no longer lead dsp on any finished seed, and seeds 5 and 6
keep 1.95 and 1.72 ns of dsp. The committed seed keeps only 0.219 ns, on a path that run
44 did not show:

```
release rule: committed build/pnr-r45/seed4; others meeting every clock: build/pnr-r45/seed6
release rule: build/pnr-r45/seed4: $glbnet$dsp_clk keeps 0.219 ns, under 0.5 ns
release rule: NOT MET
```

```
seed 4 dsp 13.11 ns  decimator lane 0 job_ram DOA (69,70), 4.85 ns clock to output -> busy/job_pop LUTs (32,67)-(16,66) -> job_fetch (30,67) -> job_ram CEB (69,70), 7.34 ns route
seed 5 dsp 11.38 ns  decimator lane 1 job_ram DOA (71,70) -> job_pop (70,83)-(54,83) -> job_fetch (71,91)
seed 6 dsp 11.62 ns  dsp register request (69,17) -> decimator request decode (80,61) -> decimators.pending
seed 4 chan 8.01 ns  capture release window_open_next (90,23) -> phase_zero_next (92,19) -> channel 0 flag copy (22,28), 4.26 ns route
seed 6 chan 8.62 ns  capture release channel 3 flag copy (81,18) -> lost_event -> head (capture core)
seed 4 tx  7.52 ns   system.tx_reset (70,19) -> reset AND (11,50) -> network.track_fifo read_reset LSR (8,65)
seed 5 rx  9.76 ns   network.rx_reset (82,65) -> reset AND with ctrl (20,19) -> rx_fifo write_reset LSR (57,42), 8.73 ns route
seed 4 mem 6.43 ns   SRAM A request_fifo read_bin (102,4) -> request pair (45,9) -> hold_entry LUT RAM write data (61,3)
```

The decimator's job queue reads its block RAM without the output register, so the word
leaves 4.85 ns after the clock, and the head job's pacing flag decides the pop, the pop
the fetch, and the fetch the RAM's read enable in the same cycle. On seed 4 the lane's
pop logic was placed 37 to 53 columns from its RAM. The job queue is that of 6012e45;
the reports give only each clock's worst path, so run 44 does not show where this path
stood behind the two that this netlist mends. Seed 5's rx miss and seed 4's worst tx path are
both a reset joined in a gate ahead of a FIFO's reset synchronizer: the rx reset with the
ctrl reset into rx_fifo's write side, and the tx reset with the dsp reset into the
recorder's sink and the track FIFO's read side. That is the cause listed for run 44,
left in cdc_fifo and network_unit.

Sign-off on the route of seed 4 and the RTL of ca6c8d0: `make cdc-bounds related-hold
CDC_ROUTE=<seed 4>` bounds 124 buses, none over its bound; between related clocks every
Gray pointer and held bus keeps 1.127 ns of setup and 0.337 ns of hold at least, and the
first flop of the select crossing's two-flop acknowledge synchronizer has -0.210 ns of
setup (dsp to chan), which the check accepts on a synchronizer's first flop. The same
check on seed 6 gives 124 buses, 0.787 ns and 0.337 ns, and -0.140 ns on the chan_down
synchronizer. `ecppack --compress` packs seed 4 into 1,909,482 bytes and seed 6 into
1,902,865 (not kept). On the same RTL `make test` passed 26 of 26 steps (956 s beside the
four routes), `.ci/run` with an empty HOME in a fresh clone of f215c2f 26 of 26 (1,020 s),
`make sim-full` 41 of 41 cases (1,158 s), `make cdc-check` lists 305 crossings in 106
groups with none unresolved, `make fourstate` 21 of 21 control outputs known with the
planted unknown caught, `make test-powerup` 8 of 8 seeds, `make gate-smoke` 147 frames
equal to the RTL run's, `make coverage-all` 95.6% (5,601 of 5,860 lines), `make
sim-detector-change` both cases, `make formal-detector-writer` proves the write queue
never pushed while full, and `make ooc-net NET_SEEDS="1 2 3 4"` passes (runs/net-ooc).
Not run on this RTL: the full-length case (`make top-full`, about four hours) and `make
changes-decimator` (the decimator is unchanged since 6012e45).

The placement picture of seed 4 is top-pnr-run45-placement.png.

## Run 46: the decimator's job queue pops from a flip-flop copy of the pacing flag (netlist of f3b7c33)

f3b7c33 keeps the head job's pacing flag of each decimator lane a second time, in a LUT
RAM of one bit a job written and read with the job queue's block RAM, and fetches it into
a flip-flop, so the pop, the fetch and the block RAM's read enable no longer follow the
block RAM's output (run 45 seed 4's dsp path; runs/decimator-ooc, run 11). Synthesized
with a clean log (60,656 TRELLIS_FF, 1,026 TRELLIS_DPR16X4, 191 DP16KD, 42,134 LUT4, 119
MULT18X18D), placed with the floorplan of cbe553b, seeds 4 to 7 side by side, two
threads a seed, router1, beside run 45's seed 7, `make test`, `make changes-decimator`,
`make ooc-decimator` and `make sim-full`. The placer's estimate of dsp after placement
was 73.27 and 70.71 MHz on seeds 4 and 5 (56.94 and 65.45 in run 45).

| Seed | chan | dsp | mem | tx | rx | ctrl | cap_clk | router1 s |
|---|---|---|---|---|---|---|---|---|
| 4 | 119.86 | 90.88 | 150.69 | 128.78 | 167.06 | 75.70 | 112.54-149.95 | 5,123 |
| 5 | 109.77 | 86.44 | 162.13 | 141.78 | 146.78 | 76.89 | 132.49-147.02 | 3,432 |
| 6 | 115.38 | 81.42 | 173.94 | 154.30 | 173.73 | 77.12 | 134.99-140.65 | 4,272 |
| 7 | 119.62 | 80.37 | 172.29 | **114.92** | 167.87 | 79.93 | 127.60-149.37 | 2,955 |

All four seeds left strict legalisation and routed. Seeds 4, 5 and 6 meet every clock
with no hold violation; seed 7 misses tx. Every seed keeps 0.89 ns of dsp and 0.89 ns
of chan or more, and the committed seed 4 keeps 2.33 ns of dsp:

```
release rule: committed build/pnr-r46/seed4; others meeting every clock: build/pnr-r46/seed5, build/pnr-r46/seed6
release rule: MET
```

No finished seed's worst dsp path is the job queue, the writer's push or the FFT's clear:

```
seed 4 dsp 11.00 ns  network.recorder packer second stage (51,80) -> saturation and chunk select (58,77), 8.05 ns route
seed 5 dsp 11.57 ns  dsp register request (77,15) -> decimator request decode (76,57) -> decimators.pending (75,65)
seed 7 dsp 12.44 ns  accumulator token_flush (22,18) -> LUT (98,50) -> token_flush (22,18), 10.86 ns route
seed 4 chan 8.34 ns  lanes.selector decide_take (52,8) -> capture.core answer_error
seed 5 chan 9.11 ns  capture release releasing_next (84,24) -> chan_word carry (119,26) -> refused_event (38,24)
seed 4 tx  7.76 ns   system.tx_reset (70,19) -> reset AND (45,42) -> network.tx_config_reset LSR (20,88)
seed 7 tx  8.70 ns   system.tx_reset (70,19) -> reset AND (13,51) -> network.report_descriptor_fifo read_reset LSR (45,77)
seed 5 mem 6.17 ns   SRAM A response_fifo write reset (99,3) -> full (38,5) -> write_accept -> LUT RAM WRE (14,8)
```

Seed 7's tx miss is the joined reset that led tx in runs 44 and 45: the tx reset joined
with the dsp reset in one LUT ahead of the recorder's sink reset and the FIFOs'
read-side reset synchronizers, here routed 4.47 ns across the die to that LUT and 3.20
ns on. The committed seed's worst tx path is of the same kind (7.76 ns, 0.24 ns to
spare). Seed 7's dsp path is the accumulator's token queue flush, whose logic was placed
76 columns from its own flip-flop (runs/detector-ooc names the token queue among the
detector's limits out of context).

Sign-off on the route of seed 4 and the RTL of f3b7c33: `make cdc-bounds related-hold CDC_ROUTE=<seed 4>` bounds 124 buses, none over its
bound; between related clocks every Gray pointer and held bus keeps 0.133 ns of setup
(the lanes' chan_up-qualified bus, chan to dsp) and 0.337 ns of hold at least, and the
first flop of the chan_down two-flop synchronizer has -0.793 ns of setup, which the
check accepts on a synchronizer's first flop; `ecppack --compress` packs seed 4 into 1,909,856 bytes (not kept). On the same RTL `make test`
passed 25 of 26 steps beside the four placements, host-tests failing on a timing race
of its own test, and `.ci/run` with an empty HOME in a fresh clone of dd8d306 passed 26
of 26 (1,280 s beside two routes); `make sim-full` 41 of 41; `make changes-decimator` 0
of 110 failing; `make cdc-check` 305 crossings in 106 groups, none unresolved; `make
fourstate` 21 of 21; `make gate-smoke` 147 frames; `make coverage-all` 95.6% (5,603 of
5,862 lines).

The placement picture of seed 4 is top-pnr-run46-placement.png.

## Next

Run 46 is the layout of the netlist of f3b7c33 and meets the release rule: the committed
seed 4 and seeds 5 and 6 meet every clock with no hold violation, and every seed keeps
0.89 ns of chan and dsp or more. Seed 7 misses tx on the joined tx and dsp resets. The
weak paths left are a reset joined in a gate ahead of cdc_fifo's reset synchronizers
(seed 7's tx miss, the committed seed's tx with 0.24 ns to spare, run 45 seed 5's rx
miss), the capture core's release decision across the converter regions, the
accumulator's token queue (seed 7's dsp) and SRAM A's response FIFO write side across
the SRAM A box. Not run: cdc_fifo with each side's reset synchronized on its own and
joined in a register; registering the capture core's loss and refusal decisions per
converter before the join; the full-length case on f3b7c33.
