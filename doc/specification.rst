==========================================
Open-Loop Receiver Image: Specification
==========================================

.. sectnum::
   :depth: 2

Design
======

The receiver is one image for an LFE5U-85F in the CABGA554 package, speed grade 7. Four
converters deliver 200 Msps real samples of 8 bits, two bands in two polarizations. Each
input has its own polyphase channelizer that produces 64 complex subbands of 1.5625 MHz.
A selector picks 64 of the 256 subbands and hands them to two processing lanes of 32
subbands each. Every lane dechirps each subband by its own Doppler predict and then
decimates it. The decimated samples go two ways. The recorder streams them over gigabit
Ethernet, and the detector corner-turns them through SRAM A, transforms them with FFTs of
up to 8,192 points, accumulates power in SRAM B, finds each subband's peak and feeds the
residual back into that subband's predict. The host controls the receiver through a
register bus reached over UDP, and writes new images to the configuration flash over the
same link.

The device provides 83,640 LUT4, 208 DP16KD blocks of 18 Kb, 156 MULT18X18D multipliers,
4 PLLs and 259 user I/O in this package.

.. include:: spec/clocks.rst

Data path and rates
===================

Rates
-----

A converter frame is 128 samples, which is 640 ns, 64 chan cycles and 48 dsp cycles. Every
subband yields one complex sample per frame, so each of the 64 selected subbands is
visited exactly once per frame whatever the selection. The rates at each point of the
data path are listed below.

=====================  =========================  ==========  =======  =============
Point                  Rate                       Word        Clock    Load
=====================  =========================  ==========  =======  =============
Converter pair         400 Mb/s DDR               2 bits      200 MHz  -
Capture output         200 Msps                   2 x 8 bits  capk     100%
Channelizer input      2 samples a cycle          16 bits     chan     100%
Channelizer output     1 subband sample a cycle   2 x 18      chan     100%
Selector output        100 Msps                   72 bits     chan     100%
Lane input             50 Msps a lane, 32 slots   72 bits     dsp      67%
Decimator output       50/D Msps a lane           2 x 18      dsp      67% / D
Detector input         40 Msps at most            2 x 18      dsp      53% at most
Corner turn, SRAM A    40 M writes, 40 M reads/s  36 bits     mem      60%
Power sums, SRAM B     40 M reads, 40 M writes/s  36 bits     mem      60%
Recorder               600 Mb/s payload at most   bytes       tx       under 70%
=====================  =========================  ==========  =======  =============

The lane load is 32 samples in 48 cycles. The SRAM load is 80 M accesses per second
against 133.33 M, since both SRAMs have no turnaround cycles. The detector input limit of
40 Msps is the customer's cap. It keeps each SRAM at 60% of its capacity, and the
detector refuses a subband mask whose total rate, 1.5625/D Msps per enabled subband,
exceeds it.

Memory sizes
------------

The corner turn holds two pages of 64 subbands by 8,192 samples of 36 bits, which is
2 x 2^19 = 2^20 words and exactly fills a 1M x 36 SRAM. The power sums hold one 36-bit
accumulator for each of 64 x 8,192 bins, which is half of SRAM B. The scaling of the
power before it is summed is given in the detector section.

The simulation second is 320,000 converter samples (2,500 frames, 1.6 ms). It is the
shortest second for which every legal decimation factor gives a whole number of output
samples per second and keeps output sample 0 on the epoch. With it, a CI run crosses
several epochs, and the detector uses a 256-point FFT.

Units
=====

.. include:: spec/capture.rst
.. include:: spec/channelizer.rst
.. include:: spec/lanes.rst
.. include:: spec/decimator.rst
.. include:: spec/detector.rst
.. include:: spec/network.rst

Whole design
============

Resources
---------

The whole design of release 1.0 (commit ea7c968) synthesizes to the figures below
(``make synth``, Yosys 0.69, ``synth_ecp5 -nowidelut``). nextpnr packs its logic into
70,242 of the 83,640 TRELLIS_COMB sites (84%) and 57,923 flip-flops, and uses 15 of the
16 primary clock nets (run record top-pnr, run 34, seed 4): 12 clocks and the dsp, chan
and ctrl resets, each reset carried from its flop by a DCCA. The FFT steps on a valid bit
that travels with its data, so it needs no enable net.

===============  =======  =========  ====
Resource         Used     Available  Use
===============  =======  =========  ====
LUT4             39,772   -          -
CCU2C            9,953    -          -
LUT RAM cells    1,003    -          -
Flip-flops       57,628   83,640     69%
DP16KD           183      208        88%
MULT18X18D       118      156        76%
DCCA             3        56         5%
EHXPLLL          3        4          75%
CLKDIVF          4        4          100%
===============  =======  =========  ====

The field upgrade adds to the detector and the network unit only. The figures of both
units in release 1.0, against which the upgrade's growth is measured, are listed in the
run record of the field upgrade's baseline.

Floorplan
---------

The placer works inside region constraints that flow/floorplan.py sets before
placement. Each channelizer and the capture logic of its converter take one quarter of
the upper half, next to the converter's pins, with 20 of the 24 to 28 multipliers of
that quarter's multiplier row and its share of one block RAM row. The converter's
channel state in the shared release logic, its copies of the shared release flags and
its copy of the register request go with it, since left free they settled by the shared
logic and a channel's own read decision crossed the die and back (run record top-pnr,
run 18). The other 38
multipliers go to row 58, the two decimator lanes stay in the lower half, and each SRAM
port and controller sits next to its pins. Every other unit is placed freely. The
regions of the default set, G, are listed below, in tiles counted from the upper left
corner of the die (127 by 96). Set G assigns whole placement clusters, each to the
region that most of its named cells ask for.

=========  ===========  =======  ====================================================
Region     Columns      Rows     Contents
=========  ===========  =======  ====================================================
chan1      1 to 62      1-27     channelizer 1, converter 1 (pins in rows 14 to 20),
                                 multiplier row 10, block RAM row 22
chan3      64 to 125    1-27     channelizer 3, converter 3, the same rows
chan0      1 to 62      28-50    channelizer 0, converter 0 (pins in rows 35 to 44),
                                 multiplier row 34, block RAM row 46
chan2      64 to 125    28-50    channelizer 2, converter 2, the same rows
sram_a     1 to 110     1-9      SRAM A port and controller, pads along the top edge
sram_b     104 to 125   47-94    SRAM B port and controller, pads on the right edge
row58      1 to 125     52-64    multipliers of the lanes, decimators and detector
lower      1 to 125     52-94    decimator lanes
=========  ===========  =======  ====================================================

Left to itself the placer filled multiplier row 34 and block RAM rows 22 and 70, and
the router did not converge on the congestion around them (run record top-pnr, runs 4
to 8). With the regions the placer's wirelength falls by about a quarter and router1
finishes the route (runs 9, 10, 12, 13, 15 and 17). The static placer's strict
legaliser places a cluster whole and never returns when a cluster's cells are
constrained to two regions that do not overlap, and its refining annealer hung when a
block RAM or multiplier region ended between block columns (run record top-floorplan).
flow/floorplan.py therefore refuses, with a message and before it constrains a cell, a
plan with a split cluster, a region that needs more than 85% of its logic tiles or more
block RAM or multiplier sites than it holds, a carry chain wider than its region, an
empty region or a block region edge between block columns. Set H adds to set G a region for each dechirp lane, the left and the right half of
the lower half (columns 1 to 62 and 64 to 125, rows 51 to 94), because the free lanes of
set G spread one lane's boundary decision over half the die (run 20). Set B (without the
SRAM regions) and sets E and F (the detector in the middle of the lower half, and in E
each dechirp lane with its decimator on one side) remain selectable. The buses between units
carry two register stages each, so that they can cross the regions.

The static placer's strict legaliser places the lone flip-flops (those in no cluster
with a LUT) last, and a flip-flop needs a slice whose flip-flops share its clock, clock
enable and set or reset nets, its control set. Where the unconstrained logic has filled
a region, the last lone flip-flops of a set find no slice of their set and evict one
another without end (run record legaliser-stall). flow/floorplan.py therefore reserves
pocket tiles in each region, which no other cell may enter, for the lone flip-flops of
every set of up to 24 flip-flops in the region and, in a region that overlaps no larger
one, of every set of up to 1,000 whose flip-flops are mostly lone. The pockets are spread
on a grid over the region, twice the tiles that the sets need and two more, and keep out
of the smaller regions that overlap the region's box, whose LUT RAM needs the free tiles
there. In set G they take 64, 96, 98 and 64 tiles of chan0 to chan3 and 30 of each
SRAM region. The rules rest on the placements seen (run record legaliser-stall,
sections 5.1 to 5.4, and run record top-pnr, run 34), not on a bound.

.. include:: spec/protocol_models.rst

Pins and banks
==============

The requirements place the SRAMs and the PHY on the top and bottom edges. This package
cannot hold them there, and the bank capacity of the device, which is the external
figure, is kept. The top banks 0 and 1 hold 72 pins and the bottom banks 4 and 8 hold
27, of which bank 8 carries the configuration flash. Two SRAMs need 2 x 60 = 120 pins
(20 address, 36 data, clock, chip enable, write enable and ADV/LD each, with OE, CEN, byte
writes, ZZ and MODE strapped on the board), and the PHY needs 16, so 136 pins would have
to fit in 99. SRAM A therefore takes the top banks, SRAM B takes bank 3 and bank 4 at the
lower right, and the PHY takes bank 6 at the lower left. The converters keep the left
and right edges, two to a bank in banks 7 and 2, next to the DSP rows.

The banks are used as follows. Used counts both balls of each LVDS pair.

====  ============  =====  ====  =====  ==============  ============================================
Bank  Edge          Balls  Used  VCCIO  Standards       Use
====  ============  =====  ====  =====  ==============  ============================================
0     Top left      32     32    2.5 V  LVCMOS25        SRAM A
1     Top right     40     29    2.5 V  LVCMOS25        SRAM A, 25 MHz oscillator copy on
                                                        URC_GPLL1T_IN
2     Right upper   32     26    2.5 V  LVDS, LVCMOS25  Converters 2 and 3, pair clocks on PCLKT2_0
                                                        and PCLKT2_1, one 1PPS ball each
3     Right lower   48     48    2.5 V  LVCMOS25        SRAM B
4     Bottom right  14     12    2.5 V  LVCMOS25        SRAM B
6     Left lower    48     22    3.3 V  LVCMOS33        RGMII, MDC, MDIO, PHY reset and interrupt,
                                                        25 MHz oscillator on LLC_GPLL0T_IN,
                                                        time-of-day 1PPS, LEDs
7     Left upper    32     27    2.5 V  LVDS, LVCMOS25  Converters 0 and 1, pair clocks on PCLKT7_0
                                                        and PCLKT7_1, one 1PPS ball each, 10 MHz
                                                        reference on ULC_GPLL0T_IN
8     Bottom left   13     6     3.3 V  LVCMOS33        SPI flash on the configuration pins,
                                                        PROGRAMN drive
====  ============  =====  ====  =====  ==============  ============================================

The plan uses 202 of the 259 balls. Each LVDS input uses the true side (pio A or C) of a
pair, and its complement is left free. The board fans the 1PPS out to five balls, one
next to each converter and one for the time of day, because a single ball cannot reach
four capture domains across the die within a sample. The flash clock leaves on the
configuration clock ball through USRMCLK and is not a port. The ball of every port is in
the interface document. The balls are taken from the Trellis device database by
``flow/pinplan.py``, which checks bank, pair side, clock function, single use and the
standard against the bank voltage, and writes the constraints file.

Beyond its I/O standard, a port takes the device's default settings except for those
listed below.

=================  ================================  ==============================================
Setting            Purpose                           Ports
=================  ================================  ==============================================
DIFFRESISTOR=100   100 ohm differential termination  ``adc_clk``, ``adc_data``, ``adc_frame``
SLEWRATE=FAST      7.5 ns bus, forwarded clock       every port of SRAM A and SRAM B
SLEWRATE=FAST      125 MHz DDR transmit              ``rgmii_txc``, ``rgmii_txd``, ``rgmii_tx_ctl``
PULLMODE=UP        open-drain signals of the PHY     ``phy_mdio``, ``phy_int_n``
=================  ================================  ==============================================

The configuration settings are CONFIG_IOVOLTAGE=3.3, which matches bank 8, a compressed
bitstream and a master SPI clock of 62 MHz (MCCLK_FREQ) for loading from the flash.

.. include:: spec/budgets.rst
.. include:: spec/verification.rst
.. include:: spec/verification_units.rst
.. include:: spec/verification_units2.rst
.. include:: spec/verification_release.rst
