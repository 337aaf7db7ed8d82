# Lanes testbench, model compare and planted faults

Command: `make test-lanes`. It lints the unit, runs `model/tests/test_lanes.py`
and runs the cases `main`, `arm_race` and `resets` on the Verilator testbench,
each checked by `tb/lane/run_case.py` against the model. The simulated second
has 32,000 samples (250 frames).

## Selector read pass lost the last slot

The first `main` run differed from the model in every frame. Lane 1 never
showed position 31, and position 30 carried the next frame's number. The read
pass started two cycles after the frame completed and so ran one cycle into
the next frame's completion. The restart then dropped slot 63, and the frame
details changed under the last slots in flight. The read pass now starts on the
completing edge, and the frame details ride along the pipeline with each slot.
The next run matched apart from tracking updates, which came from the checker:
it sorted updates posted in the same frame by value, so a later update to the
same slot no longer replaced the earlier one. A stable sort on time fixed it.

## Results

The final results of `make test-lanes` are given below.

| Check | Result |
|---|---|
| lint (Verilator `-Wall`, `flow/lint.vlt`) | clean |
| model tests | 12 passed |
| main | 65,280 samples and 234 records equal the model, 96 updates applied, 7 discarded |
| arm_race | 193 trials, 95 switched all 64 slots (flag up to 2 cycles before the decision point), 98 switched none |
| resets | ctrl, dsp and chan resets alone, reads after release correct, switches at seconds 2, 4 and 7 |
| arm_limit | arm at ctrl cycle 4,951 (limit 4,952) accepted and taken, 448 writes while armed refused, 49,280 samples and 221 records equal the model |

The phase error of the model over one epoch (1,562,500 samples) at 780 kHz,
4.5 kHz/s and 26 Hz/s^2 is 5.9e-5 cycle, and 4.9e-5 cycle at the negative
limits (`test_phase_error_over_epoch_*`).

## Each check seen to fail

Each check was run once on bad input, and each failed as shown below.

| Bad input | Check | Outcome |
|---|---|---|
| One I value in `mix.txt` raised by one LSB | main compare | `FAIL second 2 frame 124 lane 1 position 31: device [... -14302 ...] model [... -14303 ...]` |
| One predict record removed from the arm race output | arm_race | `FAIL arm at -95 cycles: 63 slots switched in second 2` |
| Lane control that decides on any cycle the flag is up | arm_race | `switched up to +45 ... FAIL (1)`, flag not sampled at the decision point |
| Same, also honouring a flag that names the current second (the per-slot check of the first plan) | arm_race | 48 trials fail, for example `FAIL arm at +50 cycles: 58 slots switched in second 147` |
| Out-of-context report judged against 200 MHz | ooc_summary | `clk 142.2 MHz against 200 MHz, MISSED`, exit 1 |

The planted lane controls were built from a modified copy under
`build/lanes/neg`. The committed RTL was not changed.

## Not run

The production second was not simulated. The `resets` case does not compare
sample values after a reset. No case crosses more than eight seconds. The
record port is not yet connected at the top level, so no top-level run
includes this unit.

## Recovery without host action and the settings that hold

Command: `make test-lanes` and `make test-spec-lanes`. The lane testbench gained an
outage command (chan, dsp or both held in reset while the stream runs on muted, back at
the first epoch frame after the release), the detector's block length as a driven port,
and a sweep of the armed flag around the first epoch word after a chan reset. The
checker steps the last host table with the model scheduler to each recovery second
that a case names and compares every sample from there.

The existing `config_resets` case failed first on the new unit (53,890 failures): the
chan reset at second 3 was followed by a recovery flip at 4, which the case did not
expect, so every tag from 4 on was one higher than the model's. The case now names the
recoveries at 4 and 7 and no longer re-arms the host table after the dsp reset, which
the recovery makes redundant. `resets` now expects a switch at 5 and STATUS 0x60 at
second 6. Its first version expected 0x64, a host arm refused by a recovery, but the
reset-mode checker did not compare plain register reads at all, so that expectation was
never checked. The checker now compares them, and the case fails with 0x64 expected
(the kept table was still being stepped at the chan reset, so the host arm came first).

Host arms were at first refused while a recovery arm was outstanding, and so were table
writes. `recover_arms` writes and arms a table during a recovery for the same second,
and arms another for a later second during the next recovery. On that unit it failed
from the first refused table write. The scheduler now lets a host arm for the same
second replace the recovery arm and queues one for a later second behind it, and
allows table writes during a recovery. The outage command of the testbench also had to
stop blocking the commands that follow it, or the host accesses of the case ran only
after the stream came back.

`recover_resets` failed next (3,329 failures) with a predict switch at 7 that no case
asked for. The ctrl reset at 6 reset the synchronizer that carries the lanes' loaded
state into ctrl to 0, and in the first cycles after the release the scheduler saw
unloaded lanes and a ready kept table, and restaged it. The synchronizer now resets to
loaded. The spec-lanes `resets` case then failed on three checks, because after a host
table was taken the copy into the kept table waited for a step that had started at the
second's tick, so the host's table writes 40 frames later were refused and the recovery
after the dsp reset came a second late. No step starts now while a host arm is armed.

Each new check was seen to fail on a bad input: the recovery compare with a model step
one sample short (64,897 failures in `recover_outage`), the block length check on a log
of `recover_resets` whose refused write was edited to read as accepted, and the epoch
sweep with one predict record removed.

| Check | Result |
|---|---|
| model tests | 16 passed |
| config_resets | 96,896 samples and 371 records equal the model, recoveries at 4 and 7 |
| resets | switches at 2, 4, 5 and 7, STATUS 0x60 at second 6 |
| recover_arms | 37,376 samples, host arm replaces the recovery at 3, queued host arm switches at 5 after the recovery at 4 |
| staged_reset | 32,768 samples, the host table staged before a dsp reset does not switch in, the kept table does at 3 |
| recover_outage | 72,064 samples and 293 records, recoveries at 4, 8 and 12, selection arm for 3 taken at 5 |
| recover_resets | 70,912 samples and 320 records, recoveries at 3, 6, 8 and 10, disagreeing block write refused |
| epoch_race | 25 trials, 11 switched all 64 slots (flag up to 2 cycles before the first epoch word), 14 none |
| spec-lanes early, main, arm, race, resets | passed, resets with recoveries at 5 and 8 from the specification's step formula |
| decimator reset runs | STATUS reads the requested D after the release (0x1 read on the previous unit) |

Not checked: a reference outage whose release falls between ctrl cycle D - 2,048 and
the point where staging can no longer finish (it makes the next epoch or not depending
on the staging time), offsets carried over a chan reset alone, the top-level testbench
on these sources, and the production second.

## Top-level cases on these sources

The top-level testbench and model belong to the top-level tests. Some of their cases
were run from this branch to see the effect of the changes, each with
`tb/top/run.py` on a simulator built as `make top-sim` builds it but with three jobs.

| Case | Sources | Result |
|---|---|---|
| basic | ef9320d | passed, 415 packets equal to the model |
| resets | ef9320d | packets failed: 76 packets valid where the model has them invalid, none the other way; every other check passed |
| recover_dsp_reset | dd4186d | recovered passed (valid from the epoch after the reset); packets failed on 87 packets valid where the model has them invalid |
| recover_reference | dd4186d | recovered passed (valid from the epoch after each of 2 resets); packets failed on 330 packets of the same kind |
| recover_resets | dd4186d | packets failed as above; recovered failed on converter 0 to 3 invalid after the cap0 to cap3 resets at 2.20 to 2.65 s, which the check counts from the mem reset's epoch and which only the next 1PPS realigns |
| selection_outage | b0708ff | recovered passed; access failed on the selection effect second, 1004 read against 1001, because the case expects the arm to be dropped while this unit takes it at the next decision point; packets failed as above |
| tracking_loop | b0708ff | passed: 72 reports and 140 tracking records equal to the model, both carriers pulled from about 20 bins to 0 |

The packet failures all come from samples that the lanes now recover without a host
arm, which the top-level model does not model yet. tracking_loop runs with the block
length taken from the detector and the update and record stages in `olr_top`. The
scheduler's armed flag was changed to a flip-flop (8e376f1) after these runs.

## Block boundary from registers and offsets in block RAM

Two changes to `dechirp_lane`. In b58acaa the first frame, position 0 and last frame of
a word are compared in the second register before cycle 0 and the block count keeps a
registered zero flag, so the block boundary decision into the pending flags is one LUT
deep (run 20 of the run record top-pnr had it at eleven LUT levels, 15.81 ns). After
it, the loop offsets and tags (116 bits) and the update mailbox (92 bits) moved from
distributed RAM (104 LUT RAM slices a lane) into seven DP16KD a lane, read a cycle ahead
at the position of the ahead word, with a write in the cycle of the read forwarded.

`flow/lane_memory_diff.sh <commit> <folder>` takes `rtl/lane/dechirp_lane.sv` at a
commit from the history, renames it `dechirp_lane_ref`, and runs both lanes on the same
random stimulus in `tb/lane/lane_memory_diff_tb.sv` (word stream with gaps and jumps,
staging, switches, stream losses, block lengths of 0 to 3 frames, an update on 15% of
cycles at a random slot with numbers 0 to 2), comparing every output in every cycle.
It fails if any cycle differs, or if no update was applied, none discarded, no read
forwarded or no record written.

| Check | Sources | Result |
|---|---|---|
| lane_memory_diff against 877164d (both changes) | working tree of the block RAM change | seeds 1, 2, 3: 300,000 cycles each, about 225,000 words, 435 to 459 jumps, 1,386 to 1,391 updates applied, 36,419 to 36,671 discarded, 2,295 to 2,370 forwarded reads, no cycle differs |
| lane_memory_diff against b58acaa (block RAM change alone) | the same | seeds 1, 2, 3: no cycle differs |
| the same with the mailbox forwarding removed | spoiled copy, not kept | fails: cycles 14, 22, 58 and on differ |
| test-lanes, test-spec-lanes | b58acaa and the block RAM change | pass |
| lane out of context, 100 MHz (`make ooc-lanes` steps for the dechirp lane) | block RAM change | 122.73 MHz on seed 1 and 127.57 on seed 2 (was 109.3 on seed 1, f269d50); slowest path the staging write address into the state RAM; 2,044 TRELLIS_COMB, 2,294 flip-flops, 13 DP16KD, no LUT RAM |

## Selection cancel at the decision and predict arms at the second step

Sources: eb27dc5 with `lane_selector` and `predict_scheduler` changed. Commands:
`make test-lanes test-spec-lanes lint`, the model tests, and the
out-of-context steps of `make ooc-lanes` for the selector and the scheduler at seeds 1
and 2.

A selection cancel that reached the selector in the chan cycle of the decision point
was accepted and cleared the armed bit, while the switch was decided in the same cycle:
the cancel checked the `decided` register, which rose only at the end of that cycle.
The switch then went ahead, and until it came the next table and a new arm were open
to the host. A new arm moved the table switch to its own second while the lanes
switched at the first. The cancel now also needs the decision not to be taken in its
cycle, so a cancel in that cycle is refused and the switch happens as armed. The
decision is taken from a register in the cycle after subband 0 of frame F - 1 reaches
the selector, and it reads `decide_due` and `decide_late`, registered from the armed
second difference. This keeps the 21-bit frame compare of the subband port out of the
cancel, the armed flag and the register response.

The same pipeline held a second fault. `decide_ahead` is registered from the armed
second, so for one cycle after an arm it still held the previous arm's difference,
which is 0 or negative once that arm has switched. An arm for two seconds ahead that
reached the selector in the cycle before a decision point was taken there as late and
switched one second early with the taken-late bit. Both flags are now held low until
the selector has been armed for two cycles, which also covers a cancel and a new arm
on consecutive cycles.

In the scheduler the cycle count returned to 0 one ctrl cycle after `tod_second`
stepped, so the first cycle of each second paired the new second with the last count
of the old one. An arm for the next second was refused there, and a host arm for the
second after next that was still staging at the step ended as staging late. The count
now reads 0 in the cycle of the step and 1 in the next. The arm limit and the flag
deadline therefore fall one ctrl cycle earlier after the step than before, which is
where the specification puts them.

A standalone testbench (kept in the build folder only) drove each unit around the
decision point and the step. On eb27dc5 it showed all three faults, and on the changed
sources none.

| Stimulus | eb27dc5 | Changed sources |
|---|---|---|
| Cancel in the decision cycle | accepted, status 0x12, table write accepted, switch at the armed second | refused, status 0x13, table write refused, switch at the armed second |
| Arm for S+2 one cycle before the decision point of S+1 | switched at S+1, taken-late bit set | switched at S+2 |
| Cancel, then an arm for S+3 on the next cycle, before a decision point | switch decided for S+3 at once (status 0x13) | armed, not decided, switch at S+3 |
| Arm for the next second in the step cycle | refused, status bit 2 | accepted |
| Arm for S+2 written 100, 500 or 900 ctrl cycles before the step | staging late (status 0x08) | still staging, then armed |
| 0x003 read in the step cycle | 7,999 | 0 |

The checks run on the changed sources are listed below.

| Check | Result |
|---|---|
| lint-lanes, `make lint` | clean |
| model tests | 16 passed |
| test-lanes, 14 cases | all pass, cancel_race accepted up to -1 and refused from 0 chan cycles of the decision-point word on the port, arm_second_start passes |
| test-spec-lanes early, main, resets | pass, corrupted predicts caught |
| test-spec-lanes arm | fails, 6 checks |
| test-spec-lanes race | cannot run, the arm case writes no staging time |

The arm case times its limit arms from `COUNTER_OFFSET = 1`, the lag of the count
behind the step that the fix removes. Its arm meant for cycle 4,951 meets 4,952 and is
refused, so no table is staged for second 6:

    FAIL  armed flag raised after staging: None ctrl cycles from the accepted arm ...
    FAIL  predict effect second 6: ... read 0x6 expected, 1 differ (first: error 0 read 0x3)

A copy of the script with the offset set to 0, run on the same simulator, passed both
cases (limit arms at 4,952 and 4,954 refused, 4,951 accepted, staging 905 ctrl cycles,
race transition at the decision point). The committed script was not changed, and the
arm and race cases stay failed until its offset is.

The out-of-context figures before and after are given below. Both were made in the same
session with the same tools.

| Unit | Sources | Seed 1 (MHz) | Seed 2 (MHz) | Target | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| lane_selector | eb27dc5 | 150.44 | 146.91 | 133 | 684 | 97 | 949 |
| lane_selector | changed | 148.48 | 153.12 | 133 | 703 | 97 | 953 |
| predict_scheduler | eb27dc5 | 82.80 | 82.43 | 67 | 1,654 | 344 | 849 |
| predict_scheduler | changed | 84.03 | 82.77 | 67 | 1,648 | 344 | 849 |

After the change the selector is limited by the register read of the selection tables
(request address, LUT RAM, read multiplexer, 6.74 ns at seed 1). The scheduler is still
limited by the kept-table step. A cancel gated by the decision without the registered
decision point reached 146.5 and 140.4 MHz, with its worst path from the request register
through the cancel logic into the response, so it was not kept. Out of context the subband port is not timed. The
selector was therefore also placed behind a register on every input, at eight seeds.
Before the change the range was 142.5 to 151.9 MHz, and after it 132.6 to 158.0 MHz,
with seed 2 below the target by 0.02 ns. Its path runs from the subband word through
`frame_complete` and `switch_now` to `decided`, and seed 1 (138.8 MHz) ends in the same
`switch_now` compare. The change leaves `frame_complete` and `switch_now` as they were,
and the logic in front of `decided` is shallower than before.

Not run: the whole-design route, so the effect on the chan figure is not known, and
the dechirp lane out of context and `flow/lane_memory_diff.sh`, since `dechirp_lane.sv`
did not change. The production second was not simulated.

### On 32ad263

`make test-lanes test-spec-lanes` on the simulation builds of 32ad263, whose
tb/spec_lanes script counts ctrl cycles from 0 in the cycle in which the second steps
(COUNTER_OFFSET 0): every lanes case passes, cancel_race and arm_second_start among
them, and every datasheet case passes, arm and race included.

```
tests/cases/lanes/arm_second_start.case: PASS
tests/cases/lanes/cancel_race.case: PASS
case arm: passed
case race: passed
```

With the offset still at 1, the arm case failed on six checks (its arm meant for cycle
4,951 landed on 4,952 and was refused) and race could not run. That run is the reason
for the change of the script.

## Switches and block grid on output time

The decimators label lane frame f as output time f - CHANNELIZER_DELAY (1 in `olr_top`),
and the detector counts its blocks on those labels. The lanes took switches and counted
block boundaries from frame 0 of each second, one frame earlier. At D = 1, where the
decimators pass every word through, each switch and each applied update therefore
landed on the last sample of a detector block. The detector found two tags in that
block and dropped it: the partial block before every switch, and the block in which
every update was applied.

The lanes and the selector now take CHANNELIZER_DELAY as a parameter, which `olr_top`
sets once for them and the decimators. Predict and selection switches, the loaded flag
and the block grid start at the word of frame CHANNELIZER_DELAY, and frame 0 stays the
first frame of the sequence check. The late flip after an unseen decision point is
sampled two cycles after the epoch word instead of one cycle before it. The lane hands
lane control a registered epoch word and its second, and lane control registers both
again before the second compares and the flip enable. The switch comes a frame after
the epoch word, so the delay costs nothing, and the path of run 35 of the run record
top-pnr (twelve LUT levels from lane 0's look-ahead word into a clock enable) loses the
position and frame compares of the look-ahead word and now ends its long route at a
flip-flop. The design was not placed again, so the gain is not measured. The model
(`dechirp.Lane`, `selector.Selector`, `top.data_path`, `stream.py`, `carrier.chain`)
follows the same rule, with the delay read from `olr_top`.

The closed loop of `carrier.chain` (channelizer, lane, decimator and detector, four
seconds, N = 256, P = 1, a carrier 3.3 bins off its first predict, a predict switch at
the third second) gives the DROPPED counts below. At D = 2 and 4 every block outcome is
the same as before except the first block of the run, which now holds frame 0 of the
first second ahead of the first flip and straddles.

| D | DROPPED before | DROPPED after | Reports before | Reports after |
|---|---|---|---|---|
| 1 | 19 | 0 | 20 | 20 |
| 2 | 6 | 7 | 7 | 6 |
| 4 | 3 | 4 | 5 | 4 |

At D = 1 the drops before were blocks 1, 3, 5, 7 and 9 of every second, each the block
in which the update from the block before it was applied at its last sample. After the
change the update applies at the first sample of the next block, and the block between
is skipped under the latest update's tag.

The results on the changed sources (91fd034) are below.

| Check | Result |
|---|---|
| `make lint` | clean |
| `make test-lanes` | 14 cases pass. epoch_race: 25 trials, 12 switched all 64 slots on the switch frame (up to -1 cycle of the epoch word), 13 none. Sample counts after resets are 64 to 256 lower than before, because the compare now leaves out frame 0 of the switch second as well |
| model tests (`cd model && python3 -m pytest -q`) | 291 passed |
| `make test-spec-lanes` | 5 cases pass and the corrupted predicts are caught. race: 67 of 131 trials switched, 64 missed, last taken +0 ns, first missed +10 ns, the same figures as on 3fc671a |
| tracking_loop (top level) | passed. 105 packets, 78 reports (42 above and 36 below threshold) and 140 records equal to the model. On 3fc671a the case passed with 72 reports (38 above and 34 below) |
| tracking_driver_tones (top level) | passed, with the same counts as tracking_loop |
| tracking_loop with `--corrupt` | fails on epochs, access, packets, reports, tracking, pull_in and staged_update |
| basic, resets (top level) | passed |

The selector's switch-frame compare was then registered (68d5d45). On those sources
`make test-lanes` and `make test-spec-lanes` passed with the figures above, and the
top-level cases tracking_loop, tracking_driver_tones, dr8_timestamps, dr4_invalid,
frequency_offset, dr1_phases, clock_drop and dr11_dead_domain passed on a new
simulation build, so with basic and resets on 91fd034 every CI case of the top level
passed, tracking_loop and
tracking_driver_tones again with 105 packets, 78 reports and 140 records.

The compare of the changed sources, run on the record of tracking_loop from 3fc671a,
fails on packets (8,504 problems), reports (48) and tracking records (141, the first
a predict switch at frame 0 that the model has at frame 1), so the top-level
comparison now rejects the old grid.

Each new check was seen to fail on a bad input. The model test
`test_switch_and_update_start_detector_blocks_at_d1` with the lane at a delay of 0
found the tag changes at output 63 of second 0 and outputs 23 and 63 of second 1,
against output 0, 24 and 0 of the next second. The lanes `main` case on a copy whose
dechirp lane switched at frame 0 while the selector switched at frame 1 failed with
65,281 differences.

```
compared 65280 samples from second 2, 234 records, 96 updates applied, 7 discarded
tests/cases/lanes/main.case: FAIL (65281)
```

Not run: the whole-design synthesis and route, so the dsp path of run 35 is not
measured again, `flow/lane_memory_diff.sh` against a reference from before this change
(it switches on frame 0 and has other ports), the top-level cases outside CI (the
recovery, late-reset, tx-reset and D = 2, 4 and 100 timestamp cases among them) and the
production second. The
top-level case of the fault itself (one slot, N = 256, P = 1, CONTROL 3, a selection and
predict switch, DROPPED read) is written separately from the specification and was not
run here.
