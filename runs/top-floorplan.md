# Floorplan sets and the static placer's legaliser

Every placement below is of the netlist of run 13 in runs/top-pnr (b16d98c, 64,615
TRELLIS_COMB after packing) by nextpnr-ecp5 0.11.1, stopped after placement:

    FLOORPLAN_SET=<set> nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json olr_top.json \
        --lpf constraints/olr.lpf --placer static --pre-place flow/floorplan.py \
        --no-route --seed <seed> --threads 2 --write placed.json --log pnr.log

The check of section 2 was also run alone, through a pre-place script that runs
flow/floorplan.py and then stops nextpnr, on that netlist and on the netlist of run 11
(90e8f75). The machine was shared with other place-and-route jobs (load average 20 to
27 on 15 cores), so the times below are wall-clock times under that load. No route was
run. Figures are copied from the logs, which are not kept.

## 1. Cause of the stalls

The static placer spreads every cell without regard to its region and then places the
cells one by one in its strict legaliser, largest cluster first. A cluster is placed
whole, and only at a site where every member meets its own region. The search for one
cluster widens to the whole die and then repeats, with no limit of its own, so a cluster
whose members are constrained to two regions that do not overlap is never placed and the
legaliser never returns. The ECP5 packer makes a cluster of every flip-flop and the LUT
that drives its D input, of every carry chain with the flip-flops that it feeds, of the
LUT5 to LUT7 structures and of every LUT RAM slice. Yosys names a cell after the net it
drives, so where synthesis shared logic between two units, one cluster carries the
names of both.

flow/floorplan.py now rebuilds the packer's clusters from the netlist (D input driven by
a LUT output, carry, wide multiplexer and LUT RAM connections) before it constrains any
cell. The clusters that it found split between regions that do not overlap are listed
in the table below.

| Netlist | Set | Split clusters | Regions | Example |
|---|---|---|---|---|
| b16d98c | A, B | 0 | | |
| b16d98c | C | 28 | lane0 and lane1 | decimator lane 1 `index` flip-flops driven by LUTs named in lane 0 |
| b16d98c | AD | 4 | sram_a and sram_b | a 67-cell carry chain of SRAM A's response FIFO with one SRAM B flip-flop |
| 90e8f75 | A, B | 3 | chan0 with chan1, chan0 with chan2 | capture FIFO `fetch` flip-flops of converters 1 and 2 driven by LUTs named in converter 0 |
| 90e8f75 | AD | 6 | the three above, and sram_a with sram_b | as above |

This accounts for every stall of runs/top-pnr. Set C stalled in run 10, set AD in runs
11 and 12, and every set on the netlist of 90e8f75 in run 11, which was put down to the
FFT enable copies of that netlist but came from capture logic shared between converters.
The heap placer of run 11 (set AD) gave up on a carry cell,
`Unable to find legal placement for cell '$nextpnr_CCU2C_1846$CCU2_COMB0'`, which
suggests the same cause, but that the cell lies in one of the split SRAM chains was not
checked.

The split SRAM clusters are the carry chain of `write_accept` in SRAM A's response FIFO
(29 flip-flops of SRAM A's port), which also feeds one flip-flop of SRAM B's response
FIFO and one of `mem_reg_rsp`. Because that logic is shared, no floorplan can put all of
both ports next to their pins. It may also explain why the mem paths of runs 9 and 13 in
runs/top-pnr start at SRAM A's response FIFO placed near SRAM B, but this was not traced.

Region capacity was not the cause. The demand of each region is estimated as the larger
of its LUT tiles (two LUTs a slice, a LUT RAM taking three slices of its own tile) and
its flip-flop tiles (one clock and set/reset per tile, one clock enable per slice), and
no region of sets A to D needs more than 61% of its tiles (set D's accumulator region,
1,247 of 2,040). The table for set D, as the check prints it:

    floorplan AD: region       box                 COMB      FF  sets  tiles/avail  DP16KD  MULT18X18D  chain/cols
    floorplan AD: chan1        (1, 10, 62, 27)      2966    2805    19    371/  976   10/ 27     20/  27      5/  61
    floorplan AD: chan3        (64, 10, 125, 27)    3008    2983    19    386/  976   10/ 25     20/  24      5/  61
    floorplan AD: chan0        (1, 28, 62, 50)      3039    2830    19    380/ 1281   10/ 27     20/  27      5/  61
    floorplan AD: chan2        (64, 28, 125, 50)    2966    2805    19    371/ 1281   10/ 25     20/  24      5/  61
    floorplan AD: fft          (38, 51, 88, 94)     9975    4303    24   1247/ 2040   26/ 42     20/  22      7/  51
    floorplan AD: row58_left   (1, 52, 37, 64)         0       0     0      0/  432    0/  0      9/  16      0/  36
    floorplan AD: row58_right  (89, 52, 125, 64)       0       0     0      0/  432    0/  0      9/  14      0/  36
    floorplan AD: sram_a       (1, 1, 125, 9)        822     531     9    103/  984    0/  0      0/   0      5/ 123
    floorplan AD: sram_b       (90, 65, 125, 94)     592     415     9     74/  945    0/ 28      0/   0      5/  35

## 2. Check

flow/floorplan.py refuses a plan, with a message and before it constrains any cell,
when a cluster is split between regions that do not overlap, when a region or a pair of
overlapping regions needs more than 85% of its logic tiles, more block RAM or
multiplier sites than it holds, or a carry chain wider than it is, when a region gets
no cell, or when a region holding block RAMs or multipliers ends between two block
columns (section 4). On the netlist of b16d98c it refused set C after 68 s and set AD after
67 s (nextpnr exit status 1), where runs 10 and 12 had waited 30 and 14 minutes:

    floorplan AD refused:
      cluster $nextpnr_CCU2C_1806$CCU2_COMB1 (67 cells) is split between sram_a and sram_b

On the netlist of 90e8f75 it refused sets A and B with the three capture clusters of the
table above. With the final check (1882df4, unchanged to ed1497a), check-only runs on
the netlist of b16d98c accepted sets G and B and refused set AD, which also ends its
accumulator region between block columns:

    floorplan AD refused:
      cluster $nextpnr_CCU2C_1806$CCU2_COMB1 (67 cells) is split between sram_a and sram_b
      ...
      fft: no DP16KD site in column 38 or 39 at its edge

`python3 -m pytest flow/tests/floorplan_test.py` runs 14 unit tests, each
refusal fed a plan that breaks it (a split LUT and flip-flop pair, a split carry
primitive, three block RAMs for two sites, nine clock domains in nine tiles, a carry
chain of three tiles in two columns, a multiplier region edge between block columns,
an empty region, sets C and D on shared lane and SRAM port logic); a refused plan
leaves the design without regions.

## 3. Sets E, F and G

Sets E, F and G constrain whole clusters, each to the region that most of its named
members ask for, so shared logic lands in one region and the carry chains of a unit go
with it. Their regions, in tiles from the upper left corner, are listed below.

| Region | Box (x0, y0, x1, y1) | Contents | Sets |
|---|---|---|---|
| chan0 to chan3 | as set A | channelizers, capture logic | E, F, G |
| sram_a | (1, 1, 110, 9) | SRAM A port and controller, pads at x = 4 to 107 of the top edge | E, F, G |
| sram_b | (104, 47, 125, 94) | SRAM B port and controller, pads on the right edge and the lower right corner | E, F, G |
| detector | (40, 44, 88, 94) | detector's reader and accumulator, 20 multipliers of row 58 | E, F |
| lane0, lane1 | (1, 51, 62, 94), (64, 51, 125, 94) | dechirp lane, its crossing and its decimator lane | E |
| row58_left, row58_right | (1, 52, 37, 64), (89, 52, 125, 64) | multipliers of lane and decimator 0, 1 | E |
| row58, lower | as set B | decimators, lane and decimator multipliers | F, G |

## 4. Annealer hang on sets E and F

Sets E and F as first run (commit 7af7d2e and f4c097b, detector region from x = 38)
legalised, but their refining annealer printed iteration 10 and then nothing more for 62
and 56 minutes, using a full core, and the runs were stopped. A profile of both
processes (`perf record`, 4 to 5 s) put 99.8% and 99.9% of the samples within 4.6 kB of
code (offsets 0x2ca700 to 0x2cb900), against 3.0% for run G2 in the same step. The
annealer draws a target site for a cell from a window around it, clamped to the cell's
region, and loops until it finds one. It swaps the cell with the occupant of the target
site without testing the occupant's region, so a block RAM or multiplier of the detector
region can be pushed left of x = 38 by a cell of an overlapping region (lower, lane0, or
row58 with the lane multipliers) or by a block RAM without a region. Its next window is
clamped to x = 38 and, late in annealing, is one column wide on each side, and columns 38
and 39 hold neither a multiplier nor a block RAM site, so no draw can succeed. This
reading of the source matches what was seen but was not confirmed in a debugger, because
the installed nextpnr has no symbols.

The detector region now starts at x = 40, a column with both sites, and the check refuses
any region that ends between block columns where a cell of another region or a free cell
can push its block cells. Run F2 of the corrected set F went through 20 iterations of
annealing and finished (section 5).

## 5. Placement results

Each set was placed with seed 1, sets B and G also with seed 2. The wirelength is the
annealer's last figure and the frequencies are the placer's estimates after placement,
before routing. The table gives each run.

| Run | Set | Seed | Commit | Wall s | HPWL after legalising | Wirelength | Annealing s | chan | dsp | mem | tx | cap, lowest |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| B1 | B | 1 | 830b04d | 1,940 | 626,195 | 515,877 | 1,264 | 61.76 | 44.70 | 88.68 | 99.75 | 121.36 |
| B2 | B | 2 | e96ac9c | 2,494 | 646,408 | 526,121 | 1,396 | 62.03 | 49.07 | 83.74 | 104.95 | 148.06 |
| E1 | E | 1 | 7af7d2e | 5,504, stopped | 687,942 | 554,910 at iteration 10 | | | | | | |
| E2 | E | 1 | 1882df4 | 2,121 | 676,500 | 541,270 | 1,093 | 65.19 | 53.97 | 76.62 | 92.41 | 145.12 |
| F1 | F | 1 | f4c097b | 5,036, stopped | 642,602 | 559,537 at iteration 10 | | | | | | |
| F2 | F | 1 | 1882df4 | 1,997 | 651,612 | 544,335 | 1,039 | 51.39 | 48.94 | 101.76 | 66.69 | 90.79 |
| G1 | G | 1 | e96ac9c | 2,272 | 619,059 | 501,713 | 1,325 | 74.08 | 50.47 | 87.58 | 109.87 | 149.75 |
| G2 | G | 2 | e96ac9c | 2,338 | 629,788 | 518,578 | 1,422 | 56.10 | 50.47 | 88.68 | 113.13 | 154.18 |

The targets are 100 MHz for chan and cap, 75 for dsp, 133.33 for mem and 125 for tx.
Every run left the strict legaliser; its time is not logged on its own and lies in the
wall time less the annealing.

Set G placed with 2.7% and 1.4% less wirelength than set B on seeds 1 and 2, so it is
now the default of flow/floorplan.py. The margin is smaller than the spread between the
two seeds of either set, so the gain is small and rests on two seeds. Its SRAM A port and controller stay within rows 2
to 9 (10% to 90% of their cells) where set B spread them over rows 2 to 23. SRAM B's
port stays along the right edge next to its pads, as it did with set B. The placer's dsp
estimate rose from 44.70 and 49.07 to 50.47 MHz on both seeds, and mem stayed between
83.74 and 88.68 MHz with sets B and G, so the estimate does not show the mem path of
runs/top-pnr getting shorter.

Sets E and F hold the detector's accumulator within x = 44 to 85 (run F2), where sets B
and G let it spread over x = 4 to 118, but they cost 4.9% and 5.5% more wirelength than
set B on seed 1. Set E gave the highest dsp estimate (53.97 MHz) and set F the highest
mem estimate (101.76 MHz), while F's tx and cap_clk[0] estimates fell to 66.69 and 90.79
MHz, the latter below its 100 MHz target. Neither is the default. The placement of set G
on seed 1 is drawn in top-floorplan-G1.png by flow/placement_png.py.

## 6. Not run or not shown

- No placement here was routed, so no routed frequency is known for sets E, F and G.
  The placer's estimates of run 10 in runs/top-pnr were 28% to 34% below its routed
  chan, dsp, mem and tx figures, and they move by several MHz between seeds.
- Sets E and F were placed on one seed each (after the fix of section 4), sets B and G
  on two. A difference of 1.4% in wirelength between sets is within what seeds 1 and 2
  of one set differ by (2.0% for B, 3.4% for G).
- The demand model is a lower bound. It does not count the unconstrained cells that
  share a region's tiles, the LUT and flip-flop pairs that the packer ties to one slice,
  or the rule of four clock, clock enable and reset signals per multiplier block.
- The check's 85% tile limit is a margin chosen here, not a measured limit of the
  legaliser.
- The check rebuilds the packer's clusters from the netlist. Its rules follow the ECP5
  packer of nextpnr 0.11.1 as read, and a packer change that adds a kind of cluster
  would not be seen.
- The logic shared between SRAM A's and SRAM B's response FIFOs and between the
  converters' capture FIFOs is left as synthesis made it.
