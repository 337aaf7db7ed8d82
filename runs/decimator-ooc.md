# Decimator out-of-context timing, seed 1

Command: `make ooc-decimator` (Yosys `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static
--seed 1` with `ctx.addClock("clk", 100)`), on decimator_unit with both lanes.

The first synthesis put the 32-deep state rows into distributed RAM (2,296
TRELLIS_DPR16X4 and 15,439 LUT4). The rows and the history banks now carry
`ram_style = "block"`. The banks then failed to map at all ("no output FF found"),
because each generate block drove one element of a shared unpacked array. A local read
register in each block fixed that.

| Synthesis              | LUT4   | DP16KD | MULT18X18D | DPR16X4 | FF     |
|------------------------|--------|--------|------------|---------|--------|
| before, rows inferred  | 15,439 | 0      | 10         | 2,296   | 10,492 |
| after, rows in EBR     | 10,962 | 54     | 10         | 88      | 11,870 |

Place and route failed. After placement the estimate was 63.59 MHz against 100 MHz.
Routing then stopped with 4,454 arcs left:

    Info: Max frequency for clock 'clk': 63.59 MHz (FAIL at 100.00 MHz)
    Warning: Failed to find a route for arc 334 of net $PACKER_GND_NET.
    ERROR: Routing design failed.

The slack histogram after placement has about 200 endpoints below zero, down to
-5.7 ns. The log has no critical path, because the path report was not requested. The
unrouted net is the constant zero. It feeds the tied-off C, SRIA and SRIB inputs of the
ten multipliers (540 pins) and the spare block RAM pins. The next step is to leave those
multiplier inputs open, which are their defaults. Then the path report must be read
before anything is pipelined.

Not done: a routed timing figure, a second seed, and the path report. The requirement
of 100 MHz out of context is not met.

## Run 2: multiplier inputs open, routed at 64.2 MHz

The C, SRIA and SRIB inputs of the MULT18X18D wrapper are now left open. The cascade
pins have no route from the fabric constant, and open is their default. Synthesis is
unchanged, and both seeds routed:

    ERROR: Max frequency for clock 'clk': 64.20 MHz (FAIL at 100.00 MHz)    seed 1
    ERROR: Max frequency for clock 'clk': 61.68 MHz (FAIL at 100.00 MHz)    seed 2

The worst path at both seeds (15.58 ns, 5.74 logic, 9.83 routing) runs from the job
register through the bank read address, whose `tap / 5` became a divider carry chain of
about 30 cells, and ends at a fabric register on the bank read data. That register and
its three LUT levels are the read-during-write bypass that Yosys builds for every
inferred block RAM whose read and write share a clock ("Write port 0: non-transparent"
in the log). The bypass is also behind 1,528 flip-flops and about 1,900 LUT4 on the
state rows and history banks.

## Run 3: no bypass, pipelined rows and engine, 108.5 and 111.6 MHz

Every cause seen in run 2 or visible in the RTL was fixed in one step:

* The rows and banks carry `no_rw_check`. A row is written back at most seven cycles
  after its read and read again 32 words later. A bank entry is rewritten 40 samples after
  it was written and a job reads its 23 newest, so a used read never meets a write. The
  testbench asserts this on every cycle, and a stimulus that repeats position 0 four
  cycles later makes it fail ("state row read during write"), as `make sim-decimator`
  requires.
* The bank read addresses come from a table built at elaboration and are registered. The
  operand bank selects are computed with them, so the operand stage is one mux and a
  register, and the halving add feeds the multiplier from registers.
* The row pipeline does the pre-add, input shift and integrators 2 to 5 in stage 4, the
  first integrator in stage 5, two comb subtractions in each of stages 5 and 6, the last
  comb in stage 7 and rounding in stage 8. Comb write-back, the history write and the job
  move from stage 7 to stage 9.
* The five products are summed in two stages, and the accumulator adds one operand to a
  muxed base.

`make sim-decimator` and the model tests pass with the new RTL (all five factors, both
switch runs, and the corrupted-expectation and collision runs failing as required).

    Info: Max frequency for clock 'clk': 108.50 MHz (PASS at 100.00 MHz)    seed 1
    Info: Max frequency for clock 'clk': 111.62 MHz (PASS at 100.00 MHz)    seed 2

Both worst paths are now in the frame tracking: from the output index through the
`index + 1 == per_second` compare and `job_frame` to the clock enable of the index
register, 9.22 ns at seed 1 with 6.16 ns of routing.

| Run | Change                         | fmax seed 1 | fmax seed 2 | LUT4   | CCU2C | FF     | TRELLIS_COMB | DP16KD |
|-----|--------------------------------|-------------|-------------|--------|-------|--------|--------------|--------|
| 1   | first netlist                  | no route    | not run     | 10,962 | 1,640 | 11,870 | 15,332       | 54     |
| 2   | multiplier inputs open         | 64.20       | 61.68       | 10,962 | 1,640 | 11,870 | 15,332       | 54     |
| 3   | no bypass, pipelined           | 108.50      | 111.62      | 8,409  | 1,432 | 12,976 | 12,235       | 54     |

LUT4, CCU2C and FF are the Yosys counts for both lanes. TRELLIS_COMB is the nextpnr
count, which includes the carry cells and LUT RAM.

Not checked in these runs: seeds beyond 2, a gate-level simulation of the netlist, and
timing inside the full image. The LUT4 and DP16KD counts are still above the per-lane
budget of 2,500 and 8.

## Run 4: narrower logic, 97.0 and 101.8 MHz

Three changes cut the logic without changing any result:

* An unprimed row is zeroed by the synchronous reset of the block RAM output register
  instead of a gate on each of the 764 row bits.
* The half-band row is written only on odd samples, so the integrator row has two
  sources instead of three.
* Multiplier 4 and the two hold registers share one bank word a cycle, and every bank
  selection is a registered one-hot AND-OR. A binary six-way selection cost about eight
  LUT4 a bit under `-nowidelut`, and there were eight of them per lane.

The frame tracking compares against registered limits (`index == last_index`,
`phase == last_phase`, `word0.frame == frame_next`) instead of adding one first.

Yosys LUT4 fell from 8,409 to 5,331 for both lanes. Seed 2 missed, at 97.01 MHz, from the
setting register through the setting table to `job_frame` and on to clock enables 45
columns away (10.31 ns, 8.18 routing). Seed 3 met at 101.77 MHz with a similar path from
the frame compare to the history counter. Seed 1 was stopped unrouted, because its
output folder was needed for run 5.

## Run 5: frame state from flip-flops, 100.5 to 122.3 MHz

The frame compares now run on the input register, so the epoch and next-frame flags are
flip-flops. `bank_frame`, the CIC flag and the bypass flag are registered with the phase
and the setting, and `job_frame` is one gate of three flip-flops.

Seed 2 placed with an estimate of 116.67 MHz but did not finish routing. The router
reached 34 open arcs after about 71,000 iterations and then made no progress for more
than five minutes, and the run was stopped after 23 minutes of processor time. The
make target reports it as "seed 2: no report" and fails. The congested region was not
located.

    Info: Max frequency for clock 'clk': 122.26 MHz (PASS at 100.00 MHz)    seed 1
    Info: Max frequency for clock 'clk': 116.67 MHz (PASS at 100.00 MHz)    seed 2, placement
    Info: Max frequency for clock 'clk': 100.50 MHz (PASS at 100.00 MHz)    seed 3

At seed 1 the worst path is the engine's bank address (job register through the schedule
table to the address register, 8.18 ns). At seed 3 it is the stage-4 setting register,
placed 52 columns from the input shift it controls (3.82 ns for that one net, 9.95 ns in
all). Registering the decoded setting next to its users in stage 3, and duplicating it
per lane half, is the next fix. It has not been made.

| Run | Change                          | seed 1  | seed 2  | seed 3  | LUT4   | CCU2C | FF     | TRELLIS_COMB |
|-----|---------------------------------|---------|---------|---------|--------|-------|--------|--------------|
| 3   | no bypass, pipelined            | 108.50  | 111.62  | not run | 8,409  | 1,432 | 12,976 | 12,235       |
| 4   | narrower logic                  | stopped | 97.01   | 101.77  | 5,331  | 1,432 | 13,030 | 9,157        |
| 5   | frame state from flip-flops     | 122.26  | no route | 100.50  | 5,269  | 1,432 | 13,038 | 9,095        |

Figures are in MHz against 100 MHz. The block RAM count stays at 54 and the multiplier
count at 10 for both lanes. `make test-decimator` passed on the run 5 sources, including
the required failures of the corrupted-expectation and collision runs.

Not checked: more seeds, a gate-level simulation, and timing inside the full image. The
margin at seed 3 is half a percent, so the full image, which takes back about a third,
is not assured at 75 MHz by these runs.

## Run 6: requested D kept through a dsp reset, 113.3 to 121.5 MHz

The requested D lost its reset and its write is now gated by the reset level, so the
lanes resume at the host's D after a dsp reset. The change moves the write out of the
response block and adds one gate to the write enable. It was run at seeds 1, 2 and 3
(`make ooc-decimator DECIMATOR_SEEDS="1 2 3"`) to check that 100 MHz still holds.

    seed 1: 113.29 MHz against 100.00 MHz, met, TRELLIS_COMB 9110
    seed 2: 119.98 MHz against 100.00 MHz, met, TRELLIS_COMB 9110
    seed 3: 121.45 MHz against 100.00 MHz, met, TRELLIS_COMB 9110

All three seeds routed, seed 2 included, which stalled in run 5. The worst paths are the
engine accumulator into the output word (seed 1, 8.83 ns, 5.42 routing), the stage-9
position into a history bank address (seed 2, 8.33 ns, 6.61 routing) and the job
register into the bank read address (seed 3, 8.23 ns, 6.11 routing). None of them
touches the configuration register, so the seed-to-seed spread is placement, not the
change.

| Run | Change                          | seed 1  | seed 2   | seed 3  | LUT4   | CCU2C | FF     | TRELLIS_COMB |
|-----|---------------------------------|---------|----------|---------|--------|-------|--------|--------------|
| 5   | frame state from flip-flops     | 122.26  | no route | 100.50  | 5,269  | 1,432 | 13,038 | 9,095        |
| 6   | requested D without reset       | 113.29  | 119.98   | 121.45  | 5,308  | 1,422 | 13,038 | 9,110        |

`make test-decimator` passed on the run 6 sources, with the two new reset runs and the
required failure of the reset run with a wrong expected D. Not checked: timing inside the
full image and a gate-level simulation.


## Run 7: D in force loaded in reset, 112.5 and 118.0 MHz

The D in force of each lane now has no asynchronous reset and is loaded from the
requested D on every edge while dsp is held in reset, so the lanes, the detector and the
recorder see the host's D from the release instead of D = 1 until the next epoch frame.
`make ooc-decimator DECIMATOR_SEEDS="1 2"` was run on commit 62722be.

    seed 1: 112.49 MHz against 100.00 MHz, met, TRELLIS_COMB 9120
    seed 2: 118.04 MHz against 100.00 MHz, met, TRELLIS_COMB 9120

Both worst paths run from the engine's job register to the block RAM read address
(8.89 ns with 6.77 ns of route at seed 1, 8.47 ns with 6.35 ns at seed 2), the class
of path of run 6, seed 3. The change adds one register load mux on four bits per lane
and does not appear in either path.

| Run | Change                          | seed 1  | seed 2   | seed 3  | LUT4   | CCU2C | FF     | TRELLIS_COMB |
|-----|---------------------------------|---------|----------|---------|--------|-------|--------|--------------|
| 6   | requested D without reset       | 113.29  | 119.98   | 121.45  | 5,308  | 1,422 | 13,038 | 9,110        |
| 7   | D in force loaded in reset      | 112.49  | 118.04   | 114.22  | 5,342  | 1,412 | 13,038 | 9,120        |

Run 6 is on older sources (before the zeroing of invalid input data), so the LUT4
columns do not compare one for one. `make test-decimator` passed on these sources, with
the reset runs now expecting STATUS to read the requested D. Seed 3 was run afterwards
on 54d722e, whose decimator sources equal those of 62722be: 114.22 MHz, worst path from
a stage-4 register to the first integrator's input (8.76 ns, 5.79 ns of route). Not
checked: timing inside the full image and a gate-level simulation.

## Run 8: one scheduled D for both lanes, 114.2 and 128.0 MHz

A DECIMATION write could leave the two lanes on different D for one second. Each lane
loaded the requested D at its own epoch word, and lane 1's epoch word reaches the unit
zero to two dsp cycles after lane 0's, because the lanes cross from chan in separate
FIFOs. A write whose request landed after lane 0's epoch word and no later than lane
1's put the new D in force in lane 1 at once and in lane 0 a second later, while STATUS,
DELAY and `decimation` (read by the recorder and the detector) showed lane 0's D.

The unit now keeps a scheduled D beside the requested D. It follows the requested D
every cycle and is frozen from the first epoch word of either lane for eight cycles, and
both lanes load their D from it. A write that lands between the two epoch words
therefore takes effect in both lanes at the following epoch. Each lane reports its
epoch word to the unit, and the freeze is a three-bit count. While dsp is held in reset
the lanes still load the requested D itself, so the D kept through a reset is in force
from the release as before.

The unit testbench drives both lanes in the same cycle, so `make test-decimator` cannot
show the fault. A scratch testbench, not kept, placed lane 1's epoch word 0 to 2 cycles
after lane 0's and a write in each cycle from 3 before to 4 after lane 0's word. On the
sources of eb27dc5 it found 3 of 24 cases split, each with the write between the two
words:

    skew 1 write at 1: lane 0 D 1, lane 1 D 4, decimation 1, expected 1
    skew 2 write at 1: lane 0 D 1, lane 1 D 4, decimation 1, expected 1
    skew 2 write at 2: lane 0 D 4, lane 1 D 10, decimation 4, expected 4

With the change it found none in 48 checks. A wider sweep, with the lanes up to 8 cycles
apart in either order and writes from 10 cycles before to 10 after, found none either.
At 9 cycles apart the lanes split, as the eight-cycle freeze allows.

`make test-decimator` passed on the new sources (all eleven comparison runs, the two
runs with spoiled expectations failing as required, the collision run stopping with
"state row read during write", 40 model tests). `make lint` and `make docs-check`
passed. `make ooc-decimator` was run on the sources of eb27dc5 and on the new sources,
seeds 1 and 2 side by side each time, with the machine shared with four whole-device
routes and several simulations:

    eb27dc5  seed 1: 115.53 MHz against 100.00 MHz, met, TRELLIS_COMB 9214
    eb27dc5  seed 2: 120.39 MHz against 100.00 MHz, met, TRELLIS_COMB 9214
    new      seed 1: 114.16 MHz against 100.00 MHz, met, TRELLIS_COMB 9205
    new      seed 2: 128.01 MHz against 100.00 MHz, met, TRELLIS_COMB 9205

The worst paths are those of earlier runs: a stage-4 register into the first
integrator's input at seed 1 (8.66 ns before, 8.76 ns with 5.86 ns of route after) and
the engine's job register into a bank read address at seed 2 (8.31 ns before, 7.81 ns
after). Neither touches the scheduled D or the freeze count.

| Run | Change                          | seed 1  | seed 2  | LUT4   | CCU2C | FF     | TRELLIS_COMB |
|-----|---------------------------------|---------|---------|--------|-------|--------|--------------|
| 8   | sources of eb27dc5              | 115.53  | 120.39  | 5,412  | 1,422 | 13,061 | 9,214        |
| 8   | one scheduled D for both lanes  | 114.16  | 128.01  | 5,379  | 1,432 | 13,068 | 9,205        |

Not checked: seed 3, timing inside the full image, the top-level cases and a gate-level
simulation. No testbench case in the repository yet drives the lanes' epoch words in
different cycles, and no check ties the eight-cycle freeze to the skew of the two lane
FIFOs.

### Write sweeps on 32ad263

`make test-decimator` on 32ad263 runs the committed write sweeps, lane 1's epoch word
0, 1 and 2 dsp cycles behind lane 0's, with 17 DECIMATION writes each from 4 cycles
before to 12 after lane 0's epoch word. All three pass, with one cut-off: both lanes,
STATUS and the decimation port take a write up to cycle 0 at that epoch and a later one
a second later. The eleven comparison runs pass and the two spoiled runs fail as they
must.

```
lane 1 2 cycles behind lane 0: 17 writes from -4 to +12 cycles of lane 0's epoch word, taken at that epoch up to +0 and one second later from +1
PASS
```

On eb27dc5 the sweeps at lags 1 and 2 fail, lane 1 taking the new D a second before
lane 0 for writes between the two epoch words.

## Run 9: job queue in block RAM, 122.7 to 125.1 MHz

A change of D could overflow the job queue. At the epoch of a change the old D's last
jobs can still be queued, and the new D's jobs queue behind them. With the channelizer
delay of 1 of the top level, the D = 4 and D = 20 instants are queued two frames before
the epoch, and 64 of their 160 engine cycles are still to run at the epoch. The queue
held 32 jobs and dropped a job when full. It now holds 512 jobs in three DP16KD per
lane, and the block RAM's read register holds the next job. The bound that sizes it is
in the section on resources of the decimator specification.

The committed unit testbench uses a channelizer delay of 3, at which no change of D
overflows, so `make test-decimator` cannot show the fault. A scratch copy of run.py, not
kept, ran the testbench built with CHANNELIZER_DELAY = 1, wrote the new D 100 frames
before the epoch at frame 2,500, ran 2,700 frames, read OVERFLOWS at the end and
compared every output word with the model, for every ordered pair of the eleven legal D.

| Change        | 3fc671a                   | 5aea528                  |
|---------------|---------------------------|--------------------------|
| 4 to 1        | OVERFLOWS 12, words lost  | 0, every word equal      |
| 4 to 2        | OVERFLOWS 6, words lost   | 0, every word equal      |
| 4 to 10       | OVERFLOWS 3, words lost   | 0, every word equal      |
| 20 to 1       | OVERFLOWS 12, words lost  | 0, every word equal      |
| 20 to 2       | OVERFLOWS 6, words lost   | 0, every word equal      |
| 20 to 10      | OVERFLOWS 3, words lost   | 0, every word equal      |
| the other 104 | 0, every word equal       | 0, every word equal      |

The first fault on 3fc671a, 4 to 1:

    OVERFLOWS reads 12
    lane 0: 26388 words, expected 26400
    lane 0 word 20027: got (1, 28, 7, 2499, 0, 122440, -384) expected (1, 27, 7, 2499, 0, -111311, -55133)

The 24 pairs with a D of 250 or more on either side have no valid output in 2,700
frames and were compared on their labels only.

At channelizer delay 0 the D = 10 instant is queued in the frame before the epoch, and
3fc671a overflows 44 times from 10 to 1. The same sweep on 5aea528 read OVERFLOWS 0 for
all 110 pairs at delays 0 and 2. At delay 0, 108 pairs gave every word equal. From 10 to
2 and 10 to 4 the old D's last instant (second 7, index 243) left positions 27 to 31 of
both lanes with wrong data under the right labels. At delay 2, 105 pairs gave every
word equal, and 4 to 2, 4 to 10, 20 to 2, 20 to 4 and 20 to 10 failed in the same way
(second 7, index 617 at D = 4 and 118 at D = 20, from position 27). This is not the
queue. A run at D = 10 alone crossing the epoch at delay 0 gives wrong data from the
first instant after the epoch on, on 3fc671a and on 5aea528 alike:

    lane 0 word 8000: got (1, 0, 7, 244, 0, -752, -987) expected (1, 0, 7, 244, 0, -1562, -1367)

The lane advances its history bank pointer at the first word of a frame that follows a
bank frame, but not at an epoch frame, so where the last frame of a second is a bank
frame the next bank frame overwrites that frame's history entry. That happens for D = 2,
4 and 10 at delay 0 and for D = 2, 4 and 20 at delay 2 (each of these D run alone across
the epoch fails), and for no D at the delays 1 and 3 of the top level and the unit
testbench (D = 2, 4, 10 and 20 run alone at delay 1 pass). It is left as it is and
listed with the known issues of the decimator specification.

A scratch model of the queue in Python, not kept, pushes 32 jobs per job frame with the
lane's pipeline delay and pops them as the engine does. It gave the same overflow
counts as the testbench for the six failing pairs on 3fc671a. Over every ordered pair
of legal D and every change through D = 2 (X to 2 to Y), at channelizer delays 0 to 19
and with the testbench's words (two cycles of three) or 32 words in a row, the most jobs
it queued was 81 (10 to 1 at delay 0, 32 words in a row). At delay 1 the most was 44
(4 to 1) with the testbench's words and 49 with 32 words in a row.

`make test-decimator` passed on 5aea528 (eleven comparison runs, both spoiled runs
failing as they must, the collision run stopping with "state row read during write",
three write sweeps, 40 model tests), and `make lint` passed. Icarus compiles the
decimator unit. Icarus refuses the whole design at 3fc671a already, on three casts in
detector_measure.sv and detector_finish.sv, so `make fourstate` was not run.

The top-level cases cover_decimation_2, cover_decimation_4, cover_decimation_10,
dr8_timestamps_d2, dr8_timestamps_d4 and dr8_timestamps_d100 pass on 5aea528, with
41,328, 20,664, 8,064, 52,164, 25,956 and 1,260 recorded slot samples equal to the model
and, in the three DR-8 cases, the half-amplitude point inside output sample 0. No
top-level case changes D from 4 or 20, so none of them can show the fault.
cover_decimation_10 passes its packets check on 3fc671a too.

The commands of `make ooc-decimator` were run by hand on the sources of 3fc671a and
5aea528 with Yosys 0.69 and nextpnr 0.11.1, beside whole-device routes:

    3fc671a  seed 1: 114.16 MHz against 100.00 MHz, met, TRELLIS_COMB 9205
    3fc671a  seed 2: 128.01 MHz against 100.00 MHz, met, TRELLIS_COMB 9205
    5aea528  seed 1: 124.72 MHz against 100.00 MHz, met, TRELLIS_COMB 8508
    5aea528  seed 2: 122.71 MHz against 100.00 MHz, met, TRELLIS_COMB 8508
    5aea528  seed 3: 125.14 MHz against 100.00 MHz, met, TRELLIS_COMB 8508

3fc671a gives the figures of run 8 exactly. On 5aea528 the worst path at every seed is
the engine's job register into a bank read address (8.02 ns with 6.10 ns of route at
seed 1, 8.15 ns with 6.03 ns at seed 2, 7.99 ns with 5.87 ns at seed 3), the class of
path of runs 6 to 8. An earlier arrangement of the same queue logic, whose netlist had
five LUT4 more, gave 108.00, 121.48 and 111.67 MHz at seeds 1 to 3, the worst paths a
stage-4 register into the first integrator's input at seeds 1 and 2 and the job register
into the engine's bank selects at seed 3. No path of the queue itself was the worst at
any seed. The queue takes `job_ready` from a flip-flop, so the engine's `job_pop` no
longer waits on the pointer subtraction, whose carry chain lay on the `job_read` to
`job` path of the whole image (runs/top-pnr, runs 28 and 29).

| Run | Change                   | seed 1  | seed 2  | seed 3  | LUT4   | CCU2C | FF     | TRELLIS_COMB | DP16KD | DPR16X4 |
|-----|--------------------------|---------|---------|---------|--------|-------|--------|--------------|--------|---------|
| 9   | sources of 3fc671a       | 114.16  | 128.01  | not run | 5,379  | 1,432 | 13,068 | 9,205        | 54     | 88      |
| 9   | job queue in block RAM   | 124.72  | 122.71  | 125.14  | 5,238  | 1,424 | 13,086 | 8,508        | 60     | 0       |

Not checked: timing inside the whole image, a gate-level simulation, the four-state run,
a top-level case that changes D from 4, and a word pattern burstier than 32 words in a
row for the queue bound.

## Run 10: D carried in every output word, 112.5 and 103.1 MHz

Each lane now writes the D of its job's setting into the output word (`dec.decimation`,
from `e10.setting`), so the last instants of the old D keep their D after a change.
`make ooc-decimator` was run at seeds 1 and 2 on ae99c0e and on 69fe1e2 with Yosys 0.69
and nextpnr 0.11.1. Both runs routed. The summary step stopped on both with
"utilization.txt: no count for TRELLIS_DPR16X4", because Yosys prints no line for a
cell type that it does not use and the lane has had no LUT RAM since run 9. The figures
below are read from the nextpnr logs and reports.

    ae99c0e  seed 1: ERROR: Max frequency for clock 'clk': 95.93 MHz (FAIL at 100.00 MHz)
    ae99c0e  seed 2: Info: Max frequency for clock 'clk': 100.91 MHz (PASS at 100.00 MHz)
    69fe1e2  seed 1: Info: Max frequency for clock 'clk': 112.51 MHz (PASS at 100.00 MHz)
    69fe1e2  seed 2: Info: Max frequency for clock 'clk': 103.07 MHz (PASS at 100.00 MHz)

| Sources  | seed 1 | seed 2 | LUT4  | CCU2C | FF     | TRELLIS_COMB | DP16KD |
|----------|--------|--------|-------|-------|--------|--------------|--------|
| ae99c0e  | 95.93  | 100.91 | 5,242 | 1,450 | 13,102 | 8,584        | 60     |
| 69fe1e2  | 112.51 | 103.07 | 5,271 | 1,450 | 13,180 | 8,613        | 60     |

The field costs 29 LUT4 and 78 flip-flops for both lanes: the setting is carried from
e4 to e10 and looked up in the output register. The worst path is the same class on
all four routes and does not touch the change. It starts at the job queue's block RAM
output and ends at the queue's fetch logic (10.42 ns with 4.65 ns of route on ae99c0e
seed 1, 8.89 ns with 2.99 ns on 69fe1e2 seed 1). The difference between the runs is
placement. Seed 1 of ae99c0e misses 100 MHz, so the margin of run 9 (122.7 to
125.1 MHz on 5aea528) no longer holds for the sources since the bypass pacing.

Not done: seed 3, a whole-device route and a repair of the summary script.

## Run 11: the job queue's pop from a flip-flop copy of the pacing flag, 110.1 and 110.9 MHz

The worst path of run 10 (the job queue's block RAM output into the fetch logic) became
the worst dsp path of the whole device's committed seed in run 45 (runs/top-pnr, 13.11
ns). f3b7c33 keeps the head job's pacing flag a second time, in a LUT RAM of one bit a
job written and read with the block RAM, and fetches it into a flip-flop, so the pop and
the fetch no longer wait for the block RAM's output. `make ooc-decimator` on f3b7c33,
seeds 1 and 2, beside four whole-device placements: the summary runs to its end again,
since the lanes use TRELLIS_DPR16X4 once more.

    synthesis, two lanes: LUT4 5380, CCU2C 1440, TRELLIS_DPR16X4 64, TRELLIS_FF 13182, DP16KD 60, MULT18X18D 10
    seed 1: 110.11 MHz against 100.00 MHz, met, TRELLIS_COMB 9082
      worst path 9.08 ns (3.00 logic, 6.09 routing)
      from lanes[0].lane.job_read_TRELLIS_FF_Q_8
      to   lanes[0].lane.paced_ram.0.24$DPRAM_COMB3.WRE
    seed 2: 110.89 MHz against 100.00 MHz, met, TRELLIS_COMB 9082

| Sources  | seed 1 | seed 2 | LUT4  | CCU2C | FF     | TRELLIS_DPR16X4 | DP16KD |
|----------|--------|--------|-------|-------|--------|-----------------|--------|
| 69fe1e2  | 112.51 | 103.07 | 5,271 | 1,450 | 13,180 | 0               | 60     |
| f3b7c33  | 110.11 | 110.89 | 5,380 | 1,440 | 13,182 | 64              | 60     |

The copy costs 109 LUT4 and 32 LUT RAMs a lane. The worst path on both seeds is now the
queue's full test into the write enable of the flag's LUT RAMs (9.02 and 9.08 ns, two
thirds route), which no whole-device route has shown yet. `make test-decimator` passes,
and tb_decimator stops when the copy differs from the block RAM's flag while a job
waits; with the copy read one entry ahead it stops in the first case (D = 1).
