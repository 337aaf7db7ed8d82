# Full-length case against the model

Until this change the full-length case full_rates checked only `rates pull_in`. Its
converter samples, reports and tracking records were not compared with the model, which
the CI cases do through tb/top/compare.py. It now carries `packets reports tracking` as
well. The whole case has not been run since the change.

## 1. Cause

Two things kept the case from the model. Both were measured, on fd7e18d unless a commit
is named.

The stimulus could not be rebuilt bit for bit. The driver memory holds 2^22 samples
(21 ms), so a longer run repeats it as noise, and the driver added the tones itself with
`$cos` in real arithmetic. It also switched the fades at schedule times, not at sample
numbers. The model read only adc*.hex, which held that noise alone. The driver's formula
was run in C++ (libm `cos`, as Verilator uses) against numpy's for the tone of slot 2 over
20 million samples at two points of the case:

| Stretch | Largest tone difference | Rounded samples that differ |
|---|---|---|
| Samples 0 to 20 M | 7.9e-9 LSB | 0 |
| Samples 200 M to 220 M (second 1) | 1.1e-7 LSB | 3 |

The difference grows with the phase argument, so over the 218 million samples of each
carrier converter some tens of samples would be off by one LSB.

The frame model is too slow and too large for the production second. tb/top/compare.py on
tracking_loop (6,781 frames of 64 slots at N = 256) took 9.7 s and 282 MB, of which the
data path loop took 7.0 s and the channelizer 4.5 s in four processes (cProfile, 1.03 ms
a frame in the loop). Loading the run alone takes 178 MB, so the chain holds about 18.6 KB
a frame in the dictionaries of instants and tags. full_rates has 1,703,156 frames, 251
times as many:

| Model of full_rates | Time | Memory |
|---|---|---|
| Frame model, scaled from tracking_loop | about 27 min | about 32 GB |
| Streamed model, measured (section 3) | 64 s | 841 MB |

32 GB does not fit beside the routes and simulations on the 47 GB machine.

## 2. Fix

The converter driver makes its tones in integers (7a03c8c). The phase of sample
first + m is phase + frequency m + rate m (m - 1) / 2 modulo 2^64. The top 16 bits address a
cosine table of 2^16 entries, scaled to 2^16, that stimulus.py writes into the run
directory as cosine.hex. Levels are in 2^-8 LSB, the sum is rounded half up by 24 bits
and clipped to 8 bits, and fades are sample ranges taken from the case's seconds. The
words go into schedule.txt and plan.json. `stimulus.driver_samples` computes the same
samples with numpy, and a unit test holds it to a plain integer version at the fade edges
and past 2^31 samples. The tones differ from the ideal sweep by under 0.54 LSB. A case
can ask for this path at the CI second with `driver_tones MEMORY`.

The streamed model of model/olr/stream.py (01ec1f4) takes runs whose tones the driver
makes. It works from the lane block starts, the selector's decision frame and the host's
events. Between them it channelizes a block of frames at a time, advances the predict
state of all 64 slots as arrays, mixes only the recorded and detected slots, and writes
them to the detector a block at a time, with the detector's updates posted to the
mailboxes before the next block start. The instants are kept as arrays, and check_packets
compares each packet's payload with them as a whole. It covers D = 1 without resets or
clock outages and reports "not run", which fails, on anything else. Unit tests hold the
channelizer, slot state, mix and detector feed to the frame model's units.

## 3. Results

The figures of this section come from the model of 01ec1f4. The CI cases tracking_loop and basic, and the new tracking_driver_tones (tracking_loop
with driver tones over 2^18 samples of noise, in CI), pass on the final testbench. Both
models agree with the device on tracking_loop and basic:

| Case | Model | Compare time | Memory | Result |
|---|---|---|---|---|
| tracking_loop | frame | 7.9 s | 304 MB | passes, 26,880 slot samples, 72 reports, 140 records |
| tracking_loop | streamed | 1.9 s | 181 MB | passes, same counts |
| basic | streamed | 2.6 s | | passes, 209,160 slot samples |
| tracking_driver_tones | streamed | 2.2 s | | passes, 26,880 slot samples, 72 reports, 140 records |
| full_rates_short | streamed | 5.9 s | 744 MB | passes, 1,124,424 slot samples (none valid), 100 reports |

full_rates_short is the first 30 ms of full_rates on the production build. Its simulation
took 413 s on ecaf32b (73.7 us of simulated time a second, 84.5 us/s in an earlier run of
the same stimulus) beside four routes and a simulation batch, and the noise memory wraps
at 21 ms in it.

tb/top/rehearse.py runs the model side of full_rates without a simulation, with the event
log of full_rates_short extended by the arms at 0.2 s, the epochs of second 1 and the
end line. Only its time and memory are figures of the comparison, because nothing is
compared:

```
stimulus and plan  5.8 s
streamed model     64.0 s for 1703156 instants (140656 with every slot valid), 5136 reports, 78 records
peak memory        841 MB
```

The model's own pull-in agrees with the device's run on 5d7b5da (+20.83 and -20.17 bins at
first, two periods below threshold in the fade each):

```
slot 2 valid 10 ['+20.83', '+0.00', '-0.00', '+0.01', '+0.00', '-3823.00b', '+2802.00b', '+0.43', '-0.46', '+0.07']
slot 3 valid 10 ['-20.17', '+0.00', '+0.01', '+0.00', '+0.00', '-1875.00b', '-1872.00b', '-0.43', '+0.46', '-0.07']
```

Parsing the frames scales from 0.04 s for the 2,331 frames of full_rates_short to about
1.5 s for the 86,000 of the whole case, read by each check. The model side of the next
full_rates run should therefore take one to two minutes and under 1 GB after a
simulation of 3.6 to 6 hours (50 to 85 us/s on this machine).

## 4. Checks seen to fail

Each check was run on a copy of a run directory with one thing spoiled (frame FCS
recomputed), and `compare.py --corrupt` spoiled the model's side.

| Run | Spoiled | Failing check |
|---|---|---|
| tracking_driver_tones | noise word (peak sum low bits) of one report | reports only |
| tracking_driver_tones | one bit of a valid sample in one packet | packets only |
| tracking_driver_tones | phase bit of one tracking record | tracking only |
| tracking_driver_tones | one invalid flag of one packet | packets only |
| tracking_driver_tones | one noise sample of adc2.hex, +1 LSB | packets (2 packets) |
| tracking_driver_tones | `--corrupt` | epochs access packets reports tracking pull_in staged_update |
| full_rates_short | noise word of one report | reports only |
| full_rates_short | one invalid flag of one packet | packets only |
| full_rates_short | one noise sample of adc2.hex | none, every slot is invalid |
| full_rates_short | `--corrupt` | epochs access only |

## 5. Not run, and weak points

* full_rates itself was not run here (about five hours). It ran later with this
  comparison in the clean clone of ea7c968: 81,100 packets, 40,874,400 slot samples,
  5,116 reports and 78 tracking records equal to the model (runs/top-full-rates).
* At the production second every slot is invalid until the predicts switch in at second
  1001, so full_rates_short compares only instants, invalid flags and invalid reports.
  A changed noise sample and a changed invalid-slot sample pass there.
* The rehearsal borrows the event log of the short run, so its figures are the model's
  alone.
* The streamed model covers D = 1 without resets or outages. tracking_loop and basic agree
  on both models, no other CI case was run through the streamed model.
* The steps of `make test-top` were run on dcb87fc with three jobs instead of eight:
  top-lint, the model tests (267 passed), the ten CI cases (all pass) and top-selfcheck
  (each fails on spoiled expectations). sim-full and top-full-models were not run, and
  the effect of the tenth CI case on the CI time was not measured. Its simulation took
  199 s against 211 s for tracking_loop beside it.

## On 255a281, after the merge

The comparison was merged with the RTL of 6345327 (the setting holder). `make sim-full`
passed all 34 top-level cases, tracking_driver_tones among them, and
`make top-full-short` passed full_rates_short on the production build: 2,231 packets,
46,851 instants and 1,124,424 slot samples (none valid, as before second 1001) and 100
reports equal to the model. The whole case full_rates was not run on 255a281; its run
on ea7c968 is in runs/top-full-rates.
