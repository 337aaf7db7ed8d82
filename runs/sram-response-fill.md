<!-- ======================================================================= -->
<!-- sram-response-fill.md : SRAM response FIFOs filled, SRAM B read bound   -->
<!-- ======================================================================= -->

# SRAM response FIFOs filled and the SRAM B read bound

The three make targets below were run on an export of eb27dc5 with the new testbench,
monitor, check script and make targets added. The first two were repeated on the working
tree with equal results, and the single runs with a response FIFO of 8 words and with a
missing tree file were made there too. The detector and common RTL of the working tree
equal those of eb27dc5. Tools: Verilator 5.046, Python 3.

Each SRAM returns read data through a 16-word dual-clock FIFO with no back-pressure to
the SRAM, so the dsp side must never have more than 16 reads outstanding (the detector
section, scheduling and bandwidth). For SRAM A the unit counts reads from the pair's
stage register, and for SRAM B every read holds one of the accumulator's 16 in-flight
entries. No test had filled either FIFO, and nothing tied the accumulator's 16 entries
to the depth of SRAM B's FIFO.

## Testbench with a stalled consumer

`make sim-detector-sram-fill` runs `tb/detector/tb_sram_fill.sv`. Both `sram_channel`
instances run side by side behind the board delays of `sram_board.sv` and the SRAM
model, at the capture phase in use (6.5625 ns). The dsp side of SRAM A corner-turns two
pages of 64 slots by 16 samples (written in sample order, read slot by slot). That of
SRAM B accumulates 40 blocks of 256 bins in bit-reversed order, writes each sum with a
later pair, follows every block with two fenced neighbour reads and reads every bin back
at the end against the sum of its powers. Each side forms a read only while fewer than
16 are outstanding, counted from the cycle in which it is formed. Every popped word is
compared with the word the pairs before it left at that address, in order.

The sequence is the same on both sides. The consumer stalls, and 16 reads go out on 16
consecutive dsp cycles, which is the largest burst the read limit allows. The FIFO is
then held full for 400 cycles, while SRAM A keeps sending write-only pairs. The
consumer is released, then pops one word every 23 cycles while the producer refills at
once, and then stalls at random (runs of 20 to 320 cycles) against random gaps in the
pairs to the end of the traffic. When the FIFO is full the testbench requires that no
further read is formed, that every word already read stays in the FIFO (its fill equals
the reads outstanding), that `response_overflow` stays low, that writes still pass, and
that every word comes out once, in order and equal to the reference. The SRAM must see
exactly the reads and writes that the pairs carried.

The figures of the passing run are listed below.

| Figure | SRAM A | SRAM B |
|---|---|---|
| Reads compared | 16,384 of 16,384 | 10,318 of 10,318 |
| Writes | 16,384 | 10,240 |
| Longest back-to-back read burst | 16 | 16 |
| Fill, maximum | 16 of 16 | 16 of 16 |
| Times full, mem cycles full | 555, 56,291 | 488, 36,410 |
| Reads outstanding, maximum | 16 | 16 |
| Writes accepted while held full | 400 | none formed |
| Pairs refused (dsp cycles) | 0 | 0 |
| `response_overflow`, errors | 0, 0 | 0, 0 |

```
tb_sram_fill: SRAM B reads 10318 compared 10318 writes 10240, fill max 16 of 16, full 488 times for 36410 mem cycles, outstanding max 16, burst 16, writes while full 0, pairs refused 0 cycles, errors 0
tb_sram_fill: SRAM A reads 16384 compared 16384 writes 16384, fill max 16 of 16, full 555 times for 56291 mem cycles, outstanding max 16, burst 16, writes while full 400, pairs refused 0 cycles, errors 0
tb_sram_fill: read limit 16, SRAM model errors 0 and 0, 0 errors
```

While the FIFO stays full, each pop lets the next read out in the following cycle. The
word of that read always found the slot freed, so the conservative full flag on the
write side never refused a word. SRAM B's accumulator pops its words as they arrive, so
in the unit its FIFO does not fill (see the monitor below). The fills above come from
the testbench's own consumer.

## Read bound check

`make check-sram-read-bound` elaborates the whole design with `verilator --json-only`,
and `flow/sram_read_bound.py` walks the instance tree from `olr_top`. For every
`detector_unit` it reads the parameters below as elaborated, with any override at the
instance applied. It fails when the three depths differ, when an instance or a
parameter is missing or not a constant, or when no unit is found.

```
sram_read_bound: olr_top.detector.accumulator.flight           DEPTH_LOG2             4  in-flight entries       16
sram_read_bound: olr_top.detector.sram_b.port.response_fifo    DEPTH_LOG2             4  response FIFO words     16
sram_read_bound: olr_top.detector.sram_b.port                  RESPONSE_DEPTH_LOG2    4  port response depth     16
sram_read_bound: olr_top.detector: 16 reads in flight, 16 response words, equal
```

## Monitor in the detector unit

`make sim-detector-read-monitor` (outside CI) binds `tb/detector/sram_read_monitor.sv`
into both `sram_port` instances of the unit testbench and runs the DR-7 case at P = 4,
where three blocks in four read SRAM B. It counts reads from their acceptance at the
port to the pop of their word.

| Port | Reads | Outstanding, maximum | Fill, maximum | Mem cycles full | Overflow |
|---|---|---|---|---|---|
| SRAM A | 265,728 | 16 | 16 | 18,262 | 0 |
| SRAM B | 189,964 | 16 | 7 | 0 | 0 |

The case passed as before (6 updates, 246 reports, 12,800 SRAM B sums, 0 errors). Both
bound keepers reach their 16 and never pass it. The reader fills SRAM A's FIFO while the
FFT feed waits, and SRAM B's never holds more than 7 words.

## Each check seen to fail

Each check was run once on bad input, as listed below. The first four rows are part of
the make targets and run every time.

| Bad input | Check | Outcome |
|---|---|---|
| Expected word 5,000 of each SRAM changed in bit 0 (`+spoil=5000`) | fill testbench | `SRAM A: read 5000 of 00238: got 882b110b8, expected 882b110b9`, the same on SRAM B, FAIL |
| Read limit 17 (`+read_limit=17`) | fill testbench | `SRAM A: response_overflow set`, `held full with 17 reads outstanding and 16 words in the FIFO`, `16383 of 16384 reads returned`, every later word one read late, the same on SRAM B, FAIL |
| In-flight queue at 32 entries, `DEPTH_LOG2 (5)` | read bound | `32 reads in flight against 16 response words (port depth 16), MISMATCH` |
| `sram_port #(.RESPONSE_DEPTH_LOG2 (3))` at the instance, `sram_port.sv` unchanged | read bound | `16 reads in flight against 8 response words (port depth 8), MISMATCH` |
| In-flight queue renamed | read bound | `detector_unit.accumulator.flight: no such instance` |
| Port parameter renamed | read bound | `detector_unit.sram_b.port: no parameter RESPONSE_DEPTH_LOG2` |
| Missing tree file | read bound | `cannot read ...: No such file or directory`, exit 1 |
| Response FIFO of 8 words at the instance, in a copy under the build folder | fill testbench | `response_overflow set`, `held full with 16 reads outstanding and 8 words in the FIFO`, `fill max 8 of 16`, FAIL on both SRAMs |
| Monitor limit 15 (`+read_limit=15`) | unit monitor | `sram_a.port.read_monitor ... outstanding max 16 of 15 ... FAIL` |

The planted designs were copies under the build folder. The committed RTL was not
changed.

## Times

| Target | Wall time | Of which |
|---|---|---|
| `sim-detector-sram-fill` | 34 to 39 s | build about 30 s, runs 2.8, 2.8 and 5.4 s |
| `check-sram-read-bound` | 20 to 25 s | whole design 4.5 s, then four copies |
| `sim-detector-read-monitor` | 2 min 32 s | build 70 s, two runs of about 40 s |

The first two are in `make test`. The machine was shared with other runs (load about 12
on 15 cores), and every run was started with `nice -n 10`.

## Not run

The fill testbench uses the middle board delays only, and no reset falls inside a full
FIFO. The unit monitor ran one DR-7 case, so SRAM B's FIFO was not filled in the unit.
SRAM A's limit of 16 in `detector_unit` is a counter bit, not a parameter, so the read
bound check does not cover it. `make test` was not run as a whole.
