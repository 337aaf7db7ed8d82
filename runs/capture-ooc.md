# Capture unit out of context at 133 MHz

Run: `make ooc-capture` (capture_core, the logic behind the I/O cells, production second
of 200,000,000 samples; cap_clk[0..3] and chan_clk at 133 MHz, ctrl_clk at 67 MHz;
nextpnr-ecp5 0.11.1, static placer). Runs 1 to 8 took one seed per call, seed 1 unless
stated. From run 9 the target places seeds 1 to 4 side by side and fails unless all six
clocks meet on every seed.

## Causes and fixes

The first run missed both clocks. In chan the release multiplexer of the common count fed a
27-bit subtraction for the cycles left in the second, then the join window compare and the
channel states. In the capture clocks the counted epoch was found by subtracting the word
position from the second length before comparing. Both were replaced by flags decoded a
cycle ahead from the registered counts (at epoch, one word before, one word after, join
window open).

The next runs walked the chan critical path through four more loops, each closed by moving
a decision onto a flop: the lane's 1PPS countdown compare (fire decoded a cycle ahead), the
trim stepper's 24-way select of tap count and target (registered before the compare), the
first-word-fall-through read of the distributed RAM feeding the pop decision (a head
register in front of the release logic), the Gray decode and subtraction of the FIFO level
feeding the level check (level registered, bounds taken at release), and the release
strobe itself (decoded a cycle ahead). Between runs 2 and 3 the DLLDELD left the design
(record capture-io), which does not change this logic. Run 8 reads the registered level
into the status registers as well, after seed 4 of run 7 missed on the read-data path.

| Run | Change | cap_clk[0..3] MHz | chan MHz | Result |
|---|---|---|---|---|
| 1 | first version | 112.0, 151.0, 143.0, 134.8 | 86.1 | fail |
| 2 | flags for counted epoch and join window | 148.1, 158.6, 126.4, 164.5 | 90.3 | fail |
| 3 | fire and level check registered | 170.4, 163.7, 156.6, 176.3 | 103.1 | cap met |
| 4 | trim select registered | 152.3, 157.1, 177.5, 152.2 | 113.7 | fail |
| 5 | head register before the release logic | 168.6, 156.9, 186.9, 179.5 | 114.6 | fail |
| 6 | FIFO level registered, bounds at release | 160.6, 169.2, 183.0, 168.7 | 126.5 | fail |
| 7 | release strobe decoded a cycle ahead | 160.1, 171.7, 168.6, 162.5 | 133.6 | met |
| 7, seed 2 | | 155.6, 181.1, 168.9, 164.1 | 136.8 | met |
| 7, seed 3 | | 171.2, 157.8, 171.1, 171.7 | 134.2 | met |
| 7, seed 4 | | 151.6, 161.7, 167.0, 175.4 | 131.6 | chan missed |

| 8 | registered level also read by the registers | 166.8, 157.7, 151.7, 167.4 | 136.6 | met |
| 8, seed 2 | | 168.7, 163.4, 154.9, 156.2 | 127.7 | chan missed |
| 8, seed 3 | | 175.9, 178.2, 169.3, 153.1 | 130.6 | chan missed |
| 8, seed 4 | | 173.7, 178.0, 170.3, 154.1 | 128.5 | chan missed |

ctrl (the write side of the time-of-day FIFO only) passed in every run, between 129 and
158 MHz. The capture clocks meet 133 MHz with at least 18 MHz to spare on every seed of
runs 7 and 8.

The chan paths that still miss on seeds 2 to 4 of run 8 run from the head register through
the join and loss decisions (refused_event, lost_event) and the second-known logic into
the pop of the capture FIFO and its Gray read pointer. The next step is to register the
pop decision and let the head register absorb the extra cycle, which run 10 below does.

Lines from run 7, seed 1:

    Info: Max frequency for clock 'cap_clk[0]': 160.05 MHz (PASS at 133.01 MHz)
    Info: Max frequency for clock   'chan_clk': 133.58 MHz (PASS at 133.01 MHz)
    Info: Max frequency for clock   'ctrl_clk': 147.30 MHz (PASS at 67.00 MHz)

Utilisation of run 7 (yosys stat): 2,771 LUT4, 335 CCU2C, 45 TRELLIS_DPR16X4, 2,328
TRELLIS_FF, no DP16KD, no MULT18X18D.

## What failed or went unchecked in runs 1 to 8

chan meets 133 MHz on seed 1 only (136.6 MHz in run 8) and misses on seeds 2 to 4 by up
to 5.3 MHz. This target is not met, and the miss is listed as a known issue.
The LUT count is over the 2,400 budget of the four captures. Crossing paths between the
domains are reported by nextpnr (at most 3.4 ns capk to chan in run 1) but are not
constrained, and their bound against the FIFO's two-flop synchronizers was not checked. Hold
was not examined in these out-of-context runs.

## Runs 9 and 10: the FIFO pop taken from flops

Run 9 is the design after the 1PPS edge rule, the offset-change drop and the four-cycle
trim stepper. chan missed on all four seeds, at 126.3 to 129.2 MHz. Every seed's worst
path had nine LUT levels: from the release strobe, the head register or the phase flags
through the join, discard and loss decisions to the pop of the capture FIFO, then through
the FIFO's read pointer increment and Gray encoding to its stored flag, or to the clock
enable of the head register. The pop decision of the release logic sat in front of the
whole pointer update of four FIFOs.

Run 10 puts a second register behind the head register. The FIFO is read whenever that
second place is free, which depends on flops only, and the release logic's pop only
shifts the two-word queue. A running channel pops every cycle and never fills the second
place, so the words reach the release logic in the same cycles as before and the levels
do not change (the DR-2 edge case still logs levels of 5 and 6 words). All unit and
datasheet testbench cases pass on it. chan now meets on every seed, and the worst paths
run from the head register and the release strobe through the loss decision into the
loss counters and channel states (seven or eight LUTs, 1.9 to 2.1 ns of logic and about
5.7 ns of routing), and on seed 2 from the status flops through the register read
multiplexer.

| Run | Change | Seed | cap_clk[0..3] MHz | chan MHz | Result |
|---|---|---|---|---|---|
| 9 | 1PPS, offset and trim fixes | 1 | 176.3, 165.3, 149.2, 156.0 | 128.1 | chan missed |
| 9 | | 2 | 166.2, 160.8, 157.8, 171.9 | 127.4 | chan missed |
| 9 | | 3 | 177.6, 167.5, 163.9, 175.9 | 126.3 | chan missed |
| 9 | | 4 | 178.3, 167.0, 145.4, 175.9 | 129.2 | chan missed |
| 10 | two-word queue, FIFO pop from flops | 1 | 167.8, 158.1, 179.1, 162.8 | 140.3 | met |
| 10 | | 2 | 169.4, 176.3, 173.6, 160.9 | 136.3 | met |
| 10 | | 3 | 184.0, 173.0, 175.8, 153.3 | 139.6 | met |
| 10 | | 4 | 182.9, 174.0, 174.7, 166.8 | 138.5 | met |

ctrl passed on every seed of both runs (136.4 to 159.3 MHz). Lines from run 10, seed 2:

    Info: Max frequency for clock 'cap_clk[3]': 160.90 MHz (PASS at 133.01 MHz)
    Info: Max frequency for clock   'chan_clk': 136.30 MHz (PASS at 133.01 MHz)
    Info: Max frequency for clock   'ctrl_clk': 159.34 MHz (PASS at 67.00 MHz)

Utilisation (yosys stat): 2,957 LUT4 and 2,444 flip-flops in run 9, 3,058 LUT4, 332
CCU2C, 45 TRELLIS_DPR16X4 and 2,544 TRELLIS_FF in run 10, no DP16KD, no MULT18X18D. The
queue costs about 100 LUTs and 100 flip-flops. The trim stepper's written-input flags and
the 1PPS changes account for most of the 186 LUTs between run 8 and run 9.

The DR-2 run of 10^6 chan cycles with the capture clocks within 100 ps of a chan edge
(`make capture-long`) was repeated on the run 10 design. It passed with no loss and levels
of 5 and 6 words, as before.

### What failed or went unchecked

chan meets with 3.3 MHz to spare on its worst seed (seed 2), less than the margin the
other clocks keep, and the full device may take it back. The LUT count is further over the
2,400 budget of the four captures than before. Crossing paths remain unconstrained, and
hold was not examined. Only seeds 1 to 4 were run.

## Run 11: settings kept through resets

Run 11 is the design in which the trim targets, sample offsets and decision boundaries
have no reset and the trim stepper starts with every input pending after a chan reset.
The configuration writes moved out of the reset-controlled register block into a block of
their own, gated by the chan reset level, and the lane copies of offset and boundary lost
their reset. Every clock met on all four seeds (`make ooc-capture`, the deciding run), but
chan kept only 0.1 MHz on seed 2. Its worst path runs from the status and trim registers
through the register read multiplexer into the read data register, with ten LUTs, 2.1 ns
of logic and 5.4 ns of routing. The same path was the worst on seed 2 of run 10 at
136.3 MHz. The new logic is not on it, and the loss is placement of a slightly larger
design (29 LUTs more).

| Run | Change | Seed | cap_clk[0..3] MHz | chan MHz | Result |
|---|---|---|---|---|---|
| 10 | two-word queue, FIFO pop from flops | 2 | 169.4, 176.3, 173.6, 160.9 | 136.3 | met |
| 11 | settings kept through resets | 1 | 166.2, 169.7, 174.6, 151.0 | 137.0 | met |
| 11 | | 2 | 158.6, 171.4, 162.6, 159.3 | 133.1 | met |
| 11 | | 3 | 157.0, 168.7, 155.0, 152.5 | 143.0 | met |
| 11 | | 4 | 152.4, 164.3, 159.3, 168.2 | 138.7 | met |

ctrl passed on every seed (138.3 to 149.4 MHz). Lines from run 11, seed 2:

    Info: Max frequency for clock   'chan_clk': 133.10 MHz (PASS at 133.01 MHz)
    Info: 2.12 ns logic, 5.39 ns routing

Utilisation (yosys stat): 3,089 LUT4, 332 CCU2C, 45 TRELLIS_DPR16X4 and 2,544
TRELLIS_FF, no DP16KD, no MULT18X18D. Yosys maps the power-up values of the settings
onto the flip-flops through its LATTICE_GSR pass.

### What failed or went unchecked

The margin of chan on seed 2 is 0.1 MHz, which the full device will likely take back. The
read multiplexer would be the next path to register. Seeds other than 1 to 4 were not
run, crossing paths remain unconstrained, and hold was not examined. The power-up values
were read from the synthesis log only, and no bitstream of this design was loaded.

## Runs 12 to 14: register copies by converter and the eye search

The placed and routed device (record top-pnr, run 13) missed chan at 94.70 MHz on seed 5
and 78.38 MHz on seed 4. The worst chan path of both seeds starts at the register bus
request in the chan register decoder (`capture_req[35]` and `[36]`, address bits 3 and 4,
the converter of a TRIM access), crosses from (55,15) to (116,14) in 3.4 ns and then
passes twelve LUTs. Its end point is the read data register of the capture unit (the
source attribute of that flip-flop in the routed netlist is the response block of
`capture_core.sv`), and the twelve LUTs are the 24-way select of trim target and tap count,
their comparison for bit 31 and the read multiplexer. The LUT names carry
`release_logic.second_known_next` only because synthesis named the merged cone after one
of its nets. No path of the release logic itself appears in either report.

Run 12 registers a copy of the request by each converter's own registers. A copy is
loaded only when its converter is addressed, which also keeps synthesis from merging the
four copies. The read word is registered there too, and a third stage merges the four
words with the shared registers into the response, so an access is acknowledged in the
third cycle instead of the first. The status flags and counters take the loss, refusal
and pop events a cycle late from registers of their own, so the loss decision no longer
runs into the 16-bit counters. The worst chan path out of context is now the local read
multiplexer of one converter (request copy to read word, eight LUTs).

Run 13 adds the eye search. It runs in each capture domain and drives its converter's
DELAYF controls from there, and the chan trim stepper is gone, which lifts chan. Its
candidate ranking (distance to the preferred tap, comparison with the best so far) sat in
one cycle, eleven LUTs from the candidate register, and every capture clock missed, at
116.5 to 131.9 MHz. Run 14 ranks each candidate in three cycles (load, distance, compare),
which still ends before the next tap is checked, and decodes the register class with the
request copy.

| Run | Change | Seed | cap_clk[0..3] MHz | chan MHz | ctrl MHz | Result |
|---|---|---|---|---|---|---|
| 11 | run 11 design again, this session | 1 | 169.9, 172.3, 173.7, 173.8 | 136.3 | 131.8 | met |
| 11 | | 2 | 179.3, 169.0, 160.9, 166.1 | 139.1 | 154.5 | met |
| 12 | request copies, registered events | 1 | 169.2, 168.5, 176.3, 175.0 | 136.3 | 150.7 | met |
| 12 | | 2 | 166.9, 161.4, 177.5, 167.8 | 139.8 | 145.6 | met |
| 13 | eye search, ranking in one cycle | 1 | 117.5, 125.2, 127.2, 116.5 | 139.3 | 156.8 | cap missed |
| 13 | | 2 | 131.9, 122.3, 121.2, 120.3 | 150.2 | 165.4 | cap missed |
| 14 | ranking in three cycles, class decoded with the copy | 1 | 147.9, 148.0, 144.0, 146.8 | 149.1 | 153.4 | met |
| 14 | | 2 | 140.0, 144.7, 143.8, 148.3 | 143.6 | 155.0 | met |

Runs were `make ooc-capture CAPTURE_OOC_SEEDS="1 2"` (two placements side by side, within
the three cores a build may take), nextpnr-ecp5 0.11.1, the same clocks as before. Lines
from run 14:

    seed 1: Info: Max frequency for clock   'chan_clk': 149.10 MHz (PASS at 133.01 MHz)
    seed 1: Info: 1.92 ns logic, 4.79 ns routing
    seed 2: Info: Max frequency for clock 'cap_clk[0]': 139.98 MHz (PASS at 133.01 MHz)
    seed 2: Info: 1.92 ns logic, 5.23 ns routing

In run 14 the worst chan path of seed 2 runs from the release strobe through the pop of
a held channel into its head register, and that of seed 1 from the registered pop event
to the head register, seven LUTs each. The worst capture path runs from the
configuration FIFO's read pointer or the search state into the search state, seven LUTs.

Utilisation (yosys stat):

| Run | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
|---|---|---|---|---|
| 11 | 3,193 | 332 | 45 | 2,614 |
| 12 | 3,235 | 332 | 45 | 2,926 |
| 14 | 4,401 | 901 | 89 | 4,271 |

The request copies and registered events cost 42 LUTs and 312 flip-flops. The four eye
searches cost about 1,170 LUTs, 570 carry cells and 1,350 flip-flops, and the configuration
FIFOs, now 53 bits wide for the trim offsets, 44 more distributed RAM blocks. These are
the differences to run 12 and include the removal of the chan trim stepper.

### What failed or went unchecked

Out of context the capture logic is not pulled to the edges, so these runs cannot show the
cross-die routes of the device. The release strobe still reaches every converter's head
register through a few LUTs, and a channel's epoch flag reaches the shared group logic the
same way. Only seeds 1 and 2 were placed. The unit is now further over its budget of
2,400 LUTs. Crossing paths remain unconstrained, and hold was not examined.

## Runs 15 and 16: shared release flags copied by channel

The release logic sits between the four converters. In run 14 the worst chan path of seed
2 still ran from the release strobe through the pop of a held channel into that channel's
head register, which in the device crosses from the shared logic to a converter's queue
within one cycle. Run 15 gives every channel registered copies of the shared flags it
reads (common epoch, released, arrival window, join window, its release pop and a
dissolved group), each loaded from the shared next value, so a copy equals its flag in
every cycle. The copies sit in a kept hierarchy of their own, because synthesis merges
identical registers otherwise. The unit and datasheet testbenches pass unchanged, which
checks that the release cycles, joins and losses are as before.

Run 15 met chan on both seeds but missed cap_clk[2] on seed 2 at 130.55 MHz, on a path
from the configuration FIFO's read pointer through its memory into the comparison of 42
offset bits in the eye search. Run 16 registers the configuration word in the eye search
before any use, which takes the offsets a cycle later.

| Run | Change | Seed | cap_clk[0..3] MHz | chan MHz | ctrl MHz | Result |
|---|---|---|---|---|---|---|
| 15 | shared flags copied by channel | 1 | 139.2, 145.7, 146.9, 149.4 | 146.6 | 159.7 | met |
| 15 | | 2 | 150.4, 150.4, 130.6, 136.7 | 148.0 | 143.6 | cap_clk[2] missed |
| 16 | configuration word registered in the eye search | 1 | 164.9, 155.3, 160.5, 152.5 | 152.6 | 150.3 | met |
| 16 | | 2 | 162.4, 154.8, 156.0, 157.4 | 147.5 | 175.5 | met |
| 16 | | 3 | 152.8, 147.6, 151.8, 144.3 | 140.3 | 170.6 | met |
| 16 | | 4 | 148.5, 156.1, 158.5, 161.4 | 148.4 | 144.0 | met |

Seeds 3 and 4 of run 16 were placed afterwards with `CAPTURE_OOC_SEEDS="3 4"`. The worst
chan path of seed 3 (140.3 MHz) runs from the release logic's registers into a head
register, seven LUTs, 1.92 ns of logic and 5.21 ns of routing.

Lines from run 16:

    seed 1: Info: Max frequency for clock   'chan_clk': 152.58 MHz (PASS at 133.01 MHz)
    seed 2: Info: Max frequency for clock   'chan_clk': 147.51 MHz (PASS at 133.01 MHz)
    seed 2: Info: 1.71 ns logic, 5.07 ns routing

The worst chan path of both seeds in run 16 now runs from a head register through the
channel's arrival decision and the OR of the four arrivals into the next value of the
release strobe, ending at a channel's flag copy (six LUTs, 4.9 to 5.1 ns of routing). This
is the one path left that gathers the four channels in one cycle. The worst capture paths
run through the eye search's state and the lane's output word, seven LUTs or fewer.

Utilisation of run 16 (yosys stat): 4,399 LUT4, 901 CCU2C, 89 TRELLIS_DPR16X4 and 4,454
TRELLIS_FF. The copies and the registered configuration word add 183 flip-flops to run 14.

### What failed or went unchecked

As for runs 12 to 14, except that run 16 was placed on seeds 1 to 4. In addition, the path of a channel's arrival into the shared
release strobe was not cut, because the release timing is counted from the arrival cycle,
and a register there would move every release by a cycle.

## Run 17: shared logic a cycle behind the channels

The whole-device route of the netlist of 70e181e (top-level record, run 17) missed chan on
the release logic: a channel's state ran to the shared release decision and from there
back to another converter's flag copy, 12 to 15 ns of route across the die in one cycle.
Out of context all four converters sit together, so this unit's own runs never showed it.
Run 17 gives the shared logic its view of the channels from two registers, the OR of the
arrivals and the OR of the active channels (running, held or joining), so every path
either gathers into a shared register or spreads from one. The release, the dissolve
and the stop of the count follow the rules in the release section of the capture
specification: the release waits for the arrival window to close (at the earliest 5
cycles after the first arrival), every held channel that did not join pops, and the
first held cycle ignores the dissolve flag.

| Run | Change | Seed | cap_clk[0..3] MHz | chan MHz | ctrl MHz | Result |
|---|---|---|---|---|---|---|
| 17 | arrivals and activity registered for the shared logic | 1 | 154.8, 162.5, 150.4, 147.1 | 146.2 | 157.9 | met |
| 17 | | 2 | 158.5, 156.7, 155.6, 156.5 | 146.9 | 148.1 | met |

Lines from run 17 (`make ooc-capture CAPTURE_OOC_SEEDS="1 2"`, 67cc962):

    seed 1: Info: Max frequency for clock   'chan_clk': 146.22 MHz (PASS at 133.01 MHz)
    seed 2: Info: Max frequency for clock   'chan_clk': 146.86 MHz (PASS at 133.01 MHz)

The worst chan paths now stay inside one channel, from its FIFO fetch or head register
through the loss decision into its head register or queue enables (1.92 ns of logic, 4.9
ns of route). Utilisation (yosys stat): 4,397 LUT4, 901 CCU2C, 89 TRELLIS_DPR16X4 and
4,452 TRELLIS_FF.

`make test-capture` and `make test-spec-capture` pass on 67cc962, with the model's release
cycle moved to the later of the last arrival plus 4 and the first plus 5. The DR-2 run
(`make capture-long`, 1,002,240 chan cycles with every capture clock within 100 ps of a
chan edge) passed with no loss and levels of 5 and 6 words, its first run since the eye
search went in.

### What failed or went unchecked

Seeds 3 and 4 were not placed. No directed case places a join in the cycle after the last
running channel is lost.

## Run 18: valid joined at the output, register class decoded ahead of the copies

The whole-device routes of run 24 (top-level record) left two chan paths in this unit.
On seeds 5 and 7 the release decision reached the shared second flag, a channel's word
logic at its converter and the channelizer input register across the die, two long
routes in one cycle (9.40 ns). On seed 8 a converter's copy of the register request ran
through five LUT levels of address decode into its request enables (9.59 ns). In fcd7e5d
a channel's half of `valid` and the known second are registered apart and joined at the
output, and the bus copies carry the trim and channel classes decoded once ahead of
them, so a converter's copy decodes only the bits that pick it. `make ooc-capture` on
fcd7e5d, with eight whole-device routes sharing the machine:

| Run | Change | Seed | cap_clk[0..3] MHz | chan MHz | ctrl MHz | Result |
|---|---|---|---|---|---|---|
| 18 | valid joined at the output, classes decoded ahead | 1 | 157.1, 146.0, 155.1, 153.3 | 147.7 | 170.9 | met |
| 18 | | 2 | 159.9, 157.1, 163.7, 166.1 | 137.5 | 158.4 | met |
| 18 | | 3 | 153.7, 153.7, 160.1, 156.2 | 142.9 | 143.0 | met |
| 18 | | 4 | 153.2, 154.4, 160.3, 157.8 | 145.9 | 157.1 | met |

`make test-capture` and `make test-spec-capture` pass on fcd7e5d, and so do the nine CI
top-level cases. Seed 2's chan figure, 137.5 MHz, is the nearest to 133 MHz (0.24 ns to
spare). Its path was not read.
