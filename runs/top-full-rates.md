# Full-length rate run, full_rates case

Run: `nice make TOP_BUILD_JOBS=3 top-full`, started at 19:01 on commit e6bb7cc, whose
design is that of 830b04d. The testbench is built with SAMPLES_PER_SECOND = 200,000,000
and FFT_LOG2_MAX = 13 (`build/top/obj_full`). The figures below come from
`tb/top/compare.py --rates build/top/full/full_rates`, which reads the run while it is
still writing and leaves out a last line without its newline.

The case drives four converters at 200 Msps with tones and noise, selects 64 subbands
(slot g is subband g of converter g mod 4), records 24 slots at 8 bits, which is 600 Mb/s
of payload at D = 1, and feeds 25 slots into the detector at N = 8,192, which is
39.06 Msps against the 40 Msps limit. Slots 2 and 3 carry the acceptance carriers of
tracking_loop at this FFT length, swept at 100 Hz/s and started 20.3 and 20.7 bins off
their predicts. The production build keeps the control port quiet for 4 s after
power-up, so the host settings go over the register bus at 150 us, and the predict and
selection arms for second 1 at 0.2 s. The SRAM transfers are counted at the balls every
millisecond.

## How far it ran

At 22:23 UTC the run had simulated 186.0 ms (the last SRAM count) in 202 minutes of wall time, 15.3 us of simulated time per second, with the machine shared at a load of about 30. The end line at 1.09 s would need about 20 hours in all at that speed.

The requirement is a stretch that holds one whole second with an epoch on each side,
which needs 1.01 s of simulated time at least, and the acceptance carriers need the
predict switch at 1.0 s and about 40 ms more. At that speed neither is reached in a
working session, so the rates check and the pull-in check of the case were not reached
and are not passed. The run was stopped by hand at 22:24, after these figures were taken,
to free its core on the shared machine.

## Rates over the stretch

The figures over the stretch it reached are listed below. The payload counts the sample
packets that left within the stretch, and the detector rate counts SRAM A writes from
the detector's first block boundary after its restart (5.6 ms).

| Figure | Measured | Asked by the settings |
|---|---|---|
| Stretch, after the first 1PPS | 0.0026 to 0.1856 s (183.0 ms) | at least one whole second |
| Sample packets | 13616 | |
| Payload | 600.00 Mb/s | 600.00 Mb/s |
| Missing sequence numbers | 0 | 0 |
| Missing instants | 0 | 0 |
| Packets flagged discontinuous or lost | 0 | 0 |
| Detector input (SRAM A writes), from 0.0056 s | 39.062 Msps | 39.062 Msps, limit 40 |
| SRAM A reads | 38.337 Msps | |
| SRAM A load | 58% of 133.33 MHz | about 60% |
| SRAM B writes and reads | 38.291 and 0.009 Msps | |
| SRAM B load | 29% of 133.33 MHz | |

The recorder carried the configured payload with no sequence number, no instant and no
flagged packet missing, and the detector took its whole input into SRAM A at the stated
rate. SRAM A reads lag the writes by one block, because a page is read after it is
handed off. In the first second the data is invalid (the predicts switch in at second
1), so every period is reported invalid and no update is posted. The detector therefore
runs at its full input rate but the tracking loop is not yet closed.

## Not run or not checked

* The stretch holds no whole second, so the rates check was not passed.
* The pull-in at N = 8,192, where the rate half of the loop has a visible effect, was
  not reached. tracking_loop shows the pull-in at N = 256 in CI.
* The tones are made in the converter driver over noise that repeats every 2^22
  samples, so no sample, report or record of this case is compared with the model.
* The run started before main's merge of the lanes, detector and capture changes of
  that evening, so it covers the design of 830b04d.

## A multithreaded build, and where the time goes

The testbench of the full-length case was built twice from the RTL of 7adf1f5 with the
flags of `build/top/obj_full`, once as it is and once with `--threads 8`, and both ran
full_rates side by side for six minutes on a machine loaded with eight other
simulations. The single-threaded build reached 4.0 ms of simulated time, the
multithreaded one 0.157 ms while using four to five cores, so threads make the run about
25 times slower and were not pursued.

A profile of the single-threaded run (`perf record` for 30 s, 14,977 samples) puts most
of the time in Verilator's scheduling of the timed testbench, not in the design's logic:

```
18.27%  Vtb_top___024root___eval_triggers_vec__act
16.02%  Vtb_top___024root___eval_act
 6.74%  VlTriggerScheduler::resume
 4.65%  Vtb_top___024root___eval_nba
 4.24%  VlTriggerScheduler::moveToResumeQueue
 3.51%  std::vector<VlCoroutineHandle>::emplace_back (two entries)
 2.10%  VlCoroutineHandle::resume
```

The register updates of the whole design (eval_nba) take under 5%. The rest is spent
computing triggers and resuming delay processes at every time step, and the steps are
many because the four converter drivers, each with its own clock wander and frame phase,
the DELAYF tap delays of every capture input and the SRAM board delays put their edges at
different instants. Threads add a synchronization at each step, which explains their
loss. A faster run would need fewer distinct time steps, which means converter clocks on
a common grid and no tap delay model, and so a testbench that no longer shows the
capture at its real timing. That was not done.

## On 7adf1f5 and on 32ad263

`make top-full` ran again on the RTL of 7adf1f5 from 16:35 and was stopped at 18:48 for
the fixes of 32ad263, after 114.6 ms of simulated time. It was started again on 32ad263
at 18:50; at 21:08 it had reached 121.6 ms (about 14.7 us of simulated time per second,
on a machine shared with up to eight routes and the other simulations). The figures
below are those of the 32ad263 run over its stretch; the 7adf1f5 run gave the same rates
over its 112 ms (600.0 Mb/s, no sequence or instant missing, 39.06 Msps into SRAM A).

| Figure | Measured | Asked |
|---|---|---|
| Stretch, after the first 1PPS | 0.0026 to 0.1216 s (119 ms) | at least one whole second |
| Sample packets | 8,854 | |
| Payload | 599.99 Mb/s | 600.00 Mb/s |
| Missing sequence numbers, instants, flagged packets | 0, 0, 0 | 0 |
| Detector input (SRAM A writes), from 0.0056 s | 39.062 Msps | 39.062 Msps, limit 40 |
| SRAM A load, SRAM B load | 58%, 28% of 133.33 MHz | |

At 21:47 it had reached 162.6 ms (11,904 sample packets, 599.96 Mb/s, still nothing
missing or flagged, 39.062 Msps into SRAM A). The run was still going when this record
was written, and no whole second, epoch on each side or pull-in at N = 8,192 was
reached, so the case's rates and pull_in checks have not passed.

## On fac9795, the faster build

`nice make BUILD=build/full28 TOP_BUILD_JOBS=4 top-full` on fac9795 (RTL of fcd7e5d, the
full-length models of runs/top-full-speed) passed `top-full-models` and started the case
at 00:11. At 03:41 it had reached 424.6 ms, about 34 us of simulated time per second of
wall time on a machine shared with up to eight routes, twice the speed of the runs above.

| Figure | Measured | Asked |
|---|---|---|
| Stretch, after the first 1PPS | 0.0026 to 0.4246 s (422 ms) | at least one whole second |
| Sample packets | 31,398 | |
| Payload | 599.99 Mb/s | 600.00 Mb/s |
| Missing sequence numbers, instants, flagged packets | 0, 0, 0 | 0 |
| Detector input (SRAM A writes), from 0.0056 s | 39.062 Msps | 39.062 Msps, limit 40 |
| SRAM A load, SRAM B load | 58%, 29% of 133.33 MHz | |

No whole second, epoch on each side or pull-in at N = 8,192 was reached, so the case's
rates and pull_in checks have not passed. At this speed the 1.09 s of the case need
about nine hours, more than a working session, and the run ends with the session.

## Coherent converter clocks

In a station the four converters are clocked from the station's frequency standard, so
their sample clocks are coherent. full_rates had given each converter 1.5 ns of phase
wander at its own phase, which put the four pair clocks' edges at different instants.
The case now runs them without wander (d5fa432), so their edges fall together and the
time steps per 10 ns drop. Wander stays in every other top-level case, the nine CI
cases among them, and board skew in basic, dr1_phases and gate_smoke.

The full-length build of fac9795 ran the case both ways side by side for four minutes
from 04:10, from the same start, on a machine loaded with four placements:

| Case | Simulated time reached, 04:14:44 to 04:18:44 | Speed |
|---|---|---|
| full_rates with wander (as before) | 8 to 17 ms | 37.5 us/s |
| full_rates, coherent clocks | 14 to 26 ms | 50.0 us/s |

`make BUILD=build/full32 top-full` on d5fa432 (RTL of f4499f2) started at 04:22 and
passed `top-full-models` first. At 05:51 it had reached 294 ms, 55 us/s with four
placements and the 33 cases of sim-full beside it.

At 08:30 it had reached 0.7816 s. `python3 tb/top/compare.py --rates` over the stretch so
far:

| Figure | Measured | Asked |
|---|---|---|
| Stretch, after the first 1PPS | 0.0026 to 0.7816 s (779 ms) | at least one whole second |
| Sample packets | 57,961 | |
| Payload | 599.997 Mb/s | 600.00 Mb/s |
| Missing sequence numbers, instants, flagged packets | 0, 0, 0 | 0 |
| Detector input (SRAM A writes), from 0.0056 s | 39.0625 Msps | 39.0625 Msps, limit 40 |
| SRAM A load, SRAM B load | 58%, 29% of 133.33 MHz | |

The detector's reports were read from the frames at the same point. Every one of them
is marked invalid (word 0 bit 11) with zero sums: 149 periods of each of the 25 slots.
That is the case's plan, not a fault. The host arms the predicts and the selection at
0.2 s for second 1001, the epoch at 1.0026 s, and until the first predict switch every
slot sample carries `valid` low (lanes section of the interface), so each block of
second 1000 is invalid and nothing is summed. The recorder sends those samples all the
same. The pull-in of the case therefore starts at second 1001.

Before that was seen, three short probes ran on the production parameters: the first
32 ms of the case with 25 slots and with slots 2 and 3 alone (OVERRUNS and DROPPED read
0, STATUS 2, running), the two-slot case to 18.5 ms on a build with the CI build's models
(the same reports word for word, at the same instants, which also compares the two
builds over that stretch), and the two-slot case at N = 256 (184 reports, all invalid).
Each of them ends long before second 1001 and so shows only the invalid blocks of
second 1000.

### End of the run

The run ended at 10:01, at 1.0904 s of simulated time, after 5 h 39 min (about 54 us/s
on average). Every check but pull_in passed:

```
PASS   epochs       2 of 2 planned seconds x 4 converters on plan
PASS   frames       81364 record, 4930 report, 0 control, 0 arp, 0 icmp
PASS   rates        0.0026 to 1.0896 s: 80878 packets, payload 600.00 Mb/s, detector 39.062 Msps, SRAM A 57%, SRAM B 28%, no drop
FAIL   pull_in      slot 2: 0 periods below threshold in the fade, 0 posted
```

So the rates hold over a whole production second with an epoch on each side: 600.00
Mb/s of payload with no sequence number, instant or flag missing, and the detector's
39.062 Msps into SRAM A. The pull-in itself happened. Slots 2 and 3 came in at +20.83
and -20.17 bins at 1.0062 s, and every valid period after it was within 0.51 bin:

| Period start | Slot 2 residual | Peak sum | Noise estimate |
|---|---|---|---|
| 1.0062 s | +20.83 | 33,534,530 | |
| 1.0167 to 1.0481 s | 0.00 to +0.01 | about 37,060,000 | |
| 1.0586 s (fade) | +0.44 | 32 | 1 |
| 1.0691 s (fade ends) | -0.50 | 5,520,353 | 1,865 |
| 1.0796 and 1.0901 s | +0.06, -0.01 | 36,578,068, 37,023,665 | |

The check fails because the faded period is not reported below threshold. Its peak sum
is 32 against a noise estimate of 1, a ratio of 32 against the threshold of 16 (THRESHOLD
0x1000), so the period posts an update. The noise of the case (3 LSB at the converter)
reaches the power sums at about one unit per bin: SCALE 0x1FFF halves every FFT stage,
13 at N = 8,192, and the noise floor is lost to rounding, so the ratio test compares
against quantization rather than noise. This cause was read from the report words; it
was not tried with another SCALE. The case needs a SCALE that keeps the noise floor above one
unit at N = 8,192 (fewer halved stages, with the carrier still unsaturated); that was
not run, because a run takes over five hours.

### The cause tried in the model, and the fix

The cause was then tried in the bit-exact FFT (`model/olr/fft.py`) on noise-only blocks
at N = 8,192, applying the detector's rule (noise estimate = sum of powers >> L, below
threshold when 256 x peak < noise x THRESHOLD). The subband level of the converter noise
comes from the channelizer model (`model/olr/channelizer.py`): 3 LSB gives 125 units of
I and Q in a subband, 20 LSB gives 836, and the case's tone of 40 LSB gives 12,184 (the
report's peak of about 37,060,000 is its power with every stage halving).

| Subband noise (I, Q) | SCALE | Peak over noise estimate, ten noise-only blocks |
|---|---|---|
| 125 (case as run) | 0x1FFF | 32, 25, 25, 41, 32, 26, 26, 32, 29, 32 |
| 830 | 0x1FFF | 10.1, 9.9, 8.2, 12.0, 8.6, 9.2, 10.1, 10.5, 8.8, 9.7 |
| 830 | 0x07FF | 9.1, 8.9, 10.1, 9.9, 10.6, 10.7, 10.1, 9.4, 8.7, 9.0 |

At the case's level the model gives the device's figures (peak 25 to 41 over a noise
estimate of 1), so the cause stands: the noise floor is under one unit, and the
rounding of the halving stages (add one, shift), which always rounds half up, leaves a
small bias that gathers near bin 0, where the noise-only slot 4 had its peaks (+0.44,
+0.50 and -0.44 bins). With the noise at 836 units the ratios are 8 to 12, as the
exponential statistics of a noise bin give for the largest of 8,192 (about ln 8,192 = 9),
with either SCALE. Keeping the first two stages unhalved (0x07FF) gave the same
spread, so the case keeps the default SCALE and changes only its converter noise, from
3 to 20 LSB: a station sets its converters so that the noise fills several bits, and
the carrier of 40 LSB is then 59 dB over the noise in its bin with every stage halving,
so the pull-in is unchanged.

`model/tests/test_full_case.py` (model-tests, in CI) reads the case file, takes its
noise, LENGTH_LOG2, THRESHOLD, SCALE and POWER_SHIFT, and asks that eight noise-only
blocks at that level be below threshold (ratios 6.8 to 12.0 with the case at 20 LSB).
With the case set back to 3 LSB it fails (ratios 12.5 to 41.0, seven of eight above
16), and a second test asks that the 3 LSB level fail the rule.

### Run on 5d7b5da, from a clean clone

The full-length group of `make full` in a clean clone of 5d7b5da (build/ empty), beside
the four routes and the simulation group, ran the case with 20 LSB of converter noise
from 12:58 to 19:03, about 6 h 5 min for its 1.09 s (about 50 to 57 us of simulated time
a second). Every check passed:

```
PASS   frames       81178 record, 5116 report, 0 control, 0 arp, 0 icmp
PASS   rates        0.0026 to 1.0896 s: 80878 packets, payload 600.00 Mb/s, detector 39.062 Msps, SRAM A 58%, SRAM B 29%, no drop
PASS   pull_in      slot 2 +20.83 to -0.00 bins, 2 below threshold; slot 3 -20.17 to +0.01 bins, 2 below threshold
full_rates: passed
```

The carriers came in at +20.83 and -20.17 bins, were within 0.01 bin at the third
valid period, gave two periods below threshold each in the fade with no update
posted, and were above threshold again after it.

### Run on ea7c968, from a clean clone, compared with the streamed model

The full-length group of `make full` in a clean clone of ea7c968 (build/ empty), beside
the four routes, the simulation group, `.ci/run` in another clone and further
place-and-route runs, ran the case from 04:25 to 08:15 UTC, about 3 h 50 min for its
1.09 s, with the comparison of runs/top-full-model. Every check passed, the comparison
with the streamed model among them:

```
PASS   frames       81178 record, 5116 report, 0 control, 0 arp, 0 icmp
PASS   rates        0.0026 to 1.0896 s: 80878 packets, payload 600.00 Mb/s, detector 39.062 Msps, SRAM A 58%, SRAM B 29%, no drop
PASS   pull_in      slot 2 +20.83 to -0.00 bins, 2 below threshold; slot 3 -20.17 to +0.01 bins, 2 below threshold
PASS   packets      81100 packets, 1703100 instants, 40874400 slot samples (3374400 of them valid) equal to the model
PASS   reports      5116 reports equal to the model (4741 above and 375 below threshold), periods from second 1000 index 8192
PASS   tracking     78 records equal to the model (14 updates, 1 predict and 63 selection switches)
full_rates: passed
```

Every sample packet, every detector report and every tracking record of the production
second at N = 8,192, with the detector's updates posted into the lanes, equals the
streamed model. `make full` as a whole ended with status 0 after 245 min.

