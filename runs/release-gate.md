# Gate-level smoke test of the synthesized netlist

Run: `make gate-smoke` on commits ad0f26c, ee59eeb and 853d045 (Yosys 0.69, Verilator 5.046), netlist
synthesized by `tb/gate/gate.ys` with SAMPLES_PER_SECOND = 320,000 and FFT_LOG2_MAX = 8,
case gate_smoke (1.35 simulated seconds, 2.56 ms). Earlier attempts used the netlist of
commit 1a4b384.

## Causes and fixes

The first Verilator build of the netlist stopped on every SRAM data pad with
`Unsupported: tristate in top-level IO: 'T'`. The Yosys I/O cell model tests its enable
against `1'bz`, which Verilator takes as a tristate port. The gate flow now writes each
I/O cell as its buffer logic before `write_verilog` (`tb/gate/trellis_io.v`). The second
build needed the common package, because the testbench takes its types from olr_pkg,
which holds no logic.

The first run then went to its end but sent no frame at all: no control answer, no echo
reply, no recorder packet, and `led` never showed the time of day known. The Yosys ECP5
library declares DP16KD as an empty black box, so each of the 126 block RAMs read zero,
the receive and control FIFOs among them. `tb/gate/DP16KD.v` now models the two
configurations the netlist uses and is read ahead of the library. `make gate-bram` checks
it against behavioural memories mapped by `synth_ecp5`:

```
tb_bram: 0 differences in 13715 reads
gate-bram: a spoiled read fails, as it must
```

## Result

```
PASS   frames       143 record, 0 report, 3 control, 0 arp, 1 icmp
PASS   control      3 responses, every operation OK
PASS   ping         1 echo replies equal to the model
PASS   packets      79 packets, 3318 instants, 39816 slot samples equal to the model
gate_smoke: passed
gate-smoke: fails on spoiled expectations, as it must
```

With spoiled expectations the same records fail the epochs, access and packets checks
(1,484 problems in the packets). The RTL build run on the same case sent the same 147
frames, each at the same picosecond and equal in every byte:

```
same_frames: 147 frames equal to the RTL run's in time and content
gate-smoke: a spoiled RTL frame fails, as it must
```
 The table below gives the runs that decided something.

| Run | Netlist | Block RAM model | Frames out | Verdict |
|---|---|---|---|---|
| 1 | 1a4b384, I/O cells from the Yosys library | - | build refused | fail |
| 2 | 1a4b384, I/O cells as buffer logic | Yosys black box | 0 of 147 | fail: control, ping, packets |
| 3 | ad0f26c, I/O cells as buffer logic | tb/gate/DP16KD.v | 147, equal to the RTL's | pass |
| 4 | ee59eeb, whole target from an empty build folder | tb/gate/DP16KD.v | 147, equal to the RTL's | pass |
| 5 | c3838b2 with the monitors moved (853d045), whole target | tb/gate/DP16KD.v | 147, equal to the RTL's | pass, chan and resets checks included |

Run 4 repeated the whole target on commit ee59eeb, after the register stages between the
units, from synthesis on: 34.5 minutes in all, of which the Verilator build took 14.0
minutes and the netlist run 416 s (6.2 us per second). That netlist holds 32,957 LUT4,
47,714 TRELLIS_FF, 8,201 CCU2C, 138 DP16KD and 109 MULT18X18D, and every check passed
with the same figures as run 3.

Commit 89f09b7 added data path monitors to the testbench (channelizer validity, reset
levels, decimator instants), and the model now takes the channelizer validity from them.
They sat inside the TB_NETLIST exclusion, so a netlist run would have logged none. They
now read olr_top's own nets, which the netlist keeps by name as flat vectors, through
typed copies. Run 5 (41 minutes in all) passed every check, the new chan and resets
checks among them, and again sent the RTL's 147 frames.

The recorded build of run 3 failed at a check in the recipe that treated Verilator's
duplicate-module warnings as faults, although the Yosys library itself reads its
flip-flop and I/O wrappers twice. The check was dropped and the objects of that build
were linked again unchanged.

The netlist holds 33,143 LUT4, 45,034 TRELLIS_FF, 8,130 CCU2C, 126 DP16KD, 109
MULT18X18D and 73 I/O cells. The Verilator build took 20.7 minutes (15 threads, 5.0 GB),
and the run 482 s at 5.3 simulated us per second, against about 20 us per second for the
RTL.

## Not run or unchecked

The production netlist of `make synth` was not simulated, only the same RTL synthesized
with the simulation parameters. The run has no timing. No block access, domain reset,
flash, detector or decimation other than D = 1 was run on the netlist, since the smoke
case leaves them out.

## Rerun with the flip-flop mapping of the whole-design flow

The gate-level netlist now goes through the same flip-flop mapping as the whole-design
synthesis (active-low resets into the slice LSR inverter, flow/ff_map.py) and holds the
four DCCA nets. `make gate-smoke` on the RTL of 04bac1d passed in 31 minutes:

```
gate-smoke: fails on spoiled expectations, as it must
same_frames: 147 frames equal to the RTL run's in time and content
gate-smoke: a spoiled RTL frame fails, as it must
```

## Rerun on a4e04b6

`make gate-smoke` was run again on a4e04b6, whose RTL holds the eye search, the recovery
of the kept table, the partial-block read, the FFT without a shared enable and the
register stages of runs 15 to 17 of runs/top-pnr. It passed in 44.5 minutes in all, with
the machine shared with four place-and-route runs and CI:

```
gate_smoke: passed
gate-smoke: fails on spoiled expectations, as it must
same_frames: 147 frames equal to the RTL run's in time and content
gate-smoke: a spoiled RTL frame fails, as it must
```

The smoke case still runs with no block access, domain reset, flash, detector or
decimation other than D = 1, so the eye search runs only at its start-up and nothing of
the recovery or the detector is exercised on the netlist.

## Rerun on f6fa1b6

`make gate-smoke` was run on f6fa1b6, whose RTL holds the capture release a cycle behind
the channels, the four-cycle capture register acknowledge, the detector settings kept
through resets, the loop's rate gain and short rule, the detector and SRAM register
stages and the restart copies. It passed in 28.4 minutes at low priority beside four
place-and-route runs:

```
gate_smoke: passed
gate-smoke: fails on spoiled expectations, as it must
same_frames: 147 frames equal to the RTL run's in time and content
gate-smoke: a spoiled RTL frame fails, as it must
```

The netlist held 36,491 LUT4 and 54,351 TRELLIS_FF (simulation parameters). The lane
control change of 451432e, which counts the sequence check a cycle later, came after this
run and was not run at gate level.

## Netlist of 7adf1f5

`make gate-smoke BUILD=build/rel27` on 7adf1f5, whose gate-level script makes synchronous
resets from logic like the synthesis script:

```
PASS   packets      79 packets, 3318 instants, 39816 slot samples equal to the model
gate_smoke: passed
gate-smoke: fails on spoiled expectations, as it must
same_frames: 147 frames equal to the RTL run's in time and content
gate-smoke: a spoiled RTL frame fails, as it must
```

The netlist held 36,888 LUT4 and 54,681 TRELLIS_FF (simulation parameters). A first
attempt on the same commit failed before simulation because the RTL run's model could not
import scipy on a new machine; it passed once the packages of `.ci/run` were installed.

## 32ad263

`make gate-smoke` on 32ad263, with the five RTL fixes of that commit, passes the same
way: 79 packets and 39,816 slot samples equal to the model, 147 netlist frames equal to
the RTL run's in time and content, and the spoiled expectation and the spoiled RTL frame
fail, as they must. The netlist held 36,991 LUT4 and 54,694 TRELLIS_FF (simulation parameters).

## f4499f2

`make gate-smoke BUILD=build/t31` on f4499f2 (the timing restructures of fcd7e5d and the
capture release's loop rewritten for Icarus) passes the same way: 79 packets and 39,816
slot samples equal to the model, 147 netlist frames equal to the RTL run's in time and
content, and the spoiled expectation and the spoiled RTL frame fail, as they must. The
netlist held 37,084 LUT4 and 54,687 TRELLIS_FF (simulation parameters).

## 5d7b5da, from a clean clone

`make gate-smoke`, in the simulation group of `make full` in a clean clone of 5d7b5da:
79 packets and 39,816 slot samples equal to the model, 147 netlist frames equal to the
RTL run's in time and content, and the spoiled expectation and the spoiled RTL frame
fail, as they must.

## fd7e18d

`make gate-smoke` on fd7e18d (the selector's table reads registered): 79 packets and
39,816 slot samples equal to the model, 147 netlist frames equal to the RTL run's in
time and content, and the spoiled expectation and the spoiled RTL frame fail, as they
must. The netlist held 37,020 LUT4 and 54,831 TRELLIS_FF (simulation parameters).

## 6345327

`make gate-smoke` on 6345327 (the setting holder): 79 packets and 39,816 slot samples
equal to the model, 147 netlist frames equal to the RTL run's in time and content. The
testbench of 255a281 was merged into the working tree while this ran, so which
testbench built the RTL reference run is not known; the check was run again on 255a281
(below).

## 255a281

`make gate-smoke` on 255a281 (RTL of 6345327, testbench with the integer driver tones),
from the case directories up: 79 packets and 39,816 slot samples equal to the model, 147
netlist frames equal to the RTL run's in time and content, and the spoiled expectation
and the spoiled RTL frame fail, as they must.

## 7d85fe0

`make gate-smoke` on 7d85fe0 (read holders): 147 netlist frames equal to the RTL run's in
time and content, and the spoiled expectation and the spoiled RTL frame fail, as they must.

## e233f32

`make gate-smoke` on e233f32 (the power-up values of 12d2aee), on three cores: the
netlist of `tb/gate/gate.ys` (38,790 LUT4, 56,800 TRELLIS_FF, 162 DP16KD, 1,030
TRELLIS_DPR16X4) gave 79 packets and 39,816 slot samples equal to the model, 147 frames
equal to the RTL run's in time and content, and the spoiled expectation and the spoiled
RTL frame fail, as they must. The run took 29 minutes, 15 of them the Verilator build.

## The repaired RTL (34176e5)

`make gate-smoke` on 34176e5, beside place-and-route runs and the coverage run:

```
gate-smoke: fails on spoiled expectations, as it must
same_frames: 147 frames equal to the RTL run's in time and content
gate-smoke: a spoiled RTL frame fails, as it must
```
