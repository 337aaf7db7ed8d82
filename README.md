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
| `make pnr SEED=n` | place and route of the whole design on one seed (static placer, floorplan set B of flow/floorplan.py, router1), with the timing summary and a placement picture; `FLOORPLAN_SET`, `PLACER` and `ROUTER` choose others |
| `make full` | the runs outside CI: four seeds side by side, packing, the long top-level cases, gate-level smoke test, four-state run, coverage, clock-crossing check |
| `make model` | the Murphi protocol models (rumur) |
| `make figures-detector` | the detector's pull-in and detection-rate figures |

## Status

The figures below name the run record and the commit they come from.

### Met

| Target | Figure | Run, commit |
|---|---|---|
| Channelizer ripple under 1 dB over the central 80% | 0.482 dB | `python3 -m olr.channelizer figures`, runs/channelizer-ooc, f6fd723 |
| Channelizer rejection of 45 dB from 1.5 subbands off centre | 60.88 dB prototype, 55.84 dB bit-exact | same |
| Decimator ripple under 0.5 dB, aliases 50 dB down, every legal D | 0.348 dB, -51.2 dB worst (D = 2) | `python3 -m olr.decimator sweep`, 61d2dd0 |
| Predict phase error under 0.001 cycle over an epoch | 5.9e-5 cycle | model/tests/test_lanes.py, a7a0af9 |
| Carrier 20 bins off pulled to one bin in three periods and held through a fade | within one bin from the third period at P = 1, 2, 4, N = 8,192, production second | `make figures-detector`, 541c1b3 |
| Detection and false-alarm rates from the model | Monte Carlo within its spread of theory for P = 1, 4, 16, 64 | same |
| 600 Mb/s recording drops nothing | record_600 and record_burst unit cases, top-level basic | `make test-net`, e9428b9 |
| Protocol models | control 2,618,583 states, lanes 6,663,584 states, every variant fails as it must | `make model`, runs/murphi-session and murphi-lane |
| RTL equal to the model sample for sample | every unit testbench; top-level basic: 415 packets, 209,160 slot samples; the eight CI cases | `.ci/run` on b16d98c |
| Out-of-context timing, a third above the clock | channelizer 149 to 155 MHz (133), capture chan 133.1 to 140 MHz (133), lane 108.2 (100), selector 146.1 (133), decimator 117.4 / 122.4 (100, e50c78e), network rx 193.7 / 199.8 (166), dsp 101.5 to 107.6 (100), ctrl 86.6 to 94.9 (67, e3e695e) | runs/*-ooc |
| Four-state run with no unknown control output after reset | 21 of 21 control outputs known from four cycles after their domain's reset, every domain out of reset by 42.1 us; a planted unknown on phy_mdc is caught | `make fourstate`, runs/release-fourstate, 335d592 and d90e8cf |
| Gate-level smoke test | netlist frames equal to the RTL's, 147 of 147, with the active-low resets mapped into the slice LSR inverters and the DCCA nets | `make gate-smoke` on the RTL of 04bac1d, runs/release-gate |
| Line coverage 90% | 94.8% over the CI and directed cases | `make coverage-all`, runs/release-coverage, ee59eeb (not run again since) |
| Whole design placed and routed at full size, bitstream packed | router1 finished in 1,952 s; 64,615 of 83,640 TRELLIS_COMB, 161 of 208 DP16KD, 118 of 156 MULT18X18D, 16 of 16 primary clock nets; ecppack wrote 1,696,169 bytes | runs/top-pnr, run 13 (set B, seed 5), b16d98c; earlier routes in runs 9, 10 and 12 |
| Every port has a ball and an I/O standard | 178 ports, 202 balls, checked against the device database | `make constraints-check` |
| CI within about twenty minutes | 876 s for `make test` from a fresh clone with an empty HOME, 20 steps passed, packing onto the device included | `.ci/run` on b16d98c |

### Open

| Target | Best figure | Limit | Run, commit |
|---|---|---|---|
| Every clock met on the whole device | run 13, seeds 5 / 4: chan 94.70 / 78.38 (100), dsp 70.38 / 69.04 (75), mem 115.79 / 119.69 (133.33) MHz missed; tx 133.12 / 144.51 (125), rx 136.84 / 148.48 (125), ctrl 86.13 / 85.23 (50), cap 148.9 to 172.7 (100) met; no hold violation. Run 12, seeds 4 / 5: chan 85.14 / 85.70, dsp 73.16 / 72.94, mem 109.27 / 111.11 | register bus and capture logic (chan), routes between units (dsp), an SRAM A synchronizer placed across the die (mem) | runs/top-pnr, run 13 (set B), b16d98c; run 12, 04bac1d |
| Network tx a third above 125 MHz out of context | 150.4 / 160.0 MHz against 166 | block RAM clock to output (5.05 ns, an inferred DP16KD has no output register) into the record FIFO's first register | runs/net-ooc, e3e695e |
| SRAM mem a third above 133 MHz out of context | 142.1 / 152.4 MHz against 177 | pop decision of the two-entry hold queue in the SRAM port | runs/detector-ooc, runs 13 and 14 |
| Detector dsp a third above 75 MHz out of context | 82.4 / 85.1 MHz against 100 | FFT enable on general routing out of context (about 3,600 loads; a primary net in the whole design) | runs/detector-ooc, run 14 |
| Unit budgets | detector 17,700 LUT against 11,000, decimator 5,300 LUT4 and 54 DP16KD against 5,000 and 16, network 7,000 against 4,000 | full-size function | unit sections of the specification |

## Known issues

Each entry gives the reason. Figures name their run record.

Whole device
- Routed on seeds 5 and 4 of run 13 (runs/top-pnr, b16d98c), the design misses chan
  (94.70 and 78.38 against 100 MHz), dsp (70.38 and 69.04 against 75) and mem (115.79
  and 119.69 against 133.33); run 12 on 04bac1d missed the same three on two seeds. The release rule of the committed seed
  and one of three others meeting every clock is not met. Router2 has finished no
  whole-design route. Router1 finished six (runs 9, 10, 12 and 13) and was stopped on
  three others, at 57,349 arcs after 9,446 s (run 8), 111 arcs after 4,978 s (run 9)
  and 100 arcs after 5,481 s (run 12, set A).
- The chan paths run through the capture unit, from the register bus through the trims
  or through twelve LUT levels of the release logic, which gathers the FIFO heads of all
  four converters across the upper half of the die. A register stage there is the fix
  that follows; it is not made.
- The mem path of run 12 was the reset of SRAM A's pad registers, one inverted net along
  the whole top edge; those registers lost their reset in b16d98c, and mem rose from
  111.11 to 115.79 MHz on seed 5. The path left starts at the write-side reset
  synchronizer of SRAM A's response FIFO, placed 109 columns from the controller.
- The dsp paths are long routes between units (lane crossing to lane switch logic,
  detector reader to its mask decision), 0.4 to 1.2 ns short.
- The floorplan sets that also place the dechirp lanes with their decimators (C) or the
  detector's accumulator and SRAM ports (D) stall the static placer in its strict
  legalisation, and the FFT enable copies of 90e8f75 stalled it with every set
  (runs 10 to 12); both were left out, and why they stall was not found.
- CI packs the synthesized netlist onto the device with the pin plan's constraints
  (`make pack-check`) but writes no bitstream, which needs a routed design.
- The units use more than the plan's budget: detector about 17,700 TRELLIS_COMB against
  11,000, decimator 54 DP16KD against 16, network about 7,000 LUT4 against 4,000 (unit
  sections of the specification).

Device and tools
- nextpnr-ecp5 refuses the DLLDELD cell, so the capture clocks are not centred by a DLL.
  Every converter input starts 50 DELAYF taps (a nominal 1.25 ns) late, nothing tracks
  process and temperature, and the host trims each board (runs/capture-io).
- ecppack refuses the LVDS25 input standard; the pin plan uses LVDS in the 2.5 V banks.
- An I/O cell has one clock for its input and output registers, so the SRAM read capture
  runs on mem_clk and the forwarded SRAM clock leaves 0.94 ns early. The SRAM margins of
  about 0.9 ns rest on assumed part and board figures; nextpnr reports no I/O timing.
- In nextpnr 0.11.1 the delay between related clocks carries the wrong sign (a later
  upstream fix), so hold between outputs of one PLL is checked with that error. Hold on a
  single clock is checked, and the flow self-test sees it fail on a known violation.
- The requirements place the SRAMs and PHY on the top and bottom edges, which cannot hold
  136 pins in 99; SRAM B and the PHY moved to banks 3, 4 and 6 (pins and banks section).

Timing out of context
- Network tx reaches 150.4 and 160.0 MHz against 166 (runs/net-ooc, e3e695e). The path
  left holds only the record FIFO's block RAM read and its route, because an inferred
  DP16KD has no output register; an instantiated block RAM with its output register was
  not tried.
- SRAM mem reaches 142.1 and 152.4 MHz against 177 (runs/detector-ooc, runs 13 and 14).
  Every route stops in the SRAM port's two-entry hold queue, whose LUT RAM head decides
  its own pop; the fix (head in flip-flops, fence condition registered) is not made.
- Detector dsp reaches 82.4 and 85.1 MHz against 100 out of context, where the FFT
  enable's 3,600 loads hang on one flop over general routing (runs/detector-ooc, run 14).
  Out of context the enable's DCCA reaches no block RAM clock enable, so that target
  reads the DCCA as a wire; the whole design carries the enable on a primary net.
- Capture chan meets 133 MHz on seed 2 by 0.1 MHz (runs/capture-ooc).

Function
- A chan reset alone cuts the instant that is in the lanes at that moment, and that
  instant is lost (network section, found by dr3_reference).
- A selection arm whose decision point (the last frame of the second before it) falls
  inside a reference outage was never taken in a trial arrangement of dr3_reference; the
  lanes section does not state that outcome, nor whether a later epoch takes the arm.
- Predicts are not reloaded automatically after a chan or dsp reset; the host arms them
  again, which falls short of recovery without host action for the tracking predicts.
  A predict arm does not survive a ctrl reset.
- After a dsp reset the decimator reports D = 1 until the next epoch frame puts the
  requested D back in force.
- The detector never reads the partial block at the end of each second (48% of the data
  at D = 100), and its loop time base counts partial blocks as whole (up to 3% low rate).
- The lanes' block length (BLOCK_LANE 0x001) must equal the FFT length times D, or
  updates land inside blocks and those blocks are dropped.
- Tracking records can leave after sample packets that already hold later samples.
- A capture register write with one converter stopped is answered without error,
  because the capture registers live in chan (DR-11 row of the review table).

Verification
- The top-level cases outside CI were run on the tree of their own commits and not
  repeated on the final one: dr3_reference (reference stopped over three epochs) passes
  with 485 packets equal to the model (39bb0fb), and detector_reports passes with its
  30 reports equal to the model in all eight words (2f6c2ce). No case compares the
  reports while the detector posts updates (cover_detector posts them unchecked).
- dr8_timestamps locates the half-amplitude point of a switched-on carrier at D = 1 only
  (-0.026 to -0.022 output samples, inside sample 0, fd64a81).
- The directed coverage cases that failed (runs/release-coverage) pass after their
  fixes: cover_decimation_4 and cover_decimation_10 (invalid decimator input taken as
  zero, e50c78e; the packets check no longer requires the last, unfilled packet,
  1bde902), cover_registers (selector cancel refused with no arm pending, 069e3df) and
  cover_pps_bridge (epoch check, 6c9ca25). `make coverage-all` was not run again, so the
  coverage figure is the one of its record.
- The gate-level smoke test runs a netlist synthesized with the simulation parameters,
  because a production second lasts 200 million samples; it has no timing.
- The clock-crossing check (`make cdc-check`, outside CI) flags 40 endpoints of the
  netlist of 1103a4c: 36 table reads of the FFT twiddles, which have no write clock, and
  4 inputs of the mem register block response that it traces to ctrl. The second group
  is not resolved. Routed delay bounds of the crossings have no finished route to read.
- The planted faults M2 and M3 are caught by lint width warnings, not by simulation.
- The protocol models are small (two datagrams in flight, one lane of two slots) and
  leave out domain resets other than ctrl and the second lane
  (protocol models section).
- The golden-image fallback of the flash cannot be exercised without a board and was not
  run.
