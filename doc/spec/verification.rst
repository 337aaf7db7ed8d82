Verification
============

Top-level testbench
-------------------

The top-level testbench runs the whole image, four channelizers included, in Verilator
with timing (``tb/top/tb_top.sv``). The design is built with SAMPLES_PER_SECOND = 320,000
and FFT_LOG2_MAX = 8, so one simulated second lasts 1.6 ms and holds 2,500 frames. A
second build with the production second (200,000,000) and FFT_LOG2_MAX = 13 runs the
full-length cases. The
testbench drives every input ball at the bit level from files that the stimulus planner
writes, logs what it sees on every output, and leaves the verdict to a compare script that
checks each log against the bit-exact model.

The parts of the testbench are listed below.

=========================  ==================================================================
Part                       Behaviour
=========================  ==================================================================
Station reference          10 MHz, can be stopped, which stops the four converter clocks
Local oscillator           25 MHz, 13 ppm off the reference, drives osc_25m and osc_25m_mem
Converter drivers          200 MHz pair clock, four data pairs and the frame pair, at the bit
                           level, with bounded phase wander, skew, drop and frequency offset,
                           from up to 4,194,304 samples (20.9 ms) per converter. A longer
                           run (or ``driver_tones``) repeats that memory as noise and
                           adds its tones in the driver from 64-bit integer phase words,
                           a cosine table and fades by sample number, which the model
                           rebuilds exactly
1PPS                       One edge per ball, five balls, 10 us wide
RGMII PHY                  Decodes transmitted frames with preamble and CRC check into a
                           file, sends host frames from a file with the receive clock
                           delayed 2 ns behind the data
SRAM A and B               tb/models/sram_zbt.sv, with its own turnaround check, behind the
                           board delays of tb/detector/sram_board.sv (4.2 ns out, 1.65 ns
                           back). The netlist build connects the models to the balls directly,
                           because the board model reads the pad registers by name
Configuration flash        Serial NOR model, read, fast read, program, 4 KB and 64 KB erase,
                           status, JEDEC ID, clocked through the USRMCLK probe
Domain resets              Forced on the reset net of one domain, released 100 ps after a
                           clock edge of that domain. A capture reset is forced on the
                           system unit's request, where its clock monitor sees it, and is
                           released without an edge, because the request stops the divider
                           that clocks the domain
Monitors                   Domain reset levels sampled on the ctrl clock, the validity of
                           each channelizer input word with its place in the second,
                           every break in the decimator's instant sequence, every
                           tracking update taken by the lanes, every predict staging
                           write and, where a case asks, running totals of the SRAM
                           reads and writes at the balls
Block accesses             A register request held on a block port for one cycle, answer
                           awaited for REG_ACK_CYCLES cycles of the block's domain
=========================  ==================================================================

Converter timing
~~~~~~~~~~~~~~~~

Sample n of converter k has its rising pair-clock edge at
40 ns + skew(k) + n x 5 ns + A(k) sin(2 pi n / W(k) + 0.7 k), where A is the wander
amplitude in picoseconds and W its period in samples, both set per case. Pair j carries
bits 2j+1 and 2j of the sample after the rising and the falling edge, and the frame pair
is high for both bit times of every even sample of the converter's frame divider. A
stopped clock loses the samples that fall in the outage, because sample n always belongs
to its place on the grid, and comes back on the grid with a random frame divider phase.
A frequency offset scales the period, and its removal puts the converter back on the
grid, as a relocking converter PLL would.

1PPS placement
~~~~~~~~~~~~~~

The planner places the 1PPS edge of converter k's ball 200 ps after bit edge 2p of a
sample pair, where p is the case's phase for that converter (0 to 3 in 2.5 ns steps).
The edge therefore falls in each of the four bit times of a word, and with the random
frame divider phase it meets either sample of the capture word. The edge keeps at least
300 ps from every 2.5 ns capture instant (a quarter period after a pair clock edge), and
the planner refuses a case that breaks this margin. Sample 0 of a second is predicted by
the pin rule, the first sample whose rising edge is at or after the 1PPS edge, and the
converter driver logs the sample that actually followed every edge. The phase of each
ball stays fixed through a run, so every second holds exactly 320,000 samples of every
converter, and the fifth ball (time of day) gets its edge on the reference grid.

Note that each ball gets its own edge time. The board fans one 1PPS out to five balls,
but with a common edge the converters' wander would put some edge within a few
picoseconds of a capture instant, where the expected sample is undecided.

Host
~~~~

The host side is built with the control and packet models. The host opens session 1,
sets its own address as the destination, sets the time of day to second 1000 before the
first 1PPS, and writes the selection table, the decimation factor and the recorder
format. The selection and predict arms for second 1001 follow the first 1PPS, because an
arm is refused while the second is unknown. The simulation build shuts the control port for 2,000
ctrl cycles (40 us) after a ctrl reset, and the first request leaves at 150 us. The
production build keeps it shut for 4 s after power-up, so the full-length cases write
the same settings over the register bus (``set configuration bus``). A case can also
write predicts into the host table (``predict``), given as a frequency offset and a rate
in the subband, which the table takes with phase 0 at its epoch.

Reference model and checks
--------------------------

The model chain in ``model/olr/top.py`` feeds the converter stimulus through the capture,
channelizer, selector, dechirp and decimator models and gives every recorded instant,
(second, output sample index), with the I and Q of every slot and the invalid mask. The
lanes load the host's predict table at every accepted arm, take the selection switch
with the selector's changed-slot mask and keep the block length of BLOCK_FRAMES, and
every switch and applied update gives a tracking record. The decimators take each
accepted DECIMATION write at the next epoch frame and give every instant its D and its
place in the output order. After a change to a larger D the first labels of the new D
reach back over instants of the old D, so one label names two instants. The model keeps
such an instant of the new D under its label and its D, and the packets check takes it
for a packet whose header gives that D. With the detector enabled the model refuses
that change, and the checks that need it fail as not run. The streamed model refuses
any change of D.

When a case enables the detector with updates posted, the chain runs frame by frame and
closes the tracking loop. Each complete instant goes to the detector model
(``olr.detector``) from the block where the device's first period starts, and every
update that the model posts at a page hand-off goes into the mailbox of its slot in the
lane model at once. The lane applies it at the slot's next block boundary, which is the
start of block s + 2 for a period that ends with block s, as the tracking update section
of the detector states. An update that reached the lanes later than that would show as
a difference in the samples, the records and the reports.

The channelizer input is valid where the chan monitor logged it, and the chan check holds
every logged loss against a loss that the specification predicts. A stopped clock ends
the channel within the capture FIFO's content before the first missing sample, because
the level check fires while words are still queued. A frequency offset ends it once the
FIFO level has moved more than one word, that is after 1 to 2 words of drift, widened by
the case's wander (10,000 to 20,000 samples at 200 ppm). A capture or chan reset ends it
within the FIFO's content of the reset. Every return must fall on the first 1PPS at least
20,000 samples after the outage. The resets check gives every domain reset a cause that
the clocks section allows for that domain: the testbench forcing it, the host's reset
bit, or a stopped clock.

Domain resets reach the chain as the specification states them. A chan or dsp reset
leaves the lanes unloaded until the kept table flips in, and the decimator silent until
the epoch frame after the reset, where it restarts as after a reset. The kept table is
the last host table taken, stepped one second at a time by the scheduler model, and it
flips in at the first epoch after a chan reset that begins before ctrl cycle D - 2,048
of the second before it (0.849 of a second), otherwise at the epoch after. After a dsp
reset it flips in at the first epoch that the lanes section's rule allows: the reset
ends by D - 2,048, or began before it and ends by D - 1,000. A host arm for the same second replaces it. A dsp reset also drops
every flip that is staged but not yet taken. While chan is down the selector sees no
decision point, so a selection arm whose decision point falls there is taken late at
the next one. The host's predict arms, from the configuration and from the case, load
the lanes at their second, and the lanes' block length is the detector's N x D. The
decimator monitor places the last instant before each break, which must lie within 50 us
of the reset. A chan reset can cut the frame in the lanes short, and the recorder packs an
instant only once both lanes have delivered their last position, so the last instant
before the break of a chan reset is not required. A dsp reset may also lose the instants
still in the recorder, at most its record FIFO, the packet being packed and the one on
the wire (128 instants at 24 slots of 8 bits), and the packet that was on the wire may
leave with an inverted FCS, once per reset. A tx reset may cut the frame on the wire. It
drops the packet being packed and restarts the sequence numbers at 0. At each tx reset
the instants between the last whole packet that left before it and the first one after
it are excused, no more than the record FIFO, three packets and the reset's own length
hold. Every packet that leaves is compared in full all the same, and a packet with the
lost flag may only be the first to leave after a tx reset and must hold the end of the
model payload of the instants that its header names. A ctrl reset disables the
recorder once the open packet has left, so instants that reach the recorder after it,
those within 10 us of the reset on, are not required. The compare script (``tb/top/compare.py``) runs the checks below, and a check
that cannot run, for want of a model entry point, a file or a line it can parse, fails as
NOT RUN. A check that stops on an error of its own fails too.

==============  ==========================================================================
Check           Passes when
==============  ==========================================================================
setup           The stimulus, the host requests and the simulation completed
simulation      The run reached its end line with no testbench failure
epochs          Every converter's logged sample 0 equals the plan, in every second
                whose 1PPS the testbench drove, and no edge is logged in a second
                whose 1PPS it suppressed
access          Every scheduled block access was answered in time with the expected error
resets          Every domain reset has a cause the specification gives for that domain
frames          Every decoded frame has a good preamble and CRC and parses as ARP, ICMP,
                control, report or recorder traffic, except one frame cut by each dsp or
                tx reset as stated above
control         Every control request has a response with status OK and every operation
                in it succeeded
ping            Every echo request has the reply the packet model builds
chan            Every loss of a channelizer input is predicted and returns on time
packets         Every recorded instant, slot and flag equals the model, no modelled
                instant is missing except as a reset allows, the format matches the
                configuration and the sequence numbers are consecutive, restarting
                at 0 with the first packet after each tx reset. Each packet's header
                D is the model's D of every instant it holds, its index lies inside
                the outputs of a second at that D, and every instant leaves once and
                in the model's output order. Only the first packet, a packet whose
                D differs from that of the packet before it, and one that leaves
                after a domain reset or a host write to the recorder that came
                after the first instant of the packet before it carry the
                discontinuity flag
half_point      A carrier switched on at a 1PPS crosses half its steady magnitude
                within half an output sample of sample 0 of that second, in the model
                and in the recording
reports         Every detection report equals the detector model's, all of its words,
                and every period that ends two blocks before the end of the run is
                reported
tracking        Every tracking record sent equals the lane model's record for its slot
                and sample (kind, tag, phase and both offsets), and every modelled
                record up to 0.05 s before the end was sent
pull_in         On the device's own reports, each faded carrier is measured 10 bins or
                more off in its first valid period and within one bin from its third
                on, its fade gives periods below threshold that post nothing, and a
                period above threshold follows the fade
staged_update   A tracking update reached the lanes between the first and the last
                staging write of a predict arm
switch_reports  At every selection or predict switch that the host arms after the
                detector's restart, every detector slot reports the partial block
                that ends the second before the switch and posts updates on both
                sides of it. The case must enable the detector with updates posted
                and arm a switch, and reads DROPPED itself
powerup         No frame leaves but the answers to the case's open and reads, prog_n
                never falls, phy_reset_n stays low for the PHY reset count from
                power-up, the open is answered with status 0, and every register the
                case reads holds its configuration value under the case's mask
recovered       After every chan, dsp or mem reset, the sample packets from 0.05 s after
                the model's recovery epoch to the next reset carry no invalid slot,
                and there is one. Where a late chan or dsp reset moves the recovery
                one epoch on, the second it loses holds at least one sample packet
                and every one carries all recorded slots invalid
rates           Over a stretch that holds a whole second with an epoch on each side, the
                payload rate and the SRAM A writes are within 0.5% of what the settings
                ask, and no sequence number or instant is missing
==============  ==========================================================================

The epochs check takes the seconds whose edge was suppressed from the testbench's own
edge log, which records every scheduled edge with its run flag, and fails when that log
does not hold one entry per planned edge.

The half_point check takes the steady magnitude as the median of output samples 16 to
47 after the epoch, counted on into the next second where a second holds fewer outputs
(25 at D = 100), and places the crossing by linear interpolation between the two
outputs around it. The recording must be 16 bits wide with no shift.

The reports check feeds the detector model (``olr.detector``) with the modelled
decimator output, slot tags included, from the block at which the first report's period
starts. That block must be the first whole block whose first instant left the converters
after the last accepted detector write, less 50 us for the path to the detector, or the
next one when the first lies within 50 us of the write. The detector settings are the
accepted register writes of the run.

Self-check
~~~~~~~~~~

Every case is run a second time through the compare script with ``--corrupt``, which
moves one planned sample 0 by one sample, adds a scheduled access that never happened,
changes one modelled sample, hides the decimator break after the first chan or dsp
reset, expects the half-amplitude point in sample 1, flips the peak bin of one
modelled report above threshold, changes the phase of one modelled tracking record by
one step, inverts the expected value of every control port read, requires the pull-in
by the first period, requires valid packets from half a
second before each recovery epoch, sets the rate tolerance below zero and drops every
logged update. Each case must then fail, and ``make test-top`` fails otherwise. The pytest cases in ``model/tests/test_top.py`` feed the compare script hand-made
records with a wrong sample 0, a testbench failure line, a missing access, an unparsed
line, a bad CRC, a missing model, a domain reset without a cause, a bad frame at a dsp
reset that is no recorder packet, a channel loss that no event explains, a 1PPS edge
logged in a suppressed second, an edge log that does not match the plan, a switched-on
step one output sample late and a reports check without an enabled detector, and each
must fail.

Cases
-----

The cases live in ``tests/cases/top/``. The CI set, the first twelve cases below, runs
with ``make test-top``, eight at a time, with a limit of 900 s per case. ``make sim-full``
runs every case, the CI set included, with a two-hour limit per case, but full_rates,
full_rates_short, powerup and busiest_recording, which ``make top-busiest`` runs on a
build with a second of 311,808 samples. dr3_reference needs 8.5 simulated seconds
(13.6 ms), about ten minutes of simulation alone, so it runs outside CI. So do
detector_reports and the cases after it up to full_rates_short, to keep CI within its
time. ``make top-full`` runs full_rates_short and full_rates on the production build with
a limit of one day each, and ``make top-full-short`` the first alone. powerup, the last
case, runs in CI under ``make test-powerup`` on a build of its own (section on power-up).

=========================  =====================================================  =============
Case                       What it drives                                         Rows
=========================  =====================================================  =============
basic                      Three epochs, a tone in a recorded subband of every    -
                           converter, 3 ns pair-clock skew, 24 slots at 8 bits
                           (600 Mb/s payload), a ping
resets                     chan, dsp, mem, tx, rx and cap0 to cap3 reset alone    -
                           in mid-traffic, each with a block access in the first
                           cycle after the reset ends, a dsp reset through the
                           host reset bit with accesses behind it, a predict arm
                           after each chan or dsp reset, and a ctrl reset last
clock_drop                 Converter 1 loses its clock in second 1 and must       DR-1, DR-4
                           recover at a later 1PPS with no host action
frequency_offset           Converter 2 runs 200 ppm fast for part of second 1,    DR-2
                           which must end in a reported loss and a recovery
dr1_phases                 1PPS in each 2.5 ns phase, random frame parity,        DR-1
                           +3 ns and -3 ns pair-clock skew, two clocks dropped
                           and restored with a new parity
dr4_invalid                A clock drop mid-second and mem and dsp resets         DR-4
                           mid-page, a predict arm after the dsp reset, flags
                           against the model's validity
dr8_timestamps             A carrier switched on at the 1PPS in all four          DR-8
                           streams, recorded at 16 bits, D = 1, its
                           half-amplitude point located
dr11_dead_domain           dsp read and capture write with the reference          DR-11
                           stopped and with one converter clock stopped, a ctrl
                           read beside them
tracking_loop              Tracking loop closed through the device at N = 256,    DR-7
                           P = 1: carriers swept at 50 kHz/s in slots 2 and 3
                           (one per lane), 20.3 and 20.7 bins off their
                           predicts, faded for three blocks, and a new predict
                           table armed for second 2 while updates arrive.
                           Samples, reports and tracking records against the
                           closed-loop model
tracking_driver_tones      tracking_loop with its tones made in the converter     DR-7
                           driver over 2^18 samples of repeated noise, compared
                           through the streamed model
decimation_change_4_to_1   D = 4 from the start and DECIMATION written to 1 in    -
                           second 1, so that D changes at the epoch of second 2,
                           12 slots recorded at 4 bits. Every instant of each D
                           once and in order under a header of its own D, STATUS
                           read as 1 and OVERFLOWS and OVERRUNS as 0 at the end
switch_blocks_d1           D = 1, N = 256, P = 1, updates posted. Slot 2 carries  -
                           a carrier 3.3 bins off its predict from every
                           converter and switches to converter 0's subband 2 and
                           a new predict at the epoch of second 2. The carrier
                           is off for the last whole block of second 1, so the
                           partial block after it must be reported. Reports,
                           tracking records and switch_reports against the
                           model, DROPPED read as 0 at the end
dr3_reference              Station reference stopped across three epochs, the     DR-3
                           1PPS missing for one of them, then a chan reset
                           alone, a predict arm after each, so that the first
                           valid packets after them are compared
detector_reports           Detector on five slots, four with a carrier off        DR-7
                           centre and one with noise alone, N = 256, P = 2, no
                           updates posted, every report against the model, the
                           five slots also recorded at 16 bits
dr8_timestamps_d2          dr8_timestamps at D = 2, the half-band path            DR-8
dr8_timestamps_d4          dr8_timestamps at D = 4, the CIC and FIR path          DR-8
dr8_timestamps_d100        dr8_timestamps at D = 100, 25 outputs a simulated      DR-8
                           second
recover_chan_reset         chan reset alone in mid-traffic with an access in its  DR-3, DR-4
                           first cycle after, no host arm, valid from the next
                           epoch
recover_dsp_reset          dsp reset alone in mid-traffic at D = 2, no host arm   DR-3, DR-4
                           and no D written, valid from the next epoch with the
                           requested D in force
recover_resets             resets with the host's predict arms taken out          DR-3, DR-4
recover_reference          dr3_reference with the host's predict arms taken out   DR-3
selection_outage           A selection arm whose decision point falls in a        DR-3
                           reference outage, dropped and flagged missed at the
                           first decision point after the recovery, the table in
                           force kept, no host arm
recover_late_reset         recover_chan_reset with its chan reset begun at 0.855  DR-3, DR-4
                           of the second, past ctrl cycle D - 2,048, an access
                           in its first cycle after, no host arm, the next
                           second lost with every slot invalid and valid from
                           the epoch after it
recover_late_dsp_reset     recover_dsp_reset (D = 2) with its dsp reset moved     DR-3, DR-4
                           the same way, no host arm and no D written, the next
                           second lost and valid from the epoch after it
recover_dsp_release        dsp resets begun before D - 2,048 and released after   DR-3
                           it, at 0.840 to 0.860 (the kept table back at the
                           coming epoch) and 2.840 to 2.865 (past D - 896, one
                           second lost with every slot invalid)
tx_reset_recording         Five tx resets of 0.2 to 0.5 us while 24 slots are     CR-10
                           recorded at 8 bits and D = 1 (600 Mb/s), each
                           followed by a register access, OVERRUNS read as 0
                           after them
decimation_change_4_to_2   decimation_change_4_to_1 with D changed to 2 and 15    -
                           slots recorded at 2 bits, STATUS read as 2
switch_blocks_d1_25_slots  switch_blocks_d1 with a carrier in each of 25 slots,   -
                           the most that D = 1 allows, every slot switched to
                           the next converter's subband and a new predict
decimation_change_1_2_1_2  D = 1 from the start and DECIMATION written to 2, 1    -
                           and 2 in seconds 1, 2 and 3, 24 slots recorded at 8
                           bits, so a packet holds 21 instants at D = 1. Every
                           instant once and in order under a header of its own
                           D, with an index inside that D's second, no
                           discontinuity flag within one D, STATUS read as 2
                           and OVERFLOWS and OVERRUNS as 0 at the end
switch_recording_600_d1    switch_blocks_d1_25_slots with 12 slots recorded at    -
                           16 bits (600 Mb/s) and a register read every 120 us
                           of run time, so the switch's 64 tracking records
                           leave behind the sample packets. The detector's
                           DROPPED and OVERRUNS and the recorder's OVERRUNS and
                           LOST read as 0 at the end
switch_recording_600_d2    The same switch at the budget setting of the page      FU-3
                           reader: D = 2, 51 slots into the detector with a
                           carrier in each, N = 256, P = 1, updates posted, 48
                           slots recorded at 8 bits (600 Mb/s), the carriers
                           off for the last whole block of second 1. The
                           detector's OVERRUNS and the recorder's OVERRUNS and
                           LOST read as 0 at the end
full_rates                 Production second, N = 8,192: 24 slots recorded at 8   DR-7, rates
                           bits (600 Mb/s), 25 slots into the detector at D = 1
                           (39.06 Msps), the acceptance carriers of
                           tracking_loop in slots 2 and 3 at 100 Hz/s, run
                           past second 1 with the SRAM transfers counted;
                           samples, reports and tracking records against the
                           streamed model
full_rates_short           The first 30 ms of full_rates, where every slot is     -
                           invalid: packet instants and flags and the invalid
                           reports against the streamed model
powerup                    No request but a session open after the quiet time     -
                           and reads of 701 registers, each against its value
                           after configuration, on the build with random initial
                           values, seeds 1 to 8
=========================  =====================================================  =============

Power-up
~~~~~~~~

The powerup case sends nothing but a session open at 150 us and, 80 us apart, requests
that read 701 registers through the control port: SCRATCH and BRIDGE_LIMIT, the
scheduler's kept values and its whole predict table, the network addresses, ports,
PHY_RESET and REBOOT, every TRIM offset and ALIGN of the capture, the selector's kept
values and both tables, and the settings of the decimator, detector and recorder. Each
must read the value that the interface gives after configuration. The simulation build
sets every variable without a reset or declared value to 0, which hides a register that
only reaches its configuration value by that chance, so ``make test-powerup`` runs the
case, which ``make sim-full`` leaves out, on a build with ``--x-initial unique`` and ``--x-assign unique``. Every such
variable then starts at a value drawn from the seed of the run
(``+verilator+seed+N +verilator+rand+reset+2``). The seeds are the fixed list 1 to 8
(``POWERUP_SEEDS``), so that each run can be repeated, and every seed must pass. The
checks must also fail on the first seed's run with spoiled expectations. The build takes
50 to 90 s on three cores and each seed 15 to 30 s of simulation, and the eight seeds run
three at a time, so the target takes two to three minutes and is part of ``make test``.

Line coverage
-------------

``make top-coverage`` builds the testbench with ``--coverage-line``, runs the resets case
and reports the lines hit per unit with ``tb/top/coverage.py`` against the target of 90%
of the RTL lines. The resets case alone reached 82.4% (record top-coverage). The union
over the CI cases and the directed coverage cases, ``make coverage-all``, reaches 94.8%
(record release-coverage), and the CI cases alone 77.0%.

Results
-------

The runs are in the records top-first-integration and top-coverage. The last
``make test-top`` on the committed design, with the reset model, gave the verdicts below.

=================  ================================================================
Case               Verdict
=================  ================================================================
basic              passes
resets             fails: the ctrl reset alone also resets cap0 to cap3, chan, dsp,
                   mem, rx and tx (nine domain resets without a cause); every other
                   check passes, 293 packets equal to the model
frequency_offset   passes, the loss falls within the drift window and is reported
clock_drop         passes
dr1_phases         passes
dr4_invalid        passes, the frame starved by the dsp reset is the one bad frame
dr8_timestamps     passes
dr11_dead_domain   passes
=================  ================================================================

Each of these runs was also checked with ``--corrupt`` and failed, as it must. That
``make test-top`` took 12 minutes of wall time on the 15-core machine shared with other
runs (load 8 to 17), of which the eight cases side by side took 8.5 minutes and the
self-check, run one case after another, 2 minutes. The self-check now runs the cases side
by side (73 s). With the
system unit changed so that a ctrl reset leaves the other domains running (not part of
the design), the resets case fails only at the packet that the ctrl reset closes, whose
header counts 12 instants for a payload of 11.5. The lint step of ``make test-top``
passes with ``-Wall`` on the testbench (the design, the primitive models and the SRAM
model are waived there, as their own targets lint them, and so is the SRAM board model of
the detector testbench).

Reference outage, epoch bridge, DR-8 and detector reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases below were run on the testbench with the SRAM board delays, two side by side
on the shared machine. The eight CI cases ran through ``tb/top/run.py`` on one simulator
built from c36c675, 142 s (dr11_dead_domain) to 501 s (resets) each. cover_pps_bridge,
dr3_reference and detector_reports ran with
``make BUILD=build/toptb/board build/toptb/board/top/cases/<case>/passed`` while other
units were changing, each on the tree as it stood when it started, between 28deb09 and
90e8f75. Their verdicts are listed below.

=================  ================================================================
Case               Verdict
=================  ================================================================
basic              passes, 415 packets equal to the model
resets             passes, 11 domain resets, 295 packets equal to the model
frequency_offset   passes
clock_drop         passes
dr1_phases         passes
dr4_invalid        passes, the frame starved by the dsp reset is the one bad frame
dr8_timestamps     passes, half-amplitude point at -0.026 to -0.022 output samples
dr11_dead_domain   passes
cover_pps_bridge   passes, 2 of 3 seconds on plan, the missing one left out
dr3_reference      passes, 8.5 simulated seconds in 10 minutes, 485 packets and
                   244,200 slot samples equal to the model, first valid packets
                   after the outage and after the chan reset at second 1006 and
                   1008, index 19
detector_reports   passes since 2f6c2ce, 30 reports equal to the model in all eight
                   words (27 above and 3 below threshold). Before, the 15 reports
                   of the lanes' unloaded second 1000, whose power is zero in every
                   bin, carried a fraction of -511/256 bin where the model gives 0
=================  ================================================================

Each run was also checked with ``--corrupt`` and failed, as it must.

cover_pps_bridge failed before because the epochs check matched logged edges to planned
seconds by position, so every second after the suppressed one was compared with the
edge of the next. The testbench's own edge log now names the suppressed seconds. The
check still fails on a moved sample 0, on an edge logged in a suppressed second and on
an edge log that does not match the plan (pytest cases), and on the run's own record
with the suppressed second marked as driven.

dr3_reference had never run to a pass. Its failures and their causes are listed below.
None was a fault of the design.

====  ===================================================  ===============================
Step  Failure                                              Cause and fix
====  ===================================================  ===============================
1     Simulation stopped at 10.49 ms, stimulus exhausted   Testbench: the converter driver
      at sample 2,097,152                                  held 2^21 samples and stopped
                                                           loading there without a word.
                                                           It now holds 2^22 and fails on
                                                           a longer file, and the planner
                                                           refuses a longer case
2     The compare script stopped with an exception on      Compare: a check that stops on
      the missing end line                                 an error now fails as a row
3     Instant 1005/744 not recorded, the last one the      Compare: the chan reset cut
      decimator began before the chan reset                that frame in the lanes, and
                                                           the recorder packs only whole
                                                           instants. That instant is now
                                                           excused at a chan reset
4     Every packet after the outage was invalid, so no     Case: the host arms a predict
      sample after it was compared                         switch after the outage and
                                                           after the chan reset
5     The arm for the second after the outage was          Model and case: an arm for the
      accepted and not taken, and the next arm was         second after a chan reset is
      refused                                              missed also when it follows
                                                           the reset. The arms name the
                                                           second after that one
====  ===================================================  ===============================

A run with the reference stopped before the first selection switch showed every recorded
slot carrying converter 0, subband 0 after the outage, because the pending selection arm
was never decided. The lanes section does not say what happens to a selection arm whose
decision point falls in a chan reset, so the case stops the reference after the switch.

The top-level testbench connected the SRAM models to the balls with no board delay. The
read capture is timed for the board, so it took the wrong words, and every report above
threshold in the first version of detector_reports (1.35 s, power shift 8, threshold
0x300) had a peak sum 14 to 17 times below the model. The decimator output of the same
run equalled the model, and its 13,185 words fed to the detector unit testbench gave SRAM
B and every report above threshold equal to the model, which placed the fault in the
testbench. With the board delays of the detector testbench those reports equal the model.

The fraction of -511/256 bin came from the detector's divider, which was handed a zero
divisor when both square roots were zero, and lay outside the field's range of half a
bin. The detector now reports 0 there, as the model does (2f6c2ce), and the case passes
on all 30 reports. The check was seen to fail on the run of the earlier detector when
the peak bin of one modelled report was moved by one.

Tracking loop, timestamps at D above 1 and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases below ran through ``make build/<dir>/top/cases/<case>/passed``, two or three
side by side, on the design of main as it moved: 830b04d (testbench e6bb7cc), 2ff8274
(bf2683b and, with the falling-edge request, f1c669c), f1cc1ef (400a704, model of the
merged lanes section) and e88ef6c (the final testbench and model). A dash marks a case
not run on that design. The verdicts are listed below (records top-tracking-loop,
top-timestamps and top-recovery).

===================  ================  ==================  ==================  ================
Case                 830b04d           2ff8274             f1cc1ef             e88ef6c
===================  ================  ==================  ==================  ================
tracking_loop        passes            passes              fails, block        passes
                                                           length tied to 1
dr8_timestamps_d2    passes            -                   -                   passes
dr8_timestamps_d4    passes            -                   -                   passes
dr8_timestamps_d100  passes            -                   -                   -
recover_chan_reset   fails, recovered  -                   passes              passes
recover_dsp_reset    fails, recovered  -                   passes              passes
recover_resets       fails, recovered  -                   -                   passes
recover_reference    fails, recovered  -                   -                   passes
selection_outage     fails, recovered  -                   passes              passes
basic                -                 passes              passes              passes
resets               -                 passes              passes              passes
dr4_invalid          -                 passes              passes              passes
frequency_offset     -                 fails, access       -                   passes
                                       (test race),
                                       passes with the
                                       fix
clock_drop           -                 fails, access       -                   passes
                                       (test race),
                                       passes with the
                                       fix
dr1_phases           -                 passes              -                   passes
dr8_timestamps       -                 passes              -                   passes
dr11_dead_domain     -                 passes              -                   passes
detector_reports     -                 passes              -                   passes
===================  ================  ==================  ==================  ================

On 830b04d the lanes waited for a host arm after every chan or dsp reset, which the
recovery cases do not make, so they failed on recovered alone, and selection_outage then
expected the missed arm of the lanes section of the time. On f1cc1ef ``olr_top`` tied
the lanes' block length to 1, against the lanes section, and tracking_loop failed there.
frequency_offset and clock_drop failed on 2ff8274 because a schedule time fell on a
rising chan edge, where the capture registers saw the strobe twice. The testbench now
raises every request at a falling edge. recover_resets failed on e88ef6c at first
because the recovered check did not end its window at the cap0 reset, and passes with
the check corrected (compare run again on the same simulation).

Each of these runs on 830b04d, and recover_chan_reset and recover_resets on the later
designs, was also compared with ``--corrupt`` and failed, as it must.

Late recovery and transmit resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recovered check used to take its window from the epoch that follows a reset. It now
takes the model's recovery epoch, which a dsp reset that ends, or a chan reset that
begins, at or past ctrl cycle D - 2,048 moves one second on. In the simulation build
D - 2,048 is ctrl cycle 67,952 of 80,000 (0.8494 of the second). The resets of
recover_late_reset and recover_late_dsp_reset last from cycle 68,400 to 68,500, which
is 448 cycles past that limit and 1,600 before D, so a scheduler that still armed the
kept table there would finish staging in time and flip one second early. The two late
cases and their early counterparts ran with
``make BUILD=<folder> TOP_TIMEOUT=3600 <folder>/top/cases/<case>/passed``, two side by
side, on the simulation build of eb27dc5 with the new case files and the changed check
(record of the top-level recovery after a late reset). Their verdicts are listed below.

======================  =====================  =============================  ===============
Case                    Packets                Second 1002                    Valid again
======================  =====================  =============================  ===============
recover_chan_reset      350, 176,088 slot      119 packets, all valid         1002
                        samples equal to the
                        model
recover_dsp_reset       173, 87,192            59 packets, all valid          1002
recover_late_reset      398, 200,400           119 packets, all 24 slots      1003, from
                                               invalid                        index 19
recover_late_dsp_reset  197, 99,288            59 packets, all invalid        1003, from
                                                                              index 24
======================  =====================  =============================  ===============

Every check of the four cases passes. In the late cases the register reads in the lost
second show the effect second 1001 with the recovery arm outstanding. Each late case fails, as it
must, with ``--corrupt``, with the model's kept table returned at 1002 or at 1004, with
the invalid flags of one recorded packet of 1002 cleared, and with each expected
register read inverted in turn.

tx_reset_recording ran on the simulation build of the fixed RTL (record of transmit
resets during recording). It passes with 302 packets and 152,208 slot samples equal to
the model, and 26, 35, 18, 35 and 16 instants missing at the five tx resets. On eb27dc5 it
fails on packets, because every packet after each reset left shifted under its header.
The nine CI cases pass on both designs.

Changes of D and switches at D = 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases of a change of D and of switches at D = 1 gave the verdicts below (record
top-switches-and-changes). Each fails on 3fc671a, the change cases on OVERFLOWS and
packets and the switch cases on DROPPED and switch_reports.

=========================  ===========  ================================================
Case                       Design       Verdict
=========================  ===========  ================================================
decimation_change_4_to_1   34176e5      passes, 4,225 instants and 50,700 slot samples
                                        equal to the model
decimation_change_4_to_2   34176e5      passes, 2,610 instants and 39,150 slot samples
                                        equal to the model
switch_blocks_d1           de47207      passes, DROPPED 0, 16 reports equal to the model
switch_blocks_d1_25_slots  de47207      passes, DROPPED 0, 400 reports equal to the model
=========================  ===========  ================================================

The switch cases ran on the lane sources of de47207 before the bypass pacing of the
decimator, and no later run of them is recorded.

Full-length run
~~~~~~~~~~~~~~~

full_rates runs on the production build under ``make top-full``. That build takes five
testbench models from tb/top/full in place of those of the same name: the capture's
DELAYF and IDDRX2F, which sample the delayed pin level at the gearbox's own edges, a
pass-through ECLKSYNCB, and an SRAM and board that answer at the FPGA's pins at the
times both board delays give. ``make top-full-models`` compares each with the model it
replaces, on 800,000 gearbox words and 2.4 million SRAM bus samples, before the case
runs. The build runs at 50 to 85 us of simulated time per second of wall time on the
shared machine, so the 1.09 production seconds of the case need 4 to 6 hours. The
figures of its runs are in the record top-full-rates.

The case is compared with the model like the CI cases. Its tones are made in the
converter driver, because the stimulus memory holds 21 ms, and the driver computes them
in integers that model/olr/stimulus.py reproduces bit for bit. The frame-by-frame model
would need about 32 GB and half an hour for the production second, so such runs go
through the streamed model of model/olr/stream.py, which covers D = 1 without resets or
clock outages and keeps only the recorded and detected slots. Its model side takes about
a minute and under 1 GB, as the record top-full-model gives.

Detector proofs
~~~~~~~~~~~~~~~

``make formal-detector`` proves, with SymbiYosys, that the detector reader and
accumulator equal their versions of 32ad263 in every cycle from the same reset and
inputs (k-induction on a miter, the FFT cut at its ports), and that the SRAM A write
queue of the writer is never pushed while full for any input sequence (PDR).
``make formal-detector-spoiled`` plants a one-character fault in each and fails unless
every proof fails. The bound of the write queue is also watched by a monitor bound into
every detector testbench.

Known weaknesses
----------------

* The epoch check skips a converter that was ever stopped or put off frequency, so the
  sample 0 chosen after a recovery is checked only through the packets. In dr3_reference
  every converter stops, so its self-check fails on the access and packets checks only.
* The model takes the moment of each channel loss from the chan monitor and the last
  instant before each reset from the decimator monitor, and holds them only against
  windows (the FIFO's content, 1 to 2 words of drift, 50 us). A loss or cut a few words
  off inside its window is not detected.
* A mem reset is checked only through its access and the absence of a cause-free reset.
  The tx and rx resets of the resets case fall while the recorder has nothing to send.
  tx resets in mid-packet are run by tx_reset_recording (outside CI), at 0.2 to 0.5 us
  only. A longer tx reset and a ctrl and tx reset together are run in the network unit
  testbench alone.
* After a ctrl reset the recorder stays disabled to the end of the run, and no case sets
  it up again, so recording after a ctrl reset is not checked.
* The last instant before the break of a chan reset is excused whether or not the reset
  cut its frame, because no monitor logs how far the lanes got.
* The closed loop is compared in one case (tracking_loop: P = 1, N = 256, D = 1, no
  reset). The model applies each update at the start of block s + 2, so a late update
  shows as a difference, but no case stretches the page read towards its limit. The
  block at which the compared reports start is taken from the first report and held to
  a window of one block. cover_detector still checks only the frame format.
* At N = 256 the largest rate step moves a carrier by 2^-17 bin per block, so the rate
  half of the loop is compared bit for bit but has no visible effect. The acceptance
  figure with a visible rate needs N = 8,192, which only full_rates runs.
* The half-amplitude point is located at the top level at D = 1, 2, 4 and 100. At
  D = 10 and 2,500 it is checked in the decimator model alone
  (test_epoch_step_lands_in_sample_zero), and at D = 2,500 a simulation second holds
  one output.
* The full-length case needs 4 to 6 hours, and the production build is set up over
  the register bus, because its control port stays quiet for 4 s after power-up.
* At the production second every slot is invalid until the predicts switch in at
  second 1001, so only full_rates itself compares sample values and tracking records at
  N = 8,192. full_rates_short compares packet instants, flags and invalid reports, and
  passes with one noise sample of its stimulus changed. The streamed model covers D = 1
  without resets or outages, and fails as not run on anything else.
* The recovered check allows 0.05 s (80 frames) after the recovery epoch for filter
  memory before it requires valid packets.
* The late recovery cases begin their reset 448 ctrl cycles past D - 2,048. A
  chan reset that begins before that point and ends after it, a release between D and
  the epoch, a late recovery after a reference outage and any late case on the
  production build are not run. The recovery cases run outside CI.
* A dsp reset that begins before ctrl cycle D - 2,048 and is released after it is run
  by recover_dsp_release, at releases before D - 1,000 and past D - 896. No case
  releases dsp between the two, where the model refuses to decide the epoch.
* The SRAM board delays are nominal figures of one board. The netlist build has none.
* DR-2 needs capture clocks within 100 ps of a chan edge for 10^6 cycles with the levels
  logged, which no case provides, and DR-4 at D = 2,500 is not run.
* The flash model is connected but no case drives flash traffic.
* The model refuses a change to a larger D while the detector is enabled, and the
  streamed model refuses every change of D.
* The reset allowances of the packets check, the detector model and the half_point,
  reports, switch_reports, recovered and rates checks take the D configured at the
  start, so the changes of D are run without resets, detector or those checks.
* switch_reports is not spoiled by the self-check. It has been seen to fail only on
  the lanes that took switches and counted blocks from frame 0 of the second.
* The switch cases fade their carriers from 1.815 to 1.926 s at D = 1 and from 1.606
  to 1.829 s at D = 2, which covers the last whole block of second 1 only at the
  simulation build's second and N = 256.
