# Capture eye search in the unit testbench

Run: `make test-capture` at commit 1a6dd74, which added the eye search (the run record
follows it). The unit testbench runs with a second of 7,680 samples and a
search window of 4 frame words a tap (`TRAIN_WINDOW`), Verilator 5.046. The `training`
case gives converters 0 to 2 a data eye 0.6 ns narrower than the 2.5 ns bit (random bits
for 0.3 ns either side of every change) and board skews of 0.3, 0.7 and 1.1 ns between the
pair clock and its data and frame. Converter 3 has ideal edges and no skew.

## Results

Every centre is compared with the model (`python3 -m olr.capture`, which sweeps the same
eye analytically and applies the same rules).

| Converter | Skew ns | Centre taps | Model | Width taps | Eye from |
|---|---|---|---|---|---|
| 0 | 0.3 | 38 | 38 | 76 | one transition |
| 1 | 0.7 | 22 | 22 | 76 | one transition |
| 2 | 1.1 | 6 | 6 | 76 | one transition |
| 3 | 0 | 50 | 49 | 100 | one transition (rotation change) |
| 2, after its clock loss | 1.5 | 90 | 90 | 76 | one transition |

Lines from the log:

    search of converter 0: 2118 capture cycles from the reset to the last step
    first search: converter 2 skew 1100 ps closed 600 ps, centre 6 width 76 found 1 both 0
    clock loss: converter 2 skew 1500 ps closed 600 ps, centre 90 width 76 found 1 both 0
    PASS capture_tb training

The model finds converter 0's eye between two edges, because its sweep fails at tap 0
(0.3 ns from the change), while the simulated gearbox passed there. The centre is the same.
Converter 3's centre is 50 against 49 in the model, because its sampling instant at tap 100
falls exactly on a change. The log comparison allows one tap for such ties.

With 4 words a tap the search took 2,118 capture cycles (21.2 us) on converter 0, of which
128 x 13 = 1,664 are the sweep and 445 the final move of 89 taps. The image uses 64 words,
which gives about 9,800 cycles (98 us). That figure is computed, not simulated.

## Cause and fix of the failures on the way

The first runs of the case found no eye on converters 0 and 2. The DELAYF model delayed
its input with an intra-assignment delay, and Verilator 5.046 lost changes once several
were pending, which happens above about 100 taps and with a narrow eye. The model now
keeps its pending changes in a queue, and the converter driver schedules each change as a
process of its own. After that every sweep matched the model. The first sweep also spent
17 cycles a tap, because the word counter was not cleared before the settle wait, and the
registers case waited for no search at all: before a converter's clock starts, its
capture flops have not taken their reset in simulation, so the busy flag read low. The
counter is now cleared, and the chan copy of the busy flag also reads set while the
capture domain is not up.

## What failed or went unchecked

The drift of the eye after a search is not simulated, only a step of the skew across a
clock loss. The search window of 64 words is not simulated, and the error rates that it
would miss near an edge are not modelled. Converter 2's second search moved its data by
one bit against the 1PPS path (centre 90 instead of 6), and its epoch stayed on the
model's sample in this run, but the specification lists this as a case in which the host
offset may have to be set again.

## Top-level cases on the same design

The top-level testbench was built from commit 31374c8 after main was merged (its build
command with three compile jobs) and run on the cases basic and clock_drop
(`tb/top/run.py`). In both the capture units used the image's window of 64 words and a
second of 320,000 samples.

| Case | Result |
|---|---|
| basic | passed, 415 packets and 209,160 slot samples equal to the model |
| clock_drop | 1 check failed: the 0x4030 read returned 0x0606013f against 0x00000002 under mask 0x00000102 |

The clock_drop miss is not caused by the capture changes. The same case built from main
at 2ff8274 fails the same check with the same value. Its event log shows the read of
0x4030 answered with cycle count 0 and the data of the 0x4031 read just before it, so the
second of two accesses issued at one instant takes the acknowledge of the first. The
other checks of the case, the loss and return of channel 1 among them, pass. The other
top-level cases were not run.
