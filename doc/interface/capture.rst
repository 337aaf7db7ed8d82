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

Every input passes a DELAYF of 128 taps before its gearbox. At configuration every tap
count is 50, which delays data, frame and 1PPS by a quarter of the pair clock period at the nominal
25 ps tap, so the edge clock samples each bit in its middle. The host can trim each input
through the registers below.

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
acknowledged in the third cycle after its strobe, because the request is registered once
by each converter's registers and the read word once more there before the response.

==============  ========  ===  ====================================================
Offset          Name      R/W  Contents
==============  ========  ===  ====================================================
0x000 + 8k + i  TRIM      RW   [6:0] DELAYF target taps of input i (data pair
                               0 to 3, frame 4, 1PPS 5), 50 at configuration;
                               read: [14:8] taps now set, [31] still moving.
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
9      marginal    sticky, an edge fell one sample from the counted epoch
10     mismatch    sticky, an edge fell more than one sample from it
11     refused     sticky, an epoch word arrived outside the join window
20:16  level       FIFO level now, in words
28:24  reference   FIFO level taken at release
=====  ==========  ===============================================================

Writing ones to bits 11 to 8 of STATUS clears them. A new sample offset or decision
boundary is used from the next 1PPS edge. If it moves that edge's epoch from the counted
one, by one sample or more, the channel is dropped before the old epoch is delivered and
realigns at the edge after it. A write that leaves the epoch in place does not disturb a
running channel.

A written trim is stepped one tap every four chan cycles until its taps reach the target,
and the first step follows the write strobe by six cycles. A change of 40 taps therefore
ends 162 cycles after the write, and one over the whole range of 127 taps ends after
about 5.1 us. Only one input is stepped at a time. Inputs written while another one is
being stepped wait until it is done and are then taken lowest number first.

The arrival cycle is the number of chan cycles by which the channel's epoch word followed
the first epoch word of its group, or, for a join, the number of cycles by which it led the
common epoch. Both levels count the words in the capture FIFO, which for a running channel
are all the words behind the head register.

Requests that meet
------------------

A register write and an internal update of the same field in one cycle resolve as follows.
A W1C write and a new sticky event in the same cycle leave the bit set. A COUNTERS write
and a counted event in the same cycle clear the counter, and the event is not counted. A
TRIM write while that input is being stepped lets the step finish and then steps towards
the new target.

Resets
------

TRIM targets and ALIGN keep the values the host wrote through a chan reset and through a
capture domain reset, and they read back unchanged in the first cycle after either. They
have no reset and take the values above when the device is configured. A request while
chan is in reset is not acknowledged and changes nothing. STATUS, ARRIVAL, COUNTERS,
RELEASE and SECOND describe state and are cleared by a chan reset.

A chan reset reloads every DELAYF with 50 taps. From the cycle after the release the
stepper visits the inputs once, lowest first, and steps each one back to its target as
after a write. A visit takes 3 cycles and each tap 4 more, so the last MOVE rise follows
the release by 3v + 4m cycles, where v is the number of inputs (6k + i) below the last one
that moves and m the number of taps stepped in all. With every target at 50 the stepper is
idle again 72 cycles after the release. Until an input is back on its target, its TRIM
read shows the taps now set and bit 31. A TRIM write in that time is stepped in its turn,
lowest pending input first. A capture domain reset does not touch the taps.
