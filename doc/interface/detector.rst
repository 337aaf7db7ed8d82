Detector and SRAM interfaces
============================

The detector reports each finished accumulation period on the report stream
(``report_word_t``) and posts tracking updates to the lanes (``update_t``). Its registers
are in BLOCK_DETECTOR (dsp domain) and those of the SRAM controllers in BLOCK_MEMORY (mem
domain). The detector reads ``dec`` from both decimator lanes and ``decimation`` (D), and
gives the lanes the block length in force (``block_frames``). It runs at the D on
``decimation`` and writes only the words whose own D (the ``decimation`` field of
``dec_word_t``) equals it, so the last instants of the old D that the decimator
delivers after a change of D are dropped.


Block length
------------

The ports that set the block grid are listed below. Both are in the dsp domain.

=====================  =========  =====  ===========================================
Port                   Direction  Width  Function
=====================  =========  =====  ===========================================
``frames_per_second``  in         24     subband samples in a second, F (a constant,
                                         1,562,500 in production)
``block_frames``       out        25     N x D, the block length in subband samples
=====================  =========  =====  ===========================================

``block_frames`` is registered and follows LENGTH_LOG2 and ``decimation`` one dsp cycle
after either changes. Both changes restart the detector, which then waits for the next
block boundary. The lanes take their block length from ``block_frames``, so updates are
applied on the grid of the detector's blocks. The lanes refuse a write to BLOCK_LANE
BLOCK_FRAMES with ``error``, and the register reads back ``block_frames``. The detector
refuses no LENGTH_LOG2 value because of the lanes, and a change of D is never refused.


Detection report
----------------

One report is sent for every finished period, in the order in which the periods end
(slot order within a page). A period ended by a dropped block (DROPPED) is not reported,
and its period number is not used again. A report of format 2 is twelve 32-bit words, word 0 first,
with ``last`` on word 11. The format in word 0 gives the length (format 1, the report of
release 1.0, had eight words, which are words 0 to 7 below). The stream waits while
``report_ready`` is low. The words are listed below.

====  =====  ====================================================================
Word  Bits   Field
====  =====  ====================================================================
0     31:24  format, 2
0     21:16  slot
0     15:12  tag carried by the period's blocks
0     11     invalid: a block of the period was invalid, incomplete or lost
0     10     update posted for this period
0     9      peak below threshold
0     8      short: the period holds a partial block of fewer than N/2 samples (no update)
0     7:0    blocks summed, P
1     31:16  period number of the slot, from 0 after a reset or a restart
1     15:12  FFT length, log2
1     11:0   decimation D of the period's samples
2     31:24  second (modulo 256) of the first sample of the period
2     20:0   output sample index within that second of the first sample
3     31:16  interpolated fraction, signed, 1/256 bin (0 when below threshold)
3     12:0   peak bin, 0 to N - 1, in FFT order (bins N/2 and above are negative)
4     3:0    peak sum, bits 35:32
5     31:0   peak sum, bits 31:0
6     3:0    noise estimate (sum over all bins divided by N), bits 35:32
7     31:0   noise estimate, bits 31:0
8     31:24  second (modulo 256) of the first sample of the period's last block
8     22:21  own peak offset c of the last block against the peak bin, -1 to +1,
             two's complement
8     20:0   output sample index within that second of that sample
9     31:16  carrier phase at that sample, 2^-16 cycle
9     15:0   own fraction of the last block, signed, 2^-15 bin
10    31:0   carrier amplitude, bits 63:32
11    31:0   carrier amplitude, bits 31:0, in 2^-16 of the lane output LSB
====  =====  ====================================================================

Unused bits are zero. The measured residual is r = b + f / 256 bins, where b is the peak
bin taken as signed and f the fraction. A report whose word 0 bit 9 is set carries the
position of the largest noise bin, which has no meaning.

Words 8 to 11 describe the carrier in the period's last block alone, measured from that
block's complex spectrum at bins p - 2 to p + 2, p being the peak bin of word 3. The last
block's own peak is bin p + c, and its carrier lies at p + c + f8 / 32,768 bins, f8 being
the own fraction. The phase is the carrier's phase at the sample of word 8 relative to
the mix in force in the slot at that sample, and the amplitude is the carrier's
amplitude in units of the lane output sample (the detector section of the
specification, carrier measurement). Both are computed also below threshold and for
invalid periods, from the largest bin, and then carry no meaning.


Detection report, format 2
--------------------------

The detector of release 2.0 sends reports of format 2. Such a report is twelve words
with ``last`` on word 11. Words 0 to 7 are those of format 1, with 2 in word 0 bits 31:24,
and words 8 to 11 carry the carrier measured in the last block of the period (the
detector section of the specification, carrier phase and amplitude). The host tells the
two formats apart by word 0 bits 31:24, 1 or 2, and a report datagram holds 8 or 12
words accordingly. The new words are listed below.

====  =====  ====================================================================
Word  Bits   Field
====  =====  ====================================================================
8     31:24  second (modulo 256) of the reference sample, the first output sample of
             the period's last block
8     22:21  own peak offset c from the peak bin of word 3, two's complement, -1 to +1
8     20:0   output sample index of the reference sample within its second
9     31:16  carrier phase at the reference sample, 2^-16 cycle, relative to the mix
             in force in the slot at that sample (predict and loop offsets)
9     15:0   own fraction, signed, 2^-15 bin, so the tone lies at bin p + c + fraction
             of the last block, p being the peak bin of word 3
10    31:0   carrier amplitude, bits 63:32, unsigned, 2^-16 LSB of the lane output
11    31:0   carrier amplitude, bits 31:0
====  =====  ====================================================================

Word 8 bit 23 is zero. When the period's last block is the partial block of a second,
the reference sample is the first sample of that partial block. A report whose word 0
bit 9 is set carries the phase and amplitude of the largest bin of its last block,
which have no meaning as a carrier. The specification gives the host's formula from
these words, the predict in force and the slot's tracking records to the carrier's
phase and amplitude at the converter input (the detector section, carrier at the
converter input).


Tracking update
---------------

An update is posted for a period that is valid, above threshold, not short and with
CONTROL bit 1 set. Its fields are listed below.

=========  ====  ================================================================
Field      Bits  Content
=========  ====  ================================================================
stb        1     an update is offered, held until ``update_ready``
slot       6     slot of the period
number     4     tag carried by the period's blocks (the lane applies the update
                 only if this equals the slot's tag, then increments the tag)
freq_step  48    frequency step, 2^-48 cycle per subband sample at 1.5625 Msps,
                 two's complement
rate_step  40    rate step, 2^-72 cycle per subband sample squared, two's
                 complement
=========  ====  ================================================================

``update.stb`` is held until ``update_ready``. A restart discards an update that has not
been taken.


BLOCK_DETECTOR registers
------------------------

The registers are listed below. Every access is acknowledged four dsp cycles after
``stb``. A write that breaks a rule in the last column, a write to a read-only register
and an access to any other address are answered with ``error`` and change nothing.

=======  ===========  ====  ==========  =============================================
Address  Name         Mode  Default     Function and rule
=======  ===========  ====  ==========  =============================================
0x000    ID           R     0x44455431
0x001    CONTROL      RW    0           bit 0 enable, bit 1 post updates
0x002    LENGTH_LOG2  RW    FFT max     FFT length L, 8 to ``FFT_LOG2_MAX``
0x003    PERIOD       RW    1           blocks per period P, 1 to 255
0x004    MASK_LOW     RW    0           slots 0 to 31 enabled
0x005    MASK_HIGH    RW    0           slots 32 to 63; a write to either half keeps
                                        5 x (enabled slots of the whole mask)
                                        <= 128 x D, the 40 Msps limit
0x006    THRESHOLD    RW    0x0800      peak to noise ratio in 1/256, set for P
0x007    SCALE        RW    0x1FFF      bit e halves the FFT stage of span 2^e
0x008    POWER_SHIFT  RW    0           right shift of the power, 0 to 15
0x010    STATUS       R                 bit 0 mask too large for the present D,
                                        bit 1 running (restart finished)
0x011    UPDATES      R     0           updates posted
0x012    REPORTS      R     0           reports sent
0x013    DROPPED      R     0           blocks dropped for a tag change inside them
0x014    OVERRUNS     R     0           blocks lost because the reader was still busy
=======  ===========  ====  ==========  =============================================

A write to CONTROL, THRESHOLD or SCALE ignores the bits above the field
([1:0], [15:0] and [12:0]), and those bits read as zero. The rules of LENGTH_LOG2, PERIOD
and POWER_SHIFT apply to the whole written word.

An accepted write to 0x001 to 0x008 restarts the detector, also when it writes the
value already held. Work in flight is discarded, every period and the loop state of
every slot are cleared, and the writer begins at the next block boundary. A new D
restarts it in the same way. While STATUS bit 0 is set the detector writes no samples.

The registers 0x001 to 0x008 take their defaults when the device is configured and
have no reset. A dsp or a mem reset keeps them, and a read in the first cycle after
either reset returns the value written before it. Both resets restart the detector, and
STATUS bit 1 is set again 128 dsp cycles after both SRAM controllers are up, with no
host access. The counters 0x011 to 0x014 are cleared by a dsp reset only. A request
presented while dsp is in reset gets no acknowledge and changes nothing.


Requests that meet
------------------

The outcomes where a host write, a restart and the detector's own work meet are listed
below.

==============================================  ==============================================
Case                                            Outcome
==============================================  ==============================================
MASK_LOW and MASK_HIGH written in turn          each write is checked alone, with the other
                                                half as it stands, so a change that moves
                                                slots between the halves is accepted only
                                                when the half that loses slots is written
                                                first
Mask write and a change of D in one check       the write is checked against the D in force
                                                in the cycle of its decision. A D that
                                                changes later sets STATUS bit 0
Restart while a report is being queued          the report is completed, so the report stream
                                                stays framed, and the restart follows it
Restart after an update is posted               the lanes take the update in the cycle after
                                                it is posted, so it is applied at the slot's
                                                next block boundary if its number still
                                                equals the slot's tag
==============================================  ==============================================


SRAM access order
-----------------

Each SRAM has one client, and the host reaches neither. SRAM A carries the corner turn,
a stream of pairs that each hold a write from the writer, a read for the reader or both.
SRAM B carries the accumulation, in which a pair writes a returned sum and reads the
next bin, and the reads of the finishing step. In a period's last block a pair writes
the bin's complex output X to the upper half at {1, slot, bin} in place of the sum, so the
lower half keeps the sums of the period's earlier blocks. The controller splits the
pairs into an eight-entry write queue and an eight-entry read queue and issues runs of
up to eight accesses in one direction, with one idle cycle at each turn. Writes leave
in the order handed over, as do reads, but at the pins a read can come before up to
eight writes that were handed over ahead of it.

The first read of a finishing step carries a fence and is issued only after the write of
every earlier pair, so it and every later read return the words that the last block and
the blocks before it wrote. Two accesses to one
accumulator are at least one block (256 bins) apart, and the reader of SRAM A never
reads the page that the writer is filling, so the reordering changes no value that is
read.


SRAM pins
---------

Each SRAM is a 1M x 36 pipelined synchronous SRAM without turnaround cycles, run at
133.33 MHz. OE, CEN, the byte writes, ZZ and MODE are strapped on the board. The ports of
SRAM A (``sram_a_*``) and SRAM B (``sram_b_*``) are listed below, where edge n is the SRAM
clock edge that samples the address.

=================  =========  =========================================================
Port               Direction  Use
=================  =========  =========================================================
``sram_x_clk``     out        forwarded clock, rising at 135 degrees of ``mem_clk``,
                              0.9375 ns before its falling edge
``sram_x_addr``    out        20-bit word address, sampled at edge n
``sram_x_ce_n``    out        low for an access at edge n, high through a mem reset
``sram_x_we_n``    out        low for a write at edge n, high through a mem reset
``sram_x_adv``     out        ADV/LD, held low, so every access loads its address
``sram_x_dq``      inout      read data driven by the SRAM after edge n + 1 and taken at
                              edge n + 2, write data driven by the device between edges
                              n + 1 and n + 2. The device takes read data on the third
                              ``mem_clk`` edge after the address leaves, which the board
                              and I/O delays of the timing budget place inside the
                              SRAM's output window
=================  =========  =========================================================

The timing budget of these pins is in the detector section of the specification
(SRAM controllers, Timing budget).


BLOCK_MEMORY registers
----------------------

The registers are listed below. All are read-only and cleared by a mem reset. An access
is acknowledged two mem cycles after ``stb``, because the address is decoded into a
register first. A write, and an access to any other address, is answered with ``error``.
A read returns the status and counters as they stood in the cycle of ``stb``.

=======  ========  ============================================
Address  Name      Function
=======  ========  ============================================
0x000    ID        0x4D454D31
0x001    STATUS    bit 0 SRAM A response overflow, bit 1 SRAM B
0x002    A_WRITES  writes issued to SRAM A
0x003    A_READS   reads issued to SRAM A
0x004    B_WRITES  writes issued to SRAM B
0x005    B_READS   reads issued to SRAM B
=======  ========  ============================================
