<!-- ======================================================================= -->
<!-- sram-ooc.md : both SRAM controllers out of context at 177 MHz           -->
<!-- ======================================================================= -->

# SRAM controllers out of context

Run: `make ooc-sram`. The wrapper `tb/detector/sram_ooc.sv` holds both `sram_channel`
instances with the SRAM A and SRAM B pins of the pin plan and takes the mem reset from
one `reset_sync`, as the system unit gives it. `mem_clk` and `mem_capture_clk` run at
177 MHz and `dsp_clk` at 100 MHz. Yosys 0.69 keeps the hierarchy, and nextpnr 0.11.1
places with the static placer and routes with router2, seeds 1 and 2. The wrapper's fabric ports are not pins, hence `--lpf-allow-unconstrained` in this
target only. Unlike the whole-design synthesis, this one maps active-low resets through
a LUT inverter (no `ff_map.v`), so a reset net here carries one more LUT.

## Causes and fixes

On 830b04d both seeds stopped on the mem reset. One inverter of `mem_rst_n` served the
flops of both controllers, and its net crossed from one pad edge to the other:

```
ERROR: Max frequency for clock 'mem_clk': 102.86 MHz (FAIL at 177.02 MHz)
clk-to-q  0.46  0.46 Source mem_reset.rst_n_TRELLIS_FF_Q.Q
routing   8.00  9.37 Net mem_rst_n_LUT4_D_Z (83,57) -> (81,20)
setup     0.36  9.72 Source write_count_TRELLIS_FF_Q_63.LSR
```

This is the cause of the whole-device mem paths of runs 12 and 13 in the top-level record
(a shared inverter of the mem reset on seed 4, a response FIFO synchronizer placed
across the die on seed 5). e97b07c takes the mem reset through a `reset_sync` in each
`sram_channel`, and from there through one `reset_sync` each for the port logic, the
request FIFO's read side, the response FIFO's write side and `sram_ctrl`, where a
register of its own presets and clears the three pad registers that keep a reset.
Assertion stays asynchronous through the tree, and release comes six mem cycles after
`mem_rst_n`, on the same edge for every part of one controller.

With the reset local, seed 2 stopped in the two-entry hold queue of `sram_port`, as in
the detector record (runs 13 and 14). Its head was read from distributed RAM and decided
its own pop through both access queues (6.81 ns, five LUTs). Seed 1 stopped on the
release of the data bus. One inverter of `write_2` drove the 36 output-enable registers,
which span 68 columns of the top edge for SRAM A:

```
routing   5.49  6.99 Net sram_a.ctrl.write_1_TRELLIS_FF_DI_Q_LUT4_D_Z (67,2) -> (20,0)
setup     0.10  7.09 Source sram_a.ctrl.g_data[15].pad$IOL.TSDATA0
```

78fad4a keeps the head's valid, write, read and fence bits in flops apart from the two
data entries, and registers the head's readiness (valid, and no fenced read with writes
still queued) a cycle ahead, so the push into the access queues is one LUT of registers.
The fence test counts the write queue as busy while its last entry leaves, which can hold
a fenced read one extra cycle. The scheduler now issues only in its registered direction
(the cycle that turns the bus issues nothing, which was already the idle cycle in nearly
every case), so the address multiplexer follows a register. The bus release reaches the
pads through nine preset registers, one per four pads, kept apart by `keep`.

a5bd583 lets a pair that enters the head straight from the crossing wait there one
cycle, which takes the request FIFO's RAM read out of the readiness register, and
6e2bf41 holds the address register between accesses (the four-state fix below). Run 4
is the RTL of 6e2bf41.

The following table lists the runs.

| Run | Commit | Change | mem MHz, seeds 1 / 2 | dsp MHz, seeds 1 / 2 |
|---|---|---|---|---|
| 1 | 830b04d | as on main | 102.86 / 133.12 | 142.90 / 145.54 |
| 2 | e97b07c | local reset tree | 141.12 / 146.80 | 169.69 / 186.25 |
| 3 | 78fad4a | hold queue from flops, registered direction, release copies | 180.15 / 166.39 | 177.15 / 184.26 |
| 4 | 6e2bf41 | head readiness without the crossing read, address held | 168.32 / 179.69 | 163.96 / 187.55 |

Seed 1 of run 4 stops on the read queue's push and flag update in `detector_fifo` (four
LUTs, 4.65 ns of route around the top edge), and seed 2 on the port's local reset through
the LUT inverter that the whole-design synthesis does not have:

```
ERROR: Max frequency for clock 'mem_clk': 168.32 MHz (FAIL at 177.02 MHz)
routing   1.28  3.72 Net sram_a.port.read_queue.do_push (71,6) -> (75,7)
setup     0.00  5.94 Source sram_a.port...TRELLIS_FF_Q_2.DI
Info: Max frequency for clock 'mem_clk': 179.69 MHz (PASS at 177.02 MHz)
```

The same RTL placed with seeds 3 and 4 (`make ooc-sram SRAM_SEEDS="3 4"`) gave 156.45 and
165.43 MHz (dsp 176.43 and 169.81 MHz). Both stop between the write queue's push, whose
LUT sits by the queue's distributed RAM, and the queue's flags and pointers a few tiles
away (2.2 and 3.3 ns for that one net, 5.1 ns of route in all).

The target of a third above 133 MHz is met on one seed of each of runs 3 and 4 and
missed on the others, so it stays a miss, with 156.5 to 179.7 MHz over four seeds of
run 4. Every remaining path is route around the SRAM A pad edge (4.5 to 5.2 ns of route
against 0.9 to 1.5 ns of logic). The next change would be in `detector_fifo`, which is
shared with the detector: a push that reaches the RAM's write enable and the flag logic
by separate nets, or a queue in flip-flops.

## Checks

`make sim-detector-sram` now also sends every eighth pair as a fenced read of the address
that the previous pair wrote. It passes (19,936 reads, 0 errors) and fails with the fence
test removed from the head's readiness (839 errors) or with the write push left out of
the busy test (18 errors). `make sim-detector-dr7`, including the mem and dsp resets in
mid-traffic, passes on runs 2 to 4.

The four-state run of the top level (`make fourstate-copy`) stops in its rewriting step on
the current capture RTL, so the address fix was checked on the controller alone.
`tb/detector/tb_sram_pads.sv` holds an idle port and controller in Icarus and looks for
an unknown address, chip enable, write enable or ADV/LD pin from the fourth mem cycle
after reset. It is not in a make target and was run as below, with the sources of
`sim-detector-sram` less the testbench and the SRAM model.

```
iverilog -g2012 -s tb_sram_pads -o pads.vvp <primitives> <SRAM RTL> tb/detector/tb_sram_pads.sv
vvp -n pads.vvp
tb_sram_pads: 2667 mem cycles after reset, 0 with an unknown control pin         (6e2bf41)
tb_sram_pads: 2667 mem cycles after reset, 2663 with an unknown control pin      (78fad4a)
```

The top-level CI cases were run on the RTL of 6e2bf41 merged with main at 2ff8274
(`make top-cases` two at a time, then `make top-selfcheck`). Six of eight pass (basic,
resets, dr1_phases, dr4_invalid, dr8_timestamps, dr11_dead_domain), and every case's
checks fail on spoiled expectations. clock_drop and frequency_offset fail one check, a
read of the capture STATUS register (`capture 4030 read 0606013f, expected 00000002
under mask 00000102`). clock_drop fails the same way on 2ff8274 alone, so the miss lies
outside the SRAM and network changes.

## Not checked

Seeds 3 and 4 of runs 1 to 3, hold figures, and the SRAM pad timing, which nextpnr does
not report for registers packed into the I/O cells.

On the whole device the reset tree and hold queue of 78fad4a are in the netlist of run
15 of the top-level record, where mem reached 130.06 and 118.20 MHz (115.79 and 119.69 in
run 13) and no mem path lies in a reset or a synchronizer. Its mem path is the read of
the port counters into the memory register response in `detector_unit`. A route of the
netlist of c192b8f (set B, seed 5, router1, one thread) was stopped after 4,131 s of
routing with 266 arcs left and no longer converging, so it gives no routed figure. Its
placer estimate for mem was 96.86 MHz.

## Access queues and counter reset (runs 5 and 6)

Seeds 1 to 4 of run 4 were routed again on 67cc962, where the SRAM logic is that of
6e2bf41 (only names, comments and package types that the controllers do not use changed
since), and gave the same figures to the hundredth. Three of the four seeds stop in the
access queues of SRAM A. The push into a queue (`hold_push` and the entry's write bit) is one LUT of
registers, and in `detector_fifo` it drove the write enables of the queue's distributed
RAM, the write pointer and the flags. The write queue is 56 bits wide, so that one net
reached 14 RAM cells, which the placer spreads along the data pads. The flag update
behind it took three more LUTs through the pointer difference. Seed 2 passes, and its
worst path is the port reset. Its synchronizer served both the scheduler by the pads and
the two 32-bit counters, which are read elsewhere in the whole device (they are the
whole-device mem path of run 15 in the top-level record), so its net stretched between
the two. Once the queues were fixed, the port reset became the worst path on all four
seeds of run 5. It ends at a counter bit on seeds 1 and 3 and stops seed 2.

```
seed 3, run 4
routing  2.23  4.40 Net sram_a.port.head_fenced_LUT4_C_Z[1] (64,4) -> (71,7)
Info: 1.29 ns logic, 5.10 ns routing
seed 2, run 5
routing  2.36  2.82 Net sram_b.port.port_rst_n (101,55) -> (117,79)
routing  2.65  5.68 Net sram_b.port.port_rst_n_LUT4_D_Z (117,79) -> (117,83)
```

28aca79 (run 5) replaces the two `detector_fifo` instances in `sram_port` with queues of
its own. An entry is written into the RAM one cycle after its push, from a staging
register whose write enable is a flip-flop, so the push reaches only the pointer and
the flags. Occupancy is held as a thermometer code twice: once with the staged entry,
for the full flag, and once without it, for the empty flag. Each flag is then one LUT
level behind the push and the issue. An entry can issue two cycles after its push
instead of one, so a read takes one mem cycle longer through the port. The fence test
now counts the staged entry, as the full flag does. 5ce3930 (run 6) gives the counters
and the overflow flag their own `reset_sync`, which leaves the port reset to the
scheduling logic.

The following table lists the runs of `make ooc-sram`, seeds 3 and 4 with
`SRAM_SEEDS="3 4"`.

| Run | Commit | Change | mem MHz, seeds 1 / 2 / 3 / 4 | dsp MHz, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|---|
| 4 | 67cc962 | as on main | 168.32 / 179.69 / 156.45 / 165.43 | 163.96 / 187.55 / 176.43 / 169.81 |
| 5 | 28aca79 | queues with staged writes | 180.41 / 165.81 / 181.82 / 182.92 | 163.16 / 161.47 / 168.75 / 185.15 |
| 6 | 5ce3930 | counters on their own reset | 190.08 / 195.89 / 183.35 / 178.16 | 178.70 / 177.78 / 177.24 / 148.77 |

Run 6 meets 177 MHz on all four seeds. The slowest, seed 4, has 0.04 ns of slack. Its
path, like those of seeds 2 and 3, runs through the pop of the request FIFO. On seed 4
the FIFO's stored flag decides the pop (`request_pop`), which also enables the writes of
the two hold entries (19 RAM cells), and the pop returns through three LUTs into the
FIFO's flags. On seed 1 the write queue's read pointer reaches RAM cells 26 columns
away, because the queue's RAM is placed along the data pads that its words leave by.

```
seed 4, run 6
routing  1.73  3.96 Net sram_a.port.request_pop (66,4) -> (71,5)
setup    0.00  5.61 Source sram_a.port.request_fifo.fetch_LUT4_Z_C_TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 4.32 ns routing
seed 1, run 6
routing  4.47  4.93 Net sram_a.port.write_out[1] (77,5) -> (51,5)
setup    0.00  5.26 Source sram_a.port.request_data_TRELLIS_FF_Q_4.DI
```

The same staging was tried for the hold entries, so that `request_pop` reaches no RAM
write enable. It did not pay and is not committed. On 5ce3930 it gave 174.98 / 189.39 /
156.49 MHz on seeds 1 to 3, and seed 3 stopped on the write side of the response FIFO,
whose write enable in `cdc_fifo` reaches 9 RAM cells spread along the SRAM A data pads
(2.93 ns for that net). On 28aca79, in the flow with the whole-design flip-flop mapping
described below, it gave 184.64 / 188.08 / 179.47 MHz against 206.48 / 204.08 / 184.64.
The response FIFO is the next limit to expect when the hold entries change. No worst
path of runs 4 to 6 starts or ends in `sram_ctrl`, whose request register, release
copies and pad registers are unchanged.

Synthesis in this target still maps active-low resets through a LUT inverter, which the
whole-design synthesis does not. With the flip-flop mapping of the whole-design synthesis
added to the target by hand (the `ff_map.v` techmap and `dfflegalize` step of its
script), mem reached the figures below. This edit is not committed, so these figures are
for comparison only.

| RTL | mem MHz, seeds 1 / 2 / 3 / 4 |
|---|---|
| 67cc962 | 185.19 / 178.13 / 194.89 / 194.67 |
| 28aca79 | 206.48 / 204.08 / 184.64 / 184.64 |
| 5ce3930 | 196.39 / 203.09 / 201.29 / 186.67 |

The inverter accounts for most of the gap of run 4. With it removed, the RTL of run 4
already passes on four seeds, with its lowest seed at 178.13 MHz. Run 6 raises the lowest
seed to 186.67 MHz in that flow.

The detector unit was also placed and routed out of context with the commands of `make
ooc-detector`, run by hand with `--threads 1`, on 67cc962 and on 5ce3930. mem went from
161.76 / 155.81 to 175.25 / 166.42 MHz on seeds 1 and 2, and dsp from 92.77 / 89.54 to
80.98 / 90.25 MHz, where the dsp paths lie in the reader and the finishing step. On
seed 2 of 5ce3930 the mem path is the dsp liveness flag (`dsp_up`), whose synchronizer is
placed 39 rows from the hold queue that it clears (4.73 ns). One more register of that
flag next to the queues was tried in `make ooc-sram`, gave 166.97 / 183.05 / 183.59 MHz
on seeds 1 to 3 with the response FIFO's write side again worst on seed 1, and is not
committed.

```
unit, seed 2, 5ce3930
routing  4.73  5.19 Net unit.sram_a.port.dsp_up (81,47) -> (76,8)
setup    0.00  6.01 Source unit.sram_a.port.hold_read_slot_TRELLIS_FF_Q.CE
```

Utilization on run 6 is 1,493 TRELLIS_COMB and 1,264 TRELLIS_FF for both controllers,
against 1,467 and 1,042 on run 4. Of the 111 flip-flops added to each controller, 76 are
the two staging registers.

### Checks

`make sim-detector-sram` passes on 28aca79 and on 5ce3930 (19,936 reads, 0 errors, and
19,936 errors at the 2.5 ns phase, as it must). On 28aca79 it fails with the fence test
removed from the head's readiness (799 errors), with the write push left out of the busy
test (6 errors), and with the busy test taken from the empty flag, which misses the
staged entry (53 errors). `make sim-detector-dr7` passes on both commits, with the mem
and dsp resets in mid-traffic. The longest page read there grows from 18,446 to 18,499 of
24,576 dsp cycles against 67cc962, from the extra mem cycle of each read. The Icarus
check `tb/detector/tb_sram_pads.sv`, run as above on 5ce3930, reports 2,667 mem cycles
after reset, 0 with an unknown control pin.

### Not checked

The whole device was not placed and routed with this RTL, so the whole-device mem figure
of run 17 in the top-level record (140.19 and 140.15 MHz) has not been repeated. The pad
registers and the SRAM pad timing are unchanged, and nextpnr reports no figure for
registers in the I/O cells. Hold was not analysed. The top-level cases, the coverage run
and the gate-level run were not repeated. The out-of-context flow with the whole-design
flip-flop mapping was run from an uncommitted edit of the target.
