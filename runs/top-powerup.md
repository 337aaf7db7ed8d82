# Power-up on random initial values (top level, Verilator)

Run: `make test-powerup` (case powerup, build obj_unique with `--x-initial unique` and
`--x-assign unique`, seeds 1 to 8) on 3fc671a and on the RTL with declared power-up
values (12d2aee, four-state forces removed in e233f32, the same RTL again in 27e7ad6
with the same results), Verilator 5.046, three cores on a shared machine. The same case on the ordinary build (`--x-initial fast`) passes on
3fc671a, because every variable there starts at 0.

## Cause and fix

On 3fc671a the reset synchronizer chains have no declared value. A domain whose
reset input is already low when its clock starts and whose chain starts at 1 is never
reset, and the selection, predict and kept tables have neither reset nor initial value.
The RTL now declares the chains, the other synchronizers, the FIFO pointers and the
tables at their configuration values.

On the mended RTL the tables and registers read their values on every seed, but five
seeds still fail. A reset chain declared at 0 holds its domain in reset from time 0
without an edge, so a flop with an asynchronous reset keeps its random start value until
the first clock edge of its domain applies the reset. Two kinds of logic sample such a
flop at that edge. In net_regs the reboot latch (reboot_armed_q, no reset) takes
reboot_pending and the control engine's response_sent, both 1 on seed 2, so prog_n falls
500 ctrl cycles later and every open is answered "not ready". In mac_tx the ODDRX1F
cells (RST tied low) take out_en, 1 on seeds 3, 4 and 6, and send one byte with tx_ctl
high at the first tx edge. phy_reset_n leaves its flop high until the first ctrl edge on
seeds 2 and 7. The RTL states no power-up value for these flops, so the simulation
does not show the value they hold after configuration. Whether the device's global
set/reset gives them their reset values (flow/ff_map.py maps them with GSR "AUTO") was
not checked. Declared values on those flops, or the reset level reaching the latch and
the output cells, would remove the difference. Neither is in the RTL yet. A copy of the mended RTL,
outside the tree, with reboot_pending, response_sent, out_en and phy_reset_n declared
at 0 (their reset values) passed every seed of 1 to 20.

A probe on seed 2 of the mended RTL shows the latch arming at the first ctrl edge:

```
probe 1: reboot_pending 1 response_sent 1 reboot_armed_q 0 ctrl rst_n 0 out_en 0 tx rst_n 0
probe 712000 ctrl edge: reboot_pending 1 response_sent 1 reboot_armed_q 0 rst_n 0
probe 732000 ctrl edge: reboot_pending 0 response_sent 0 reboot_armed_q 1 rst_n 0
```

The PHY model's decoder also started with a random sampled tx_ctl, which turned the
settling of txc at time 0 into a frame of one or two bytes on seeds 4 and 7. It now
starts at 0.

## Results

The powerup check lines of each seed are summarized below.

| Seed | 3fc671a | 12d2aee and e233f32 |
|---|---|---|
| 1 | 640 of 701 off (predict table 512, both selection tables 64 each), phy_reset_n high at 0 ps | passes |
| 2 | 2 frames unasked (714,000 ps, 1 byte, and a 1,158-byte recorder frame with a bad FCS at 1,170,000 ps), prog_n low at 10,732,000 ps, open answered status 6, phy_reset_n high at 0 ps | prog_n low at 10,732,000 ps, open answered status 6, phy_reset_n high at 0 ps |
| 3 | 1 frame unasked (714,000 ps, 1 byte), 640 of 701 off | 1 frame unasked (714,000 ps, 1 byte) |
| 4 | 1 frame unasked (714,000 ps), phy_reset_n high at 0 ps, 640 of 701 off | 1 frame unasked (714,000 ps, 1 byte) |
| 5 | 641 of 701 off, TRIM 0x4018 read 0x49 | passes |
| 6 | 1 frame unasked (714,000 ps), 640 of 701 off | 1 frame unasked (714,000 ps, 1 byte) |
| 7 | 3 frames unasked (714,000 ps, and two 90-byte tracking records from the device MAC to FF:FF:FF:FF:FF:FF at 1,170,000 and 2,098,000 ps), phy_reset_n high at 0 ps, 640 of 701 off | phy_reset_n high at 0 ps |
| 8 | 641 of 701 off, ALIGN 0x4020 read 0x1b9 | passes |

Seeds 9 to 20 on the mended RTL failed five times in twelve (9, 14, 15, 16 and 20:
phy_reset_n high on all five, prog_n low on 14 and 15, one frame unasked on 15).

A seed repeats its report and its frames exactly (seeds 2 and 5 run twice on 3fc671a).
On seed 1 of the mended RTL, which passes, the check fails with spoiled expectations.
The build took 50 to 90 s and the eight seeds 100 s, three at a time.

Not run: the case in Icarus, whose four-state run (`make fourstate`) is a separate
check, and seeds beyond the eight listed.

## The four flops declared (99b4c70)

reboot_pending and phy_reset_n with the PHY reset count (net_regs), response_sent
(control_engine) and the transmitter's out_en and out_byte (mac_tx) are declared at
their reset values. `make test-powerup` on that RTL:

```
test-powerup: fails on spoiled expectations, as it must
test-powerup: 8 of 8 seeds passed
```

It took 2 min 18 s beside eight place-and-route runs' placement. Seeds 9 to 20 were not
run on this commit.
