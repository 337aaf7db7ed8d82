# Changes of D and switches at D = 1 (top level and decimator unit, Verilator)

Run: the top-level cases decimation_change_4_to_1, decimation_change_4_to_2,
switch_blocks_d1 and switch_blocks_d1_25_slots on the simulation build of tb_top (2,500
outputs a second), and the decimator unit testbench built with the top level's
channelizer delay of 1, on 3fc671a with the new cases and checks and on the repaired
sources. The repairs are the decimator's job queue of 512 jobs (819091f, the decimator
sources of 5aea528 in run 9 of the decimator timing record), the pacing of bypass
instants (34176e5) and the lanes' switches and block grid on output time (de47207, the
lane sources of 91fd034 in the lanes record, section on switches and block grid on
output time). A top-level case took about 205 to 305 s and a unit run about 5 s.

## Cause and fix: a change of D from 4

At the epoch of a change of D the last jobs of the old D can still be queued in the
decimator lane, and the jobs of the new D queue behind them. With the channelizer delay
of 1 in olr_top the D = 4 instant is queued two frames before the epoch and still has
64 of its 160 engine cycles to run, while D = 1 brings a bypass job for every word, 32
every 48 cycles. The queue held 32 jobs and dropped a job when it was full. At the top
level decimation_change_4_to_1 read OVERFLOWS 0x13, and the recorder, which takes a
bank's second and index from lane 0's position-0 word, packed instant 617 of second
1001 a second time, under a header of D = 1 and with samples that differ from the
model's. From 4 to 2 OVERFLOWS read 0x0b and instant 1,244 of the new D was never
recorded.

The queue now holds 512 jobs in three DP16KD per lane, which the bound in the section on
resources of the decimator specification shows cannot fill. With the queue alone
decimation_change_4_to_2 passed, but decimation_change_4_to_1 still failed on the
recorder. The D = 1 instants that had waited behind the old jobs then ran one job a
cycle, an instant every 32 cycles, and the packer needs up to 48 cycles an instant at
D = 1. OVERRUNS read 6, instants 2,499, 0, 1, 2 and 3 each left in a packet of one instant
with the discontinuity flag, and instants 2,499 and 0 reached the recorder 0.43 us
apart. The first job of a bypass instant now starts no sooner than 48 cycles after that
of the instant before, so the wait stays as a fixed latency (34176e5). With both changes
the case passes.

## Cause and fix: switches and updates at D = 1

The decimators label lane frame f as output time f - CHANNELIZER_DELAY (1 in olr_top),
and the detector counts its blocks on those labels. The lanes took switches and counted
block boundaries from frame 0 of each second, one frame earlier. At D = 1 every switch
and every applied update therefore fell on the last sample of a detector block, which
the detector dropped for holding two tags. The reference model made the same one-frame
error, so on 3fc671a the reports and tracking checks passed, and only DROPPED and the
new switch_reports check showed the fault. The lanes and the selector now take
CHANNELIZER_DELAY from olr_top and start switches and the block grid at that frame, and
the model follows (de47207).

The switch cases first failed on the lane repair for a reason of their own. DROPPED
read 0, but the update posted by the last whole block of second 1 was still in flight
at the partial block after it, which the detector then skips by the rule for the latest
update's tag, so switch_reports found no report of that block. The cases now fade their
carriers from 1.815 to 1.926 s, and that block posts nothing.

## Results

Some lines from the reports on 3fc671a, and one on the queue alone, are given below.

```
unit, 4 to 1               OVERFLOWS reads [12]
decimation_change_4_to_1   packet 80 holds second 1001 index 617 under header D 1, the model gives it at D 4
decimation_change_4_to_2   second 1001 index 1244 not recorded
switch_blocks_d1           slot 2: no report of the partial block at second 1001 index 2304
4 to 1, queue alone        bus b006 read 00000006
```

The verdicts before and after the repairs are listed below.

| Case | 3fc671a | Repaired |
|---|---|---|
| Unit, D from 4 and 20 to 1, 2 and 10 (6 runs of sim-decimator) | all fail; 4 to 1: OVERFLOWS 12, lane 0 delivers instant 2,499 without positions 27, 29 and 30 | queue (819091f): all pass |
| `make changes-decimator` (110 changes) | those 6 fail, 104 pass | queue (819091f): none fails |
| decimation_change_4_to_1 | fails: OVERFLOWS 0x13; instant 617 of second 1001 appears twice, the second time under header D 1 with other samples; OVERRUNS 5 | queue (819091f): fails, OVERRUNS 6, instants 2,499 and 0 to 3 each in a packet of one instant, packets otherwise equal (4,230 instants); queue and pacing (34176e5): passes, 50 packets, 4,225 instants, 50,700 slot samples equal to the model |
| decimation_change_4_to_2 | fails: OVERFLOWS 0x0b; instant 1,244 not recorded | queue (819091f): passes; 34176e5: passes, 20 packets, 2,610 instants, 39,150 slot samples equal |
| switch_blocks_d1 | fails: DROPPED 0x9; no report of the partial block at second 1001 index 2304 | lanes (de47207): passes, DROPPED 0, 16 reports equal to the model (15 above and 1 below threshold) |
| switch_blocks_d1_25_slots | fails: DROPPED 0xe1 (225); the same partial-block failure in all 25 slots | lanes (de47207): passes, 400 reports equal to the model |

With the stricter packets check, basic, resets and cover_decimation_4 still pass on
3fc671a. tracking_loop passes on 3fc671a and with the decimator and lane repairs
together. The model tests of tests/test_top.py pass (76). With spoiled expectations
switch_blocks_d1 and decimation_change_4_to_2 fail, as they must. `make test-decimator`
passes on 34176e5, the six changes of D included.

## Weaknesses

- switch_reports is not spoiled by the self-check, and has been seen to fail only on
  3fc671a.
- The fade window of the switch cases is tied to the simulation build, 2,500 outputs a
  second at N = 256.
- The model refuses a change to a larger D, whose labels would name instants of both D,
  so those changes are covered by the decimator unit testbench alone. The streamed model
  refuses every change of D.
- The reset allowances, the rates and half_point checks and the detector settings take
  the D configured at the start.
- The stricter packets check was run on four existing cases only.
- At the unit testbench's own channelizer delay of 3 the decimator fault does not show,
  which is why the change runs use a build at the top level's delay.

## Not run

The two switch cases on 34176e5, whose lane RTL is that of de47207. `make
changes-decimator` did run on 34176e5 afterwards: `0 changes of D failed` of 110. No case changes D at the production second, and no
top-level case changes to a larger D. The repaired image was not placed and routed for
this record. The figures are those of the runs' own reports, and none was repeated for
this record.
