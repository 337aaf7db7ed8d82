Decimator lanes
---------------

Design
~~~~~~

Each of the two lanes takes the dechirped words of its 32 slots in the dsp domain
(75 MHz), 32 words in every 48-cycle frame, one sample per slot and frame at 1.5625 Msps.
It filters and decimates every slot by the factor D in force and labels every output
sample with its slot position, second, output index within the second, its D, update tag
and a valid flag. D is 1 (bypass) or an even divisor of 1,562,500 up to 2,500, which
gives the eleven settings 1, 2, 4, 10, 20, 50, 100, 250, 500, 1,250 and 2,500.

The filter for each setting is chosen as follows:

* D = 1 passes the samples through.
* D = 2 uses a 27-tap half-band filter. Its centre tap is 0.5 and every other odd tap is
  zero, so 14 taps in 7 symmetric pairs need a multiplier.
* D of 4 and above uses a five-stage CIC decimator by R = D/2, preceded by a two-tap
  average (1 + z^-1) when R is even, and followed by a 23-tap symmetric FIR that
  compensates the CIC droop and decimates by 2. Every setting has its own coefficient set.

Per slot, a lane keeps the CIC integrators, the comb delays, the previous input and the
span counters of the section on valid flag and update tag in two row memories that are read and written once for every
input word. The FIR and half-band inputs are kept in five history banks. A job is queued
for every output sample, and one engine of five MULT18X18D multipliers works through the
jobs.

Filter figures
~~~~~~~~~~~~~~

The requirement is a ripple under 0.5 dB over the central 80% of the output band, CIC
droop included, and aliases at least 50 dB down, for every legal D. The alias figure
below is the worst ratio between the response at any frequency that folds into the
central 80% and the response at the frequency where it lands. The table was printed by
``cd model && python3 -m olr.decimator sweep`` with the quantized coefficients of the
RTL. Centre is the measured centre of the total impulse response in input samples, delay
is the delay used for labelling, and span is the number of input samples an output
depends on (the section on valid flag and update tag).

====  ========  =========  ========  =========  =====  =====
D     Mode      Ripple dB  Alias dB  Centre     Delay  Span
====  ========  =========  ========  =========  =====  =====
1     bypass    0.000      none      0.000      0      1
2     halfband  0.048      -51.2     13.000     13     27
4     cic       0.348      -53.9     29.000     29     55
10    cic       0.348      -54.1     69.000     69     135
20    cic       0.348      -54.2     137.000    137    271
50    cic       0.348      -54.2     339.000    339    675
100   cic       0.348      -54.2     677.000    677    1351
250   cic       0.348      -54.2     1689.000   1689   3375
500   cic       0.348      -54.2     3377.000   3377   6751
1250  cic       0.348      -54.2     8439.000   8439   16875
2500  cic       0.348      -54.2     16877.000  16877  33751
====  ========  =========  ========  =========  =====  =====

The plan had four CIC stages above D/2 = 5. The compensating FIR runs at twice the
output rate and cannot tell an image near twice the output rate from the band edge it
lands on. Only the CIC separates them, and between 0.2 and 0.8 of its output rate it
gives a ratio of 0.25 per stage, which the droop boost at the band edge then spends.
With four stages the worst alias is -48.2 dB at every D from 100 up
(``python3 -m olr.decimator sweep --stages 4``, which redesigns the FIR for four stages).
Five stages are used at every D ≥ 4 for that reason.

Five stages at an even R put the CIC centre on a half input sample, since N(R-1)/2 is
then a whole number plus one half. The FIR behind it moves the centre by whole multiples
of R/2, so no later stage can correct that. The two-tap average in front adds half an
input sample and makes every centre whole. At D = 4 the average and the five stages are
exactly a six-stage CIC by 2, with the centre at 3 input samples, plus the four-sample
pipeline delay of the section on word widths and scaling.

The FIR coefficients come from a linear program that minimizes the stopband over 0.3 to
0.5 of the FIR input rate, with the CIC response included, under a passband bound of
±0.02 over 0 to 0.2. The half-band is a Parks-McClellan design of its 14-tap branch with
the passband edge at 0.4 of the branch rate. Both are in ``model/olr/decimator.py``.

Word widths and scaling
~~~~~~~~~~~~~~~~~~~~~~~

The input is 18-bit I and Q. The CIC registers are aligned to a common top bit (bit 70),
and the input, after the two-tap average, is shifted left by 71 minus the bit growth of
the setting, so the same Hogenauer pruning, computed for R = 1,250, serves every R. The
register widths are listed below.

===========  ==================
Stage        Widths (bits)
===========  ==================
Integrators  66, 56, 46, 37, 28
Combs        24, 23, 22, 21, 21
===========  ==================

The integrators add the previous value of the stage before them, so all five add in one
cycle. This delays the CIC by four input samples, which is part of the delays in
the section on filter figures. The last comb is rounded from 21 to 18 bits (round half up, saturated). The CIC
gain R^5 / 2^ceil(log2 R^5), between 0.5 and 1, is divided out in the FIR coefficients.

Coefficients are 18-bit signed with 16 fraction bits. The multiplier operand of a
symmetric pair is (a + b) >> 1 (floor), so that it fits the 18-bit multiplier input, and
the pair's coefficient is stored doubled. The FIR centre tap is multiplied directly, and
the half-band centre (0.5) is added as a shift. Products are summed exactly in 44-bit
accumulators and the result is rounded half up from 16 fraction bits and saturated to
18 bits.

Time labels and delay
~~~~~~~~~~~~~~~~~~~~~

The time of a sample is the centre of the total impulse response in front of it. The
labelling uses the centred time of each input frame, t = frame - CHANNELIZER_DELAY,
where CHANNELIZER_DELAY is the channelizer's own delay in frames (a parameter of
decimator_unit). The decimation phase of every stage is taken from t, so that each
stage's outputs fall on its own output grid. This is the same as padding each stage's
delay to a whole number of its output samples:

* The CIC output is taken at the frames where t - c is a multiple of R, c being the CIC
  centre including the pipeline delay and the two-tap average.
* The FIR output is taken at every second CIC output, where the FIR centre (11 CIC
  outputs back) falls on a multiple of D.
* The half-band output is taken where t - 13 is even.

An output is therefore centred exactly on t = m D, and it is labelled with index m. The
first output of a second is centred on its epoch. With the delays of the section on filter figures, an
output leaves ceil(delay / D) output periods after its centre: 7 output periods at
D = 2 and at every D of 10 and above, and 8 at D = 4.

At the epoch frame the lane loads the first index and the number of whole seconds it lies
back from constants computed for the setting, and from then on counts output frames.
In simulation (2,500 frames a second) the delay at D = 2,500 is 6.75 seconds, so the label
can point several seconds back. In production the longest delay is 16,877 frames, under
11 ms.

A simulation second of 320,000 converter samples is 2,500 subband samples. The least
common multiple of all legal D is 2,500, so this is the shortest second that holds a whole
number of output samples for every D, which keeps output sample 0 on the epoch. The model
test ``test_simulation_second`` checks this, and also that 1,562,500 is a multiple of
every D.

Valid flag and update tag
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot keeps two counters in its row. A valid counter is loaded with the span of the
setting on an invalid input and on the first input after a slot is primed, and counts down
on every valid input. An output is valid when the counter is zero, that is when every
input in its span was valid and was filtered from a known state. A tag counter is loaded
with the span minus one when the input tag changes, and the output tag follows the new
tag when that counter reaches zero. An output therefore carries a new update tag only when
every input in its span was mixed with that update. In bypass the valid flag and tag of
each input are passed through.

The span counts four input samples more than the CIC span at D ≥ 4 (the pipeline delay),
which makes the flag conservative by four input samples.

The I and Q data of an invalid input word are replaced by zero when the word is
registered, in every mode. The CIC integrators are pruned, so every stage truncates the
running sum of the stage before it, and that truncation depends on every input since the
slot was primed, not only on the inputs in the span. The data of an invalid word is not
specified at the input, and without the zeroing it would change later valid outputs by
one LSB long after the span has passed. With it, a valid output depends only on the valid
inputs since the slot was primed, and the model gives it bit for bit. In bypass an invalid
word leaves with zero data.

Configuration changes, sync and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new D is written to the DECIMATION register at any time and takes effect at the next
epoch frame (frame 0, lane position 0) in both lanes at once. The lanes cross from chan
in separate FIFOs, so lane 1's epoch word comes zero to two cycles after lane 0's. Both
lanes load their D from one scheduled D, which follows the requested D and is frozen
for eight cycles from the first epoch word of either lane. A write that lands between
the two epoch words therefore takes effect at the following epoch in both lanes, rather
than in lane 1 alone. A change of D re-primes every slot: the row of a slot is read as
zero at its next input, and its outputs stay invalid for one span.

The last output instants of the old D can still wait in the job queue or run in the
engine when the first word of the epoch frame arrives (the section on resources), so
they leave after the change. Every job keeps the setting it was queued with, and every
output word carries the D of that setting in its ``decimation`` field, so those
instants leave with the old D. The ``decimation`` port gives lane 0's D in force, which
changes with the first word of the epoch frame. The detector restarts on that port and
takes only the words of its D, and the recorder checks the host's settings against it.
Both take the D of the samples from the words.

A lane is in sync from an epoch frame on and follows the frame numbers. A frame number
other than the next one, or frame 0, takes it out of sync. It then drops its input, emits
nothing, and re-primes every slot at the next epoch frame. The unit has no clock crossing
of its own.

The unit lies entirely in the dsp domain, so only a dsp reset reaches it. The requested D
is host configuration. It has no reset, is 1 when the device is configured, and keeps its
value through a dsp reset, so the receiver resumes with the host's D after a loss of the
station reference. The D in force is loaded from it on every clock edge while the reset
is held (the reset synchronizer holds the reset for clocked cycles after the clock
returns), so the lanes, the detector and the recorder see the host's D from the release. A write to DECIMATION is gated by the reset level, because a request
presented in reset gets no acknowledge and must change nothing. The effects of a dsp
reset are listed below.

==========================  ================================================================
Item                        After a dsp reset
==========================  ================================================================
DECIMATION (requested D)    kept, and a read in the first cycle after the release returns it
D in force, ``decimation``  the requested D from the release
Sync flags                  clear until the next epoch frame
Slot state and job queue    cleared, words in flight are lost and every slot is re-primed
OVERFLOWS                   cleared
==========================  ================================================================

After the release the lanes emit nothing until the first epoch frame. They then run at
the requested D from that frame on and their first outputs are invalid for one span, as
after any loss of sync. A D written before the reset and not yet in force is in force
from the release. The state memories are not cleared by reset, but priming
masks them, so the first outputs are deterministic and marked invalid.

Pipeline and memories
~~~~~~~~~~~~~~~~~~~~~

The lane is pipelined for 100 MHz out of context, a third above the dsp clock, with one
or two adders between registers. Its row pipeline is given below. A row is read in stage 2 and its block RAM output is registered in
fabric before any logic.

=====  ======================================================================
Stage  Work
=====  ======================================================================
0      input word and its frame compares registered
1      frame state updated, data of an invalid word zeroed
2      labels, priming, row read address
3      block RAM read (a row of an unprimed slot reads as zero)
4      row registered in fabric, span counters, two-tap pre-add, input shift,
       integrators 2 to 5
5      first integrator, combs 1 and 2
6      integrator row written, combs 3 and 4
7      comb 5
8      rounding and saturation to 18 bits
9      comb row written, history bank written, job queued
=====  ======================================================================

A slot's rows are written back at most seven cycles after they are read, and its next
word is read 32 words later at the earliest. A history bank entry is rewritten 40 bank
samples after it was written, and a job reads only the 23 newest entries, so a write
reaches an entry that a queued job still needs only 36 frames after the job was queued.
The memories therefore never serve a used read and a write at the same address in one
cycle. They are synthesized without the read-during-write bypass (``no_rw_check``),
which saves about 950 LUT4 and 950 flip-flops per lane. The testbench asserts the
condition on every cycle (the section on verification). An unprimed slot reads as zero through the
synchronous reset of the block RAM output register.

The engine takes one cycle from the job register to a registered bank address, one for
the block RAM read and one for the fabric register behind it. The bank address offsets and
the one-hot bank select of every operand come from tables built at elaboration from the
schedule in the package. The operand stage is a five-way AND-OR selection into registers,
and the halving adder feeds the multiplier input registers. Multiplier 4 and the two hold
registers share one bank word a cycle, which the schedule allows at every D (checked at
elaboration). The multipliers use their input, pipeline and output registers, and the
products are summed in two stages ahead of the accumulator. The output word of a job
leaves eleven cycles after its last engine cycle.

Resources
~~~~~~~~~

The out-of-context synthesis of decimator_unit (two lanes, ``make ooc-decimator``, run 9
of the run record for the decimator timing) gave the figures below against the per-lane
budget. LUT4 is the Yosys count of logic LUTs. The second line adds two LUT4 for every
carry cell and LUT RAM cell. The lane has no LUT RAM.

===========================  ========  ======
Resource                     Per lane  Budget
===========================  ========  ======
LUT4                         2,619     2,500
LUT4 with carry and LUT RAM  4,043
DP16KD                       30        8
MULT18X18D                   5         5
===========================  ========  ======

The largest remaining logic is the operand selection of the engine (five 36-bit five-way
selections, about 900 LUT4). The banks rotate against the tap classes as the newest
sample moves, so every operand can come from every bank. A schedule generated for each of
the five rotations, with the operand roles chosen to keep each selection narrow, would
shrink it. It is not built.

The DP16KD count follows from the per-input state traffic. Every input word reads and
writes its slot's integrators (466 bits), previous input (36 bits), combs (222 bits) and
counters (40 bits), 764 bits in all. A DP16KD gives 36 bits a cycle on its read port
however shallow the memory, so the two rows take 14 and 8 blocks for 32 entries each,
while their contents (24,448 bits) would fit in two. Even with every cycle of the frame
used, 32 words in 48 cycles allow 54 bits per input and block, which still needs 15
blocks. The five history banks take five more, so that a half-band job can read its 14
taps in three cycles, and the job queue takes three.

A lower-traffic organisation would process each slot in blocks of K frames. The input
words would be written to a buffer of 2 K frames (K x 32 x 36 bits each half, one block
at K = 8), and each slot would then read its row once, run its K samples through the
integrators and combs back to back, and write the row once. At K = 8 a slot is handled
every 12 cycles, so 764 bits must be read and written in 12 cycles, 64 bits a cycle,
which two blocks give. The lane would then use three blocks for the state and its input
buffer and five for the banks, eight in all beside the job queue. The cost is a working
register of 764 bits with a 72-bit load and unload path, about 1,500 more flip-flops a
lane, and an extra delay of K frames ahead of the engine, which does not change the
labels. It is not built.

The engine's schedule is generated with the coefficients. At D = 1 every input word is a
bypass job of one cycle, 32 cycles a frame. At D = 2 there are 16 jobs a frame at three
cycles each, so the engine is busy every cycle (14 of 15 multiplier slots used per job).
At D = 4 there are 8 jobs a frame at five cycles, 83% of the cycles, and from D = 10 up
at most 16 cycles a frame.

The job queue holds 512 jobs in three DP16KD. The block RAM's read register holds the
next job and is refilled in the cycle in which the engine takes it, so one-cycle jobs
still run back to back. A fetch reads only an entry written in an earlier cycle, and a
write never reaches the entry being fetched, so the queue is also synthesized without
the read-during-write bypass. Its overflow counter is a register.

The depth is set by a change of D. The 32 jobs of one output instant take at most 160
engine cycles, and at one D they are done by the time the next instant's jobs arrive. At
the epoch of a change the old D's last jobs can still wait, and the new D's jobs queue
behind them. With the channelizer delay of 1 in the top level, for example, a D = 4
instant queued two frames before the epoch still has 64 cycles to run, and at D = 1
about 43 words queue behind it. Every D above 2 leaves at least 8 spare cycles a frame,
so such a remainder is worked off within 32 frames. D = 2 leaves none, so a remainder
carried into D = 2 stays as a fixed delay of up to 160 cycles until the next change,
which then starts with at most 160 + 96 cycles outstanding. With frames of 48 cycles the
work outstanding therefore never exceeds 256 cycles at an epoch, or 416 cycles with the
next instant on top, when D = 1 is entered from any D above 2. A job then waits at most
416 cycles, well inside the 36 frames after which a history bank entry that it reads is
rewritten.

At D = 1 the first job of each instant starts no sooner than 48 cycles after the first
job of the instant before. The recorder's packer needs up to 48 cycles an instant at
D = 1 (network section, packing), so a remainder left by the old D must not leave as a
burst of instants one job a cycle. It stays instead as a fixed latency, like the
remainder carried into D = 2, and is worked off after the next change to a D above 2.
Changes that go between D = 1 and D = 2 alone can add up to 160 cycles to that latency
each. Pacing stops while 448 jobs or more are queued, so the queue never overflows, and
the instants of such a burst can then overrun the packer.

Verification
~~~~~~~~~~~~

The following was run on the committed sources:

* ``cd model && python3 -m pytest -q tests/test_decimator.py``: figures for every D,
  centre equal to the labelling delay for every D, the package file equal to its
  generator, the bit-exact lane against the floating-point reference at D = 2, 4, 10 and
  50 (within 3 LSB), a carrier switched on at the epoch at D = 1, 2, 4, 10 and 2,500
  (half amplitude inside output sample 0), the spread of the valid flag and of a tag
  change over the span, and at D = 1, 2, 4 and 10 that the outputs stay the same when
  the data of 40 leading invalid frames is changed (this test fails on the previous
  model at every one of the four D).
* ``make sim-decimator``: the Verilator testbench drives both lanes with tones and noise
  in all 64 slots, two invalid samples and a tag change, and compares every output word
  with the model (all label fields including D, and I and Q of every valid word) at
  D = 1, 2, 4, 10 and 2,500. The D = 2,500 run has 36,000 frames (14.4 simulated
  seconds), which gives two valid outputs per slot. The testbench also checks that an illegal D and an unknown
  address are refused, and reads OVERFLOWS at the end of every comparison run, which
  must be 0 (the write sweeps below do not read it). Two more runs write a new D 100
  frames before the second epoch (10 to 4, and 2 to 1) and compare across the change. A
  copy of the D = 10 run with one expected sample changed is required to fail, and does.
* ``make sim-decimator`` also builds the testbench with the top level's
  CHANNELIZER_DELAY (1), which the model reads from ``olr_top``. At that delay the job
  frames of D = 4 and 20 fall just ahead of the epoch, so the new D's jobs queue behind
  the last jobs of the old D (the section on resources). Six runs on that build write D
  from 4 and from 20 to 1, 2 and 10 at frame 4,900, run 5,300 frames and compare both
  lanes with the model across the change at frame 5,000. At the testbench's own delay
  of 3 the same changes never overflowed the former queue, so the fault shows only on
  this build. With the former queue of 32 jobs all six failed (from 4 to 1 OVERFLOWS
  read 12 and lane 0 delivered instant 2,499 without positions 27, 29 and 30), and with
  the queue of 512 jobs all six pass. A lane that labels its words with the D in force
  instead of the D of their job fails the change from 4 to 1, because the instants of
  D = 4 that leave after the epoch (second 8, index 617 in lane 0) are labelled D = 1.
* ``make changes-decimator``, outside CI and ``make full``, runs every change between
  two of the eleven legal D (110 runs) on the same build. Each run lasts one span of the
  new D and two of its outputs past frame 5,300, so that it ends with valid outputs, and
  the target reports every failing change and fails on any. With the queue of 32 jobs
  exactly the six changes above failed. With the queue of 512 jobs none failed, and none
  failed with the bypass instants paced (34176e5, record top-switches-and-changes) or
  with each word's D compared (6012e45, 1,277 s).
* The model is given zero for the data of every invalid word while the unit gets the
  stimulus as it is, so any trace of invalid data in a valid output is a mismatch. Two
  runs at D = 4 (600 frames) and D = 10 (900 frames) make the first 40 frames of every
  slot invalid, with random full-scale data. Before the zeroing of invalid words both
  failed, with valid words one LSB off the model in I or Q (the first at D = 4 was
  lane 0 position 0, index 16, Q -804 against -805). Both pass now (8,050 and 4,584
  valid words).
* The top-level directed cases cover_decimation_4 and cover_decimation_10 (outside CI)
  record 24 slots at 8 bits. Before the zeroing they found 29 and 9 problems, recorded
  samples one LSB off the model (second 1001 index 6 slot 22 at D = 4 recorded (1, 0)
  against (0, 0)). After it cover_decimation_4 passes with 20,664 slot samples equal to
  the model. cover_decimation_10 passes with 8,064 slot samples and cover_decimation_2
  with 41,328 (run 9 of the run record for the decimator timing).
* Two runs reset the dsp domain alone at frame 1,250 of 2,500, in mid-traffic, for 20
  cycles, with a write of D = 2 presented in the reset. One runs at D = 10 throughout. In
  the other D = 4 is in force and D = 10 is written at frame 1,000, so it is still pending
  at the reset. A read of DECIMATION presented in the first cycle after the release must
  be acknowledged in the next cycle with the D requested before the reset (10 in both),
  the write in reset must get no acknowledge, and STATUS must then read the requested D
  (10) in force and both lanes out of sync. The output before the reset must be a prefix of the model's, and
  every word after it must equal the model, which runs at D = 10 from the next epoch frame.
  Both runs pass (1,664 valid words each). With the previous unit, in which the requested
  D was reset to 1, the read returned 1 and the lanes ran at D = 1 after the epoch, so
  both runs failed. The unit in which the D in force returned to 1 in a reset fails the
  STATUS check (0x1 read, 0xa expected). A copy of the D = 10 run that expects another D
  after the reset is required to fail, and does.
* ``make sim-decimator`` also runs three DECIMATION write sweeps on a build with a
  second of 100 frames, with lane 1's epoch word 0, 1 and 2 cycles after lane 0's. In
  each, D is written (10 and 4 in turn) in every cycle from 4 before to 12 after lane
  0's epoch word, one write every two seconds. Each lane's output must equal the model
  with the change taken either at that epoch or at the next, and not both, and both
  lanes, STATUS and the ``decimation`` port must change at the same epoch. The writes
  taken at the epoch must all come before those taken a second later. The sweeps
  cover the fault of a D split between the lanes for a second, which a write that
  landed between the two epoch words caused before the lanes shared one scheduled D.
  Run 8 of the run record for the decimator timing shows that fault on the earlier
  sources with a scratch testbench that was not kept (3 of 24 placements split, at a
  skew of 1 or 2 cycles) and none on the present sources (48 checks, and none with the
  lanes up to 8 cycles apart in either order). The three committed sweeps pass on
  32ad263 with one cut-off, a write up to cycle 0 taken at that epoch and a later one a
  second later, and the sweeps at a skew of 1 and 2 cycles fail on eb27dc5 (same record,
  section on the write sweeps).
* The testbench stops with an error when a used row read meets a row write, or an engine
  read meets a history write, at the same address in one cycle. No run above triggers it.
  A D = 10 run in which position 0 is repeated four cycles after itself in frame 50 is
  required to stop with "state row read during write", and does. The history bank part of
  the check has not been seen to fail, because no stimulus can make a job wait 36 frames.
* The elaboration check that multiplier 4 and the hold registers need one bank word a
  cycle was seen to fail (Verilator lint stops with its message) with a copy of the
  package in which one hold load of the half-band schedule names another bank class.
* ``make ooc-decimator``: out-of-context timing at 100 MHz, seeds side by side (the section on known issues
  for the result).

Not run: a frame-number jump, words arriving in another order than positions 0 to 31,
and the gate-level netlist.

Known issues
~~~~~~~~~~~~

* The out-of-context run meets 100 MHz at seeds 1 to 3 (124.72, 122.71 and 125.14 MHz,
  run 9 of the run record for the decimator timing, on the sources with the job queue in
  block RAM). An arrangement of the same queue logic with five LUT4 more gave 108.00,
  121.48 and 111.67 MHz, run 8 gave 114.16 and 128.01 MHz at seeds 1 and 2, and run 7
  gave 112.49, 118.04 and 114.22 MHz at seeds 1 to 3. The spread between seeds is wide.
  In run 5, on nearly the same sources, seed 3 reached only 100.50 MHz and seed 2 did
  not finish routing, and in an earlier run the router of seed 2 needed about a
  quarter of an hour for its last few hundred overused wires, so the margin depends on
  placement and is not assured in the full image.
* LUT4 and DP16KD use exceed the per-lane budget (the section on resources). The lower-traffic
  organisation of the section on resources is not built.
* The scheduled D is frozen for eight cycles from the first epoch word, which holds
  while lane 1's epoch word follows within eight cycles. No check ties that hold to
  the skew of the two lane FIFOs. The committed sweeps place lane 1 0 to 2 cycles
  behind lane 0 only, and the scratch sweep of run 8 split the lanes at 9 cycles.
* The engine at D = 2 has no spare cycle. A bubble would grow the job queue, and the old
  D's jobs still queued at a change to D = 2 stay as a delay of up to 160 cycles until
  the next change (the section on resources). Every comparison run requires OVERFLOWS
  to read 0, but none drives the queue near full.
* The history bank pointer is not advanced at an epoch frame. Where the last frame of a
  second is a bank frame, the next bank frame rewrites that frame's entry, and the
  outputs whose taps include it are wrong, from positions of the second's last instant
  on. That is the case for D = 2, 4 and 10 at a channelizer delay of 0 (the default of
  decimator_unit) and for D = 2, 4 and 20 at a delay of 2, and for no D at the delays
  of 1 and 3 of the top level and the unit testbench (run 9 of the run record for the
  decimator timing).
* The data of invalid output words is not specified at D ≥ 2 and not compared.
* A valid CIC output depends in its low bits on every valid input since the slot was
  primed, not only on its span, because of the integrator pruning. The model gives the
  same value, but a slot primed later would give a slightly different one for the same
  span.
* CHANNELIZER_DELAY defaults to 0 until the channelizer publishes its delay in frames, and
  the top level must pass it.
* The lane assumes every position once per frame in order. A repeated or missing position
  within a frame is not detected. A position repeated within seven cycles also breaks the
  no-bypass condition of the section on pipeline and memories, and its row then reads undefined data.
* A first word that follows another first word in the next cycle is compared with the
  frame before the earlier one, so the lane drops sync. The input interface does not
  allow such frames.
