Network unit: formats and registers
===================================

Link and addresses
------------------

The device speaks 1000BASE-T full duplex over RGMII. It answers ARP requests for its
own IP address and ICMP echo requests sent to it, and takes UDP datagrams on the
control port. It sends recorder packets and detection reports to one host, whose MAC
and IP addresses are registers. All multi-byte fields are big-endian. Every UDP
datagram from the device carries a zero UDP checksum, and received UDP checksums are
not checked, because the Ethernet FCS already covers the datagram. Received IPv4
headers must have no options and no fragmentation, and their header checksum must
hold, or the frame is dropped.

The reset values are listed below.

===================  =================  ====================
Item                 Reset value        Register
===================  =================  ====================
Device MAC           02:4F:4C:52:00:01  NETWORK 0x001, 0x002
Device IP            192.168.1.2        NETWORK 0x003
Control port         5001               NETWORK 0x004
Host MAC             FF:FF:FF:FF:FF:FF  NETWORK 0x005, 0x006
Host IP              255.255.255.255    NETWORK 0x007
Record, report port  5003, 5002         NETWORK 0x008
===================  =================  ====================

Recorder packets leave from and to the record port, reports from and to the report
port. Control answers go back to the address and port that the request came from.

Control messages
----------------

Layout
~~~~~~

A control message is the payload of one UDP datagram. It starts with a 16-byte header
and continues with operations of 12 bytes each. The header fields are listed below.

======  =====  ========================================================
Offset  Bytes  Field
======  =====  ========================================================
0       2      Magic 0x4F43
2       1      Version 1
3       1      Type: 0x01 open, 0x02 request; answers carry type + 0x80
4       4      Session number
8       4      Sequence number (open: zero; open answer: last sequence)
12      2      Operation count, at most 118
14      1      Status (zero in messages from the host)
15      1      Zero
======  =====  ========================================================

Each operation holds the fields below. The answer returns the operation with its data
and result filled in.

======  =====  ========================================================
Offset  Bytes  Field
======  =====  ========================================================
0       1      Code: 0x01 register read, 0x02 register write
1       1      Zero
2       2      Register word address (block in bits 15 to 12)
4       4      Write data; in the answer, read data or the write data
8       4      Result: 0 done, 1 bus error or time-out, 2 unknown code,
               3 not run
======  =====  ========================================================

Operations run in order. After the first operation whose result is not 0, the rest
are not run and return result 3. A write, and every operation with result 2 or 3,
returns the data that was sent. The data of a read that ends with result 1 is not
defined.

Session rules
~~~~~~~~~~~~~

After power-up and after every ctrl reset the device has no session, and for a quiet
time of QUIET_CYCLES ctrl cycles (200,000,000, which is 4 s) it opens none. The quiet
time must exceed the longest time a datagram can live in the network and the host's
stack, which is assumed to be under 3 s. The answers are listed below, where S is the
open session, L the last executed sequence number and (S', k) the session and
sequence of the message.

===============  ==============================  =================================
Device state     Open (S')                       Request (S', k)
===============  ==============================  =================================
Quiet time       status 6 not ready              status 2 no session
No session       opens S', L = 0, status 0       status 2 no session
Session S        S' = S: status 0, no change.    S' != S: status 3 other session.
                 S' newer than S: opens S',      k = L + 1: executes, stores the
                 L = 0, status 0.                answer, L = k, status 0.
                 S' older: status 7 old session  k = L: the stored answer, not
                                                 executed again.
                                                 Otherwise: status 4 stale
Reboot accepted  S' = S: status 0, else 6        As session S, except that
                                                 k = L + 1 gets status 8 rebooting
===============  ==============================  =================================

An open of session number zero is refused with status 5 malformed in every state, as
are unknown types and requests whose count exceeds 118 or whose datagram is shorter
than its count. A request of session number zero is answered as the table gives for
any S' other than S, with status 2 when no session is open and status 3 when one is.
"Newer" is serial-number order: (S' - S) modulo 2^32 lies between 1 and 2^31 - 1. A
refusal returns the message with only its type and status changed, so every answer
carries the session and sequence of its message. The answer to an open carries the session and L. A stored answer is
only replayed for a request of the same length.

What the host must do
~~~~~~~~~~~~~~~~~~~~~

The host keeps one request outstanding and retransmits the same datagram after a
time-out. It takes session numbers from a counter that only increases and survives
host restarts, and it matches an answer on session and sequence. Status 2 or 3 for
its outstanding request means the outcome is unknown: the host opens a new session,
reads back the effect (a blank check after an erase, a read-back after a program) and
reissues the request only if it did not take effect. On status 6 or 8 the host waits
and retries.

Recorder packets
----------------

Header
~~~~~~

Every recorder datagram starts with the 44-byte header below. Sample packets (type 1)
and tracking records (type 2) share one 64-bit sequence number, which starts at zero
after a tx reset and counts every packet sent. The sequence continues over gaps in
the samples, so a missing number means a lost datagram.

======  =====  ====================================  ===================================
Offset  Bytes  Samples (type 1)                      Tracking record (type 2)
======  =====  ====================================  ===================================
0       2      Magic 0x4F52                          Magic 0x4F52
2       1      Version 1                             Version 1
3       1      Type 1                                Type 2
4       8      Sequence number                       Sequence number
12      4      Second of the first sample            Second of the first affected sample
16      4      Output sample index (bits 20 to 0)    Slot (bits 29 to 24), subband
                                                     sample in the second (bits 20 to 0)
20      4      Frames (31 to 16), subband count      Phase bits 47 to 16, in units of
               (15 to 8), bits per component (7..0)  2^-48 cycle
24      4      Flags (31 to 24), decimation D        Flags (31 to 24), kind (21 to 20),
               (19 to 8), scaling shift (7 to 0)     tag (19 to 16), phase bits 15 to 0
28      8      Subband mask, bit n for slot n        Frequency offset, 2^-64 cycle per
                                                     subband sample, two's complement
36      8      Invalid mask, bit n set when any      Rate offset, 2^-72 cycle per
               sample of slot n in the packet is     subband sample squared,
               invalid                               sign-extended from 48 bits
======  =====  ====================================  ===================================

A tracking record carries the lanes' record unchanged. Its kind is 0 for a tracking
update, 1 for a predict switch and 2 for a selection switch. A slot whose predict and
selection switch on one sample sends one record, of kind 2. The tag is the lane's tag
from the first affected sample on. The phase is the NCO phase at that sample,
and the top 32 bits at offset 20 read as a phase in units of 2^-32 cycle.

The flags are bit 0 discontinuity (the first packet after a gap, a restart or a
packer overrun), bit 1 time unknown (the time of day was not known when the packet
left) and bit 2 lost (payload words were dropped while the tx side was in reset, so
the payload is short). A packet starts after a gap when its first instant does not
follow the instant recorded before it, at the next index of the same second or at
index 0 of the next second. The first packet of a new D usually starts after a gap,
because the indexes of the two D do not follow each other.

The second is the 32-bit time-of-day second whose low byte equals the second tag of
the samples, taken as the value nearest the time of day when the packet leaves.

Every sample of a packet was produced at the header's D, and the output sample index
counts output samples at that D. After a change of D the last instants of the old D
still leave under the old D, and never in a packet of the new D.

Sample payload
~~~~~~~~~~~~~~

A sample packet holds whole sample instants, the number given in the frames field.
An instant holds the enabled slots in ascending order. Each slot gives I then Q, each
as a two's complement value of 2, 4, 8 or 16 bits, packed most significant bit first
into a continuous bit stream. The payload is padded with zeros to a multiple of four
bytes. A packet closes when the next instant would take its payload past 8,192 bits,
on a break in the sample sequence, before an instant of another D and when the
recorder is disabled.

Each component is formed from the 18-bit decimator output x with the scaling shift s
(0 to 17) as round(x / 2^s), rounding half up, then saturated to the format's range.

Payload limit
~~~~~~~~~~~~~

A configuration is refused by the register write with an error when the recorder is
enabled and its payload rate, 1.5625/D Msps x 2 components x bits per enabled subband,
exceeds 600 Mb/s. This is the rule (subbands x bits) <= 192 D, with the D in force. A
refused write does not take effect. When a later change of D takes an enabled
configuration past the limit, status bit 3 is set until the configuration fits. The
recorder packs an instant only when the configuration fits the limit at the instant's
own D, so across a change of D each instant is packed or dropped by the limit at its
own D.

Detection reports
-----------------

Report words from the detector are sent as datagrams on the report port, with the
12-byte header below. A report longer than 256 words is cut into fragments of 256
words. The report body is defined by the detector's interface document.

======  =====  ==================================================
Offset  Bytes  Field
======  =====  ==================================================
0       2      Magic 0x4F44
2       1      Version 1
3       1      Type 3
4       4      Report number, counting from zero after a tx reset
8       2      Bit 15 set on the last fragment of the report
10      2      Fragment number within the report
12      4 n    Report words
======  =====  ==================================================

Tracking record port
--------------------

The lanes hand each tracking record (an applied update, a predict switch or a
selection switch) to the recorder as one record on the ``track`` port
(net_pkg::track_record_t) with a strobe, which the unit takes while ``track_ready`` is
high. The record has the layout of the lanes' record
(lane_pkg::track_record_t, 202 bits): kind (2 bits), slot (6), second tag (8), first
affected subband sample in the second (21), tag (4), phase (48), frequency offset
(64) and rate offset (48). Every field reappears in the type 2 packet.

Transmit order
--------------

One transmitter serves every source. Between frames it first applies every setting
waiting from the scan of the network registers, so one frame never mixes old and new
addresses. The defaults left by a ctrl reset are applied in the same way, ahead of any
later setting, and a frame on the wire at the reset leaves with the addresses it started
with. It then starts the first of the following that is ready, in this order:

1. a sample packet whose words are all in the record FIFO;
2. a tracking record;
3. a control, ARP or echo answer whose words are all in the control FIFO;
4. a report fragment whose words are all in the report FIFO.

A frame that has started is never stopped for another. Sample packets and tracking
records take their sequence numbers in the order in which they leave. The records of
the two lanes wait in a queue of 64 records for each lane and are passed on in turn
when both lanes have records waiting, lane 0 first after a dsp reset. A record that finds
its lane's queue full is dropped and sets bit 9 of the system STATUS register.

Registers
---------

BLOCK_NETWORK (ctrl)
~~~~~~~~~~~~~~~~~~~~

The network block holds the addresses, status and reboot control listed below.
Writes to read-only registers and accesses to unused addresses return an error.

=======  =============  ====  ======================================================
Address  Name           Mode  Content
=======  =============  ====  ======================================================
0x000    ID             R     0x4E455401
0x001    MAC_HIGH       RW    Device MAC bits 47 to 32
0x002    MAC_LOW        RW    Device MAC bits 31 to 0
0x003    IP             RW    Device IP address
0x004    CONTROL_PORT   RW    UDP control port
0x005    HOST_MAC_HIGH  RW    Host MAC bits 47 to 32
0x006    HOST_MAC_LOW   RW    Host MAC bits 31 to 0
0x007    HOST_IP        RW    Host IP address
0x008    PORTS          RW    Record port (31 to 16), report port (15 to 0)
0x009    STATUS         R     Bit 0 link (RGMII in-band status), bit 1 no samples
                              (dsp domain in reset, as while the station reference
                              is absent), bit 2 time of day known, bit 3 MDIO busy,
                              bit 4 reboot accepted
0x00A    SESSION        R     Open session number, zero for none
0x00B    FRAMES         R     Frames written to the receive FIFO, flagged ones
                              included
0x00C    FRAMES_BAD     R     Frames written to the receive FIFO flagged for a bad
                              FCS or receive error, or shorter than 64 or longer
                              than 1,522 bytes
0x00D    REFUSED        R     Control messages refused
0x00E    SEQUENCE_LOW   R     Recorder sequence number, bits 31 to 0
0x00F    SEQUENCE_HIGH  R     Recorder sequence number, bits 63 to 32
0x010    UNDERRUNS      R     Frames sent with a corrupted FCS after an underrun
0x011    FRAMES_SENT    R     Frames sent
0x012    MDIO           RW    Write: operation (29 to 28, 01 write, 10 read), PHY
                              (25 to 21), register (20 to 16), data (15 to 0).
                              Read: busy (31), last read data (15 to 0)
0x013    PHY_RESET      RW    Bit 0 holds the PHY in reset
0x014    REBOOT         RW    Write 0x5245424F to reboot, any other value is refused
=======  =============  ====  ======================================================

Every access is answered one ctrl cycle after ``stb``. The counters at 0x00B to 0x011
are 32 bits wide and wrap. A frame refused at its start delimiter for lack of room in the
receive FIFO counts in neither FRAMES nor FRAMES_BAD. FRAMES, FRAMES_BAD and REFUSED are
cleared by a ctrl reset.
SEQUENCE, UNDERRUNS and FRAMES_SENT are counted in tx, cleared by a tx reset and copied
into ctrl by the status scan. A read of REBOOT returns bit 0, which is STATUS bit 4.

An MDIO write whose operation bits are neither 01 nor 10 is refused with an error, as is
one while an operation runs. An operation sends an IEEE 802.3 clause 22 frame with a
preamble of 32 ones at MDC 2.5 MHz. A read leaves its 16 bits in MDIO bits 15 to 0 when
bit 31 falls, and they read 0 after a ctrl reset. ``phy_reset_n`` is held low for the
PHY reset count of the build parameters after configuration and after every ctrl
reset, and then follows PHY_RESET bit 0, which reads 0 after either. ``phy_int_n`` is not
used by the design.

A reboot write is taken by the engine like any other register access. PROGRAMN falls
REBOOT_CYCLES (50,000, which is 1 ms) after the answer to the request that held it
has been handed to the transmitter. Once that answer has been handed over, a ctrl
reset no longer cancels the reboot, and a tx reset that loses the answer does not
either.

BLOCK_FLASH (ctrl)
~~~~~~~~~~~~~~~~~~

The flash block runs one command at a time on the configuration flash. The registers
are listed below.

=============  =======  ====  ======================================================
Address        Name     Mode  Content
=============  =======  ====  ======================================================
0x000          COMMAND  RW    Bits 31 to 28: 1 read page, 2 program page, 3 erase
                              64 KB sector, 4 read JEDEC ID
0x001          ADDRESS  RW    Flash byte address (23 to 0)
0x002          STATUS   R     Bit 0 busy, bit 1 last command refused
0x003          UNLOCK   RW    0x474F4C44 unlocks the golden region and jump sector;
                              reads 1 while unlocked
0x004          ID       R     JEDEC ID from the last read-ID command
0x100 - 0x13F  PAGE     RW    256-byte page buffer, byte 0 in bits 31 to 24 of 0x100
=============  =======  ====  ======================================================

A command write is refused with an error while the flash is busy, for an unknown
command, and for program or erase at an address at or above 0x800000 while the
unlock register does not hold the key. Address and page buffer accesses are refused
while busy. The unlock key is cleared by a ctrl reset, and an UNLOCK write of any other
value clears it without an error. COMMAND reads back the last accepted command in bits
31 to 28. Read page and program page use ADDRESS bits 23 to 8, and bits 7 to 0 are sent
as zero, so a page always starts on a 256-byte boundary. An erase sends the whole
address. COMMAND, ADDRESS and STATUS read 0 after configuration and after a ctrl reset.
A PAGE read is answered two ctrl cycles after ``stb`` and every other access one.

The flash engine uses the opcodes 0x03 (read), 0x02 (page program), 0xD8 (64 KB sector
erase), 0x9F (JEDEC ID), 0x06 (write enable) and 0x05 (read status register). The flash
clock leaves on the configuration clock ball through USRMCLK and is not a port.
``flash_wp_n`` and ``flash_hold_n`` are driven high at all times.

BLOCK_RECORDER (dsp)
~~~~~~~~~~~~~~~~~~~~

The recorder block sets what is packed. The registers are listed below.

=======  =========  ====  ==========================================================
Address  Name       Mode  Content
=======  =========  ====  ==========================================================
0x000    ENABLE     RW    Bit 0 enables packing
0x001    FORMAT     RW    Bits 1 to 0 width (0: 2, 1: 4, 2: 8, 3: 16 bits), bits 12
                          to 8 scaling shift (values above 17 read as 17)
0x002    MASK_LOW   RW    Slots 31 to 0
0x003    MASK_HIGH  RW    Slots 63 to 32
0x004    STATUS     R     Bit 0 enabled, bit 1 packing, bit 2 last write refused,
                          bit 3 enabled but over the payload limit for the current D
0x005    PACKETS    R     Sample packets closed
0x006    OVERRUNS   R     Sample instants lost because the packer fell behind
0x007    LOST       R     Payload words dropped while the tx side was in reset
=======  =========  ====  ==========================================================

Writes to ENABLE, FORMAT and the masks are checked against the payload limit and
acknowledged after seven dsp cycles. Reads, and writes to the other addresses, are
answered one dsp cycle after ``stb``. PACKETS, OVERRUNS and LOST are 32-bit counters
that wrap, and a dsp reset clears them and STATUS bit 2. After power-up and a ctrl reset
the recorder is disabled, with 8 bits, shift 0 and an empty mask. A dsp, tx or rx reset keeps the
recorder and network registers, so recording resumes after a loss of the station
reference without a host write.

Flash layout
------------

The flash follows the ECP5 dual-boot arrangement of the ECP5 and ECP5-5G sysCONFIG
Usage Guide (dual-boot configuration section). The device loads from address 0 at
power-up and on PROGRAMN, and when that load fails it follows the jump command in the
last 256 bytes of the flash to the golden image. The map of the 128 Mbit part is given
below.

============  ===================  ==============================
Region        Addresses            Writes
============  ===================  ==============================
Update image  0x000000 - 0x7FFFFF  Host erase, program, read-back
Golden image  0x800000 - 0xFEFFFF  Only with the unlock key
Jump sector   0xFF0000 - 0xFFFFFF  Only with the unlock key
Jump command  0xFFFF00 - 0xFFFFFF  Inside the jump sector
============  ===================  ==============================

The jump block itself is produced by the vendor's programming tool for the golden
address and is taken as a file. The image check in model/olr/flash.py confirms that
each image starts with the bitstream preamble 0xFFFFBDB3 within its first 1 KB, that
the jump block is present and the rest of the jump sector is erased, and that neither
region is empty.

Requests that meet
------------------

Control traffic
~~~~~~~~~~~~~~~

The control engine takes one received frame at a time and reads the next only after
the answer to the last is in the control FIFO. Frames wait meanwhile in the receive
FIFO of 512 words. A frame is taken only when at most 129 words wait there at its start
delimiter, room for one more frame of the largest size, and otherwise it is dropped
whole. The outcomes where the
operations of a request meet the network unit's own work are listed below.

================================================  ============================================
Case                                              Outcome
================================================  ============================================
Write to MAC_HIGH, MAC_LOW, IP or CONTROL_PORT    used by the control engine from the next
                                                  received frame on. The answer to the request
                                                  that wrote it leaves with the new device MAC
                                                  as its source, and with the request's own
                                                  destination IP address and port
Write to any address register, seen by sample     taken by the transmitter between frames,
packets, records and reports                      within one scan of the ten settings
Device or host MAC written in two accesses        frames that leave between the two writes
                                                  carry the address half changed
SEQUENCE_LOW and SEQUENCE_HIGH read in turn       the words are copied from tx in different
                                                  steps of the status scan, so a pair read
                                                  across a carry out of the low word is not
                                                  one value. The same holds for every tx
                                                  counter, which lags tx by a few cycles
MDIO write while an operation runs                error, the operation continues
PHY_RESET write while an MDIO operation runs      the operation continues
================================================  ============================================

Recorder settings
~~~~~~~~~~~~~~~~~

Each write to ENABLE, FORMAT, MASK_LOW or MASK_HIGH is checked alone, with the other
registers as they stand and the D in force, so a change that adds subbands in one mask
half and removes them from the other is accepted only when the half that loses
subbands is written first. A refused write sets STATUS bit 2 and an accepted one clears
it. An accepted write that changes the mask, the width or the shift while a packet is
open closes that packet before the next instant, so every instant of a packet matches
its header. A write of the values already held closes nothing.

Flash
~~~~~

A command runs in the background after its write is acknowledged, and other register
accesses and control messages are served meanwhile. While STATUS bit 0 is set, COMMAND
and ADDRESS writes and every PAGE access are refused with an error, and reads of
COMMAND, ADDRESS, STATUS, UNLOCK and ID are answered. An UNLOCK write during a command
is taken and affects only later commands, and ID changes when a read-ID command ends.
A ctrl reset stops a command at once and raises chip select. A program or erase whose
command reached the flash whole then completes inside the part, and no new command can
follow before a session opens again after the quiet time.

Transmit resets
~~~~~~~~~~~~~~~

A tx reset empties every FIFO into tx. The control engine sees the reset and sends an
answer that it was copying again once tx runs, and an answer already handed over is
lost. The packer and the report cutter see the reset in dsp through a synchronizer of
their own and push nothing until they have seen its release.

The sample packet being packed when a tx reset falls is dropped whole, with the packets
still queued in the record FIFO. Instants that fill while the reset lasts are let go
as when the recorder is disabled, so the packer cannot overrun however long the reset
is. Packing starts afresh at the first complete instant after the release, that packet
carries the discontinuity flag, and the sequence numbers restart at zero. The words of
the dropped packet that the packer emits after the reset are counted in LOST.

A report is cut by a tx reset when the reset finds one of its words taken from the
detector and its last word not yet taken. A cut report is not resent. Its words still in
the recorder's input register or the report FIFO go with the reset, and the rest of it
is taken from the detector and dropped, so after the reset only whole reports leave,
numbered from zero. While a tx reset lasts and no report is being dropped, the recorder
takes no report word, so the next report waits in the detector. Fragments that left before the
reset stay without their last one, which the host can tell from the last-fragment flag.
