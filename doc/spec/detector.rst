Detector and SRAM controllers
-----------------------------

The detector corner-turns the decimated subbands through SRAM A, transforms each block
with an FFT of N = 2^L points (L from 8 to 13), accumulates power per bin in SRAM B and
turns the peak of each accumulation period into a tracking update for the lanes. The
SRAM controllers run in the mem domain at 133.33 MHz. Everything else runs in the dsp
domain at 75 MHz. The simulation build uses ``FFT_LOG2_MAX = 8``.

The unit is built from the modules below.

========================  ======  ===============================================
Module                    Domain  Function
========================  ======  ===============================================
``sram_ctrl``             mem     SRAM pins, I/O registers, forwarded clock
``sram_port``             both    Crossings, write and read queues, scheduling
``detector_writer``       dsp     Lane queues, block status, page control
``detector_reader``       dsp     Page scan, period table, SRAM A reads
``detector_accumulator``  dsp     FFT feed, FFT, power, SRAM B accumulation, peak
``detector_finish``       dsp     Threshold, interpolation, update, report
``detector_measure``      dsp     Carrier phase and amplitude of a last block
``detector_unit``         both    Registers, restart, connection
========================  ======  ===============================================


SRAM controllers
~~~~~~~~~~~~~~~~

Interface
^^^^^^^^^

Each SRAM is a 1M x 36 pipelined synchronous SRAM without bus turnaround cycles, rated
for 133 MHz and run at T = 7.5 ns. The address, chip enable, write enable, ADV/LD and
write data leave from output registers in the I/O cells (OFS1P3DX, OFS1P3BX where the
reset level is high). Every data pad has its own output-enable register (OFS1P3BX) and
its own input register (IFS1P3DX), so all three sit in the pad's I/O logic. Only the
chip enable, write enable and ADV/LD registers take the mem reset. A reset of the other
registers would be one net along the whole pad edge, which limited ``mem_clk`` in the
whole-design route (run record top-pnr, run 12). While the SRAM is deselected their
values do not matter, and an output-enable register starts released from the device's
preset and is released again one cycle into a reset, when the write pipeline has
cleared. The SRAM
clock is forwarded through an ODDRX1F with D0 = 0 and D1 = 1 from ``mem_capture_clk``
(315 degrees), inverted, so it rises at 135 degrees of ``mem_clk``, p = 0.9375 ns before
the falling edge of ``mem_clk`` and the middle of every address, control and write-data
cell (Timing budget below). ADV/LD is held low, so every access loads a new address.

The SRAM protocol that the controller and the model follow is given below. Edge n is the
SRAM clock edge that samples the address.

======  ==================================================================
Access  Data bus
======  ==================================================================
Read    driven by the SRAM after edge n + 1, sampled at edge n + 2
Write   driven by the FPGA between edges n + 1 and n + 2, sampled at n + 2
======  ==================================================================

The device captures read data on the third ``mem_clk`` edge after the edge that launches
the address, and the board and I/O delays of the timing budget place that edge inside
the SRAM's output window after edge n + 1.

The request takes one register in ``sram_ctrl`` on its way to the pads, which sit at
the die edge far from the scheduler. Read data reaches ``read_word`` in the mem domain
after the sixth ``mem_clk`` edge that follows the request cycle. The response carries
``stb`` at that edge (``sram_rsp_t``).

Timing budget
^^^^^^^^^^^^^

The figures marked A in the table below are assumptions about the SRAM part, the board
and the I/O timing of the device. They must be replaced by the part's data sheet and the
board's trace lengths before release.

================================================  ============  ====
Figure                                            Value         Kind
================================================  ============  ====
SRAM clock to output, tCO (max)                   4.2 ns        A
SRAM output hold, tDOH (min)                      1.5 ns        A
SRAM setup / hold at its inputs                   1.5 / 0.5 ns  A
SRAM clock to low-Z / high-Z, tCLZ / tCHZ         1.5 / 3.0 ns  A
FPGA clock to pad, I/O register, LVCMOS25 fast    3.0 to 4.2    A
Board trace, each way                             0.5 to 0.7    A
Pad to input register, relative to capture clock  0.8 to 1.3    A
Input register setup / hold                       0.2 / 0.6 ns  A
Skew between forwarded clock and other outputs    0.4 ns        A
================================================  ============  ====

Clocking. An I/O cell of the device has one clock for its input and its output
registers, so every register of the SRAM pads is clocked by ``mem_clk``. The forwarded
SRAM clock leaves through an ODDRX1F clocked by ``mem_capture_clk``, the CLKOS output of
the mem PLL, inverted. Its phase is chosen below so that the read data window comes
back around a ``mem_clk`` edge. Let the SRAM clock rise a time p before the middle of
each output cell (p = 0 would centre it).

Outputs. The clock and the other outputs take the same kind of path, so the setup
margin at the SRAM is T/2 - p - 0.4 - 1.5 = 1.85 - p ns and the hold margin
T/2 + p - 0.4 - 0.5 = 2.85 + p ns.

Read capture. Counted from the ``mem_clk`` edge e0 that launches a read address, the
data at the input register is valid from 1.5 T + 4.2 + 0.7 + 4.2 + 0.7 + 1.3 - p =
22.35 - p ns until 2.5 T + 3.0 + 0.5 + 1.5 + 0.5 + 0.8 - p = 25.05 - p ns, and it is
captured at e3 = 3 T = 22.5 ns. The setup margin is 22.5 - 0.2 - (22.35 - p) = p - 0.05
ns and the hold margin (25.05 - p) - 22.5 - 0.6 = 1.95 - p ns. The three margins are
balanced at p = 0.95 ns. The PLL steps its output phase in eighths of a VCO cycle
(0.156 ns), and p = 0.9375 ns is taken, with ``CLKOS_CPHASE`` five VCO cycles and
``CLKOS_FPHASE`` two eighths after ``CLKOP_CPHASE`` (6.5625 ns after ``mem_clk``, 315
degrees). The margins are then listed below.

===========  ========  ==========  ======
Margin       p = 0     p = 0.9375  Result
===========  ========  ==========  ======
Write setup  1.85 ns   0.91 ns     met
Write hold   2.85 ns   3.79 ns     met
Read setup   -0.05 ns  0.89 ns     met
Read hold    1.95 ns   1.01 ns     met
===========  ========  ==========  ======

The SRAM testbench sweeps the phase of ``mem_capture_clk``. It passes at 6.5625 ns and
fails at 2.5 ns, where the read window misses the capture edge
(``make sim-detector-sram``). Read data goes from the input register to ``read_word``
within ``mem_clk``, so no clock crossing remains on the read path.

Bus turnaround. A write followed by a read would have the FPGA drive until about
T/2 after the SRAM edge while the SRAM starts to drive tCLZ = 1.5 ns after it. The
controller therefore leaves one idle cycle at every change of direction, in both
directions, so the two drivers never overlap.

Scheduling and bandwidth
^^^^^^^^^^^^^^^^^^^^^^^^

The dsp side hands each SRAM a stream of pairs (``sram_pair_t``), each with an optional
write and an optional read, through a 16-entry dual-clock FIFO. The mem side splits them
into an 8-entry write queue and an 8-entry read queue and runs bursts of up to eight
accesses in one direction before it turns. In the worst case of alternating bursts of
eight, 16 accesses take 18 cycles, which is 118.5 M accesses per second against the
80 M that each SRAM needs (40 M writes and 40 M reads), a load of 68%.

A pair waits in a holding register between the crossing and the queues, and a response
is registered once before its crossing. Each queue writes an entry into its distributed
RAM one cycle after the push, from a staging register, and reads that RAM into two output
registers in turn, by a fetch decided from its own flags and not from the scheduler's
pop, so an access issues three mem cycles after its pair leaves the holding register at
the earliest, a burst still issues one access a cycle, and the request registers at
the pads are loaded from flip-flops. A read can pass
at most the eight writes in the write queue. Two accesses to the same accumulator address
in SRAM B are separated by at least one block (256 FFT outputs), and a corner-turn read
never touches the page being written, so this reordering never changes a result. The
reads of the finishing step (the section on carrier measurement) follow the writes of
their own block at once. The first of them carries a fence bit, and a fenced read enters
its queue only when the write queue is empty, counting an entry still in its staging
register. The later reads of the step need no fence. Every write of their block left in
a pair ahead of the first read, so it was issued before that read entered its queue,
and reads leave in order. A later read can pass only writes of the next slot's block,
which are at other addresses.

Read data returns through a 16-entry dual-clock FIFO. Each pair leaves the dsp side
from a register with a skid entry behind it, a dsp cycle after it is formed. The unit
counts SRAM A reads from that register on, and every SRAM B read holds one of the
accumulator's 16 in-flight entries until its word is popped, so neither side has more
than 16 reads outstanding and the response FIFO cannot overflow (``response_overflow``
records it if it ever did). The SRAM B bound rests on the accumulator's 16 entries
equalling the port's response depth. No parameter ties the two together, so
``make check-sram-read-bound`` reads both from the elaborated design and fails when
they differ. SRAM A's bound of 16 is a bit of the unit's read counter, which that check
does not read.

Resets
^^^^^^

A mem or dsp reset empties both FIFOs. Each side holds a liveness flag in its own domain,
reset by its own reset and set after it, and passes it to the other side through a
two-flop synchronizer. The dsp flag only clears the queues and gates the responses
(through a register) and stays out of the pop decision. The request FIFO is held empty
while the dsp side is in reset anyway.

The mem reset reaches each controller through a tree of reset synchronizers, so no mem
reset net runs from one controller to the other. Each ``sram_channel`` takes it through
one ``reset_sync``, and from there the port's scheduling logic, the port's counters, the
request FIFO's read side, the response FIFO's write side and ``sram_ctrl`` each take it
through one more. The pad
registers that keep a reset are preset or cleared from a register in ``sram_ctrl``.
Assertion is asynchronous through the tree, and every part of one controller leaves
reset on the same edge, six ``mem_clk`` cycles after ``mem_rst_n``.
While the dsp side is down, the mem side pops no requests, clears
its queues and drops responses. While the mem side is down, the dsp side refuses pairs
(``pair_ready`` low) and clears its count of outstanding reads. No data that was in
flight across a reset reaches the other side.

Clock crossings
^^^^^^^^^^^^^^^

The crossings of one SRAM controller are listed below. Each one exists twice, once per
SRAM.

=====================  ==========  ========================
Signal                 Direction   Synchronizer
=====================  ==========  ========================
Access pairs, 79 bits  dsp to mem  ``cdc_fifo``, 16 entries
Read data, 36 bits     mem to dsp  ``cdc_fifo``, 16 entries
mem liveness           mem to dsp  ``sync_bit``
dsp liveness           dsp to mem  ``sync_bit``
=====================  ==========  ========================


FFT
~~~

Structure
^^^^^^^^^

The FFT is a radix-2^2 single-path delay-feedback pipeline (decimation in frequency)
that accepts one sample per enabled cycle in natural order and delivers the transform in
bit-reversed order. Bin k of a block leaves at output position bitrev_L(k). The
accumulator addresses SRAM B with the bin number, so no reorder buffer is needed.

For ``FFT_LOG2_MAX`` = 13 the pipeline has six radix-2^2 stage pairs with spans (2^(2k+1),
2^(2k)) for k = 5 down to 0, and one radix-2 stage of runtime span 2^(L-1) in front of
them that is used only when L is odd. A transform of length 2^L enters the pairs at pair
L/2 - 1 (rounded down), and the pairs above it are bypassed, so every length from 256 to
8,192 uses the same hardware. Each pair's first stage multiplies the second quarter of its
differences by -j. A twiddle multiplier follows every pair except the last (k = 0) and
follows the lone radix-2 stage.

Data moves through the pipeline on every cycle with a valid bit beside it. Only the
state of a stage (its position, its marker flag and its delay line) steps on a valid
sample, so the valid flop of each stage reaches that stage's registers alone and no
enable spans the pipeline. The pipeline cannot be held. Every sample leaves it a fixed
44 cycles (L = 8) to 81 cycles (L = 13) after it entered, so the feed admits a sample
only while the power queue has room for all of them (the section on power and sums).
The first sample of each block carries a marker, which each stage passes on with the
first output of the block. A stage only passes a marker after it has seen one since
reset or ``clear``, so data left in a delay line from before cannot start a block. The
transform of a block leaves after N more input samples, so the last block of every
page is pushed out by N + 128 zeros. Every stage registers its input, and every block
RAM read goes into a fabric flop before any logic. The feed decides each input a cycle
ahead from a four-sample queue, with one idle cycle at each block boundary, and
registers the sample, or a zero, in front of the FFT.

Arithmetic
^^^^^^^^^^

The working width is 17 bits for I and Q. The 18-bit input is halved with rounding
(add 1, shift right by one) and limited to the 17-bit range. Every butterfly stage of
span 2^e either halves its sums and differences with the same rounding (bit e of the
``scale`` input set) or saturates them. A halved difference of MAX and MIN rounds up
past MAX and is saturated too. The halved sum takes its rounding bit as a carry below
the LSB, so one carry chain gives (h + i + 1) >> 1, which stays in range. The -j
rotation saturates the negation of the most negative value.

Twiddles are exp(-j 2 pi m / G), stored as a quarter-wave table of cosine and negative
sine rounded to 18 bits with unity at 2^16, and rotated by the quadrant of m. Each
complex product uses three MULT18X18D:

  k1 = c (a + b),  k2 = a (d - c),  k3 = b (c + d),
  re = (k1 - k3 + 2^15) >> 16,  im = (k1 + k2 + 2^15) >> 16,

followed by saturation to 17 bits. The 17-bit width keeps a + b within the 18-bit
multiplier input, and |c| + |d| never exceeds 92,682. A twiddle of unity reproduces its
input exactly. The model (``model/olr/fft.py``) applies the same operations in the same
order.

The pipeline holds 6 twiddle multipliers (18 MULT18X18D). The power ``|X|^2`` takes two
more, for 20 in all.

Scale schedule
^^^^^^^^^^^^^^

With every stage halving (``scale`` = 0x1FFF), the output is the transform of the
halved input divided by N. A noise-only input of standard deviation s at the 18-bit
input leaves the FFT with standard deviation s / (2 sqrt(N)), which is 5.6 LSB at
N = 8,192 for s = 1,024. Schedules that halve fewer stages keep more of a weak signal
but can saturate, and the RTL and the model saturate alike.


Corner turn
~~~~~~~~~~~

Blocks and pages
^^^^^^^^^^^^^^^^

A block of a slot is N consecutive output samples whose index within the second is
kN to kN + N - 1. Blocks are counted from output sample 0 of every second, which is the
grid on which the lanes apply updates (the lanes take their block length from
``block_frames`` = N x D, see the interface section of the detector). A second holds
S = F / D output samples, F being the subband samples in a second
(``frames_per_second``). Its last block, number (S - 1) >> L, holds
M = ((S - 1) mod N) + 1 samples, which is less than N whenever N does not divide S
(always in production, since 1,562,500 / D is never a multiple of 256). This partial
block is written, handed off and read like the others, and the accumulator feeds zeros
to the FFT in place of its samples M to N - 1. The writer divides F by D with a
sequential divider that repeats every 25 cycles. A change of D restarts the detector
for 128 cycles, so the quotient has settled before any word is written. The writer
takes only the words whose own D equals the D on ``decimation``. After a change of D
the last instants of the old D leave the decimator behind the change, and the restart
has already discarded the blocks that they would complete.

SRAM A holds two pages of 64 slots by 8,192 samples, sample k of slot s of page p at
address {p, k[12:0], s[5:0]}, exactly 2^20 words. The writer fills one page with the
samples of one block of every enabled slot as they arrive, interleaved by sample. When
the first sample of the next block arrives (the next block of the same second, or
block 0 of the next second after the last block of a second), the pages swap and,
after a guard of 64 cycles in which samples of the old block trailing from the other
lane are still written, the old page is handed to the reader. A first sample that does
not follow its block (a new second, a lost stretch or the first block after a restart)
restarts the same page without a hand-off. A sample that is not the first of a block
and does not belong to the current block is dropped and the writer waits for the next
block boundary.

Each block carries the output sample time of its first sample and of the sample after
its last (29 bits, modulo 2^29), which is the detector's time base for the tracking loop
(the section on tracking update). The time advances by the length of the block that
ends (N or M), or by N where the writer begins a block that does not follow its
predecessor.

Switches
^^^^^^^^

A predict switch and a selection switch take effect at the first sample of a second
(the lanes' section on switches, updates and tags). A tracking update is applied at a
boundary of the lanes' grid, which is the detector's grid while the lanes follow
``block_frames``. Every switch and update moves the slot's tag, so blocks of the old
and the new tag are never summed in one period (the section on periods). The loop
forms a rate only between periods whose tags differ by exactly one, so the first
update after a switch carries a frequency step alone. A block in which the tag
changes is dropped (DROPPED) and ends the period. Where the predict runs on across a
second without a switch, the tag stays and a period continues from the partial block
into block 0.

At D = 1 a switch takes effect at output 0 of the second, the first of block 0, and
the partial block before it ends with the previous second, so no block holds samples
from both sides of a switch. An update likewise takes effect at the first output of a
block. At D of 2 and more an output is centred on its label and takes the new tag only
when every input of its span carries it (the decimator section on valid flag and
update tag). The first outputs of the block in which a switch or an update takes
effect therefore keep the old tag, and that block is dropped, which is block 0 after
every switch. The last outputs of the partial block before a switch are filtered in
part from inputs mixed after the switch, and they keep the old tag. At these D every switch
and every applied update thus costs the slot one dropped block.

Block status
^^^^^^^^^^^^

For every slot and page the writer keeps the status below, in distributed RAM, and a
present bit per slot in flops that clears when its page restarts. An entry is read into
a register a cycle after its sample is placed and written back a cycle later. Two
samples of one slot are at least a frame apart, so no update reads an entry that the
one before it has yet to write.

========  ================================================================
Field     Meaning
========  ================================================================
tag       tag of the first sample of the block
straddle  a later sample carried another tag
invalid   a sample had ``valid`` low, or the first sample was not at k = 0
complete  the last sample seen was k = N - 1 or the last of the second
========  ================================================================

A page also carries a lost flag, set when a lane queue overflowed, a sample was dropped
while the writer was in sync, or the previous block could not be handed off (an overrun,
counted in OVERRUNS). A block read from a lost page counts as invalid.

Subband mask and rate
^^^^^^^^^^^^^^^^^^^^^

Only slots enabled in MASK_LOW and MASK_HIGH are written. A mask write is refused when
5 x (enabled slots) > 128 x D, which is the 40 Msps limit at 1.5625/D Msps per slot. A
later decrease of D that breaks the rule sets STATUS bit 0 and stops the writer until
the mask is rewritten.

A page must be read within one block time, N x 48 x D dsp cycles. The reader issues one
SRAM A read per dsp cycle at most, with 16 reads in flight over a round trip of about
20 cycles, so a slot's block takes about 1.25 N cycles. A period's last block waits at
its first bin only while the peak of the last block before it waits for the finishing
step (the section on peak and interpolation), so the step runs beside the next slot's
bins and a slot costs the largest of the reader's time, the bins and the finishing step.
The busiest legal setting is D = 2 with 51 slots (39.84 Msps), N = 256 and P = 1, where
every slot ends a period in every block. A block lasts 24,576 cycles there and the page
before a partial block of 194 samples must be read within 18,624. In the unit testbench
at that setting a page took at most 17,060 cycles before a whole block and 16,821 before
the partial block (69% and 90%), with updates posted by every slot, and 15,763 with
reports alone (``make sim-detector-busiest`` on 5f5ee92, run record of the detector at
the busiest legal setting). SRAM A then carries at most 40 M writes and 40 M reads a
second. The budget has no allowance for a stopped report stream, because the network
unit takes every report of this setting, also behind the tracking records of a switch
(the network section, buffer size and transmit order).

The page of the block before a partial block must be read within the partial block,
M x 48 x D cycles. At N = 8,192 the unit testbench read a page of two slots in 16,459
cycles, about N cycles a slot, so this holds for C <= 48 D M / N slots. That is every
legal mask except more than 35 slots at D = 10 (M = 602). There the partial block is
lost and counted in OVERRUNS, and the page of the next block, which begins a second,
is not marked lost.

Restart
^^^^^^^

An accepted configuration write, a change of D, a dsp reset, or either SRAM controller
reporting its mem side down restarts the detector. For 128 cycles the writer, reader,
FFT and accumulator are held clear, read data still in flight is popped and dropped, and
the period and loop tables are swept to zero. The FFT's stages take the restart a cycle
after the accumulator, each through a register of its own placed by the stage, so the
accumulator's copy of the restart drives only those registers across the die. Then the
writer waits for the next block boundary. Both sides of the corner turn therefore restart together at a page boundary
after a mem or dsp reset, and sums and updates with older tags are discarded. A report
already begun when a restart comes is completed so that the stream stays framed. A dsp
reset ends the stream at once instead, because the report queue is cleared.

Resets
^^^^^^

The host settings of BLOCK_DETECTOR (CONTROL, LENGTH_LOG2, PERIOD, MASK_LOW, MASK_HIGH,
THRESHOLD, SCALE and POWER_SHIFT) are held in registers without reset, which take their
defaults when the device is configured, as the decimator holds its requested D. A dsp or
mem reset keeps them, and the restart that follows brings the detector back with them and
no host access. A request presented in a dsp reset is not acknowledged and changes
nothing, because the request registers are held clear. The effect of a reset of one
domain alone is listed below.

=================================  =====================  ==============================
Item                               dsp reset              mem reset
=================================  =====================  ==============================
Host settings                      kept                   kept
Period, loop and tag tables        swept to zero          swept to zero
Pages, sums and updates in flight  lost                   lost
Report being sent                  cut                    completed
UPDATES, REPORTS, DROPPED,         cleared                kept
OVERRUNS
BLOCK_MEMORY counters and STATUS   kept                   cleared
=================================  =====================  ==============================

Both resets restart the detector. It runs again (STATUS bit 1) 128 dsp cycles after
both SRAM controllers report their mem side up, which is a few cycles after the later
of the two releases, and its writer begins at the next block boundary. The first period
of every slot then has period number 0 and posts a frequency step alone, since the loop
has no earlier update, so the tracking offsets are pulled in again from there.


Accumulation and peak search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Periods
^^^^^^^

SRAM B holds one 36-bit accumulator per bin at address {0, slot[5:0], bin[12:0]}, and
in its upper half the complex output X of each slot's latest last block at
{1, slot[5:0], bin[12:0]}, as {re[17:0], im[17:0]} sign-extended from the FFT's 17 bits
(64 slots of 8,192 bins fill the half). The reader scans the handed-off page slot by slot and decides for each enabled slot, in the
order below, from the block status and the slot's period and loop state.

=================================  =============================================
Case                               Action
=================================  =============================================
No sample of the slot in the page  Active period marked invalid, nothing read
Tag changed inside the block       Dropped (DROPPED), active period ended
                                   unreported, its number not used again
Tag of the latest update posted    Not read, the update has not yet taken effect
No active period, or another tag   First block of a new period: write only
Otherwise                          Next block of the period: read, add, write
=================================  =============================================

A period ends after P blocks. Its last block also feeds the peak search. Blocks whose
tag is the latest update's are skipped until a block with another tag arrives, so a
period starts at the first block that carries the slot's latest tag (the update's
number plus one once the lane has applied it) and blocks measured before the update are
never summed.

Power and sums
^^^^^^^^^^^^^^

The power is re^2 + im^2 of the 17-bit FFT output (two MULT18X18D with all registers),
shifted right by POWER_SHIFT, and waits in a 128-entry queue in block RAM, beside the
output X itself. A sample
enters the FFT only while the queue level plus the samples inside the FFT is under 120.
That leaves room for the four in the power stages and the two admitted while the sum
is registered. Sums saturate at 2^36 - 1. Bin k of a block leaves the FFT at position
bitrev_L(k) and is addressed by k. Each SRAM B pair carries the write of
a sum whose old value has returned and the read for a new bin, so a bin costs one pair.
Up to 16 reads are in flight, and X waits with its bin in the in-flight entry.

In a period's last block the pair writes X to {1, slot, bin} in place of the new sum,
which only the peak search needs. The lower half then keeps the sums of the period's
earlier blocks, and the finishing step forms the two neighbour sums that it needs from
them and from X. A bin of a last block therefore costs one read and one write, or one
write when P = 1, and SRAM B stays at two accesses per bin in every page. A write of
both the sum and X would make three, and the page before the partial block of the
unit testbench (50 slots at D = 2, 226 samples) would need 38,400 accesses, 21,600 dsp
cycles of SRAM B time against the 21,696 of the whole page.

Peak and interpolation
^^^^^^^^^^^^^^^^^^^^^^

The peak search keeps the largest sum of the last block (the first of equal sums in FFT
output order) and the total of all sums. The noise estimate is the total divided by N.
A peak below threshold satisfies 256 x peak < noise x THRESHOLD. Otherwise the two
neighbour sums (bins k - 1 and k + 1 modulo N) are formed, each as the sum of the
period's earlier blocks read back from SRAM B (zero when P = 1) plus the power of the
last block's X at that bin, shifted by POWER_SHIFT and saturated as in the accumulator.
The larger one, S1, gives the fraction

  f = floor(256 sqrt(S1) / (sqrt(S0) + sqrt(S1))),

with integer square roots, negative toward bin k - 1 (also when both neighbours are
equal). For a steady tone and an FFT without window the ratio of amplitudes is exactly
the offset from the bin centre. A partial block has a wider peak, and the fraction of a
period that holds one is biased. A period with a partial block of fewer than N/2
samples therefore posts no update (the section on tracking update). The
measured residual is r = 256 b + f in 1/256 bin, b being the peak bin taken as signed.

The peak stays in the peak search's registers until the finishing step takes it, which
the step does as soon as it is idle. The next slot's last block runs while the step
works and waits at its first bin only while a peak is still untaken, because its own
search would overwrite it.


Tracking update
~~~~~~~~~~~~~~~

A period posts an update when CONTROL bit 1 is set, none of its blocks was invalid,
incomplete or lost, its peak is above threshold, and it is not short. A period is short
when it spans fewer than P x N - N/2 output samples, which is when it holds a partial
block of fewer than N/2 samples. Such a block has a peak more than twice as wide as a
full block's, which biases the fraction by up to 1.5 bins at N = 8,192 and D = 10 (the
section on pull-in), so the period is reported with word 0 bit 8 set and posts nothing.

The update number is the tag of the period's blocks. The loop is second order. Each slot
keeps the centre time of its last posted period, in half output samples modulo 2^30,
the tag it was posted for, and the number g of rate estimates made since the loop
began, up to 2.
Times are the block times of the corner turn: a period whose first block starts at t1
and whose last block ends at t2 has its centre at c = t1 + t2 half output samples, and
its update takes effect a block after t2, a lead of t2 - t1 + 2N half output samples
after c. A partial block therefore counts for its own length.

When the last update of the slot was posted for tag t and this period carries tag t + 1,
its residual r is the frequency the last correction missed, grown at the rate error over
the interval dc from the last centre. The update is then

  freq_step = trunc((r + trunc(trunc(r x lead / dc) / 2^g)) x 2^(40-L) / D),
  rate_step = trunc(r x 2^(65-L-g) / (D^2 x dc)),

both rounded toward zero and limited to 48 and 40 bits, after which g grows by one up
to 2. The first rate estimate of a loop therefore takes the whole residual as rate
error, the second half of it and every later one a quarter, which makes the rate a
running mean over the last few estimates. A residual measured over one block has an
error of about 0.1 bin, which at full gain and P = 1 (three blocks between periods)
gives a rate error of about 0.04 bin per block, 1 bin over a fade of 23 blocks.
Without a usable last update (first period, a switch in between, a restart) the rate
step is zero, g is cleared and the frequency step is trunc(r x 2^(40-L) / D). A
residual of r/256 bins is r / (256 N D) cycle per subband sample, and dc half output
samples are D dc / 2 subband samples, which gives the scaling of both fields. A period
below threshold or short posts nothing and leaves the loop state, so the next update
measures its rate over the fade or across the partial block.

The finishing step is sequential, with one-bit-per-cycle multiply, divide and square
root. A dividend of W bits enters at the top of the divider and takes W steps, and the
shift of a dividend by 2^(40-L) or 2^(65-L) is made of extra steps that bring in zeros.
The gain 2^-g is taken by stopping both divisions of a rate estimate g steps early,
which drops g bits from the quotient, so it adds no logic to the datapath. The step
counts and the partial-period compare are registered from values that settle while the
threshold product runs. g is kept in a 64 x 2 distributed RAM beside the loop table.
The accumulator is 80 bits wide, so the longest division (86 - L steps) fits.
Each operation starts a cycle after it is selected, from registered operands. The
centre's square root runs while the neighbour sums are read. The fraction is at most
256, so its division starts with the top 17 quotient bits, which are zero, already in
the remainder and takes 9 steps. ``|error|`` is under 2^(L+8), so the lead product takes
L + 8 multiplier steps. D^2 changes only with a restart, so the step forms it once with
its own multiplier after each restart, before it takes a peak. It keeps the D that it
squared for the frequency step and for word 1 of the report, because a report already
begun is completed through the restart of a new D and must carry the D of its samples. The report words wait
in a four-word queue, so ``report_ready`` reaches only its read side. The model
(``model/olr/detector.py``) computes the same integers.

The step's length from taking the peak to the end of its report, report stalls
included, is listed below for the busiest legal setting (``make sim-detector-busiest``
on 5f5ee92). The carrier measurement runs beside the loop arithmetic, so a report that
posts no rate waits for it.

=====================================  ===========  ===========
Kind                                   Most cycles  Mean cycles
=====================================  ===========  ===========
Below threshold or not posted          307          298
Posted, frequency step alone           304          298
Posted, rate step                      343          332
=====================================  ===========  ===========

Release 1.0 took 390 cycles with a rate step, 184 with a frequency step and 129 for a
report alone, and the next last block waited for all of it.


Carrier measurement
~~~~~~~~~~~~~~~~~~~

Reads
^^^^^

The finishing step measures the carrier in the period's last block from that block's
own spectrum. On taking the peak it reads X at p - 2 to p + 2 (modulo N) from the upper
half of SRAM B, and above threshold with P > 1 the earlier sums at p + 1 and p - 1 from
the lower half, seven reads at most. The reads go to the accumulator's issue ahead of
its bins, hold an in-flight entry each and come back in order. The first read of a step
carries the fence (the section on scheduling and bandwidth). SRAM B therefore carries
5 or 7 reads per report beside the next slot's bins.

Measurement unit
^^^^^^^^^^^^^^^^

``detector_measure`` takes the five X words and computes the integers of
``model/olr/measure.py`` bit for bit, beside the loop arithmetic. It holds the words in
distributed RAM and runs the steps below in turn. A CORDIC of 16 iterations, one a
cycle, on 25-bit x and y and a 24-bit angle in 2^-24 cycle, serves both vectoring and
rotation. One negator turns either input half a turn, for a vector with re < 0 or a
rotation past a quarter turn, decided a cycle ahead. One MULT18X18D takes every product,
and one restoring divider with a 33-bit remainder takes both divisions.

==================================  ======  ==============================================
Step                                Cycles  Work
==================================  ======  ==============================================
Neighbour powers                    4       re^2 and im^2 of X(p - 1) and X(p + 1) into the
                                            multiplier, summed and shifted by POWER_SHIFT
                                            beside the next steps
Vectoring, p, p - 1, p + 1          63      magnitude and angle, the own peak c being the
                                            first largest magnitude in the order 0, -1, +1
Four rotations                      96      X(c + 1) by -pi/N, X(c - 1) by pi/N - alpha,
                                            X(c) by 0 and by -alpha (alpha = 2 pi M/N), num
                                            and den gathered through one adder in a ring
Normalise                           9       the largest magnitude sets one shift, applied
                                            through the CORDIC shifter, to 16-bit operands
Products                            9       ``dot`` = num . den and ``|den|^2``
Fraction division                   17      16 steps, the first of which compares ``|dot|``
                                            with the power and clamps the fraction at 32,767
Phase and gain index                7       f (M - 1) 2^(13-L) and ``|f|`` M 2^(13-L)
Amplitude product and division      7 + 40  ``|X|`` K 2^4 times the gain entry, divided by
                                    + h     16 M in 39 + h steps
==================================  ======  ==============================================

The constants of the block come from its own M. M and 1 are shifted up to 2^(24-L) one
place a cycle after the peak, which gives alpha, half a bin and the scaled M without a
shifter. The measurement takes 252 + h cycles after the fifth word, 261 at N = 256 with
every stage halving, so a report that posts no rate is set by it (307 cycles at most from
the peak's take, the table of the section on tracking update). The loop with a rate step
is longer, and the measurement then finishes inside it. Phase and amplitude are computed for every report, also below threshold and for
invalid periods, from the largest bin.

The arctangents and the 513-entry gain table (one DP16KD) are in
``rtl/detector/detector_measure_tables.sv``, which ``rtl/detector/measure_tables.py``
writes from ``model/olr/measure.py``. ``make check-measure-tables`` (part of ``make
test-detector``) compares the committed file with the generator's output and must
catch a changed gain entry.

SRAM B load
^^^^^^^^^^^

A block that is not a period's last reads and writes each bin once (writes only in a
period's first block), and a last block reads the earlier sums and writes X, so every
page costs at most two SRAM B accesses per bin and the finishing step adds at most
seven reads per slot. At the busiest legal setting (P = 1) a page is 256 writes and 5
reads per slot. The unit testbench read every DR-7 page at P = 2 and P = 4, where every
slot of a page ends its period together, in at most 16,953 of 24,576 cycles, and the
pages before their partial blocks of 226 samples within their 21,696 cycles
(``make test-detector`` on 5f5ee92).


Registers
~~~~~~~~~

The registers of BLOCK_DETECTOR and BLOCK_MEMORY, the report body and the update fields
are specified in the interface section of the detector. Register accesses are answered
four dsp cycles (BLOCK_DETECTOR) or one mem cycle (BLOCK_MEMORY) after ``stb``. The
BLOCK_DETECTOR request is held three cycles so that the popcount of a mask write is
summed by bytes in two of them.

The block length of the lanes follows the detector. The unit exports ``block_frames``,
N x D in subband samples, from LENGTH_LOG2 and the D in force, and the lanes take
their block length from it. The lanes refuse a write to BLOCK_LANE BLOCK_FRAMES with
``error``. The detector refuses LENGTH_LOG2 only by its own rule (8 to
``FFT_LOG2_MAX``) and never refuses a change of D, which comes from the decimator.
Both changes restart the detector, which then waits for the next block boundary.


Clock crossings
~~~~~~~~~~~~~~~

The detector adds no crossing beyond those of its two SRAM controllers (the section on clock crossings).
``decimation`` is a dsp signal.


Resources and timing
~~~~~~~~~~~~~~~~~~~~

The unit was placed and routed out of context with both SRAM pin sets, ``dsp_clk`` at
100 MHz and ``mem_clk`` at 177 MHz, by ``make ooc-detector`` on seeds 1 to 4 (runs 35
and 36 of the run record of the detector's out-of-context timing, on fd1415e, which
also holds the earlier runs with their causes). The results are listed below.

============  =====================================  ===========================
Figure        Result, seeds 1 / 2 / 3 / 4            Target
============  =====================================  ===========================
``dsp_clk``   97.72 / 98.64 / 92.19 / 93.43 MHz      100 MHz (75 MHz in use)
``mem_clk``   189.04 / 162.07 / 181.00 / 184.50 MHz  177 MHz (133.33 MHz in use)
TRELLIS_COMB  18,595                                 8,000 + 2 x 1,500 LUT4
DP16KD        35                                     40
MULT18X18D    20                                     20
============  =====================================  ===========================

The field upgrade (X of the last block, the finishing step beside the next last block
and the measurement unit) was placed and routed the same way on seed 1 (run 41 of the
same record, on 5f5ee92) beside its parent commit 7ca59e7, whose RTL is release 1.0's
detector with the later writer copy. The results are listed below against the growth
that the architecture allows, a tenth of release 1.0.

============  ===============  ======================  ====================
Figure        7ca59e7, seed 1  5f5ee92, seed 1         Allowed
============  ===============  ======================  ====================
``dsp_clk``   102.05 MHz       93.44 MHz               100 MHz
``mem_clk``   162.15 MHz       153.96 MHz              177 MHz
TRELLIS_COMB  18,691           21,210 (+2,615)         18,595 + 1,859
DP16KD        35               37 (+2)                 35 + 3
MULT18X18D    20               21 (+1)                 20 + 1
============  ===============  ======================  ====================

The logic grows by 756 TRELLIS_COMB more than allowed. The measurement unit alone
synthesizes to 1,300 LUT4, 254 CCU2C and 9 distributed RAMs, about 1,830
TRELLIS_COMB, the finishing step's reads, neighbour sums and longer report about 280,
and X's way through the accumulator about 170. The slowest dsp path of the route is a
butterfly's delay line in the FFT and the slowest mem path the BLOCK_MEMORY read of
the unit, both unchanged by the upgrade. An earlier version of the measurement, which
decided the CORDIC's half turn and negated in one cycle, was the slowest dsp path at
85.90 MHz.

Before the settings were kept through resets and the loop took its rate gain and short
rule, the same register stages met 100 MHz for dsp on seeds 1 to 3 (101.51, 100.02 and
100.36 MHz, f52b96a) and missed on seed 4 (92.89 MHz).

Neither clock meets its out-of-context target on every seed. The FFT has no enable net any more:
each stage steps on its own valid bit, so the whole-design route needs no primary
clock net for it. The remaining dsp paths are single long routes in the reader and the FFT,
and the run record lists the others that a further stage exposed. Both controllers
alone (``make ooc-sram``, run record sram-ooc, run 6 on 5ce3930) reach 190.1, 195.9,
183.4 and 178.2 MHz for mem on seeds 1 to 4 and meet 177 MHz on each. The slowest
paths run through the request FIFO's pop and the write queue's read pointer along the
SRAM A pad edge. The logic is about twice the budget. The FFT alone takes
about 9,500 TRELLIS_COMB: thirteen butterflies with runtime halving or saturation on every output and a runtime span for
odd lengths, and six twiddle multipliers with their pre- and post-adders. The
finishing step takes about 2,400 and the writer about 1,300. The DP16KD count grew
from 30 with the 128-entry power queue and the wider period and loop tables of the
time base.

Model figures
~~~~~~~~~~~~~

Pull-in
^^^^^^^

The pull-in case runs the bit-exact model in a closed loop with an emulated lane at
N = 8,192, D = 10 and the production second (156,250 outputs, 19 blocks and a partial
block of 602 samples, which is read). The carrier starts 20 bins (381 Hz) off its
predict with a Doppler rate of 100 Hz/s (0.275 bin per block) at 22 dB over the noise
in its bin, and is switched off from block 30 to block 53 (1.57 s to 2.83 s). The
threshold is 16 times the noise. The measured and true residuals of the first periods
are listed below (bins, true residual averaged over the period).

======  =============  =============  =============
Period  P = 1          P = 2          P = 4
======  =============  =============  =============
0       20.17 / 20.14  20.28 / 20.27  20.54 / 20.55
1       0.79 / 0.79    1.13 / 1.09    1.63 / 1.66
2       0.11 / 0.03    -0.11 / -0.07  0.09 / 0.05
3       0.12 / -0.10   -0.05 / 0.05   -0.12 / -0.07
======  =============  =============  =============

The residual is within one bin from the third period on at every P, through the fade
and after it. This holds for a fade that begins at block 30, when the rate estimate has
settled. Period 3 at P = 4 holds the partial block and posts nothing. Through a fade no
update is posted (every report below threshold) and the true residual drifts at the
error of the rate in force. The figures at the end of the fade and in the first period
after it are listed below, with the largest true residual from period 2 on.

=========================  ===============  ===============  ===============
Figure                     P = 1            P = 2            P = 4
=========================  ===============  ===============  ===============
True residual, fade end    -0.34            0.66             0.15
First period after fade    -0.40 / -0.35    0.71 / 0.69      0.20 / 0.16
Largest from period 2      0.35             0.69             0.26
=========================  ===============  ===============  ===============

With a full-gain rate estimate and every period posting, the same case drifted to
1.14 bins at P = 1 (the carrier returned 1.18 bins off), because the last rate before
the fade came from two single-block periods three blocks apart, whose residual errors
of about 0.1 bin gave a rate error of about 0.04 bin per block. Its partial-block
periods also measured up to 1.5 bins against a true residual under 0.1 bin. Over the
noise seeds 4, 5 and 6 that design left one bin at three of nine settings (up to 7.5
bins after the fade), and the present one stays within 0.44 bin from period 3 on at
every one of them (the run record of the detector over production seconds). The
figures come from ``cd model && python3 -m olr.detector pull-in --period P`` (P = 1,
2, 4, seed 3
unless ``--seed`` is given), which also draws the residual with ``--plot FILE``.
``make figures-detector`` runs both figures.

A fade that begins right after the pull-in leaves the rate error of the first estimates
in force, which before the first rate estimate is the whole Doppler rate of 0.275 bin a
block. At P = 2 a fade of blocks 4 to 7, which silences the period that would have made
the first rate estimate, left the true residual 1.92 bins off at its end. The first
period after it measured 2.28 bins (2.19 true) and posted, and the second was back
within one bin (-0.13 true). These figures come from the model's ``pull_in`` with
``period=2`` and ``fade=(4, 7)``, seed 3, at 3fc671a.

Samples used and time base
^^^^^^^^^^^^^^^^^^^^^^^^^^

One slot of production seconds was passed through the model's writer and reader at
N = 8,192 and P = 1. The table below gives the samples in blocks that are read, over
the whole seconds after the first, and the largest error of a rate measured between
the centres of two consecutive periods, over 4 seconds. The columns marked earlier
are the design that read no partial block and counted time in whole blocks.

=====  ==========  =======  ============  ============  ==========  ==========
D      Outputs, S  M        Used          Used earlier  Rate error  Earlier
=====  ==========  =======  ============  ============  ==========  ==========
1      1,562,500   6,020    100%          99.61%        0           -13.3%
10     156,250     602      100%          99.61%        0           -46.3%
100    15,625      7,433    100%          52.43%        0           -4.6%
2,500  625         625      100%          0%            0           no rate
=====  ==========  =======  ============  ============  ==========  ==========

The earlier error is the partial block counted as a whole one between two periods of
one block, (N + M) / 2N - 1. The time base now counts every block at its own length,
so a rate across a second is exact apart from the integer rounding of the finishing
step. The figures come from ``cd model && python3 -m olr.detector seconds``, which
``make sim-detector-seconds`` also runs.

At D = 2,500 and N = 8,192 every block is the single partial block of its second,
625 samples followed by 7,567 zeros. Its peak is about 13 bins wide, so the
interpolation of the section on peak and interpolation does not hold. Every period is
then short and reported without an update, so the loop does not run (the run record
of the detector over production seconds). N must not exceed S for the loop, which at
D = 2,500 means N <= 512.

Detection and false alarm
^^^^^^^^^^^^^^^^^^^^^^^^^

Detection and false-alarm rates per period were measured with the bit-exact FFT and
sums at N = 8,192, every stage halving and a tone 8 dB over the noise in its bin per
block, against the threshold ratio THRESHOLD / 256. A false alarm is a noise-only period
whose peak passes. A detection is a period with the tone whose peak passes and lies on
the tone. The theory beside it takes a noise bin's sum over its mean as gamma(P) and the
tone's bin as half a non-central chi-square with 2P degrees of freedom, over all N bins.
Selected rows are listed below (300 trials per point, 100 at P = 64).

==  =====  =========  ==========  ========  =========
P   Ratio  Pfa model  Pfa theory  Pd model  Pd theory
==  =====  =========  ==========  ========  =========
1   10     0.347      0.311       0.213     0.196
1   12     0.060      0.049       0.123     0.109
1   14     0.010      0.007       0.047     0.052
4   4      0.583      0.534       0.947     0.966
4   5      0.047      0.026       0.877     0.903
4   6      0.000      0.001       0.730     0.751
16  2      1.000      0.996       1.000     1.000
16  3      0.000      0.000       1.000     1.000
16  6      0.000      0.000       0.917     0.928
64  1.5    0.960      0.831       1.000     1.000
64  2      0.000      0.000       1.000     1.000
64  6      0.000      0.000       0.990     0.999
==  =====  =========  ==========  ========  =========

The model follows the theory within its Monte Carlo spread. For a false-alarm rate
under 1% per period the threshold ratio must be about 14 at P = 1, 6 at P = 4, 3 at
P = 16 and 2 at P = 64. The full table comes from ``cd model && python3 -m olr.detector
rates`` (about five minutes on four cores).


Carrier phase and amplitude
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A report of format 2 carries the phase and the amplitude of the carrier in the last
block of its period, measured from that block's own complex spectrum X, which the last
block leaves in the upper half of SRAM B. The finishing step reads X at the peak bin p
of the period's sum and at the two bins either side of it. The phase is given at the
first output sample of the last block, relative to the mix in force in the slot at
that sample (predict and loop offsets), and the amplitude in units of the lane output
(the 18-bit I and Q that enter the detector). The model of the step is
``model/olr/measure.py``, which ``Detector.finish`` calls for every report, and the RTL
must compute the same integers.

Measurement
^^^^^^^^^^^

A tone of amplitude A and phase phi at the block's first sample, at bin k + d of a
block of M samples followed by N - M zeros (M = N for a whole block), gives in bin k,
before the FFT's halvings,

  X[k] = A exp(j phi) exp(j pi d (M - 1)/N) sin(pi d M/N) / sin(pi d/N).

The own peak p + c is the largest \|X\| of bins p - 1, p and p + 1. The own fraction d,
the tone's offset from p + c, comes from X at p + c - 1, p + c and p + c + 1 by the
three-bin solution of the zero-padded block. With Y(v) = X[p + c + v] exp(-j pi v/N)
and w = exp(-j 2 pi M/N),

  d = Re[(Y(1) - w Y(-1)) / (Y(1) - Y(0) - w (Y(0) - Y(-1)))].

The solution holds for every M, so a partial block needs no rule of its own. The phase
is the angle of X[p + c] less pi d (M - 1)/N. The amplitude is
\|X[p + c]\| 2^h / G(d, M), where G(d, M) = \|sin(pi d M/N) / sin(pi d/N)\|, which is M at
d = 0, and h counts the halvings, the input's and every stage that SCALE halves.
POWER_SHIFT acts on the power only and does not enter.

Arithmetic
^^^^^^^^^^

Angles are in 2^-24 cycle. The CORDIC runs 16 iterations with an arctangent table
rounded to 2^-24 cycle, and its inputs are shifted left by four guard bits, so a
magnitude carries the factor 16 K, K = 1.64676 being the CORDIC gain. The steps are
listed below in their order.

===================  ================================================================
Step                 Operation
===================  ================================================================
Magnitude, angle     vectoring CORDIC of X at p - 1, p and p + 1, a negative real part
                     negated first and half a cycle added to the angle
Own peak c           p, replaced by p - 1 on a strictly larger magnitude, the winner
                     replaced by p + 1 on a strictly larger one
Rotations            rotating CORDIC of X at p + c + 1 by -1/(2N) cycle, at p + c - 1
                     by 1/(2N) - M/N, and at p + c by 0 and by -M/N, giving Y(1),
                     w Y(-1), Y(0) and w Y(0), all four with the factor 16 K
Normalization        the parts of numerator and denominator shifted right by one
                     common amount that brings the largest magnitude into 15 bits
Own fraction         (dot product x 2^15) / power, floor of the magnitudes, limited to
                     2^15 - 1, sign of the dot product, 0 when the power is 0
Phase                angle - ((fraction x (M - 1)) >> (L - 8)) modulo 2^24, rounded
                     to 2^-16 cycle (add 2^7, shift right by 8)
Gain index           w = (\|fraction\| x M) >> L in 2^-15, index (w + 16) >> 5, at most
                     512
Gain table           513 entries, round(65536 (pi w / sin(pi w)) / K) at w = j/1024
                     (65536/K at j = 0)
Amplitude            (magnitude x table entry) << h, divided by M << 4 (floor),
                     limited to 2^64 - 1, with h = 1 + popcount(SCALE[L-1:0])
===================  ================================================================

The report carries c, the fraction (2^-15 bin), the phase (2^-16 cycle) and the
amplitude (2^-16 LSB) in words 8 to 11 (the interface section of the detector, report
format 2). A period below threshold carries the values of its largest bin, flagged as
no carrier by word 0 bit 9.

Accuracy
^^^^^^^^

The figures below come from ``cd model && python3 -m olr.accuracy`` on fa74490 (run
record measure-accuracy, 104 s on six processes). Each runs the bit-exact path: the FFT
of ``model/olr/fft.py`` on every block and ``measure.measure`` on the five bins around
the peak of the power, or the whole ``Detector`` class where the period matters. The
tone has 1,000 LSB in lane-output units. A noiseless figure is the largest error over
41 fractions from -0.5 to +0.5 bin, six phases and six bins. The bars are 0.5 degree of
phase and 1% of amplitude. A SCALE that halves the first s stages gives a whole block's
output a peak of 500 x N / 2^s LSB, and a partial block M/N of it.

The noiseless errors of a steady tone are listed below for schedules from full halving
to the fewest halvings that stay under 60,000 LSB (the best schedule for this tone).

=====  =====  ======  =====  ======  =====  ======  ======
N      M      SCALE   Peak   Peak M  Phase  Ampl.   Bars
=====  =====  ======  =====  ======  =====  ======  ======
256    256    0xFF    500    500     0.348  0.46%   met
256    256    0xFC    2000   2000    0.258  0.27%   met
256    256    0xC0    32000  32000   0.079  0.13%   met
256    194    0xFF    500    379     0.520  0.50%   missed
256    194    0xFE    1000   758     0.374  0.37%   met
256    194    0xC0    32000  24250   0.097  0.09%   met
256    128    0xFF    500    250     1.012  0.88%   missed
256    128    0xFE    1000   500     0.584  0.68%   missed
256    128    0xFC    2000   1000    0.403  0.34%   met
256    128    0xC0    32000  16000   0.086  0.08%   met
8192   8192   0x1FFF  500    500     0.498  0.40%   met
8192   8192   0x1FFC  2000   2000    0.266  0.27%   met
8192   8192   0x1FC0  32000  32000   0.059  0.12%   met
8192   6020   0x1FFF  500    367     0.500  0.73%   met
8192   6020   0x1FFE  1000   735     0.351  0.34%   met
8192   6020   0x1FC0  32000  23516   0.063  0.09%   met
8192   4096   0x1FFF  500    250     0.873  0.64%   missed
8192   4096   0x1FFE  1000   500     0.763  0.50%   missed
8192   4096   0x1FFC  2000   1000    0.434  0.29%   met
8192   4096   0x1FC0  32000  16000   0.102  0.14%   met
=====  =====  ======  =====  ======  =====  ======  ======

The bars hold at every fraction wherever the block's own output peak is 735 LSB or
more, which for M >= N/2 needs a whole-block peak of 2,000 LSB (a 1,000 LSB tone with
SCALE 0xFC at N = 256 or 0x1FFC at N = 8,192, or anything that halves fewer stages). At
full halving the output of a tone of A LSB is A/2 for a whole block, whatever N, and
A M / 2N for a partial one. For the 1,000 LSB tone that is 500 and 250 LSB, where the
rounding of the halvings limits the measurement. The whole block stays within the bars
(0.498 degree at N = 8,192, on the bar), the partial block of M = N/2 misses them (1.01
degrees and 0.88% at N = 256, 0.87 degree at N = 8,192), and so does M = 194 of 256
(0.52 degree). The 6,020-sample block at full halving reads 0.500 degree, on the bar.

With noise, the block SNR is the tone's \|X\|^2 over the mean noise power of a bin in one
block, A^2 M / (2 sigma^2), sigma per part. The detection threshold of P = 1 (a ratio of
about 14, the section on detection and false alarm) lies near 11 dB for a tone at a bin
centre. The mean and the
95th percentile of the absolute errors over 400 trials with random fraction, phase and
bin are listed below, at the best schedule (0xE0 or 0x1FE0 at 10 and 12 dB, where the
noise needs one more halving). Full halving gives the same figures within the spread of
the trials.

=====  =====  ===  ============  =============  ============  ============
N      M      SNR  Phase, mean   Phase, 95%     Ampl., mean   Ampl., 95%
=====  =====  ===  ============  =============  ============  ============
256    256    12   28.2          98.8           17.4%         39.7%
256    256    20   9.74          24.1           6.06%         15.5%
256    256    30   2.85          7.10           2.12%         5.08%
256    256    40   0.90          2.18           0.67%         1.80%
256    194    12   21.0          54.8           14.7%         36.6%
256    194    20   7.54          19.1           5.61%         14.2%
256    194    30   2.36          5.93           1.93%         4.62%
256    194    40   0.74          1.78           0.59%         1.45%
8192   8192   12   41.7          151            15.7%         35.3%
8192   8192   20   9.30          23.6           6.54%         16.3%
8192   8192   30   2.91          7.36           2.22%         5.75%
8192   8192   40   0.89          2.23           0.65%         1.63%
8192   4096   12   24.4          85.7           13.4%         33.7%
8192   4096   20   6.54          16.5           5.43%         13.9%
8192   4096   30   2.25          5.36           1.79%         4.45%
8192   4096   40   0.69          1.77           0.57%         1.40%
=====  =====  ===  ============  =============  ============  ============

Noise sets the accuracy at every SNR up to 40 dB. The phase, referred to the block's
first sample, takes the fraction's noise at pi (M - 1)/N radians per bin on top of the
angle's own. Near the threshold the own peak is sometimes a noise bin.

A tone whose frequency moves linearly within the block gives the phase error below
(degrees, best schedule, noiseless, drift in bins per block of N samples).

=====  =====  =====  =====  =====  =====  =====  =====
N      M      0.005  0.01   0.02   0.05   0.1    0.5
=====  =====  =====  =====  =====  =====  =====  =====
256    256    0.220  0.420  0.764  1.85   3.62   18.4
256    194    0.149  0.258  0.425  0.980  1.93   9.69
256    128    0.110  0.136  0.231  0.449  0.819  3.90
8192   8192   0.226  0.418  0.760  1.86   3.73   19.0
8192   6020   0.149  0.244  0.412  0.925  1.83   9.16
8192   4096   0.176  0.165  0.253  0.498  0.839  4.01
=====  =====  =====  =====  =====  =====  =====  =====

The bars hold up to a drift within the block of 0.01 bin per block for a whole block
(0.42 degree), 0.02 for M = 6,020 of 8,192 and 194 of 256, and 0.05 for M = N/2. Beyond
it the phase error of a whole block grows by about 37 degrees per bin of drift a block,
because the measurement fits a steady tone, whose phase at the block's centre is taken
back to the first sample at the block's mean frequency. The amplitude stays within
0.3% up to 0.2 bin a block and is 1.2% off at 0.5 bin.

A carrier drifting 0.01 bin per block against the mix over a whole period (the design
review, FU-2) gives the noiseless errors below through the ``Detector`` class, at the
best schedule with POWER_SHIFT raised until the sums of the period stay under 2^36. The
sum's peak column gives where the sum's peak lies from the last block's tone (bins).

=====  ===  =====  =====  ======  =====  ==============  ======
N      P    Drift  Shift  Phase   Ampl.  Sum's peak      Bars
=====  ===  =====  =====  ======  =====  ==============  ======
8192   1    0.01   0      0.455   0.12%  -0.45 to 0.50   met
8192   16   0.01   0      0.431   0.07%  -0.55 to 0.40   met
8192   128  0.01   1      0.392   0.10%  -1.10 to -0.15  met
8192   192  0.01   2      0.402   0.09%  -1.45 to -0.45  met
8192   255  0.01   2      0.627   53.9%  -1.75 to -0.80  missed
8192   255  0.005  2      0.218   0.12%  -1.10 to -0.15  met
256    16   0.01   0      0.427   0.12%  -0.55 to 0.40   met
256    255  0.01   2      0.574   53.9%  -1.75 to -0.80  missed
=====  ===  =====  =====  ======  =====  ==============  ======

The own peak and fraction come from the last block, so the period's drift does not
enter while the last block's tone lies within 1.5 bins of the sum's peak: at P = 16,
128 and 192 the errors equal those of P = 1, which are the drift within the last block.
At P = 255 the tone of the last block lies up to 1.75 bins from the sum's peak. The own
peak is then still taken at p + 1, its fraction exceeds 0.5, and the gain table, which
ends at \|d\| M/N = 0.5, leaves the amplitude 54% low. The measurement therefore holds
for a drift over the period of up to 1.9 bins (P = 192 at 0.01 bin a block), and does
not hold for 2.5 bins (P = 255).

The amplitude of a 1,000 LSB tone through the ``Detector`` class at P = 1 (the design
review, FU-4) is listed below.

=====  ======  ===========  =================  =================
N      SCALE   POWER_SHIFT  Amplitude, d = 0   Amplitude, d = 0.5
=====  ======  ===========  =================  =================
256    0xC0    0 and 8      1000.00            1000.21
256    0xFF    0 and 8      1002.05            1000.61
8192   0x1FC0  0 and 8      999.89             1000.11
8192   0x1FFF  0 and 8      1001.13            1001.09
=====  ======  ===========  =================  =================

Every case is within 0.21% of 1,000, and POWER_SHIFT changes no reading. The model
tests (``model/tests/test_measure.py``) hold the FU-1 cases (periods ending on partial
blocks of 6,020 and 4,096 of 8,192 samples, d = 0, 0.25 and 0.5), the FU-2 case at
P = 16 and the FU-4 cases to the bars, and plant three faults in copies of the
arithmetic: the phase correction's sign flipped (FU-1 phase 132 degrees off), M taken
as N (9.0 degrees and 52%) and one halving dropped from h (50%). Each fault breaks a
bar, as the tests require.

Carrier at the converter input
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The host turns a report of format 2 into the carrier's phase and amplitude at the
converter input with the report, the predict in force and the slot's tracking records.
The reference output sample i of second s (word 8) is centred on the subband sample
(frame) m = D i + 1 of second s, one frame later for the channelizer's delay (the
decimator section, time labels and delay), which is converter sample 128 D i of second s
counted from sample 0 at the 1PPS. A frame m of F or more (F = 1,562,500 frames a
second) is frame m - F of the next second. The host extends the second's low byte in
word 8 to the full second.

The NCO phase of the slot at that frame is taken from the last tracking record of the
slot at or before it, of any kind, with its phase phi_k (2^-48 cycle), frequency offset
o_f (2^-64 cycle per sample) and rate offset o_r (2^-72 cycle per sample squared), and
from the predict (F_p in 2^-64, R and A in 2^-72 cycle per sample, per sample squared
and cubed) that took effect at the epoch S of the last predict switch record at or
before it. That is the host's armed table, or the kept table stepped to S by the rule
of the lanes' section on the kept table. With n and n_k the frames from the first sample
of S (frame 1, the frame of the predict switch record) to the reference frame and to the
record, and
Q(n) = 2^8 n F_p + C(n, 2) R + C(n, 3) A,

  phi_mix = 2^-72 (2^24 phi_k + Q(n) - Q(n_k) + 2^8 (n - n_k) o_f
            + C(n - n_k, 2) o_r), modulo one cycle.

The carrier A_c cos(2 pi theta) at the converter then has, at converter sample 128 D i
of second s,

  theta = phase 2^-16 + phi_mix (cycles, modulo one).

The carrier's offset from the subband centre is nu = f_mix + rho, taken modulo one into
-0.5 to 0.5 cycle per subband sample, where
f_mix = 2^-72 (2^8 F_p + n R + C(n, 2) A + 2^8 o_f + (n - n_k) o_r) is the mix frequency
and rho = (b + c + f 2^-15) / (N D) the residual, b being the peak bin of word 3 taken
as signed, c the own offset of word 8 and f the own fraction of word 9. The amplitude
in converter LSB is

  A_c = (amplitude 2^-16) / (g_m g_c(nu) g_d(rho)),

with g_m = 0.999992 the mean magnitude of the NCO's table over 2^17, g_c(nu) =
\|sum h[j] exp(j 2 pi nu (j - 256)/128)\| / 2^15 over the 512 quantized prototype
coefficients h (303.87 at nu = 0, the channelizer section) and g_d(rho) the decimator's
magnitude response at rho (1 at D = 1, within 0.5 dB of 1 over the central 80%, the
decimator section). The formula holds for subbands 1 to 63. Subband 0 carries a real
signal and is not covered. The truncations of the lane's recursion (at most 7.2e-8
cycle a second) and the NCO's phase step (a 2^-12 cycle table, centred) add at most
0.05 degree.

The formula is ``carrier.converter_carrier(words, records, predicts, subband,
near_second)`` in ``model/olr/carrier.py``. Its inputs are listed below.

===============  ===================================================================
Input            Content
===============  ===================================================================
words            the twelve report words
records          the slot's tracking records as the type 2 packets carry them: kind,
                 full second, frame, phase, frequency offset, rate offset
predicts         {second: (phase, frequency, rate, acceleration)}, the slot's predict
                 that took effect at the epoch of that second, in the lane's formats
subband          the subband that the slot selects, 1 to 63
near_second      a full second within 128 of the report's
===============  ===================================================================

It returns the second, the converter sample within it, theta in cycles, A_c in
converter LSB and nu in cycles per subband sample. ``carrier.chain`` runs the bit-exact
chain for one slot (channelizer, dechirp lane, decimator and detector, with every
update posted to the lane as the top level does) from a converter tone, and
``model/tests/test_carrier.py`` applies the formula to its reports. A 60 LSB tone at
subband 10 + 0.2137, with a first predict 3.3 bins off and a switch at the third second
to a predict 1.6 bins off on the other side, is recovered within 0.055 degree and
0.057% at D = 1 (20 reports), 2 (6) and 4 (4), and within 0.045 degree with a Doppler
rate of 2.5e-8 cycle per subband sample squared in carrier and predicts, across two to
eighteen tracking updates and the predict switch. The test fails with the channelizer's
frame left out of m (79 degrees), with the records' offsets left out (171 degrees) and
with the predict's rate left out (15 degrees).


Verification
~~~~~~~~~~~~

The checks below were run with ``make test-detector`` on 94331b1 and again on a40adac,
with equal unit results. The SRAM testbench drives 20,000
pairs (one write and one read of a word written 64 pairs earlier) with random stalls on
both sides, through the board delays of ``sram_board.sv`` (4.2 ns out, 1.65 ns back,
the middle of the assumed ranges). The unit testbench (``tb_detector.sv``) runs
``detector_unit`` with ``FFT_LOG2_MAX = 8`` and both SRAM models behind their board
delays, drives 50 slots (0 to 24 and 39 to 63) at D = 2, which is 39.06 Msps, with both
lanes delivering a word in the same cycle, and stalls the report stream at random. The
stimulus comes from the model in a closed loop with an emulated lane that applies each
update at the start of block s + 2 plus 5 output samples, so every update is followed
by one straddling block. The testbench checks every update (value and that it arrived
before the block where the lane applies it), every report word, all 12,800 sums of
SRAM B at the end, the registers, and the DR-7 criteria on slots 0 and 63 (first and
last of the read order), which carry carriers 20.3 and 20.7 bins off.

==========================================  ===================================  ======
Check                                       Result                               State
==========================================  ===================================  ======
Lint, ``verilator -Wall``, L max 8 and 13   no warnings                          passes
FFT model against floating point (pytest)   error under 8 LSB, L = 8 to 13       passes
Detector model (pytest, 14 tests)           DR-7 criteria, rules, partial block  passes
Model gain and short rule on the old model  rate steps, posted short period      caught
DR-7 criteria with no lane (must fail)      criteria not met                     caught
SRAM, phase 6.5625 ns                       19,936 reads, 0 errors               passes
SRAM, phase 2.5 ns (must fail)              19,936 errors                        caught
FFT RTL against model, N = 256 to 8,192     4 blocks each, 0 errors              passes
FFT, scale 0x0F0F, saturating input         8,192 outputs, 0 errors              passes
FFT, corrupted expected word (must fail)    reported as a failure                caught
Unit, DR-7, P = 1                           8 updates, 584 reports, 0 errors     passes
Unit, DR-7, P = 2                           8 updates, 344 reports, 0 errors     passes
Unit, DR-7, P = 4                           6 updates, 246 reports, 0 errors     passes
Unit, D = 2,500, unclamped rate steps, P=2  8 updates, 344 reports, 0 errors     passes
Unit, invalid samples, P = 2                7 updates, 344 reports, 0 errors     passes
Unit, mem reset in mid-traffic, P = 4       148 reports after it, as the model   passes
Unit, dsp reset in mid-traffic, P = 2       settings kept, 148 reports, model    passes
Unit, settings reset by dsp (must fail)     settings lost, no report after it    caught
Unit, no restart on mem loss (must fail)    no report after the reset            caught
Unit, finish without gain (must fail)       4 updates differ, dr7_p1, rate_p2    caught
Unit, changed sum and rate (must fail)      both reported                        caught
==========================================  ===================================  ======

In each DR-7 run both carriers get exactly one step of more than 10 bins (20.31 and
20.70 bins) and the residual measured in their third period is under 0.2 bin. Every
second of the DR-7 stimulus ends in a partial block of 226 samples, which is read, so
the runs have more reports than before the partial block was read (488, 294 and 198
at P = 1, 2 and 4). The third-period residual is now up to 0.18 bin, against 0.04
before. At
D = 2,500 the rate step is not clamped (about 2 x 10^9 in 2^-72 cycle per sample
squared), so the rate division is compared bit for bit there, and the carriers drift
by 0.2 bin per block. The register checks cover the identity, refused lengths, periods,
shifts and masks (26 slots at D = 1 would be refused, 64 slots at D = 2 are), reads
back and the counters.

In the invalid case one sample of each carrier's second period has ``valid`` low. Both
periods are reported invalid and post no update, and the third periods pull the
carriers in (residual under 0.02 bin), as in the model.

The reset cases stop the stimulus at time step 2,100 (inside a block), reset one domain
for 20 of its cycles, read a register in the first cycle after the reset ends (BLOCK_MEMORY
ID after a mem reset, BLOCK_DETECTOR ID after a dsp reset) and resume with no register
write. After the dsp reset every setting must read back as written before it and the
counters must read 0. In both cases STATUS must read running 300 cycles later. The model
restarts the detector at the same time step (``--restart``). Reports and updates before
the reset must be a prefix of the model's, and every report, update and SRAM B sum after
it must equal the model's. Every report after the reset must also cover a period whose
first sample comes after it. The DR-7 criteria are not evaluated in these cases. With
the restart on a lost mem side removed from ``detector_unit``, the mem case fails (the
reader waits for read data that never comes and no report follows). With the settings
reset by a dsp reset, as before, the dsp case fails: CONTROL, PERIOD, both masks and
THRESHOLD read their defaults, no report follows and 12,793 of the 12,800 sums differ.

Two more reset cases at P = 1 and D = 2 run in ``sim-detector-dr7`` with the same
sequence. reset_mem_p1 resets mem at time step 1,600, inside the carriers' period of
block 1 of second 1, and reset_dsp_p1 resets dsp at time step 2,350, inside their
period of the 226-sample partial block. Every BLOCK_DETECTOR setting is now read back
after a mem reset too, with no host write.

The DR-7 partial block holds 226 of 256 samples, so the DR-7 cases have no short
period. ``sim-detector-short`` runs the two cases of ``tests/cases/detector/short.txt``,
the DR-7 case at P = 1, D = 4 and N = 256 with the simulation second cut to 1,151 or
1,152 outputs, so that its partial block holds 127 samples (short_127, one under N/2)
or 128 (short_128, exactly N/2). Besides the comparison with the model, the testbench
checks word 0 bit 8 of every report against the rule of the section on tracking update,
worked out from the report's start, its block count and the length of the second
alone, and requires short_127 to hold a short period that is valid and above threshold
and short_128 a posted period that holds the partial block.

The SRAM response FIFOs are filled by ``make sim-detector-sram-fill``, which runs both
``sram_channel`` instances behind the board delays at the capture phase in use. The
dsp side of SRAM A corner-turns two pages of 64 slots by 16 samples, and that of SRAM B
accumulates 40 blocks of 256 bins with the fenced neighbour reads and reads every bin
back at the end. Each side forms a read only while fewer than 16 are outstanding. Its
consumer stalls while 16 reads go out on consecutive cycles, holds the full FIFO for
400 cycles, then pops slowly and stalls at random to the end. While a FIFO is full no
read may be formed, its fill must equal the reads outstanding, ``response_overflow``
must stay low and writes must still pass, and every word must come out once, in order
and equal to the reference. ``make check-sram-read-bound`` elaborates the whole design
and fails unless the accumulator's in-flight entries, SRAM B's response FIFO and the
port's response depth are the same number in every ``detector_unit``. Outside CI,
``make sim-detector-read-monitor`` binds a monitor into both ports of the unit
testbench and counts the reads outstanding in the DR-7 case at P = 4.

The results of these cases are listed below. The detector cases ran on eb27dc5 (run
record of the detector over production seconds, section on short periods and resets at
P = 1) and the SRAM checks on eb27dc5 with the new testbench and check (run record of
the SRAM response FIFOs filled and the SRAM B read bound). The finishing step was
changed after these runs. On the changed finishing step (32ad263) every detector case
passes, reset_mem_p1 with REPORTS equal to the 516 reports sent (same record, section on
counts after a restart).

=========================================  ========================================  ======
Check                                      Result                                    State
=========================================  ========================================  ======
Unit, short_127, P = 1, D = 4              8 updates, 634 reports, 0 sums differ,    passes
                                           98 short periods, 2 of them valid and
                                           above threshold
Unit, short_128, P = 1, D = 4              10 updates, 634 reports, 0 sums differ,   passes
                                           no short period, 2 posted periods hold
                                           the partial block
Unit, short limit lowered (must fail)      98 reports refused by the rule check      caught
Unit, mem reset at step 1,600, P = 1       244 reports after it, 0 sums differ,      fails
                                           REPORTS reads 653 against 516 sent
Unit, dsp reset at step 2,350, P = 1       98 reports and 2 updates after it,        passes
                                           settings read back
SRAM A, response FIFO filled               16,384 reads compared, fill 16 of 16,     passes
                                           full 555 times, 400 writes while full,
                                           no overflow, 0 errors
SRAM B, response FIFO filled               10,318 reads compared, fill 16 of 16,     passes
                                           full 488 times, no overflow, 0 errors
SRAM fill, read limit 17 (must fail)       ``response_overflow`` set, reads late     caught
Read bound, elaborated design              16 in flight, 16 response words, equal    passes
Read bound, sizes differ (must fail)       MISMATCH at 32 entries or 8 words         caught
Read monitor, DR-7, P = 4 (outside CI)     SRAM A 16 outstanding, FIFO fill 16;      passes
                                           SRAM B 16 outstanding, fill 7
Read monitor, limit 15 (must fail)         SRAM A over the limit                     caught
=========================================  ========================================  ======

reset_mem_p1 fails on the REPORTS counter alone. Its mem reset came while a report was
being sent. The report was completed, as the section on restart requires, but the
finishing step left its reported pulse high for the rest of the restart, so REPORTS
counted 137 restart cycles as reports. UPDATES had the same fault. The finishing step
now ends both pulses at a restart, which applies to any restart that meets a report.
The short and reset cases were also run on spoiled model rules and planted faults,
which the record lists, and each failed.

The model tests of the rate gain and of the short period fail on the model before
them (equal rate steps, and a short period that posts). The unit built with the
finishing step before the gain and the short rule differs from the model in 4 of 8
updates in dr7_p1 and in rate_p2, from the third update of each carrier on. Outside
CI the D = 2,500 case of ``make sim-detector-seconds``, where every period is short,
also compares the short rule with the model.

Before the fix of the section on arithmetic the 0x0F0F case gave 116 of 8,192 outputs wrong. The
cause was a halved difference of MAX and MIN: rounding carried it to 65,536, which the
RTL wrapped to -65,536 and the model left out of range.

Outside CI, ``make sim-detector-seconds`` runs the unit testbench with
``FFT_LOG2_MAX = 13`` at N = 8,192 over production seconds at D = 1, 10, 100 and
2,500 (slots 0 and 63, P = 1, every report, update and SRAM B sum compared with the
model, OVERRUNS 0, DR-7 criteria not evaluated). The run record of the detector over
production seconds lists its results. The unit testbench also checks that
``block_frames`` reads N x D after the configuration.

Also outside CI, ``make sim-detector-change`` holds a report across a restart. It runs
the unit testbench with ``FFT_LOG2_MAX = 13`` on the DR-7 stimulus at P = 1 with a
second of 1,500 outputs, so that the page before the partial block is read in time at
N = 512 as well. The stimulus pauses at time step 1,600 while the partial block of
second 0 is reported, and ``report_ready`` is held low from the cycle in which word 8
of a report is taken, which leaves the four-word queue room for the first word of the
next report. 2,000 cycles later LENGTH_LOG2 is written from 8 to 9, or D changes from 2
to 4, and the stream is released 300 cycles after that. No stimulus follows a change of
D, because the model's samples are at the old D. Every report before the change must
equal the model's, word 1 of every report must give the length and D in force when its
period began, at least one report must be held through the change, and after a change
of length at least one must come from a later period. The target takes about 55 s, 44 s
of it in the build. Its results are listed below.

=========================================  =======================================  ======
Case                                       Result                                   State
=========================================  =======================================  ======
LENGTH_LOG2 8 to 9 with a report held      held report L = 8, D = 2, period 5,      passes
                                           second 0 index 1,280; 98 reports after
                                           it L = 9
D 2 to 4 with a report held                held report L = 8, D = 2, period 5,      passes
                                           second 0 index 1,280
Word 1 length from the register copy       held report L = 9                        caught
(must fail)
Word 1 D from ``decimation`` (must fail)   held report D = 4                        caught
=========================================  =======================================  ======

Not run: lost lane words and overruns, a comparison with the model after a change of D
or of the configuration while running, a restart from a settings write other than
LENGTH_LOG2 while a report is under way, a reset with P = 1 at a D other than 2, a
reset while an SRAM response FIFO is full, ``make test-detector`` as a whole on the
present finishing step, ``make sim-detector-seconds`` with the report rule check, the straddle cases
in the RTL beyond those the DR-7 stimulus contains (every update a straddling block),
and the four-state Icarus run (``fft_twiddle`` builds its
table with a constant function of an unpacked array, which Icarus refuses).


Deviations from the plan
~~~~~~~~~~~~~~~~~~~~~~~~

* Blocks follow the lanes' grid from sample 0 of every second, so the last block of
  every second is partial and is transformed with zeros for its missing samples.
* The update number is the tag of the measured blocks, as the lanes apply it, not a
  detector sequence number.
* The largest rate step of ``update_t`` (40 bits, 2^-33 cycle per sample squared) moves
  a carrier by D^2 / 128 bin per block at N = 8,192 and by 2^-15 bin per block at
  N = 256 and D = 2, so the rate part of the loop cannot be seen in the simulation
  build. The DR-7 testbench carriers drift by 2^-16 bin per block.
* A period's last block writes X in place of its sums, not beside them (the section on
  power and sums), so SRAM B stays at two accesses per bin. The lower half then holds
  the sums of the period's earlier blocks, and the two neighbour sums are formed in the
  finishing step.


Weaknesses
~~~~~~~~~~

* The field upgrade adds 2,615 TRELLIS_COMB to the unit against the 1,859 allowed (the
  section on resources and timing). The measurement unit alone is about 1,830.
* The proofs of ``make formal-detector`` compare the accumulator with its 32ad263
  version, which writes no X, so that proof no longer holds and was not run.

* The detector uses far more logic than its budget (the section on resources and timing).
* Neither clock meets its out-of-context target in the whole unit (the section on
  resources and timing). The mem clock also misses 177 MHz on three of four seeds
  for the two controllers alone, at 156.5 to 179.7 MHz, limited by the route between
  the access queues' push and their flags.
* The output delay of the I/O registers and the pad-to-register delay are assumed, not
  reported by nextpnr, so the SRAM margins of the section on timing budget have no routed figure.
* The timing budget rests on assumed figures, and the SRAM model and board delays in
  simulation use their middle values only.
* An update that the lane discards because a switch came first still looks applied to
  the detector when the switch moved the tag by exactly one, and the next rate estimate
  is then wrong for one period.
* After posting an update the slot waits for a block with another tag. The lanes either
  apply an update or have already moved the tag, so the wait ends; an update lost on the
  way without a tag change would stop the slot until the next restart.
* Missing samples in the middle of a block are detected only through the page's lost
  flag (queue overflow or dropped word), not per slot.
* The report of a period below threshold carries the position of the largest noise bin,
  and the phase and amplitude of that bin.
* A carrier that appears part-way through a period is measured with a widened peak, and
  the loop overshoots for a few periods (the section on pull-in).
* The twiddle tables are not accepted by Icarus, so no four-state run covers the FFT.
* A partial block has a wider peak than a full one. A period whose partial block holds
  N/2 samples or more still measures a biased fraction and posts it. At D = 2,500 and
  N = 8,192 every block is partial (625 samples), so every period is short and the loop
  posts nothing. No rule refuses N above S.
* The rate gain of a quarter makes a change of Doppler rate take several periods to
  follow. No case has a carrier with an acceleration left over after its predict.
* The short rule is compared with the RTL in CI at P = 1, D = 4 and N = 256 only
  (short_127 and short_128), and outside CI at D = 2,500 by
  ``make sim-detector-seconds``.
* SRAM A's limit of 16 reads in flight is a counter bit in the unit, not a parameter,
  so the read bound check does not tie it to the response FIFO's depth.
* The unit never fills SRAM B's response FIFO, because the accumulator pops its words
  as they arrive (at most 7 words in the read monitor run). Only the fill testbench,
  with a consumer of its own, fills it. No reset falls inside a full FIFO, and the fill
  testbench uses the middle board delays only.
* In CI, reset_mem_p1 is the only case that meets a report with a restart, and its
  report is left out of the checks. Outside CI the change cases of ``make
  sim-detector-change`` hold one and check every word of it.
* The page before a partial block must be read within the partial block, which fails
  above 35 slots at D = 10 with N = 8,192. The partial block is then lost (OVERRUNS).
  The model reads every page, and no testbench case reaches this.
* After a gap the writer advances the time base by one block, so the first rate after
  a lost stretch is wrong.
* The detector does not check that the lanes follow ``block_frames``.
