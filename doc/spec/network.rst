Network unit: MAC, control, recorder, flash
-------------------------------------------

Design
~~~~~~

The network unit connects the receiver to its host over 1000BASE-T. It receives
frames on the PHY's RGMII clock, handles ARP, ICMP echo and the UDP control sessions
in the ctrl domain, packs decimated samples in the dsp domain and sends every frame
from the tx domain. It also drives the configuration flash and PROGRAMN, the PHY
reset and the MDIO bus. The formats and registers are in the network interface
document.

The unit is built from the modules listed below.

==============  ======  ==============================================================
Module          Domain  Function
==============  ======  ==============================================================
mac_rx          rx      IDDRX1F capture, preamble strip, FCS check, 32-bit packing
control_engine  ctrl    Frame buffer, ARP and echo answers, sessions, bus master
net_regs        ctrl    BLOCK_NETWORK, MDIO master, PHY reset, reboot delay
flash_ctrl      ctrl    BLOCK_FLASH, SPI engine at 25 MHz through USRMCLK, region lock
recorder        dsp     BLOCK_RECORDER, payload check, sample packer, report cutter
mac_tx          tx      Arbiter, UDP and recorder headers, FCS, ODDRX1F output
==============  ======  ==============================================================

Receive path
~~~~~~~~~~~~

The PHY adds the receive clock delay, so rgmii_rxc clocks the IDDRX1F cells directly.
mac_rx checks the preamble and start delimiter, runs the CRC over the frame and the
FCS, and writes 32-bit words into the receive FIFO with two leading pad bytes, so the
IP header starts on a word boundary. The last word carries the byte count and the
error flag (bad FCS, receive error, shorter than 64 or longer than 1,522 bytes with
the FCS). Flagged frames are counted and dropped, so a runt is never answered, as
IEEE 802.3 requires. A frame is taken only
when the FIFO has room for a whole frame (381 words and two flush words) at its
start delimiter, so a frame is never cut by a full FIFO. A FIFO reset in mid-frame
drops the rest of that frame.

The control engine copies each frame into the lower half of a 1,024-word frame RAM
and keeps the header words it needs as they pass. An rx reset empties the receive
FIFO, so the engine watches that FIFO's reset through its own reset synchronizer
(async input rx and ctrl resets, released in ctrl, as the FIFO's read side is) and
drops a frame it has only partly read. Without this the next frame was appended to
the partial one and dropped as malformed. Good frames addressed to the device
are answered in place: the addresses and ports are swapped, the ICMP type and
checksum are changed, or the control answer is written over the request. The IP
header checksum does not change, because swapping the addresses keeps its sum. The
answer then leaves through the control FIFO, once that FIFO has room for all of it
and the tx side is out of reset, so the transmitter never waits for ctrl in
mid-frame. A tx reset during the copy empties the FIFO, so the engine, which watches
the tx reset as it watches the rx reset, copies the answer again once tx runs. The
length word goes in last and only when no data word was refused, so the transmitter
never holds a length without its data. A tx reset after the length went in loses that
answer, as it loses the frame on the wire.

Control sessions
~~~~~~~~~~~~~~~~

The session rules were model-checked with loss, duplication and reordering of
datagrams and a device reset with datagrams in flight. The model found that each of
the following is needed, and the engine follows them:

1. A quiet time of QUIET_CYCLES after every reset in which nothing opens. Without it,
   a delayed copy of an old open, followed by a delayed copy of its request, executes
   the request a second time after the reset.
2. Opens are ordered by serial-number arithmetic. An older session number is refused,
   so a delayed open cannot take the device back to an old session.
3. An open of the current session changes nothing.
4. A sequence number counts as used from the start of its execution. The engine
   handles one frame at a time and updates the last sequence number before it reads
   the next frame, so a duplicate that arrives during execution is answered from the
   stored answer.
5. The reboot state has no ctrl reset. Once the answer to a reboot has left, a ctrl
   reset in the delay does not cancel it.
6. Between an accepted reboot and PROGRAMN no new request runs (status rebooting), so
   no flash command is cut off by the reconfiguration.
7. Every answer carries the session and sequence of its message.

The last answer is kept in the upper half of the frame RAM and replayed for a repeat
of the last sequence number. Register operations leave on bus_req one at a time.
The system unit's bridges end every access within REG_TIMEOUT_CYCLES, and the engine
also ends an access after 4 x REG_TIMEOUT_CYCLES of its own, so even a bridge that
never answers cannot hold the control port.

The answer to a reboot request is handed to the transmitter before PROGRAMN falls,
REBOOT_CYCLES later. That delay covers the answer's time in the control FIFO and
behind the recorder frames and a tracking burst, at most 200 us against 1 ms.

Recorder
~~~~~~~~

Packing
^^^^^^^

Both lanes write their 32 positions of each output instant into their own two-bank
RAM. When both lanes have filled a bank, the packer reads lane 0 and lane 1 at the
same position together, which gives slots 2p and 2p + 1 in one cycle. Two pipeline
stages round, shift and saturate, and a 96-bit accumulator emits one word per cycle
and stalls the scan while it holds two words or more. An instant takes at most
32 + F/32 + 4 cycles, where F = 2 x bits x subbands. Within the payload limit F is at
most 384 D, and an instant arrives every 48 D dsp cycles, so the packer keeps up at
every legal configuration (D = 1: at most 48 cycles needed, 48 available, with one
spare bank as slack).

Each bank keeps the second, index and D of its instant, which lane 0's position-0 word
carries. A packet takes them from its first instant, so the header D is the D that
produced the packet's samples, also for the last instants of the old D that the
decimator delivers after a change of D. An instant of another D closes the open packet
before it, as a configuration change does. An instant is packed only when the
configuration fits the payload limit at the instant's own D. Both per-bank checks are
registered compares, taken against the instant's D from its position-0 word, 31 cycles
or more before the bank is read. A setting that applies in a cycle is checked in place
of the old one in that cycle.

A configuration write is checked before it applies. The mask is counted 16 bits a
cycle, then the product of count and bits is compared with 192 D at the D in force
(the decimator's ``decimation`` port) in a cycle of its own, so a write is answered
after seven dsp cycles. The count, the bits of one instant and the
rounding and saturation constants are registered when the configuration applies, so
no product or population count lies on a packing path. When a packet opens, the
packer copies the mask, format, shift, bits of one instant and rounding and saturation
constants into the packet's own registers (reset by dsp only), and the scan and the
drain work from these copies. A ctrl reset clears the host's settings on a dsp clock
edge, as a write changes them, so an instant being scanned at that moment is still
packed whole and counted, and the disabled recorder then closes the packet. A configuration that changes while a packet
is open closes the packet before the next instant, so every instant of a packet
matches its header. The accumulator takes a chunk
only below 32 pending bits and on a multiple of four (it stalls at 64 and emits at
32), so its shift needs three select bits. The unit testbench checks that bound on
every chunk.

Packet words go into the record FIFO as they are packed, and a descriptor (first
sample time, frame count, masks, subband count, flags and word count) goes into a
small descriptor FIFO when the packet closes. mac_tx starts a recorder frame only
when its descriptor is present and the record FIFO holds all its words, and it builds
the Ethernet, IP, UDP and recorder headers itself. The sequence number lives in the
tx domain, so it survives a dsp reset, and it continues over gaps in the samples.

Transmit sequencing
^^^^^^^^^^^^^^^^^^^

mac_tx reads FIFO levels and lengths through two register stages and decides only in
IDLE, which it reaches at least 16 cycles after the last pop of a frame, so the lag
cannot start a frame whose words are missing. A chosen frame spends one cycle loading
its fields from the FIFO heads, with word and byte counts formed in IDLE's order of
choice a cycle before. A recorder or report frame then spends three cycles on the
lengths, the time of the first sample and the IP header checksum, and a control
answer, which carries its own headers, goes straight to the preamble. The header
words then leave through a two-stage AND-OR mux that a one-hot token steps through,
two cycles ahead of use. Pops are registered, so each lands in the cycle that loads its word, and payload
words are registered per source before use. The end of the data and of the pad are
found by down-counters with registered last-byte flags. The bytes on the wire are
unchanged. The CRC steps on the byte register one cycle after the sequencer sets it,
and every byte passes one more register before the ODDRX1F cells, so the FCS still
follows the last data or pad byte directly and the output lags the sequencer by one
cycle. The record, report and control FIFOs read their block RAM through the RAM's
own output register (DP16KD with REGMODE OUTREG) into a four-word queue (OUTPUT_REG),
because an inferred DP16KD has no output register and its clock to output of 5.05 ns
left too little of the tx cycle. These FIFOs also convert the synchronized write
pointer of their read level from Gray code in two register steps, so the level lags by
one more cycle and understates the fill. mac_tx pops one word every
four cycles, so the queue never runs dry once a frame has started. The pops go to the
FIFOs straight from their flops, and the source and header terms of each pop are
registered a cycle ahead, since loads are at least four cycles apart.

Buffer size and transmit order
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

mac_tx takes a complete sample packet first, then a tracking record, then a control
answer, then a report fragment, and it never stops a frame for another. A sample
packet can therefore wait for at most one other frame that has already started. The
longest such frame is a maximum-size echo answer: 1,514 bytes, FCS, preamble and gap
make 1,538 byte times, which is 12.3 us at 1 Gb/s. At 600 Mb/s the packer adds 923
bytes of payload in that time. A packet of 1,024 payload bytes takes 13.7 us to fill,
longer than the wait, so at most one complete packet waits at a time. The worst record
FIFO content is one complete packet plus what arrives during the wait, 1,024 + 923 =
1,947 bytes (487 words). The write level overstates the content by the read pointer's
synchronizer lag and the words that tx has already fetched, at most 16 words, so the
level never passes 503 words. The FIFO holds 1,024 words, a margin of about two.

A sample packet takes its payload plus 110 byte times on the wire. A packet holds
whole instants, and among the configurations that reach 600 Mb/s the least full
packet carries 960 bytes (for example 48 subbands at 8 bits and D = 2), so 600 Mb/s of
payload uses at most 67 % of the link. The rest carries the other frames. A predict or selection switch gives 64 tracking records at once, 110 byte
times each. Sent ahead of the samples, as an earlier revision did, such a burst held
the samples back for 56 us, in which 4,224 payload bytes arrive, more than the FIFO
holds. Behind the samples the burst takes the spare 33 % of the link and is gone
within 64 x 110 / 0.33 = 21,300 byte times (171 us). Until then the records wait in
the 8-entry tracking FIFO and in the lanes' record queues, which hold 64 records per
lane. A control answer can wait behind the burst for the same 171 us. A switch puts
32 records into each lane's queue. The next records are the updates of the partial
block's page, which apply a block after the switch, within the burst only at D = 1,
where they add at most 13 records a lane, so a queue holds at most 45 records.

The record descriptor FIFO holds 16 descriptors. A packet that closes at the payload
limit holds at least 208 words (52 subbands at 16 bits, four instants of 1,664 bits),
so the 503 words that the record FIFO can hold belong to at most four packets, and the
record FIFO limits before its descriptor FIFO. A packet that closes early, at a break
in the samples or a configuration change, can hold a single word. Such packets close
at most once an instant, and at D = 1 a packet takes longer on the wire (at least 110
byte times, 0.88 us) than an instant lasts (0.64 us), so a host that changes the
configuration at every instant overruns the packer whatever the FIFO sizes.

Reports rank last, so they wait while sample packets, tracking records or control
answers are ready. Their busiest setting is D = 2 with 51 slots, N = 256 and P = 1
(the detector section, subband mask and rate). Every slot then sends a report of 12
words (48 + 78 = 126 byte times on the wire) and posts an update, which leaves as a
tracking record, in every block of 24,576 dsp cycles (327.7 us at 75 MHz, 40,960 byte
times). Beside 600 Mb/s of recording the other frames have 0.33 x 40,960 = 13,517
byte times a block. The 51 records take 51 x 110 = 5,610 of them and the 51 reports
51 x 126 = 6,426, which leaves 1,481 byte times a block (3.6 % of the link) that
control answers must not exceed on average at this setting.

The longest wait of the report stream comes at a switch. The switch's records take
64 x 110 / 0.33 = 21,300 byte times (171 us, 12,800 dsp cycles) behind the samples,
and a maximum-size control answer among them lengthens this to (7,040 + 1,538) / 0.33
= 26,000 byte times (208 us, 15,600 dsp cycles). In that time no report leaves, and
the detector reads the page of the partial block before the switch and can finish
all 51 of its reports (612 words). The next page starts a block after the switch,
outside the wait. Reports of the page before may still be waiting. That page is read
in the partial block of 18,624 dsp cycles (31,040 byte times, 0.33 x 31,040 = 10,243
of them spare), in which the 51 update records and one maximum-size control answer
leave first, so (10,243 - 5,610 - 1,538) / 126 = 24 of its 51 reports leave before
the switch. The report FIFO therefore holds at most 27 + 51 = 78 reports (936 words),
or 15 + 51 = 66 reports (792 words) without control answers. At D = 1 with 25 slots
the partial block before a switch (6,336 dsp cycles) leaves no time for reports, and
the wait, with the 25 updates that apply within it, spans two pages, so the bound is
3 x 25 = 75 reports (900 words). The report FIFO holds 1,024 words, in the same two
block RAM tiles that 512 words would take. Its descriptor FIFO holds 128 descriptors,
as many as reports of 8 words (format 1) fill the word FIFO, so the word FIFO limits.
The recorder therefore takes every report at these settings, and the detector's page
budget needs no allowance for the wait.

The unit testbench logs the peak write level of the record FIFO. Case record_600
peaks at 491 words and record_burst at 480 words, and both cases fail when the level
passes 503.

Special cases
^^^^^^^^^^^^^

While the station reference is absent the dsp domain is held in reset, no samples
arrive and no sample packets are sent. The recorder keeps its settings through that
reset (the section on resets and crossings), so packing resumes with the first complete instant after the
release, which follows the next 1PPS, without a host write. The sequence numbers
continue, the first packet carries the discontinuity flag, and the network status
register shows no samples while the reset lasts. A dsp reset empties the recorder
FIFOs, so up to one buffer of packed samples is lost with it. A sample packet that is
on the wire at that moment runs out of words, and the transmitter completes it with
an inverted FCS, so the host drops it, and counts it in UNDERRUNS. A tx reset
empties the FIFOs as well. The packer sees that reset through a synchronizer of its
own and pushes nothing until it has seen the release. The packet being packed at the
reset is dropped whole, and the words of it that the packer still emits are counted as
lost. Instants that fill while the reset lasts are let go as when the recorder is
disabled, so a long tx reset cannot overrun the packer. Packing starts afresh at the
first complete instant after the release, that packet carries the discontinuity flag,
and every later packet is whole. The rest of a detection report cut by a tx reset is
taken from the detector and dropped, because its first fragments went with the FIFO or
left before the reset. A packer overrun, which a legal configuration does
not cause, drops the instant, is counted, and sets the discontinuity flag. A chan
reset alone cuts the instant that is in the lanes at that moment. The packer marks a
bank filled only when slot 31 of an instant arrives, so the cut instant is overwritten
by the first complete instant after the break and is lost (top-level case
dr3_reference).

Reports and tracking records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Report words enter the recorder through a register with a skid entry behind it, so
``report_ready`` is decided from the recorder's own flops and the detector's queue pop
and the FIFO enable are not one LUT (placed between the two units, that LUT crossed the
die twice in one dsp cycle, review row CR-19). They cross from dsp in a 1,024-word FIFO
with a 128-entry descriptor FIFO (section on buffer size and transmit order), cut into fragments of at most 256 words. Tracking records from the lanes cross in an 8-entry
FIFO and leave as type 2 packets in the recorder's sequence, in the order of section
4.3. The record is the lanes' record in full (202 bits), which track_merge in the top
level takes from both lanes in turn and passes on unchanged, so the packet carries
the kind, the tag, the 48-bit phase and both offsets at the lanes' resolution. A tracking record can therefore follow sample packets that already hold samples
after its first affected sample, and the host places it by that sample's time.

Flash
~~~~~

The flash engine runs SPI mode 0 at 25 MHz. The clock leaves through USRMCLK on the
configuration clock pin. Program and erase send write-enable first, then poll the
status register until the write is done. The layout follows the ECP5 dual-boot scheme
(ECP5 and ECP5-5G sysCONFIG Usage Guide, dual-boot configuration section): the update
image at address 0, the golden image at 0x800000 and the jump command in the last 256
bytes. Program and erase at or above 0x800000 are refused unless the unlock register
holds its key, which a ctrl reset clears. A ctrl reset in mid-command raises chip
select in mid-byte, which the flash ignores. The fallback to the golden image itself
needs a board and has not been run.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

The host's settings are the registers of BLOCK_NETWORK and BLOCK_RECORDER and the
flash address and page buffer. They return to their defaults only at power-up and
with a ctrl reset. A dsp, tx or rx reset keeps them, because the host may not notice
such a reset, and a loss of the station reference resets dsp without any host
action. The BLOCK_NETWORK registers live in ctrl. The recorder's settings live in
dsp and the address copies that mac_tx uses live in tx. Both sets take the ctrl reset
as a level through a synchronizer of their own domain, the recorder on the next clock
edge and mac_tx between frames, so a frame on the wire keeps its addresses and its
IPv4 checksum. They are cleared asynchronously only while their own domain is in
reset as well, when nothing is in flight. The flash unlock key is cleared with every ctrl reset. A reset of one
domain alone has the effects listed below.

======  ==============================================================================
Domain  Effect
======  ==============================================================================
rx      Frames in progress are dropped. The receive FIFO is emptied, including frames
        not yet read by ctrl, and the control engine drops a frame it has partly read.
ctrl    Every setting returns to its default and the recorder is disabled. Session
        closed, quiet time starts, unlock key cleared, MDIO and flash commands
        stopped, all ctrl FIFOs emptied. An acknowledged reboot still happens.
        Sample packets already queued for tx, and the reports and tracking records
        that follow (the detector and lanes keep running), leave with the default
        addresses, to the broadcast address, until the host writes HOST_MAC and
        HOST_IP again.
tx      Sequence and report numbers restart at zero, every FIFO into tx is emptied,
        a frame in progress is cut short on the wire, and the sample packet being
        packed is dropped. The control engine holds its next answer until tx runs.
        Settings are kept.
dsp     The recorder FIFOs are emptied, the packet being packed is lost, and a sample
        packet on the wire leaves with an inverted FCS. Recorder settings are kept,
        and packing resumes with the next samples.
======  ==============================================================================

Every FIFO is held empty while either side is in reset, so no port accepts a
transfer while the logic behind it is in reset. The crossings are listed below.

========================  =========  ====================================================
Crossing                  From, to   Synchronizer
========================  =========  ====================================================
rx frame words            rx, ctrl   cdc_fifo 36 x 512, block RAM
control frames            ctrl, tx   cdc_fifo 32 x 512, block RAM, and 11 x 8 lengths
settings and time of day  ctrl, tx   cdc_fifo 40 x 4, scanned continuously
transmit status           tx, ctrl   cdc_fifo 40 x 4, scanned continuously
recorder words            dsp, tx    cdc_fifo 32 x 1,024, block RAM
recorder descriptors      dsp, tx    cdc_fifo 210 x 16
tracking records          dsp, tx    cdc_fifo 201 x 8
report words              dsp, tx    cdc_fifo 32 x 1,024, block RAM, and 10 x 128 descriptors
link status               rx, ctrl   sync_bit
ctrl reset for settings   ctrl, dsp  sync_bit from a ctrl register, and reset_sync of
                                     the ctrl and dsp resets together
ctrl reset for settings   ctrl, tx   sync_bit from a ctrl register, and reset_sync of
                                     the ctrl and tx resets together
FIFO resets for holders   dsp, tx    reset_sync of the dsp reset, then a register that
                                     the tx reset clears
FIFO resets for holders   ctrl, tx   reset_sync of the ctrl reset, then a register that
                                     the tx reset clears
rx FIFO reset             rx, ctrl   reset_sync
tx FIFO reset             tx, ctrl   reset_sync
dsp reset as a level      dsp, ctrl  sync_bit
rx reset request          ctrl, rx   reset_sync, asserted asynchronously
========================  =========  ====================================================

The tx side applies a setting only between frames, so one frame never mixes old and
new addresses. The record descriptor, track record, report descriptor, control length
and setting FIFOs are each read into a holder register, from which the transmitter takes
the word, so its pops never reach a FIFO's read pointer. A word waits one cycle after
each pop, which no frame notices. A holder, and the transmitter's ready flag for its
source, are emptied by every reset that empties the FIFO behind them, so a descriptor
or length never outlives its words.

Verification
~~~~~~~~~~~~

The unit testbench (tb/net, ``make test-net``) runs the network unit in Verilator with
an RGMII PHY model whose clock runs 200 ppm fast, a register-target model behind the
bus master and an SPI flash model that counts any change in the protected region.
tb/net/run_net.py turns each case of tests/cases/net into frames and events, computes
every expected answer and recorder packet with model/olr/packets.py and
model/olr/control.py, and compares the frames from the device byte for byte. The
cases and their results (``make -f mk/net.mk sim-net``) are listed below.

==================  ===================================================================  ======
Case                Content                                                              Result
==================  ===================================================================  ======
basic               ARP, echo, open, write and read, a 46-byte echo request dropped      pass
resets_frame        An rx reset 3 us into a request, then a request that is answered;    pass
                    a 20 us tx reset in an answer on the wire, while a request arrives
                    that is answered after it; at most one cut frame
long_frames         Echo requests in frames of 1,522 to 1,526 bytes, only the first      pass
                    answered (1,523 to 1,525 bytes end in a partial word), then a
                    64-byte frame answered
session             Refusals, replay without execution, stale and other sessions,        pass
                    duplicate open, older open refused, bad FCS, a watchdog access
                    arriving twice back to back
quiet               Delayed open and request after a ctrl reset refused in the quiet     pass
                    time, one execution only
reboot_erase        Resent erase and resent reboot after a ctrl reset refused, answer    pass
                    before PROGRAMN, ctrl reset in the reboot delay, no new request
                    while rebooting
record_600          24 subbands at 8 bits and D = 1 (600 Mb/s) for 3,000 instants with   pass
                    24 maximum-size echo frames and control requests; 143 packets, all
                    equal to the model, sequence contiguous, over-limit write refused,
                    record FIFO peak at most 503 words
record_burst        600 Mb/s as above with 64 tracking records at once and a             pass
                    maximum-size echo answer in the burst; 48 sample packets, none
                    lost, record FIFO peak at most 503 words
reports             Reports of 10, 600 and 1 words, two tracking records in a D = 2      pass
                    recording, each record equal to the model byte for byte
flash               Erase, program and read-back of the update region, golden and        pass
                    jump writes refused without the key
flash_interrupt     12 erases and programs cut by ctrl resets at points drawn with       pass
                    seed 12, no change in the golden region or jump sector
rate_limit          64 subbands at 16 bits refused at D = 1 and taken at D = 6, where    pass
                    2,048-bit instants pack four to a packet (10 packets)
flash_unlocked      Golden erase with the key moves the protected-change count           pass
resets              rx, tx, dsp and ctrl resets alone, each followed at once by traffic  pass
resets_config       Recording resumes after a dsp reset without a write, a tracking      pass
                    record taken right after a tx reset goes to the host set before
                    it, settings read back after dsp, tx and rx resets
resets_scan         A ctrl reset while the packer scans position 6 of an instant (24     pass
                    subbands at 8 bits); every packet's payload length matches its
                    frames field and equals the model for the instants sent, and no
                    packet follows the reset
tx_reset_packets    48 subbands at 8 bits, shift 10, D = 2 (600 Mb/s, 240 words a        pass
                    packet). tx resets of 200 ns at words 1, 40, 119, 120, 200,
                    239 and 240 of a packet and between packets, and of 1 us at
                    words 100 and 220, the second across the close of the packet.
                    29 packets equal to a packer started at their first instant,
                    9 runs restarted after a reset, 400 instants, OVERRUNS 0
tx_reset_reports    Reports of 600 words (fragments of 256, 256 and 88), tx resets       pass
                    of 200 ns at words 1, 200, 256, 257, 400, 599 and 600 and of
                    3 us at word 300, whole reports of 10 and 600 words after
                    them. 5 datagrams, every cut report absent
tx_reset_local_pll  ctrl and tx reset together for 500 ns at word 100 of a packet,       pass
                    as at a loss of the local PLL, then a new session after the
                    quiet time and a second recording. 6 packets equal from
                    sequence 0
tx_reset_long       48 subbands at 8 bits, D = 2. tx resets of 20 us across a            pass
                    packet close and of 5 us inside a packet. 16 packets equal,
                    2 restarts, OVERRUNS 0
frame_length        Echo requests of 1,518 to 1,526 bytes and control requests of 1,522  pass
                    to 1,526 bytes, all with a good FCS. Up to 1,522 bytes they are
                    answered, and every longer frame is counted in FRAMES_BAD and
                    dropped unanswered, its write not executed
dsp_reset_holders   12 subbands at 16 bits, shift 2, D = 1 (600 Mb/s) in bursts of 64    pass
                    tracking records. dsp resets of 500 ns and 5 us placed while a
                    closed packet's descriptor or the next record waits in its holder
                    behind a record on the wire. 63 packets equal to a packer started
                    at their first instant, 4 restarts, no record taken before a reset
                    sent after it
ctrl_reset_records  ctrl resets at bytes 2 to 44 (every sixth byte) of a tracking        pass
                    record on the wire, in eight bursts of 64 records to a host set
                    before each. Every frame carries the host's MAC and IP or the
                    defaults whole, under a true header checksum, and all 512 records
                    leave
ctrl_reset_packets  ctrl resets at bytes 4, 16, 28, 40 and 600 of a sample packet at     pass
                    600 Mb/s (24 subbands at 8 bits, D = 1). The packet on the wire
                    goes to the host, the one closed after the reset to the defaults,
                    under true checksums. 25 packets equal
==================  ===================================================================  ======

Faults were planted once to see the checks fail: a replay that executes the
request again (session fails on the answers and the write count), a recorder that
stops counting words at 100 (record_600 fails on the packet contents and the lost
counter), and a packer stall at 72 pending bits instead of 64 (the testbench's
accumulator bound fires in rate_limit). None was committed. The rate_limit case also
fails on the recorder before the timing work, which took 64 x 16 bits at D = 1
because its shift amount wrapped at two bits, and which cut 2,048-bit instants to zero
bits in an 11-bit product. Three cases fail on the unit as it was before the changes
they cover: record_burst on a transmitter that sends tracking records ahead of the
samples (307 words lost, lost flag set), basic on a receiver that takes runts (one
answer too many), resets_frame on an engine that neither drops a partly read
frame nor waits for the tx side (one answer of four), and resets_config on a unit
that resets its settings with the dsp and tx resets (tracking record sent to the
broadcast address, two of four sample packets, settings read back as defaults). The
resets_scan case fails on the packer that scanned with the live settings (the last
packet gives 3 frames with 124 payload bytes, where 3 instants need 144). The
long_frames case fails on a receiver that flags a frame as too long only when a whole
word follows its 1,522nd byte (the 1,523 to 1,525-byte requests answered, 7 answers
where 4 are expected). A
tracking record with the phase's low half taken from the wrong bits fails the reports
case on the model compare.

The four tx_reset cases place each reset at a chosen word of the next sample packet,
counted in the words that the record FIFO has taken since the last descriptor, or at
a chosen word of the next report. Every sample packet is checked by its header. It
must equal the packet that a packer started at its first instant packs, the first
packet after each reset must carry the discontinuity flag, a packet must continue the
one before it within a run of sequence numbers, a reset may lose at most a full record
FIFO and two packets, and after the last reset nothing may be missing. Of a cut report
only leading fragments that left before the reset may arrive. On the unit before the
packer dropped the open packet, every case failed: the packets after a reset were
shifted by 1 to 239 words (tx_reset_packets), by 100 words (tx_reset_local_pll) and by
536 words with OVERRUNS at 25 (tx_reset_long), and the rest of each cut report was sent
as a new report (16 datagrams in tx_reset_reports). The 15 earlier cases pass on both
units (run record of transmit resets during recording).

Four cases place a reset by what the unit is doing. dsp_reset_holders waits until
the descriptor or the track holder has an entry waiting while a tracking record's data
leaves, at least 40 bytes before its end, and the testbench stops the sample stream
at the reset and resumes it with the first instant that starts after the release, as
the decimator in the same reset does. Its packets are checked by header as in the
tx_reset cases, with the sequence numbers running on, and of the tracking records
taken before a reset only those already on the wire may leave. ctrl_reset_records and
ctrl_reset_packets place the reset at a byte of the next frame on the wire, counted
from the first preamble byte. run_net.py checks the IPv4 header checksum of every
frame, and every frame to the record or report port must carry the addresses of one
host setting whole, in the order in which they were held. frame_length reads
FRAMES_BAD after each long frame. On the unit before the repairs of the read holders,
the receive length check and the ctrl reset of the address copies, all four failed:
frames of 1,523 to 1,525 bytes were answered (frame_length, 17 answers of 11), the
first packet after a dsp reset carried the header of the packet that had closed
before it and every later packet the header of the one before (dsp_reset_holders),
and the frame on the wire at a ctrl reset left with mixed addresses under a wrong
checksum at six of eight bytes (ctrl_reset_records) and three of five
(ctrl_reset_packets), where the packet closed after the reset at the other two
carried the default MAC with the host's IP. The 19 other cases pass on both units.

Known weaknesses
~~~~~~~~~~~~~~~~

- track_merge, which now passes the lanes' record unchanged, was linted but not run
  in the unit testbench, which drives the track port directly; only the top-level
  testbench runs it.
- The testbench drives the register targets behind the bus master with its own model,
  not the system unit's bridges, and the top-level testbench does not yet carry these
  cases.
- The close of a packet on a configuration change is not exercised by a case. Each
  recording of the unit testbench runs at one D, so the close at a change of D is
  exercised only by the top-level cases that change D, and the payload check at the D
  of each instant, across a change of D that moves the configuration past the limit,
  by no case.
- In run_net.py the packet closed by a ctrl reset is compared without its second and
  time-unknown flag, because it leaves while the tx side learns the time of day again.
  The cut recording is compared for as many instants as the device sent.
- Resets are applied between frames and at chosen points. An rx reset in mid-frame
  is exercised once (resets_frame), at one point of the frame. The tx resets of the
  tx_reset cases are placed by the packing of a packet or report, not by the frame on
  the wire, and a tx reset in mid-frame on the wire is placed on purpose only once
  (resets_frame).
- No report cut by a tx reset had a fragment leave on the wire before the reset, so
  that allowance of the report check was never exercised.
- No case places a dsp reset while a report descriptor waits in its holder, nor while
  a sample packet is on the wire. That packet leaves with an inverted FCS, and the
  sequence check would take its number as lost.
- A ctrl reset is placed on the wire from the second preamble byte on, so the cycles
  in which the transmitter loads a frame's header fields and forms its checksum are
  not hit on purpose.
- The placement of dsp_reset_holders reads the transmitter's state and frame kind by
  their encodings. A change of either enum moves the placement, which a time-out
  shows only when the condition is never met.
- FRAMES_BAD is modelled only for runts, frames with a bad FCS and the sized frames.
  No case reads it after a frame cut by an rx reset.
- The placed dsp and ctrl resets are driven on the unit's reset inputs. The path from
  RESET bits 5 and 9 through the system unit is not part of these cases.
- The header check of the tx_reset cases was rewritten for the drop rule after its
  spoiled-input runs, and that form has been seen to fail only on the earlier unit.
- Line coverage of the unit testbench has not been measured.
- The packer assumes that both lanes deliver each output instant within one instant
  of each other and in position order.
- Out of context tx and rx meet 166 MHz on seeds 1 to 4, at 175.3 MHz and 178.3 MHz
  at worst, but dsp misses 100 MHz on seed 3 (96.8 MHz) on a packer path through the
  bank index's carry chain, where routing takes two thirds of the delay (run record
  net-ooc, both repairs together).
- The report cutter checks the descriptor FIFO's room with every word but pushes the
  descriptor a cycle after the last word, so two reports of one word each could meet
  a descriptor FIFO with one free entry and lose the second descriptor. The detector's
  reports have 8 or 12 words, which gives the full flag its cycle.
- The unit is about 7,000 LUT4 against the plan's 4,000.
- The transmit ready flags and the receive room flag lag their FIFO levels by two
  cycles. The margins that make this safe (16 cycles before IDLE, eight before a start
  delimiter) are argued here, not checked by an assertion.
- The out-of-context timing run replaces the DDR and pad cells by fabric flops,
  because nextpnr places those cells only on top-level pins, so the I/O register
  paths are timed only in the full-device run.
