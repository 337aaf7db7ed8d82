Subband selector, dechirp lanes and predict scheduler
-----------------------------------------------------

Design
~~~~~~

The unit takes the 256 subbands of the four channelizers in the chan domain,
picks 64 of them by a host table and delivers them to two dechirp lanes in the
dsp domain. Slot g (0 to 63) goes to lane g mod 2 at lane position g div 2.
Each lane keeps one predict state per slot, mixes every sample with its own
numerically controlled oscillator and emits ``mix_word_t`` to the decimators.
The predict scheduler in the ctrl domain holds the next predict table, stages
it into the lanes during the second before it takes effect and reports the
second at which each table took effect. It also keeps the table in force,
advanced to the coming epoch, and restages it by itself when the lanes have
lost their predicts. Tracking updates from the detector
enter a per-slot mailbox in the lane and are applied at block boundaries.

The unit is built from the modules below.

=====================  ======  ============================================
Module                 Domain  Function
=====================  ======  ============================================
``lane_selector``      chan    Frame buffer, selection tables, arm, switch
``dechirp_lane`` (x2)  dsp     Predict state, offsets, mailbox, NCO, mixer
``lane_control``       dsp     Staging, flip decisions, BLOCK_LANE registers
``predict_scheduler``  ctrl    Predict table, arm rule, staging, kept table
``subband_lanes``      all     Crossings and connection
=====================  ======  ============================================

Selector
~~~~~~~~

The four channelizers deliver subband s of one frame in cycle s, all four in
the same cycle. Each cycle the four 36-bit words are written as one 144-bit
word into a frame buffer of four banks of 64 words, so a frame is read while
the next two are written. When subband 63 of a frame arrives, a read pass of
64 cycles starts on that edge and reads the buffer in slot order through the
active selection table. Each cycle one lane word leaves, alternating between
lane 0 and lane 1, so each lane FIFO is written every other chan cycle
(50 Mwords/s). Slot g of a frame leaves g + 6 cycles after the frame's last
subband arrived.

A frame is valid for a converter when all 64 of its subband words had ``valid``
set. A frame whose subband index skips is dropped and counted. The data second
is taken from ``chan_second`` when subband 0 of an epoch frame arrives. Words
carry ``valid`` low until the first epoch after a chan reset.

The selector takes an epoch in every cycle in which ``chan_rst_n`` is high, the
first cycle after a release included, so a chan reset adds no dead time beyond
the reset itself. After a chan reset the capture unit releases the channelizers
at an epoch word, and a channelizer strobes every frame from its first
``frame_start``, so the first frame to reach the selector is that epoch frame,
166 cycles after the capture released it. Its ``valid`` is low, which does not
matter for the data second. In the lane testbench the stream opens with the
epoch word on the second chan edge after the release, and the first selection
arm of the ``main`` case, which needs that epoch, is accepted.

The table has two banks. The host writes the next bank, then arms it for a
named second S. The arm is taken at the start of the last frame of second S-1
(the decision point), and the switch happens at the read pass of the first
frame of S in output time (section on switches, updates and tags), so every
slot changes on the same frame. The changed-slot mask, computed during
every read pass, is frozen at the decision point and sent to the lanes with S.

An arm is refused (error response) when

* it names the current or an earlier second,
* it names the next second and the frame being written is at or after frame
  F-4, where F is the number of frames per second, which leaves one full read
  pass for the mask,
* another arm is pending, or no epoch has been seen since reset.

Host writes to the next bank are refused while an arm is pending. An arm
whose decision point is not seen, because the chan domain was in reset or the
station reference was absent in the last frame of the second before it, stays
pending and is taken at the next decision point that the selector sees. Its
table then switches at the second after that decision point, status bit 2
(taken late) is set, and the effect second gives the second of the switch. A
chan reset between a decision and its switch frame drops the decided switch in
the selector and in the lanes alike, so the arm is taken late in the same way.

A cancel clears a pending arm before its decision point. It is refused when no
arm is pending, which includes an arm that has already switched,
and when the switch is decided. A cancel that is answered without error
therefore always means that the next table will not be taken.

Dechirp lane
~~~~~~~~~~~~

State formats
^^^^^^^^^^^^^

The predict is a cubic phase polynomial in the discrete form
phase(n) = P + nF + C(n,2)R + C(n,3)A, evaluated by three accumulators. The
widths follow from the ranges below, which cover planetary orbiters, flybys
and Earth rotation at X and Ka band.

========================  ==================================  =====================
Quantity                  Range                               Format
========================  ==================================  =====================
Frequency in the subband  whole subband, plus or minus 0.5    64 bits, 2^-64
                          cycle/sample (781 kHz)              cycle/sample, modulo
Doppler rate              plus or minus 2^-25 cycle/sample^2  48 bits signed,
                          (72.8 kHz/s), beyond the 4.5 kHz/s  2^-72 cycle/sample^2
                          of a Ka-band orbiter
Acceleration              plus or minus 2^-53 cycle/sample^3  20 bits signed,
                          (424 Hz/s^2)                        2^-72 cycle/sample^3
Phase                     one cycle                           48 bits, 2^-48 cycle
Loop frequency offset     plus or minus 0.5 cycle/sample      64 bits, 2^-64
Loop rate offset          as the rate                         48 bits signed, 2^-72
========================  ==================================  =====================

One sample advances the state as follows, with shifts that round toward minus
infinity.

* phase += (frequency + frequency offset) >> 16
* frequency += rate >> 8
* rate += acceleration
* frequency offset += rate offset >> 8

The phase error over one epoch of N = 1,562,500 samples is bounded by the
terms below. The acceleration LSB drives the design, since its rounding error
grows with C(N,3) = 6.4e17.

=============================================  =============
Term                                           Bound (cycle)
=============================================  =============
Acceleration rounded to 2^-72, 2^-73 x C(N,3)  6.7e-5
Rate truncated into frequency, 2^-64 x C(N,2)  6.6e-8
Frequency truncated into phase, 2^-48 x N      5.6e-9
Offset rate truncated, 2^-64 x C(N,2)          6.6e-8
NCO phase quantization, half of 2^-12          1.22e-4
Total                                          1.9e-4
=============================================  =============

The limit is 0.001 cycle. ``model/tests/test_lanes.py`` runs the model over a
whole epoch at 780 kHz, 4.5 kHz/s and 26 Hz/s^2 and finds an accumulator error
of 5.9e-5 cycle, and 4.9e-5 cycle with all three negative.

Pipeline
^^^^^^^^

Words are taken from the lane FIFO as they arrive, at most one per cycle, and
pass two registers before cycle 0, because the FIFO is placed apart from the
lane and the memories below are read a cycle ahead. The
state of a slot is read in cycle 0, switches and the update are applied in
cycle 1, the next state is computed in cycles 2 and 3 and written back at the
end of cycle 3. The same slot is read again 32 words later, at least 32
cycles, so no bypass is needed. The banked predict (180 bits) sits in five
DP16KD as 64 words (two banks of 32). Offsets and tags (116 bits) sit in four
DP16KD and the mailbox (92 bits) in three, read a cycle ahead at the position of
the word in the second register; a write in the cycle of that read is forwarded,
so cycle 0 sees every write up to the cycle before it. A slot's offsets read as
zero until the lane has written them once after reset. The first frame, switch
frame, position 0 and last frame of a word are compared in the second register
too, and the block count keeps a registered zero flag, so the block boundary decision of
cycle 0 starts from registers (run record top-pnr, run 20).

The NCO takes the top 12 phase bits. A quarter-wave table of 1,024 entries
(T[k] = round(131071 sin(2 pi (k + 0.5)/4096))) in one DP16KD gives sine and
cosine through its two ports, so the phase is quantized to the middle of its
1/4096 step. Four MULT18X18D with all three register stages form
y = x exp(-j phase). The sums are rounded half up at 2^17 and saturated to 18
bits. A mix word leaves twelve cycles after its lane word left the FIFO.

Switches, updates and tags
^^^^^^^^^^^^^^^^^^^^^^^^^^

Every slot carries a 4-bit tag that goes out with each sample.

Switches and block boundaries follow output time, the label that the
decimators give each sample (decimator section, time labels and delay). The
first sample of second S is therefore the word of frame CHANNELIZER_DELAY of S,
a parameter of ``subband_lanes`` that ``olr_top`` sets to the channelizer's
delay of one frame for the lanes and the decimators alike. The word of frame 0
belongs to second S-1 in output time and is mixed as before the switch. At
D = 1 a switch then takes effect at output sample 0 of S, the first of the
detector's block 0, and an update at the first sample of a detector block.

The rules are applied in this order at a slot's sample.

1. Predict switch, at the first sample of second S when the flip was decided:
   phase, frequency, rate and acceleration are read from the spare bank, the
   slot's bank bit flips and the tag is incremented. The loop offsets carry
   across. The phase restarts at the predict phase, so the phase accumulated
   from the loop offsets is dropped at every predict switch.
2. Selection switch, at the first sample of second S for a slot whose
   selection changed: both loop offsets are cleared and the tag is incremented,
   once if both switches coincide.
3. Tracking update, at a block boundary when the mailbox holds one: it is
   applied if its ``number`` equals the slot's tag after steps 1 and 2 and no
   switch happened on this sample, otherwise it is discarded and counted. An
   applied update adds ``freq_step << 16`` to the frequency offset and the
   sign-extended ``rate_step`` to the rate offset and increments the tag.

The update number is therefore the tag that the measured blocks carried. An
update measured on data before a switch, or before another update, never
applies, because the tag has moved on. A new update for a slot replaces an
unapplied one in its mailbox. A block boundary is every frame whose output
time within the second is a multiple of the block length, counted from the
first sample of each second. The block length is the detector's block length in force (FFT
points times D, in subband samples) on the ``block_length`` port, which
``olr_top`` takes from the detector's ``block_frames``, so updates land on the
detector's block grid. At D of 2 and more the decimator spreads the new tag
over the first outputs of the block, which the detector drops (the detector
section on switches). A length of 0 counts as 1, and a
length of 2^21 or more has its only boundary at the first sample of the second.
BLOCK_LANE 0x001 reads
the length in force. A write of the same value is accepted and changes
nothing, and a write of any other value is refused. The port may change at a
D switch, which reaches the lanes from the decimator after the lanes have
taken position 0 of that epoch frame. The first sample of a second is a
boundary whatever the length, and the next boundary is decided 48 cycles later. The detector's update
passes two register stages in ``olr_top`` before the mailbox. The 4-bit tag repeats after 16 changes, which needs 16 switches or
updates while one update waits in a mailbox, and this cannot happen while
updates arrive at most once per block.

Each switch and each applied update produces a tracking record on
``record[lane]``, in the cycle after the affected sample's state is read. A
predict and a selection switch on one sample produce one record, of the
selection kind. The
record gives the slot, the second and frame of the first affected sample, the
tag from then on, the NCO phase of that sample and both loop offsets from then
on. With the predicts, the records reconstruct the phase of every recorded
sample.

Sequence check
^^^^^^^^^^^^^^

The lane expects positions 0 to 31 in order, frames in order and the second to
advance after the last frame. Any other word clears the lane's ``loaded`` flag,
which keeps ``valid`` low on all its samples until the next predict switch. A
word lost at a FIFO overflow therefore never leaves a slot silently one sample
off.

Predict scheduler and bank flip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host writes seven words per slot (phase, frequency, rate, acceleration)
into the ctrl table and arms it with a second S. The arm is accepted when time
of day is known, no other host arm is outstanding and S is ahead of the ctrl second,
and, for the next second, when the ctrl cycle within the second is below
D - 2,048. Here D, seven eighths of the nominal ctrl cycles in a second, is the
deadline for raising the armed flag. The guard of one eighth of a second covers
the ctrl oscillator error against the 1PPS and the pipeline latency. The 2,048
cycles bound staging.

After acceptance the table is locked against host writes and its 448 words are
sent through a FIFO to the dsp domain, where each slot's predict is assembled
and written into the spare bank of its lane in a cycle without a write-back.
A lane has 16 such cycles per 48-cycle frame, so 32 slots need at least two
frames (1.28 us). When all 64 slots are written the dsp side reports
``staged``. Only then does the scheduler raise the armed flag, if the deadline
has not passed, otherwise the arm ends as ``staging late``.

The staging budget of 2,048 ctrl cycles is derived as follows. The scheduler
sends one word every two ctrl cycles, 896 cycles for 448 words. The dsp side
drains a word per dsp cycle, faster than it arrives, and each slot write waits
for a cycle without a write-back. The lane input takes at most two words in
three cycles, so the wait is under three dsp cycles and overlaps the next
slot's words. The staged pulse and the armed flag then cross in under six
cycles of the receiving clock. The total is under 1,000 ctrl cycles, half the
budget.

The armed flag is synchronized into dsp and sampled once, when lane 0 takes
position 0 of the last frame of second S-1. If it is set and names S, both
lanes flip every slot at its first sample of S. A flag that arrives after that
point is not seen for S. When both lanes have flipped all 32 slots, ``taken``
returns to ctrl, which records S as the effect second and unlocks. An armed
table that was not taken by the time the ctrl second passes S ends as
``missed``.

Either decision also needs all 64 slots staged since the last staging start
and since the last dsp reset. A dsp reset between staging and the switch clears
the bank bits, so the staged bank is then no longer the spare bank of every
slot, and the flip must not happen. The staged level crosses to ctrl, which
ends an armed table as missed when it falls, so the kept table can come back by
itself at the same epoch if the recovery rules allow. A host table lost this
way must be armed again.

When the decision point of S was not seen, which happens after a chan reset
(the first frame is then the epoch frame) or a dsp reset released in the last
frame of S-1, the flag is sampled instead two cycles after the first lane takes
position 0 of frame 0 of S (the epoch word), a frame before the switch. Lane
control registers the epoch word before it compares seconds, so the route from
the lanes ends at a flip-flop. The first epoch word of either lane decides for
both, so all 64 slots flip on one sample or none do. A decided flip whose epoch
goes by unseen is dropped at the next epoch word, and ctrl reports the arm as
missed.

Kept table and recovery
~~~~~~~~~~~~~~~~~~~~~~~

The scheduler keeps the table in force in a second block RAM, with the second
it refers to. When a host table is taken at S, it is copied there with S in
513 ctrl cycles. Table writes are refused from a host arm until the copy is
done, and table reads during the staging of a host arm and during the copy. Whenever the kept second
is not ahead of the ctrl second, every slot is stepped by one second of N
samples, N being the frames in a second (1,562,500 in production), so the
table holds the predicts of the coming epoch. A step applies the terms below.

* phase += (256 N F + C(N,2) R + C(N,3) A) / 2^24
* frequency += (N R + C(N,2) A) / 2^8
* rate += N A

The sums are taken modulo 2^72, the divisions round toward minus infinity, and
the results wrap to the field widths. A step differs from N samples of the
lane's own recursion by at most N + N^2/2^17 phase LSB (2^-48 cycle), because
the lane truncates at every sample. That is 2.0e7 LSB or 7.2e-8 cycle in a
production second, against the 0.001 cycle limit. The model tests check the
bound at N = 2,500. The products are formed bit-serially, one bit a cycle from
the top, so a step takes 64 (15 + max(20, width of C(N,2))) cycles, which is
3,584 in production and 2,240 in the lane testbench. No step starts while a
host arm is armed or copied, so the copy starts at the taken report and the
kept table is ready at most 4,097 ctrl cycles (82 us) after it. Without a new
table it is ready 3,585 cycles after the ctrl second changes.

The lanes' loaded state (both lanes loaded) crosses to ctrl. It is cleared by a
dsp reset, a lane sequence break and the chan reset level, which crosses to
dsp. When the lanes are not loaded, the kept table is ready for the coming
epoch, no arm is outstanding and the ctrl cycle within the second is below
D - 2,048, the scheduler arms the kept table for the coming epoch by itself. It
is staged and flipped exactly like a host arm, the effect second records it and
RECOVERIES counts it. A recovery arm that misses its deadline or its second,
for instance because dsp is still in reset, ends without a status bit and is
tried again in the next second. While a recovery arm is outstanding (status bit
7) the host may write its table, and a host arm is accepted by the usual rules
when it names the recovery's second or a later one. One for the same second
replaces the recovery arm and is staged at once. It comes before ctrl cycle
D - 2,048, so no flip of the recovery can be decided yet. One for a later second
waits, and is staged when the recovery has been taken or has ended. A host arm
for an earlier second is refused.

Epoch S is valid after a loss when two conditions hold. The chan domain must be
out of reset and the captures aligned at the 1PPS of S, so that the first frame
is the epoch frame of S (capture section). The recovery arm for S must also be
staged before the flag deadline D of second S-1. It starts once the loss is
seen, the kept table is ready and the cycle is below D - 2,048. A dsp reset is
seen within three ctrl cycles of its start. While dsp is in reset the staging
FIFO takes no word, so the arm waits in staging and goes on from the release.
The 448 words then take 896 ctrl cycles and the whole staging under 1,000 (the
staging budget above). The latest times follow.

* After a dsp reset, alone or in a reference outage, epoch S is valid when the
  reset ends by ctrl cycle D - 2,048 of second S-1, which is 0.875 s - 41 us
  after its 1PPS, or 125.04 ms before epoch S. It is also valid when the reset
  began before that cycle, in S-1 or earlier, and ends by D - 1,000 (0.875 s -
  20 us), because the recovery arm started in the reset then stages in time. A
  reset that begins past D - 2,048 of S-1, or ends past D - 896 of S-1, makes
  S+1 the first valid epoch. A release between D - 1,000 and D - 896 makes S
  or S+1, as the staging ends before or after D.
* After a chan reset alone, the reset must begin before ctrl cycle D - 2,048 of
  second S-1, because the lanes are restaged while chan is still down, and end
  in time for the captures to align at the 1PPS of S. A chan reset that begins
  later costs one more second.

From the flip the lanes mix with the kept predicts, so their samples are valid
from the first sample of S, and each later stage adds its own memory
(decimator and detector sections). The tracking offsets restart at zero after
a dsp reset and carry over a chan reset alone. In both cases the phase restarts
from the predict, as at every predict switch, and the detector pulls the
offsets in again from its next period.

The kept table, its second and its valid flag have no reset. A ctrl reset
keeps them, unless it cuts a copy or a step, and then the table is dropped and
recovery waits for the next host table to be taken. A ctrl reset also clears
the time of day, and nothing is stepped or recovered until the host sets it
again. A kept second behind the new time is then stepped up one second per
step, and a kept second more than one second ahead of it drops the table.

Crossings
~~~~~~~~~

The unit adds the clock crossings below. No other signal crosses.

====================  ===========  =========================================
Signal                Direction    Synchronizer
====================  ===========  =========================================
Lane words, per lane  chan to dsp  ``cdc_fifo``, 72 bits, 32 deep, block RAM
Selection switch      chan to dsp  ``pulse_sync``; mask (64) and second (8)
                                   held from the decision for a whole second
Staging words         ctrl to dsp  ``cdc_fifo``, 42 bits, 16 deep,
                                   distributed RAM
Armed flag            ctrl to dsp  ``sync_bit`` from a flip-flop; armed
                                   second (8) held while the flag is set
Staged                dsp to ctrl  ``pulse_sync``
Taken                 dsp to ctrl  ``pulse_sync``
Lanes loaded          dsp to ctrl  ``sync_bit``, registered in dsp, reads 1
                                   in a ctrl reset
chan reset level      chan to dsp  ``sync_bit`` of ``chan_rst_n``
All slots staged      dsp to ctrl  ``sync_bit``, registered in dsp
====================  ===========  =========================================

The selection mask reaches the lanes about 0.1 us after the decision, while the
first word of second S reaches them at least two frames (1.28 us) later. The
armed second is read only while the synchronized flag is high, and it changes
only at an accepted arm, thousands of cycles before the flag can rise.

Resets
~~~~~~

Host configuration keeps its value through a reset of its own domain. It is held in
registers and tables without reset, which take their defaults when the device is
configured, and every write to them is refused while the domain is in reset (the
request gets no acknowledge and changes nothing). A reset clears state, counters, data
in flight and the status that describes them. The lane FIFOs are held empty while either
side is in reset. A tracking update presented while dsp is in reset is dropped. The
items kept and cleared by a reset of one domain alone are listed below.

======  ==============================================  =================================
Domain  Kept                                            Cleared
======  ==============================================  =================================
chan    both selection tables, the bank in force, a     data second, a decided switch,
        pending selection arm and its second, the       frame buffer pass, lost-word and
        taken-late flag, the effect second              dropped-frame counters
dsp     nothing of its own (the block length is the     bank bits, tags, offsets,
        detector's)                                     mailboxes, staging words, decided
                                                        flip and selection switch,
                                                        loaded state, counters
ctrl    predict table, the last accepted arm second,    an arm in progress, staging, a
        the effect second, the kept table with its      copy or step in progress, the arm
        second (unless a copy or step is cut)           status bits, RECOVERIES
======  ==============================================  =================================

After a chan reset the selection in force is unchanged and the host's next table stays
the next table. The data second is unknown until the next epoch, so words are invalid
until then. The chan reset level clears the lanes' loaded state and their decided
selection switch within three dsp cycles, and ctrl sees the lanes unloaded two ctrl
cycles later. The kept table is restaged and flips at the first epoch after the reset,
when the reset began before ctrl cycle D - 2,048 of the second before that epoch, and
at the epoch after otherwise (section on the kept table). A pending selection arm whose
decision point fell in the reset is taken at the next decision point.

After a dsp reset the lanes mix nothing valid until the kept table flips, at the first
epoch that the rule for a dsp reset in the section on the kept table allows. The offsets
restart at zero. The block length follows the detector from the first frame.

After a reference outage both chan and dsp are held in reset and no words arrive. The
recovery arm of each second waits in staging for the dsp side and ends at the flag
deadline. Once the clocks are back, the first valid epoch follows from the dsp release
by the same rule, with chan out of reset and the captures aligned at its 1PPS.

After a ctrl reset the lanes keep mixing with the predicts in force. An arm in progress
is lost and the host must arm again, because the time of day it was checked against is
cleared with the same reset. The kept table survives unless the reset cut a copy or a
step (at most 4,097 ctrl cycles after an epoch). The loaded crossing reads as loaded in
the reset, so the release alone starts no recovery.

Deviations from the plan
~~~~~~~~~~~~~~~~~~~~~~~~

* The update number is the tag of the measured data (section 3.3), not a
  detector sequence number, so the lane can discard stale updates itself.
* The loop phase restarts at every predict switch, recovery switches included.
  Keeping it would need a further 48-bit accumulator per slot in the state
  memory.
* A predict arm outstanding at a ctrl reset is lost, as above.
* The selector frame buffer takes four DP16KD and the two lane FIFOs four more,
  against four for the selector in the budget. Each dechirp lane keeps its
  offsets and mailbox in seven DP16KD instead of 104 LUT RAM slices (624 LUT
  sites), which leaves 1,329 more TRELLIS_COMB sites free in the whole device
  (run record top-pnr, run 22).

Verification
~~~~~~~~~~~~

``make test-lanes`` lints the unit, runs the model tests and runs every case in
``tests/cases/lanes`` on the Verilator testbench ``tb/lane/tb_lanes.sv``
(32,000 samples per second, 250 frames per second). ``tb/lane/run_case.py``
expands each case and compares the run with the model. The results are given
below.

================  =============================================================  ======
Case              Content and result                                             Status
================  =============================================================  ======
main              First selection and predicts, 96 applied and 7 discarded       pass
                  updates, a new predict in all 64 slots, two selection
                  changes, late arms refused. 65,280 samples and 234 records
                  equal the model bit for bit.
arm_race          Armed flag raised at every dsp cycle from 96 before to 96      pass
                  after the decision point (193 trials). 95 trials switched
                  all 64 slots on the switch frame, 98 switched none. The last
                  switching trial raised the flag 2 cycles before the decision
                  point.
resets            ctrl reset during staging and during the copy of the table     pass
                  taken at 2 (the kept table is dropped), dsp reset and chan
                  reset in mid-traffic, each followed by a read in the first
                  cycle after release (block length 16, bank 1 kept). Switches
                  at 2, 4, 5 and 7, all by host arms: the kept table taken at
                  4 is still being stepped when the chan reset comes, so the
                  host arm for 5 is made first (STATUS 0x60 at 6). No valid
                  sample between a data reset and the next switch.
config_resets     chan, dsp and ctrl reset alone in mid-traffic after the host   pass
                  set bank 1, block length 10, a selection arm for second 6
                  and a predict table, each with a write held in the reset
                  (cancel, block length 7, table word) and a read presented at
                  the release (STATUS 0x9, block length 10, effect second 7).
                  No acknowledge in reset. The predicts come back by themselves
                  at 4 and 7. From each predict switch 96,768 samples and 371
                  records equal the model.
arm_limit         Predict arm at ctrl cycle 4,951 (limit 4,952) accepted and     pass
                  taken at the next second. 448 table writes while armed are
                  refused, and the switch uses the table as armed. 49,280
                  samples and 220 records equal the model.
cancel            Selection cancel before its decision point accepted, second    pass
                  4 keeps the table in force (STATUS 0x18 after it). Cancels
                  with no arm pending (after a switch, after the accepted
                  cancel) and at the decision point are refused. 65,280
                  samples and 74 records equal the model.
epoch_race        Armed flag raised at every dsp cycle from 12 before to 12      pass
                  after the first epoch word that follows a chan reset, with no
                  decision point seen (25 trials). 12 switched all 64 slots on
                  the switch frame, 13 switched none. The last switching trial
                  raised the flag 1 cycle before the word.
recover_outage    Three station reference outages (chan and dsp in reset, no     pass
                  words) released at ctrl cycles of about 4,700, 1,800 and
                  6,800 of the second. The stream returns at 4, 8 and 11 and
                  the kept table flips at 4, 8 and 12, 6,800 being past the
                  deadline. A selection arm for 3, whose decision point fell in
                  the first outage, is taken at 5 (effect second 5, taken-late
                  bit). 71,872 samples and 293 records equal the model, whose
                  kept table is stepped by the model scheduler.
staged_reset      dsp reset at frame 150 after a host table for 3 was staged.    pass
                  The host table does not switch in, the arm ends as missed
                  (STATUS 0x70 at 4), and the kept table flips at 3. 32,704
                  samples equal the model. The previous unit switched at 3 to
                  the stale bank (23,682 failures).
recover_arms      Host arms meeting recovery arms after chan resets. A new       pass
                  table written and armed for 3 while the kept table is being
                  restaged for 3 replaces it. A table armed for 5 while the
                  recovery for 4 is outstanding waits for it. Switches at 2, 3,
                  4 (recovery) and 5, RECOVERIES 1, 37,248 samples equal the
                  model. The unit that refused both failed (table writes
                  refused in the recovery).
recover_resets    chan reset alone at frames 80 and 200 (stream back at the      pass
                  next epoch), a ctrl reset that keeps the kept table (second 7
                  read), and dsp resets at frames 60 and 180. Recoveries at 3,
                  6, 8 and 10. A block length write that disagrees is refused.
                  70,656 samples and 320 records equal the model.
cancel_race       Selection cancels at every chan cycle from 4 before to 4       pass
                  after the decision point of their arm, one trial every two
                  seconds, each followed at once by a slot write and an arm
                  for the second after. Cancels that reach the selector up to
                  one chan cycle before the decision-point word are accepted,
                  and the table and the lanes then switch together one second
                  later. From the cycle of that word on they are refused, the
                  switch happens as armed and the write and arm behind it are
                  refused.
arm_second_start  Predict arms timed by the testbench's own count of ctrl        pass
                  cycles from the time-of-day step. An arm for the next
                  second accepted in the first cycle of a second (count 0)
                  and refused in the last, arms for two seconds ahead written
                  1 to 1,000 cycles before the step and taken at their
                  second, and arms for the next second at ctrl cycles 4,952
                  (refused) and 4,951 (accepted). Every arm's answer is held
                  against the model scheduler at its cycle, and the samples
                  and records against the model.
recover_release   dsp resets that begin before ctrl cycle 4,952 (D - 2,048)      pass
                  and end after it. One alone from cycle 4,900 to about
                  5,050 with the stream running, and two with the stream
                  muted from 4,500 to about 5,950 and to about 6,300. The
                  kept table flips at 4, 6 and 9, second 8 being lost with
                  the recovery outstanding (STATUS 0xE0, effect second 6),
                  RECOVERIES 3. 81,152 samples and 301 records equal the
                  model.
model             17 pytest tests: NCO error, mixer saturation, epoch phase      pass
                  error, pack formats, switch and update rules, arm windows,
                  cancel rule, a late selection arm, the kept-table step
                  against the sample recursion, and at D = 1 the first samples
                  under a switch and an update on the decimator's labels.
================  =============================================================  ======

The config_resets case failed on the previous unit, in which the bank in force, the
selection arm, BLOCK_FRAMES and the effect second were reset: all three reads differed,
second 5 ran on the other table and updates applied on blocks of one frame (14,581
failures). The cancel case failed on the previous selector, which answered the three
cancels with no arm pending without error. The top-level directed case
cover_registers (outside CI), which expects such a cancel to be refused, passes on the
new selector. Each check was seen to fail on a bad input: one mix value changed by one LSB,
one predict record removed from the arm race output, and a lane control that
decided the flip after the decision point (switches up to 45 cycles late).
The details are in the run record of the lanes testbench, model compare and planted
faults. The recovery compare failed with a
model step one sample short of a second (64,897 failures in recover_outage), and
recover_resets failed (3,329) on a unit whose loaded crossing read as not loaded
in a ctrl reset, which started a recovery of its own at the release. The
``test-spec-lanes`` resets case checks the recoveries at 5 and 8 against the
step formula of this section, written there independently of the model.

The cases cancel_race and arm_second_start cover two faults of the earlier selector
and scheduler. A cancel that reached the selector in the cycle of the decision was
accepted while the switch went ahead, and the scheduler's cycle count returned to 0
one ctrl cycle after the second stepped, so an arm for the next second was refused in
the first cycle of a second and an arm for two seconds ahead still staging at the
step ended as staging late. Both cases pass on the present unit, as do all 14 cases
of ``make test-lanes`` (run record of the lanes testbench, section on the selection
cancel at the decision and the predict arms at the second step). The faults were shown
on the earlier sources by a standalone testbench that was not kept. The record has no
run of the two cases on those sources.

The recover_release case was checked three more times on its own run, each time with
the expected epoch of one reset moved by a second (recoveries at 5, 6 and 9, at 4, 7
and 9, and at 4, 6 and 8), and failed each time (1,793, 1 and 16,001 failures). The
middle one fails on the predict records of the model's switch at 7 alone, because the
device's switch at 6 falls in the stretch left out after the outage. Releases swept in
the same testbench, not kept as a case, raised the recovery's armed flag in the last ctrl
cycle before D after a release at cycle 6,096 (D - 904), and not at all after one at
6,101 (D - 899).

The top-level case recover_dsp_release (outside CI, in the ``make sim-full`` set)
holds dsp alone in reset from 0.840 to 0.860 and from 2.840 to 2.865 of the
simulation second, in which D - 2,048, D - 1,000 and D - 896 fall at 0.8494, 0.8625
and 0.8638. It passed every check in one run of
``make BUILD=<folder> TOP_TIMEOUT=7200 <folder>/top/cases/recover_dsp_release/passed``
on the simulation build. The kept table flips in at 1002 and 1004, the 59 packets of
1003 carry every slot invalid, and 127,008 slot samples equal the model. Its compare
fails, as it must, with ``--corrupt``, with the earlier model rule that let every dsp
release past D - 2,048 cost a second (48 packets of 1002 valid against the model), and
with the second recovery moved to 1003.

Known weaknesses
~~~~~~~~~~~~~~~~

* The testbench's dsp reset leaves out only eight frames before the release, so
  a dsp reset alone is run only up to 150 ctrl cycles past D - 2,048. The later
  releases of recover_release are dsp outages with the stream muted, in which
  the flag is sampled at the first epoch word instead of the decision point. No
  kept case releases dsp between D - 1,000 and D - 896.
* The compare in the ``resets`` case covers validity, switch seconds and
  register reads. Sample values after a reset are compared from the next
  predict switch on, and eight frames before each reset are left out.
* The testbench holds the resets of an outage with the clocks running and
  mutes the stream, while the device loses its clocks. The staging FIFO and
  the synchronizers see the same reset levels in both.
* A chan reset alone keeps the offsets, but the lanes lose the words in the
  FIFO at the reset, so the offsets have advanced by fewer samples than a
  model that drops whole frames. The recovery cases apply no update before a
  chan reset alone and do not check this.
* A chan reset that begins after ctrl cycle D - 2,048 of a second costs the
  next epoch, even when it ends in time, because the restaging starts at the
  reset. The top-level case recover_late_reset shows it (verification section,
  outside CI).
* A host arm queued behind a recovery arm that then misses its second is
  staged only when the recovery ends, one second later, and may itself end as
  staging late.
* An arm outstanding at a ctrl reset is lost (section on resets).
* The selection arm rule is checked against the model only at frames away from
  the arm limit. The predict arm limit is shown from both sides by
  arm_second_start, at ctrl cycles 4,951 and 4,952 of one second only.
* The tracking records have no back-pressure. The recorder must take every one.
* The block grid and the switches follow the decimators' labels only through
  the CHANNELIZER_DELAY that ``olr_top`` gives both units. The block length
  follows the detector's port, but a delay that differed between the two units
  would put every update and switch off the detector's blocks at D = 1 and drop
  those blocks.
* The production second (200,000,000 samples) was not simulated. Only the
  frame count per second differs.
