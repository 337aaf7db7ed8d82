# Stalls of the static placer's strict legaliser

The netlist of run 24 of the whole-design place and route record (32ad263, 70,086
TRELLIS_COMB and 57,301 TRELLIS_FF after packing) was placed without routing by
nextpnr-ecp5 0.11.1 with floorplan set G, two threads a seed, on a machine shared with
up to eight other place-and-route jobs:

    FLOORPLAN_SET=G nice -n 5 nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --pre-place <floorplan script> --json olr_top.json --lpf constraints/olr.lpf \
        --placer static --threads 2 --seed <seed> --no-route --write placed.json --log place.log

The binary carries no symbols. The stalled processes were examined with perf and gdb,
and with a script that reads every cell's bel, strength, cluster and region from the
process memory (/proc/<pid>/mem, with the cell layout of nextpnr 0.11) once a minute
during legalisation. The control sets and the floorplan's assignment of every packed
cell were written by a pre-place script on the same netlist. Figures are copied from
the logs and these snapshots, which are not kept.

## 1. Where the legaliser loops

Seed 1 wrote its last log line at 22:57:35, as in run 24, and kept one core busy. gdb
shows the main thread inside the function that prints `Strict legalising %d cells`
(referenced at 0x24129c), called with its argument zero, that is the logic step after
the block RAM and multiplier step; the two worker threads wait on their condition
variable:

```
Thread 1 "nextpnr-ecp5":
#1  0x55c86bc79e34   offset 0x241e34   legalise step, strict legalisation loop
#2  0x55c86bc7f8f3   offset 0x2478f3   static placer, after the call at 0x2478ee (esi = 0)
#3  0x55c86bae2f8f   offset 0x0aaf8f   placer entry
```

perf over 15 s puts 29.5% of the samples in two hashed bel-set lookups (offsets 0x91206
and 0x91233, 0x2dadae and 0x2dadcd), most likely the region test of each bel that the
search tries, and 11% in the loop body (0x241dab to 0x241e2b).

The loop is `legalise_placement_strict` of the static placer. It takes the queued cells
by cluster size and then by name index, and for each one samples random locations
around the cell's spread position, widening the radius to the whole die. A lone cell
(one in no cluster) may evict another lone cell from the bel that it tries, once its
radius has passed the rip-up radius or by a chance of 1 in 2,000, if the tile is legal
afterwards. The evicted cell goes back into the queue. There is no limit
for one cell, and the limit on the whole queue (eight times the cell count, about one
million) is out of reach at the rates below. In an ECP5 logic tile every flip-flop must
share the clock, the set/reset net and its inversion and mode, and the two flip-flops of
a slice also share the clock enable.

The memory snapshots of seed 1 show no progress after 23:03. The cell at the head of the
queue and the number of unplaced cells were:

| Time | Unplaced | Head of the queue |
|---|---|---|
| 22:59:26 | 376 | (legalising normally) |
| 23:03:46 | 327 | `capture.core.g_lane[0].config_fifo.write_reset.rst_n_TRELLIS_FF_Q` |
| 23:04:58 | 328 | `g_channelizer[0].channelizer.split.even_to_cross.line[0]_TRELLIS_FF_Q_139` (evicted) |
| 23:06:10 | 328 | `lanes.g_crossing[1].lane_fifo.write_gray_sync1_TRELLIS_FF_Q_1` (evicted) |
| 23:07:15 | 327 | `capture.core.g_lane[0].config_fifo.write_reset.rst_n_TRELLIS_FF_Q` |

Seeds 2 and 3 behave alike, on converter 3's and converter 2's capture FIFO reset
synchronizers, with about one eviction a minute and 2,159 to 2,160 and 1,542 to 1,544
cells left from 23:11 to 23:17.

## 2. Cause

The cells that the legaliser cannot place are the three flip-flops of each reset
synchronizer of the capture FIFOs and configuration FIFOs (both sides) and of the
capture reset. Each synchronizer has its own asynchronous reset net, so it is a control
set of three flip-flops. Its flip-flops are fed by a constant or a flip-flop, so the
packer puts them in no cluster, and as lone cells they are legalised after every
cluster. By then a tile can take them only if it holds no flip-flop of another control
set.

The floorplan keeps the converter's logic in its region, but the region is open to the
unconstrained logic, which the legaliser places before them. The flip-flop tiles of the
converter regions at the stall were held as follows (seed 1, 23:07):

| Region | Logic tiles | Tiles with a flip-flop | Held by unconstrained logic | Tiles without a flip-flop | Tiles with one lone flip-flop |
|---|---|---|---|---|---|
| chan0 | 1,281 | 1,281 | 788 | 0 | 1 |
| chan1 | 1,464 | 1,437 | 757 | 27 | 85 |
| chan2 | 1,281 | 1,281 | 748 | 0 | 7 |
| chan3 | 1,464 | 1,462 | 821 | 2 | 18 |

The head cell of seed 1, on `chan_clk` with the reset net
`capture.core.g_lane[0].config_fifo.read_reset_async_rst_n[1]`, had exactly one legal
site in chan0: tile (50,35), whose only flip-flop was the lone
`lanes.selector.pass1_TRELLIS_FF_Q_38`. It takes that tile by evicting that flip-flop,
whose own search then evicts a synchronizer flip-flop again, and so on. On seed 3 the
capture FIFO write-reset synchronizer of converter 2 (`cap_clk[2]`) had no legal site
at all in chan2, 1,281 of 1,281 tiles holding a flip-flop and none a lone one. Five
such synchronizers per converter region, and seven small sets in each SRAM region, are
exposed in the same way.

Seed 4 places because its regions kept a few tiles free. At the end of its strict
legalisation chan0 had 1 empty tile, 4 without a flip-flop and 27 with a lone one. The
step still took about 14 minutes (22:51 to 23:05). Two minutes into it 2,180 cells were
left, and only 25 of them were placed in the next two minutes. Which seeds stall
therefore depends on how much of a region the unconstrained logic happens to fill. Run 23's change of the synchronous
resets into logic cut the control sets from 258 to 99 and made stalls rarer, but the
asynchronous reset synchronizers are small sets by design and remain.

## 3. Fix

`flow/floorplan.py` with `FLOORPLAN_POCKETS=1` (off unless set, so the committed runs
place as before) reserves pocket tiles for every control set of at most
24 flip-flops none of which is driven by a LUT: 26 unconstrained sets, 5 in each
converter region and 7 in each SRAM region. Each region, and the die for the
unconstrained sets, gets twice the tiles that its sets need and two more, on a grid
spread over its box (12 tiles in each converter region, 18 in each SRAM region and 70
on the die, 154 in all). No other cell may enter a pocket tile, except a lone LUT, which
may use its LUTs. Every other logic cell is constrained to its region, or to the die,
without the pockets, in non-rectangular regions built bel by bel. A synchronizer
therefore finds a tile that holds no foreign flip-flop near its spread position, and
nothing has to be evicted.

The legaliser places each flip-flop of a set on its own and can open a new pocket tile
for it. After seed 1 the pockets in use were 7 of 12 in chan0, 9 of 18 in sram_a, 16 of
18 in sram_b and 54 of 70 on the die. A second version reserved one tile per pocket
flip-flop instead (15 per converter region, 33 and 32 in the SRAM regions, 133 on the
die). It stalled on seed 1 in the same way, one set further up. The capture lane
flip-flops of `cap_clk[0]` without a reset (232 flip-flops, mostly lone, for example
`capture.core.g_lane[0].lane.early_now_TRELLIS_FF_Q`) found no free legal site left in
chan0, only evictions of their own set, because the larger pockets had taken the last
free tiles. The proposal keeps the first sizing.

## 4. Results

Every seed below is the netlist of run 24 with set G. The times are wall-clock times of
strict legalisation, taken from the log and the memory snapshots.

| Seed | Set G as committed | Proposed pockets (154 tiles) | One tile per pocket flip-flop (258 tiles) |
|---|---|---|---|
| 1 | stalled, 327 cells left after 11 min (run 24: not finished after 98 min) | legalised in about 3 min, annealing finished | stalled, 374 to 375 cells left from 00:03 to 00:17, stopped |
| 2 | stalled, 2,160 cells left after 14 min | legalised in under 1 min, annealing finished (second placement) | still legalising after 8 min (1,636 cells left), stopped |
| 3 | stalled, 1,543 cells left after 16 min | legalised in 1.6 to 1.8 min, annealing stopped | not run |
| 4 | placed, strict legalisation about 14 min | legalised in about 4 min, annealing finished | not run |

The annealing of seeds 2 and 3 was stopped to free the machine for the second version.
Seeds 2 and 3 were placed a second time with the script as proposed, whose changes
from the first runs are in form only, and gave the same wirelength after legalisation
to the unit (735,804 and 721,098), in 50 s and 110 s of strict legalisation. The
annealing of seed 2 then finished at a wirelength of 615,841 and that of seed 3 was at
606,338 after 30 iterations when both were stopped, before their figures were written.
The two placements whose figures were written compare with run 24 as follows (placer figures before
routing, MHz):

| Placement | Wirelength after annealing | chan | dsp | mem | tx | rx |
|---|---|---|---|---|---|---|
| Run 24, seeds 4 to 8 | 586,598 to 604,760 | 71.40 to 75.61 | 54.56 to 59.90 | 112.37 to 133.62 | 107.30 to 127.81 | 124.10 to 143.00 |
| Proposed, seed 1 | 640,773 | 76.14 | 51.51 | 122.26 | 85.14 | 83.24 |
| Proposed, seed 4 | 592,855 | 67.98 | 49.70 | 116.01 | 104.78 | 108.83 |

The dsp, tx and rx estimates of both placements lie under the range of run 24's five
placements, tx and rx by 20 to 40 MHz on seed 1, and seed 1's wirelength lies above it.
tx and rx are unconstrained network logic, so the 70 pockets spread over the whole die
for the unconstrained sets (among them the network's reset and status synchronizers)
are the likely cost, though no critical path was reported for these placements. The
unconstrained sets never stalled, because the die keeps tiles without a flip-flop (72
on seed 1 at its stall), so a third version reserves pockets in the constrained regions
only (section 4.1).

### 4.1 Pockets in the constrained regions only

The third version drops the die's pockets and keeps those of the converter and SRAM
regions. It was placed on seeds 1 and 3 only, and the annealing was not waited for.

| Seed | Strict legalisation |
|---|---|
| 1 | stalled, 279 to 281 cells left from 00:35 to 00:44, stopped |
| 3 | legalised in 3.3 min (00:31:02 to 00:34:22) |

On seed 1 the head of the queue was `capture.core.g_lane[0].config_fifo.read_gray_sync1`
of the set on `chan_clk` with the reset `config_fifo.write_ready_LUT4_Z_C[1]`, 16
flip-flops of which 7 are driven by LUTs, so the set is not pocketed. Its lone
flip-flops had no free legal site left in chan0, only 10 evictions, as the
synchronizers had on the committed set G. The pocket rule should therefore also take
the lone flip-flops of small sets that have LUT-driven members. That rule was not run.

### 4.2 Routes with pockets, and pockets for every small set in the regions

Run 26 of the whole-device record routed the netlist of fcd7e5d with the first version
(`FLOORPLAN_POCKETS=1`) on seeds 4 to 7. All four left strict legalisation, seed 7
among them, which had stalled in run 25. Seed 6 met every clock, and seeds 4 and 5
missed rx (110.04 and 118.06 MHz), on receiver logic placed 40 to 50 columns from the
RGMII pins, where the die's pockets had split the free area.

A fourth version (`FLOORPLAN_POCKETS=2`) drops the die's pockets and, in the converter
and SRAM regions, pockets the lone flip-flops of every set of at most 24, also where
other members of the set are driven by LUTs. The unconstrained logic keeps out of the
pockets but is otherwise free. It reserves 144 tiles:

```
floorplan G: pocket chan0: 10 tiles for 8 control sets, 22 reserved
floorplan G: pocket sram_a: 14 tiles for 10 control sets, 30 reserved
```

On the final netlist of f4499f2, whose seeds 4, 5 and 6 stalled with set G in run 27,
placement only (`--no-route`, two threads a seed):

| Seed | Set G (run 27) | `FLOORPLAN_POCKETS=2` |
|---|---|---|
| 4 | stalled | placed |
| 5 | stalled | placed |
| 6 | stalled | placed |

The placer's estimates before routing, in MHz, against those of run 25 (set G, seeds
4 to 6) and run 26 (`FLOORPLAN_POCKETS=1`, seeds 4 to 7):

| Placement | chan | dsp | tx | rx |
|---|---|---|---|---|
| Run 25, set G | 75.21 to 79.72 | 53.91 to 57.79 | 120.18 to 154.32 | 114.05 to 138.77 |
| Run 26, pockets on the die | 73.25 to 86.76 | 52.47 to 59.58 | 91.80 to 108.83 | 80.85 to 124.18 |
| `FLOORPLAN_POCKETS=2`, seeds 4 to 6 | 71.89 to 88.43 | 50.59 to 59.38 | 103.41 to 108.96 | 123.41 to 132.63 |

rx recovers its estimate of run 25, tx stays near run 26's. These placements were not
routed, so whether tx meets 125 MHz after routing (run 25 gained about 30% from
estimate to route) is not known.

## 5. Seed 7 of run 33: a converter clock's lone flip-flops

Seed 7 of run 33 (netlist of 7d85fe0, set G, `FLOORPLAN_POCKETS=2`) stalled in strict
legalisation, and so did seed 7 of the clean clone of f045700, whose netlist differs
from it only in source attributes. The cells were read out this time with the probe
in flow/probe. legalise_probe.py runs as the pre-place script in place of
floorplan.py, applies the same floorplan and keeps each cell's region.
legalise_dump.sh attaches gdb to the placer, whose main thread holds the Python lock
throughout placement, and runs the probe's snapshot() in that thread. The snapshot
lists every unplaced cell with its region and control set, and every logic tile's
flip-flop control sets. A Python thread started by the pre-place script never runs,
because the placer does not release the lock. The probe can also be loaded into a
placer started with floorplan.py, without the pocket regions.

Seed 7 placed again from the same netlist with the probe stalled as in run 33:

| Snapshot | Unplaced | Flip-flops | LUTs |
|---|---|---|---|
| 02:11:43 | 428 | 263 | 165 |
| 02:16:47 | 428 | 263 | 165 |
| 02:20:33 | 427 | 262 | 165 |

Region chan0 held the cells that did not move. Its 1,281 logic tiles were split as
follows at 02:20:

| Tiles of chan0 | Count |
|---|---|
| Without a flip-flop | 20, all of them chan0's pocket tiles |
| With flip-flops of `cap_clk[0]` and no reset | 21, with one free flip-flop site among them |
| With flip-flops of `cap_clk[0]`, all sets | 108 |
| With flip-flops of `chan_clk` | 443 |
| With flip-flops of tx, dsp, ctrl and `rgmii_rxc`, none of them constrained to chan0 | 710 |

The set on `cap_clk[0]` without a reset has 201 flip-flops in chan0, 130 of them lone
(the capture lane's sample and delay registers, such as
`capture.core.g_lane[0].lane.word_now`), and 33 were unplaced. Between the snapshots
one of them (`late_now`) took the set's last site by evicting another (`word_now`),
which then evicted the next. The other unplaced cells of chan0, chan1 to chan3 and the
die belong to sets with free sites and wait behind the head of the queue. This is the
case that section 5 of the first version of this record foresaw: the set is too large
for the pocket rule of 24 flip-flops, and the unconstrained logic fills the region
before its lone flip-flops come up.

### 5.1 Pockets for the region sets up to 1,000

`POCKET_REGION_LIMIT` (1,000) extends mode 2 to the lone flip-flops of every set of up
to 1,000 flip-flops in a region. In set G the region sets have at most 344 or at
least 2,440 flip-flops, so the exact limit does not matter. The pockets grow to 124
and 126 tiles in the converter regions and 94 in each SRAM region.

The first placements with it (seeds 4 and 7, placement only) stalled much earlier,
with 57,847 cells left, all the lone flip-flops among them. Two more placements of
seed 7 stalled at the same point, one with the larger pockets in the converter
regions only and one with a limit of 250. The snapshot cannot name the cell that the
legaliser is working on, so the probe compared the placer's stack and registers with
the address of every unplaced cell. The head was a cluster of the SRAM A response
FIFO's LUT RAM (`detector.sram_a.port.response_fifo.memory.word.0.1`, and `word.0.2`
at a limit of 250). Bound by hand in an empty tile of the SRAM A box, the cluster is
legal there. But the SRAM A box (x = 1 to 110, y = 1 to 9) lies inside the boxes of
chan1 and chan3, and every empty tile in it was a pocket:

| Empty tiles in the SRAM A box, converter pockets only | Count |
|---|---|
| All | 120 |
| SRAM A's own pockets | 30 |
| chan1's pockets | 51 |
| chan3's pockets | 39 |

The pockets were counted with the floorplan's own grid rule on the snapshot's tiles.
The larger converter pockets had taken the last free tiles of the SRAM region inside
their box, where the LUT RAM needs a free tile.

### 5.2 Pockets kept out of smaller regions

The floorplan now keeps a region's pockets out of the boxes of smaller regions inside
it. chan1 and chan3 leave the SRAM A rows alone and chan2 the top of the SRAM B box.
With that alone, seeds 4 and 7 still stalled early, now on SRAM A's own 94 pockets:
the head was LUT RAM of the port's read queue and request FIFO, which found every free
tile of the SRAM A box taken by SRAM A's pockets.

### 5.3 Small-set rule in nested regions

A region inside a larger one (SRAM A inside chan1 and chan3, SRAM B and row58 inside
the lower half) keeps the small-set rule of 24 flip-flops, so SRAM A and SRAM B keep 30
pockets each. With this rule seeds 4 and 5 left strict legalisation, seed 6 did too and
routed (643,050 of wirelength at placement), and seed 7 stalled on LUT RAM of chan0's
channelizer stage 1: chan0 had 126 empty tiles and all of them were pockets, 124 of
them for the region's sets above 24 flip-flops.

### 5.4 Mostly lone sets only

The rule for sets above 24 flip-flops now takes only a set whose flip-flops are mostly
lone (more than half of them), such as the converter clock's set of section 5 (130 of
201). A set whose flip-flops are mostly clustered opens tiles with its clusters, where
its lone flip-flops can join. The pockets are chan0 64, chan1 96, chan2 98, chan3 64,
SRAM A 30 and SRAM B 30 tiles. flow/tests/floorplan_test.py checks each rule on a
small fake device, and each check was seen to fail with its rule removed. The
placements of seeds 4 to 7 with this rule on the netlist of f045700 were stopped with
the machine before they had ended. In the route group of `make full` in a clean clone of
ea7c968, whose netlist equals that of f045700 and run 33, all four seeds left strict
legalisation, seed 7 among them, and every seed met every clock (runs/top-pnr, run 34).

### 5.5 Seed 8: SRAM A's LUT RAM with the box full

After run 34, seeds 1, 2, 3 and 8 of the same netlist were placed with the floorplan of
ea7c968. Seeds 1 to 3 left strict legalisation and routed (runs/top-pnr, run 35). Seed 8
stalled with 57,679 cells unplaced, the same count in two snapshots five minutes apart,
more than 20 minutes into strict legalisation. Five LUT RAM clusters of SRAM A's write
queue (`detector.sram_a.port.write_queue.memory.0.9` to `0.13`, seven cells each: four
`$DPRAM_COMB`, two `$RAMW_BLOCK` and the `$RAMW_SLICE`) were among the unplaced cells,
and the only empty tiles in the SRAM A box were its own 30 pockets:

| Region box | Logic tiles | Empty tiles | Pockets |
|---|---|---|---|
| sram_a | 872 | 30 | 30 |
| sram_b | 924 | 120 | 30 |
| chan0 | 1,281 | 110 | 64 |
| chan1 | 1,464 | 305 | 96 |
| chan2 | 1,281 | 188 | 98 |
| chan3 | 1,464 | 200 | 64 |

The legaliser's current cell was not read out this time, since the pointer scan of
section 5.1 was not rerun. It is the stall of section 5.1 without the larger regions'
pockets: a cluster needs three free slices of one tile, and the logic of chan1 and chan3
and the unconstrained logic, which may all enter the SRAM A rows, had taken them before
the cluster came up. How full the rows are when it comes up depends on the seed.

Two fixes were tried on seeds 4 to 8 of the same netlist.

LUT RAM tiles. Each region that overlaps a larger one got tiles for its LUT RAM
clusters, spread over its box like the pockets and clear of them, which no other cell
could enter (SRAM A and SRAM B have 67 clusters each, row58 none). With two tiles a
cluster and two more (136 tiles in each SRAM box) all five seeds stalled earlier, with
26,538 to 26,575 cells unplaced in two snapshots three minutes apart on seeds 4 and 8.
Every LUT RAM cluster was placed; the SRAM A cells left were one LUT
(`detector.sram_a.ctrl.select_n`) and 112 flip-flops, and the SRAM A box had 72 empty
tiles, all reserved. The 69 LUT RAM tiles that no cluster needed had been taken from
SRAM A's own logic, which shares the rest of the box with the logic of chan1 (4,170
cells there) and chan3 (2,568) and with 2,432 unconstrained cells. With one tile a
cluster and two more (69 tiles a box), seeds 4, 6, 7 and 8 placed, seed 8 among them,
and seed 5 stalled the same way (26,558 unplaced, 97 SRAM A flip-flops, 87 of them the
read data registers of its no-reset set; four empty tiles in the box). The four that
placed missed mem: 100.93, 116.44, 99.06 and 94.93 MHz against 133.33. On seed 8 the
write queue's read pointer at x = 95 reads its LUT RAM at x = 10 (5.09 ns of route) and
the word goes back to x = 95 (4.44 ns): the grid of reserved tiles spreads a queue's
clusters over the box, away from its pointers. The LUT RAM tiles were taken out again.

Box closed to unconstrained logic. The unconstrained logic may use the whole die, and
in the SRAM A box it held 22% of the cells that were not SRAM A's at the stall of seed 8
(1,506 cells, against 3,018 of chan1, 2,300 of chan3 and 964 of SRAM A) and 27 to 30% at
the stalls with LUT RAM tiles. The second fix kept the unconstrained logic out of the
box of every region that overlaps a larger one and holds logic of its own (SRAM A and
SRAM B; row58 holds multipliers only and stayed open), while the larger regions' logic
could still enter. Seeds 4 to 8 all stalled with it, earlier still: 54,837 and 54,816 cells unplaced on
seeds 4 and 8 in two snapshots three minutes apart. The SRAM boxes now had room (191 and
648 empty tiles), but the unconstrained logic had moved into the converter regions: the
chan2 box held 5,390 unconstrained cells against 5,470 of chan2, and of its 102 empty
tiles 98 were pockets, while four LUT RAM clusters of chan2 and 20 of chan3 waited
unplaced. Closing one box moves the same demand into the next, since the LUTs are 84%
used on the whole die.

Neither fix is kept; the floorplan stays that of ea7c968, which placed seven of eight
seeds (runs 34 and 35). A floorplan that places every seed would have to share the die
between the regions and the unconstrained logic by a budget for each box, rather than
close or reserve tiles box by box; that was not attempted. The placements of this
section are run 36 (runs/top-pnr).

## 6. Held tiles in the converter and SRAM regions

Section 7 below ended with a fix that had not been tried: keeping part of each converter
region's sites away from the unconstrained logic. On the repaired netlist (c56d85a) a
probe snapshot of seed 4 showed that case: 625 of chan0's 1,281 tiles were held mostly by
unconstrained logic (the network's pins lie at chan0's edge) and 557 cells of converter
0's capture lane were left without a tile. `flow/floorplan.py` now holds back 8% of
each converter and SRAM region's tiles, spread over the box, for the region's own cells
(`FLOORPLAN_HOLD`, `FLOORPLAN_HOLD_REGIONS`). With the converter regions alone held,
seed 7 stalled in its LUT RAM clusters with 811 of SRAM B's 924 tiles taken, mostly by
unconstrained logic, as seed 8 of section 5.5 had on SRAM A; with the SRAM regions held
too, seeds 1 and 7 of c56d85a and seeds 4 to 7 of 4eb38d0 placed. The figures and routes
are in the whole-device record, runs 40 to 43. The holds rest on the placements seen,
not on a bound.

## 7. Not checked

No route had been run with the pockets when this was written (run 26 of the whole-device
record routes them on the netlist of fcd7e5d), so their effect on routed timing and on the
asynchronous reset paths from a synchronizer to its FIFO is not known. Set H, the HeAP
placer and other netlists were not placed. The second and third versions show that the
margin is thin. Larger control sets with lone flip-flops, such as the capture lanes'
delay flip-flops, are not pocketed, and on seed 4 of the proposal one of them
(`capture.core.g_lane[3].lane.word_last_TRELLIS_FF_Q`, `cap_clk[3]`) took about 3.5
minutes to place in chan3. A region that fills further can stall them in the same way,
and a complete fix would keep part of each converter region's flip-flop sites away from
the unconstrained logic. That was not tried.
