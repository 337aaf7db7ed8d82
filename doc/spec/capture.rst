Converter capture and alignment
-------------------------------

The capture unit receives the four converters, finds the bit and sample alignment of each
from its frame pair, marks sample 0 of every second from the converter's own 1PPS ball and
moves the samples into the chan domain. There it releases the channels together, so all
four channelizers start a second on the same sample, and it keeps them on a common count
of samples until a channel is lost. Each converter has its own capture domain (cap0 to
cap3) at 100 MHz, and the release logic and registers are in chan.

Clock path and inputs
~~~~~~~~~~~~~~~~~~~~~

The 200 MHz pair clock enters on its PCLK ball and drives an ECLKSYNCB, whose output is the
edge clock of the converter's I/O cells. A CLKDIVF divides it by two to the capture clock.
Each data pair, the frame pair and the 1PPS ball pass a DELAYF and an IDDRX2F, which
delivers four bits per capture cycle, Q0 the earliest.

The plan centred the clock in the data eye with a DLLDELD driven by a DDRDLLA per side.
nextpnr-ecp5 refuses the DLLDELD cell (run record ``capture-io``), so the clock goes to the
edge clock undelayed and the inputs are delayed instead. No DLL tracks the tap size over
process, voltage and temperature, so each converter finds the centre of its data eye by
itself, as described under the eye search below. The one-converter placement run shows
ECLKSYNCB on the bank 7 edge clock, CLKDIVF, and IDDRX2F with DELAYF in the I/O logic of
every ball of converter 0.

The data and frame transitions are edge aligned with the pair clock at the balls, up to
the board skew. The 1PPS DELAYF is set to 50 taps plus its offset, a quarter of the 5 ns
pair clock period at the nominal 25 ps tap, so with offset 0 the 1PPS ball of a converter
whose clock edge is at t(n) is sampled at t(n) + 1.25 ns and t(n) + 3.75 ns. The eye
search keeps the data on the same instants when the board skew allows (see below).

Eye search
~~~~~~~~~~

After configuration, after every capture domain reset (which the system raises at every
loss of the pair clock) and on a host request, the capture domain holds its lane in reset
and searches the eye of its frame pair. It loads the frame and data DELAYFs with tap 0 and
steps the frame DELAYF through all 128 taps. At every tap it waits four capture cycles and
then reads a window of frame words (64 in the image). A tap passes when every word of the
window equals the first and that word is a rotation of the pattern 1, 1, 0, 0. The search
keeps only the facts of the tap before, so it needs no memory of the sweep.

Passing taps with one rotation form a run. A run ends at a failing tap, at a change of
rotation (the sampling instant crossed a bit boundary, as with ideal edges) or at the end
of the range. A transition is a run of failing taps or a change of rotation between two
passing taps. The centre is chosen from the candidates below, in this order.

1. The midpoint of a run of at least 16 taps with an edge inside the range on both sides.
2. The points half a nominal bit (50 taps) either side of the middle of a transition that
   has a passing tap on each side.

Within the first class that has a candidate, the one nearest 50 taps is taken, so the data
keep the latency of the 1PPS path where the board skew allows. Every data and frame pair is
then set to the centre plus its offset, the 1PPS to 50 taps plus its offset, all inputs
stepping together one tap every five capture cycles, and the lane leaves reset. If no
candidate exists, the pairs are set to 50 taps plus their offsets and the TRAIN register
reports no eye. The result and the taps are copied into chan for the registers.

The search takes 9 + W capture cycles a tap for a window of W words, plus five cycles a
tap of the largest final move, at most 127, plus about ten cycles of choice. With W = 64
that is at most 128 x 73 + 635 + 10 = 9,989 cycles (100 us), so a converter whose clock
returns is set long before the next 1PPS, unless it returns within that time before an
edge. The unit testbench measured
2,118 capture cycles with W = 4 for converter 0 of the ``training`` case (centre 38, run
record ``capture-training``).

An eye reached only through one transition is placed by the nominal bit of 100 taps, so its
centre is off by the tap size error times 50 taps. An eye with both edges in the range is
placed by measurement alone. A range of 128 taps holds a whole bit and a transition
whenever the transition is at most 26 taps (0.65 ns at the nominal tap) wide, so every
converter within the budget below has at least one candidate.

Input timing budget
~~~~~~~~~~~~~~~~~~~

The budget below holds at 400 Mb/s (unit interval 2,500 ps). Figures marked A are
assumptions that the board design and the device data sheet must confirm. The transition
width at the balls covers the converter's output skew and jitter and the board's
intersymbol interference, and the pair-to-pair skew is the part of the board skew that the
search of the frame pair does not see and that no offset corrects.

=========================================================  ==========  ====
Item                                                       ps          Note
=========================================================  ==========  ====
Unit interval                                              2,500
Transition width at the balls                              -600        A
Data pair to frame pair skew, uncorrected, both sides      -100        A
IDDRX2F setup plus hold with the DELAYF in the path        -300        A
Sampling window left                                       1,500
Half window, margin of a perfectly placed centre           750
Tap quantization, half a tap                               -13         A
Edge seen late by the window of 64 words                   -25         A
Centre error from one transition, 20% tap error x 50 taps  -250        A
Margin after a search, eye between two edges               712
Margin after a search, eye from one transition             462
=========================================================  ==========  ====

After a search the sampling instant drifts against the eye with the delay of its taps and
with the clock path. The DELAYF delay is assumed to vary by 15% (A) over the device's
temperature and voltage range and the difference between the edge clock path and the data
input path by 100 ps (A). The worst drift, at 127 taps, is 127 x 25 x 0.15 + 100 = 576 ps,
and at the preferred 50 taps 288 ps. One search therefore leaves margin for the full range
when the eye lies between two edges (712 ps), and when it comes from one transition up to a
centre of 96 taps, (462 - 100) / (25 x 0.15). Above that, a swing over most of the range
since the last search can eat the margin.

The search runs again at every loss of the pair clock, which also covers a converter power
cycle. For long runs without a clock loss the host can request a search through the TRAIN
register, for example when the board temperature has moved by more than half its range
since the last one. A request costs that channel the data up to the next 1PPS, and it does
not disturb the other channels.

Bit and sample alignment
~~~~~~~~~~~~~~~~~~~~~~~~

The lane keeps the previous and the current gearbox word of every input, eight bits in
time order, and reads a four-bit window from them at an offset of 0 to 3 bits. The frame
pair reads 1, 1, 0, 0 at exactly one offset. When one offset has matched for 16
consecutive words it is taken, which fixes the bit alignment and makes the converter's even
sample the earlier sample of each word. Any word in which the frame pattern breaks drops
the lane back to the search, and the channel is lost.

The converter's frame divider can come back in either phase after a loss of its clock, so
the even sample may be either parity of the true sample count. A one-sample re-pairing
stage at the end of the lane therefore forms words of (early, late) or (previous late,
early) samples, whichever makes the epoch sample open a word.

Epoch and offsets
~~~~~~~~~~~~~~~~~

The 1PPS window of each aligned word gives the first of its four sampling instants, 2.5 ns
apart, at which the 1PPS is high. An edge is taken when the ball is also high at the two
instants after that one, which may lie in the next word. A pulse longer than 7.5 ns is
therefore taken at every phase of the word, and a glitch shorter than 5 ns is never taken.
After a taken edge the ball must read low for a whole word before another edge is taken,
so a pulse that bounces gives one edge. With p the bit number of that instant in the converter's
bit sequence (bit 2n is the first bit of sample n), sample 0 of the second is

  S = floor((p + 2 - B) / 2) + O

where O is the channel's sample offset (0 to 255) and B its decision boundary (0 or 1).
With B = 0 the decision instant lies 1.25 ns before the clock edge of a sample, so an edge
between t(n) - 1.25 ns and t(n + 1) - 1.25 ns selects sample n + 1. With B = 1 the decision
instant lies 1.25 ns after the clock edge. The resolution of 2.5 ns cannot tell on which
side of a clock edge a 1PPS edge fell within 1.25 ns, so every edge lies within one phase
of one of the two possible decision instants. The offset absorbs fixed converter latency
and board skew and must keep the epoch words of all channels within the release window
below, which holds when the offsets differ by up to 4 samples.

The boundary is chosen once per board from a sweep of the 1PPS trim. The host reads the
1PPS phase p0 with the trim at its start value, then steps the trim up until the phase
advances in three consecutive seconds, at a delay d. If d is below 1.25 ns, the edge
jitters across the sampling instant of p0, and B is set to p0 mod 2. Otherwise it jitters
across the instant before it, and B is set to (p0 + 1) mod 2. The boundary then lies at
least 1.25 ns from the nominal edge, and jitter below that never moves the epoch by a
sample.

Counting and checks
~~~~~~~~~~~~~~~~~~~

A lane that has taken an epoch counts words, SAMPLES_PER_SECOND / 2 to a second, and marks
each later epoch by the count, not by the 1PPS. At every 1PPS edge it compares the sample
that the edge selects with the counted epoch. The result goes to the chan side with the
samples and is reported as the 1PPS check. A difference of one sample raises the sticky
marginal flag and keeps the count. A larger difference drops the lane to seek, its words
become invalid, and the next edge sets a new epoch. The first case means that the edge
sits at the decision boundary. The second means a frequency error or a moved 1PPS.

When the edge's epoch lies a word or more after the counted one, the counted epoch word
comes first. The lane drops to seek at that word and marks it invalid with the 1PPS check
3, so the old epoch is never delivered, and it does not take the edge on which it dropped.
An edge that comes later than the counted epoch itself, for example after a frequency
error, is found only after that epoch has been delivered.

A sample offset or decision boundary written while a lane runs is first used at the next
edge, and that edge is checked without the one-sample tolerance. Any move of the epoch,
also a move of exactly one sample, therefore drops the lane as above, and the edge after
it sets the epoch with the new setting. A boundary change moves the epoch by one sample
when p is even and leaves it in place when p is odd, and a change that leaves the epoch in
place is an agreeing edge. A write of the values already set changes nothing.

Capture FIFO and release
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane writes a word on every capture cycle into a 16-word dual-clock FIFO with
Gray-coded pointers. The word holds the two samples, the valid and epoch flags, the frame
lock and the 1PPS result. On the chan side a queue of two registers holds the next words,
and the release logic takes its decisions from the first of them, the head register. The
FIFO is read whenever the second place of the queue is free, which depends on flops only,
so the release decision never reaches the FIFO pointers. A channel that pops every cycle
keeps the second place empty, and a held channel fills it, so the queue adds no delay to
the words and a hold leaves one word fewer in the FIFO.

A channel waiting for an epoch discards words until an epoch word is at its head and then
holds it. While no channel is running, the first held epoch word opens a group window. The
channels whose epoch words are held within 4 cycles of the first (arrival cycles 0 to 3)
form the group, and all of them are released together 4 cycles after the last of them
arrived, and at the earliest 5 cycles after the first. The shared release logic sees an
arrival a cycle after it, so it can only release once no channel can arrive in the cycle
that decides the release, which is the cycle after the window closes. The release pops the epoch words in one cycle, starts the common count at phase 0
and loads the second number. The count runs over SAMPLES_PER_SECOND / 2 cycles a second
and gives ``frame_start`` every 64 cycles and ``epoch`` at phase 0. An epoch word that
arrives after the window closes is discarded, and that channel joins later.

FIFO depth
~~~~~~~~~~

Writer and reader run at exactly the same rate, so the level of a running channel stays at
the value it had at release. A written word becomes visible to chan after the two flops of
the pointer synchronizer and its own register, up to 3 cycles. The earliest channel of a
group holds its epoch word for at most 3 + 4 = 7 cycles (5 when it arrives alone), so it holds at most 3 + 7 = 10
words, and 11 with the tolerance of one word below. A join holds for at most 10 cycles,
which gives 3 + 10 + 1 = 14. Both fit the 16 words. The latest channel of a group still has
4 words visible at release, so a drop of the tolerance leaves it clear of underflow. The
unit testbench run with every capture clock within 100 ps of a chan edge logged levels of
5 and 6 words (run record ``capture-ooc``, ``make capture-sim``).

Loss and recovery
~~~~~~~~~~~~~~~~~

A running channel is lost when, at its next word, the head register is empty (FIFO
underflow, a stopped clock or a capture domain reset), the word is invalid (frame lock
lost, FIFO overflow, a 1PPS mismatch, a realignment), the epoch flag disagrees with the
common count, or the FIFO level has moved more than one word from its value two cycles
after release. Because the capture clocks and chan are locked to one reference, a level
that moves means a frequency error. Its ``valid`` clears in that cycle, its loss counter
counts, and its sticky lost flag is set. The FIFO is then reset for three chan cycles,
which also makes its lane see an overflow and drop to seek, and a realignment request goes
to the lane through the configuration FIFO. The chan side waits for an invalid word, which
proves the lane has dropped, and then waits for the next epoch word.

While other channels run, a returning channel joins on the common count. Its epoch word
must be held from 10 to 2 cycles before the common epoch, and it is then popped with the
others' epoch words. An epoch word outside that window is discarded and counted as a
refused join, and the channel tries again at the next 1PPS. A dead converter therefore
never holds up the others, its channel feeds zero samples marked invalid, and it joins
at the first 1PPS after its clock returns and its frame is in lock, with no host action.
When no channel is running or joining, the count stops and the next epoch words form a
new group.

Second number
~~~~~~~~~~~~~

The time of day lives in ctrl and reaches chan through a dual-clock FIFO. The ctrl side
sends the second, its known flag and a fresh flag that is set for a quarter second after
the second changed, whenever one of them changes or the FIFO comes out of reset. At a
release, the second of the first frame is the received second if it is fresh, since the
time of day has then already counted the same 1PPS, and the received second plus one
otherwise. The second counts at every later epoch. While the time is unknown, ``valid``
stays low on every channel and the second is reloaded at every epoch until it is known.
This relies on the time of day changing within a quarter second after its own 1PPS edge.

Resets
~~~~~~

Host configuration keeps its value through the reset of any domain, so the unit recovers
after a reference outage or a converter clock loss with the settings the host made once.
The trim offsets, sample offsets and decision boundaries in chan, and the copies of them
in each capture domain, have no reset. They take their defaults (0 taps, offset 0,
boundary 0) when the device is configured. A register write is taken only while
chan is out of reset, and a lane copy changes only on a word from the configuration FIFO,
which is held empty while either side is in reset. A reset clears the channel states, the
counts, the FIFOs, the status flags and the counters.

The outcome of a reset of each domain alone is listed below. In every case the FIFOs
between the domains are held empty while either side is in reset, so neither side accepts
a transfer from logic in reset.

=================  ========================================================================
Reset              Outcome
=================  ========================================================================
capk of converter  Its divider stops while the request lasts and its FIFOs are held
k (the system's    empty. The eye search runs again and applies the kept offsets, and the
reset request)     lane then restarts the frame search. The lane keeps its offset and
                   boundary. The chan side sees the head register empty and marks the
                   channel lost. The other channels run on. The channel joins at the first
                   1PPS after its frame is in lock, on the sample that its kept settings
                   select.
chan               The channel states, count, status and counters are cleared. The trim
                   offsets, sample offsets and boundaries keep their values and read back
                   in the first cycle after the reset. The taps are not touched. The lanes
                   see their FIFOs full and drop to seek, and the configuration is sent to
                   them again, which changes no tap. All channels form a new group at the
                   next 1PPS, on the samples that the kept settings select, with the
                   second reloaded.
ctrl               The time of day FIFO is held empty and chan keeps the last second it
                   received. After the reset the ctrl side sends the time again, not
                   fresh. Running channels are not affected.
=================  ========================================================================

A search or an offset change of one converter moves only its own taps, while its lane is
in reset or, for an offset, while it runs. A step can corrupt a bit near it, which drops
the frame lock, and the lane realigns before the next 1PPS. An edge taken while the 1PPS
taps still move could select a sample one off, which the check at the edge after it finds.

Clock crossings
~~~~~~~~~~~~~~~

The crossings of the unit are listed below with their synchronizers.

=======================  ================  ============================================
Crossing                 From, to          Synchronizer
=======================  ================  ============================================
Capture words            capk to chan      cdc_fifo, 16 words of 24 bits, per converter
Configuration words      chan to capk      cdc_fifo, 4 words of 53 bits, per converter,
                                           holding realignment, offset, boundary, trim
                                           offsets and search request
Time of day              ctrl to chan      cdc_fifo, 4 words of 34 bits
Capture domain up        capk to chan      sync_bit, per converter
FIFO clear               chan to both      reset of the capture FIFO, through its
                                           reset_sync cells
Reset request            system to capk    reset_sync in capk, and CLKDIVF RST
1PPS ball                pin to capk       IDDRX2F register and two fabric registers
Search in progress       capk to chan      sync_bit, per converter
Search result and taps   capk to chan      copied when the synchronized busy flag has
                                           read low for three chan cycles, see below
DELAYF control           capk to I/O cell  capture domain flops
Frame lock (cap_locked)  capk to system    sync_bit in the system unit
=======================  ================  ============================================

The search result and the tap counts change only in the capture cycle in which the busy
flag falls, and every later change raises the flag first. Chan copies them only after the
synchronized flag has read low in three consecutive cycles, so each bit has been steady for
at least two chan cycles when it is taken. The flag is high for at least three capture
cycles, which the two-flop synchronizer of a clock of the same frequency always sees. The
DELAYF LOADN, MOVE and DIRECTION inputs are driven from flops of their own capture domain.
nextpnr times these nets against the capture clock. The routed delays of the FIFO crossings
were reported (at most 3.4 ns capk to chan) but are not bounded by a constraint.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The logic behind the I/O cells was placed and routed out of context with each capture
clock and chan constrained to 133 MHz and ctrl to 67 MHz (``make ooc-capture``, run record
``capture-ooc``, run 16, seeds 1 to 4). The capture clocks reach 144.3 to 164.9 MHz and
chan 140.3 to 152.6 MHz, so every clock meets its target on every seed. The worst chan
paths run from a head register through the channel's arrival into the next value of the
release strobe, six LUTs, and the worst capture paths through the eye search's state,
seven LUTs or fewer.

The register bus request is copied into a register by each converter and by the shared
registers before any decode, then decoded and registered again there, and each
converter's read word is registered there as well, so no chan path carries the request
across the die into a decode or a read multiplexer. This costs three cycles of
acknowledge. The
status flags and counters take the release logic's events from registers of their own.
The shared release logic sits between the converters. Each channel reads its own copies
of the shared flags (common epoch, released, arrival window open, join window open, the
release pop and a dissolved group), registered from their next values, so they equal the
shared flags in every cycle and each copy can be placed by its converter. The shared logic
in turn takes the channels' arrivals and activity from two registers, a cycle late. A path
then either gathers the channels into a shared register or spreads a shared register to
the copies, and never does both in one cycle. The delay changes three rules. The release waits for the arrival window to close, as
stated above. A held channel pops at the release unless it joined, which is the same set
as the group, since no arrival falls in the deciding cycle. A held channel ignores the
dissolve flag in its first held cycle, whose copy was taken before its arrival was seen.
The count also stops a cycle later after the last running channel is lost. A channel
whose join falls in the cycle after that loss counts as active and keeps the count, so it
runs on the old count with its joined bit set. A join one cycle later meets the stopped
count and goes back to waiting, as a join after the last loss always did before. The
datasheet testbench's cases join_after_loss and join_later hold one join of each kind.

The unit needs about 4,400 LUT4s, 900 carry cells, 89 distributed RAM blocks of 16 x 4
and 4,450 flip-flops, against the budget of 2,400 LUTs for all four captures. The four eye
searches take about 1,170 of the LUTs. The 27-bit second counts of four lanes and chan, the
status and counter registers and the two-word queues take most of the rest of the excess.
No block RAM and no multiplier is used.

Verification
~~~~~~~~~~~~

``make test-capture`` lints the unit, runs the model tests, checks the primitive models in
Verilator and Icarus, runs the unit testbench cases below with a second of 7,680 samples
and an eye search window of 4 words, and compares every alignment and every eye search in
their logs with the model (``python3 -m olr.capture``). The second holds a search (about
21 us) and a frame lock, so a converter that starts early in a second joins at its end.
The testbench drives the converters at the bit level, derives the expected epoch of each
channel from the 1PPS edge time and the converter grid by the rule above, and checks
every valid sample of every channel against the converter's sample sequence, the second
number at each epoch and the common release cycle.

=============  ===============================================================================================================================
Case           Stimulus and checks
=============  ===============================================================================================================================
basic          four converters 0 to 3 ns apart, random frame parity, four seconds
dr1_phases     1PPS moved over eight positions, 1.25 ns apart, across a word, all four
               converters dropped and restarted with random parity each time, pair clocks
               0 to 3 ns apart; every channel realigns on the model's sample each time
pps_width      as dr1_phases with the 1PPS high for 10 ns and a glitch of 4.9 ns 400 ns
               ahead of every edge; every edge is taken and no glitch
dr1_parity     converter 0 dropped and restarted with each frame parity twice while the
               others run; it rejoins on the model's sample, the others are never lost
dr2_edges      every capture clock within 100 ps of a chan edge with 40 ps of wander,
               10 seconds (38,400 cycles) in CI and 261 seconds (10^6 cycles) with
               ``make capture-long``; no loss, levels logged
dr2_offset     3,000 ppm on converter 2 for half a second; the loss is reported in status
               and counter, and the channel rejoins at the next 1PPS
dead           converter 3 never starts, then a chan reset; the other three start, and
               converter 3 joins later
jitter         1PPS 0.3 ns before a sampling instant with up to 0.4 ns of jitter that
               differs per channel; boundary 0 raises the marginal flag, the trim sweep
               finds boundary 1, and after a realignment all channels share the epoch and
               no flag is raised
align_change   offsets raised by four and by one sample and both boundaries written while
               running; every channel whose epoch moves, also by one sample, is dropped
               with check 3 before its old epoch and realigns at the edge after, the
               channel whose epoch stays is neither dropped nor flagged
registers      unknown address, read-only write and missing trim refused, a trim offset
               of -33 taps set within 5 x 33 + 20 chan cycles, offsets of 3 and 2
               samples with boundary 1, an offset of 12 refused as a join every second
               until it is set back to 1
resets         a capture domain reset, a ctrl reset and a chan reset alone in traffic,
               with an access in the first cycle after the chan reset
config_resets  offsets 3, 2, 1 and 0 with boundaries 1, 0, 1, 0 and four trim offsets
               (1PPS +30 and -12 taps, a data pair +12, a frame pair -10), then a chan
               reset and a capture domain reset of converter 0, each alone mid-second;
               ALIGN 0 read in the first chan cycle after each, every setting read back,
               no MOVE rise after the chan reset, the DELAYF taps on the centre or start
               value plus the offset, and every channel released on the sample that its
               kept settings give
training       data eyes 0.6 ns narrower than the bit on converters 0 to 2 with board
               skews of 0.3, 0.7 and 1.1 ns, ideal edges on converter 3, two data pair
               offsets; every centre compared with the model (38, 22, 6 and 50 taps),
               every pair on centre plus offset, all channels running on the model's
               samples; a host request searches converter 1 again without disturbing the
               others; converter 2 loses its clock, its skew drifts to 1.5 ns, and it
               returns on the new centre (90 taps) with no host action
=============  ===============================================================================================================================

Each check was seen to fail on a bad input: the testbench with the expected epoch moved by
one sample, the log comparison with a corrupted alignment and with an eye centre moved by
200 taps, and the primitive testbench with a wrong expected period (``make
capture-selfcheck``). The pps_width case fails with 40 errors on the lane
with the earlier edge rule, config_resets with 8,208 errors on the unit whose settings
took their reset values in a chan reset, align_change with 13 errors on the lane that delivered the old
epoch and with 12 on the lane that kept a one-sample move as a marginal edge, the training
case with 4 errors on an eye search that dropped the data pair offsets, and the
acknowledge check of the datasheet testbench on a unit that answered in the fourth cycle.
These were run by hand and are not part of the target.

Known weaknesses
~~~~~~~~~~~~~~~~

The budget's figures marked A are assumptions, and no board or device was measured. An eye
reached through one transition relies on the nominal tap, and a search only sees errors
frequent enough for its window. When the skew moves a converter's eye across a bit
boundary between two searches, the search can pick the next eye, which moves the data by
one bit against the 1PPS path and can move the epoch by one sample; the host offset must
then be set again. A search costs the channel up to a second of data. The simulation
models of DELAYF and the edge clock path have no insertion delays, so the absolute
centre is not simulated. The LUT count exceeds its budget. A channel whose epoch words
always arrive outside the join window, for example with an offset far from the others,
never joins and only counts refused joins. A single frame bit error costs the channel a
second. The run of 10^6 chan cycles (``make capture-long``) passed with levels of 5 and 6
words and no loss on the design before the settings kept their values through resets,
and it was not repeated after that change or after the eye search. The cross-die routes
of the device are not seen out of context. A setting written in the same chan cycle in which a
reset is asserted can leave a mix of old and new bits, because the write gate is the
asynchronously asserted reset level. Such a write is never acknowledged.
