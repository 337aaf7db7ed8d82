.. ===========================================================================
.. budgets.rst : timing budgets of the external interfaces
.. ===========================================================================

Interface timing budgets
========================

Every external interface is timed against the part on the other side of the board. The
device side of each budget comes from the routed design. The I/O registers, DDR cells
and pad buffers take the earliest and latest figures of the speed grade 7 timing
database that nextpnr is built from, fabric routes to and from the pads take their
routed delays, and the clocks take their routed arrival at the global buffer (0.15 ns
from every PLL output). The routed figures are those of run 13, seed 5 (run record
``release-cdc``). The part and board figures marked A are assumptions. They must be
replaced by the data sheets of the parts and the trace lengths of the board, and no
data sheet of a board part is among the project's references. A negative margin is a miss and is listed at
the end of this section.

nextpnr gives the primary clock network no delay. Where both ends of a path sit on
primary clocks, the network delay is common to both and the budget takes only the skew
between two primary nets, assumed 0.1 ns (A). Where a clock enters from a pin and
captures data from pins (RGMII receive), the network delay is not common, and the budget
states the margin as a function of it.

Device figures
--------------

The device figures used by the budgets are listed below, in ns.

===================================  ==============  =========================
Figure                               Value           Source
===================================  ==============  =========================
Output register to I/O logic output  1.109           timing database (OREG)
ODDRX1F clock to I/O logic output    0.861 to 0.865  timing database (ODDRX1F)
Input register setup / hold          0.378 / 0.285   timing database (IREG)
IDDRX1F setup / hold                 0.353 / 0.215   timing database (IDDRX1F)
LVCMOS25 output buffer               1.841 to 1.844  timing database
LVCMOS25 input buffer                0.857 to 0.940  timing database
LVCMOS33 output buffer               1.903 to 2.433  timing database
LVCMOS33 input buffer                0.956 to 1.055  timing database
PLL output to global buffer          0.15            routed, run 13 seed 5
rgmii_rxc ball to global buffer      0.25            routed, run 13 seed 5
Primary clock network                0               nextpnr model
Skew between two primary clock nets  0.1             A
===================================  ==============  =========================

SRAM A and SRAM B
-----------------

The SRAM interface is set out in the detector section (timing budget), with assumed
figures for the part, the board and the device. In the routed design every one of the
60 balls of each SRAM holds its registers (output, input and output enable for data,
output for address and control) or the ODDRX1F of the forwarded clock in the I/O logic
of its own cell, so the device side of the budget has
no fabric route. The routed figures that replace the assumed device rows are listed
below.

==========================================  ==============  ==============
Figure                                      Routed          Assumed before
==========================================  ==============  ==============
FPGA clock to pad, I/O register, LVCMOS25   3.100 to 3.103  3.0 to 4.2
Forwarded clock to pad, ODDRX1F             2.852 to 2.859  3.0 to 4.2
Forwarded clock ahead of the other outputs  0.244 to 0.251  0.4 (skew)
Pad to input register                       0.857 to 0.940  0.8 to 1.3
Input register setup / hold                 0.378 / 0.285   0.2 / 0.6
==========================================  ==============  ==============

The margins follow the detector section's arithmetic at T = 7.5 ns and p = 0.9375 ns,
with the SRAM and board figures left as assumed there (tCO 4.2, tDOH 1.5, setup and hold
at the SRAM 1.5 and 0.5, each trace 0.5 to 0.7 ns, A). The clock and data traces are
taken to differ by up to 0.2 ns (A), and the two primary nets by 0.1 ns.

* Write setup at the SRAM is T/2 - p - 0.251 - 0.2 - 0.1 - 1.5 = 0.76 ns.
* Write hold at the SRAM is T/2 + p + 0.244 - 0.2 - 0.1 - 0.5 = 4.13 ns.
* Read data at the input register is valid from 1.5 T + 2.859 + 0.7 + 4.2 + 0.7 +
  0.940 - p = 19.71 ns until 2.5 T + 2.852 + 0.5 + 1.5 + 0.5 + 0.857 - p = 24.02 ns after
  the launching edge, and it is captured at 3 T + 0.15 = 22.65 ns.
* Read setup is 22.65 - 0.1 - 0.378 - 19.71 = 2.46 ns.
* Read hold is 24.02 - 22.65 - 0.1 - 0.285 = 0.99 ns.

The margins are listed below beside those of the detector section.

===========  ================  =======  ======
Margin       Detector section  Routed   Result
===========  ================  =======  ======
Write setup  0.91 ns           0.76 ns  met
Write hold   3.79 ns           4.13 ns  met
Read setup   0.89 ns           2.46 ns  met
Read hold    1.01 ns           0.99 ns  met
===========  ================  =======  ======

Both SRAMs use LVCMOS25 banks and the same cells, so the figures hold for each.

RGMII receive
-------------

The PHY adds the receive clock delay, so each data and control bit is valid around each
edge of ``rgmii_rxc`` at the PHY. The clock enters on its ball and reaches the IDDRX1F
cells through a primary clock net, while the data reaches them straight from their balls.
The figures below are used.

==========================================  =======  ============
Figure                                      Value    Kind
==========================================  =======  ============
Data valid before each RXC edge at the PHY  1.2 ns   A
Data valid after each RXC edge at the PHY   1.2 ns   A
Skew between RXC and RXD traces             0.1 ns   A
Clock from its ball to the global buffer    0.25 ns  routed
Clock through the primary network           G        not modelled
==========================================  =======  ============

The setup margin is 1.2 - 0.1 - (1.055 - 0.956 - 0.25 - G) - 0.353 = 0.90 + G ns, and the
hold margin is 1.2 - 0.1 - (1.055 + 0.25 + G - 0.956) - 0.215 = 0.54 - G ns. With the
network delay that nextpnr models (G = 0), both are met. The hold margin becomes
negative for a network delay above 0.54 ns. No figure for G is available to the
project, so the receive hold is not shown to be met.

RGMII transmit
--------------

TXD and TX_CTL leave from ODDRX1F cells on ``tx_clk``, and TXC from an ODDRX1F on
``tx_clk90``, 2.000 ns later (90 degrees of 8 ns, from the PLL settings). The paths are
alike, so at the FPGA balls TXC follows the data by 2.000 ns less the skew between the
two paths. That skew is bounded by the spread of the LVCMOS33 output buffer over the
database's range (0.53 ns), since the database gives no figure for two buffers of one
die, and by the skew between the two primary nets (0.1 ns, A). The PHY is set without a
transmit delay of its own. The figures below are used.

===============================  ============  ====
Figure                           Value         Kind
===============================  ============  ====
PHY setup / hold at TXC          1.0 / 1.0 ns  A
Skew between TXC and TXD traces  0.1 ns        A
Half period of TXC               4.0 ns        PLL
===============================  ============  ====

The setup margin at the PHY is 2.0 - 0.534 - 0.1 - 0.1 - 1.0 = 0.27 ns, and the hold
margin is 4.0 - 2.0 - 0.534 - 0.1 - 0.1 - 1.0 = 0.27 ns. Both are met, with no allowance
for the duty cycle of ``tx_clk``.

SPI flash
---------

The flash runs SPI mode 0 at 25 MHz. SCK toggles at every ``ctrl_clk`` edge and leaves
through USRMCLK on the configuration clock pin. MOSI moves at the edge that lowers SCK,
and MISO is taken at the next edge that lowers it, 40 ns later. The registers sit in the
fabric, and their routes to and from the pads are those of run 13, seed 5. The path
from USRMCLK to its ball is not in nextpnr's timing model. The figures below are used.

=============================================  ==============  ======
Figure                                         Value           Kind
=============================================  ==============  ======
Register to USRMCLK                            5.84 to 7.05    routed
USRMCLK to the CCLK ball                       1 to 3 ns       A
Register to MOSI ball                          7.15 to 8.76    routed
Register to CS ball                            7.56 to 9.33    routed
MISO ball to register                          6.64 to 7.94    routed
Flash clock low to output valid                7 ns            A
Flash setup / hold                             2 / 3 ns        A
Each board trace                               0.3 ns          A
=============================================  ==============  ======

The SCK path therefore takes 6.84 to 10.05 ns. MOSI setup at the flash is 20 + 6.84 -
8.76 - 2 = 16.08 ns, and MOSI hold is 20 + 7.15 - 10.05 - 3 = 14.10 ns. MISO setup at
the FPGA is 40 - 10.05 - 0.3 - 7 - 0.3 - 7.94 = 14.41 ns. The SCK route, the flash and
the MISO route together take more than one ``ctrl_clk`` period, so MISO sampled at the
rising SCK edge, 20 ns after the falling one, would miss by 5.59 ns, and the flash engine
therefore samples at the following falling edge. MISO hold at the FPGA is the shortest
SCK path and MISO route, 6.84 + 6.64 = 13.48 ns, plus the flash output hold, against a
register hold under 0.3 ns.

MDIO
----

MDC runs at 2.5 MHz, 200 ns per half period, from ``ctrl_clk``. MDIO moves at the edge
that lowers MDC, and read data is taken at the edge that raises it. The routes are those
of run 13, seed 5. The PHY figures are those of IEEE 802.3, clause 22 (management
interface electrical characteristics), taken as assumed because no PHY data sheet is
among the references.

=============================================  ==============  ======
Figure                                         Value           Kind
=============================================  ==============  ======
Register to MDC ball                           4.92 to 6.14    routed
Register to MDIO ball                          5.05 to 6.29    routed
MDIO ball to register                          3.41 to 4.01    routed
PHY setup / hold at MDC                        10 / 10 ns      A
PHY clock to MDIO valid                        0 to 300 ns     A
Each board trace                               0.3 ns          A
=============================================  ==============  ======

MDIO leaves 1.37 ns later to 1.09 ns earlier than MDC, so the write setup and hold
margins at the PHY are 200 - 1.37 - 10 = 188.63 ns and 200 - 1.09 - 10 = 188.91 ns.
Read data is taken 400 ns after the MDC edge that launched it, so the read setup margin
is 400 - 6.14 - 300 - 0.6 - 4.01 = 89.25 ns. The next change comes no earlier than the
next rising MDC at the PHY, so the read hold margin is 4.92 + 0.6 + 3.41 - 0.27 = 8.66 ns.

1PPS inputs
-----------

The four converter 1PPS balls are sampled with the converter data, by IDDRX2F cells on
each converter's edge clock behind a DELAYF, and their budget is that of the converter
inputs in the capture section. The board fans the 1PPS out to five balls. A skew between
the fan-out branches moves one channel's sample 0 against another's only when it carries
an edge across a 2.5 ns sampling phase, which raises the marginal flag, and a fixed skew
is taken out by the per-channel offset register. The fan-out skew is assumed under
0.5 ns (A), which leaves 2.0 ns of the 2.5 ns phase.

The time-of-day 1PPS ball enters the ctrl domain through a synchronizer. It counts
seconds only, so its budget is the 20 ns of one ``ctrl_clk`` period against the half
second that separates an accepted edge from an early one, and no setup or hold applies.

Reference clocks
----------------

The three clock balls feed the PLLs directly. Their budgets are of frequency, listed
below.

===========  ======  ================================  ==============================  ======
Ball         Clock   Requirement                       Figure                          Margin
===========  ======  ================================  ==============================  ======
ref_10m      10 MHz  station reference, locked to the  common with the converters (A)  -
                     converter clocks
osc_25m      25 MHz  100 ppm for 1000BASE-T transmit   50 ppm oscillator (A)           50 ppm
osc_25m      25 MHz  time-of-day bridge of 5,000 s     50 ppm oscillator (A)           0 ppm
osc_25m_mem  25 MHz  VCO of PLL_UR at most 800 MHz     800 MHz                         0 MHz
===========  ======  ================================  ==============================  ======

The mem PLL runs its VCO at 800 MHz, at the top of the range that the constraints check
enforces, so it has no frequency margin. The oscillator tolerance sets the default
bridge limit of the time of day, which is stated in the clocks section.

Misses and unverified margins
-----------------------------

No margin is negative. The following margins are not shown:

* RGMII receive hold is 0.54 ns less the delay of the primary clock network, which
  nextpnr does not model, and is negative for a network delay above 0.54 ns.
* The SPI flash figures rest on an assumed path from USRMCLK to its ball.
* Every figure marked A is an assumption, and the mem PLL VCO and the oscillator
  tolerance of the time-of-day bridge have no margin.
* The converter input budget is in the capture section and is not repeated here.
