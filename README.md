# Open-loop receiver image

The production image of a deep-space open-loop receiver on a Lattice LFE5U-85F, speed
grade 7, CABGA554, built with Yosys, nextpnr-ecp5 and ecppack. Four 200 Msps converters
feed four polyphase channelizers. Sixty-four selected subbands are dechirped by their own
Doppler predicts, decimated, recorded over gigabit Ethernet and searched for carriers,
whose residuals are fed back into the predicts.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | design, clocks and resets, rates and sizes, every unit, pins and banks, protocol models, verification |
| doc/interface.rst | ports and balls, registers, packet and message formats, outcomes where requests meet |
| doc/design_review.rst | failing cases found in the plan, their fixes and the tests that cover them |
| runs/ | records of the runs that decided something, failed ones included |

## Commands

The test command is `make test`. `.ci/run` installs what it needs and calls it.

| Command | What it does |
|---|---|
| `make test` | lint, model tests, constraints check, flow self-test, unit and datasheet testbenches, top-level cases, whole-design synthesis and packing onto the device, planted-fault check, document build |
| `make test-powerup` | the power-up case on the build whose variables without a reset or declared value start at random values, seeds 1 to 8 (in `make test`) |
| `make pnr SEED=n` | place and route of the whole design on one seed (static placer, floorplan set G of flow/floorplan.py with pocket tiles in its regions and across the die and tiles held back in the converter and SRAM regions, router1), with the timing summary and a placement picture; `FLOORPLAN_SET`, `FLOORPLAN_POCKETS`, `FLOORPLAN_HOLD`, `FLOORPLAN_HOLD_REGIONS`, `PLACER` and `ROUTER` choose others |
| `make full` | the runs outside CI, after synthesis, in three groups side by side, each with its log in build/full-<group>.log: four seeds side by side, packing, clock-crossing check, routed crossing bounds and related-clock setup and hold; every top-level case but the full-length one, gate-level smoke test, four-state run and coverage; the full-length case |
| `make formal-detector` | the proofs that the restructured detector reader and accumulator equal their 32ad263 versions and that the SRAM A write queue never overflows (SymbiYosys); `formal-detector-spoiled` shows each fail on a planted fault |
| `make model` | the Murphi protocol models (rumur) |
| `make figures-detector` | the detector's pull-in and detection-rate figures |
| `make sim-detector-busiest` | the detector unit at D = 2 with 51 slots, N = 256 and P = 1 (runs/detector-busiest) |
| `make sim-detector-change` | the detector unit with LENGTH_LOG2 or D changed while a report is held (outside CI, in `make full`) |
| `make sim-detector-carrier-long` | the carrier phase and amplitude cases at N = 8,192 (runs/detector-carrier) |
| `make changes-decimator` | every change between two of the eleven legal D (110 runs) in the decimator unit testbench, built with the top level's channelizer delay, each compared with the model with OVERFLOWS required to read 0 (outside CI and `make full`) |
| `make host-tests` | the flash update program against a receiver model (in `make test`) |
| `cd model && python3 -m olr.accuracy` | the carrier phase and amplitude error of the detector model against the injected tone (runs/measure-accuracy), `--out FILE` to keep the tables |

## Release 1.0 repairs

Ten faults of release 1.0's RTL are mended at their cause, six in the RTL of 34176e5
and four more in that of 6012e45. Each has a case in the project's own testbench that
fails before its mend (on 3fc671a for the first six, on ae99c0e or fe6f8bb for the
rest) and passes after it. ca6c8d0 and f3b7c33 mend the dsp timing that the last
repairs cost (the last row); its checks are `make ooc-net`, which passes on seeds 1 to
4, and the release rule, which run 46, the layout of f3b7c33, meets. This head also carries the field upgrade below.

| Fault | Mend | Cases |
|---|---|---|
| After a dsp reset every sample packet carried the header of the packet before it | the transmitter's read holders are emptied by every reset that empties their FIFOs, and its source flags and pops end with that reset | network unit case dsp_reset_holders: on 3fc671a the packet after each of four placed resets carries the stale header with no discontinuity flag (runs/net-ooc) |
| A change of D from 4 overflowed the decimator's job queue, and instants left late or under a stale label | a job queue of 512 jobs in block RAM; the first job of each bypass instant starts no sooner than 48 cycles after the last, so the old D's remainder stays a fixed latency instead of a burst into the recorder | decimator unit changes from 4 and 20 to 1, 2 and 10 (OVERFLOWS 12, 6 and 3 on 3fc671a), `make changes-decimator` 0 of 110 failing on 34176e5 and on 6012e45, where every word's D is compared too, top-level decimation_change_4_to_1 (CI) and decimation_change_4_to_2 (runs/top-switches-and-changes) |
| At D = 1 every switch and applied update fell one frame before a detector block starts | the lanes switch and count blocks on output time, one channelizer delay after frame 0, and the model with them | top-level switch_blocks_d1 (CI, DROPPED 9 on 3fc671a) and switch_blocks_d1_25_slots (225); a model test (runs/lanes-checks) |
| Frames of 1,523 to 1,525 bytes were taken as good | any byte past the 1,522nd marks a frame too long | network unit cases frame_length and long_frames |
| A ctrl reset changed the transmitter's addresses in the middle of a frame | tx takes the ctrl reset as a level and applies it between frames, the recorder's settings on a dsp clock edge | network unit cases ctrl_reset_records and ctrl_reset_packets, which check every frame's IPv4 header checksum and addresses |
| No power-up value for the reset synchronizers and the selection, predict and kept tables | declared values on every synchronizer chain, FIFO pointer and table, and on the flops that logic samples before its domain's first clock edge; the four-state testbench no longer forces the chains | `make test-powerup` (random initial values, seeds 1 to 8: 0 of 8 pass on 3fc671a, 8 of 8 on 99b4c70), `make fourstate` without forces (runs/top-powerup, runs/release-fourstate) |
| At a change of D the last instant of the old D could open a packet under the new D, its index past the outputs of a second at that D | every decimator word carries the D that produced it; the recorder takes a packet's D from its first instant, closes the packet before an instant of another D and applies the payload limit at each instant's own D; the detector writes only words of the D it runs at | top-level decimation_change_1_2_1_2 (D = 1, 2, 1, 2 in four seconds; on ae99c0e one D = 1 instant at index 2,498 leaves under header D = 2 and the next packet carries the discontinuity flag), with the packets check's index and flag rules |
| A report held through a detector restart gave the new length in word 1 and the swept period entry (number 0, start 0) in words 1 and 2 | the finishing step keeps the length and D of its run and holds the period entry while a report is sent | detector unit `make sim-detector-change` (LENGTH_LOG2 8 to 9 and D 2 to 4 with a report held; word 1 gives L = 9 on 006651a, the period reads 0 on fe6f8bb) |
| At a switch beside 600 Mb/s of recording the detector lost a block, because eight report descriptors stopped the reports behind the switch's tracking records | the report FIFO holds 1,024 words and 128 descriptors, sized in the network section for the longest wait at the busiest setting | top-level switch_recording_600_d1 and switch_recording_600_d2 (OVERRUNS 2 and 1, reports of the switch lost, on ae99c0e) |
| The reset and clear repairs slowed the network unit out of context (tx 154.2 and rx 164.3 MHz on seed 1 of 8b6d2fd) | the holders' resets come from registers that the tx reset clears, the ctrl clear is registered in mac_tx, and the tx and rx paths that followed end at flip-flops | `make ooc-net` fails when tx or rx falls below its earlier figure on a seed (flow/tests/ooc_floor_test.py); on ca6c8d0 tx 176.9 / 202.6 / 184.6 / 188.8 MHz and rx 209.2 / 195.9 / 198.3 / 200.0 on seeds 1 to 4, every floor held (runs/net-ooc) |
| The repairs of D and of the report FIFOs slowed dsp: in run 44 seed 7 kept 0.386 ns of dsp, on the accumulator's restart copy routed across the die into the FFT, and seed 4's worst path ran through logic on the decimator's words shared by the writer and the recorder; the network unit missed 100 MHz out of context on seed 3 (96.77 MHz) in the packer's successor test | the detector writer registers each lane's word on arrival in a register copy of its own before the mask select and the D compare; each FFT stage takes the clear through a register copy of its own, all a cycle after the accumulator's restart; the recorder's successor tests read registered bank flags; mac_rx takes its byte enables from a one-hot lane; in f3b7c33 the decimator's job queue pops from a flip-flop copy of the head job's pacing flag (run 45's limit) | `make ooc-net NET_SEEDS="1 2 3 4"` passes on ca6c8d0 (dsp 103.2 / 103.6 / 102.8 / 109.6 MHz, every tx and rx floor held, runs/net-ooc); in run 45 neither dsp path of run 44 leads a finished seed, seeds 4 and 6 meet every clock, and seed 4 keeps 0.219 ns of dsp on the decimator's job queue, so run 45 missed the release rule; f3b7c33 moves that pop onto flip-flops and its layout, run 46, meets the release rule, seed 4 keeping 2.33 ns of dsp (runs/top-pnr); `make ooc-decimator` gives 110.1 / 110.9 MHz on f3b7c33 (runs/decimator-ooc, run 11); tb_network checks every successor flag taken at the end of DRAIN (3,000 checks in record_600, fails on a planted wrong-bank flag that passed without it), tb_detector stops if a sample enters the FFT while its stages are still held clear (fails with the clear stretched) |

The specification and interface also say what a reader had to guess in nine places:
the forwarded SRAM clock's phase and the read capture edge, session number zero,
FRAMES, one tracking record for two switches on one sample, a period ended by a dropped
block, a one-sample move of the epoch, blocks that straddle a switch at D of 2 and more,
the residual through a fade, and the addresses of frames behind a ctrl reset.

Three paths of the repaired netlist's routes end at flip-flops since c56d85a and
4eb38d0, with the function unchanged: each SRAM queue reads its LUT RAM into two output
registers by a fetch decided from flip-flops, the transmitter loads the sample and
tracking header words under one registered flag, and the decimator decodes a written D
as an OR of matches instead of a chain of eleven priority multiplexers. The floorplan
(cbe553b) has each converter and SRAM region hold back 8% of its tiles for its own
cells, because the unconstrained logic had filled chan0 and SRAM B's boxes and the
static placer's strict legaliser stalled on the cells left out (probe snapshots in
runs/top-pnr, runs 40 and 41).

ca6c8d0 registers each lane's word in the detector writer before the mask and D compare,
gives every FFT stage a register copy of the clear, has the recorder's successor tests
read registered bank flags, and decodes mac_rx's byte lane one-hot (the repairs table
above). Run on the RTL of ca6c8d0: `make test` 26 of 26 steps (956 s beside four
routes); `.ci/run` with an empty HOME in a fresh clone of f215c2f, 26 of 26 (1,020 s);
`make sim-full` 41 of 41 cases (1,158 s); `make cdc-check` 305 crossings in 106 groups,
none unresolved; `make fourstate` with no forces, 21 of 21 control outputs known; `make
test-powerup` 8 of 8 seeds; `make gate-smoke` 147 frames equal to the RTL run; `make
coverage-all` 95.6% (5,601 of 5,860 lines); `make sim-detector-change` both cases; `make
formal-detector-writer` proved; `make ooc-net NET_SEEDS="1 2 3 4"` meets every target and
floor (runs/net-ooc). Not run on it: the full-length case and `make changes-decimator`
(the decimator is that of 6012e45, where both passed).

Placed and routed (runs/top-pnr, run 45, netlist of ca6c8d0, seeds 4 to 7), all four
seeds leave strict legalisation. The committed seed 4 meets every clock with no hold
violation: chan 124.88 MHz (100), dsp 76.25 (75), mem 155.62 (133.33), tx 132.93 (125),
rx 170.50 (125), ctrl 77.21 (50), cap_clk 116.88 to 138.12 (100). Seed 6 meets every
clock too (chan 116.01, dsp 86.09, mem 165.98, tx 165.07, rx 152.46, ctrl 79.51, cap_clk
132.28 to 147.08). Seed 4 keeps only 0.219 ns of dsp, on the decimator's job queue (its
block RAM read without the output register, into the pop and back to the RAM's read
enable), so `python3 flow/timing_summary.py --release` prints "release rule: NOT MET".
Seed 5 keeps 1.95 ns of dsp but misses rx (102.47 MHz) on the rx reset joined with the
ctrl reset ahead of rx_fifo's reset synchronizer. Seed 7 was still in router1 past
7,100 s when this was written. Seed 4's route has 124 crossing buses within bound and
packs (1,909,482 bytes, not kept). The layout is a new run, so no ECO script or patch
belongs to it.

f3b7c33, the head's RTL, adds one change to ca6c8d0: each decimator lane keeps the head
job's pacing flag in a LUT RAM beside the job queue's block RAM and fetches it into a
flip-flop, so the pop no longer waits for the block RAM's output (run 45 seed 4's path).
Run on it: `make test` 25 of 26 steps, host-tests failing on the race listed under
Verification (1,454 s beside four placements); `make sim-full` 41 of 41 (1,404 s); `make
changes-decimator` 0 of 110 changes of D failed; `make cdc-check` 305 crossings in 106
groups, none unresolved; `make fourstate` 21 of 21; `make coverage-all` 95.6% (5,603 of
5,862 lines); `make test-decimator`, with tb_decimator's check of the flag's copy, which
stops on a copy read one entry ahead; `make ooc-decimator` 110.11 and 110.89 MHz on
seeds 1 and 2 (runs/decimator-ooc, run 11); `make gate-smoke` 147 frames equal to the
RTL run; `.ci/run` with an empty HOME in a fresh clone of dd8d306, 26 of 26 (1,280 s
beside two routes).

Placed and routed (runs/top-pnr, run 46, netlist of f3b7c33, seeds 4 to 7), all four
seeds route and `python3 flow/timing_summary.py --release` prints "release rule: MET".
The committed seed 4 meets every clock with no hold violation: chan 119.86 MHz (100),
dsp 90.88 (75), mem 150.69 (133.33), tx 128.78 (125), rx 167.06 (125), ctrl 75.70 (50),
cap_clk 112.54 to 149.95 (100). Seeds 5 and 6 meet every clock too (seed 5 chan 109.77,
dsp 86.44; seed 6 chan 115.38, dsp 81.42), and every seed keeps 0.89 ns of chan and dsp
or more. Seed 7 misses tx (114.92 MHz) on the tx reset joined with the dsp reset, and
the committed seed's tx keeps 0.24 ns on the same kind of path. Seed 4's route packs
(1,909,856 bytes, not kept); its 124 crossing buses are within bound, with related-clock setup 0.133 ns and hold 0.337 ns at least off the synchronizers' first flops. The full-length case was not run
on f3b7c33. The layout is a new run, so no ECO script or patch belongs to it.

## Release 1.0

Release 1.0 is commit ea7c968 (tag v1.0). Its figures come from clean clones of it
with build/ empty: `.ci/run` with an empty HOME (`make test`, 24 of 24 steps, 936 s)
and `make full`. An earlier candidate, 5d7b5da (tag v1.0-rc1), missed the margin half
of the release rule (0.28 ns of dsp on seed 5 of run 30) and is described under Status.

Met, each in the Met table with its run:
- every clock, setup and hold, on the committed seed 4 and on seeds 5, 6 and 7, with
  chan and dsp 0.5 ns or more to spare on every seed (1.07 and 0.56 ns at least, seed 7),
  so `make pnr-seeds` reports its release rule met (run 34);
- every crossing listed and synchronized (299 in 105 groups, none unresolved) and
  bounded in the routed delays of the committed seed (122 of 122 buses), with
  related-clock setup and hold by arithmetic (0.842 and 0.343 ns at least);
- the bitstream packs from the committed seed's route (1,845,420 bytes, not kept);
- `make sim-full` 34 of 34 cases, the gate-level smoke test (147 frames), the four-state
  run and coverage 95.2% (5,068 of 5,322 lines);
- the full-length case at the production second and N = 8,192 over 0.0026 to 1.0896 s:
  600.00 Mb/s of payload with nothing missing, 39.062 Msps into the detector, the
  carriers pulled from +20.83 and -20.17 bins to within 0.01 bin and held through the
  fade, and 81,100 packets, 5,116 reports and 78 tracking records equal to the streamed
  model (3 h 50 min); `make full` ended with status 0 after 245 min.

Not met, each listed under Open and Known issues: the detector's and the network
transmitter's out-of-context timing stay under a third above their clocks, and the units
use more than the plan's budget. Placed on seeds beyond the four reported (run 35),
seed 3 meets every clock with only 0.14 ns of dsp and seed 8 stalls in strict
legalisation; two floorplan fixes for the stall were not kept (run 36).

## Field upgrade: carrier phase and amplitude (report format 2)

The field upgrade adds the carrier's phase and amplitude to every detection report, on
the same device, pins and clocks. It is in progress and not released. The state below
is that of this commit's history, each figure with its run record.

Done:
- Baseline: release 1.0's detector packs to 18,691 TRELLIS_COMB, 35 DP16KD and 20
  MULT18X18D out of context and the network unit to 10,891, 10 and 0, so the upgraded
  detector may reach 20,550, 38 and 21 (runs/field-upgrade-baseline, on ea7c968). The
  specification's resource table is that of release 1.0.
- Model: the last block's spectrum X in the upper half of SRAM B, the own peak, a
  three-bin fraction valid for a partial block of M samples, the phase less
  pi d (M - 1) / N and the amplitude |X| 2^h / (K G(d, M)) (model/olr/measure.py), report
  words 8 to 11 (doc/interface, detection report format 2). Accuracy from the model: the
  phase and amplitude bars are met at every fraction where the block's own FFT output
  peak is 735 LSB or more, and FU-4's 1,000 LSB tone reads 999.89 to 1,002.05
  (runs/measure-accuracy, fa74490). The host's formula from report, predicts and
  tracking records to the carrier at the converter input recovers the injected carrier
  within 0.055 degree and 0.057% across updates and a predict switch, in the model.
- RTL at full size: X written in place of the last block's sums, so a bin still costs
  one SRAM B pair; the finishing step runs beside the next last block; the measurement
  unit (detector_measure, one MULT18X18D) runs beside the loop arithmetic; reports are 12
  words and the recorder takes the length from word 0. The detector unit testbench
  compares every report word, update and SRAM B word (sums and X) with the model: the
  DR-7, short and reset cases and five carrier cases in CI, five at N = 8,192 outside it,
  worst 0.357 degree and 0.390% against the injected tones (runs/detector-carrier).
  Planted faults M6 to M8 (phase correction sign, M taken as N, a halving dropped) are
  each caught by `sim-detector-carrier`.
- The busiest setting (D = 2, 51 slots, N = 256, P = 1) passes in the detector unit
  testbench: OVERRUNS 0, no report lost, pages at most 17,060 of 24,576 cycles and,
  before a partial block, 16,821 of 18,624 with rate steps posted in every slot,
  finishing step at most 343 cycles (runs/detector-busiest, section 8, on 2aeba5a).
  Release 1.0 overran there (32,310 of 24,576).
- Review rows FU-1 to FU-4 are in doc/design_review.rst with their tests.
- Field update: host/flash_update.py writes an image to the update region over the
  control protocol, refuses the golden region and the jump sector, and resumes after a
  lost datagram or a killed transfer; host/tests run it against a receiver model in CI
  (`make host-tests`).

Open:
- The busiest setting at the top level beside 600 Mb/s of recording (`make top-busiest`)
  passed on 7ac8e2e (255 reports equal to the model, detector and recorder OVERRUNS 0,
  598.93 Mb/s, runs/detector-busiest, section 7) on a shortened second, and was not run
  again on the final RTL of 2aeba5a.
- Growth over a tenth: the upgraded detector packs to 21,210 TRELLIS_COMB, 37 DP16KD and
  21 MULT18X18D out of context (runs/detector-ooc, run 41, on 5f5ee92, the RTL of
  2aeba5a), 2,519 TRELLIS_COMB over release 1.0's 18,691 against an allowance of 1,859;
  the measurement unit alone is about 1,300 LUT4 and 254 CCU2C. Its dsp clock reaches
  93.44 MHz on seed 1 (102.05 on the parent), the worst path an FFT delay line as before;
  seeds 2 to 4 were not routed. The network unit's growth was not measured.
- The top-level cases with format 2 pass in CI (`make test`), but the top-level case of
  a carrier of known phase through the host formula has not run, and the full-length
  case ran on 6012e45 by `make top-full`, not under `make full` from a clean clone. The whole-design routes of the upgraded netlist are those of
  the repairs above (runs/top-pnr, runs 37 to 46).
- The lane control's path of twelve LUT levels is gone with the lanes' switch on output
  time (its epoch is registered). The detector writer's write-queue flag is not
  changed, the flash image of a station is not assembled by a make target, and the
  update program has not run against the top-level testbench's flash model.

## Status

The figures below name the run record and the commit they come from.

Release 1.0, ea7c968, has the RTL of 7d85fe0 (the model and the flow changed after it)
and a floorplan whose pockets also take the lone flip-flops of the larger, mostly lone
control sets of a region (runs/legaliser-stall, sections 5 to 5.4). In the route group
of `make full` in its clean clone all four seeds placed, seed 7 among them, which had
stalled in strict legalisation in runs 31 to 33, and router1 finished each in 1,179 to
1,729 s (run 34). flow/tests/floorplan_test.py was run by no target before ea7c968 and
failed 2 of its 14 tests on the floorplan of the pockets; it is mended and runs in
`make flow-selftest`.

The first candidate for release 1.0 was 5d7b5da: the RTL of f4499f2 with the report handshake registered in the
recorder (review row CR-19), and the full-length case's converter noise raised to 20 LSB
(CR-20). `make test` passed on it from a fresh clone, and `make full` ran in a clean clone
of it with build/ empty: its simulation group passed (33 of 33 cases, gate-level smoke
test, four-state run, coverage 95.2%), the committed seed 4 and seeds 5 and 6 of its
routes meet every clock with no hold violation, the full-length case passed (rates and
pull-in at N = 8,192), and when this was written seed 7 was still routing. Seed 5 keeps only 0.28 ns of dsp, so the margin half of the release rule of
`make pnr-seeds` was missed for the third time in a row at a new cause; run 34 of
the release meets it.

After that candidate, 0f51bb2 keeps the detector writer's length copy apart from the
finishing step's, fd7e18d registers the selector's table reads (the chan paths of run
30), and 6345327 puts a register between the setting FIFO and the transmitter (the tx
path of run 31). The RTL of 6345327 passed `make sim-full` (33 of 33), `make test` from a
fresh clone (24 of 24 steps, 865 s), the gate-level smoke test (147 frames) and the
four-state run; fd7e18d passed coverage (95.2%). Its routes are worse than the
candidate's: in run 32 the committed seed 4 stalled in the placer's strict legalisation,
seed 6 missed chan (99.91 MHz) and mem (133.07 MHz), and only seed 7 met every clock; in
run 31 (fd7e18d) the committed seed met every clock but seed 5 missed tx and seed 6 dsp,
and seed 7 stalled. Neither netlist meets the release rule. 255a281 adds the full-length comparison with the
model (integer tones in the converter driver, a streamed model of the production
second, runs/top-full-model); its first run of the whole case, on ea7c968, found every
packet, report and tracking record equal to the model (runs/top-full-rates).

7d85fe0 reads every FIFO that the transmitter pops into a holder register (the tx
paths of runs 31 and 32). In run 33 its committed seed 4 (chan 114.90, dsp 82.54 MHz)
and seed 5 (113.39, 83.54) meet every clock with no hold violation and more than 0.5 ns
of chan and dsp to spare; seed 7 stalled in strict legalisation and seed 6 was still routing when this was written, so the margin half of the rule is not shown. On 7d85fe0 `.ci/run` passed from a fresh clone (24 of 24,
815 s), `make sim-full` passed 34 of 34 and `make cdc-check` lists 299 crossings with none
unresolved, the four-state run passed, and seed 4's route has 122 of 122 buses within
bound and packs. The gate-level smoke test (147 frames) and coverage (95.2%, 5,068 of 5,322 lines) passed on it too. Its route in run 33 left seed 7 stalled; release 1.0 (ea7c968) carries the same RTL
with the new pockets.

### Met

| Target | Figure | Run, commit |
|---|---|---|
| Channelizer ripple under 1 dB over the central 80% | 0.482 dB | `python3 -m olr.channelizer figures`, runs/channelizer-ooc, f6fd723 |
| Channelizer rejection of 45 dB from 1.5 subbands off centre | 60.88 dB prototype, 55.84 dB bit-exact | same |
| Decimator ripple under 0.5 dB, aliases 50 dB down, every legal D | 0.348 dB, -51.2 dB worst (D = 2) | `python3 -m olr.decimator sweep`, 61d2dd0 |
| Predict phase error under 0.001 cycle over an epoch | 5.9e-5 cycle | model/tests/test_lanes.py, a7a0af9 |
| Carrier 20 bins off pulled to one bin in three periods | at P = 1, 2 and 4, N = 8,192, production second, in the model | `make figures-detector`, runs/detector-seconds, a40adac |
| Carrier held within one bin through a fade | true residual at most 0.35, 0.69 and 0.26 bin from the third period on at P = 1, 2 and 4 (was 1.18 at P = 1), and at most 0.44 from the fourth on with three more noise seeds; rate gain falling to a quarter, no update from a period whose partial block is under N/2 samples | `make figures-detector`, runs/detector-seconds, a40adac |
| Tracking loop closed through the RTL | tracking_loop (CI): two carriers in slots of both lanes pulled from +20.32 and -20.68 bins to within 0.004 bin in the second period and held through a fade, an update during predict staging; 105 packets, 78 reports, 140 tracking records equal to the closed-loop model; full version at N = 8,192 and the production second: full_rates with 14 updates and 78 tracking records equal to the model | runs/top-tracking-loop, e88ef6c, runs/lanes-checks (91fd034), runs/top-full-rates (ea7c968) |
| Detection and false-alarm rates from the model | Monte Carlo within its spread of theory for P = 1, 4, 16, 64 | `make figures-detector`, 541c1b3, table unchanged on 2024a9d |
| Detector uses every sample of a second | 100% at D = 1, 10, 100 and 2,500 with N = 8,192 (was 99.6, 99.6, 52.4 and 0%), time-base rate error 0 (was -13.3, -46.3, -4.6%); testbench at N = 8,192 bit-exact with the model at all four D | `python3 -m olr.detector seconds`, `make sim-detector-seconds`, runs/detector-seconds, 440ce72 |
| Recovery without host action | recover_chan_reset, recover_dsp_reset, recover_resets, recover_reference (dr3_reference with no host arm, 485 packets equal to the model) and selection_outage pass; a chan or dsp reset past ctrl cycle D - 2,048 loses one more second and the kept table comes back at the next (recover_late_reset, recover_late_dsp_reset); lanes cases recover_outage, recover_resets, staged_reset, recover_arms | `make sim-full`, 34 of 34 cases on ea7c968 (clean clone, `make full`), 33 of 33 on 5d7b5da (clean clone, `make full`), 44b2161 (RTL of f4499f2) and fcd7e5d, runs/top-recovery and runs/top-recovery-late; runs/lanes-checks |
| A tx reset loses no more than the packet being packed | the open packet is dropped whole, instants are let go while the reset lasts, every later packet equals the model from sequence zero, a cut report is absent; a 20 us reset does not overrun the packer (OVERRUNS 0, was 25); every case fails on eb27dc5 with shifted packets | unit cases tx_reset_packets, tx_reset_reports, tx_reset_local_pll, tx_reset_long, top-level tx_reset_recording (302 packets equal to the model), runs/net-tx-reset, 32ad263 |
| Register requests at the edge of a decision | a selection cancel in the decision cycle is refused and the switch happens (cancel_race, nine offsets); an arm at ctrl cycle 0 of a second is taken and staging across the second step is not ended as missed (arm_second_start); a DECIMATION write at any of 17 cycles round the epoch moves both lanes, STATUS and the port at one epoch (write sweeps at lane skews 0, 1, 2); REPORTS counts reports sent through a mem reset in a report (reset_mem_p1, 516); each fails on eb27dc5 | `make test-lanes test-decimator test-detector`, runs/lanes-checks, runs/decimator-ooc, runs/detector-seconds, 32ad263 |
| Outcome stated wherever requests meet | an index of every place where two requests meet on one address or resource, each with its outcome or that the order is free, in the interface document | doc/interface.rst, Where requests meet |
| Detector settings held through a dsp or mem reset | every BLOCK_DETECTOR setting reads back unchanged after either reset with no host write, and every report, update and SRAM B sum after it equals the model (148 reports); the dsp case fails with the settings reset as before | `make test-detector` cases reset_dsp and reset_mem, runs/detector-seconds, 94331b1 |
| Timestamps true to the sample | half-amplitude point of a switched-on carrier inside output sample 0 at D = 1 (-0.026 to -0.022), 2 (-0.014 to -0.007), 4 (-0.007 to -0.006) and 100 (-0.001 to +0.001) | runs/top-timestamps, fd64a81, e88ef6c (D = 100 on 830b04d) |
| Converter inputs centre themselves | eye centres at 38, 22, 6 and 50 taps for board skews of 0.3, 0.7, 1.1 ns and none, equal to the model; retrained after a clock loss with the skew moved; budget margin 712 ps (both eye edges seen), 462 ps (one) | `make test-capture` case training, runs/capture-training, 1a6dd74 |
| Full-length case at the stated rates, pull-in through the RTL at N = 8,192 | full_rates passes over 0.0026 to 1.0896 s on 6012e45 (80,878 packets at 600.00 Mb/s, 39.062 Msps into the detector, carriers pulled to within 0.01 bin, 81,100 packets, 5,141 reports and 78 tracking records equal to the streamed model, 3 h 53 min) and on ea7c968 with every sample packet (81,100), report (5,116) and tracking record (78) equal to the streamed model, updates posted into the lanes: 600.00 Mb/s of payload with nothing missing, 39.062 Msps into the detector, SRAM A 58%, SRAM B 29%, carriers pulled from +20.83 and -20.17 bins to within 0.01 bin, two periods below threshold each in the fade; 3 h 50 min. Earlier on 5d7b5da: full_rates passes over 0.0026 to 1.0896 s, a whole production second with an epoch on each side: 80,878 packets, 600.00 Mb/s of payload with nothing missing, 39.062 Msps into the detector, SRAM A 58%, SRAM B 29%; carriers pulled from +20.83 and -20.17 bins to within 0.01 bin by the third valid period, two periods below threshold each in the fade, none posted; 6 h 5 min (on d5fa432 pull_in failed at 3 LSB of converter noise, CR-20) | `make full` in a clean clone, runs/top-full-rates, ea7c968 and 5d7b5da |
| 600 Mb/s recording drops nothing | record_600 and record_burst unit cases, top-level basic; full-length run at 600.00 Mb/s of payload from 0.0026 to 1.0896 s, a whole production second with an epoch on each side, with no sequence number, instant or flag missing | `make test-net`, e9428b9; runs/top-full-rates, d5fa432 (422 ms on fac9795) |
| Protocol models | control 2,618,583 states, lanes 6,663,584 states, every variant fails as it must | `make model`, runs/murphi-session and murphi-lane |
| RTL equal to the model sample for sample | every unit testbench; the nine CI top-level cases; the full-length case at the production second, 40,874,400 slot samples, 5,116 reports and 78 tracking records (`make full` in a clean clone of ea7c968, runs/top-full-rates) | `.ci/run` on ea7c968 (clean clone, release), 7d85fe0 and 255a281 (ten CI cases, tracking_driver_tones added), 6345327, fd7e18d, 5d7b5da and 08095e6 (RTL of f4499f2) |
| CI within about twenty minutes | 663 s for `make test` from a fresh clone of 040f895 (the release with its records) with an empty HOME, 24 steps passed; 936 s for `make test` from a fresh clone of ea7c968 with an empty HOME, 24 steps passed, beside the four routes and the simulations of `make full`; 815 s for `make test` from a fresh clone of 7d85fe0 with an empty HOME, 24 steps passed, 0 failed, beside four place-and-route runs; 840 s on 255a281, 865 s on 6345327, 691 s on fd7e18d; 1,278 s on 5d7b5da beside `make full` | `.ci/run` on 040f895, ea7c968, 7d85fe0, 255a281, 6345327, fd7e18d and 5d7b5da |
| A dsp reset begun before ctrl cycle D - 2,048 and released after it | the coming epoch is valid when the reset ends by D - 1,000, one second is lost when it ends past D - 896 (lanes section, one rule); lanes case recover_release flips the kept table at 4, 6 and 9 (81,344 samples and 300 records equal to the model), top-level recover_dsp_release brings it back at 1002 and loses 1003 (127,008 slot samples equal to the model); each fails with its expected epoch moved by a second | `make test-lanes`, 85b2b39; `make sim-full`, fcd7e5d and 44b2161 |
| Timing restructures with the function unchanged | the detector reader and accumulator of fcd7e5d proved equal to those of 32ad263 in every cycle (k-induction, depths 8 and 4), the SRAM A write queue proved never pushed while full (PDR); each proof fails on a planted one-character fault | `make formal-detector formal-detector-spoiled`, runs/formal-detector, fcd7e5d |
| Capture release rules from the datasheet alone | 13 of 13 datasheet cases, among them a lone channel released at first + 5, arrivals 0 and 3 at 7, a late word refused, a join kept in the cycle after the last loss and one sent back a cycle later; every new check fails on spoiled expectations | `make test-spec-capture spec-capture-spoiled`, runs/spec-capture, f400218 |
| Out-of-context timing, a third above the clock | capture chan 147.7 / 137.5 / 142.9 / 145.9 MHz and capture clocks 146.0 to 166.1 on seeds 1 to 4 (133, capture record run 18, fcd7e5d); SRAM mem 190.1 / 195.9 / 183.4 / 178.2 on seeds 1 to 4 (177, runs/sram-ooc run 6, 5ce3930); channelizer 152.77 (133, seed 1, run 7, fcd7e5d); lane 122.73 / 127.57 (100, seeds 1 and 2, 33ec7f1, runs/lanes-checks); selector 150.0 / 151.1 (133); scheduler 80.9 (67); decimator 112.5 / 103.1 on seeds 1 and 2 (100, 69fe1e2, runs/decimator-ooc run 10); network tx 176.9 / 202.6 / 184.6 / 188.8 and rx 209.2 / 195.9 / 198.3 / 200.0 on seeds 1 to 4 (166, every floor of `make ooc-net` held), dsp 103.2 / 103.6 / 102.8 / 109.6 (100) and ctrl 87.9 to 90.5 (67), ca6c8d0 | runs/capture-ooc run 18, runs/lanes-ooc, runs/decimator-ooc run 10, runs/net-ooc, runs/channelizer-ooc |
| Four-state run with no unknown control output after reset | on cbe553b without forces: 21 of 21 control outputs known, the planted unknown caught; on 34176e5 without forces on the reset chains, which the RTL now declares at 0: 21 of 21 control outputs known, the planted unknown caught; before, 21 of 21 control outputs known from four cycles after their domain's reset on the design files themselves; a planted unknown on phy_mdc is caught | `make fourstate`, cbe553b and 34176e5; `make fourstate`, runs/release-fourstate, ea7c968 (clean clone, `make full`), 6345327, fd7e18d, 5d7b5da (clean clone, `make full`) and f4499f2 (Icarus refused fcd7e5d; 32ad263 before) |
| Every clock crossing listed and synchronized | 305 crossings in 106 groups, none unresolved, on cbe553b and 34176e5; 299 crossings in 105 groups, none unresolved before the network mends | `make cdc-check`, cbe553b and 34176e5; `make cdc-check`, runs/release-cdc, ea7c968 (clean clone, `make full`), 6345327, fd7e18d, 5d7b5da, f4499f2, fcd7e5d and 32ad263 (297 on 7adf1f5 and earlier) |
| Crossings bounded in the routed delays, hold between related clocks | netlist of 4eb38d0, run 43 seed 4 (committed): 124 buses bounded, none over its bound, related-clock setup 0.515 ns (lanes' chan_down synchronizer) and hold 0.337 ns at least; netlist of 34176e5, run 39 seed 4 (committed, which misses tx and mem): 124 buses bounded, none over its bound, related-clock setup 0.531 ns and hold 0.343 ns at least; netlist of ea7c968, run 34 seed 4 (committed): 122 of 122 buses within bound (largest share the scheduler's target second held from ctrl into dsp, 7.82 of 13.33 ns), related-clock setup 0.842 ns and hold 0.343 ns at least; netlist of 5d7b5da, run 30 seed 4 (committed): 122 of 122 buses within bound (largest share 6.00 of 7.50 ns), related-clock setup 1.112 ns and hold 0.475 ns at least; seed 5: 122 of 122 buses within bound (3.74 of 7.50 ns; the largest share on every seed is SRAM B's two-flop synchronizer from dsp into mem), related-clock setup 1.467 ns and hold 0.337 ns at least; seed 6: 122 of 122, 5.56 of 7.50 ns, setup 1.292, hold 0.337; netlist of f4499f2, run 29 seed 4 (committed): 122 of 122 buses within bound (largest share SRAM B's two-flop synchronizer from dsp into mem, 5.67 of 7.50 ns), related-clock setup 1.037 ns and hold 0.346 ns at least (0.1 ns of primary-net skew assumed), every register path between outputs of one PLL ending in a synchronizer; seed 5: 122 of 122, 5.51 of 7.50 ns, setup 1.352, hold 0.337; run 25 seed 4 (fcd7e5d): 122 of 122, 5.19 of 7.50 ns, setup 1.398, hold 0.337 | `make cdc-bounds related-hold CDC_ROUTE=<seed 4 of run 43>`, cbe553b; `make cdc-bounds related-hold CDC_ROUTE=<seed 4 of run 39>`, 34176e5; `make cdc-bounds related-hold`, runs/release-cdc, runs/release-hold, runs/top-pnr run 34, ea7c968 (clean clone, `make full`), 5d7b5da, f4499f2 and fcd7e5d |
| Interface budgets with their assumed figures marked | SRAM, RGMII, SPI flash (MISO 14.41 ns after 6270691), MDIO, 1PPS, reference clocks; converter inputs in the capture section; no negative margin | budget section of the specification |
| Line coverage 90% | 95.5% (5,523 of 5,782 lines on cbe553b, 5,502 of 5,761 on 34176e5); 95.2% (5,068 of 5,322 lines on 255a281, 5,062 of 5,316 on fd7e18d, 5,048 of 5,302 on 5d7b5da) over the nine CI cases and nine directed cases, all eighteen passing | `make coverage-all`, cbe553b and 34176e5; `make coverage-all`, runs/release-coverage, ea7c968 (clean clone, `make full`, 5,068 of 5,322), 255a281, fd7e18d, 5d7b5da (clean clone, `make full`); 5,036 of 5,288 on 44b2161 (RTL of f4499f2) |
| Gate-level smoke test | 147 of 147 frames equal on cbe553b and on 34176e5; netlist frames equal to the RTL's, 147 of 147, netlist synthesized with the simulation parameters | `make gate-smoke`, cbe553b and 34176e5; `make gate-smoke`, runs/release-gate, ea7c968 (clean clone, `make full`), 255a281, fd7e18d, 5d7b5da (clean clone, `make full`) and f4499f2 (32ad263 before) |
| Every port has a ball and an I/O standard | 178 ports, 202 balls; the constraints and pin table are written again from the device database by flow/pinplan.py (bank, pair side, clock function, single use) and must equal the committed files; fails on a moved ball and on a database that moves one ball's bank | `make constraints-check`, 44b2161 |
| Release rule of `make pnr-seeds` on the netlist of f3b7c33: every clock on the committed seed and one of three others, 0.5 ns of chan and dsp on every seed | seed 4 (committed) chan 119.86 (100), dsp 90.88 (75), mem 150.69 (133.33), tx 128.78 (125), rx 167.06 (125), ctrl 75.70 (50), cap_clk 112.54 to 149.95 (100); seeds 5 and 6 meet every clock (dsp 86.44 and 81.42); seed 7 misses tx (114.92); no hold violation on any; chan and dsp keep 0.89 ns at least (seed 7's dsp, seed 5's chan); router1 2,955 to 5,123 s; seed 4 packs (1,909,856 bytes, not kept). Run 45 (ca6c8d0) met every clock on seeds 4 and 6 but seed 4 kept 0.219 ns of dsp | runs/top-pnr, run 46, f3b7c33; run 45, ca6c8d0 |
| Release rule of `make pnr-seeds`: every clock on the committed seed and one of three others, chan and dsp 0.5 ns to spare on every reported seed | netlist of ea7c968, all four seeds meet every clock with no hold violation: seed 4 (committed) chan 119.01 (100), dsp 83.48 (75), mem 159.21 (133.33), tx 161.29 (125), rx 152.65 (125), ctrl 80.52 (50), cap_clk 140.43 to 152.46 (100); seed 5 chan 126.12, dsp 84.58, mem 159.41, tx 159.18, rx 146.31, ctrl 75.60, cap_clk 129.74 to 149.08; seed 6 chan 117.84, dsp 90.91, mem 151.40, tx 170.82, rx 148.81, ctrl 81.45, cap_clk 133.07 to 156.37; seed 7 chan 111.99, dsp 78.30, mem 158.63, tx 165.23, rx 156.35, ctrl 80.17, cap_clk 142.41 to 162.15; chan and dsp keep 1.07 and 0.56 ns at least (seed 7); router1 1,179 to 1,729 s | runs/top-pnr, run 34, route group of `make full` in a clean clone of ea7c968 |
| Every clock met on the whole device, netlist of 5d7b5da, committed seed and one of three others | seed 4 (committed): chan 111.51 (100), dsp 83.78 (75), mem 164.34 (133.33), tx 163.37 (125), rx 154.15 (125), ctrl 78.25 (50), cap_clk 144.38 to 156.74 (100), router1 12,306 s; seeds 5 and 6 meet every clock too: seed 6 chan 117.12 (100), dsp 87.38 (75), mem 145.96 (133.33), tx 161.55 (125), rx 151.03 (125), ctrl 80.37 (50), cap_clk 135.80 to 152.14 (100); seed 5 chan 106.02, dsp 76.62, mem 144.38, tx 144.80, rx 168.61, ctrl 79.35, cap_clk 129.72 to 154.51; no hold violation on the three; seed 7 was still routing past 13,900 s when this was written | runs/top-pnr, run 30, clean clone of 5d7b5da |
| Every clock met on the whole device, netlist of f4499f2, committed seed and one of three others | seed 4 (committed): chan 110.95 (100), dsp 88.45 (75), mem 162.81 (133.33), tx 145.65 (125), rx 175.32 (125), ctrl 70.02 (50), cap_clk 136.43 to 150.78 (100); seed 5 meets every clock too (chan 114.16, dsp 76.56); no hold violation; set G with pockets in the regions and the capture core's unindexed cells kept with their channel | runs/top-pnr, run 29, netlist of f4499f2, floorplan of ffb985b |
| Every clock met on the whole device, netlist of fcd7e5d | set G seed 4 (committed): chan 107.40 (100), dsp 79.56 (75), mem 147.51 (133.33), tx 156.96 (125), rx 171.06 (125), ctrl 80.00 (50), cap_clk 140.21 to 152.44 (100); seeds 2, 3, 5, 6 and 8 meet every clock too, every routed seed with 0.69 ns of chan and 0.75 ns of dsp to spare at least; no hold violation on any route | runs/top-pnr, run 25, fcd7e5d |
| Whole design placed and routed at full size, bitstream packed | netlist of ea7c968: router1 finished seeds 4 to 7 in 1,179 to 1,729 s side by side; 70,242 of 83,640 TRELLIS_COMB, 57,923 TRELLIS_FF, 1,003 TRELLIS_RAMW, 183 of 208 DP16KD, 118 of 156 MULT18X18D; `ecppack --compress` packed seed 4's route into 1,845,420 bytes (not kept); netlist of 5d7b5da: router1 finished seeds 5 and 6 in 2,643 and 4,089 s beside the rest of `make full`; 70,189 TRELLIS_COMB, 57,370 TRELLIS_FF; router1 took 12,306 s on the committed seed 4; `ecppack --compress` packed seed 4's route into 1,840,296 bytes and seed 6's into 1,844,023 (not kept); netlist of f4499f2: router1 finished in 5,883 s (committed seed, beside three other routes and the full-length run); 70,214 of 83,640 TRELLIS_COMB, 57,302 TRELLIS_FF, 1,003 TRELLIS_RAMW, 183 of 208 DP16KD, 118 of 156 MULT18X18D; `ecppack --compress` wrote 1,845,728 bytes (not kept) | runs/top-pnr, run 34 (ea7c968), run 30 (5d7b5da) and run 29 (seed 4, f4499f2); routes in runs 9 to 34 |
| Every seed placed | seeds 4 to 7 of runs 46 (f3b7c33), 45 (ca6c8d0), 44 (6012e45) and 43 (4eb38d0) left strict legalisation with tiles held back in the converter and SRAM regions, where seeds 1, 4, 8 and 10 of c56d85a had stalled without them (runs 40 to 43); seeds 4 to 7 of run 34 left strict legalisation with pockets also for the mostly lone sets of up to 1,000 flip-flops (ea7c968), seed 7 among them, which stalled in runs 31 to 33; all twelve placements of runs 28 to 30 (seeds 4 to 7 three times) left it with pockets for the small sets only (`FLOORPLAN_POCKETS=2`, the default), where three of four stalled without them (run 27) | runs/top-pnr, runs 28 to 30, 34 and 43 to 46; runs/legaliser-stall |
| Routes repeatable from committed files | `make pnr-seeds pack` in a fresh clone of eb27dc5 gave every figure of run 23 seeds 1 to 4 again, to the hundredth of a MHz, and the same bitstream size | runs/top-pnr, run 23 again from a clean clone |

### Open

| Target | Best figure | Limit | Run, commit |
|---|---|---|---|
| Detector dsp a third above 75 MHz out of context | 99.99 / 98.35 / 98.87 / 100.04 MHz on seeds 1 to 4 against 100 (fcd7e5d); 102.05 / 98.08 / 95.65 / 94.76 with the writer's length copy kept apart (0f51bb2); 90.79 / 90.42 on seeds 1 and 2 of ca6c8d0 | the FFT's second-stage line, the accumulator's token queue, the finishing step's restart into its rate clears, and the restart copy's route (8.77 ns on seed 4 of run 40); the writer's length decode shared with the finishing step is gone in 0f51bb2; on ca6c8d0 the FFT's length register, merged by synthesis with the finishing step's copy (11.01 ns), and the register read (11.06 ns); keeping the FFT's copy apart gave 95.74 / 85.44 on paths of the finishing step's control and was not kept | runs/detector-ooc runs 37 to 40, fcd7e5d, 0f51bb2 and ca6c8d0 |
| Unit budgets | detector 18,300 TRELLIS_COMB against 11,000, capture 4,400 LUT4 against 2,400, scheduler 1,660 against 800, decimator 60 DP16KD against 16 (the job queue of 512 jobs in six of them), network about 7,000 LUT4 against 4,000 | full-size function | unit sections of the specification |

## Known issues

Each entry gives the reason. Figures name their run record.

Whole device
- Run 46 (f3b7c33) meets the release rule, but seed 7 misses tx (114.92 MHz) and the
  committed seed keeps 0.24 ns of tx, both on the tx reset joined with the dsp reset
  (next entry). Seed 7 keeps 0.89 ns of dsp, on the accumulator's token queue flush,
  whose logic was placed 76 columns from its flip-flop. Run 45 (ca6c8d0) missed the
  margin half of the rule on its committed seed (0.219 ns of dsp) on decimator lane 0's
  job queue, whose block RAM is read without its output register into the pop and back
  to the RAM's read enable; f3b7c33 takes the pop from a flip-flop copy of the pacing
  flag, and no route of run 46 shows that path. SRAM A's response FIFO (run 43's seed 7
  miss) is the worst mem path of run 46's seed 5 (6.17 ns, 1.33 ns to spare: its full
  flag into the write accept across the SRAM A box); its write side is unchanged.
- The capture core's release decision crosses the converter regions: on seed 1 of run
  42 (c56d85a) chan missed at 86.77 MHz through a LUT 40 columns from converter 3's
  FIFOs, and seed 5 of runs 40 and 41 kept 0.58 and 0.16 ns of chan on the same
  decision. Run 44's seeds 4 and 7 keep 1.54 ns of chan or more, as run 43's four
  seeds kept 1.5 ns, and run 45's seeds 4 to 6 1.38 ns or more, where the decision is
  the worst chan path of seeds 4 and 6; the path is unchanged.
- The held tiles rest on the placements seen, not on a bound. With the converter regions
  alone held (run 41) seeds 1, 2 and 7 stalled in strict legalisation; with the SRAM
  regions held too, seeds 1 and 7 of c56d85a (run 42) and seeds 4 to 7 of 4eb38d0,
  6012e45, ca6c8d0 and f3b7c33 (runs 43 to 46) placed. Seeds beyond 4 to 7 were not placed on those
  netlists. Without held tiles
  seeds 1, 4, 8 and 10 of c56d85a stalled (run 40). The region pockets of ea7c968
  (`FLOORPLAN_POCKETS=2`) were not tried again after run 38, where no seed placed.
- The SRAM queues' output registers add a mem cycle between a pair leaving the holding
  register and its access (three instead of two), which the fill test shows costs no
  throughput; the detector's specification gives the new figure.
- Release 1.0 (ea7c968, run 34) meets the release rule on all four seeds, but seed 7
  keeps only 0.56 ns of dsp, on the detector writer's write queue read across the die
  (12.77 ns, 11.48 ns of it route; 11.98 ns on seed 4), which no region holds together.
  Beyond the four reported seeds (run 35), seeds 1 and 2 meet every clock with 1.17 ns or
  more of chan and dsp, seed 3 meets every clock but keeps only 0.14 ns of dsp, and seed
  8 stalled in strict legalisation. Seed 3's path runs through twelve LUT levels from
  dechirp lane 0's look-ahead word and pop decision through the lane control's epoch
  and arm logic into a clock enable whose logic also takes the synchronized `chan_up`
  (13.19 ns); the netlist keeps those levels on every seed. Seed 8 stalled on SRAM A's LUT RAM, with every tile of the SRAM
  A box taken but its pockets (runs/legaliser-stall, section 5.5). Two fixes for it,
  tiles reserved for the SRAM regions' LUT RAM and the SRAM boxes closed to
  unconstrained logic, stalled more seeds or missed mem and were not kept (run 36): with
  the LUTs 84% used, room given to one box is taken from the next. The pockets rest on
  the placements seen, not on a bound.
- On the netlist of the first candidate, 5d7b5da (run 30, runs/top-pnr, the route group
  of `make full` in a clean clone), the committed seed 4 (1.03 ns of chan, 1.40 ns of dsp) and seeds 5 and 6
  meet every clock, seed 5 with only 0.28 ns of dsp, so
  `make pnr-seeds` fails the margin half of its release rule, and so does `make full`.
  Seed 7 was still routing past 13,900 s when this was written.
  Seed 5's dsp path (13.05 ns) runs from the finishing step's length decode to the
  writer's block-number shift: the two units each keep a registered copy of
  LENGTH_LOG2, synthesis merged the copies, and one decode of them sits between the
  units. 0f51bb2 keeps the writer's copy in a register_copy. The report handshake of
  run 29 (CR-19) no longer appears.
- The netlists after the first candidate route worse than it (runs 31 and 32). On fd7e18d only
  the committed seed meets every clock; on 6345327 only seed 7 does and the committed
  seed stalls in strict legalisation. A second placement of that seed with the same
  options reached the same placement and stopped on the same line, so the stall is
  repeatable on that netlist; which cells it cycles on was not read out. The new worst
  paths are the setting FIFO's pop in tx (8.12 ns on seed 5 of run 31, fixed in
  6345327), decimator lane 1 spread from x = 5 to 107 (14.27 ns of dsp on seed 6 of run
  31), the capture release's shared decision (10.01 ns of chan on seed 6 of run 32) and
  SRAM A's write queue, whose LUT RAM lies 60 columns from its pointers inside the SRAM A
  region (7.51 ns of mem on seed 6 of run 32).
- On 7d85fe0 (run 33) the committed seed and seed 5 meet every clock with more than
  0.5 ns of chan and dsp, seed 7 stalled in strict legalisation and seed 6 had not
  finished routing when this was written; the same netlist with the pockets of ea7c968
  is run 34. The worst dsp paths there are the detector
  writer's write-queue flag across the die (12.12 ns) and the accumulator's sample
  queue pointer into the pair-free decision (11.97 ns).
- Set E (each dechirp lane, its crossing and its decimator lane on one side of the lower
  half) legalised none of seeds 4 to 7 on 6345327: two stalled and two were refused
  with "Unable to find legal placement for all cells" (run 32). Set I (set G with each
  decimator lane on one side) keeps the lane together, but seed 4 stalled with it too,
  and seed 6 missed tx on the descriptor FIFO's pop (8.27 ns): every tx-side FIFO's read
  pointer sits by its write side, about 40 columns from the transmitter. Set G stays the
  default.
- The capture release's shared decision is the worst chan path on every route of
  6345327 (9.30 to 10.01 ns, 0.11 ns to spare on set I seed 7).
- The selector's worst chan path after its table reads were registered is its switch
  decision, the data second against the arm second into the bank in force (8.74 and
  8.85 ns on seeds 4 and 6 of run 31).
- The chan paths of run 30 were the selector's decision from its tables in distributed
  RAM, through about eight LUT levels (9.43 ns on seed 5, 8.54 ns on seed 6), which
  fd7e18d registers (runs/lanes-ooc), and on f4499f2
  a channel's read decision in the capture release (9.01 ns on seed 4 of run 29, through
  a LUT of the unindexed vector `release_logic.join_copy` 29 columns outside its region).
  The floorplan rule sends an unindexed capture core cell only where all its
  constrained neighbours lie, which left 135 cells to channel 2 against 503 to 629 to
  the others (run 29).
- The dsp paths left besides the writer's length are the recorder's payload check
  (11.44 ns on seed 6 of run 30), the decimator's job enable (12.74 ns on seed 7 of run
  28) and, on fcd7e5d, the accumulator's sample queue into its token queue and the
  lanes' crossing enable. The lanes' offset memory is read without its output register
  (4.85 ns from clock to output).
- Router2 has finished no whole-design route. Router1 took 2,775 to 5,883 s in runs 28
  and 29 and 2,643 and 4,089 s on two seeds of run 30, beside other routes and the
  full-length run; on two seeds of each of runs 29 and 30 it was still routing past
  7,500 s, and it was stopped on seed 6 of run 28 after 7,256 s with 295 wires still
  overused; it took 3,333 to 9,550 s in the
  clean-clone repeat of run 23, against 1,952 s alone (run 13).
- The static placer's strict legaliser places lone flip-flops last, with no limit on its
  search for one cell, and a flip-flop needs a tile whose flip-flops share its clock and
  LSR net. The converter regions are open to unconstrained logic, which fills nearly
  every tile with a flip-flop, and a capture FIFO's reset synchronizer (three lone
  flip-flops on their own reset net) then finds no compatible tile and evicts lone
  flip-flops that evict it back, without end (runs/legaliser-stall). Which seeds stall
  depends on how full the regions end up. Pockets in the regions for the lone
  flip-flops of every small set (`FLOORPLAN_POCKETS=2`, the default) placed all eight
  seeds of runs 28 and 29, but seed 7 stalled in runs 31 to 33: a converter clock's set
  of 201 flip-flops, 130 of them lone, was too large for the rule of 24 and found its
  region's tiles held by other sets. From ea7c968 the lone flip-flops of a set of up to
  1,000 that are mostly lone get pockets too, in a region that overlaps no larger one,
  and a region's pockets keep out of the smaller regions that overlap its box; pockets
  for every set up to 1,000 had taken the last free tiles from SRAM A's and chan0's LUT
  RAM and stalled earlier (runs/legaliser-stall, sections 5.1 to 5.4). The pockets rest
  on the placements seen, not on a bound: a region with more such sets than its pockets
  hold, or with too few free tiles left for its LUT RAM, could stall again. The stall
  watchdog of flow/pnr.sh stops such a placement after 2,400 s, and flow/probe reads out
  the cells it cycles on. Die-wide pockets
  (`FLOORPLAN_POCKETS=1`) placed seeds 4 to 7 in run 26 but cost rx on seeds 4 and 5
  (110.04 and 118.06 MHz), because they split the area by the RGMII pins. A variant with
  pockets in the regions only for sets without LUT-driven members stalled. flow/floorplan.py
  refuses a cluster split between regions that do not overlap and a block RAM or
  multiplier region ending between block columns, which hung the placer before
  (runs/top-floorplan). The HeAP placer stops at once on a decimator flip-flop of a
  36-flip-flop clock-enable set (runs/top-pnr, run 23).
- Set G is the default on the strength of two placements of the netlist of b16d98c
  (2.7% and 1.4% less wirelength than set B, inside the spread between seeds), and of
  run 17. SRAM A's and SRAM B's response FIFOs shared logic in the netlist of b16d98c, so
  no floorplan could hold both ports by their pins then; the netlists from 2ff8274 on
  pass the check with both port regions.
- The units use more than the plan's budget (see the Open table).

Device and tools
- nextpnr-ecp5 refuses the DLLDELD cell, so no DLL centres the capture clocks. The eye
  search takes its place after configuration, after every clock loss and on host
  request. Its budget rests on assumed board and drift figures and on the nominal 25 ps
  DELAYF tap (capture section).
- ecppack refuses the LVDS25 input standard; the pin plan uses LVDS in the 2.5 V banks.
- An I/O cell has one clock for its input and output registers, so the SRAM read capture
  runs on mem_clk and the forwarded SRAM clock leaves 0.94 ns early. The SRAM margins
  rest on assumed part and board figures; nextpnr reports no I/O timing.
- In nextpnr 0.11.1 the delay between related clocks carries the wrong sign. Every
  register path between two outputs of one PLL ends in a synchronizer, so these
  crossings are treated as asynchronous and bounded (runs/release-hold); the hold margins
  there assume 0.1 ns of skew between primary nets, which nextpnr does not model.
- RGMII receive hold is 0.54 ns less the primary clock network delay, which nextpnr does
  not model, so that margin is not shown (budget section).
- The requirements place the SRAMs and PHY on the top and bottom edges, which cannot hold
  136 pins in 99; SRAM B and the PHY moved to banks 3, 4 and 6 (pins and banks section).

Function
- A chan reset alone cuts the instant that is in the lanes at that moment, and that
  instant is lost (network section).
- A chan reset that begins, or a dsp reset that both begins and ends, after ctrl cycle
  D - 2,048 of a second (125 ms before the epoch) costs one more second before the kept
  table comes back (lanes section), as recover_late_reset and recover_late_dsp_reset
  show (runs/top-recovery-late). A dsp reset begun before D - 2,048 still makes the
  coming epoch if it ends by D - 1,000 (lanes case recover_release, top-level case
  recover_dsp_release). A release between D - 1,000 and D - 896 may make either epoch,
  and no case runs it.
- A DECIMATION write is taken by both lanes at the epoch after it, from one scheduled D
  held for eight dsp cycles from the first lane's epoch word. The lanes' epoch words
  arrive zero to two cycles apart in the cases run; nothing ties the eight cycles to
  that skew (runs/decimator-ooc, run 8).
- A second register request that reaches the bus in the cycle of the first access's
  answer would lose that answer. The control engine is the only bus master and never
  does so (register bus section of the interface).
- At D = 2,500 with N = 8,192 each block holds 625 samples and zeros, so every period
  is short and the loop posts no update; no rule refuses an N longer than the samples
  of a second. Above 35 slots
  at D = 10 the partial block can be lost to an overrun (counted in OVERRUNS), which the
  model does not model.
- At the busiest legal setting (D = 2, 51 slots, N = 256, P = 1) the detector of
  release 1.0 overruns (`make sim-detector-busiest` fails, runs/detector-busiest, ce0ba18);
  the upgraded detector passes it (sections 6 and 8 there, 7ac8e2e and 2aeba5a), so this holds for release
  1.0 only. In release 1.0 a period's last
  block waits for the finishing step of the one before, so a slot takes 260 cycles plus
  the step. With carriers in every slot and CONTROL bit 1 clear, the page before each
  partial block takes 19,282 of 18,624 cycles and every slot loses its partial block
  (459 of 510 reports a simulation second), and block 0 after it is reported invalid.
  With updates posted and rate steps (up to 390 cycles) a page takes 32,310 of 24,576
  cycles and 191 of 714 updates come late. With every slot below threshold it passes.
- The first rate after a gap in a slot's blocks is wrong, because the time base steps by
  one block over the gap.
- Tracking records can leave after sample packets that already hold later samples.
- A capture register write with one converter stopped is answered without error,
  because the capture registers live in chan (DR-11 row of the review table).
- A host arm queued behind a recovery that misses its epoch waits a second more (lanes
  section).
- A dsp reset cuts a detector report part-way out, so the report stream is left without
  its last word.
- The device accepts a REBOOT write while a flash command still runs, and PROGRAMN falls
  1 ms later regardless, so a page program sent just before the reboot is cut. A
  top-level test of the update program showed it (a program that rebooted straight after
  its last page left that page unprogrammed). host/flash_update.py as landed does not yet
  wait for the flash to be idle before REBOOT; that change and its top-level test have not
  landed. A lost answer to REBOOT cannot be recovered, and no register tells which image
  runs.
- `make formal-detector` proves the accumulator equal to its 32ad263 version, which no
  longer holds since the last block writes X in place of its sums; the proof was not run
  on the upgraded RTL and must be rewritten against it.
- An SRAM B pair carrying both the sum and X of a bin (three accesses a bin) was built
  and measured before X was written in place of the sums: DR-7 pages at P = 2 and 4
  took up to 25,008 cycles (runs of 8) and 23,474 (runs of 16) against the 21,696 of the
  page before the 226-sample partial block, with three to four overruns. The plan's
  estimate of 432 cycles a slot left out the scheduler's turnarounds. That version was
  not kept and no run record holds it.
- The detector section says the page after a lost partial block is not marked lost; the
  busiest-setting run on release 1.0 showed that it is (runs/detector-busiest), and the
  sentence is not yet corrected.
- In the top-level case busiest_recording (runs/detector-busiest, section 7, 7ac8e2e),
  221 of the 255 reports are above threshold although those slots carry noise only.
  They equal the model's reports, and the cause was not looked into.
- A 1,000 LSB tone at N = 8,192 with a partial last block of N/2 samples and d = 0.5
  reads 1.055% high at full halving in the model, outside the amplitude bar; the
  amplitude cases use whole blocks (runs/detector-carrier).
- The carrier measurement of report format 2 misses FU-2's case at P = 255 in the model:
  a carrier drifting 0.01 bin a block over the period puts the last block's tone up to
  1.75 bins from the sum's peak, beyond the own peak's reach of one bin and the gain
  table's half bin, and its amplitude reads 54% low (runs/measure-accuracy). It holds up
  to 1.9 bins of drift over a period (P = 192). Within a whole block the phase bar holds
  up to 0.01 bin of drift (0.76 degree at 0.02).
- With every FFT stage halving, a 1,000 LSB carrier misses the phase bar on partial
  blocks of M = N/2 (1.01 degrees at N = 256, 0.87 at 8,192) and of 194 of 256 (0.52),
  because the FFT output is then 250 to 379 LSB. The bars need the block's own output
  peak at 735 LSB or more, a SCALE that halves fewer stages (runs/measure-accuracy).
- The SRAM B bound on outstanding reads rests on the accumulator's 16 in-flight entries
  equalling the port's response depth, which `make check-sram-read-bound` compares in
  the elaborated design; SRAM A's limit of 16 is a counter bit that no check ties. Both
  response FIFOs fill only in the port testbench (sim-detector-sram-fill); in the
  detector testbench SRAM B's FIFO holds at most 7 words (runs/sram-response-fill).
- The detector's rate gain falls to a quarter after a loop's second estimate, so it
  follows a change of Doppler rate more slowly; no case has a leftover acceleration.
  A period whose partial block holds N/2 samples or more still posts, with the bias of
  its fraction.

- The old D's remainder at a change stays as a fixed latency at D = 1 and D = 2 until a
  change to a larger D. Changes that go between D = 1 and D = 2 alone can add up to 160
  cycles each, and once 448 jobs are queued the bypass instants leave unpaced and can
  overrun the recorder's packer. This is reasoned from the engine's budget (decimator
  section). decimation_change_1_2_1_2 runs three such changes with OVERFLOWS and
  OVERRUNS 0; no case runs a longer sequence.
- The decimator's history bank pointer does not advance at an epoch frame, so at a
  channelizer delay of 0 or 2 a bank frame at the end of a second is overwritten (D = 2,
  4 and 10 at delay 0, D = 2, 4 and 20 at delay 2). The top level's delay is 1, where no
  D is hit (decimator section).
- The lanes and the decimators are held to the same channelizer delay by one localparam
  in olr_top. Their unit defaults differ (1 and 0).
- At D of 2 and more the block in which a switch or an update takes effect starts with
  outputs of the old tag and is dropped, block 0 after every switch (detector section,
  switches).
- The network's holders are emptied by resets taken from registers that the tx reset
  clears, which assert a tx cycle after their FIFOs' read sides for a dsp or ctrl reset
  and release some cycles apart from them. That is safe because a FIFO shows no word
  while in reset or for several cycles after its release, which a comment argues and no
  proof or assertion shows.
- Other resets still join two resets in a gate ahead of a reset synchronizer: the dsp
  and tx resets into the recorder's sink reset, the ctrl reset with the dsp or tx reset
  into the settings' clears, the ctrl side's link flags and cdc_fifo's own read-side and
  write-side resets, which is the cause that the transmitter's holders no longer have.
  In run 44 the worst tx path of seeds 4 and 7 is of this kind: the tx reset runs 4.05
  and 4.72 ns across the die to the LUT that joins it with the dsp reset, shared by the
  recorder's sink reset and the read-side reset synchronizers of the record and report
  FIFOs (6.78 and 7.71 ns of 8 ns, tx met with 1.22 and 0.29 ns to spare). In run 45
  the worst tx path of seed 4 is of the same kind (7.52 ns, into the track FIFO's read
  side), and seed 5 misses rx (102.47 MHz against 125) on the rx reset routed 5.50 ns
  across the die to the LUT that joins it with the ctrl reset, ahead of rx_fifo's
  write-side reset synchronizer (9.76 ns). In run 46 seed 7 misses tx (114.92 MHz) on
  the tx reset joined with the dsp reset ahead of the report descriptor FIFO's read side
  (8.70 ns). Mending it in cdc_fifo changes when one
  side's reset reaches the other in every FIFO of the design, which was not done or
  verified here.
- The report cutter checks the report descriptor FIFO's room with every word but pushes
  the descriptor a cycle after the last word, so two reports of one word each meeting a
  descriptor FIFO with one free entry would lose the second descriptor. The detector's
  reports have 8 or 12 words (network section, known weaknesses).
- At the busiest detector setting beside 600 Mb/s of recording, control answers must
  stay under 3.6% of the link on average for the report FIFO's bound to hold (network
  section, buffer size).
- The ctrl reset clears the tx and dsp copies of the settings at once only while that
  domain is in reset as well, through the OR of the two resets, which can glitch when one
  rises as the other falls; otherwise the clear waits for a running tx or dsp clock.
- The network unit's recorder writes its sample RAM while held in dsp reset. The unit
  cases stop the word stream during a dsp reset, as the decimator does at the top level,
  so words arriving in the recorder's own reset are not tested.
Verification
- The host test test_process_killed_and_run_again (host/tests/test_flash_update.py)
  kills the update program after the receiver model has seen two page programs and
  expects the image to be incomplete. On a loaded machine the program can finish first:
  in `make test` on f3b7c33, beside four whole-device placements and two other runs, it
  failed (the memory already held the whole update), and run three times more by hand
  beside the routes it failed once. It passed in `make test` on ca6c8d0 and in `.ci/run`
  on f215c2f. host/flash_update.py and the test did not change; the race is in the test.
- On the RTL of ca6c8d0 `make sim-full` passed 41 of 41 top-level cases (1,158 s), and
  on that of 6012e45 41 of 41 (1,001 s), decimation_change_1_2_1_2,
  switch_recording_600_d1 and switch_recording_600_d2 among them. The full-length case
  was not run on ca6c8d0. The full-length cases ran on the production-second
  build of the same RTL: full_rates_short passes with the streamed model's rule for the
  configured D mended (eace063; before it the model took the configuration's own bus
  write of D as a change and left packets and reports not run), and full_rates
  passes on 6012e45 with the same rule (3 h 53 min): 80,878 packets at 600.00 Mb/s of
  payload with nothing missing from 0.0026 to 1.0896 s, 39.062 Msps into the detector,
  carriers pulled from +20.83 and -20.17 bins to within 0.01 bin, and 81,100 packets,
  5,141 reports and 78 tracking records equal to the streamed model.
- The check switch_reports is not spoiled by the self-check; it was seen to fail only
  against 3fc671a. The model refuses a change of D to a larger D while the detector is
  enabled, and any change of D in the streamed model.
- No case places a dsp reset while a report descriptor waits in its holder, or a ctrl
  reset in the cycles where a frame's header fields are loaded and its checksum formed.
- `make test-powerup` passes seeds 1 to 8 on 99b4c70 (runs/top-powerup), where every
  flop that logic samples before its domain's first clock edge has a declared value.
  Other flops with an asynchronous reset still start at random values in that build and
  take their reset value at the first edge of their clock. The RTL declares only values
  equal to a flop's reset value, which flow/ff_map.py turns into REGSET; what the device
  does with flops whose GSR resolves to "AUTO" with no GSR cell in the design was not
  read from the device documents. Icarus treats `if (x)` as false, so the four-state
  run alone did not show the reboot latch arming.
- The full-length run (`make top-full`, case full_rates) needs about 4 to 6 hours for
  its 1.09 s with coherent converter clocks (3 h 50 min on ea7c968, 6 h 5 min on
  5d7b5da; about 10 with wander, 20 before the faster models), so `make full` takes most of a working session. Its pull-in starts at second
  1001, when the predicts armed at 0.2 s take effect, and the blocks of second 1000 are
  invalid by plan. Its run on d5fa432 passed the rates check over a whole second and
  failed pull_in on the fade, because the case's converter noise put the FFT's noise
  floor under one unit (Open table); the case now has 20 LSB of noise, and its run on
  5d7b5da passed every check in 6 h 5 min.
  The full-length case has no wander, which every other top-level case keeps. Verilator tests every trigger on every evaluation pass, and the four
  converter clocks and the PLL outputs set about 25 time steps per 10 ns
  (runs/top-full-speed); a build with eight threads ran 25 times slower. The faster
  build replaces the capture's delay and gearbox models and the SRAM board with models
  compared with them in `make top-full-models`, not in the case. Its tones are made in
  the converter driver in integers that the model rebuilds, and its samples, reports and
  tracking records are compared with the streamed model (about a minute and under 1 GB,
  runs/top-full-model); the run of the whole case on ea7c968 passed that comparison
  (runs/top-full-rates).
- The testbench's local oscillator delay of 20,000.26 ps for 13 ppm rounds to 20,000 ps
  at 1 ps precision, so every top-level case runs the local oscillator at exactly
  25 MHz.
- The recovery cases, the late-reset and tx-reset cases, detector_reports and the D = 2,
  4 and 100 timestamp cases are outside CI (`make sim-full`). All 33 top-level cases
  passed on fcd7e5d, all 32 on 32ad263 and all 29 of that time on 7adf1f5
  (runs/top-recovery); they were not compared with spoiled expectations on those
  builds, except recover_dsp_release on its first run.
- The detector's short-period rule is compared in CI at one second length each side of
  N/2 (short_127, short_128) and the resets at P = 1 at one time step each
  (runs/detector-seconds). `make sim-detector-change` (outside CI, in `make full`) runs
  a change of LENGTH_LOG2 and of D while a report is held, on the FFT_LOG2_MAX = 13
  build; it compares with the model only up to the change, and it needs the next
  report to start within its 2,000-cycle hold. On that build the plain DR-7 case at
  P = 1 differs from the model from its fourth update on (2,623 errors), where the
  N = 256 build passes; the cause was not looked into.
- At N = 256, the CI length of tracking_loop, the rate half of the loop has no visible
  effect and is compared bit for bit only.
- The gate-level smoke test runs a netlist synthesized with the simulation parameters,
  because a production second lasts 200 million samples. It has no timing, and its case
  runs no block access, domain reset, detector or D other than 1.
- The crossing bounds of the netlist of 5d7b5da are read from three routes, run 30 seeds
  4, 5 and 6 (no unresolved crossing), and those of f4499f2 from run 29 seeds 4 and 5; the
  other seeds' routes were not put through the check. FIFO
  words, resets and PLL lock levels are not bounded, and the held-bus rule is accepted
  by source module, not proved.
- The planted faults M2 and M3 are caught by lint width warnings, not by simulation.
- `make ooc-decimator` stops in its summary with "no count for TRELLIS_DPR16X4",
  because Yosys prints no line for a cell type that the unit no longer uses; the
  figures of decimator-ooc run 10 are read from the nextpnr logs, and the script is
  not mended.
- The protocol models are small (two datagrams in flight, one lane of two slots) and
  leave out domain resets other than ctrl and the second lane, and the kept table of
  the recovery (protocol models section).
- The golden-image fallback of the flash cannot be exercised without a board and was not
  run.
- The carrier measurement and the host's formula to the converter input are checked in
  the model only (`model/tests/test_measure.py`, `test_carrier.py`, simulation second,
  N = 256, one slot); the RTL and a top-level case are not compared yet.
