# Full-length run speed

The full-length case full_rates runs the whole design at the production second
(SAMPLES_PER_SECOND = 200,000,000, FFT_LOG2_MAX = 13) with four converters at
200 Msps, every clock domain and the two SRAMs behind their board delays. The build of
`make top-full` ran at about 15 us of simulated time per second (runs/top-full-rates), so
the 1.09 s of the case needed about 20 hours. The whole stretch within a working session,
under 2.5 hours, needs 121 us/s, eight times the old figure.

All figures below come from builds of the RTL of fcd7e5d, Verilator 5.046, on the shared 15-core machine at a load
of 25 to 33.

## 1. Where the time went

A profile of the old build (`perf record` for 30 s, from about 0.2 ms of simulated time,
before the SRAMs start) gives:

```
18.47%  Vtb_top___024root___eval_triggers_vec__act
16.81%  Vtb_top___024root___eval_act
 6.50%  VlTriggerScheduler::resume
 5.57%  Vtb_top___024root___eval_nba
 4.17%  VlTriggerScheduler::moveToResumeQueue
 0.3 to 0.4% each, 24 processes   DELAYF transport queue (tb/ecp5/DELAYF.v)
```

Summed by kind, the trigger computation and the act region took 47%, the coroutine
scheduler 23%, the testbench and model processes 13% (8% in the 24 DELAYF queues) and the
design's register updates 9%. The act region is mostly the 986 pre-assignments of the
design's non-blocking writes, each behind a trigger test, and the trigger function
evaluates over 350 edges and wait conditions, most of them asynchronous resets. Both
run in full on every evaluation pass, whatever changed, so the cost of a run is the
number of time steps times the passes per step. Uprobes on the model's time-step and pass functions counted
them over one millisecond with the SRAMs busy:

| Build | Time steps per 10 ns | Passes per step |
|---|---|---|
| Old, 14 to 15 ms | 46.5 | 4.81 |
| Capture models only, 7 to 8 ms | 32.1 | 4.73 |

The four pair clocks alone make 16 steps per 10 ns. Each DELAYF output moved its pin's
edges by the trained delay (about 50 taps, 1.25 ns), which added 16 more, and the SRAM
board and SRAM model added seven steps per 7.5 ns cycle (SRAM clock edges behind the
trace, the SRAM's hold and access times, and the return trace).

## 2. Changes

The full-length build takes five models from `tb/top/full` in place of the files of the
same name (mk/top.mk, TOP_FULL_MODELS). Every other build, CI's included, keeps its
inputs unchanged.

* DELAYF and IDDRX2F. DELAYF keeps its taps, CFLAG and the transport delay of every
  change, but only records the changes with their due times. Z follows A undelayed, and
  the IDDRX2F beside it reads the delayed level of its pin (`trim.level_at`) at its own
  ECLK edges. A change with no taps becomes visible only after the gearbox has sampled in
  its own step, as the queue of the tb/ecp5 model does.
* ECLKSYNCB. The capture ties STOP low, so the edge clock is the pair clock itself. A
  STOP high stops the run.
* sram_board and sram_zbt. The board passes the FPGA's pins through, and the SRAM takes
  each clock edge at the FPGA pin, where its inputs hold what reaches the part 4.2 ns
  later. Its read data leaves when it would reach the FPGA (edge + 4.2 + 1.5 + 1.65 ns for
  the complemented data and edge + 4.2 + 4.2 + 1.65 ns for the word), and an idle part
  schedules no release. The FPGA's bus therefore carries the same waveform with two time
  steps per cycle instead of seven.
* The full-case rule runs the model with its heap on transparent huge pages
  (`GLIBC_TUNABLES=glibc.malloc.hugetlb=1`).

Every clock keeps its generator and its edges (the PLL model, the converter drivers with
their wander, the PHY clock), so no frequency changes. The converter driver, tb_top and
the PHY model are unchanged. A version of the PHY with one process for both receive
clocks gave the same clocks in a unit comparison but was left out, so that the CI build
keeps its inputs.

## 3. Checks of the replacement models

`make top-full-models`, which `top-full` runs first, builds each replaced model under a
new name beside its full-build version and compares them:

```
gearbox_check: 800000 words compared, 0 mismatches
gearbox_check: PASS
sram_check: 2400000 samples, 8835 reads, 8904 writes, 2628 turnaround flags, 0 mismatches
sram_check: PASS
```

gearbox_check drives four pins (no skew, 0.3 ns and 1.25 ns) on a wandering pair clock
with random tap moves, reloads and sweeps to both ends, and compares the words and CFLAG
on every SCLK edge. sram_check drives random reads, writes, bursts and stray bus drives
and compares the FPGA's bus every 125 ps, then the array and the counters. Each check
failed on a planted fault:

| Fault | Result |
|---|---|
| DELAYF change with no taps sampled in its own step | 151,446 word mismatches |
| Return trace 1.6 ns instead of 1.65 ns | 8,768 bus mismatches |
| SRAM never releases the bus | 201,690 bus mismatches |

The whole design was compared on the case itself. The event log and the PHY output of
the full-build models are identical to those of the old build through 17 ms (151 event
lines with every SRAM count, 1,223 frames, all good), a stretch that holds the capture
training, the bus configuration, the recorder's packets and the first SRAM A and B reads
(260,900 and 60 reads at 17 ms). The build of `make top-full` itself gave the same event
log and frames as the old build through 9 ms in the side-by-side run of section 4.

## 4. Speed

The old and new builds of `make top-full` ran side by side from 23:50 at a machine load
of about 30, and each millisecond of simulated time was timed from the SRAM counts in
the event log. The steps between were timed alone, on the
8 to 14 ms stretch where both SRAMs are busy, at loads of 25 to 33, so their ratios carry
about 20% of load noise.

| Build | Stretch | Wall time | Simulated per second | Against old |
|---|---|---|---|---|
| Old, tb/ecp5 models | 2 to 9 ms, side by side | 497.6 s | 14.1 us/s | 1.00 |
| New, `build/full-h/top/obj_full` | 2 to 9 ms, side by side | 223.9 s | 31.3 us/s | 2.22 |
| New, same run | 2 to 19 ms | 571.2 s | 29.8 us/s | |
| Old, alone | 8 to 14 ms | 423.1 s | 14.2 us/s | 1.00 |
| Capture models only | 8 to 14 ms | 283.3 s | 21.2 us/s | 1.49 |
| Capture and SRAM models | 8 to 14 ms | 170.0 s | 35.3 us/s | 2.49 |
| Same, with huge pages and a profile-guided C++ build | 8 to 14 ms | 168.6 s | 35.6 us/s | 2.51 |

Huge pages alone were timed on the capture-models build, two runs side by side over
578 s: 24.3 us/s without and 25.7 us/s with them. The profile-guided build (trained on
the first 7 ms of the case) showed no gain beyond that noise and was left out of the
make rule.

## 5. Not met and not run

* The target is not met. The new build runs at about 30 us/s (2.2 times the old one on
  the same stretch), so the 1.09 s of full_rates would take about 10 hours on this machine
  at its load of the day, against 2.5 hours asked. A whole run on this build is
  recorded in runs/top-full-rates. Until one ends, the rates and pull_in checks of the
  case have not passed.
* What remains is Verilator's cost per evaluation pass, which the design's own triggers
  set (over 350 triggers and 986 pre-assignments tested on every pass), times about
  4.7 passes per time step. The time steps left are the clock edges themselves: 16 per
  10 ns from the four pair clocks, whose wander keeps them apart, and about 9 from the
  design's PLL outputs. Eight times the old speed would need about six steps per 10 ns
  at the same cost per step.
* Not tried: a converter front end that drops the pair clocks' falling edges (the pins
  would no longer carry the 200 MHz clock), a build without timing support driven from
  C++ (it would remove the coroutine scheduler, about 15% of the time, but needs the
  timed testbench rewritten) and threads, which ran 25 times slower in the earlier run.
* `make test-top`: its steps (top-lint, the model tests, the nine CI cases two at a time,
  top-selfcheck) passed in `build/full-h` after the change, 69 model tests and nine of
  nine cases, each case failing on spoiled expectations as it must. The CI build's inputs
  and flags are those of 3aa67bb (mk/top.mk's TOP_TB_INPUTS is unchanged and no file
  was added in tb/top itself), so the run before the change, on the same binary, was not
  repeated.
* The oscillator delay in tb_top, 20,000.26 ps for 13 ppm, rounds to 20,000 ps at the
  1 ps precision, so the local oscillator of every top-level case runs at exactly
  25 MHz. This is unchanged here and was not investigated further.
