==========================================
Open-Loop Receiver Image: Design Review
==========================================

The plan was read against the requirements. Each row below gives a failing case that was
worked through the plan, its severity, the fix, and the test or run that covers it. Rows
DR-1 to DR-14 come from the first reading of the plan, and rows SR-1 to SR-6 from a
second reading. Rows CR-1 to CR-20 are faults of the built design that its tests and
checks found, or that were found by working cases through the changes that answer them
or through the RTL against the interface documents. Rows FU-1 to FU-4 come from the
reading of the field upgrade (the architecture, section on the field upgrade). The make
targets named are in CI unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Each capture word holds two samples, so an epoch on the odd sample is stamped 5 ns
       off, a converter whose frame divider returns in the other phase runs one sample
       off the others, and one 1PPS ball cannot reach the right-hand captures within a
       sample.
     - high
     - One 1PPS ball per converter captured by IDDRX2F on its edge clock, a one-sample
       re-pairing stage, a per-channel offset and a marginal-edge flag.
     - ``make test-capture`` cases dr1_phases and dr1_parity; ``make test-spec-capture``
       cases phases and loss; top-level cases dr1_phases and clock_drop
       (``make test-top``). The clock path changed since (no DLLDELD, see the capture
       section), and the fix stands.
   * - DR-2
     - The capture FIFOs were released in the cycle the last epoch word was visible, so a
       FIFO held one word and underflowed when its clock edge lay close to chan.
     - high
     - 16-word FIFOs released together 4 cycles after the last epoch word, and at the
       earliest 5 after the first; a level that moves afterwards marks the channel lost.
     - ``make capture-long`` (10^6 chan cycles with every capture clock within 100 ps of a
       chan edge, levels 5 to 6 words, outside CI), ``make test-capture`` case
       dr2_offset, ``make test-spec-capture`` cases offset, release_lone,
       release_pair, release_late, release_refused, join_after_loss and join_later,
       top-level case frequency_offset.
   * - DR-3
     - The second counter lived in chan, which loses its clock with the station
       reference, so seconds were lost over an outage.
     - high
     - The integer second is kept in ctrl from a fifth 1PPS ball with bridging and loaded
       into chan at every realignment; time unknown keeps data invalid.
     - Top-level case dr3_reference (``make sim-full``, outside CI because it needs 8.5
       simulated seconds): the reference stopped over the epochs of seconds 2 to 4 with
       the 1PPS of second 3 missing, then a chan reset alone, with a predict arm after
       each. It passes. Every packet equals the model, and the first valid packets after
       the outage and after the chan reset carry seconds 1006 and 1008. The same case with
       no host arm, recover_reference, passes on e88ef6c (row CR-1).
   * - DR-4
     - The invalid flag cleared at the realigning 1PPS while filter memories and the
       corner turn still held outage data, and a mem reset corrupted a page that was
       reported valid.
     - high
     - A valid bit on every sample, extended by each stage over its own memory; domain
       resets and refused transfers clear it; a period with an invalid block posts no
       update; the corner turn restarts at a page boundary.
     - Top-level case dr4_invalid (clock drop mid-second, mem and dsp resets mid-page);
       decimator and channelizer unit tests of the span rule. The case at D = 2,500 and
       the detector's part are not run.
   * - DR-5
     - The armed flag was checked per slot, so an arm arriving mid-frame switched some
       slots a second later than others.
     - high
     - The arm names its second; the flag is sampled once, one frame before the epoch;
       the table switches whole or not at all; a late arm is refused.
     - ``make model`` (lane state-table model, runs lane-per-slot-flag and
       lane-late-unstaged fail as they must); ``make test-lanes`` case arm_race
       (193 trials around the decision point); ``make test-spec-lanes`` case race.
   * - DR-6
     - Copying all 64 predicts within one frame needs more bandwidth than two EBR give.
     - medium
     - Predicts are staged into a spare bank during the second and each slot flips a bank
       bit at its epoch sample.
     - ``make test-lanes`` case main (new predicts in all 64 slots, every slot's first
       sample of the second on the new predict); bank flip in the lane Murphi model.
   * - DR-7
     - The block that clears the accumulators was discarded as stale, so later blocks
       summed onto old sums and the loop stepped 20 bins every period.
     - high
     - Periods run per subband from the first block carrying the latest update number,
       which writes without reading; reports give the blocks summed.
     - ``make test-detector``, case dr7 (tests/cases/detector/dr7.txt). See the detector
       section for what it covers and what is not run. Top-level case detector_reports
       (outside CI) compares every report with the detector model, with no updates
       posted, and passes with 30 of 30 reports equal since the zero-power fraction
       was fixed (2f6c2ce). Top-level case tracking_loop closes the loop through the
       RTL and compares samples, reports and tracking records with the model.
   * - DR-8
     - Time labels ignored the filter delays, so timestamps were off by several samples.
     - high
     - The time of a sample is the centre of the total impulse response, each filter is
       padded to whole output samples, and the total is subtracted at labelling.
     - Model tests of the decimator (half-amplitude point in output sample 0 at D = 1, 2,
       4, 10 and 2,500) and of the channelizer (carrier switched on at a frame start);
       top-level case dr8_timestamps, which locates the half-amplitude point in the
       model and in the recording at D = 1 (-0.026 to -0.022 output samples), and its
       variants at D = 2, 4 and 100 (outside CI), each inside output sample 0. D = 2,500
       is not run at the top level.
   * - DR-9
     - A CIC and half-band could not meet 0.5 dB ripple with 50 dB alias rejection, and
       the half-band at D = 2 needed more products than four multipliers give.
     - medium
     - CIC followed by a droop-compensating FIR by 2 with coefficients per D, a 27-tap
       half-band at D = 2, one 5-multiplier engine per lane.
     - ``make sweep-decimator`` (ripple at most 0.348 dB, worst alias -51.2 dB) and
       ``make test-decimator`` (RTL against the model at D = 1, 2, 4, 10 and 2,500). Four
       CIC stages fail the alias figure, so five are used at every D, with a two-tap
       average in front when D/2 is even.
   * - DR-10
     - A reboot or erase request resent after a reset was executed again.
     - high
     - Control sessions opened after every boot and ctrl reset; the reboot response is
       sent before PROGRAMN.
     - ``make model`` (control session model and its eight failing variants);
       ``make test-net-protocol`` (cases P1 to P8 and the resent erase and reboot);
       ``make test-net`` case reboot_erase; ``make test-spec-mac`` case sessions.
   * - DR-11
     - With the station reference absent, a dsp register read was never answered and
       stalled all control.
     - medium
     - A bridge refuses an access to a domain without a clock or in reset at once, and
       every access times out with an error.
     - Top-level case dr11_dead_domain. A capture register write with one converter
       stopped is answered without error, because the capture registers live in chan,
       which still runs.
   * - DR-12
     - With the golden image at address 0 an update ran only until the next power cycle,
       and nothing wrote or protected the jump command.
     - high
     - Dual-boot layout: update at address 0, golden image higher, jump in the last 256
       bytes, golden and jump sectors locked by key.
     - ``make test-net`` cases flash_interrupt (12 erases and programs cut at random by
       ctrl resets, golden and jump sectors unchanged) and flash_unlocked, and the image
       check of the model tests. The board-level fallback cannot be run without a board
       and was not run.
   * - DR-13
     - Recovery cases needed simulated seconds, and no CI step read the constraints.
     - medium
     - A 320,000-sample simulation second, and a CI check of the constraints file
       against the pin and clock tables.
     - ``make constraints-check`` in CI, shown to fail on a moved ball, a wrong pin clock,
       a wrong PLL divider and a wrong PLL phase; ``make mutation-check`` with a planted
       constraints fault (row M1 of flow/mutations.tsv) caught; the CI record gives the
       step times.
   * - DR-14
     - A second PLL on the oscillator could lock on any of three edges, so its
       read-capture phase was not fixed.
     - low
     - Every read-capture phase comes from the mem PLL's own outputs.
     - ``make constraints-check`` checks ``mem_capture_clk`` as an output of the mem PLL.
       An I/O cell has one clock for input and output registers, so the read capture
       moved to ``mem_clk`` and the PLL output now forwards the SRAM clock 0.94 ns early;
       ``make sim-detector-sram`` passes at that phase and fails 2.5 ns off it.
   * - SR-1
     - 1PPS jitter near a sample instant can make one channel pick the next sample after a
       recovery while another does not, and the marginal flag is always set.
     - high
     - A host-set decision boundary in 2.5 ns steps placed away from the nominal edge,
       found by sweeping the 1PPS input delay.
     - ``make test-capture`` case jitter. The datasheet testbench has no jitter sweep.
   * - SR-2
     - A newly selected subband inherits the old carrier's loop offsets, and blocks of the
       old subband carry the same update number as the new ones.
     - high
     - A selection change clears the loop offsets; every selection or predict switch
       advances the slot's tag; straddling blocks and older sums and updates are dropped.
     - ``make test-lanes`` cases main and config_resets (a selection change clears the
       offsets of exactly the changed slots, tags advance on every switch);
       ``make test-spec-lanes`` case main; lane Murphi run lane-mixed-blocks.
   * - SR-3
     - One dead converter keeps the other three from being released and recovering.
     - high
     - Channels whose epoch words arrive within a fixed window are released; an absent
       channel delivers invalid zeros and joins at a later 1PPS.
     - ``make test-capture`` case dead; ``make test-spec-capture`` case dead (converter 3
       dead, converter 1 dropping out, a chan reset with converter 3 dead).
   * - SR-4
     - At D = 4 the total filter delay ends in half a sample and cannot be padded, so
       output sample 0 is off the epoch by half a subband sample.
     - high
     - A two-tap average in front of the five-stage CIC whenever D/2 is even (at D = 4
       this is the suggested six-stage CIC), so every delay is whole.
     - Decimator model test of the measured delay for every D, equal to the labelling
       delay; top-level case dr8_timestamps_d4 (outside CI), -0.007 to -0.006 output
       samples.
   * - SR-5
     - Recordings do not show which tracking corrections were mixed into them.
     - high
     - A record of each applied update in the sequence-numbered recorder stream.
     - ``make test-net`` cases reports and record_burst (each record compared byte for
       byte with the model, 600 Mb/s with a 64-record burst and nothing lost).
   * - SR-6
     - An arm accepted just before the epoch flips banks before the predicts are staged.
     - high
     - The flag that the lanes sample is set only after staging is complete; an arm too
       late for staging is refused; the table is locked during staging.
     - Lane Murphi runs lane-late-unstaged and lane-arm-limit; ``make test-lanes`` case
       arm_limit; ``make test-spec-lanes`` case arm.
   * - CR-1
     - After a station reference outage, a chan reset alone or a dsp reset alone, the
       tracking predicts stayed off until the host armed them again.
     - high
     - The table in force is kept in ctrl with the second it refers to, stepped a second
       at a time, restaged and flipped at the first epoch at which the clocks are back,
       with no host access; the tracking offsets restart from the predict.
     - ``make test-lanes`` cases recover_outage, recover_resets, staged_reset and
       recover_arms; top-level cases recover_reference, recover_dsp_reset and
       recover_resets (outside CI), see the verification section for their result;
       top-level cases recover_late_reset and recover_late_dsp_reset (outside CI), a
       reset past ctrl cycle D - 2,048 that costs one second; lanes case
       recover_release and top-level case recover_dsp_release (outside CI), a dsp
       reset that begins before that point and ends after it.
   * - CR-2
     - A dsp reset between staging and the switch made the switch load a stale bank.
     - high
     - A dsp reset clears the staging, the arm ends as missed and the kept table comes
       back at the same epoch.
     - ``make test-lanes`` case staged_reset (it failed on the previous unit with 23,682
       sample differences).
   * - CR-3
     - At N = 8,192 the partial block at the end of each second was written but never
       read (48% of the data lost at D = 100), and the loop time base counted it as
       whole, so a rate measured across a second was up to 3% low.
     - high
     - The partial block is read with zeros for its missing samples, and loop time is
       kept in output samples.
     - ``make sim-detector-seconds`` at N = 8,192, D = 1, 10, 100 and 2,500 (outside CI),
       bit-exact with the model; model tests of the hand-off and the time steps.
   * - CR-4
     - The lanes' block length could disagree with the detector's N x D, so updates
       landed inside blocks and those blocks were dropped.
     - medium
     - The lanes take their block length from the detector's ``block_frames``, and a
       write of BLOCK_FRAMES is refused.
     - ``make test-lanes`` case recover_resets (the disagreeing write is refused);
       top-level case tracking_loop.
   * - CR-5
     - After a dsp reset the decimator ran at D = 1 until the next epoch.
     - medium
     - The D in force follows the requested D while dsp is held in reset.
     - ``make test-decimator`` reset runs (STATUS reads the requested D).
   * - CR-6
     - With no DLL every converter input started 50 taps late, and nothing followed
       process, voltage or temperature.
     - high
     - Each converter searches the eye on its frame pair after configuration, after every
       clock loss and on host request, and sets every input to the centre plus the
       host's offset.
     - ``make test-capture`` case training at three board skews, and a retraining after a
       clock loss with the skew moved; the input budget in the capture section.
   * - CR-7
     - Status bits of chan, dsp and the local PLL reached the ctrl status register with no
       synchronizer, and the armed flag left the scheduler as a decode of its state, which
       can glitch into its synchronizer.
     - medium
     - Two-flop synchronizers on the status bits, the lost flags registered in chan
       first, and the armed flag a register.
     - ``make cdc-check`` (outside CI), ``make cdc-selftest``.
   * - CR-8
     - A floorplan region that splits a placement cluster between two regions, or ends
       between block columns, stalls the static placer with no message.
     - medium
     - The floorplan refuses such a plan with a message before it constrains any cell.
     - ``python3 -m pytest flow/tests/floorplan_test.py``; runs/top-floorplan.
   * - CR-9
     - The flash engine took MISO 20 ns after lowering SCK, less than the routed round
       trip through the flash (-5.59 ns).
     - medium
     - MISO is taken at the next edge that lowers SCK, 40 ns after it was driven.
     - ``make test-net`` flash cases; the budget section gives 14.41 ns.
   * - CR-10
     - A tx reset in mid-packet emptied the record FIFO while the packer still counted
       the packet's words, so every later sample packet left shifted under its header
       until a dsp reset, and the rest of a cut report left as a new report. A long tx
       reset also overran the packer.
     - high
     - The packer sees the tx reset through a synchronizer of its own, drops the open
       packet whole, lets instants go while the reset lasts and starts afresh after it.
       The rest of a cut report is dropped.
     - ``make test-net`` cases tx_reset_packets, tx_reset_reports, tx_reset_local_pll
       and tx_reset_long; top-level case tx_reset_recording (outside CI). Each fails on
       the earlier recorder.
   * - CR-11
     - A selection cancel that reached the selector in the cycle of the decision was
       accepted, while the switch went ahead as armed.
     - medium
     - A cancel in the decision cycle is refused. The decision is taken from a
       registered decision point.
     - ``make test-lanes`` case cancel_race (cancels accepted up to one cycle before the
       decision-point word, refused from it on).
   * - CR-12
     - The scheduler's cycle count returned to 0 one ctrl cycle after the second stepped,
       so an arm for the next second in the first cycle was refused and an arm two
       seconds ahead still staging at the step ended as staging late.
     - medium
     - The count reads 0 in the cycle in which the second steps.
     - ``make test-lanes`` case arm_second_start; ``make test-spec-lanes`` cases arm and
       race, timed from the step.
   * - CR-13
     - A DECIMATION write that landed between the two lanes' epoch words put the new D
       in force in lane 1 a second before lane 0.
     - medium
     - Both lanes load D from one scheduled D, frozen for eight cycles from the first
       epoch word of either lane.
     - ``make test-decimator`` write sweeps with lane 1 zero to two cycles behind, which
       pass on 32ad263 and fail at one and two cycles on eb27dc5 (decimator timing
       record). The freeze is not tied to the lane FIFOs' skew by any check.
   * - CR-14
     - REPORTS and UPDATES counted every cycle of a restart that met a report.
     - low
     - The finishing step ends both count pulses at a restart.
     - ``make test-detector`` case reset_mem_p1, which fails on the earlier finishing
       step (REPORTS 653 against 516 reports sent) and passes on 32ad263 (detector
       record over production seconds).
   * - CR-15
     - The four channelizers' frame and epoch input flops have equal inputs, so synthesis
       merged them into one flop that drove a channelizer across the die (9.31 ns of a
       10 ns chan cycle, run 24 seed 4).
     - medium
     - Each channelizer keeps its own copy in a kept hierarchy.
     - Run 25 of the whole device (fcd7e5d), worst chan of seeds 2, 3, 6 and 8 113.17 MHz
       against 104.24 before; channelizer record run 7 (outside CI).
   * - CR-16
     - The detector writer's take decision read the SRAM A write queue's pointers through
       its level compare, and seed 6 of run 24 missed dsp by 0.13 ns on it.
     - medium
     - The room flag is registered and compares with a bound one lower.
     - ``make formal-detector`` proves the queue never pushed while full and fails with
       the bound at 13 (outside CI); run 25 meets dsp with 0.75 ns to spare at least.
   * - CR-17
     - The static placer's strict legaliser livelocks when a converter region is filled
       by unconstrained logic: a reset synchronizer's lone flip-flops find no tile of
       their control set and evict others that evict them back (seeds 1 to 3 of run 24,
       1 and 7 of run 25).
     - high
     - Pocket tiles for the lone flip-flops of every small control set, spread over
       their region or, unconstrained, over the die (``FLOORPLAN_POCKETS=1``, the
       default since run 38, where the region pockets of ``FLOORPLAN_POCKETS=2`` placed
       no seed of the repaired netlist), and 8% of each converter and SRAM region's
       tiles held back for the region's own cells (``FLOORPLAN_HOLD``), because the
       unconstrained logic filled chan0's and SRAM B's boxes and left a capture lane's
       cells and a LUT RAM cluster without a tile (probe snapshots, runs 40 and 41).
     - Runs 28 and 29 of the whole device (outside CI): all eight placements of the final
       netlist left strict legalisation, where three of four stalled without pockets
       (run 27); the committed seed of run 29 meets every clock. Run 34 (ea7c968, the
       route group of ``make full``): seeds 4 to 7 all placed and meet every clock, seed 7
       among them. flow/tests/floorplan_test.py (``make flow-selftest``, CI) checks each
       pocket rule on a small fake device. Run 43 (4eb38d0, held tiles): seeds 4 to 7 all
       placed; without held tiles seeds 1, 4, 8 and 10 of c56d85a stalled (run 40).
   * - CR-18
     - Yosys names a cell after the net it drives, so the capture core's per-channel
       logic on the core's own vectors (``head``, ``lost_event``, ``taken``) carried no
       channel index and no region rule matched it. A channel's read decision left its
       converter's region and came back, and run 28's committed seed missed chan by
       0.79 ns.
     - high
     - Such cells join the converter region that all their constrained neighbours lie
       in (flow/floorplan.py, sets E to H).
     - Run 29 (outside CI): the committed seed meets chan with 0.99 ns to spare. A LUT of
       the unindexed vector ``release_logic.join_copy`` is still left free.
   * - CR-19
     - The recorder accepts a report word on the same condition on which the detector
       pops its report queue, so Yosys maps both to one LUT, and the recorder's FIFO
       enable crosses the die twice in one dsp cycle (13.06 ns on seed 5 of run 29).
     - medium
     - The recorder takes report words into a register with a skid entry behind it;
       ``report_ready`` is a function of the recorder's flops alone and the FIFO enable
       is decided from the register. A tx reset still cuts a report whose words were
       taken before it, and drops the words in the register with the FIFO.
     - ``make test-net`` (19 of 19, tx_reset_reports among them, which failed on a first
       version that decided the cut from the register) and the top-level report cases.
       The routes of the new netlist are run 30 in the record of the whole-device
       route (outside CI); run 29 seed 5 had 0.27 ns of dsp against the 0.5 ns of the
       release rule.
   * - CR-20
     - The full-length case put 3 LSB of noise into its converters, about 125 units of I
       and Q in a subband, so with every FFT stage halving the noise floor at N = 8,192
       was under one unit of power. The noise-only peak was 25 to 41 times the noise
       estimate of 1, and the faded period was never below the threshold of 16 (run on
       d5fa432).
     - medium
     - The case's converter noise is 20 LSB (836 units in a subband, about 43 units of
       power a bin); its SCALE, THRESHOLD and carriers are unchanged.
     - ``model/tests/test_full_case.py`` (model-tests) applies the detector's threshold
       rule to noise-only blocks of the bit-exact FFT at the case's own settings and
       fails at 3 LSB; the full-length run of the case (``make top-full``, outside CI)
       passed on 5d7b5da and on ea7c968, the latter with every packet, report and tracking
       record equal to the streamed model.
   * - FU-1
     - At N = 8,192 and D = 1 the last block of a second holds 6,020 samples, and a
       period can end on it. Corrected as a block of N samples, a tone at d = 0.5 read
       23.9 degrees off and one at d = 0 26.5% low, still flagged as a carrier.
     - high
     - Every correction uses the block's own sample count M: the three-bin solution of
       the zero-padded block, the phase less pi d (M - 1)/N and the amplitude over
       G(d, M). Blocks restart at each second, so no block holds a switch.
     - ``make model-tests``, test_measure.py: periods ending on partial blocks of 6,020
       and 4,096 of 8,192 samples at d = 0, 0.25 and 0.5 through the detector model,
       0.10 degree and 0.06% at most; with M taken as N they read 9.0 degrees and 52%
       off, and the test of that fault requires it. ``python3 -m olr.accuracy`` (run
       record measure-accuracy): partial blocks of M >= N/2 meet both bars when their
       own output peak is 735 LSB or more, and at full halving M = N/2 misses them
       (1.01 degrees at N = 256, 0.87 at 8,192). The RTL is not yet compared.
   * - FU-2
     - A carrier drifting 0.01 bin per block against the mix at N = 8,192 was measured
       with the fraction of the period's sum on the last block's X: 10.7 degrees and
       2.5% off at P = 16, 9.0 degrees and 68% at P = 255.
     - medium
     - The last block's X is kept in the free half of SRAM B, and its own peak and
       fraction come from X at the sum's peak and two bins either side.
     - ``make model-tests``, test_measure.py: the FU-2 case at P = 16 through the
       detector model, ten fractions and phases, 0.37 degree and 0.04% at most. Run record measure-accuracy:
       P = 1, 16, 128 and 192 within 0.46 degree and 0.12%, which is the drift within
       the last block (the bars hold up to 0.01 bin per block within a whole block). At
       P = 255 (2.5 bins over the period) the last block's tone lies up to 1.75 bins
       from the sum's peak, beyond the own peak's reach of one bin and the gain table's
       half bin, and the amplitude reads 54% low: a known miss. The RTL and the
       top-level case with a drifting carrier are not run.
   * - FU-3
     - The draft allowed the finishing step a whole period and named C = 25, D = 1 as
       the busiest setting. At D = 2 the mask allows 51 slots and 155,652 reports a
       second, which leave about 480 dsp cycles for each report's finishing step.
     - medium
     - D = 2 with 51 slots, N = 256 and P = 1 is the budget setting for the page reader,
       the finishing step, the report queue and the transmitter, and the finishing step
       is bounded by one slot's read.
     - ``make sim-detector-busiest`` (outside CI) on release 1.0's detector (ce0ba18, run
       record detector-busiest): the page before a partial block takes 19,282 of 18,624
       cycles without updates and a page with posted rate steps 32,310 of 24,576, so the
       release 1.0 detector misses the setting. Top-level cases switch_recording_600_d1
       and switch_recording_600_d2 (``make sim-full``): a selection and predict switch
       beside 600 Mb/s of recording at D = 1 with 25 detector slots and at this setting
       must leave OVERRUNS 0 and lose no block. With eight report descriptors (ae99c0e)
       OVERRUNS reads 2 and 1 and reports of the switch are lost; with 1,024 report
       words and 128 descriptors, sized in the network section, both pass (3b7359d).
   * - FU-4
     - X[k] of a tone of amplitude A is A N L(d) before the halvings. The draft never
       divided by N, so a 1,000 LSB tone read 256,000 at N = 256, and it undid
       POWER_SHIFT, which acts on the power only, on X.
     - low
     - Amplitude = |X| 2^h / (K G(d, M)), with G(d, M) = M at d = 0, and no POWER_SHIFT
       term.
     - ``make model-tests``, test_measure.py: a 1,000 LSB tone at N = 256 and 8,192,
       d = 0 and 0.5, POWER_SHIFT 0 and 8, the best schedule and full halving, reads
       999.89 to 1,002.05; with one halving dropped from h it reads 50% off, and the test
       of that fault requires it.
