<!-- ======================================================================= -->
<!-- net-tx-reset.md : tx resets during recording, unit and top level        -->
<!-- ======================================================================= -->

# Transmit resets during recording

A tx reset empties the record and report FIFOs. On eb27dc5 the recorder still counted
the words of the open sample packet, and of the open report fragment, that the reset
had emptied. The descriptor then asked the transmitter for more words than the FIFO
held for that packet, so the transmitter took the missing words from the next packet,
and every later packet left shifted by that many words under a header that no longer
matched it. The shift lasted until a dsp reset. A loss of the local PLL, which resets
ctrl and tx together, does the same. The top-level case resets missed it because its
tx reset falls in the recording gap left by an earlier dsp reset.

The first fix cleared the word count of the open packet at the reset and flagged it
lost. Its cases passed, but a 20 us tx reset across a packet close (tx_reset_long)
showed an older fault that it kept: the packer waited in its describe state while the
descriptor FIFO was in reset, the banks overran (OVERRUNS 45 with the first fix, 25 on
eb27dc5), and every later instant left as its own one-frame packet, out of order,
until the next reset. The fix that was kept lets the packer see the FIFOs' reset
through a reset synchronizer of its own in dsp. The packet open at the reset is dropped
whole, the instants that fill while the reset lasts are let go as when the recorder is
disabled, and packing starts afresh at the first complete instant after the release,
flagged discontinuous. Nothing is pushed until the packer has seen the release. The rest
of a report cut by the reset is taken from the detector and dropped.

## Cases

The cases below were written from the network section of the specification (Special
cases, Resets and crossings) and the recorder packet format of the network interface
document. A reset is placed at a chosen word of the next sample packet (the words that
the record FIFO has taken since the last descriptor) or of the next report, through
two new testbench steps, packreset and reportreset. The unit cases check every sample packet by its header: it must equal the first packet
that a packer started at its first instant packs, the first packet after each reset
must carry the discontinuity flag, a packet must continue the one before it within a
run of sequence numbers, a reset may lose at most a full record FIFO and two packets,
and after the last reset nothing may be missing.

| Case | Content |
|---|---|
| tx_reset_packets | 48 subbands at 8 bits, shift 10, D = 2 (600 Mb/s, 240 words a packet). tx resets of 200 ns at words 1, 40, 119, 120, 200, 239 and 240 of a packet and between packets, and of 1 us at words 100 and 220 (the second across the close of the packet). OVERRUNS read as 0 at the end |
| tx_reset_reports | Reports of 600 words (fragments of 256, 256 and 88). tx resets of 200 ns at words 1, 200, 256, 257, 400, 599 and 600, and of 3 us at word 300, with whole reports of 10 and 600 words after them |
| tx_reset_local_pll | ctrl and tx reset together for 500 ns at word 100 of a packet, then a new session after the quiet time and a second recording |
| tx_reset_long | 48 subbands at 8 bits, D = 2. tx resets of 20 us across a packet close and 5 us inside a packet, OVERRUNS read as 0 |
| tx_reset_recording (top level) | 24 slots at 8 bits, D = 1 (600 Mb/s). Five tx resets of 0.2 to 0.5 us at 1.23, 1.47, 1.71, 1.95 and 2.21 s, while recording runs, each followed by a register access, and OVERRUNS read as 0 at 2.45 s |

At the top level compare.py excuses, at each tx reset, only the instants that never
arrive, at most a full record FIFO, three packets and the reset's own length. Every
packet that does arrive is compared in full with the model, and the first recorder
packet after each tx reset must have sequence number 0.

## Results

The unit cases ran with `make sim-net` and the top-level cases with the simulation build
of the working tree that became the commit after eb27dc5 (all four RTL fixes in). For
eb27dc5 the testbenches were built from `git archive HEAD rtl`.

| Case | Fixed RTL | eb27dc5 |
|---|---|---|
| tx_reset_packets | passes: 29 packets equal, 9 runs restarted after a reset, 400 instants | fails: packets shifted by 1 to 239 words |
| tx_reset_reports | passes: 5 datagrams, every cut report absent | fails: 16 datagrams, the rest of each cut report sent as a new report |
| tx_reset_local_pll | passes: 6 packets equal from sequence 0 | fails: every packet of the second recording shifted by 100 words |
| tx_reset_long | passes: 16 packets equal, 2 restarts, OVERRUNS 0 | fails: OVERRUNS 0x19, packets shifted by 536 words |
| tx_reset_recording (top) | passes: 302 packets, 152,208 slot samples equal to the model | fails on packets, every packet after each reset shifted |
| the 15 earlier unit cases, the nine CI top-level cases | pass | pass |

Lines from the fixed RTL:

    PASS tx_reset_packets (answers 3, sample packets 29, ...; 29 packets equal to a packer started at their first instant, 9 runs restarted after a tx reset, 400 instants)
    PASS tx_reset_long (answers 3, sample packets 16, ...; 16 packets equal to a packer started at their first instant, 2 runs restarted after a tx reset, 200 instants)
    PASS   packets      302 packets, 6342 instants, 152208 slot samples equal to the model, instants missing at each tx reset 26 35 18 35 16

Lines from eb27dc5:

    sample packet 2 (after reset 3, sequence 0, second 1000 index 50, 10 frames, flags 04) differs from what a packer started at its first instant packs; it holds model words 1320 to 1558, its own packet's are 1200 to 1439 (shifted by +119)
    answer 2 (control) differs: ... 00b006 00000019 ...      (tx_reset_long, OVERRUNS 25)
    FAIL   packets      75448 problems in 303 packets (150192 slot samples compared), first: packet 0 second 1001 index 565 (lost flag, 21 frames) ...

The first form of the unit check, written for the lost-flag rule, and the top-level
compare were run against spoiled inputs (a rotated packet, a dropped packet, a false
lost flag, a dropped fragment, a changed report word, `compare.py --corrupt`), each of
which failed. The header check was rewritten for the drop rule afterwards, and that form
was seen to fail only on eb27dc5, as listed above.

## Not run

A ctrl and tx reset together at the top level (a ctrl reset disables the recorder
there), a top-level tx reset longer than 0.5 us, the netlist and line coverage were not
run. No cut report had a fragment leave on the wire before its reset, so that allowance
of the report check was never exercised.
