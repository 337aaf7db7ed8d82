Datasheet testbenches of the capture and the MAC
------------------------------------------------

The capture unit and the network unit's MAC and control path have a second pair of
Verilator testbenches, written from their datasheet sections and interface documents
alone. Each drives the unit's pins with its own stimulus and derives every expected
value from the documented rules. ``make test-spec-capture`` builds the capture testbench
and runs its thirteen cases side by side. ``make test-spec-mac`` generates the command file,
runs the network unit and checks the log. Together the two targets take about two
minutes, most of it in the Verilator builds. ``make spec-selfcheck2`` runs both checkers
once more against a corrupted expectation, which must fail. The results below are from
these targets.

Capture
~~~~~~~

The testbench (``tb/spec_capture/spec_capture_tb.sv``) builds the unit with a second of
3,840 samples, so a second lasts 19.2 us and holds 30 frames. Each converter driver sends
its own sample sequence at the bit level, pair j carrying bit 2j+1 after the rising and
bit 2j after the falling edge, with the frame pair high for the even samples of its own
divider. The divider restarts with a chosen or random parity after every stop of the
clock. The driver reads its 1PPS ball at the sampling instants 1.25 ns and 3.75 ns into
each sample, takes p as the first instant at which the ball is high, and records the
expected sample 0 of that second as floor((p + 2 - B) / 2) + O with the offset and
boundary last written. The chan clock is locked to the converters at a fixed phase. The
time of day counts each edge three ctrl cycles after it.

On every chan cycle the checker compares every valid word with the two expected samples
of its converter, sets the expected index at each epoch from the edge of that second, and
requires that a channel becomes valid only on an epoch, that invalid words carry zero
samples with ``channel_lost`` high, that ``frame_start`` and ``epoch`` are common to all
four channels and come every 64 and 1,920 cycles while a channel runs, and that
``chan_second`` at each epoch is the second of that edge. Register accesses must be
acknowledged in the fourth cycle after their strobe. The cases and their results are listed
below.

===============  ==================================================================  ======
Case             Checks                                                              Result
===============  ==================================================================  ======
phases           16 trials. All four converters stopped and restarted with skews of  pass
                 0 to 3 ns and random or chosen frame parity, the 1PPS moved over
                 the four 2.5 ns phases of the aligned word (every phase seen on
                 every converter). All four channels released on the edge after
                 each restart, on the documented sample, no loss in the next
                 second.
pps_width        As phases, 8 trials, with the 1PPS high for 11 ns, which the pin    pass
                 protocol allows. Every channel edge is taken at every phase (3 of
                 32 were taken before the edge rule was changed).
loss             Converter 0 stopped and restarted four times with each frame        pass
                 parity twice, twice with its capture reset request held during the
                 stop. It rejoins on the documented sample at the next edge, with
                 one loss each time, and the others are never lost.
dead             Converter 3 dead while the others release, then joining. Converter  pass
                 1 dropped and rejoining. A chan reset with converter 3 dead again,
                 the three others released, converter 3 joining later.
offset           Converter 2 runs 3,200 ppm fast for half a second. Exactly one      pass
                 loss, reported in STATUS (lost, not running) and COUNTERS, the
                 others run on, and it rejoins at the next edge without any
                 register access, with the joined bit set.
align            Offsets of 0 to 4 samples with both boundaries on edges between     pass
                 instants 2n - 1 and 2n, read back and released on the documented
                 sample. STATUS fields (aligned, running, joined, up, 1PPS check,
                 1PPS phase), ARRIVAL levels within one word of the release level,
                 RELEASE and SECOND. An offset change while running drops the
                 channel at the next edge (check 3, mismatch, lost) and it rejoins
                 at the one after. W1C and WC. An offset of 40 refused as a join
                 every second, counted, and rejoining two edges after it is set
                 back. Unknown offsets, read-only writes and missing trims refused.
                 Trims stepping to their target and to a new target set in
                 mid-step. The misses first found are listed below; each was fixed
                 in the RTL and the case passes.
resets           A capture domain reset alone in traffic with a channel offset of    pass
                 2, an access in the first chan cycle after it ends, the channel
                 rejoining with its offset kept and the others not lost. A chan
                 reset alone with an access in its first cycle (ALIGN reads the
                 value last written), all four released at the next edge on the
                 kept offsets and the second reloaded. A ctrl reset alone, no
                 loss and the second counting on.
release_lone     A lone channel released 5 cycles after its epoch word reached the   pass
                 head register.
release_pair     Epoch words in cycles 0 and 3, both released in cycle 7.            pass
release_late     Words in cycles 0, 3 and 4: the word of cycle 4 discarded, its      pass
                 channel joining at the next edge 3 cycles ahead of the epoch.
release_refused  Words in cycles 0 and 4: the late channel a cycle ahead of every    pass
                 later epoch, outside the join window, refused and counted.
join_after_loss  A join in the cycle after the last running channel is lost keeps    pass
                 the count: popped on the old common epoch, joined bit set.
join_later       A join two cycles after the last loss meets the stopped count and   pass
                 goes back to waiting, no sample on the old count.
===============  ==================================================================  ======

The six release cases log the arrival, pop and loss cycles at each channel's head
register (run record spec-capture, on 67cc962, e83e64b, b8f42b7 and a03f0bd), and
``make spec-capture-spoiled`` moves every one of their expectations by one and must see
every check fail. join_after_loss first expected the join to go back to waiting, failed,
and was changed when the release section was made to state the cycle.

The capture misses first found are listed below with their reasons. Each was fixed in
the capture unit: the edge rule now takes a 1PPS high for more than 7.5 ns at every
phase, a changed offset drops and realigns the channel at the next edge, and the trim
stepper moves one tap every four chan cycles.

===================  ==========================================================================
Check                Reason
===================  ==========================================================================
pps_width            The pin protocol allows a 1PPS high for one word (10 ns), while the
                     datasheet takes an edge only when the next aligned word is high
                     throughout, which needs up to 20 ns. Either the pin protocol or the
                     edge rule must change.
offset_change_epoch  After the offset of a running channel is raised from 3 to 40, the
                     channel stays valid on the counted epoch of the next edge with the old
                     sample 0 and is dropped later in that second. The interface document
                     says the new offset is used from the next edge. A lowered offset
                     (2 to 0) drops the channel before the epoch, as documented.
trim_rate            40 taps took 2,112 chan cycles (53 a tap) against the documented one
                     tap every four cycles. The documented 0.5 ms for a whole range agrees
                     with neither figure.
===================  ==========================================================================

MAC and UDP control
~~~~~~~~~~~~~~~~~~~

The testbench (``tb/spec_mac/spec_mac_tb.sv``) runs the network unit with its I/O cell
models, QUIET_CYCLES of 3,000 and the PHY receive clock 125 ppm fast of the local
oscillator. A PHY model sends each host frame with seven preamble bytes and the start
delimiter, one byte a cycle, the data centred on both edges and the in-band status (link
up, 1000 Mb/s, full duplex) between frames. A monitor collects every transmitted frame
on both edges of ``rgmii_txc`` with the number of idle byte times before it. A register
target model sits behind ``bus_req``: blocks NETWORK and FLASH go to the unit's own
register port, every other block is a scratch memory, 0x5FFF answers with an error and
0x5FFE never answers. Every bus access is logged.

``tb/spec_mac/mac_cases.py`` builds the frames from the network interface document,
writes the command file and checks the log segment of each step. Every frame from the
device must start with 0x55 seven times and 0xD5, carry no TX_ER, follow at least 12 idle
byte times, be 64 to 1,518 bytes long, and carry an FCS equal to ``binascii.crc32`` of
its bytes. Cut frames are allowed only in the tx reset steps. The cases are listed below.

==========  ===================================================================  ==========
Case        Checks                                                               Result
==========  ===================================================================  ==========
basic       NETWORK ID and link status after the power-up quiet time.            pass (1/1)
arp_icmp    ARP reply fields, echo replies with 0, 56 and 1,400 data bytes       pass (6/6)
            (addresses, IP and ICMP checksums, identifier, sequence and data),
            four short and four medium echo requests 12 byte times apart, all
            answered in order.
malformed   No answer and no bus access for a bad FCS, a receive error, a runt   fail (9/10)
            of 46 bytes, another MAC, another IP, a bad IP header checksum, an
            ARP for another IP and a control datagram to another MAC.
            FRAMES_BAD moves by two.
sessions    Request without a session (2), open (L = 0), a request of four       pass
            operations executed in order with the read data, its repeat          (22/22)
            answered with the same payload and no bus access, an error result
            stopping the rest (1, 3), stale older and ahead requests (4), other
            sessions older and newer (3), an older open (7), an open of the
            current session (L = 2), a bus time-out (1, 3), an unknown code (2,
            3), session zero, unknown type, count over 118 and a short datagram
            (5), REFUSED counting ten refusals, an open of a newer session.
ctrl_reset  A register access in the first ctrl cycle after a ctrl reset,        pass (5/5)
            answered with the ID. The first request after it refused (2), an
            open in the quiet time refused (6), then open and request taken.
rx_reset    An rx reset between frames. An rx reset in mid-frame drops that      fail (3/5)
            frame. The next frame after it must be answered, also when the
            reset ends one byte time before its preamble. A control request
            after them.
tx_reset    A tx reset between frames. A tx reset of 12 cycles at byte 200 of a  fail (3/5)
            reply cuts it on the wire, and the next echo is answered. A tx
            reset of 20 us at byte 200 with an echo request arriving during it,
            whose answer must leave after the reset, then a control request.
==========  ===================================================================  ==========

The shortest gap seen on the pins was 131 byte times, so the 12-byte limit was checked on
every frame but never approached by the device. The MAC misses are listed below with
their reasons.

======================  ==========================================================================
Step                    Reason
======================  ==========================================================================
runt                    An echo request of 46 bytes with a valid FCS is answered. The network
                        documents do not mention runts. IEEE 802.3 discards frames under 64
                        bytes, which this testbench assumes.
rx_after_reset,         After an rx reset in mid-frame the next frame is counted in FRAMES but
rx_reset_first_cycle    not answered. The one after it is answered. An rx reset between frames
                        loses nothing. The specification drops only the frames in progress.
tx_reset_mid_frame,     After a tx reset in mid-frame that lasts while a new answer is made, no
control_after_tx_reset  frame leaves the device again (FRAMES_SENT stays zero, the control
                        request behind it is executed but not answered). A short tx reset in
                        mid-frame and a long one between frames with an answer waiting both
                        recover.
======================  ==========================================================================

Assumptions
~~~~~~~~~~~

Where the documents are silent or ambiguous the testbenches assume the following.

- The sampling instants of the 1PPS lie 1.25 ns and 3.75 ns into each sample at the
  reset trim, as the capture datasheet states for the data. Edges are placed at least
  0.55 ns from an instant.
- A channel's offset and boundary in ALIGN are kept across a reset of its capture domain
  and across a chan reset, as the clocks and resets section requires of all host
  configuration.
- A channel that is dropped by an offset change and then refused as a join keeps
  counting from its refused epoch, so setting the offset back drops it again at the next
  edge and it rejoins at the edge after that.
- The boundary is changed only while the channels are stopped, because a change of one
  sample is both a marginal edge (count kept) and an offset change (channel dropped) in
  the documents.
- ``chan_in`` carries no valid word while chan is in reset.
- The time of day changes within a few ctrl cycles of its 1PPS edge.
- ``channel_lost`` equals the inverse of ``valid`` on every cycle.
- A frame under 64 bytes is dropped even with a valid FCS. Pad bytes are not checked.
- A frame whose preamble starts one byte time before the rx reset ends loses at most two
  preamble bytes and must still be taken.
- An answer made while tx is in reset waits in ctrl and leaves after the reset.
- Every direct register access to the network block is answered within REG_ACK_CYCLES.

Failing on a bad input
~~~~~~~~~~~~~~~~~~~~~~

``make spec-selfcheck2`` rebuilds the capture testbench with the expected sample 0 one
sample late, floor((p + 4 - B) / 2) + O, and runs the phases case, which fails with every
one of its 320 epoch checks. It then checks a fresh MAC log with the FCS compared in the
wrong byte order, which fails on each of the 41 complete frames. Neither corruption is
committed in the testbenches.

Not run
~~~~~~~

The capture testbench does not cover the marginal flag, the boundary sweep with 1PPS
jitter, clocks within 100 ps of a chan edge, the arrival window limits of a group, or a
trim's effect on the sampling instants, because the DELAYF model has no insertion delay
and the clock path is ideal. The MAC testbench does not cover recorder or report frames,
MDIO, flash, reboot, a dsp reset, frames longer than 1,522 bytes, or a ctrl reset in
mid-frame. Line coverage was not measured.
