Register bus and system registers
=================================

Register access
---------------

The control port turns each register request into one access on the register bus in
the ctrl domain. Addresses are word addresses of 16 bits, and data is 32 bits. Bits 15 to
12 select a register block, and each block lives in one clock domain. The blocks are
listed below.

=====  ===========  ======  ===============================================
Block  Name         Domain  Contents
=====  ===========  ======  ===============================================
0x0    System       ctrl    identity, resets, clock status, time of day
0x1    Scheduler    ctrl    predict tables and their arm
0x2    Network      ctrl    addresses, ports, PHY management
0x3    Flash        ctrl    flash erase, program, read and unlock
0x4    Capture      chan    delay trims, offsets, alignment status
0x5    Selector     chan    selection table and its arm
0x6    Channelizer  chan    none; an access returns an error
0x8    Lane         dsp     lane status and counters
0x9    Decimator    dsp     decimation factor
0xA    Detector     dsp     detector mask, FFT length, period, threshold
0xB    Recorder     dsp     recorder mask, sample format, scaling
0xC    Memory       mem     SRAM controller status
=====  ===========  ======  ===============================================

Every unit's register port carries the request and response words below, both in the
unit's own domain (``reg_req_t`` and ``reg_rsp_t`` of the shared package).

=================  =====  ==================================================================
Field              Bits   Meaning
=================  =====  ==================================================================
``req.stb``        1      a request, high for one cycle
``req.write``      1      1 write, 0 read
``req.address``    16     word address, block in bits 15 to 12, offset in bits 11 to 0
``req.data``       32     write data
``rsp.ack``        1      the answer, high for one cycle
``rsp.error``      1      the access was refused or failed, valid with ``ack``
``rsp.data``       32     read data, valid with ``ack`` on a read
=================  =====  ==================================================================

A unit answers each request with exactly one ``ack``, at most 16 cycles of its own clock
after ``stb`` (``REG_ACK_CYCLES``), and receives no new request before that answer. The
fixed delay of each block is given with its registers.

The control engine of the network unit is the only master of the register bus. It
issues one access at a time and waits for its acknowledgement, so the operations of
control messages reach the bus strictly in the order in which they run and never
overlap. Every access ends with an acknowledgement that carries an error flag. The
outcome of each case where accesses meet a reset, a missing clock or each other is
fixed as follows.

==================================================  =========================================
Case                                                Outcome
==================================================  =========================================
Block number not in the table above                 error, at once
Target domain in reset or its clock absent          error, at once
Target domain reset during an access                error when ctrl sees it, within 4 cycles
Target clock stopped during an access               error at the bridge time-out at the latest
No answer within 256 ctrl cycles of a bridge        error; a late answer is discarded
No answer within 264 ctrl cycles (5.3 us)           error; a late answer is discarded
Request while another access is in progress         error, the first access continues
Write to a read-only register or unknown address    error, nothing changes
First cycle after a domain reset ends               access proceeds normally
==================================================  =========================================

The chan, dsp and mem blocks are reached through a bridge, which ends an access that
has no answer 256 ctrl cycles after it took the request, ahead of the bus time-out of
264 cycles. The ctrl blocks always answer within five ctrl cycles. A stopped clock is
seen by its monitor only at the end of a 20.48 us window, so the bridge time-out
usually ends such an access first. A request that reaches the bus while an access is in progress can
only come from a master other than the control engine. It is answered with an error at
once. If it comes in the cycle in which the first access's answer arrives, that answer
is lost, and the first access, which has taken effect, ends with the time-out error.

A bridge carries each access into the chan, dsp and mem domains. It holds the request
fields steady and sends a two-bit Gray-coded sequence number through a two-flop
synchronizer. The target samples the fields when the new number arrives and returns the
number with its answer. An answer whose number does not match the access in progress is
discarded, so a late answer after a time-out never completes a later access. While the
target domain is down, both sequence numbers are held at zero.

A ctrl reset returns the ctrl side of each bridge to sequence number zero with its
request fields cleared, while the target side keeps the number it last saw. A target
whose number was not zero therefore takes one more access after a ctrl reset, a read of
word address 0x0000 on its own domain's bus. The chan and dsp decoders answer it with
an error and BLOCK_MEMORY with its ID. The answer is discarded and nothing changes.

System registers
----------------

The system block holds the registers below. R is read-only, W write-only, RW read and
write. The value given is the one after configuration. A read of a W register, a write
of an R register and an access to any other offset return an error and change nothing.
Bits not listed read as zero. Every access is answered two ctrl cycles after its request
reaches the bus.

=======  =============  ===  ===========  ================================================
Offset   Name           R/W  Value        Contents
=======  =============  ===  ===========  ================================================
0x000    ID             R    0x4F4C5231
0x001    BUILD          R    see below    samples in a second of this build
0x002    SCRATCH        RW   0            free for the host
0x010    RESET          W    -            1 pulses a domain reset: bits 0-3 cap0-cap3,
                                          4 chan, 5 dsp, 6 mem, 7 rx, 8 tx, 9 ctrl.
                                          Bits 31-10 are ignored
0x011    STATUS         R    -            0 station PLL lock, 1 mem PLL lock, 2 local
                                          PLL lock, 3 all converters in frame lock,
                                          4-7 channel lost, 8 link up, 9 tracking record
                                          lost, 12-20 clock present (cap0-cap3, chan,
                                          dsp, mem, rx, tx), 23-31 domain in reset (same
                                          order)
0x020    CLOCK_COUNT    R    -            0x020 to 0x028: [15:0] cycles of each clock in
                                          the last 20.48 us window (cap0-cap3, chan,
                                          dsp, mem, rx, tx)
0x030    TIME_SECOND    R    0            current second
0x031    TIME_SET       W    -            number of the second that the next 1PPS edge
                                          starts
0x032    TIME_STATUS    R    0            0 time known, 1 set pending, 2 bridging,
                                          31-16 seconds bridged in a row
0x033    BRIDGE_LIMIT   RW   see below    seconds that may be bridged before the time is
                                          unknown
0x034    PPS_ERRORS     R    0            [15:0] 1PPS edges ignored because they came
                                          too early, wrapping
=======  =============  ===  ===========  ================================================

STATUS bit 9 is sticky. It is set when a tracking record finds the record queue of its
lane full and is dropped, and only a dsp reset clears it. The CLOCK_COUNT registers and
STATUS bits 12 to 20 change only at the end of each 20.48 us window.

Status LEDs
-----------

The four LED outputs are driven from the ctrl domain as listed below. Each is high when
the condition holds.

==========  ==================================================================
Port        High when
==========  ==================================================================
``led[0]``  bit 24 of a free-running ctrl cycle counter, a square wave of
            0.67 s period at 50 MHz that stays low while ctrl is in reset
``led[1]``  the station PLL and the mem PLL are both locked
``led[2]``  the time of day is known (TIME_STATUS bit 0)
``led[3]``  the link is up (STATUS bit 8)
==========  ==================================================================

Requests that meet
------------------

A write to RESET is acknowledged first. The reset requests it names are raised in the
ctrl cycle in which the acknowledgement leaves the bus and last at least 16 ctrl cycles,
so the next access to a domain named in the write ends with an error, as in the table
of the register access section, until the domain is out of reset again. The outcomes of
the other places where a register write meets the hardware are listed below.

================================================  ============================================
Case                                              Outcome
================================================  ============================================
RESET write with bit 9 set                        ctrl resets two cycles after the write. The
                                                  acknowledgement is lost with the control
                                                  engine, so the request gets no answer, its
                                                  later operations do not run and the session
                                                  is closed
RESET write with bit 8 set                        the answer to the request waits until tx is
                                                  out of reset
RESET write with bit 7 set                        frames received during the reset, and those
                                                  waiting in the receive FIFO, are lost
TIME_SET write and a 1PPS edge in one cycle       the edge steps the second by one. The written
                                                  value is kept and starts the edge after
Two TIME_SET writes before an edge                the later value starts that edge
TIME_SET write while the time is bridged          applied at the next 1PPS edge that arrives,
                                                  never at a bridged second
================================================  ============================================

An edge counts for TIME_SET in the ctrl cycle in which it leaves the 1PPS synchronizer,
two or three ctrl cycles after the input rises. The write reaches the time keeper one
ctrl cycle after its strobe on the bus.

Build parameters
----------------

The top level has two parameters, ``SAMPLES_PER_SECOND`` and ``FFT_LOG2_MAX``. The
production image uses the first column below. The simulation build of the top-level
testbench uses the second, and several counts of the design follow from it.

=============================  ===========  ==========  ==================================
Value                          Production   Simulation  Seen in
=============================  ===========  ==========  ==================================
``SAMPLES_PER_SECOND``         200,000,000  320,000     BUILD, second length
``FFT_LOG2_MAX``               13           8           LENGTH_LOG2 default and maximum
ctrl cycles in a second        50,000,000   80,000      time of day, scheduler cycle count
BRIDGE_LIMIT at configuration  5,000        4           TIME_STATUS, time known
Quiet time (QUIET_CYCLES)      200,000,000  2,000       control sessions
PHY reset (ctrl cycles)        500,000      200         ``phy_reset_n``
Reboot delay (REBOOT_CYCLES)   50,000       500         ``prog_n``
Channelizer delay label        1 frame      1 frame     decimator DELAY bits 31 to 16
=============================  ===========  ==========  ==================================
