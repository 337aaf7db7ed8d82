<!-- ======================================================================= -->
<!-- net-ooc.md : network unit out-of-context timing runs                    -->
<!-- ======================================================================= -->

# Network unit out-of-context timing, first run

The network unit was synthesized alone and placed and routed out of context with
`make -f mk/net.mk ooc-net` (seeds 1 and 2, targets tx and rx 166 MHz, ctrl 67 MHz,
dsp 100 MHz). The DDR and pad cells are replaced by fabric flops in this run
(IO_CELLS = 0), because nextpnr accepts IDDRX1F, ODDRX1F and BB only on top-level pins.

Only ctrl meets its target. tx and dsp miss by more than a factor of two, and rx
misses as well. The first synthesis also showed the recorder's lane buffers mapped to
4,608 flops, because one two-dimensional array with a write port per lane was taken
as a single memory. Splitting it into one RAM per lane (commit 59d9cd1) cut the unit
from 10,623 to 6,932 LUT4 and from 9,303 to 4,695 flops before the timing runs below.

| Clock     | Target  | Seed 1     | Seed 2     | Result |
|-----------|---------|------------|------------|--------|
| tx_clk    | 166 MHz | 72.5 MHz   | 70.4 MHz   | missed |
| rx_clk    | 166 MHz | 84.7 MHz   | 90.7 MHz   | missed |
| ctrl_clk  | 67 MHz  | 69.2 MHz   | 71.8 MHz   | met    |
| dsp_clk   | 100 MHz | 48.7 MHz   | 49.4 MHz   | missed |

Figures are the final ones from the report JSON (tb/net/ooc_summary.py). Lines
from the seed 1 log:

    ERROR: Max frequency for clock   'tx_clk': 72.54 MHz (FAIL at 166.00 MHz)
    Info: Max frequency for clock 'ctrl_clk': 69.16 MHz (PASS at 67.00 MHz)
    setup  0.00  20.53 Source recorder.stage1_valid ... (dsp_clk, 20.5 ns)
    setup  0.00  13.78 Source transmitter.tx_en ... (tx_clk, 13.8 ns)

Causes read from the critical paths:

- dsp: `frame_bits = popcount(mask) x width x 2` is computed combinationally every
  cycle; Yosys made the product a MULT18X18D, and its result runs through the
  packet-full compare into the packer state. The mask and width only change on a
  register write, so frame_bits and the payload-limit test can be registered.
- tx: the byte sequencer compares `byte_count + 1` with the frame length, selects the
  next header word from a 22-way multiplexer that includes a 64-bit population count
  of the descriptor mask, and decides the payload pop, all in one cycle. The count
  and the header words can be computed when the frame starts, and the end-of-frame
  compare can use a down-counter.
- rx: the frame-state logic compares the FIFO level and the word count in the same
  cycle as the CRC step.

Resources of the unit alone after the RAM fix: 6,932 LUT4, 850 CCU2C, 4,695
TRELLIS_FF, 194 TRELLIS_DPR16X4, 8 DP16KD. The plan budgets 4,000 LUTs and 16 EBR for
the recorder, MAC and register bus, so the unit is also over its LUT budget.

Not done: the timing fixes above and a rerun, hold results (not read from these
runs), the seeds 3 and 4.

# Second run: fields and flags registered, first pass

The causes listed above were fixed in the RTL (commit ad2d790). In the recorder the
mask is counted 16 bits a cycle during the register write, and the count, the bits of
one instant and the payload-limit product are registered when the configuration
applies; the packet-full test became a down-counter of payload bits compared with
twice the instant. In mac_tx the per-frame fields (lengths, checksum, sequence, time,
the descriptor or tracking words) are loaded into registers at frame start, the
header words pass a registered two-step mux two cycles ahead of use, the pops are
registered, levels and lengths are read through two register stages, and the frame
end uses down-counters. The subband count now travels in the descriptor, so tx has no
population count. In mac_rx the room test is registered and the CRC has its own
enable. The three MULT18X18D of the first run are gone.

Two faults in the old recorder turned up on the way and were fixed: the limit test's
shift amount was two bits wide, so 16-bit samples counted as 1 bit (64 x 16 bits was
taken at D = 1), and the 11-bit instant size wrapped to zero at 64 x 16 bits. The new
case rate_limit fails on the old RTL (3 answers and 9 of 10 packets differ) and passes
on the new one.

| Clock     | Target  | First run, seeds 1 / 2 | Second run, seeds 1 / 2 |
|-----------|---------|------------------------|-------------------------|
| tx_clk    | 166 MHz | 72.5 / 70.4 MHz        | 138.0 / 149.3 MHz       |
| rx_clk    | 166 MHz | 84.7 / 90.7 MHz        | 137.6 / 130.8 MHz       |
| ctrl_clk  | 67 MHz  | 69.2 / 71.8 MHz        | 91.2 / 90.1 MHz         |
| dsp_clk   | 100 MHz | 48.7 / 49.4 MHz        | 93.2 / 89.6 MHz         |

The remaining critical paths were the rounding stage of the packer (the shift amount
decoded into the rounding bias, then the add and the barrel shift, 10.74 ns), the
saturation limits decoded from the width, the FIFO-head arithmetic in LOAD, and, for
rx and tx, the level outputs of cdc_fifo.

# Third run: rounding and successor registered, one-hot header token

The rounding bias and the saturation limits are now registered with the
configuration. The successor test of the next bank is taken in DRAIN against the bank
that closes and held in a register, so WAIT no longer runs the bank-index compare.
The header mux select became a one-hot token that steps at each header word, because
seed 2 of the interim run showed the 5-bit index fanning out to 96 mux inputs with
5.9 ns of routing. Flags for "more words", "more header words" and "last byte"
replace the counter compares in the word feed. All eleven cases pass.

| Clock     | Target  | First run, seeds 1 / 2 | Third run, seeds 1 / 2 | Result      |
|-----------|---------|------------------------|------------------------|-------------|
| tx_clk    | 166 MHz | 72.5 / 70.4 MHz        | 143.1 / 158.1 MHz      | missed      |
| rx_clk    | 166 MHz | 84.7 / 90.7 MHz        | 138.0 / 151.7 MHz      | missed      |
| ctrl_clk  | 67 MHz  | 69.2 / 71.8 MHz        | 91.4 / 93.2 MHz        | met         |
| dsp_clk   | 100 MHz | 48.7 / 49.4 MHz        | 100.0 / 110.0 MHz      | met, barely |

Lines from seed 2 (tb/net/ooc_summary.py and the nextpnr log):

    Info: Max frequency for clock  'dsp_clk': 110.00 MHz (PASS at 100.00 MHz)
    ERROR: Max frequency for clock   'rx_clk': 151.72 MHz (FAIL at 166.00 MHz)
    ERROR: Max frequency for clock   'tx_clk': 158.08 MHz (FAIL at 166.00 MHz)
    clk-to-q 4.85  DP16KD report_fifo.memory.0.0 -> transmitter.report_word, 6.33 ns, no logic
    rx: cdc_fifo read_gray_at_write -> write_level (16 cells) -> mac_rx level, 6.59 ns

and from seed 1, whose router needed about 16 minutes:

    tx: cdc_fifo write_gray_at_read -> record read_level (16 cells) -> mac_tx level, 6.99 ns
    rx: cdc_fifo read_gray_at_write -> write_level (15 cells) -> mac_rx level, 7.25 ns
    dsp: candidate_count -> mask count step of the register check, 10.00 ns (9 cells)

The tx path that limits now is the block RAM of report_fifo to the first tx flop,
with no logic between: nextpnr times the DP16KD clock to output at 4.85 to 5.05 ns
without its output register. The rx path is the write_level output of cdc_fifo,
where the Gray-to-binary conversion of the synchronized pointer maps to a chain of up
to eight LUTs ahead of the subtraction. Both lie in the common cell, and no change in
the network unit's own files shortens them further. A diagnostic place and route of
the second-run RTL with a local copy of cdc_fifo that registers the converted pointers
(not committed) reached rx 160.0 and 172.4 MHz and tx 147.8 and 156.3 MHz, tx then
stopping at the block RAM read. The requested cdc_fifo changes are in the network
note for the common cells.

Resources of the unit alone (third run): 6,911 LUT4, 876 CCU2C, 5,173 TRELLIS_FF,
188 TRELLIS_DPR16X4, 8 DP16KD, no MULT18X18D. The LUT count barely moved (6,944
before), so the unit is still far over the 4,000-LUT budget.

Paths were ranked before each run with tb/net/ooc_depth.py, which estimates
register-to-register delays from the netlist; its figures only rank paths.

dsp meets 100 MHz with no margin on seed 1; its worst path is now the mask-count
step of the register check, which could be split once more.

Not done: seeds 3 and 4, hold results, the cdc_fifo changes themselves (not this
unit's file), a run with them, and a search for LUT savings beyond the removed
population counts and multipliers.

# Fourth run: common FIFO with OUTPUT_REG, recorder limit test and frame counters

The common dual-clock FIFO now registers its binary levels and takes its flags from
the second synchronizer stage. A baseline run of the unit on that FIFO, before any
change here, gave the figures in the first column below. Its tx limits were the
block-RAM read into mac_tx (record_fifo.memory to transmitter.record_word, 6.31 ns,
no logic) and the CE of the 64-bit sequence and frame counters, decoded from the FCS
state, kind and byte count (6.46 ns, five LUTs). dsp seed 2 stopped at the
payload-limit compare, which drove the enables of every recorder setting in the same
cycle (11.28 ns). rx stopped inside cdc_fifo, at write_bin + 1 to Gray to the full
compare (6.03 ns).

The record, report and control FIFOs now use OUTPUT_REG, the limit compare has a
check step of its own (a write is answered after seven dsp cycles), and the frame
counters step in the first gap cycle from one registered frame-end flag. The RTL
between the baseline and this run also carries the transmit order, runt, reset and
settings changes of the same day (every unit case passes). dsp met 100 MHz on both
seeds, but tx fell to 136.6 and 122.3 MHz:

    tx seed 2: ram_valid (cdc_fifo OUTPUT_REG) -> mac_tx pop AND -> pop -> fetch
               (queued + in_flight - pop < 4) -> read_gray_next -> compare -> stored
               8.17 ns, seven LUTs
    rx seed 2: write_bin -> +1 (carry) -> write_gray_next -> compare -> full, 6.95 ns

OUTPUT_REG decides the RAM fetch from the pop of the same cycle, so the pop flop of
mac_tx now starts a chain through the fetch arithmetic, the pointer increment and
the 11-bit stored compare.

# Fifth run: pops straight from the flops, and a diagnostic FIFO

This run also carries the widened tracking record, whose crossing grew from 155 to
201 bits. mac_tx now drives the three data pops straight from its pop flops. The AND with
read_avail was redundant, because the FIFO ignores a pop while it is empty, and it
added one LUT and a route to the path above. The same run was repeated once with a
local copy of cdc_fifo (diagnostic, not committed) that fetches without the pop of
the same cycle and keeps the Gray code of the next pointer in a register on both
sides, the change requested in the network note for the common cells.

| Clock     | Target  | Baseline, seeds 1 / 2 | Fourth run        | Fifth run         | Fifth, diagnostic FIFO |
|-----------|---------|-----------------------|-------------------|-------------------|------------------------|
| tx_clk    | 166 MHz | 154.7 / 158.6 MHz     | 136.6 / 122.3 MHz | 129.1 / 133.8 MHz | 144.4 / 144.7 MHz      |
| rx_clk    | 166 MHz | 171.7 / 165.8 MHz     | 162.0 / 143.9 MHz | 167.3 / 167.2 MHz | 196.8 / 193.4 MHz      |
| ctrl_clk  | 67 MHz  | 91.5 / 94.6 MHz       | 91.2 / 91.8 MHz   | 90.2 / 94.9 MHz   | 83.1 / 85.6 MHz        |
| dsp_clk   | 100 MHz | 103.7 / 88.7 MHz      | 104.6 / 104.6 MHz | 105.4 / 105.7 MHz | 105.4 / 106.0 MHz      |

Figures are from tb/net/ooc_summary.py on each run's report JSON
(`make -f mk/net.mk ooc-net`, seeds 1 and 2). The committed unit (fifth run) meets
rx, ctrl and dsp on both seeds and misses tx by 19 to 22 %. Its tx limit on both seeds
is still the OUTPUT_REG fetch path inside cdc_fifo (7.74 and 7.47 ns from
g_block_registered to stored). The rx paths of 5.98 ns run through the FIFO's write
side and mac_rx's frame state. With the diagnostic FIFO, rx rises to 193 MHz and tx to
144 MHz, where the path is

    fetch -> read_gray_next mux -> 11-bit compare (four LUTs) -> stored, 6.93 ns

so the read side also needs the two compares taken in parallel and chosen by fetch.
That change is written in the network note and has not been placed and routed.

Resources of the committed unit (fifth run): 7,011 LUT4, 883 CCU2C, 5,443
TRELLIS_FF, 224 TRELLIS_DPR16X4 (the OUTPUT_REG queues add 24 and the wider tracking
FIFO 12), 8 DP16KD. The baseline had 6,986 LUT4 and 188 TRELLIS_DPR16X4.

Not done: tx at 166 MHz, which needs the cdc_fifo change; the EBR-to-fabric register
path of OUTPUT_REG was not among the reported critical paths and its slack was not
read; hold results, seeds 3 and 4.

# Sixth run: the committed unit on the current FIFO

The dual-clock FIFO took the changes of the diagnostic run above (fetch without the
pop of the same cycle, Gray code of the next pointer held in a register on both
sides) after the fifth run. `make BUILD=build/ooc ooc-net` on 3dc1627, seeds 1 and 2,
gave tx 149.0 and 145.5 MHz, so tx still missed, by a different path on each seed:

    seed 1: transmitter.current[24] -> six LUTs (CRC byte step and state mux) -> crc,
            6.71 ns, 5.00 ns of it routing (1.99 ns from current across the unit)
    seed 2: transmitter pop flop -> record_fifo.fetch -> read_gray_next mux
            -> 11-bit compare -> stored, 6.87 ns, seven LUTs

The CRC stepped on `current`, the 32-bit word register that also feeds the header and
payload muxes and lies far from the CRC. The FIFO path is the one left open by the
diagnostic run, where the stored compare sat behind the fetch mux.

# Seventh run: CRC on the byte register, stored and full compared in parallel

mac_tx now steps the CRC on `tx_byte` one cycle after the sequencer sets it, and
every byte passes one more register (`out_byte`, `out_en`) before the output cells,
where the FCS bytes take the place of `tx_byte`. The FCS still follows the last byte
directly and the output is one cycle later. In cdc_fifo both candidate pointers are
compared with the synchronized pointer and the fetch (read side) or the accepted
write (write side) picks the result, which leaves one LUT level behind the enable.
The function is unchanged: `make BUILD=build/ooc test-net` passes all 15 cases, whose
host model checks the FCS of every frame, and `make BUILD=build/ooc test-common`
passes its six cases and fails the shifted expectation as it must.

| Clock     | Target  | Fifth run, seeds 1 / 2 | Sixth run, seeds 1 / 2 | Seventh run, seeds 1 / 2 | Result |
|-----------|---------|------------------------|------------------------|--------------------------|--------|
| tx_clk    | 166 MHz | 129.1 / 133.8 MHz      | 149.0 / 145.5 MHz      | 150.4 / 160.0 MHz        | missed |
| rx_clk    | 166 MHz | 167.3 / 167.2 MHz      | 178.1 / 173.8 MHz      | 193.7 / 199.8 MHz        | met    |
| ctrl_clk  | 67 MHz  | 90.2 / 94.9 MHz        | 92.0 / 91.0 MHz        | 86.6 / 90.3 MHz          | met    |
| dsp_clk   | 100 MHz | 105.4 / 105.7 MHz      | 107.6 / 101.5 MHz      | 102.2 / 106.3 MHz        | met    |

Figures are from tb/net/ooc_summary.py on the report JSON of each run
(`make BUILD=build/ooc ooc-net` for the sixth run, `make BUILD=build/ooc/a1 ooc-net`
on the changed files for the seventh). Both seeds now stop on the same path, with no logic
in it:

    ERROR: Max frequency for clock   'tx_clk': 160.00 MHz (FAIL at 166.00 MHz)
    clk-to-q  5.05  5.05 Source record_fifo.memory.0.1.DOB5
    routing   1.20  6.25 Net record_fifo.g_block_registered.ram_word[23] (53,46) -> (63,48)

nextpnr times the DP16KD clock to output at 5.05 ns without the RAM's output register,
and Yosys maps an inferred block RAM with REGMODE NOREG only. That leaves 0.97 ns of
route to the first fabric register at 166 MHz, which seed 1 misses by 0.63 ns and
seed 2 by 0.23 ns. No change of the RTL around an inferred RAM shortens this path,
because it already holds nothing but the route. The target needs the RAM's own
output register, that is a DP16KD instantiated with REGMODE OUTREG in the OUTPUT_REG
build of the FIFO or a synthesis step that moves the following register into the
RAM, and both depart from the rule that block RAM is inferred. tx stays listed as
missed, best 160.0 MHz.

Resources (seventh run): 7,099 LUT4, 919 CCU2C, 5,666 TRELLIS_FF, 224
TRELLIS_DPR16X4, 8 DP16KD, against 7,176 LUT4 and 5,654 TRELLIS_FF in the sixth run.

Not done: seeds 3 and 4, hold figures (not read), and a run in which the synthesis
keeps the reset synchronizers apart (`--keep-hierarchy`, as the whole-design
synthesis does). The out-of-context synthesis of the unit reads the design flat.

# Eighth run: the block RAM's output register in the FIFOs that tx reads

The record, report and control FIFOs (`cdc_fifo` with OUTPUT_REG) now instantiate their
block RAM as 1,024 x 18 DP16KD tiles with REGMODE_B OUTREG. The read latch takes the
place of `ram_word` and the RAM's output register that of `piped_word`, so the read
pipeline keeps its two cycles and its four-word queue, and the fetch, the valid bits and
the queue are unchanged. The output register loads on every tx edge (OCEB high) and the
latch only on a fetch. The 512-word report and control FIFOs now take two tiles each
where the inferred RAM took one 512 x 36 block, so the unit uses 10 DP16KD instead of 8.
The FIFO's simulation model of the primitive is `tb/ecp5/DP16KD.v`, and the netlist model
accepts OUTREG as well.

Both runs are `make ooc-net` with seeds 1 and 2, the first on the network files and FIFO
of 830b04d (tx as in the seventh run), the second on 793f29c. The FIFO change is the
only difference between them.

| Clock     | Target  | 830b04d, seeds 1 / 2 | 793f29c, seeds 1 / 2 | Result |
|-----------|---------|----------------------|----------------------|--------|
| tx_clk    | 166 MHz | 150.4 / 160.0 MHz    | 186.4 / 166.5 MHz    | met    |
| rx_clk    | 166 MHz | 181.3 / 199.8 MHz    | 188.8 / 187.9 MHz    | met    |
| ctrl_clk  | 67 MHz  | 86.6 / 90.3 MHz      | 91.3 / 94.8 MHz      | met    |
| dsp_clk   | 100 MHz | 102.2 / 106.3 MHz    | 102.4 / 105.2 MHz    | met    |

Figures are from tb/net/ooc_summary.py on the report JSON of each run. Before the change
both seeds stopped on the RAM's clock to output with no logic after it:

    clk-to-q  5.05  5.05 Source record_fifo.memory.0.1.DOB9
    routing   1.60  6.65 Net record_fifo.g_block_registered.ram_word[27] (64,46) -> (63,56)

After it no FIFO read path is among the critical ones. Seed 1 stops in mac_tx on the
frame state into `load_ahead` (5.36 ns, 3.86 ns of route), and seed 2 on the state logic
through the descriptor fetch (6.01 ns, six LUTs, 4.72 ns of route), which meets 166 MHz
by 0.02 ns. tx is met on both seeds, with no margin on seed 2.

`make test-net` passes its 15 cases on 793f29c, and `make test-common` passes its six
cases. The OUTPUT_REG cases of test-common fail (20,037 errors) when the model's output
register is bypassed, so the testbench sees a read pipeline one cycle short.

Resources (793f29c): 7,137 LUT4, 919 CCU2C, 5,570 TRELLIS_FF, 224 TRELLIS_DPR16X4, 10
DP16KD, against 7,099 LUT4 and 5,666 TRELLIS_FF before.

The clock-crossing check (`make cdc-check`) first listed the words of the three FIFOs
as unresolved (96 bits on the netlist of 21746af), because it finds a FIFO's words by
the name `memory` and the tiles sat under another generate block. From c0e70c0 each read
structure of `cdc_fifo` is a generate block named `memory`, and the check on that netlist
classifies them as FIFO words read after the Gray pointer (32 bits each for the record,
report and control FIFOs). It still fails on the ten status bits of system_unit that the release-cdc record
lists, and on nothing else.

Not done: seeds 3 and 4, hold figures (not read), and a finished whole-device route
with the instantiated RAMs.


## Read holders between the tx-side FIFOs and the transmitter (7d85fe0)

In whole-device routes the transmitter's pops reached the read pointers of the setting
and descriptor FIFOs, which the placer keeps by their writers about 40 columns away
(runs/top-pnr, run 31 seed 5 and run 32 set I seed 6, 8.12 and 8.27 ns against 8). The
five FIFOs that the transmitter pops are now read into holder registers, and a pop
clears its holder only. `make ooc-net` on 7d85fe0:

    seed 1: tx_clk       163.3 MHz, target 166.0 MHz, MISSED
    seed 2: tx_clk       174.7 MHz, target 166.0 MHz, met

| Clock | Target | Before (186.4 / 166.5) | Holders (163.3 / 174.7) |
|---|---|---|---|
| tx_clk | 166 MHz | met on both seeds | seed 1 missed by 0.14 ns |

Seed 1's path (6.12 ns) stays inside one FIFO's read side: the holder flag, the fetch,
the read pointer's carry chain and the compare into `stored`. Out of context the
transmitter lies beside its FIFOs, so the holders add a LUT level there and take away
only distance that the whole device has. 7,179 LUT4 and 6,114 TRELLIS_FF (5,570 before).
The tx out-of-context target is missed on seed 1; seeds 3 and 4 were not run.

### Seeds 3 and 4 (ea7c968)

`make ooc-net NET_SEEDS="3 4"` on ea7c968, whose network unit is that of 7d85fe0, while
four whole-device routes and the full-length run shared the machine:

    seed 3: tx_clk       159.5 MHz, target 166.0 MHz, MISSED
    seed 3: rx_clk       180.2 MHz, target 166.0 MHz, met
    seed 3: ctrl_clk      91.8 MHz, target  67.0 MHz, met
    seed 3: dsp_clk      107.5 MHz, target 100.0 MHz, met
    seed 4: tx_clk       154.2 MHz, target 166.0 MHz, MISSED
    seed 4: rx_clk       194.3 MHz, target 166.0 MHz, met
    seed 4: ctrl_clk      88.5 MHz, target  67.0 MHz, met
    seed 4: dsp_clk      104.3 MHz, target 100.0 MHz, met

Both tx paths start at the track record holder's flag and end in the transmitter's
frame end, through its state decision and a carry chain: 6.27 ns on seed 3 (1.29 ns of
logic, 4.98 ns of route, the first two hops 1.66 and 2.19 ns across 23 columns) and
6.49 ns on seed 4 (1.71 ns of logic, 4.78 ns of route). The tx target is missed on
three of four seeds, by at most 0.46 ns, mostly in route; the whole-device routes meet
tx at 125 MHz with more than 1.5 ns to spare (runs/top-pnr, run 33). Resources as on
7d85fe0: 7,179 LUT4, 923 CCU2C, 6,114 TRELLIS_FF, 10 DP16KD.

## Holders reset with their FIFOs, ctrl reset between frames (8b6d2fd)

Three faults of the network unit were mended in 8b6d2fd and the commits before it. The
read holders of the record descriptor, tracking record and report descriptor FIFOs were
reset by tx alone, so a descriptor fetched before a dsp reset was paired with the next
packet's words and every later packet carried the header of the packet before it. Every
holder, the transmitter's ready flags and its frame pops now end with the reset that
empties their FIFOs. mac_rx took frames of 1,523 to 1,525 bytes as good, because
too_long needed a whole word after the 1,522nd byte. A ctrl reset cleared the
transmitter's address copies asynchronously in mid-frame, after the IPv4 checksum had
been formed from them. The clear now reaches tx as a synchronized level and applies in
IDLE like a setting, and the recorder takes the same level on a dsp edge.

The unit testbench was run on ad hoc cases outside tests/cases, on 3fc671a and on
8b6d2fd:

| Input | 3fc671a | 8b6d2fd |
|---|---|---|
| dsp reset 1 or 3 words into a packet, 64 tracking records leaving | 18 of 46 (1 word) and 17 of 45 (3 words) packets equal to a packer started at their first instant, the rest labelled one packet late | 46 of 47 equal, the first after the reset labelled with its own first sample and the discontinuity flag |
| ctrl reset in a frame, 17 reset times 0.7 us apart | 4 frames to the broadcast address with a bad IPv4 checksum | none |
| echo requests of 1,523 to 1,526 bytes | 1,523 to 1,525 answered | none answered (case long_frames) |

The ad hoc dsp-reset runs still fail run_net.py's checks, because it expects neither the
discontinuity flag nor the records lost with the reset. `make ooc-net` on 8b6d2fd and
on 3fc671a, seeds 1 and 2:

    8b6d2fd seed 1: tx_clk 154.2 MHz, rx_clk 164.3 MHz (MISSED), ctrl_clk 94.0, dsp_clk 108.5
    8b6d2fd seed 2: tx_clk 166.2 MHz, rx_clk 180.3 MHz, ctrl_clk 87.3, dsp_clk 110.3
    3fc671a seed 1: tx_clk 163.3 MHz, rx_clk 185.7 MHz, ctrl_clk 88.6, dsp_clk 101.5
    3fc671a seed 2: tx_clk 174.7 MHz, rx_clk 178.0 MHz, ctrl_clk 92.9, dsp_clk 103.1

| Clock | Target | 3fc671a (seed 1 / 2) | 8b6d2fd (seed 1 / 2) |
|---|---|---|---|
| tx_clk | 166 MHz | 163.3 / 174.7 | 154.2 / 166.2 |
| rx_clk | 166 MHz | 185.7 / 178.0 | 164.3 / 180.3 |

On both seeds the tx path now starts at the ctrl reset level's synchronizer
(tx_config_sync), whose output enables the clear of about 230 address and port flops
and blocks the frame decision in IDLE: 6.48 ns on seed 1 (1.71 ns of logic) and 6.02 ns
on seed 2. tx loses about 0.3 ns out of context on both seeds. The rx figure moves the
other way on seed 2, so its loss on seed 1 is taken as placement. Resources: 7,303 LUT4,
920 CCU2C, 6,117 TRELLIS_FF, 10 DP16KD (7,179, 923 and 6,114 before).

Not done: seeds 3 and 4, and a whole-device route, which is the figure that counts
(tx at 125 MHz).

## D taken from the decimator's words (69fe1e2)

The recorder now keeps the D of each bank from lane 0's position-0 word, closes an open
packet before an instant of another D, and packs an instant only when the
configuration fits the payload limit at its own D. Both checks are per-bank flip-flops,
so the packer's WAIT decision reads flops where it read a 20-bit compare against the
decimation port. `make ooc-net` on ae99c0e (an exported tree) and on 69fe1e2, seeds 1
and 2:

| Clock   | Target  | ae99c0e (seed 1 / 2) | 69fe1e2 (seed 1 / 2) |
|---------|---------|----------------------|----------------------|
| tx_clk  | 166 MHz | 148.2 / 155.0        | 167.5 / 156.1        |
| rx_clk  | 166 MHz | 171.2 / 176.6        | 189.1 / 191.4        |
| ctrl_clk| 67 MHz  | 84.2 / 75.5          | 91.7 / 94.4          |
| dsp_clk | 100 MHz | 109.3 / 101.4        | 102.0 / 107.6        |

The change lies in dsp alone, so tx, rx and ctrl move by placement. tx misses on three
of the four routes as before the change. The worst dsp path on 69fe1e2 runs from the
packer's stage-1 valid flag into the accumulator (9.80 ns at seed 1, 2.54 ns of logic),
as on ae99c0e seed 1 (9.15 ns), and no path through the new bank checks is the worst at
either seed. Resources: 7,372 LUT4, 943 CCU2C, 6,172 TRELLIS_FF, 10 DP16KD (7,333, 923
and 6,118 before).

Not done: seeds 3 and 4, and a whole-device route.

## Reset and clear paths registered, report FIFOs resized (a97b9af to 14ae0e9)

The repairs of the holders and of the ctrl reset left two new paths in tx. On
ae99c0e the worst tx path of seeds 2 and 4 started at the synchronized ctrl reset
level (tx_config_sync), which enabled the clear of the address copies and held the
frame decision in IDLE in the same cycle, and the holders' reset joined the dsp and
tx resets in a gate ahead of its synchronizer. mac_tx now registers the pending
clear and the clear, and the holders' resets come from registers that the tx reset
clears directly (64d2a8f). The report FIFO grew to 1,024 words and its descriptor
FIFO to 128 entries for the wait behind a switch (a97b9af).

The first run after these changes fell to tx 136 to 145 MHz on all seeds: Yosys had
taken the 128-entry descriptor FIFO and its holder's register into a DP16KD, whose
clock to output (5.05 ns) then started the path. The LUT-RAM build of cdc_fifo now
asks for distributed RAM. The runs that followed each showed another path, read
from the nextpnr logs and shortened in 14ae0e9:

    all seeds: report_fifo write_gray_at_read -> nine LUTs (Gray to binary) -> write_bin_at_read
    seeds 3, 4: ready flag -> IDLE decision -> control counters -> data_left, 5.9 ns
    seed 1:     state -> load_ahead -> three LUTs -> pop_report, 6.34 ns
    seed 2:     udp_length (2.84 ns route) -> 3-operand adder -> checksum_sum, 6.80 ns
    rx seed 1:  rx_fifo full -> write_ready (1.85 ns route) -> frame state -> word, 6.25 ns
    tx seeds 1, 4: state bit (fanout 252) -> kind select -> data_left, 6.45 ns

Both runs below are `make ooc-net NET_SEEDS="1 2 3 4"`, the first on the unchanged
ae99c0e, the second on the RTL of 14ae0e9 (the working tree before that commit, with
the same files). The earlier figures are those of 3fc671a (seeds 1 and 2) and of
ea7c968 (seeds 3 and 4) in the sections above.

| Clock | Target | Earlier, seeds 1 / 2 / 3 / 4 | ae99c0e | 14ae0e9 |
|---|---|---|---|---|
| tx_clk | 166 MHz | 163.3 / 174.7 / 159.5 / 154.2 | 148.2 / 155.0 / 175.8 / 162.7 | 189.3 / 180.6 / 174.6 / 187.3 |
| rx_clk | 166 MHz | 185.7 / 178.0 / 180.2 / 194.3 | 171.2 / 176.6 / 181.1 / 185.4 | 196.4 / 199.1 / 188.3 / 195.6 |
| ctrl_clk | 67 MHz | 88.6 / 92.9 / 91.8 / 88.5 | 84.2 / 75.5 / 94.1 / 90.8 | 92.7 / 93.6 / 84.4 / 92.6 |
| dsp_clk | 100 MHz | 101.5 / 103.1 / 107.5 / 104.3 | 109.3 / 101.4 / 106.0 / 104.6 | 97.1 / 102.8 / 94.8 / 102.1 |

tx and rx now meet 166 MHz on all four seeds, above the earlier figures on every
seed. What limits them now is a FIFO's read side (synchronized write pointer to
the stored compare, 5.3 to 5.7 ns on seeds 1 and 3), the sequencer into the check
sequence stage (seed 2) and the level of an OUTPUT_REG queue (seed 4), and for rx
the frame state of mac_rx (5.0 to 5.3 ns). Routing is about 70 % of each path.

    seed 1: tx_clk       189.3 MHz, target 166.0 MHz, met
    seed 3: tx_clk       174.6 MHz, target 166.0 MHz, met
    seed 1: dsp_clk       97.1 MHz, target 100.0 MHz, MISSED
    seed 3: dsp_clk       94.8 MHz, target 100.0 MHz, MISSED

dsp misses 100 MHz on seeds 1 and 3, in the packer's own logic (the settings through
the rate test into the packer state, 10.30 ns, and the successor count, 10.55 ns),
with 7.9 to 8.0 ns of routing. That logic is unchanged, and on ae99c0e dsp met with
1.4 % to spare on seed 2. The recorder now also writes the larger report FIFOs,
which moves its placement, and the cause was not pursued further. A change of the
rx side alone (the registered CRC compare) moved tx on seed 4 from 169.7 to 141.5 MHz
through a different synthesis of the report FIFO's level, so a single run says
little about a small change.

Resources (14ae0e9): 7,411 LUT4, 947 CCU2C, 6,282 TRELLIS_FF, 245 TRELLIS_DPR16X4
(the 128-entry descriptor FIFO adds 21), 10 DP16KD, against 7,333 LUT4, 6,118
TRELLIS_FF and 224 TRELLIS_DPR16X4 on ae99c0e.

Not done: dsp on seeds 1 and 3, hold figures (not read), and a whole-device route
with these changes, which is the figure that counts (tx at 125 MHz).

## Both repairs together (3b7359d)

The network unit of 3b7359d carries the D in the decimator's words (c8feb71) and the
reset, clear and FIFO changes above. The detector commits after it leave the network
unit unchanged, so these figures hold for 6012e45 too. `make ooc-net NET_SEEDS="1 2 3
4"`:

    seed 1: tx_clk 187.8 MHz, rx_clk 191.9, ctrl_clk 91.4, dsp_clk 106.1
    seed 2: tx_clk 196.5 MHz, rx_clk 178.3, ctrl_clk 94.3, dsp_clk 101.8
    seed 3: tx_clk 175.3 MHz, rx_clk 189.7, ctrl_clk 93.2, dsp_clk  96.8 (MISSED)
    seed 4: tx_clk 192.6 MHz, rx_clk 184.5, ctrl_clk 92.2, dsp_clk 110.6

| Clock | Target | Floor, seeds 1 / 2 / 3 / 4 | 3b7359d |
|---|---|---|---|
| tx_clk | 166 MHz | 163.3 / 174.7 / 159.5 / 154.2 | 187.8 / 196.5 / 175.3 / 192.6 |
| rx_clk | 166 MHz | 185.7 / 178.0 / 180.2 / 194.3 | 191.9 / 178.3 / 189.7 / 184.5 |
| dsp_clk | 100 MHz | - | 106.1 / 101.8 / 96.8 / 110.6 |

Every tx and rx figure meets the 166 MHz target, and every one but rx on seed 4 holds
the figure of its seed before the reset and clear repairs (rx on seed 2 by 0.3 MHz).
rx on seed 4 is 9.8 MHz under ea7c968's 194.3 MHz, on a path inside mac_rx from a
counter through a carry chain and three LUT levels into a clock enable of the frame
state (5.42 ns, 3.52 ns of it route); seeds 1 and 2 end on the same path. The same
network unit gave rx 196.4 / 199.1 / 188.3 / 195.6 MHz in the run of 14ae0e9 above,
where only the recorder's dsp logic differs, so rx moves by up to 21 MHz with
placement. The packer's rate test is gone from its WAIT decision with the
per-bank checks of c8feb71, and dsp misses 100 MHz on seed 3 alone: 10.33 ns from a
packer flop through a carry chain on the bank index (the successor test's increment,
by its cell names) and nine LUT levels into another packer flop, 6.86 ns of it route. The target run fails on that line and on rx's floor on seed 4, as it must.
Resources: 7,458 LUT4, 963 CCU2C, 6,336 TRELLIS_FF, 245 TRELLIS_DPR16X4, 10 DP16KD.

Not done: hold figures, and a change for the dsp path of seed 3 or the rx path of seed 4.

## rx path in mac_rx, not kept

rx on seed 4 of 3b7359d stays under its floor, so two changes to mac_rx were tried on
16839e2 (the same network unit). The worst rx path of all four seeds started at the
byte lane counter, which Yosys built with the byte select and the word-end test into
one subtractor (three CCU2C) ahead of three LUTs into the frame registers' enables.
The first change picked the byte lanes from a one-hot copy of the lane, registered the
word limit and loaded `word` without an enable. The second registered each byte's
share of the CRC step with the byte and set the frame registers back in IDLE. Each
change was proved equal to the old mac_rx by induction on a miter of the two (Yosys,
flops starting at zero, outside the repository), and `make test-net` passed.

| Clock | 16839e2 | first change | both changes |
|---|---|---|---|
| tx_clk | 187.8 / 196.5 / 175.3 / 192.6 | 184.9 / 172.1 / 176.2 / 178.0 | 171.3 / 193.1 / 158.8 / 180.6 |
| rx_clk | 191.9 / 178.3 / 189.7 / 184.5 | 208.0 / 211.2 / 197.7 / 206.7 | 196.2 / 206.0 / 197.2 / 231.7 |
| dsp_clk | 106.1 / 101.8 / 96.8 / 110.6 | 99.6 / 100.1 / 109.5 / 101.6 | 102.9 / 103.8 / 100.5 / 103.6 |

rx then held every floor, but tx fell under its floor on seed 2 after the first change
and under both its floor and 166 MHz on seed 3 after the second (158.8 MHz), on tx
paths that neither change touched (the record FIFO's read side, the frame end into the
tracking holder, 72 to 83 % route), and the unit grew by 48 LUT4. After the second
change rx is limited by rx_fifo's write side in cdc_fifo (5.10 ns from the synchronized
read pointer into `full`), not by mac_rx. The changes were not kept, since they trade a
floor of rx for floors of tx in one synthesis of the flat unit.

## Successor flags registered (53ea084) and the rx byte lane one-hot (ca6c8d0)

On 3b7359d (the network unit of 6012e45) dsp missed 100 MHz on seed 3 (96.77 MHz,
10.33 ns): from a packer flop through the 21-bit increment of the bank index, the
successor compare and seven LUT levels into the packer's decision. 53ea084 registers
each bank's index and second plus one and whether each bank holds the instant after the
other's, so DRAIN reads the successor flag and the expected index from flops. On that
tree rx fell under its floor on seed 3 as well as seed 4, on a path that the change did
not touch: the byte lane counter, built as one subtractor with the word-limit compare
(three CCU2C) ahead of three LUTs into the frame registers' enables, 5.82 ns. ca6c8d0
takes the byte enables and the word end from a one-hot copy of the lane and decodes the
word limit when the count steps. Both were run with `make ooc-net NET_SEEDS="1 2 3 4"`
while the detector tests and the network testbench ran beside them.

| Clock | Target | 3b7359d | 53ea084 | ca6c8d0 |
|---|---|---|---|---|
| tx_clk | 166 | 187.8 / 196.5 / 175.3 / 192.6 | 190.0 / 183.0 / 188.0 / 187.1 | 176.9 / 202.6 / 184.6 / 188.8 |
| rx_clk | 166 | 191.9 / 178.3 / 189.7 / 184.5 | 192.4 / 193.1 / 171.9 / 184.9 | 209.2 / 195.9 / 198.3 / 200.0 |
| ctrl_clk | 67 | | 94.6 / 86.4 / 96.3 / 92.5 | 87.9 / 88.4 / 90.5 / 89.9 |
| dsp_clk | 100 | 106.1 / 101.8 / 96.8 / 110.6 | 111.6 / 110.0 / 110.5 / 112.3 | 103.2 / 103.6 / 102.8 / 109.6 |

MHz on seeds 1 / 2 / 3 / 4. On ca6c8d0 every clock meets its target on all four seeds,
and tx and rx hold every floor (tx 163.3 / 174.7 / 159.5 / 154.2, rx 185.7 / 178.0 /
180.2 / 194.3), so `make ooc-net NET_SEEDS="1 2 3 4"` passes. The unit is 7,501 LUT4,
984 CCU2C, 245 TRELLIS_DPR16X4 and 6,394 TRELLIS_FF.

The worst dsp path of every seed on ca6c8d0 is the packer's second stage: a rounded
component through the saturation compare (a CCU2C chain), the width select and the
shift of the second pair into `chunk`, 9.12 to 9.73 ns, of which 6.79 to 7.19 ns is
route. The same path led seeds 1, 2 and 4 of 3b7359d. It meets 100 MHz by 2.8 to 9.6 %.

mac_rx's change was checked by a miter of the old and new module outside the
repository (both with the fabric capture, its falling-edge flops moved to the rising
edge with a free input in both): every shared register equal, `lane_hot` the one-hot
of `lane` and `words_last` equal to the compare, proved by k-induction with yices at
depth 3 (SymbiYosys). The same miter does not prove a copy with the limit moved to
FRAME_MAX_WORDS - 3, nor one with the one-hot rotated by two. An earlier attempt with
abc pdr on the outputs alone ran 20 minutes without an answer. `make sim-net` passes
24 of 24 cases on ca6c8d0. The successor check of tb_network ran 3,000 times in
record_600 and 1,000 in record_burst, and fails on a copy of the recorder that reads
the flag of the wrong bank ("packer successor flag 0, the bank registers give 1"),
which passed both cases without the check.
