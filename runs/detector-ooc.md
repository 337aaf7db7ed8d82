# Detector out-of-context timing

## Whole unit, dsp at 100 MHz, mem at 177 MHz

`make ooc-detector` synthesizes `detector_unit` with `FFT_LOG2_MAX = 13` inside
`tb/detector/detector_ooc.sv`, which adds the output pads of both SRAMs, and places it
with the SRAM A and SRAM B pins of the pin plan (seed 1). The fabric ports of the wrapper
are not pins, hence `--lpf-allow-unconstrained` in this run only.

Run 1 had the first complete detector. The dsp path ran from the register bus through
the popcount of a mask write into the clock enable of the mask registers, and the mem
path from a liveness flop that synthesis had shared between SRAM A (top edge) and SRAM B
(bottom right), 3.1 ns of routing before the pop logic of the request FIFO. Two
multipliers had been inferred for the 5 x count compare of the mask rule.

```
ERROR: Max frequency for clock 'mem_clk': 145.79 MHz (FAIL at 177.02 MHz)
ERROR: Max frequency for clock 'dsp_clk': 47.43 MHz (FAIL at 100.00 MHz)
Info:      logic  0.40  10.02 Source unit.count_new_CCU2C_S1_1$CCU2_COMB1.FCO
```

Run 2 held the register request two cycles so the popcount has its own, and wrote the
mask rule with shifts. The dsp path moved to the writer: block number shift, compare,
page choice, status RAM read and status write in one cycle (48.5 MHz). The writer now
decides the page in one stage and updates the block status in the next.

Run 3 showed the block RAM of the period table (5.05 ns clock to output) feeding the
reader's decision directly. Every block RAM output that feeds logic (period table, FFT
delay lines, twiddle tables) now goes into a flop first; the delay lines read two
addresses ahead so their delay is unchanged. A per-controller copy of the liveness flag
did not help because synthesis merged the copies as well, so the flag was taken out of
the pop decision (the crossing FIFO is empty while the dsp side is in reset) and the
responses are registered before their crossing.

Run 4 reached 73.5 MHz. The path crossed 3.5 ns of routing from one FFT stage to the
next, into the subtractor, the halving and the store multiplexer of the butterfly and
into its block RAM. Each butterfly now registers its input. The mem path ran from the
request FIFO through the queue flags into the FIFO's own pop logic. The pairs now wait
in a two-entry queue whose full flag alone decides the pop.

| Run | Change | mem MHz | dsp MHz | TRELLIS_COMB | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 1 | first complete unit | 145.8 | 47.4 | 17,912 | 30 | 22 |
| 2 | mask count in its own cycle, no multiplier in the mask rule | 165.3 | 48.5 | 17,397 | 30 | 20 |
| 3 | writer page decision and status update in separate stages | 140.3 | 66.4 | 16,991 | 30 | 20 |
| 4 | block RAM outputs into flops, liveness flag out of the pop | 165.5 | 73.5 | 17,158 | 30 | 20 |
| 5 | butterfly input registers, two-entry request queue | 132.6 | 77.8 | 17,385 | 30 | 20 |
| 6 | request register before the SRAM pads, popcount by bytes | 160.8 | 84.8 | 17,531 | 30 | 20 |
| 7 | FFT enable from a flop, decided a cycle ahead | 151.9 | 84.2 | 17,648 | 30 | 20 |
| 8 | head token length registered | 155.0 (1), 144.1 (2) | 96.7 (1), 96.6 (2) | 17,629 | 30 | 20 |
| 9 | FFT length and scale registered on entry | 133.8 (1), 153.8 (2) | 88.6 (1), 92.1 (2) | 17,721 | 30 | 20 |
| 10 | values derived from the length registered | 152.8 (1) | 104.7 (1) | 17,724 | 30 | 20 |
| 11 | registered kind of the head token at the FFT input | 148.8 (1), 149.7 (2) | 108.6 (1), 108.6 (2) | 17,698 | 30 | 20 |

Run 5 moved both paths again. In dsp the mask popcount, written as a loop of additions,
had become a chain of 64 adders over 12.9 ns. It is now a byte count in one cycle and a
tree of seven additions in the next. In mem the path ran from the scheduler of SRAM B to
the write-enable register in its I/O cell at the bottom edge, 2.0 and 2.9 ns of routing
with one LUT between. The request now takes one register in `sram_ctrl` on its way to
the pads (read latency one cycle longer, capture timing unchanged).

```
ERROR: Max frequency for clock 'mem_clk': 132.64 MHz (FAIL at 177.02 MHz)
ERROR: Max frequency for clock 'dsp_clk': 77.77 MHz (FAIL at 100.00 MHz)
Info:      routing  2.85  7.44 Net unit.sram_b.ctrl.write_n (116,54) -> (116,95)
```

Run 6 left the SRAM pads off the list. The dsp path now ran from the power queue's
level through the FFT enable, which was combinational and reached every register of the
FFT, into the SRAM A response FIFO and the count of reads in flight (11.8 ns). The enable
now comes from a flop and is decided a cycle ahead from a four-sample queue. The mem path
runs from the two-entry request queue through the read logic of the crossing FIFO
(`cdc_fifo`, a common cell) to its Gray pointer, 6.22 ns against 5.65 ns.

```
ERROR: Max frequency for clock 'mem_clk': 160.77 MHz (FAIL at 177.02 MHz)
ERROR: Max frequency for clock 'dsp_clk': 84.80 MHz (FAIL at 100.00 MHz)
Info:      routing  2.13  7.96 Net unit.accumulator.enable (61,56) -> (59,25)
```

Run 7 took the enable from a flop. Its decision still ran through the token queue's
head (a LUT RAM read), the length of that token (an adder on N - 1 + 128) and the
compare with the feed count (11.9 ns). The length is now registered in the idle cycle
that follows every token pop. The mem path of this run ran between the reset
synchronizers of the two response FIFOs, which synthesis had merged across SRAM A and
SRAM B, so the mem figure moves between 152 and 166 MHz with placement alone.

```
ERROR: Max frequency for clock 'mem_clk': 151.88 MHz (FAIL at 177.02 MHz)
ERROR: Max frequency for clock 'dsp_clk': 84.15 MHz (FAIL at 100.00 MHz)
Info:      routing  1.23  3.45 Net unit.sram_b.port.response_fifo.write_gray_next_LUT4_Z_1_B[2]
```

Run 8 was placed with seeds 1 and 2. Both stopped on the same dsp path: from the
LENGTH_LOG2 register through the subtraction that gives the span of the lone radix-2
stage and the selection of its scale bit into the halving of that stage (10.3 ns). The
FFT now registers its length and scale settings on entry, with the span and scale bit of
the lone stage computed in that register. The settings change only during a restart,
when the FFT is held clear for 128 cycles. The mem paths of both seeds run inside
`cdc_fifo` (its reset synchronizer into the Gray write pointer of the response FIFO).

```
ERROR: Max frequency for clock 'mem_clk': 154.97 MHz (FAIL at 177.02 MHz)
ERROR: Max frequency for clock 'dsp_clk': 96.72 MHz (FAIL at 100.00 MHz)
Info:      routing  2.03  7.09 Net (LENGTH_LOG2 to the lone stage)
```

Run 9 showed two more paths of the same kind. Seed 2 stopped on N - 1 computed from
LENGTH_LOG2 (a shift and a subtraction) feeding the block-end compare of the FFT output
(10.9 ns); every value derived from the length is now registered in its module. Seed 1
stopped on the token queue's head selecting zeros or a sample at the FFT input, which
synthesis built from the register's synchronous reset (11.3 ns); the input now takes a
registered copy of the head's kind, which is stable in every enabled cycle because a
token pop is always followed by an idle cycle.

```
ERROR: Max frequency for clock 'mem_clk': 133.78 MHz (FAIL at 177.02 MHz)
ERROR: Max frequency for clock 'dsp_clk': 88.57 MHz (FAIL at 100.00 MHz)
Info:      setup  0.36  11.29 Source unit.accumulator.transform.im_0_TRELLIS_FF_Q_5.LSR
```

Run 10 (seed 1, the length-derived values registered but not yet the token kind) met
the dsp target.

```
ERROR: Max frequency for clock 'mem_clk': 152.77 MHz (FAIL at 177.02 MHz)
Info: Max frequency for clock 'dsp_clk': 104.67 MHz (PASS at 100.00 MHz)
```

Run 11 is the committed design, placed with seeds 1 and 2. The dsp clock meets 100 MHz on
both with 8.6% margin. The mem clock misses 177 MHz on both, at 148.8 and 149.7 MHz
(and at 144 to 161 MHz over runs 6 to 10): every remaining mem path runs inside
`cdc_fifo`, here from the write-side reset synchronizer of a response FIFO into its Gray
write pointer, after synthesis merged the equal synchronizers of SRAM A and SRAM B.
That is a change in a common cell and is requested there. It stays listed as a miss.

```
ERROR: Max frequency for clock 'mem_clk': 148.79 MHz (FAIL at 177.02 MHz)
Info: Max frequency for clock 'dsp_clk': 108.60 MHz (PASS at 100.00 MHz)
Info:      routing  1.71  2.17 Net unit.sram_a.port.response_fifo.write_reset.chain_TRELLIS_FF_DI_Q
```

The mem figure moves by about 10 MHz between runs with placement alone, so one seed per
change decided only the dsp fixes. Seeds 3 and 4 were not run.

Resources. The unit including both SRAM controllers uses about 17,000 TRELLIS_COMB
against 8,000 LUT4 for the detector and 1,500 per controller. Synthesized alone, the FFT
takes about 9,500 (5,551 LUT4 and 1,635 CCU2C before the carry change of the halved sums,
which saved 16 CCU2C per butterfly), the finishing step 2,400, the writer 1,300, the
reader 500 and one SRAM controller about 560. 30 DP16KD and 20 MULT18X18D are within
their budgets of 40 and 20.

Not checked: seeds other than 1 and 2, hold figures (not listed by this nextpnr report),
and the timing from the SRAM pads, which nextpnr does not report because those registers
are packed into the I/O cells.

## Whole unit with separate synchronizers, runs 12 to 14

Run 11 did not measure the separate synchronizers of 1103a4c. The target read the
sources flat (`read_slang` without `--keep-hierarchy`), and a flat read lets Yosys merge
equal reset synchronizers whatever their `keep_hierarchy` attribute says. A two-instance
test module synthesized flat keeps one chain, and with `--keep-hierarchy` keeps two.
`ooc-detector` now keeps the hierarchy as the whole-design synthesis does, places seeds
1 and 2 side by side, and counts only the figures printed after a finished route. The
synthesis of run 12 lists eight `reset_sync` and four `sync_bit` instances of their own.

Run 12 is `make BUILD=build/ooc ooc-detector` on 3dc1627 (the committed RTL). Neither
seed finished. Since 3dc1627 the FFT enable leaves its flop through a DCCA, and the
primary net does not reach every load. router1, the previous default, stops on an
assertion, and router2 stops on the first unreachable pin:

```
ERROR: Failed to route arc 3115.0 of net 'unit.accumulator.enable', from X0/Y0/G_CLKO_RDCC1 to X33/Y22/JCEB_EBR.
ERROR: Failed to route arc 3201.0 of net 'unit.accumulator.enable', from X0/Y0/G_CLKO_TDCC10 to X58/Y51/D7_SLICE.
```

The block-RAM clock enables and a LUT input read the enable, and the primary net
reaches neither. That net lies outside the SRAM controllers and is not changed here, so
`ooc-detector` fails on the committed design, as it must.

Runs 13 and 14 therefore use a local stand-in for `global_buffer`, a plain wire, which
is not committed. The rest is the target's synthesis and placement, seeds 1 and 2. Run
13 is the RTL of 3dc1627 and run 14 adds the dual-clock FIFO of e3e695e, which compares
both candidate pointers for its full and stored flags. With the wire the enable has
about 3,600 loads and no fanout tree, and dsp stops on 12.48 ns of route from the
enable flop to an FFT delay-line RAM (seed 1) or on the writer's page decision
(seed 2, 11.31 ns). The dsp figures of these runs say nothing about the committed
design.

| Run | Synthesis | mem MHz, seeds 1 / 2 | dsp MHz, seeds 1 / 2 |
|---|---|---|---|
| 11 | flat, router1, FFT enable from a flop | 148.8 / 149.7 | 108.6 / 108.6 |
| 12 | hierarchy kept, router2, FFT enable on a DCCA | no route | no route |
| 13 | hierarchy kept, router2, FFT enable on a wire | 140.7 / 147.2 | 75.6 / 88.4 |
| 14 | as run 13, with the FIFO of e3e695e | 142.1 / 152.4 | 82.4 / 85.1 |

No mem path of runs 13 and 14 lies in a synchronizer or in `cdc_fifo`. All four
routes stop on the same path (6.56 to 7.11 ns) in `sram_port` of SRAM A, in the two-entry queue between the crossing and
the access queues:

```
ERROR: Max frequency for clock 'mem_clk': 147.23 MHz (FAIL at 177.02 MHz)
clk-to-q  0.46  0.46  unit.sram_a.port.hold.read_pointer
logic     0.21  1.58  unit.sram_a.port.hold.memory.0.5 (LUT RAM read of the head)
logic     0.21  2.70  unit.sram_a.port.read_queue.do_push
logic     0.21  3.83  unit.sram_a.port.write_queue.do_push
...       0.21  6.67  (hold pop, level compare)
setup     0.00  6.79  unit.sram_a.port.hold flag register
```

The head of the hold queue is read from distributed RAM, its fence and valid bits
decide the push into both access queues, and that push is also the hold queue's own
pop, which then updates the hold queue's flags. Five LUT levels and about 4 ns of route
lie on a loop that starts and ends in the same two-entry queue. The fix is in
`sram_port`: keep the head of the hold queue in flip-flops and register the fence
condition (a fenced read with writes still queued) with the queue flags, so the push
is decided from registered bits only. It was not made, because the time for RTL
changes had run out when this path was found. The mem target stays missed, best
152.4 MHz with separate synchronizers (run 14, seed 2). The 10 MHz spread between
seeds is placement, as in runs 6 to 11.

Not checked: the dsp figure of the committed design, which needs the FFT enable to
route, seeds 3 and 4, hold figures, and the SRAM pad timing.

## FFT without a shared enable, runs 15 to 21

In the whole-design route (top-pnr run 13) dsp missed 75 MHz at 70.38 and 69.04 MHz.
Seed 4 stopped on the head of the FFT token queue, a LUT RAM read routed 8 rows and
then across the die into the decision of the FFT enable (14.48 ns, 12.78 ns of route).
Seed 5 stopped in the lanes, and run 12 seed 5 on the reader's slot into its mask
decision (11.59 ns of route). Out of context the enable had about 3,600 loads on one
flop, because the DCCA that carries it in the whole design is read as a wire.

Run 15 is `make BUILD=build/base ooc-detector` on 830b04d, the state of main, as the
baseline. Run 14's 82.4 / 85.1 MHz was on an earlier netlist. The later runs are the
same target on the tree named in the table, seeds 1 and 2 each.

| Run | Tree | dsp MHz, seeds 1 / 2 | mem MHz, seeds 1 / 2 | TRELLIS_COMB | DP16KD |
|---|---|---|---|---|---|
| 15 | 830b04d | 92.71 / 93.07 | 146.43 / 143.55 | 17,650 | 30 |
| 16 | ce04c2a | 85.49 / 83.51 | 150.38 / 151.56 | 17,914 | 32 |
| 17 | ce04c2a and the present bits below | 82.59 / 90.94 | 155.30 / 146.43 | 17,991 | 32 |
| 18 | 440ce72 | 62.74 / 62.15 | 144.20 / 149.77 | 18,652 | 36 |
| 19 | 440ce72 and the loop table flop | 93.90 / 89.30 | 135.85 / 142.65 | 18,453 | 35 |
| 20 | run 19 and the report queue and empty-only head load | 89.61 / 91.01 | 153.66 / 152.11 | 18,591 | 35 |
| 21 | run 20 and the reader's decision registered | 81.62 / 91.29 | 147.34 / 163.48 | 18,423 | 35 |
| 22 | run 21, slot step and SRAM B sum in cycles of their own | 89.80 / 91.37 | 138.62 / 149.03 | 18,514 | 35 |
| 23 | 9e5b8d3 (run 22 and the registered FFT input) | 92.43 / 95.27 | 146.11 / 151.84 | 18,296 | 35 |
| 24 | run 23 and the block status read a cycle ahead, not kept | 90.56 / 79.59 | 147.30 / 141.98 | 18,529 | 35 |

Run 16 removed the enable. Every FFT stage now steps its state (position, marker,
delay line) on a valid bit that travels with its data, so each stage's valid flop
reaches only that stage, and the data registers load on every cycle. The pipeline
cannot be held, so the accumulator admits a sample only while its power queue, now
128 entries in block RAM, has room for everything inside the FFT. The head token of
the feed waits in flops, and the reader scans a shifting copy of the mask instead of
a 64-way select. The FFT tests pass bit for bit, so the order of operations is
unchanged. The dsp paths moved to the corner turn:

```
run 16 seed 1  11.70 ns: reader slot -> present select (64 bits) -> slot_present, 9.99 ns of route
run 16 seed 2  11.98 ns: writer block number -> page decision -> present bit update
```

Run 17 scans a shifting copy of the present bits of the page in the reader, loaded in
one added cycle after the hand-off, and the writer updates its present bits a cycle
after the page decision, with the clear of the last two cycles masked in the first-word
test. The paths moved to the issue side of SRAM B, where the head of the block
descriptor queue, a LUT RAM read, decided the issue and then the read pointer of the
power queue's block RAM (12.11 ns). The descriptor head now waits in flops, and the
power queue decides its block RAM reads from registered levels alone, with two
fabric head registers.

Run 18 also holds the partial-block change (440ce72). Its loop table grew to 35 bits
and synthesis put it in block RAM, whose 5.05 ns clock-to-output fed the reader's wait
decision (15.94 ns). Run 19 reads the table through a fabric flop, which the finishing
step can afford because it first uses the entry many cycles after the peak, and gives
the reader a copy of the tags in distributed RAM. Its paths:

```
run 19 seed 1  10.65 ns: finishing sequence -> report_ready -> enables of the sequence
run 19 seed 2  11.20 ns: neighbour_valid -> SRAM B issue -> descriptor pop -> queue pointer
```

Run 20 puts the report words into a four-word queue, so report_ready reaches only the
queue's read side, and loads the descriptor head only when it is empty, at one idle
cycle per block of N bins. Both seeds then stopped in the reader, from the registered
block status through the decision into the slot step, which loads the 128 flops of the
shifting copies, and the loop's wait flags (11.16 and 10.99 ns). Run 21 registers the
decision and acts on it in a new cycle per enabled slot. Its paths:

```
run 21 seed 1  12.25 ns: registered decision -> SRAM A read handshake -> slot step -> shift CE, 10.54 ns of route
run 21 seed 2  10.95 ns: in-flight queue head (LUT RAM) -> new sum -> SRAM B request FIFO data
```

Run 22 steps the slot in a cycle of its own after the last read of a block, away from
the SRAM A handshake, and holds each new SRAM B sum for a cycle in flops before it
joins a pair. A neighbour read's word passes the same stage. The peak search still
starts only after the last write has left the stage, so the fence of the neighbour
reads still follows every write of the block. Both seeds then stopped on the sample
queue's LUT RAM read, the choice of zeros for a flush or a partial block, and the
FFT's input rounding, which synthesis built into the synchronous reset of the input
register (11.14 and 10.94 ns). Run 23 registers the sample or its zero in front of
the FFT, and is the committed design (9e5b8d3). Its paths:

```
run 23 seed 1  10.82 ns: writer status table read (LUT RAM) -> block status update -> status table write
run 23 seed 2  10.50 ns: descriptor queue flop -> SRAM B issue -> SRAM B port pair logic -> accumulator
ERROR: Max frequency for clock 'dsp_clk': 92.43 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock 'dsp_clk': 95.27 MHz (FAIL at 100.00 MHz)
```

Run 24 read both pages' status entries of a slot a cycle ahead, so the update read
registers. Seed 1 moved to the finishing step's operand selection after rate_valid
(11.04 ns) and seed 2 to the lone radix-2 stage of the FFT, from its runtime span
register into the window position of its butterfly (12.56 ns), 79.59 MHz. The change
was not kept.

The dsp target of 100 MHz out of context is missed: 92.43 and 95.27 MHz on the
committed design, from 92.71 and 93.07 MHz on main before the FFT lost its enable
(run 15). Each stage added since moved the path to another unit, and two seeds of
one netlist differ by up to 12 MHz (run 24), so the remaining misses are single long
routes between units rather than one cause. The whole design no longer needs a primary
net for the FFT enable, which removes one of the nets the static placer stalled on
(top-pnr runs 10 to 12). The known remaining paths are the writer's one-cycle status
update, the SRAM B issue handshake, the finishing step's operand selection and the
lone stage's runtime span. The mem target stays missed in ``sram_port`` (the hold
queue of SRAM A, 6.7 to 7.2 ns), which is not part of this unit's changes.

Not checked: seeds 3 and 4, hold figures, and the whole-design route with these
changes.

## Registered SRAM handshakes, runs 25 to 36

Runs 25 to 36 are `make BUILD=build/rNN ooc-detector` with seeds 1 and 2 side by
side, or seeds 3 and 4 where the table says so. From run 25 on, each nextpnr places
on one thread (`--threads 1`, as in `ooc-sram`), so the runs of this section compare
with each other and not one for one with runs 15 to 24, which used the placer's
default thread count. Run 25 is main as
it stands (67cc962, the writer's status entry read into a register and written a cycle
later), with the thread setting of d0daf83.

| Run | Tree | dsp MHz, seeds 1 / 2 | mem MHz, seeds 1 / 2 | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| 25 | d0daf83 (main) | 92.77 / 89.54 | 161.76 / 155.81 | 18,479 | 9,432 | 35 |
| 26 | b9a24bd | 91.68 / 87.35 | 156.96 / 167.64 | 18,595 | 10,738 | 35 |
| 27 | 3781076 | 93.55 / 96.61 | 158.45 / 159.90 | 18,619 | 10,762 | 35 |
| 28 | d2361f3 | 97.43 / 93.04 | 145.99 / 174.09 | 18,518 | 10,842 | 35 |
| 29 | 333b8a0 | 91.87 / 95.76 | 155.91 / 167.53 | 18,590 | 10,870 | 35 |
| 30 | ac84c76 | 101.87 / 109.19 | 170.68 / 178.41 | 18,606 | 11,014 | 35 |
| 31 | ac84c76, seeds 3 / 4 | 102.18 / 100.49 | 176.93 / 147.54 | 18,606 | 11,014 | 35 |
| 32 | 9242e04 | 99.18 / 93.21 | 177.59 / 168.46 | 18,474 | 11,016 | 35 |
| 33 | f52b96a | 101.51 / 100.02 | 177.78 / 174.19 | 18,551 | 11,029 | 35 |
| 34 | f52b96a, seeds 3 / 4 | 100.36 / 92.89 | 148.35 / 164.12 | 18,551 | 11,029 | 35 |
| 35 | fd1415e (f52b96a merged with main) | 97.72 / 98.64 | 189.04 / 162.07 | 18,595 | 11,251 | 35 |
| 36 | fd1415e, seeds 3 / 4 | 92.19 / 93.43 | 181.00 / 184.50 | 18,595 | 11,251 | 35 |

Run 25 placed the baseline and stopped on two new paths. Seed 1 ran from the reader's
slot register through the `slot != 63` test into the enable of the 128 flops of the
shifting mask and present copies, with 9.28 ns of route. Seed 2 ran from the output
flop of a block RAM delay line through the butterfly's subtractor, the halving of the
difference and the store multiplexer into the block RAM's data input (3.09 ns of logic,
two carry chains). Neither the writer's status update nor the lone stage's span came
back, which fits the split status update now on main.

```
run 25 seed 1  10.78 ns: reader slot -> slot step -> present_left CE
run 25 seed 2  11.17 ns: g_pair[3] line out -> difference -> halving -> store -> DP16KD DIA
```

Run 26 held the fixes for every path known so far. The copies shift on every scan step,
also past slot 63, because both are reloaded before the next page. A butterfly whose
line is in block RAM takes the difference and its limit in a step each, and the line
reads two addresses further ahead, so the delay and the output are unchanged (the FFT
cases fail on every output with a lag of one). The lone stage and its twiddle register
the masks and the shift that they decode from the runtime span. SRAM B pairs leave the
accumulator from a register with a skid entry, so the port's `pair_ready` reaches
only those two entries. The issue no longer looks at the port's `read_room`, because a
read holds one of the 16 in-flight entries until its word is popped, which is the depth
of the response FIFO. The paths moved to decoding of the FFT length in front of the
finishing step's signed peak bin (10.91 ns) and to the writer's page decision, from the
block number compares through the first-word test into `overrun` (11.45 ns).

Run 27 compares the second and the block number of a word a stage early, both with the
block state and with the word ahead, and the decision picks the compare that matches
what the word ahead did (began a block, swapped the pages). The signed peak bin is
registered, because the bin is loaded many cycles before ERROR reads it. Seed 1 then
ran around the SRAM A handshake, from the reader's state through `read_go` and
`pair_ready` at the top edge back into the reader's state (8.98 ns of route). Seed 2
ran from the registered block status through the reader's decision into the 80 bits of
the period entry (10.35 ns).

```
run 27 seed 1  10.69 ns: reader state -> read_go -> SRAM A pair_ready -> reader state CE
run 27 seed 2  10.35 ns: slot_status -> take/first decision -> next period entry
```

Run 28 gives SRAM A the same registered handshake in `detector_unit`. Its reads are
counted from the stage on and the count clears while SRAM A is down, as the port's own
count does, so the response FIFO still holds every read. The reader registers only its
choice (take the block, first of a period) and builds the period entry from it in ACT,
where the slot, page, status and entry are still steady. Both seeds then stopped in the
finishing step on `go_steps`, 64 - L and 86 - L formed from the unit's length register
in front of the step counter (10.26 and 10.75 ns). Run 29 registers these counts and the
block length term of the lead. The paths moved to the finishing step's operand
selection, from `rate_valid` into the enable of the 80-bit accumulator (10.44 ns), and
from the state into the enable of the neighbour sums (10.89 ns).

Run 30 starts each operation of the finishing step a cycle after it is selected, from
registered operands, and the accumulator hands out a neighbour's word from flops. Both
seeds meet 100 MHz. The remaining paths are the issue decision of SRAM B from the
descriptor head into the power queue's level counter, and the finishing step's
accumulator into the total error.

```
Info: Max frequency for clock 'dsp_clk': 101.87 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'dsp_clk': 109.19 MHz (PASS at 100.00 MHz)
run 30 seed 1   9.82 ns: descriptor head -> SRAM B issue -> power queue pop -> level counter
run 30 seed 2   9.16 ns: finishing acc -> total_error
```

Run 31 routes the netlist of run 30 on seeds 3 and 4 (`DET_SEEDS="3 4"`). Both meet
100 MHz, seed 4 by 0.49 MHz, on the writer's stage-early compare: the unit's length
register, routed across the die, shifts the word's index into the block number that
is compared with the word ahead.

```
seed 3: Info: Max frequency for clock 'dsp_clk': 102.18 MHz (PASS at 100.00 MHz)
seed 4: Info: Max frequency for clock 'dsp_clk': 100.49 MHz (PASS at 100.00 MHz)
run 31 seed 4   9.95 ns: unit length_log2 -> writer index shift -> match_ahead
```

Run 32 gives the writer its own copy of the length next to the index shift, and the
accumulator registers the shift of the bin number. It missed on both seeds, on two
paths of the finishing step that the earlier placements had hidden: the unit's length
register routed across the die into the decoded half length (10.73 ns, into the
flop's synchronous reset), and the report sequence from the threshold flag through
the operation start into the synchronous reset of the word counter (10.08 ns). Run 33
gives the finishing step its own copy of the length as well.

```
run 32 seed 1  10.08 ns: below -> go -> word counter LSR
run 32 seed 2  10.73 ns: unit length_log2 -> finish half LSR
```

Run 33 meets 100 MHz on both seeds, seed 2 by 0.02 MHz. Its paths are again in the
finishing step: from the neighbour sums through the compare that picks the larger
one into the registered operand (9.85 ns), and from the state through the decode of
FREQUENCY into the synchronous reset of `rate_step` (10.00 ns).

```
Info: Max frequency for clock 'dsp_clk': 101.51 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'dsp_clk': 100.02 MHz (PASS at 100.00 MHz)
run 33 seed 1   9.85 ns: upper -> upper > lower -> start_a
run 33 seed 2  10.00 ns: finishing state -> FREQUENCY decode -> rate_step LSR
```

Run 34 routes the netlist of run 33 on seeds 3 and 4. Seed 3 meets 100 MHz by 0.36 MHz
on the peak search, from a sum through the compare with the best so far into the
enable of the best sum (9.96 ns). Seed 4 misses at 92.89 MHz on the restart. The unit's
`ready` flop, whose inverse restarts every part of the detector, was placed 4.39 ns of
route away from the finishing step, whose restart gates the synchronous reset of
`rate_step` (10.77 ns). The fix, a copy of the restart kept next to each unit's loads
with the one-cycle skew between units checked in the reset cases, was not made, because
the time for RTL changes had run out.

```
seed 3: Info: Max frequency for clock 'dsp_clk': 100.36 MHz (PASS at 100.00 MHz)
seed 4: ERROR: Max frequency for clock 'dsp_clk': 92.89 MHz (FAIL at 100.00 MHz)
run 34 seed 3   9.96 ns: search_sum -> sum > best -> best CE
run 34 seed 4  10.77 ns: unit ready -> finishing restart gate -> rate_step LSR
```

Run 35 is the same RTL merged with main (fd1415e), whose SRAM port now keeps its
access queues in one module. The detector's own sources are those of run 33, yet both
seeds miss, on the FFT. Seed 1 runs in the lone radix-2 stage from its position
through the increment, the window mask and the half test into the marker of its
output (10.23 ns). Seed 2 runs in the second stage of pair 1, whose two-word line is
distributed RAM and has no staging, from the line's output through the difference,
the halving and the store multiplexer into the RAM's write data (10.14 ns). Staging
the small lines, whose spans of one to four words leave no room for a lag of two, and
taking the lone stage's half test a step ahead were not tried.

```
seed 1: ERROR: Max frequency for clock 'dsp_clk': 97.72 MHz (FAIL at 100.00 MHz)
seed 2: ERROR: Max frequency for clock 'dsp_clk': 98.64 MHz (FAIL at 100.00 MHz)
run 35 seed 1  10.23 ns: lone stage position -> window mask -> upper -> output marker
run 35 seed 2  10.14 ns: g_pair[1] second stage line out -> difference -> halving -> store -> LUT RAM WD
```

Run 36 routes the merged tree on seeds 3 and 4, and both miss. Seed 3 stops on the
same small line of pair 1 (10.85 ns). Seed 4 runs from the unit's register block
through the mask bit of the slot into the write enable of a lane queue in the writer
(10.70 ns, 5.23 ns of it in two routes across the die).

```
seed 3: ERROR: Max frequency for clock 'dsp_clk': 92.19 MHz (FAIL at 100.00 MHz)
seed 4: ERROR: Max frequency for clock 'dsp_clk': 93.43 MHz (FAIL at 100.00 MHz)
```

The dsp target of 100 MHz out of context is missed on the merged tree, on all four
seeds (97.72, 98.64, 92.19 and 93.43 MHz, runs 35 and 36). The detector sources
before the merge met it on three of four seeds (101.51, 100.02 and 100.36 MHz, runs 33
and 34) and missed on seed 4 (92.89 MHz). From run 27 on, the worst path of each seed
lies between 9.2 and 10.9 ns, with 7 to 9 ns of it route, and moves between the FFT,
the finishing step, the writer and the issue side of SRAM B as the placement changes.
The remaining misses are one-cycle paths of three to six LUT levels that the placer
spreads across the die, not one long path. The next fixes are staging of the small FFT
lines, a copy of the restart and of the mask next to their loads, and the half test
of the lone stage a step ahead.

All DR-7 unit cases stay bit-exact with the model after every run's changes
(`make test-detector`: lint, model, SRAM, FFT and DR-7 cases, both mid-traffic resets
and the corrupted expectations). The finishing step now takes at most 394 dsp cycles
per period in the unit testbench and a page at most 18,564 of its 24,576 cycles, from
381 and 18,490 on 678606a, which held only the SRAM B stage of these changes. The SRAM
pairs and every operation of the finishing step take one more cycle. On the merged
tree (fd1415e) `make test-detector` passes as well, with at most 394 cycles for the
finishing step and 18,615 for a page. `make sim-detector-seconds` passes on the sources
of f52b96a at D = 1, 10, 100 and 2,500 and N = 8,192, with 0 errors and all 16,384
SRAM B words equal to the model in each case. It was not repeated after the merge.

Not checked: hold figures (nextpnr reports none for this target), the whole-design
route with these changes, and a read load on either response FIFO that reaches its
16 words, so the bound on reads in flight is argued and not exercised. The mem target
is met on some seeds only (147.54 to 178.41 MHz), in ``sram_port``, which these runs
did not change.

## Registered take, scan step and token end, runs 37 and 38

Run 24 of the whole device missed dsp on seed 6 in the writer's take decision, from the
SRAM A write queue's pointers through its level compare into the lane queues' pops
(13.47 ns). Its other slow dsp path ran from the reader's state through a LUT placed by
the 128 scan flops 50 columns away and back (11.85 ns). In fcd7e5d the writer compares a
registered level with a bound one lower, the reader's scan copies shift a cycle after the
step on a registered flag, and the accumulator's token_end is a flop. The reader and
accumulator are proved equal to 32ad263 and the write queue never full at a push
(runs/formal-detector). Both runs were made with `make ooc-detector DET_SEEDS="1 2 3 4"`
on fcd7e5d while eight whole-device routes shared the machine.

| Run | Tree | dsp MHz, seeds 1 / 2 | mem MHz, seeds 1 / 2 | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| 37 | fcd7e5d | 99.99 / 98.35 | 160.62 / 188.61 | 18,719 | 11,316 | 35 |
| 38 | fcd7e5d, seeds 3 / 4 | 98.87 / 100.04 | 182.55 / 187.23 | 18,719 | 11,316 | 35 |

The worst dsp seed rose from 92.19 to 98.35 MHz, and seed 4 meets 100 MHz. The paths
left are new ones:

```
seed 1  9.99 ns  accumulator.transform.g_pair[1].second_stage in_im -> line store (carry chain)
seed 2 10.17 ns  writer.length -> LUT at (78,59) shared with finish.block_halves -> writer.match_next
seed 3 10.11 ns  finish.word -> start_steps -> restart -> report -> short -> rates_write LSR
seed 4  9.64 ns  finish.word -> start_steps -> restart -> report -> search_end -> rate_step LSR
```

The target of a third above 75 MHz is still missed on three of four seeds, by at most
0.17 ns. The finishing step's restart enters synchronous clears of its rate registers,
and the writer's length is read through a LUT that synthesis shares with the finishing
step. Neither was changed in these runs. SRAM mem missed 177 MHz on seed 1 (160.62) in
sram_port, which these runs did not change either.

## SRAM controller alone, mem at 177 MHz, dsp at 100 MHz

The controller was first synthesized alone with its pads (`tb/detector/sram_ooc.sv`).
The first placed run missed at 131 MHz in the 32-entry response FIFO; with 16 entries the
path moved into the scheduler, which decided a burst from the combinational empty flags
of both queues (seeds 1 to 3 at 127 to 133 MHz). With registered queue flags and burst
limit, seed 1 reached 162.9 MHz (mem) and 169.3 MHz (dsp). That target run is now part of
the whole-unit run above, and `ooc-detector` no longer runs the controller alone.

| Run | Change | mem MHz (seed) | dsp MHz |
|---|---|---|---|
| 1 | first run, 32-entry response FIFO | 131.3 (1) | 166.0 |
| 2 | 16-entry response FIFO | 128.3 (1), 127.1 (2), 133.1 (3) | 159 to 164 |
| 3 | registered queue flags and burst limit | 162.9 (1) | 169.3 |

## FFT alone, 8,192 points

Synthesized alone the FFT first took 10,874 TRELLIS_COMB. Saturation checks from the top
bits brought it to 9,914, with 26 DP16KD and 18 MULT18X18D. Neither placement of the FFT
alone had finished, so it has no frequency figure of its own; its paths are in the
whole-unit runs.

## The writer's length copy kept apart, runs 39 and 40

The netlist of 5d7b5da holds one copy of LENGTH_LOG2 for both the writer and the
finishing step: each unit registers its own, and synthesis merged the two flip-flop sets
(`detector.writer.length` and `detector.finish.length` are the same four bits). The
decode of the merged copy then sits between the units, which made seed 2 of run 38 and
seed 5 of the whole-device run 30 (0.28 ns of dsp, runs/top-pnr). The writer's copy is
now a `register_copy`, kept as a hierarchy of its own so that it cannot merge. `make
test-detector` passes on it, and `make formal-detector-writer` proves the write queue
never full at a push again (the spoiled proof fails, as it must). Both runs were made
with `make ooc-detector DET_SEEDS="1 2 3 4"` while two whole-device routes and the
full-length run shared the machine.

| Run | Tree | dsp MHz, seeds 1 / 2 | mem MHz, seeds 1 / 2 | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| 39 | writer copy on 5d7b5da | 102.05 / 98.08 | 162.15 / 171.20 | 18,691 | 11,320 | 35 |
| 40 | the same, seeds 3 / 4 | 95.65 / 94.76 | 169.64 / 169.98 | 18,691 | 11,320 | 35 |

The writer's length path is gone from the slowest paths, but the worst seed fell from
98.35 to 94.76 MHz, on paths that the change did not touch:

```
seed 1  9.80 ns  accumulator.head -> search_end -> bin_queue push (105,60) -> token_flush carry (90,33)
seed 2 10.20 ns  accumulator.transform.g_pair[1].second_stage in_im -> line store (carry chain)
seed 3 10.45 ns  finish.below -> go -> update_ready -> accumulator.search_end -> finish.word -> flight memory
seed 4 10.55 ns  restart_copy[2] (92,44) -> (60,44) 8.77 ns of route -> second_stage.held_first
```

The target of a third above 75 MHz is missed on three of four seeds, by at most 0.55 ns.
Seeds 3 and 4 show the spread of placement on this unit more than the change: the
restart copy's route alone took 8.77 ns on seed 4. The whole-device routes of this
change have not been run.

## Field upgrade, run 41

The detector of the field upgrade (X of each period's last block in SRAM B, the finishing
step beside the next last block, the measurement unit and the 12-word report) was run with
`make ooc-detector DET_SEEDS=1` on 5f5ee92, and its parent 7ca59e7 the same way for the
comparison. An earlier state of the measurement (7ac8e2e) was routed first.

| Tree | dsp MHz, seed 1 | mem MHz, seed 1 | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 7ca59e7, parent | 102.05 | 162.15 | 18,691 | 11,320 | 35 | 20 |
| 7ac8e2e, first measurement | 85.90 | 172.12 | 22,266 | 12,844 | 37 | 21 |
| 5f5ee92, lean measurement | 93.44 | 153.96 | 21,210 | 12,810 | 37 | 21 |

On 7ac8e2e the slowest dsp path ran from the measurement's rotation angle through its
quarter test into the negation of the CORDIC input, 11.64 ns, 9.31 of them routing. The
lean unit decides the half turn a cycle ahead of the negator. On 5f5ee92 the slowest
dsp path is a butterfly's delay line in the FFT, the path of seed 2 in run 40, and the
slowest mem path the BLOCK_MEMORY register read from `memory_select` through the
overflow copy to `mem_reg_rsp` (6.49 ns, mostly routing). Neither changed with the
upgrade. Only the worst path of each clock is reported, so paths of the measurement
just behind them are not shown.

Against release 1.0 (18,595 TRELLIS_COMB, 35 DP16KD, 20 MULT18X18D) the unit grows by
2,615, 2 and 1, and the architecture allows 1,859, 3 and 1. Synthesized alone, the
measurement unit is 1,300 LUT4, 254 CCU2C and 9 distributed RAMs (the first version was
1,753, 501 and 9). Seeds 2 to 4 were not routed.

## Words of another D dropped, report D kept from the restart (69fe1e2)

The writer now pushes a lane word only when its D equals the D on `decimation`, a
12-bit compare of two flip-flop words beside the mask select, and the finishing step
keeps the D that it squares after each restart for the frequency step and report
word 1. `make ooc-detector` was run on ae99c0e (an exported tree) and on 69fe1e2, seeds
1 and 2. Every route misses a target, before the change as after it.

| Tree    | dsp MHz, seed 1 / 2 | mem MHz, seed 1 / 2 | TRELLIS_COMB | LUT4   | CCU2C | FF     |
|---------|---------------------|---------------------|--------------|--------|-------|--------|
| ae99c0e | 95.74 / 95.24       | 187.13 / 165.13     | 21,419       | 12,939 | 2,598 | 13,392 |
| 69fe1e2 | 95.22 / 93.93       | 157.80 / 153.56     | 21,496       | 12,940 | 2,632 | 13,404 |

No worst path passes the change. On 69fe1e2 the worst dsp paths run from the writer's
`swapped` flag into the enable of `previous_time` (10.50 ns, 1.71 ns of logic, seed 1)
and through the measurement's CORDIC iteration (10.65 ns, seed 2). On ae99c0e they ran
from a restart copy into an FFT butterfly enable and from the FFT into the finishing
step. The mem paths, which the change does not reach, are route-bound on every run
(0.67 to 1.50 ns of logic in 5.34 to 6.51 ns), so their spread is placement.

Not done: seeds 3 and 4, and a whole-device route.

## Writer words registered on arrival, FFT clear copies per stage (52ab893, 9f3644e)

The writer now registers each lane's word on arrival in a register_copy of its own, and
every FFT stage takes the clear through a register_copy (the two whole-device dsp paths
of run 44, runs/top-pnr). `make ooc-detector` was run on ca6c8d0, which holds both, with
seeds 1 and 2 while four whole-device routes and the top-level cases shared the machine.
The unit is 13,030 LUT4, 2,668 CCU2C, 13,604 TRELLIS_FF, 37 DP16KD and 21 MULT18X18D.

| Tree | dsp MHz, seed 1 / 2 | mem MHz, seed 1 / 2 |
|---|---|---|
| 69fe1e2 (above) | 95.22 / 93.93 | 157.80 / 153.56 |
| ca6c8d0 | 90.79 / 90.42 | 165.02 / 183.72 |
| ca6c8d0 with the FFT's length and scale in a register_copy (not kept) | 95.74 / 85.44 | 173.97 / 174.98 |

Neither worst dsp path passes the writer's lane push or the FFT's clear:

```
ca6c8d0 seed 1  11.01 ns  accumulator.transform.length_log2 (80,40) -> finish half / points_last carry (95,49)-(83,50) -> block_halves LSR (99,41), 7.88 ns route
ca6c8d0 seed 2  11.06 ns  register block read (97,30) -> six LUTs -> dsp_reg_rsp, 8.94 ns route
trial   seed 1  10.44 ns  finish report queue data -> lead_steps -> peak_slot CE, 8.94 ns route
trial   seed 2  11.70 ns  finish go -> short -> rate_step LSR, 9.43 ns route
```

Seed 1's path starts at the FFT's registered length, which synthesis merged with the
finishing step's and the measurement's copies of the same register (all three are
`<= length_log2` with no enable), so one set of flops serves the FFT and the finishing
step, which are placed apart. A trial kept the FFT's copy apart in a register_copy: that path went, and the
worst paths moved into the finishing step's control on both seeds, with seed 2 lower
than before. It was not kept. The reader and the accumulator register the same
`(1 << length_log2) - 1`, which synthesis merges in the same way; no worst path has
passed it. The detector's target of 100 MHz out of context stays missed (README, Open).
