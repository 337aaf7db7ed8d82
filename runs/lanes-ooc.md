# Out-of-context timing of the dechirp lane and the selector

Command: `make ooc-lanes` (seed 1). It synthesizes `dechirp_lane` and
`lane_selector` alone with `synth_ecp5 -nowidelut` and places and routes them
with nextpnr-ecp5 `--out-of-context --placer static` on the LFE5U-85F, speed
grade 7, CABGA554. The lane is constrained to 100 MHz (dsp runs at 75 MHz) and
the selector to 133 MHz (chan runs at 100 MHz). `tb/lane/ooc_summary.py`
fails unless each report meets its clock.

## Lane: routing failure

The first lane run placed but did not route:

    Warning: Failed to find a route for arc 67 of net $PACKER_GND_NET.
    ERROR: Routing design failed.

The multiplier wrapper tied the spare clock, enable and reset pins (CLK1 to
CLK3, CE1 to CE3, RST1 to RST3), the C operand and the shift inputs to
constant zero. nextpnr remapped CLK2 and CLK3 onto CLK1 and then could not
reach the ground net into the DSP tile. Leaving those pins open fixed it.
Only CLK0, CE0 (high) and RST0 (low) are driven.

## Lane: block RAM output into the sign step

After the fix the lane met 100 MHz at 109.64 MHz. The critical path started at
the NCO table port (5.05 ns clock-to-output of the DP16KD) and ran through the
18-bit negation of the quadrant step into the multiplier operand register,
9.12 ns in all. A second register on the table output was added. The lane then
reported 108.15 MHz. The limit moved to the block counter (16-bit add and
compare with BLOCK_FRAMES, into the mailbox clear), 3.45 ns logic and 5.80 ns
routing. In the real design that path starts at the lane FIFO's output
register. Out of context it starts at an unregistered port.

## Selector: compare chain and block RAM output

The first selector run missed 133 MHz at 119.93 MHz. The path ran from the
armed second through a 32-bit subtract and compare into the register response.
Requests are now taken one cycle late, and both differences are registered.
The next run reported 119.35 MHz, now limited by the frame buffer port
(5.05 ns) followed by the four-way converter mux (two LUT levels, since wide
LUTs are off). A second register on the frame buffer output brought it to
142.23 MHz.

## Results

Each run in order is listed below.

| Unit | Change | Fmax (MHz) | Target | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| dechirp_lane | first run | routing failed | 100 | 2,622 | 1,822 | 6 | 4 |
| dechirp_lane | spare multiplier pins open | 109.64 | 100 | 2,618 | 1,822 | 6 | 4 |
| dechirp_lane | NCO output registered | 108.15 | 100 | 2,618 | 1,935 | 6 | 4 |
| lane_selector | first run | 119.93 | 133 | 948 | 578 | 4 | 0 |
| lane_selector | registered arm checks | 119.35 | 133 | | | 4 | 0 |
| lane_selector | frame buffer output registered | 142.23 | 133 | 1,000 | 875 | 4 | 0 |

A synthesis of the whole unit (`subband_lanes`, Yosys only, same options) uses
17 DP16KD (selector 4, lanes 12, scheduler 1, with both lane FIFOs mapped to
distributed RAM by Yosys), 8 MULT18X18D, 4,203 LUT4, 871 CCU2C, 323
TRELLIS_DPR16X4 and 5,802 flip-flops. The budget for the selector, both lanes
and the scheduler is 18 block RAMs and 12 multipliers.

## Configuration kept through a chan reset

The selector's bank in force, arm, missed flag and effect second lost their reset,
so their updates moved to a block without reset, and the decision now also waits for
the data second. `make ooc-lanes` was run again at seed 1 on these sources.

    build/lanes/ooc/dechirp_lane-seed1.json: clk 108.2 MHz against 100 MHz, met
    build/lanes/ooc/lane_selector-seed1.json: clk 146.1 MHz against 133 MHz, met

The selector's worst path runs from the read slot counter to the selection table in
distributed RAM (1.71 ns logic, 5.14 ns routing). The dechirp lane source did not
change and gives the same figure as before.

| Unit | Change | Fmax (MHz) | Target | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| lane_selector | frame buffer output registered | 142.23 | 133 | 1,000 | 875 | 4 | 0 |
| lane_selector | configuration without reset | 146.13 | 133 | 628 | 875 | 4 | 0 |
| dechirp_lane | unchanged, run again | 108.15 | 100 | 1,390 | 1,935 | 6 | 4 |

The LUT4 figures of this section are the Yosys `stat` counts without the carry
cells. The earlier rows were not recounted, so the LUT4 columns of the two runs may not
compare. The block length register in `lane_control` and the arm seconds in
`predict_scheduler` also lost their reset, and neither module is timed alone.

## Not run

Only seed 1 was run for each unit. The scheduler and `lane_control` were not
timed alone. The unit was not placed and routed with the rest of the design.

## dsp handoffs registered (whole-design run 13)

In the whole-design route of run 13 (top-pnr record) dsp missed 75 MHz at 70.38 and
69.04 MHz. The seed-5 path began at the read register of lane 1's crossing FIFO and
ran straight into the lane's switch logic:

    clk-to-q  0.46  lanes.g_crossing[1].lane_fifo.g_block.read_word  (52,43)
    routing   2.84  ... -> (91,60)   block_next carry chain
    routing   2.34  ... -> (112,37)  boundary1 logic
    routing   1.55  ... -> (120,32)
    2.54 ns logic, 11.67 ns routing

The crossing word now passes a register in the lane before any logic, so that route
ends at a flip-flop. The block-end compare (block count plus one against the block
length) is taken one cycle late from registers, since the count moves only at
position 0. The detector's update and the lanes' tracking records pass two register
stages in `olr_top`, as the mix and decimator words already did, so each handoff
between units is a route from flip-flop to flip-flop. The decimator takes the mix
words from those stages and needed no change for this. The latencies are invisible in
the data, whose words carry their own second and frame.

The selector had also lost its margin: the unchanged source of the cancel fix gave
127.89 MHz against 133 at seed 1, from the read slot through the two selection tables
in LUT RAM into the changed-slot mask. The compare is now registered and the mask bit
written a cycle later, one full pass before any decision can read it.

The lane then gained a second input register for the recovery decision (lane control
sees an epoch word one cycle before the lane takes it), and the selector the late-arm
rule. `make ooc-lanes` at seed 1 on each state gave the figures below.

| Unit | Sources | Fmax (MHz) | Target | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| dechirp_lane | main before the change (830b04d) | 108.15 | 100 | | | 6 | 4 |
| dechirp_lane | crossing word registered (d7bf433) | 117.0 | 100 | 2,683 | 2,009 | 6 | 4 |
| dechirp_lane | two input registers, recovery (e56e785) | 114.4 | 100 | 2,725 | 2,087 | 6 | 4 |
| lane_selector | cancel fix, unchanged (830b04d) | 127.89 | 133 | | | 4 | 0 |
| lane_selector | mask compare registered (d473287) | 153.9 | 133 | 1,008 | 876 | 4 | 0 |
| lane_selector | late arm rule (e56e785) | 150.0 | 133 | 1,090 | 876 | 4 | 0 |

Out of context the lane's worst path still starts at its first word register and runs
through the switch and block logic (8.74 ns, 6.62 ns of route at e56e785). That is the
logic depth of cycle 0, which the whole design now sees from a register placed with the
lane instead of from the FIFO.

A Yosys synthesis of the whole unit (`subband_lanes`, same options) at e56e785 used 18
DP16KD (the kept table adds one to the scheduler), 8 MULT18X18D, 5,813 LUT4, 1,168
CCU2C, 323 TRELLIS_DPR16X4 and 6,741 flip-flops, against 17 DP16KD, 4,203 LUT4, 871
CCU2C and 5,802 flip-flops before. Most of the growth is the kept-table step of the
scheduler, three accumulators of 72, 72 and 48 bits. Taking the negative weight of the
top acceleration bit from negated constants removed one operand from each, and at
9d5c3a3 the unit uses 5,601 LUT4, 1,165 CCU2C and 6,743 flip-flops.

The scheduler was then placed and routed alone at 67 MHz, a third above the ctrl clock
(`make ooc-lanes` now includes it), at seed 1 on 9d5c3a3:

    build/lanes/ooc/predict_scheduler-seed1.json: clk 82.5 MHz against 67 MHz, met

It uses 1,554 LUT4, 328 CCU2C, 815 flip-flops and 2 DP16KD, against a budget of 800
LUTs and 2 block RAMs for the timing logic and the scheduler together, so the LUT
budget is exceeded about twofold. With host arms queued behind recovery arms
(0a81e2f) it reached 80.9 MHz at seed 1 with 1,658 LUT4, 344 CCU2C and 848
flip-flops. The budget for the selector, both lanes and the
scheduler is 18 block RAMs and 12 multipliers, which the unit meets.

Not run: a second seed for the scheduler, lane control out of context, and a
whole-design route with these sources, so the effect on the dsp figure of run 13 is not yet
measured.

A second seed (`make ooc-lanes LANES_OOC_SEED=2` targets for the lane and the
selector) on 3647e0d, whose lane and selector sources equal those of e56e785, gave the
lane 117.9 MHz against 100 and the selector 151.1 MHz against 133.

## Whole-design synthesis

`make synth` on ef588d7 (this branch, before the detector's block length port reached
it) finished in 11.5 minutes with a clean log (`flow/check_synth.py`): 37,029 LUT4,
9,218 CCU2C, 1,189 TRELLIS_DPR16X4, 51,791 flip-flops, 162 DP16KD and 118 MULT18X18D.
Run 13's netlist had 49,618 flip-flops and 161 DP16KD. The register stages on the
update and record handoffs account for about 1,000 of the added flip-flops (two stages
of 99 and of 2 x 202 bits), the lane input registers and the scheduler's step for
most of the rest. Other units merged since run 13 changed too, and their share was not
separated. The netlist was not placed or routed.

## Selection table reads registered

In whole-device routes the chan paths were the selector's read pass from its
selection tables in distributed RAM, through the 64-entry read mux, the bank choice and
the compare of the two tables, into `entry_active` and `differs1`, and the host read of
a table through the response mux (runs/top-pnr, run 30: 8.54 to 9.43 ns against 10).
The read pass now registers both table reads first (stage 0), and the bank in force
rides with the pass from the frame's last word, since the next frame's switch can come
before the pass reads its last slot. A host read takes the table entry with the request
register; the unit receives no request before the answer to the last one, so a table
write has landed by then, and the response still comes two chan cycles after the
request. `make test-lanes` and `make test-spec-lanes` pass. A first version that chose
the bank at the new stage from the bank register itself failed both, at the last slot
of the frame before a switch (lanes main.case, spec case resets).

`make ooc-lanes` at seed 1 on these sources:

    build/lanes/ooc/lane_selector-seed1.json: clk 153.2 MHz against 133 MHz, met

The selector's worst path is now the arm check into the register response (6.53 ns).
The net names in the report come from the LUT mapping and do not name the logic
(`decide_take_LUT4_...` to `reg_rsp`).

| Unit | Change | Fmax (MHz) | Target | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| lane_selector | table reads registered | 153.23 | 133 | 1,062 (COMB) | 1,029 | 4 | 0 |

## Switches on output time and the registered epoch

The lanes and the selector now switch, and the lanes count blocks, on the frame that
the decimators label output time 0 (run record of the lanes testbench, section on
switches on output time). The lane hands lane control a registered epoch word and lane
control registers it again, and the selector registers its switch-frame compare with
the frame number. `make ooc-lanes` steps for the dechirp lane and the selector gave the
figures below, each against 3fc671a on the same seeds.

| Unit | Sources | Seed | Fmax (MHz) | Target | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| dechirp_lane | 3fc671a | 1 | 122.7 | 100 | 2,044 | 2,294 |
| dechirp_lane | 91fd034 | 1 | 125.9 | 100 | 2,047 | 2,296 |
| lane_selector | 3fc671a | 1, 2, 3 | 153.2, 161.7, 156.5 | 133 | 1,062 | 1,029 |
| lane_selector | 91fd034, compare in place | 1, 2, 3 | 140.7, 154.6, 154.7 | 133 | 1,074 | 1,029 |
| lane_selector | 68d5d45, compare registered | 1, 2, 3 | 144.8, 161.6, 147.4 | 133 | 1,099 | |

The dsp path of run 35 of the run record top-pnr runs from lane 0 into lane control, so
no `ooc-lanes` step holds it. `subband_lanes` was therefore placed out of context once
on each source, with the same yosys and nextpnr steps as `ooc-lanes` and the clocks at
chan 100, dsp 100 and ctrl 67 MHz (a script under the build folder, not kept), seed 1.

| Sources | dsp Fmax (MHz) | Worst dsp path | LUT4 | FF |
|---|---|---|---|---|
| 3fc671a | 94.68 | lane 0 `ahead_word` through the epoch compares and lane control's epoch and arm logic into a clock enable in lane 1, eleven LUTs, 10.56 ns | 5,679 | 7,253 |
| 91fd034 | 106.86 | lane 0 sequence check (frame carry chain and five LUTs) into `data_valid1`, inside the lane, 9.36 ns | 5,686 | 7,266 |

The run 35 path is the worst dsp path on 3fc671a out of context too, and it is gone on
the changed sources, whose epoch logic starts at flip-flops in lane control. The
selector of 68d5d45 was not placed inside `subband_lanes`, and the whole device was not
placed again, so the effect on the dsp and chan figures of the release layout is not
known.
