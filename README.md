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
| `make pnr SEED=n` | place and route of the whole design on one seed (static placer, floorplan set G of flow/floorplan.py, router1), with the timing summary and a placement picture; `FLOORPLAN_SET`, `PLACER` and `ROUTER` choose others |
| `make full` | the runs outside CI: four seeds side by side, packing, the long and full-length top-level cases, gate-level smoke test, four-state run, coverage, clock-crossing check, routed crossing bounds and related-clock setup and hold |
| `make model` | the Murphi protocol models (rumur) |
| `make figures-detector` | the detector's pull-in and detection-rate figures |

## Status

The figures below name the run record and the commit they come from. The whole-device
figures come from run 23 on the netlist of 7adf1f5, the final commit's RTL.

### Met

| Target | Figure | Run, commit |
|---|---|---|
| Channelizer ripple under 1 dB over the central 80% | 0.482 dB | `python3 -m olr.channelizer figures`, runs/channelizer-ooc, f6fd723 |
| Channelizer rejection of 45 dB from 1.5 subbands off centre | 60.88 dB prototype, 55.84 dB bit-exact | same |
| Decimator ripple under 0.5 dB, aliases 50 dB down, every legal D | 0.348 dB, -51.2 dB worst (D = 2) | `python3 -m olr.decimator sweep`, 61d2dd0 |
| Predict phase error under 0.001 cycle over an epoch | 5.9e-5 cycle | model/tests/test_lanes.py, a7a0af9 |
| Carrier 20 bins off pulled to one bin in three periods | at P = 1, 2 and 4, N = 8,192, production second, in the model | `make figures-detector`, runs/detector-seconds, a40adac |
| Carrier held within one bin through a fade | true residual at most 0.35, 0.69 and 0.26 bin from the third period on at P = 1, 2 and 4 (was 1.18 at P = 1), and at most 0.44 from the fourth on with three more noise seeds; rate gain falling to a quarter, no update from a period whose partial block is under N/2 samples | `make figures-detector`, runs/detector-seconds, a40adac |
| Tracking loop closed through the RTL | tracking_loop (CI): two carriers in slots of both lanes pulled from +20.32 and -20.68 bins to within 0.004 bin in the second period and held through a fade, an update during predict staging; 105 packets, 72 reports, 140 tracking records equal to the closed-loop model | runs/top-tracking-loop, e88ef6c |
| Detection and false-alarm rates from the model | Monte Carlo within its spread of theory for P = 1, 4, 16, 64 | `make figures-detector`, 541c1b3, table unchanged on 2024a9d |
| Detector uses every sample of a second | 100% at D = 1, 10, 100 and 2,500 with N = 8,192 (was 99.6, 99.6, 52.4 and 0%), time-base rate error 0 (was -13.3, -46.3, -4.6%); testbench at N = 8,192 bit-exact with the model at all four D | `python3 -m olr.detector seconds`, `make sim-detector-seconds`, runs/detector-seconds, 440ce72 |
| Recovery without host action | recover_chan_reset, recover_dsp_reset, recover_resets, recover_reference (dr3_reference with no host arm, 485 packets equal to the model) and selection_outage pass; lanes cases recover_outage, recover_resets, staged_reset, recover_arms | runs/top-recovery, e88ef6c, again on 67cc962 and e83e64b; runs/lanes-checks |
| Detector settings held through a dsp or mem reset | every BLOCK_DETECTOR setting reads back unchanged after either reset with no host write, and every report, update and SRAM B sum after it equals the model (148 reports); the dsp case fails with the settings reset as before | `make test-detector` cases reset_dsp and reset_mem, runs/detector-seconds, 94331b1 |
| Timestamps true to the sample | half-amplitude point of a switched-on carrier inside output sample 0 at D = 1 (-0.026 to -0.022), 2 (-0.014 to -0.007), 4 (-0.007 to -0.006) and 100 (-0.001 to +0.001) | runs/top-timestamps, fd64a81, e88ef6c (D = 100 on 830b04d) |
| Converter inputs centre themselves | eye centres at 38, 22, 6 and 50 taps for board skews of 0.3, 0.7, 1.1 ns and none, equal to the model; retrained after a clock loss with the skew moved; budget margin 712 ps (both eye edges seen), 462 ps (one) | `make test-capture` case training, runs/capture-training, 1a6dd74 |
| 600 Mb/s recording drops nothing | record_600 and record_burst unit cases, top-level basic; full-length run at 600.00 Mb/s of payload over 183 ms of the production second with no packet missing | `make test-net`, e9428b9; runs/top-full-rates, 830b04d |
| Protocol models | control 2,618,583 states, lanes 6,663,584 states, every variant fails as it must | `make model`, runs/murphi-session and murphi-lane |
| RTL equal to the model sample for sample | every unit testbench; the nine CI top-level cases | `.ci/run` on 7adf1f5 |
| CI within about twenty minutes | 1,173 s for `make test` from a fresh clone with an empty HOME, 22 steps passed, 0 failed | `.ci/run` on 7adf1f5 |
| Capture release rules from the datasheet alone | 13 of 13 datasheet cases, among them a lone channel released at first + 5, arrivals 0 and 3 at 7, a late word refused, a join kept in the cycle after the last loss and one sent back a cycle later; every new check fails on spoiled expectations | `make test-spec-capture spec-capture-spoiled`, runs/spec-capture, f400218 |
| Out-of-context timing, a third above the clock | capture chan 146.2 / 146.9 MHz and capture clocks 147.1 to 162.5 on seeds 1 and 2 (133, capture record run 17, 67cc962); SRAM mem 190.1 / 195.9 / 183.4 / 178.2 on seeds 1 to 4 (177, runs/sram-ooc run 6, 5ce3930); channelizer 149 to 155 (133); lane 122.73 / 127.57 (100, seeds 1 and 2, 33ec7f1, runs/lanes-checks); selector 150.0 / 151.1 (133); scheduler 80.9 (67); decimator 112.5 / 118.0 / 114.2 (100); network tx 186.4 / 166.5 (166); network rx 193.7 / 199.8 (166); ctrl 86.6 to 94.9 (67) | runs/capture-ooc run 16, runs/lanes-ooc, runs/decimator-ooc run 7, runs/net-ooc, runs/channelizer-ooc |
| Four-state run with no unknown control output after reset | 21 of 21 control outputs known from four cycles after their domain's reset on the design files themselves; a planted unknown on phy_mdc is caught | `make fourstate`, runs/release-fourstate, 7adf1f5 (f6fa1b6 before) |
| Every clock crossing listed and synchronized | 297 crossings in 105 groups, none unresolved | `make cdc-check`, runs/release-cdc, f6f5b2b, again on the netlists of 67cc962, a03f0bd, 33ec7f1 and 7adf1f5 |
| Crossings bounded in the routed delays, hold between related clocks | 122 of 122 buses within bound on run 23, seed 1 (largest share SRAM B's synchronizer from dsp into mem, 4.35 of 7.50 ns); every register path between outputs of one PLL ends in a synchronizer, related-clock setup 0.963 ns and hold 0.337 ns at least (0.1 ns of primary-net skew assumed) | `make cdc-bounds related-hold`, runs/release-cdc, runs/release-hold, 7adf1f5 |
| Interface budgets with their assumed figures marked | SRAM, RGMII, SPI flash (MISO 14.41 ns after 6270691), MDIO, 1PPS, reference clocks; converter inputs in the capture section; no negative margin | budget section of the specification |
| Line coverage 90% | 95.3% (4,987 of 5,235 lines) over the nine CI cases and nine directed cases, all eighteen passing | `make coverage-all`, runs/release-coverage, 7adf1f5 |
| Gate-level smoke test | netlist frames equal to the RTL's, 147 of 147, netlist of 36,888 LUT4 and 54,681 TRELLIS_FF synthesized with the simulation parameters | `make gate-smoke`, runs/release-gate, 7adf1f5 (f6fa1b6 before) |
| Every port has a ball and an I/O standard | 178 ports, 202 balls, checked against the device database | `make constraints-check` |
| Every clock met on the whole device, committed seed and one of three others | set G seed 1 (committed): chan 109.91 (100), dsp 85.29 (75), mem 175.84 (133.33), tx 164.91 (125), rx 159.80 (125), ctrl 83.17 (50), cap_clk 136.33 to 154.23 (100); seeds 3 and 4 of set G and seed 1 of set H meet every clock too; no hold violation on any route; chan and dsp at least 0.53 and 1.47 ns to spare on set G seeds 1 to 4 | runs/top-pnr, run 23, 7adf1f5 |
| Whole design placed and routed at full size, bitstream packed | router1 finished in 6,829 s (committed seed, machine shared with five other routes); 70,094 of 83,640 TRELLIS_COMB, 57,279 TRELLIS_FF, 1,003 TRELLIS_RAMW, 183 of 208 DP16KD, 118 of 156 MULT18X18D; `ecppack --compress` wrote 1,840,673 bytes (not kept) | runs/top-pnr, run 23 (set G, seed 1), 7adf1f5; routes in runs 9 to 23 |

### Open

| Target | Best figure | Limit | Run, commit |
|---|---|---|---|
| chan and dsp 0.5 ns to spare on every reported seed, every clock on every routed seed | run 23: set H seed 1 dsp 76.06 (0.19 ns to spare); set G seed 2 mem 132.84 (133.33, 0.03 ns short); set G seed 5 stalled in strict legalisation | set H: the detector's restart hold copies 79 columns from their decision; seed 2: SRAM A's fenced head and request FIFO fetch 29 to 34 columns apart | runs/top-pnr, run 23, 7adf1f5 |
| Detector dsp a third above 75 MHz out of context | 97.72 / 98.64 / 92.19 / 93.43 MHz on seeds 1 to 4 against 100 (101.51 / 100.02 / 100.36 / 92.89 before the settings and loop changes) | single routes of 9 to 11 ns that move with placement: the FFT's distributed-RAM delay lines and its lone stage, the restart into the finishing step, the mask into the writer's queue enable | runs/detector-ooc runs 33 to 36, fd1415e |
| Full-length rates over a whole production second | 183 ms of one second reached in 202 minutes (about 20 hours for the whole) | Verilator speed, about 15 us of simulated time per second | runs/top-full-rates, 830b04d |
| Unit budgets | detector 18,300 TRELLIS_COMB against 11,000, capture 4,400 LUT4 against 2,400, scheduler 1,660 against 800, decimator 54 DP16KD against 16, network about 7,000 LUT4 against 4,000 | full-size function | unit sections of the specification |

## Known issues

Each entry gives the reason. Figures name their run record.

Whole device
- On the netlist of 7adf1f5 (run 23, runs/top-pnr) set G seeds 1, 3 and 4 and set H seed
  1 meet every clock with no hold violation. Seed 2 misses mem by 0.03 ns (SRAM A's
  fenced head and its request FIFO fetch placed 29 to 34 columns apart), set H keeps only
  0.19 ns of dsp (the detector's restart hold copies 79 columns from their decision), and
  seed 5 stalled in strict legalisation. No fix of these was made or run.
- The lanes' offset memory is read without its output register (4.85 ns from clock to
  output), the start of the slowest dsp path of the committed seed (11.73 ns against
  13.33).
- The chan paths left are the capture unit's release logic (second_start and
  second_known into the channelizer input register, 9.10 ns on the committed seed) and a
  position count shared by the channelizers across the die (9.47 ns on seed 4).
- Router2 has finished no whole-design route. Router1 took 2,076 to 6,829 s with six
  routes sharing the machine (run 23) against 1,952 s alone (run 13).
- The static placer's strict legaliser places clusters largest first with no limit on its
  search, and a flip-flop needs a tile whose flip-flops share its clock and LSR net.
  Before 7adf1f5 the synchronous resets made 159 LSR control sets, and five of seven set
  G placements of run 22 stalled; with them made in logic, one of five set G placements
  stalled in run 23 (seed 5), so small control sets were one cause, not proved the only
  one. flow/floorplan.py refuses a cluster split between regions that do not overlap and
  a block RAM or multiplier region ending between block columns, which hung the placer
  before (runs/top-floorplan). The HeAP placer stops at once on a decimator flip-flop of a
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
- A reset that ends after ctrl cycle D - 2,048 of a second (125 ms before the epoch)
  costs one more second before the kept table comes back (lanes section), as
  recover_late_reset and recover_late_dsp_reset show (runs/top-recovery-late). The
  lanes section says in one place that a dsp reset that begins before D - 2,048 and ends
  after it still makes the coming epoch if staging ends before D, and in another that it
  comes back one epoch later, which the model follows. The specification has not
  settled it and no case covers it.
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
- The first rate after a gap in a slot's blocks is wrong, because the time base steps by
  one block over the gap.
- Tracking records can leave after sample packets that already hold later samples.
- A capture register write with one converter stopped is answered without error,
  because the capture registers live in chan (DR-11 row of the review table).
- A host arm queued behind a recovery that misses its epoch waits a second more (lanes
  section).
- A dsp reset cuts a detector report part-way out, so the report stream is left without
  its last word.
- The SRAM B bound on outstanding reads rests on the accumulator's 16 in-flight entries
  equalling the port's response depth, which `make check-sram-read-bound` compares in
  the elaborated design; SRAM A's limit of 16 is a counter bit that no check ties. Both
  response FIFOs fill only in the port testbench (sim-detector-sram-fill); in the
  detector testbench SRAM B's FIFO holds at most 7 words (runs/sram-response-fill).
- The detector's rate gain falls to a quarter after a loop's second estimate, so it
  follows a change of Doppler rate more slowly; no case has a leftover acceleration.
  A period whose partial block holds N/2 samples or more still posts, with the bias of
  its fraction.

Verification
- The full-length run (`make top-full`, case full_rates) needs about 20 hours for a
  whole production second. It reached 183 ms (runs/top-full-rates, 830b04d), so the
  rates check over a second with an epoch on each side and the N = 8,192 pull-in through
  the RTL were not reached. Its tones are made in the converter driver, so nothing in it
  is compared with the model.
- The recovery cases, detector_reports and the D = 2, 4 and 100 timestamp cases are
  outside CI (`make sim-full`). All nine passed on 67cc962 and on e83e64b, and
  recover_chan_reset, recover_dsp_reset and detector_reports on b8f42b7
  (runs/top-recovery). None was run on the final commit, whose detector adds register
  stages, restart copies and a memory register decode a cycle ahead.
- The detector's short-period rule is compared in CI at one second length each side of
  N/2 (short_127, short_128) and the resets at P = 1 at one time step each
  (runs/detector-seconds); a settings write or a change of D during a report was not
  run.
- At N = 256, the CI length of tracking_loop, the rate half of the loop has no visible
  effect and is compared bit for bit only.
- The gate-level smoke test runs a netlist synthesized with the simulation parameters,
  because a production second lasts 200 million samples. It has no timing, and its case
  runs no block access, domain reset, detector or D other than 1.
- The crossing bounds are read from one route, run 23 seed 1 (netlist of 7adf1f5, no
  unresolved crossing); the other seeds' routes were not put through the check. FIFO
  words, resets and PLL lock levels are not bounded, and the held-bus rule is accepted
  by source module, not proved.
- The planted faults M2 and M3 are caught by lint width warnings, not by simulation.
- The protocol models are small (two datagrams in flight, one lane of two slots) and
  leave out domain resets other than ctrl and the second lane, and the kept table of
  the recovery (protocol models section).
- The golden-image fallback of the flash cannot be exercised without a board and was not
  run.
