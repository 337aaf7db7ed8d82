.. ===========================================================================
.. clocks.rst : clocks, resets, crossings and their bounds
.. ===========================================================================

Clocks and resets
=================

Clock plan
----------

The channelizer and dechirp clocks come from the 10 MHz station reference, which also
clocks the converters, so the capture clocks and the channelizer clock are locked in
frequency. The channelizer consumes exactly the converter rate with no idle cycles, so a
free-running oscillator there would fill the 16-word capture FIFOs within milliseconds.
Control and network run from the 25 MHz local oscillator, so the host keeps its link
while the station reference is absent. The 10 MHz reference frequency is an assumption
about the board.

The clocks of the design are listed in the table below. The constraints check compares
the pin clocks with the constraints file and recomputes each PLL output from the divider
and phase settings in the system unit.

===============  =======  ===========  ======  =====
Clock            MHz      Source       Output  Phase
===============  =======  ===========  ======  =====
ref_10m          10       pin          -       -
osc_25m          25       pin          -       -
osc_25m_mem      25       pin          -       -
adc_clk[0]       200      pin          -       -
adc_clk[1]       200      pin          -       -
adc_clk[2]       200      pin          -       -
adc_clk[3]       200      pin          -       -
rgmii_rxc        125      pin          -       -
chan_clk         100      station_pll  CLKOP   0
dsp_clk          75       station_pll  CLKOS   0
mem_clk          133.333  mem_pll      CLKOP   0
mem_capture_clk  133.333  mem_pll      CLKOS   315
tx_clk           125      local_pll    CLKOP   0
tx_clk90         125      local_pll    CLKOS   90
ctrl_clk         50       local_pll    CLKOS2  0
===============  =======  ===========  ======  =====

The station PLL (PLL_UL) runs its VCO at 600 MHz from the 10 MHz reference on the
ULC_GPLL0T_IN ball. The mem PLL (PLL_UR) runs at 800 MHz from a copy of the 25 MHz
oscillator on URC_GPLL1T_IN, and its CLKOS output ``mem_capture_clk`` is the source of
the forwarded SRAM clocks, at a phase set by the SRAM interface budget (see the detector
section). Both share one VCO and feedback, so the phase to ``mem_clk`` is the same after
every lock. The plan captured read data on this phase, but an I/O cell of the device has
one clock for its input and output registers, so the data pads could not hold an output
register on ``mem_clk`` and an input register on another clock. Read data is therefore
captured on ``mem_clk``, and the SRAM clock is moved instead. A second PLL on the same oscillator would divide its reference by
three and could lock on any of three input edges 40 ns apart, which is why no other PLL
provides a capture phase. The local PLL (PLL_LL) runs at 500 MHz from the oscillator on
LLC_GPLL0T_IN. PLL_LR is spare.

Each converter pair clock enters on a PCLK ball and becomes the 200 MHz edge clock of its
bank through an ECLKSYNCB. A CLKDIVF divides it by two into the 100 MHz capture clock of
that converter (cap0 to cap3), which uses all four dividers of the device. The plan
centred the edge clock in the data eye with a DLLDELD, but nextpnr-ecp5 refuses that
cell, so every data, frame and 1PPS input is delayed instead by a DELAYF that starts a
quarter of a bit late (see the capture section).

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released
synchronously in its own clock by a three-flop synchronizer. The reset requests are
formed in the ctrl domain, which runs whenever the local oscillator does. A domain reset
is requested by loss of lock of its PLL, by its clock monitor, or by its bit in the
system reset register, and lasts at least 16 ctrl cycles, so the register bridges always
see it. The ctrl domain itself is reset by the lock of the local PLL and by its own
register bit, which is stretched to 32 cycles by a counter that has no reset.

The sources of each domain reset are listed below.

=========  ===========================================  =========================
Domain     Asserted by                                  Released
=========  ===========================================  =========================
cap0-cap3  capture clock monitor, host bit                 on its own capture clock
chan       station PLL lock, chan monitor, host bit     on chan_clk
dsp        station PLL lock, dsp monitor, host bit      on dsp_clk
mem        mem PLL lock, mem monitor, host bit          on mem_clk
rx         rx monitor (PHY receive clock), host bit     on rgmii_rxc
tx         local PLL lock, host bit                     on tx_clk
ctrl       local PLL lock, host bit                     on ctrl_clk
=========  ===========================================  =========================

A capture reset also resets the CLKDIVF whose output the capture monitor counts. A held
reset would therefore keep the divider stopped and the clock dead for good, so a dead
capture clock is answered with a reset pulse of 16 ctrl cycles followed by three free
monitor windows (61 us) before the clock is judged again. A monitor window that held a
reset of its capture domain is not judged at all, because the divider was stopped on
purpose.

Host configuration keeps its value through every domain reset. A reset caused by the
loss of a clock must not undo what the host set, because the receiver recovers at the
next 1PPS without host action. Configuration registers therefore have no reset and take
their defaults when the device is configured. The two configuration registers of the
system unit are the exception: a ctrl reset returns SCRATCH to 0 and BRIDGE_LIMIT to its
value after configuration, so the host writes BRIDGE_LIMIT again after a ctrl reset if
it had changed it. A reset clears state, counters and data in flight, and status that
describes them.

Every dual-clock FIFO holds both of its sides in reset while either domain is in reset,
so it is empty and refuses writes until both sides are released. No port therefore
accepts a transfer while the logic behind it is in reset. The host's predict tables and
the time of day live in the ctrl domain and are not cleared by a chan or dsp reset.

Clock monitors
--------------

Each monitored clock drives a free-running 16-bit Gray counter that has no reset, so it
keeps counting while its own domain is held in reset. The ctrl domain samples it through
a two-flop synchronizer and takes the difference over a window of 1,024 ctrl cycles
(20.48 us). A clock is present when the count lies within 1/16 of its nominal value
(2,048 for 100 MHz, 1,536 for 75 MHz, 2,731 for 133.33 MHz and 2,560 for 125 MHz). The
last count of every clock can be read from the system registers.

Time of day
-----------

The integer second is kept in the ctrl domain from the fifth 1PPS ball. An edge more
than half a second after the previous accepted edge starts a new second. When no edge
has come 1/1,024 of a second after it was due, the second is bridged from the ctrl clock
and the next edge re-anchors the count without adding a second. An edge less than half a
second after an accepted edge is counted as a 1PPS error and ignored. The host sets the
time by writing the number of the second that the next edge starts, and the time is
known from that edge on. With a bridge limit of L, the time stays known through L - 1
bridged seconds in a row and becomes unknown at the L-th. The default limit of 5,000 s assumes a local
oscillator within 50 ppm, which keeps the bridged edge within a quarter of a second of
the true one.

Clock crossings
---------------

Every path from a register, memory or multiplier of one clock to one of another clock
passes a synchronizer of one of the kinds below. ``make cdc-check`` finds the crossings in
the flattened netlist, traces each register input back through logic, global buffers and
memories to the registers that launch it, and names the synchronizer that receives it by
the source module of the receiving register. A crossing of no known kind fails the check.
Tables that are never written (FFT twiddles, channelizer coefficients) are read-only
contents set at configuration and carry no crossing.

The kinds of synchronizer and the bound that each must meet in the routed design are
listed below. T(dst) and T(src) are the periods of the receiving and the sending clock.

================================  ==========================================  ====================  =====================
Kind                              Receiver                                    Maximum data delay    Skew within the bus
================================  ==========================================  ====================  =====================
Two-flop synchronizer             first stage of ``sync_bit``                 T(dst)                -
Gray pointer                      first stage of a pointer or monitor count   min(T(src), T(dst))   T(dst)
Register bridge request           ``target_req`` of ``reg_bridge``            T(dst)                T(dst)
Register bridge answer            ``ctrl_rsp`` of ``reg_bridge``              T(dst)                T(dst)
Held bus                          register enabled by a synchronized flag     T(dst)                T(dst)
FIFO word                         read of a dual-clock FIFO memory            not bounded           not bounded
Reset synchronizer                asynchronous clear of ``reset_sync``        not bounded           not bounded
================================  ==========================================  ====================  =====================

A Gray pointer changes one bit per write, so its bits must arrive within one receiving
period of each other, and each bit within one period of either clock, or the receiver
could see two steps at once. A held bus is launched no later than its flag, and it is
taken at least two receiving edges after the flag reaches its synchronizer, so a delay
of one receiving period keeps a period in hand. A FIFO word is written at the write edge
that also advances the Gray pointer, and it is read no earlier than two read edges after
that pointer has been captured, so its timing is that of the pointer. The assertion of a reset
is asynchronous by design, and its release is timed by nextpnr inside the receiving
domain. The lock output of a PLL is an asynchronous level, and nextpnr does not time it.

Four held buses cross without a synchronizer of their own. The RTL keeps each of them
still until its flag has passed, and the check accepts them only by the source modules
named below.

==================================  ===========================  ==================================================
Bus                                 Flag                         Held
==================================  ===========================  ==================================================
Register bridge request and answer  Gray-coded sequence          from the sequence step until the answer or time-out
Selection mask and second (chan)    ``select_crossing`` pulse    by chan for the whole second
Armed second (ctrl)                 ``armed_synchronizer``       by ctrl while the armed flag is set
Training report (capture)           ``busy_sync``                by the capture clock while busy is low
==================================  ===========================  ==================================================

Crossings of the final netlist
------------------------------

``make cdc-check`` on the synthesized netlist of 8b6d2fd finds 305 crossings in 106
groups, and none is unresolved. A crossing is one receiving instance, and a group is
one source domain, destination domain and kind. The crossings are listed below by
domain pair, with the number of each kind. The four capture domains are counted
together, and each of them holds a quarter of the cap0-cap3 figures. PLL lock is the
lock output of a PLL, which has no clock. Word is a FIFO word read after its Gray
pointer, Sync a two-flop synchronizer, Held a held bus, Bridge a register bridge
request from ctrl or answer to ctrl, and Reset a reset synchronizer.

=========  =========  ====  ====  ====  ====  ======  =====  ==============================================
From       To         Word  Gray  Sync  Held  Bridge  Reset  What crosses
=========  =========  ====  ====  ====  ====  ======  =====  ==============================================
PLL lock   ctrl       -     -     3     -     -       2      lock of the three PLLs into STATUS, ctrl reset
PLL lock   tx         -     -     -     -     -       2      tx reset
cap0-cap3  chan       4     8     8     4     -       16     capture words, capture FIFO write pointer,
                                                             configuration FIFO read pointer, search busy
                                                             and capture domain up, training report, FIFO
                                                             resets
cap0-cap3  ctrl       -     4     4     -     -       -      clock monitor counts, frame lock
chan       cap0-cap3  4     8     -     -     -       16     configuration words, capture FIFO read and
                                                             configuration FIFO write pointers, FIFO
                                                             resets (chan reset and the clear of a lost
                                                             channel)
chan       ctrl       -     2     7     -     1       2      time-of-day FIFO read pointer, chan monitor
                                                             count, bridge answer and its two sequence bits,
                                                             chan up, four channel lost flags, FIFO reset
chan       dsp        2     2     2     2     -       6      lane words and their write pointers, selection
                                                             switch pulse with the held mask and second,
                                                             chan reset level, FIFO and pulse resets
ctrl       cap0-cap3  -     -     -     -     -       8      capture domain resets
ctrl       chan       1     1     2     -     1       4      time-of-day words and write pointer, bridge
                                                             request and its two sequence bits, chan reset,
                                                             FIFO reset
ctrl       dsp        1     1     6     1     1       10     staging words and write pointer, armed flag
                                                             with the held armed second, staged and taken
                                                             acknowledgements, bridge request and its two
                                                             sequence bits, dsp reset, recorder settings
                                                             reset and clear, FIFO and pulse resets
ctrl       mem        -     -     2     -     1       2      bridge request and its two sequence bits, mem
                                                             reset
ctrl       rx         -     1     -     -     -       4      receive FIFO read pointer, rx reset, FIFO reset
ctrl       tx         3     4     1     -     -       14     control frames and their lengths, settings and
                                                             time of day with their write pointers,
                                                             transmit status read pointer, tx reset,
                                                             address copies reset and clear, FIFO and
                                                             holder resets
dsp        chan       -     2     1     -     -       6      lane FIFO read pointers, selection switch
                                                             acknowledgement, FIFO and pulse resets
dsp        ctrl       -     2     9     -     1       6      staging FIFO read pointer, dsp monitor count,
                                                             bridge answer and its two sequence bits,
                                                             staged and taken pulses, lanes loaded, all
                                                             slots staged, dsp up (system and network
                                                             units), tracking record lost, FIFO and pulse
                                                             resets
dsp        mem        2     4     2     -     -       8      SRAM access pairs, request write and response
                                                             read pointers, dsp liveness, FIFO resets
dsp        tx         5     5     -     -     -       12     recorder words and descriptors, tracking
                                                             records, report words and descriptors, their
                                                             write pointers, FIFO and holder resets
mem        ctrl       -     1     3     -     1       -      mem monitor count, bridge answer and its two
                                                             sequence bits, mem up
mem        dsp        2     4     2     -     -       8      SRAM read data, request read and response
                                                             write pointers, mem liveness, FIFO resets
rx         ctrl       1     2     1     -     -       4      received frame words and write pointer, rx
                                                             monitor count, link status, rx reset seen by
                                                             the receive FIFO and the control engine
tx         ctrl       1     5     -     -     -       10     transmit status, read pointers of the control,
                                                             length and setting FIFOs, status write
                                                             pointer, tx monitor count, tx reset seen by
                                                             the FIFOs and the control engine
tx         dsp        -     5     -     -     -       12     recorder FIFO read pointers, tx reset seen by
                                                             the FIFOs and by the packer
Total                 26    61    53    7     6       152
=========  =========  ====  ====  ====  ====  ======  =====  ==============================================

Each crossing of a unit is described with its unit. The system unit has no section of its
own, so its crossings are listed below with their synchronizers.

===========================  ==========  ====================================================
Signal                       From, to    Synchronizer
===========================  ==========  ====================================================
Domain resets                ctrl, each  ``reset_sync`` in the receiving domain, asserted
                                         asynchronously
ctrl and tx reset by lock    PLL, ctrl   ``reset_sync`` cleared by the lock of the local PLL
                             and tx
PLL lock status              PLL, ctrl   ``sync_bit``, one for each PLL
Frame lock of a converter    capk, ctrl  ``sync_bit``, one for each converter
Channel lost                 chan, ctrl  ``sync_bit`` for each converter, from a register in
                                         chan
Tracking record lost         dsp, ctrl   ``sync_bit``
chan, dsp and mem up         each, ctrl  ``sync_bit`` of the domain's reset
Clock monitor counts         each, ctrl  16-bit Gray count, nine monitors
Register bridge request      ctrl, each  fields held, two Gray-coded sequence bits through
                                         ``sync_bit``
Register bridge answer       each, ctrl  answer held, two sequence bits through ``sync_bit``
===========================  ==========  ====================================================

Routed bounds
-------------

``make cdc-bounds`` bounds every crossing on a finished route. nextpnr loads the routed
design and walks each crossing bit from the receiving pin back to the launching register.
Each net arc takes the routed delay that nextpnr computes for it as the latest delay and
the sum of the minimum delays of its pips as the earliest. Each cell arc takes the
earliest and latest figures of the speed grade 7 timing database that nextpnr is built
from (clock to output 0.38 to 0.46 ns, LUT input to output 0.18 to 0.21 ns). nextpnr
gives the primary clock network no delay, so a register's clock arrives with the route
from its PLL or divider to the global buffer. The skew of a bus is the spread of the
arrival times of its bits, taken from the earliest to the latest, with each bit's
launching and receiving clock included. A bound exceeded, a crossing bit with no routed path, or a route without path
delays fails the target, and ``bounds-selftest`` shows each failure on a test pair.

On run 13, seed 5 (netlist of b16d98c, scripts of e753b41, run record
``release-cdc``), every clock reaches its buffer 0.15 ns after its source, and every
bounded bus is within its bound, as summarized below.

=======================  =====  ====  =========  =====  =========  =====
Kind                     Buses  Bits  Max delay  Bound  Max skew   Bound
=======================  =====  ====  =========  =====  =========  =====
Gray pointer             61     416   2.22 ns    10.00  1.45 ns    10.00
Two-flop synchronizer    36     36    2.25 ns    20.00  -          -
Register bridge request  3      111   2.35 ns    13.33  1.64 ns    13.33
Register bridge answer   3      99    2.59 ns    20.00  1.58 ns    20.00
Held bus                 3      88    6.88 ns    13.33  5.56 ns    13.33
=======================  =====  ====  =========  =====  =========  =====

Each figure is the worst of its kind, and its bound is that of the same bus. The
netlist of b16d98c held ten unsynchronized bits read by ``REG_STATUS`` in the system
unit (``channel_lost`` from chan, ``record_overflow`` from dsp and the lock of the local
PLL), so ``make cdc-check`` failed on it. In the final netlist each of them passes a
two-flop synchronizer of the system unit, and the armed flag of the predict scheduler
leaves ctrl from a flip-flop, as listed in the section on crossings of the final
netlist. The netlist of fcd7e5d, routed in run 25 on seed 4, has 122 bounded buses and
none over its bound (run record ``release-cdc``). The crossings of the netlists of
f4499f2 and 8b6d2fd have not been bounded on a route.

Related clocks
--------------

chan and dsp come from one PLL, and so do tx, tx90 and ctrl, and mem and mem capture.
nextpnr 0.11.1 gives the delay between two outputs of one PLL the wrong sign, so its
setup and hold figures for these pairs are not used. ``make related-hold`` works them
out instead. The period and phase of each output follow from the divider and phase
settings in the system unit, the dividers of one PLL start together, and the setup and
hold windows are the shortest over the common period of the pair (40 ns for chan and
dsp and for tx and ctrl). Each path then takes the clock arrivals and data delays of the routed bounds
and the setup and hold of the slice register from the timing database. A path that is
not received by a synchronizer must have a positive setup and hold margin, or the target
fails. A path into a synchronizer is asynchronous by design and is bounded as above.
The two primary nets of a pair are taken to differ by up to 0.1 ns (assumed).

On run 13, seed 5 (run record ``release-hold``), every path between related clocks is
received by a synchronizer, and tx90 and mem capture drive only the DDR cells of the
forwarded clocks, whose relation to the data is in the interface budgets. The timed
paths still have positive margins, listed below by pair.

=======  =======  ============  ===========  ==========
Launch   Capture  Setup window  Worst setup  Worst hold
=======  =======  ============  ===========  ==========
chan     dsp      3.333 ns      1.360 ns     0.337 ns
dsp      chan     3.333 ns      1.840 ns     0.408 ns
ctrl     tx       4.000 ns      2.302 ns     0.343 ns
tx       ctrl     4.000 ns      2.086 ns     0.476 ns
=======  =======  ============  ===========  ==========
