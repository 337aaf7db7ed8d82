Release checks
--------------

Three checks of the requirements' release list run outside CI, because each needs a
whole-design build of its own. ``make gate-smoke`` simulates the synthesized netlist
through the top-level testbench, ``make fourstate`` runs the RTL of the whole top level in
Icarus Verilog from power-up through every domain's reset and looks for unknown control
outputs, and ``make coverage-all`` measures line coverage over every CI case and the
directed coverage cases. The three are in FULL_RUNS, so ``make full`` runs them, and
``make release-checks`` runs them alone. Each shows once per run that it fails on a bad
input. Their records are runs/release-gate.md, runs/release-fourstate.md and
runs/release-coverage.md.

1 Gate-level smoke test
~~~~~~~~~~~~~~~~~~~~~~~

The netlist is synthesized by ``tb/gate/gate.ys`` from the source list of ``make synth``
with the same ``synth_ecp5 -nowidelut``, but with SAMPLES_PER_SECOND = 320,000 and
FFT_LOG2_MAX = 8 set on the top level. A production second of 200,000,000 samples cannot
be simulated at gate level, and the production control port stays shut for 4 s after a
ctrl reset, so the netlist of ``make synth`` itself is not simulated. Both netlists come
from the same RTL and flow and differ only in counter limits, wait times and memory
depths. Every I/O
cell is then written out as its buffer logic (``tb/gate/trellis_io.v``), because Verilator
refuses the tristate test inside the Yosys I/O cell model, and ``write_verilog`` writes
the flat netlist.

Verilator builds the netlist with the top-level testbench and the cell models listed
below. The Yosys library is read from where Yosys is installed
(``yosys-config --datdir``), never copied.

=======================================  ============================================
Cells                                    Model
=======================================  ============================================
LUT4, CCU2C, TRELLIS_FF,                 Yosys ECP5 library (cells_sim.v and its
TRELLIS_DPR16X4                          includes)
DP16KD                                   ``tb/gate/DP16KD.v``, because the Yosys
                                         library declares it as an empty black box
MULT18X18D, EHXPLLL, CLKDIVF,            Project models in tb/ecp5/, since synthesis
ECLKSYNCB, IDDRX2F, IDDRX1F, ODDRX1F,    keeps these primitives as black boxes
DELAYF, USRMCLK
TRELLIS_IO                               Buffer logic written into the netlist
=======================================  ============================================

The DP16KD model covers the two configurations that synthesis uses, 18-bit true dual port
with byte enables and read-before-write, and 36-bit pseudo dual port, without output
registers, and stops the simulation on any other configuration. ``make gate-bram`` checks
it first. A dual-clock 512 x 36 store, a 1,024 x 18 table with initial contents and a
1,024 x 18 read-modify-write memory are mapped by ``synth_ecp5`` and simulated beside
their behavioural source on three unrelated clocks for 200 us, and every read must agree.
The same run with one read bit spoiled must fail. Verilator keeps the first definition of
a module, so the model is read ahead of the Yosys library.

The testbench define TB_NETLIST leaves out the two parameter overrides and the block
ports and domain reset nets that the RTL runs force, since the flat netlist has neither.
A case that schedules a block access or a domain reset stops with a failure on the
netlist. Nothing else in the testbench or the RTL build changes. The case is
``tests/cases/top/gate_smoke.case``, the basic case cut to one recorded epoch (1.35
simulated seconds, 2.56 ms) with 12 slots recorded at 8 bits (300 Mb/s), which kept it
clear of the recorder loss at the first predict switch that the basic case showed at
600 Mb/s on earlier trees. The run passes when every check of the compare script passes,
packets against the model included, exactly as for an RTL run. The same records are then compared once more with
spoiled expectations, which must fail. Last, the RTL build runs the same case, and
``tb/gate/same_frames.py`` requires every frame that the netlist sent to equal the RTL's,
in time to the picosecond and in every byte. The same comparison against one spoiled RTL
frame must fail.

2 Four-state run
~~~~~~~~~~~~~~~~

``tb/fourstate/tb_fourstate.sv`` drives every input of the top level with defined values.
The station reference and local oscillators run, every converter sends a counting sample
pattern on its pair clock, data and frame pairs, the receive clock of the PHY runs with
idle data, MDIO is pulled up, and weak pull-downs stand in for the SRAMs. Configuration
leaves every flip-flop at its initial value. The RTL declares that value on the
synchronizers, on the pointers of the dual-clock FIFOs and on the host configuration
registers and tables whose value at configuration the interface gives, and the testbench
sets no register itself. Every other register starts unknown and must be cleared by its
reset. The run lasts 100 us, by which time
every domain has left reset (the last at 42.1 us on commit ee59eeb). A domain that never
leaves reset fails the run.

The control outputs and the time from which each must be known are listed below. Each is
sampled on both edges of its domain's clock from four cycles after that domain's reset
ends, because a pad register takes its reset value one or two cycles behind the reset
net.

===================================================  ======  ==============================
Output                                               Domain  Known from
===================================================  ======  ==============================
sram_a_clk, sram_a_addr, sram_a_ce_n, sram_a_we_n,   mem     4 mem cycles after mem reset
sram_a_adv, SRAM A data pad enables                          ends
sram_b_clk, sram_b_addr, sram_b_ce_n, sram_b_we_n,   mem     same
sram_b_adv, SRAM B data pad enables
rgmii_txc, rgmii_txd, rgmii_tx_ctl                   tx      4 tx cycles after tx reset ends
phy_mdc, MDIO pad enable, phy_reset_n                ctrl    4 ctrl cycles after ctrl reset
                                                             ends
flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n,    ctrl    same
flash clock (USRMCLK input), prog_n, led
===================================================  ======  ==============================

The data values on the SRAM data pads are not checked, only their enables. A second run
forces phy_mdc unknown for 100 ns, 2 us after the ctrl reset ends, and must fail on
phy_mdc.

The run builds the design files as committed. The RTL avoids the constructs that Icarus
Verilog 13 refuses or reads wrongly, among them unpacked-array parameters, typed
packed-array parameters and assignment patterns with member names (record
release-fourstate).

3 Line coverage
~~~~~~~~~~~~~~~

``make coverage-all`` builds the top-level testbench with ``--coverage-line`` and the
define TB_COVERAGE, under which a run with testbench failures ends at ``$finish`` rather
than ``$fatal``, so that its coverage data is still written. The failures stay in the
event log, and the compare script reports them as in any other run. Every CI case and
every ``tests/cases/top/cover_*.case`` runs, eight at a time, the data are merged by
``verilator_coverage`` and ``tb/top/coverage.py`` reports the lines hit per unit against
the target of 90%, below which it fails (it does on the CI cases alone). The target also
fails if any case leaves no data.

The directed cases were written from the interface documents and the specification,
each for a function that no CI case reaches. They are listed below.

===================  ==================================================================
Case                 What it drives
===================  ==================================================================
cover_registers      Every documented register of every block through the register
                     bus: identities and build constants, read-write registers written
                     and read back, writes to read-only registers and accesses to
                     unused offsets and block numbers refused, an illegal decimation
                     factor and an over-limit recorder mask refused, MDIO read and
                     write, PHY reset, a refused reboot key, capture trims moved and
                     read back, an ARP request and a ping
cover_flash          JEDEC ID, 64 KB erase, page program and read-back in the update
                     region, commands, address and page refused while busy, unknown
                     command and locked golden region refused, jump sector erased
                     after unlock, unlock key cleared by a ctrl reset
cover_detector       Detector on four slots at FFT length 256 with every stage halved,
                     predicts near two carriers, updates posted, reports to the host
cover_decimation_N   D = 2 (half-band), 4 and 10 (CIC with and without the
                     pre-decimator), 24 slots at 8 bits, packets against the model
cover_record_2bit,   2-bit recording of all 64 slots and 4-bit recording of 32 slots
cover_record_4bit    with a shift that saturates strong tones, packets against the model
cover_pps_bridge     The 1PPS of second 1 missing on every ball, time of day bridged
===================  ==================================================================

4 Results
~~~~~~~~~

The results on commit ee59eeb are listed below, and commit ad0f26c gave the same
verdicts. The records named in the first paragraph
hold the report lines and the runs that led to them.

=======================  ===============================================================
Check                    Result
=======================  ===============================================================
gate-bram                pass, 0 differences in 13,715 reads; a spoiled read fails
gate-smoke               pass, 147 frames, 79 recorder packets with 39,816 slot samples
                         equal to the model, three control answers and one echo reply,
                         every frame equal to the RTL run's in time and content; fails
                         with spoiled expectations and against a spoiled RTL frame
fourstate                pass on commits 335d592 and d90e8cf, every control output known
                         from four cycles after its domain's reset; a planted unknown on
                         phy_mdc is caught (on 4cdf369 the SRAM address buses were
                         unknown until the first SRAM access)
coverage-all             94.8% of 4,383 lines, every unit at 90.4% or more; the CI cases
                         alone reach 77.0%
=======================  ===============================================================

The figures per unit are given below (``make coverage-all``).

===========  =====  =====  =======
Unit         Lines  Hit    Percent
===========  =====  =====  =======
capture        496    474    95.6%
channelizer    152    149    98.0%
common         164    161    98.2%
decimator      507    474    93.5%
detector       971    936    96.4%
lane           564    549    97.3%
net          1,328  1,229    92.5%
system         178    161    90.4%
top             23     23   100.0%
total        4,383  4,156    94.8%
===========  =====  =====  =======

Four directed cases failed their own checks in this run. Each passes after its fix,
run case by case on the fixed tree and not in a new coverage run. A selector cancel with
no arm pending was answered without error (cover_registers); the selector now refuses
it, as the lanes interface states. At D = 4 and D = 10 a few recorded samples were one
LSB off the model (cover_decimation_4 and cover_decimation_10), because the data of an
invalid decimator input reached later valid outputs through the pruned CIC integrators;
the decimator now takes that data as zero. The epochs check of the compare script did
not allow for a suppressed 1PPS (cover_pps_bridge) and now leaves those seconds out.

5 Known weaknesses
~~~~~~~~~~~~~~~~~~

* The simulated netlist is synthesized with the simulation parameters, not the production
  netlist of ``make synth``.
* The gate-level run has no timing. It checks the logic that synthesis produced, not
  setup, hold or clock skew.
* The DP16KD model is written from the memory usage guide and checked only against the
  behavioural memories that synthesis maps onto it.
* The four-state run covers power-up and the first reset of every domain. A later reset
  of one domain alone is not run in Icarus.
* A register without a declared initial value starts unknown in the four-state run,
  which is harsher than the device, where every flip-flop leaves configuration at a
  defined value.
* Constant functions evaluated at elaboration count as lines that are never hit, and
  branches inside functions called from expressions can read as not hit where the run
  takes them.
* The control protocol's refusals (malformed, stale, other session, replay) are not
  reached, because the top-level host model builds only well-formed requests.
* The detector case checks its reports only for their frame format.
