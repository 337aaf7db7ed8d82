Datasheet testbenches of the channelizer and lanes
--------------------------------------------------

The channelizer and the selector with its dechirp lanes and predict scheduler have a
second pair of Verilator testbenches, written from their datasheet sections and port
formats alone. Each testbench only plays stimulus and logs the ports. A Python script
derives every expected value from the rules and figures of the datasheet and compares.
The bit-exact model supplies sample values only (``olr.channelizer.frame`` and
``olr.dechirp.mix``). Limits such as rejection, ripple, latency, validity spans, phase
error and arm limits are taken from the datasheet text.

``make test-spec-channelizer`` and ``make test-spec-lanes`` build, run every case and
report each check. Each target then runs one checker once more against a corrupted
expectation, which must fail. The results below are from those targets. Together they
take about three minutes, mostly in Verilator builds and the race case.

Channelizer
~~~~~~~~~~~

Four instances share one clock and reset. Inputs change 1 ns after the rising edge and
outputs are logged 1 ns later, so an asynchronous reset shows in the cycle it is asserted.
Every case checks ``stb``, ``valid``, ``subband``, ``epoch`` and ``frame`` of each
instance on every cycle against the frame control and validity rules, checks that the
four instances agree on every cycle, and checks every valid word against the bit-exact
model over the window of input frames F - 3 to F. The cases are listed below.

=======  ======  ==================================================================  ======
Case     Cycles  Checks                                                              Result
=======  ======  ==================================================================  ======
tones    2,712   Centre tones in subbands 0 (DC), 1, 2, 17, 31, 32, 45, 48, 62 and   pass
                 63, a tone at Nyquist and one at +0.25 in subband 0. Every subband
                 at least 2 away is 45 dB down (worst 48.3 dB, for a tone of
                 amplitude 30 in subband 31, otherwise 58.3 dB or more). Level
                 within 1% of 38,565 x A / 127 (worst +0.21%), phase of every word
                 within 1 degree of the tone phase at sample 128 (F - 1). Subband 0
                 real, Q zero.
sweep    9,112   Tone stepped from -0.4 to +0.4 subband in steps of 0.05 in          pass
                 subbands 1, 21, 40 and 62. Ripple 0.483 to 0.490 dB against the
                 1 dB limit. Phasor advancing d cycles a frame, referred to sample
                 128 (F - 1), within 0.08 degree.
control  6,298   Noise with invalid words in three channels, a missing pass
                 ``frame_start``, a realignment 21 words into a frame, a reset in
                 mid-traffic and a reset whose first free cycle has
                 ``frame_start``. Latency 166 + k, ``stb`` low in the asserting
                 cycle, first valid word 358 cycles after each realignment, invalid
                 output frames F to F + 3 for an invalid input frame F. The words
                 in flight at a realignment keep the latency and order (they did
                 not before the labels were taken from a delayed frame start).
corrupt          The tones output checked against a latency of 167 must fail. fails
=======  ======  ==================================================================  ======

The miss first found here, words in flight at a realignment that broke the stated
latency and order (a label skipped and an 85-word frame), was fixed in the RTL, and the
case passes.

Selector, dechirp lanes and predict scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench runs the unit at 32,000 samples per second (250 frames a second) with chan
at 100 MHz, dsp at 74.996 MHz and ctrl at 49.995 MHz.
The ctrl clock drifts about 8 ns a second against dsp.
It drives the four subband streams itself (converter c, subband s, frame f carries
I = 700 (64 c + s) - 89,600 and Q = 1,000 ((37 f + 11 c + 5 s) mod 181 - 90)) and plays
timed register accesses, updates, resets and time of day. The script keeps the state of
every slot by the rules of the datasheet (the advance, the switch, update and tag rules,
the mailbox) and expects every mixed word bit for bit. The phase is also measured from
each mixed word and compared with an untruncated computation of the predict and offsets.
The cases are listed below.

=======  ====================================================================================================  ======
Case     Checks                                                                                                Result
=======  ====================================================================================================  ======
main     Selection of 64 of 256 subbands and 64 predicts armed for second                                      pass
         3. 65,216 samples of seconds 3 to 7 equal the expected words on
         the right lane and position, with the right tag. Phase error at
         most 1.25e-4 cycle against the 0.001 limit. 194 tracking records
         with the expected phase (within 0.52 of its truncation bound),
         offsets and tag. Updates applied only at block boundaries with a
         matching number (44 applied, 7 discarded, a replaced one counted
         once). Selection change at second 5 with the old table on frame
         0 and the new one from frame 1, offsets cleared and tags advanced
         on the 22 changed slots only. No valid sample of second 3 before
         its switch frame. Arm refusals: current and earlier second,
         pending or outstanding arm, time unknown, writes to the armed
         tables, a table read during staging.
arm      Selection arm refused before the first epoch and in frame F-4,                                        pass
         accepted in frame F-5, cancelled before its decision. Predict arm
         read against the ctrl cycle counter just before it: 4,952 and
         4,954 refused, 4,951 accepted (limit 4,952). Staging took 905 ctrl
         cycles (armed bit polled every 3 cycles).
race     131 trials, one arm a trial, with the time of day lagging the data                                    pass
         so that the armed flag rises from -1,329 to +1,271 ns around the
         decision point in 20 ns steps. 67 trials switched all 64 slots on
         the switch frame of the armed second and reported that second, 64
         switched none and reported the arm missed. No switch on any other
         sample. The last taken flag was estimated at +0 ns and the first
         missed at +10 ns from the decision point.
resets   chan, dsp and ctrl reset alone in mid-traffic, each with a                                            pass
         request held while in reset and a register access in the first
         cycle after it ends. No acknowledge, ``update_ready``, mix word or
         record in reset. Selector status clear after its reset and epoch
         seen at the next epoch. Block length kept at the host's 10, table bank in force kept, counters clear
         after a dsp reset, an update posted in reset not received. No
         valid sample from each data reset to the next predict switch, and
         mixing carried through the ctrl reset (78,336 samples bit for
         bit). The arm lost with the ctrl reset switched nothing. A
         predict table write held during the ctrl reset, with no
         acknowledge, changes nothing (it had written 0x5a5a5a5a before the
         table write was gated by the reset).
early    Stream opening with its epoch frame 220 chan cycles after the                                         pass
         resets end. The epoch is seen in second 1, both arms are accepted
         and 576 samples match bit for bit. The stream first kept ``sub``
         quiet for five frames after the power-up reset, which the
         channelizer does not do, so the epoch frame never arrived; it now
         returns at the next epoch, where the capture unit releases the
         channelizers.
corrupt  The main output checked against predicts half a cycle off must                                        fails
         fail.
=======  ====================================================================================================  ======

The script times each arm from the ctrl cycle in which the time of day steps, where
the scheduler's cycle count now reads 0. The earlier scheduler returned its count to 0
one cycle later, and the script then allowed for that lag. Run against the present
scheduler with the old allowance, the arm case failed on 6 checks, because its arm
meant for cycle 4,951 met 4,952 and was refused, and the race case could not run for
want of the arm case's staging time. With the allowance removed, as the script now
stands, both cases passed with the figures of the arm row and the armed-flag transition
of the race case at the decision point (run record of the lanes testbench, section on
the selection cancel at the decision and the predict arms at the second step). The trial counts and flag times of the race row, and
the sample counts of the main and early rows, are from the run in which switches moved to
the switch frame (run record of the lanes testbench, section on switches on output time).
The sources before that change gave the same race figures.

Known misses:

* None at present. The two misses first found (a predict table write accepted in ctrl
  reset, and the realignment labels of the channelizer) were fixed in the RTL, and the
  stream of the ``early`` case was corrected to the channelizer datasheet.

Assumptions
~~~~~~~~~~~

The datasheets leave the points below open. The checks use the reading given.

* Channelizer: after a reset the frame number is not defined until the next epoch, so
  only its count of one per frame is checked until then.
* Channelizer: the tone level reference at Nyquist, which has no subband, is that of a
  tone of the same amplitude at a subband centre.
* Lanes: the mixed word of a sample uses the phase before that sample's advance, the tag
  after the switch and update rules of that sample, and an update applied at a sample
  changes the advance from that sample on.
* Lanes: a predict and a selection switch on the same sample may give one tracking
  record of either kind or one of each. The unit gives one.
* Lanes: a replaced update may or may not count as discarded. The unit does not count it.
* Lanes: the ctrl cycle register returns the counter of the cycle in which the read is
  issued, and an arm issued k cycles later sees that value plus k.
* Lanes: a register request in reset must get no acknowledge. An error acknowledge
  would also have been a refusal, but none was seen.
* Lanes: after a chan reset the subband streams stop from the reset to the next epoch,
  as the capture unit and channelizers deliver them.

Not covered
~~~~~~~~~~~

* No Icarus four-state run, no gate-level run and no production second length
  (200,000,000 samples) were made.
* The race case steps the flag in 20 ns steps, with the ctrl clock drifting about 8 ns a
  second against dsp, and estimates the flag time from the staging time of the arm
  case. The flag itself is internal and was not observed.
* The lane words lost at a full FIFO, a skipped subband index at the selector, an
  invalid converter frame, the selection arm at the exact F-4 boundary cycle, the
  staging deadline D and the selection cancel after its decision were not exercised
  here. The unit case cancel_race of the lanes section sweeps a cancel across the
  decision.
* The Verilator builds initialize state to zero (``--x-initial 0``), so state that is
  read before it is written would not show as unknown.
