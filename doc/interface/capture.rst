Converter capture
=================

Each of the four converters connects through a pair clock, four data pairs, a frame pair
and its own 1PPS ball. The capture unit hands the channelizers one word of two samples per
converter and chan cycle, and it answers register block 4 (``BLOCK_CAPTURE``) in the chan
domain. Its behaviour is specified in the capture section of the specification.

Converter pins
--------------

The project defines the converter pin protocol below. Data and frame change on both edges
of the pair clock and are edge aligned with it at the balls, so each bit is 2.5 ns long
and a sample takes one pair clock period.

=============  ========  ================================================================
Signal         Standard  Meaning
=============  ========  ================================================================
``adc_clk``    LVDS      200 MHz pair clock on a PCLK ball, one rising edge per sample
``adc_data``   LVDS      pair j carries bit 2j+1 after the rising edge and bit 2j after
                         the falling edge of each sample, MSB first
``adc_frame``  LVDS      high for both bit times of every even sample of the converter's
                         own frame divider, low for odd samples
``adc_pps``    LVCMOS25  1PPS, rising edge at the start of each second, high for at least
                         10 ns. A pulse shorter than 5 ns is ignored.
=============  ========  ================================================================

Samples are eight-bit two's complement. The phase of the frame divider is arbitrary and
may change after every loss of the pair clock. Only the P side of each pair is a port of
the design, and the constraints set a differential receiver with 100 ohm termination on
it. Converter k uses ``adc_clk[k]``, ``adc_data[4k+3:4k]``, ``adc_frame[k]`` and
``adc_pps[k]``.

Every input passes a DELAYF of 128 taps before its gearbox. After configuration and after
every capture domain reset, the unit sweeps the frame pair's DELAYF, finds the eye of the
frame pattern and sets the frame and data pairs to its centre, each plus the host's offset.
The 1PPS input is set to 50 taps plus its offset, a quarter of the pair clock period at the
nominal 25 ps tap. The search is described in the capture section of the specification.

Channelizer input
-----------------

The unit delivers one ``chan_in_t`` per converter on every chan cycle, with the fields
listed below.

===============  ====  ==================================================================
Field            Bits  Meaning
===============  ====  ==================================================================
``sample0``      8     earlier converter sample
``sample1``      8     later converter sample
``frame_start``  1     first word of a 64-word frame, every 64 cycles
``epoch``        1     with ``frame_start``, frame 0 of a second, ``sample0`` is sample 0
``valid``        1     both samples are good; zero samples when low
===============  ====  ==================================================================

``frame_start`` and ``epoch`` are common to all four converters and come every 64 cycles
also when no converter is valid. The frame count restarts when the channels are released
after a loss of all of them, so one frame before that release is short. ``chan_second``
gives the second number of the word in ``chan_in`` and changes with ``epoch``.
``channel_lost[k]`` is high while converter k is not delivering valid words.

Registers
---------

The capture block holds the registers below, at word offsets within block 4. Channel k is
converter k. R is read-only, RW read and write, W1C clears the bits written as one, and
WC clears on any write. An access to an offset not listed, a write to a read-only register
and a trim of a missing input return an error and change nothing. Every access is
acknowledged in the fourth cycle after its strobe, because a copy of the request is
registered by each converter's registers before any decode, the decoded request and the
read word are registered once more there, and then the response.

==============  ========  ===  ====================================================
Offset          Name      R/W  Contents
==============  ========  ===  ====================================================
0x000 + 8k + i  TRIM      RW   [6:0] offset of input i in DELAYF taps, two's
                               complement (data pair 0 to 3, frame 4, 1PPS 5),
                               0 at configuration; read: [14:8] taps set,
                               [31] search or steps in progress.
                               i = 6, 7: error
0x020 + k       ALIGN     RW   [7:0] sample offset, [8] decision boundary, both 0
                               at configuration
0x030 + k       STATUS    R,   see the next table
                          W1C
0x040 + k       ARRIVAL   R    [7:0] arrival cycle, [20:16] FIFO level now,
                               [28:24] FIFO level taken at release
0x050 + k       COUNTERS  R,   [15:0] losses, [31:16] refused joins, saturating
                          WC
0x060           RELEASE   R    [0] channels released, [1] second known, [2] time of
                               day known, [3] time of day changed within a quarter
                               second
0x061           SECOND    R    second number of the current chan frame
0x070 + k       TRAIN     R,   read: [6:0] centre taps, [14:8] eye width in taps,
                          W    [16] eye found, [17] eye between two edges, [18]
                               search or steps in progress; write: [0] = 1
                               searches the eye again
==============  ========  ===  ====================================================

The status word of each channel holds the fields below.

=====  ==========  ===============================================================
Bits   Name        Meaning
=====  ==========  ===============================================================
0      aligned     frame pair in lock, bit alignment fixed
1      running     delivering valid words on the common count
2      joined      last started by a join rather than a group release
3      capture up  capture domain out of reset
5:4    1PPS phase  first 2.5 ns sampling instant after the last 1PPS edge, in the
                   aligned word
7:6    1PPS check  last edge: 0 epoch taken, 1 agrees with the count, 2 one sample
                   off (marginal), 3 further off or moved by a new offset or
                   boundary (channel dropped to seek)
8      lost        sticky, the channel was lost
9      marginal    sticky, an edge fell one sample from the counted epoch with
                   the offset and boundary unchanged
10     mismatch    sticky, an edge fell more than one sample from it, or was
                   moved from it by a new offset or boundary, whatever the
                   distance
11     refused     sticky, an epoch word arrived outside the join window
20:16  level       FIFO level now, in words
28:24  reference   FIFO level taken at release
=====  ==========  ===============================================================

Writing ones to bits 11 to 8 of STATUS clears them. A new sample offset or decision
boundary is used from the next 1PPS edge. If it moves that edge's epoch from the counted
one, by one sample or more, the channel is dropped before the old epoch is delivered and
realigns at the edge after it. A write that leaves the epoch in place does not disturb a
running channel.

A written offset reaches the capture domain through its configuration FIFO and is applied
when no search is running. Every input off its new tap count moves one tap every five
capture cycles, all inputs of the converter together, so a change of n taps is set within
5n + 20 chan cycles of the acknowledge. A step can corrupt a bit near it, which drops the
frame lock and realigns the channel at the next 1PPS. The taps set and bit 31 are copied
into chan when the capture domain is idle, so a read during a search or a step shows the
previous taps with bit 31 set. Bit 31 also reads 1 while the capture domain is down.

A TRAIN write with bit 0 set holds that converter's lane in reset, sweeps its frame pair
again and sets every input as after a clock loss. The channel is lost meanwhile and joins
at the first 1PPS after the search ends. When no eye is found, bit 16 reads 0 and every
pair is set to 50 taps plus its offset.

The arrival cycle is the number of chan cycles by which the channel's epoch word followed
the first epoch word of its group, or, for a join, the number of cycles by which it led the
common epoch. Both levels count the words in the capture FIFO, which for a running channel
are all the words behind the head register.

Requests that meet
------------------

A register write and an internal update of the same field in one cycle resolve as follows.
A W1C write and a new sticky event in the same cycle leave the bit set. A COUNTERS write
and a counted event in the same cycle clear the counter, and the event is not counted. A
TRIM write during a search or a step is applied once it is over. A TRAIN request during a
search starts the search again.

Resets
------

TRIM offsets and ALIGN keep the values the host wrote through a chan reset and through a
capture domain reset, and they read back unchanged in the first cycle after either. They
have no reset and take the values above when the device is configured. A request while
chan is in reset is not acknowledged and changes nothing. STATUS, ARRIVAL, COUNTERS,
RELEASE, SECOND and TRAIN describe state and are cleared by a chan reset.

A chan reset does not touch the taps. Until chan has copied the search result again, a few
cycles after its reset, TRIM and TRAIN read bit 31 and bit 18 set. A capture domain reset
searches that converter's eye again and then applies the kept offsets.
