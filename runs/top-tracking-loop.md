# Top-level tracking loop, tracking_loop case

Run: `make -k -j2 TOP_TIMEOUT=3600 build/top/cases/tracking_loop/passed` on the
simulation build (320,000 samples a second, FFT_LOG2_MAX 8) of commit e6bb7cc. The case
ran 2.7 simulated seconds in 5.7 minutes of simulation and 49 s of compare, with the
machine at a load of about 29.

The case closes the loop that the lanes and the detector share. Slots 2 and 3, on lanes
0 and 1, carry carriers swept at 50 kHz/s that start 20.3 and 20.7 bins (N = 256) off
their predicts. The detector runs on slots 0 to 3 with one block per period and posts
its updates. Both carriers fade to nothing from 2.10 to 2.42 s. The host writes a new
predict table at 1.30 s and arms it for second 1002 at 1.316 s, just before the
updates of the period that ends at index 767 are posted.

The compare closes the same loop in the model: every update of the detector model goes
into the mailbox of its slot in the lane model at the page hand-off and applies at the
slot's next block boundary. Its verdicts are below.

```
PASS   packets      105 packets, 6720 instants, 26880 slot samples equal to the model
PASS   reports      72 reports equal to the model (38 above and 34 below threshold), periods from second 1000 index 768
PASS   tracking     140 records equal to the model (12 updates, 65 predict and 63 selection switches)
PASS   pull_in      slot 2 +20.32 to +0.00 bins, 2 below threshold; slot 3 -20.68 to +0.00 bins, 2 below threshold
PASS   staged_update 1 of 14 updates arrived during staging, first at 2516740000 ps
tracking_loop: passed
```

The residuals that the device reported for the two carriers are listed below. Each
update applies two blocks after its period, and the block between waits for it.

| Period start | Slot 2, bins | Slot 3, bins | Note |
|---|---|---|---|
| 1001/0 | +20.316 | -20.684 | first valid period, after the predict switch |
| 1001/512 | +0.004 | +0.004 | |
| 1001/1024 | 0.000 | 0.000 | predict table staged while these updates arrived |
| 1001/1536 | -0.004 | +0.004 | |
| 1001/2048 | +0.012 | -0.004 | |
| 1002/0 | +0.031 | +0.023 | after the switch to the new table |
| 1002/512 | below threshold | below threshold | fade, nothing posted |
| 1002/768 | below threshold | below threshold | fade, nothing posted |
| 1002/1024 | -0.129 | -0.125 | block partly faded, carrier held |

The first run of the case (fade 1.85 to 2.16 s, arm at 1.31 s) passed packets, reports and
pull_in and failed tracking on 63 records. At second 1001 the selection switch and the
predict switch fall on the same sample, and the device sends kind 2 (selection) for the
63 slots whose entry changed, as the lanes section orders the rules. The lane model had
no selection switch, so it gave kind 1. The chain now hands the selector's changed-slot
mask to the lanes at the decision point, and slot 0, whose entry stays the same, is the
one predict switch record. The fade was then moved to cover three whole blocks, and the
arm to 1.316 s, where the staging span holds the update of slot 2 (one of 14 updates).

The same record compared with `--corrupt` fails on epochs, access, packets, reports,
tracking (one phase step), pull_in (first period required in) and staged_update (no
update logged), as it must.

At N = 256 and D = 1 the largest rate step (2^-33 cycle per sample squared) moves a
carrier by 2^-17 bin per block, so the rate half of the loop is compared bit for bit but
has no visible effect. The sweep of 50 kHz/s moves the carrier by 0.04 bin over the
whole run (4.7 ms). The
case is in CI.

## Later designs

The case was run again on each merge of main. The verdicts are listed below.

| Design | Testbench | Verdict |
|---|---|---|
| 2ff8274 (lanes and detector register stages) | bf2683b | passes, the same figures |
| f1cc1ef (lanes recovery, detector reading the partial block) | 400a704 | fails on setup, simulation, packets, reports and tracking |
| f1cc1ef with the lanes' block length taken from the detector | 400a704, `olr_top.sv` changed in a scratch copy only | passes, the same figures, the staged update at 2,516,673,333 ps |

On f1cc1ef, `olr_top` tied the lanes' `block_length` port to 1 and left the detector's
`block_frames` open, while the lanes section gives the detector's N x D. The case's
write of 256 to BLOCK_LANE 0x001 was then refused (`bus 8001 answered error 1, expected
0`), every update applied at the first frame after it arrived (frames 288 and 296 of
second 1001 instead of block boundary 512), and 7,844 slot samples, 16 reports and 17
records differed from the model. The scratch build with the two ports connected passed
every check, and main connected them in the same way in e88ef6c.
