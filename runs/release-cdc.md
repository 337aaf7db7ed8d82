<!-- ======================================================================= -->
<!-- release-cdc.md : clock crossings of the release netlist and route       -->
<!-- ======================================================================= -->

# Clock crossings and their routed bounds

Run: `make cdc-check cdc-bounds` with `CDC_NETLIST` the synthesized netlist of b16d98c
(the RTL of main at 830b04d, Yosys 0.69) and `CDC_ROUTE` run 13, floorplan set B, seed 5
(runs/top-pnr), scripts of commit e753b41, nextpnr 0.11.1. Seed 4 of the same run was
bounded the same way for comparison. Seed 5 was run again with the scripts of 03e3286,
which add the pad routes of the interface budgets, and every bound came out the same.

## Causes and fixes

The check of 8a2eea1, run on the netlist of b16d98c, reported 6,238 unresolved
endpoint sources. It had been written before the resets and the FFT enable were carried
on DCCA buffers, and it stopped at every DCCA output (5,154 of them). It read the data
outputs of a DP16KD by port letter, but in the 36-bit mode both DOA and DOB belong to
the read port B, so the twiddle and coefficient tables, whose port A is never clocked,
came out with a write clock of none (468), and the dual-clock FIFOs in block RAM showed
the write clock on the reader (341). Pad inputs counted as sources (73). The remaining
ones were crossings of known kinds whose receiving registers had lost their names in
synthesis, and nine of the ten real ones below. The tenth, from the lock output of the
local PLL, was not seen, because the old check took every PLL output as a clock.

The mem register block response is one of these. The 13 mem registers that it traced to
ctrl take their D input straight from
`system.mem_bridge.held`, with no logic between, and their cells carry the source line of
the target-side process of `reg_bridge`. They are the bridge's `target_req` register,
whose nets Yosys named after the logic they feed (`detector.mem_reg_rsp_...`). The trace
is false in its name only: the crossing is the bridge's request, held under the
handshake, and the script now accepts it as such. It names every synchronizer by the
source module recorded in the receiving cell (`sync_bit`, `reset_sync`, `cdc_fifo`,
`clock_monitor`, `reg_bridge`) instead of by the register's name, follows DCCA buffers,
reads a DP16KD by its data widths, and takes a table that no port ever writes as read-only
contents set at configuration. Two held buses outside the bridge (the selection mask and
second from chan, the armed second from ctrl) are accepted by their source modules, and
the rule that holds each of them is stated in the clocks section.

Ten bits stay unresolved, and they are real. All are read by the `REG_STATUS` register of
`system_unit` (line 404) straight from another domain, with no synchronizer:
`channel_lost[3:0]` is decoded in chan from the release state of each channel
(`state[k] != RUN`, eight state registers), `record_overflow` comes from `track_merge` in
dsp, and `local_lock` is the raw lock output of the local PLL. A status read can then
catch a decode in transition or a register going metastable. The fix is a `sync_bit` on
each of the six bits in `system_unit`, with `channel_lost` registered in chan first. It
is an RTL change and is not made here, so `make cdc-check` fails. A copy of the tree
with the change below, synthesized by `make synth` (14 minutes) and not committed, gives
a netlist in which the check finds 286 crossings in 101 groups and nothing unresolved.
The copy was not simulated, and the status bits it reads come two ctrl cycles later.
The netlist of 2ff8274, synthesized for run 15, gives the same list: 290 crossings in
101 groups and the same ten bits unresolved.

```
@@ -397,6 +397,17 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4F4C_5231;
 
+  logic [3:0] channel_lost_q, channel_lost_s;
+  logic       record_overflow_s, local_lock_s;
+
+  always_ff @(posedge chan_clk) channel_lost_q <= channel_lost;
+
+  for (genvar k = 0; k < 4; k++) begin : g_lost_sync
+    sync_bit lost_sync (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (channel_lost_q[k]), .q (channel_lost_s[k]));
+  end
+  sync_bit overflow_sync (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (record_overflow), .q (record_overflow_s));
+  sync_bit local_lock_sync (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (local_lock), .q (local_lock_s));
+
   logic [31:0] scratch;
   logic [11:0] offset;
   assign offset = system_req.address[11:0];
@@ -439,8 +450,8 @@
             REG_BUILD:        system_rsp.data <= SAMPLES_PER_SECOND;
             REG_SCRATCH:      system_rsp.data <= scratch;
             REG_STATUS:       system_rsp.data <= {domain_reset, 2'd0, clock_alive,
-                                                  2'd0, record_overflow, link_up, channel_lost,
-                                                  cap_locked_s[3:0] == 4'hF, local_lock, mem_lock_s, station_lock_s};
+                                                  2'd0, record_overflow_s, link_up, channel_lost_s,
+                                                  cap_locked_s[3:0] == 4'hF, local_lock_s, mem_lock_s, station_lock_s};
             REG_TIME_SECOND:  system_rsp.data <= tod_second;
             REG_TIME_STATUS:  system_rsp.data <= {tod_bridged_run, 13'd0, tod_bridging, tod_set_pending, tod_known};
             REG_BRIDGE_LIMIT: system_rsp.data <= bridge_limit;
```

```
cdc_check: 51356 register, memory and multiplier endpoints read
cdc_check: 34 read-only tables, initialised at configuration, carry no crossing
cdc_check: 290 crossings in 101 groups, 10 unresolved
cdc_check: unresolved crossing: chan -> ctrl: system.system_req_..._LUT4_Z_7_C_LUT4_Z_D[2] (DI, system_unit.sv:404.3) from capture.core.lost_event_..._TRELLIS_FF_CE
cdc_check: unresolved crossing: dsp -> ctrl: system.system_req_..._LUT4_Z_14_C_LUT4_Z_D[2] (DI, system_unit.sv:404.3) from system.time_keeper.known_..._TRELLIS_FF_Q
cdc_check: unresolved crossing: PLL lock -> ctrl: system.system_req_..._LUT4_Z_1_C_LUT4_Z_D[2] (DI, system_unit.sv:404.3) from system.local_pll
```

The count of unresolved endpoint sources before and after is listed below.

| Cause | 8a2eea1 | 73c82b1 |
|---|---|---|
| DCCA buffer not followed | 5,154 | 0 |
| DP16KD read port misread, tables with no write clock | 468 | 0 |
| Block RAM FIFO read taken as the write clock | 341 | 0 |
| Pad input taken as a domain | 73 | 0 |
| Known kinds under lost names (bridge, held buses, monitors) | 193 | 0 |
| Status bits read without a synchronizer | 9 | 10 |
| Total | 6,238 | 10 |

`make cdc-selftest` passes a level through `sync_bit` and fails the same level taken
bare, and a `sync_bit` fed by logic of two registers, which can glitch
(`flow/tests/cdc_pair.sv`). The 38 level synchronizers of the design are each fed by one
register.

```
cdc-selftest: the bare crossing fails, as it must
cdc-selftest: logic in front of the synchronizer fails, as it must
```

## Netlist of main at f1cc1ef

The RTL of main moved on during the run. Its netlist, synthesized with `make synth`
(`BUILD=build/head`), first gave 4,151 unresolved sources: the dual-clock FIFO now keeps
its storage inside generate blocks (`g_distributed.memory`, `g_block.memory`,
`g_block_registered.g_tile.ram`), which the check did not look into, and the capture
unit gained a training report that chan copies from each capture clock. The check now
takes the longest FIFO instance that holds a memory cell, and accepts the training
report as a held bus, by the RTL comment in `capture_core` (the report changes only as
busy falls, and chan copies it once busy has read low for three cycles).

```
cdc_check: 56182 register, memory and multiplier endpoints read
cdc_check: 303 crossings in 105 groups, 13 unresolved
cdc_check: unresolved crossing: ctrl -> dsp: lanes.control.armed_synchronizer.chain[0] (DI, sync_bit.sv:18.3) from lanes.taken_crossing.dst_toggle_..._TRELLIS_FF_DI
```

Ten of the 13 are the status bits above. The other three are one new fault: the armed
flag of `predict_scheduler` is now `state == ARMED`, a decode of three state registers,
and it enters `armed_synchronizer` without a register, so a change of state can pass a
glitch to dsp as an armed flag. The check found it through its rule on logic in front of
a synchronizer. A register on the flag in ctrl removes it. No route of this RTL has
finished, so its crossings are not bounded.

## Netlists of 70e181e and f6f5b2b

The status bits got their synchronizers in 94bb57a, and the armed flag became a register
in the lanes' own change. The netlist of 70e181e, the netlist of run 17 in
runs/top-pnr, then gave 310 crossings in 105 groups and 332 unresolved sources of two
new kinds:

```
cdc_check: unresolved crossing: mem -> dsp: detector.b_pair[30] (LSR, detector_accumulator.sv:350.3) from detector.sram_b.port.response_fifo.memory.word.0.1
cdc_check: unresolved crossing: chan -> ctrl: system.g_lost[0].channel_lost_sync.chain[0] (DI, sync_bit.sv:18.3) from capture.core.refused_event_..._TRELLIS_FF_CE
```

The first kind is the SRAM B sum that the accumulator now registers a cycle before its
pair: synthesis folded part of the add into the synchronous set and reset of those
registers, so words of SRAM B's response FIFO reach their LSR inputs. The words are read
after the FIFO's Gray pointer as before, and a synchronous LSR input is sampled like a D
input, so the check now takes a FIFO word into a register's LSR as a FIFO read when the
register's SRMODE is not ASYNC, and an asynchronous LSR input still fails. The self-test has
no planted case of either, so this rule was not seen to fail. The second kind is
the lost flag of each channel, which is decoded from two capture registers and entered
its new synchronizer as logic, so it can glitch. f6f5b2b registers the flags in chan
before they leave. The netlist of f6f5b2b (`make synth` and `make cdc-check`,
`BUILD=build/s19`) gives:

```
cdc_check: 297 crossings in 105 groups, 0 unresolved
```

That netlist differs from the routed one of run 17 by the lost-flag register, the SPI
MISO sample edge and an enum cast, so its crossings were not bounded on a route.

## Routed bounds

The nextpnr run that loads the route takes about 2 minutes. Every crossing of a bounded
kind was found in the route. The summary by kind is listed below, for seed 5 with seed 4 in
brackets.

| Kind | Buses | Bits | Worst delay, ns | Bound, ns | Worst skew, ns | Bound, ns |
|---|---|---|---|---|---|---|
| Gray pointer | 61 | 416 | 2.22 [2.66] | 10.00 | 1.45 [1.95] | 10.00 |
| Two-flop synchronizer | 36 | 36 | 2.25 [2.08] | 20.00 | - | - |
| Register bridge request | 3 | 111 | 2.35 [2.05] | 13.33 | 1.64 [1.35] | 13.33 |
| Register bridge answer | 3 | 99 | 2.59 [2.53] | 20.00 | 1.58 [1.55] | 20.00 |
| Held bus | 3 | 88 | 6.88 [6.82] | 13.33 | 5.56 [5.66] | 13.33 |

The worst delay and skew of each kind sit on different buses, so each is listed with its
own bound. The largest share of a bound is the armed second from ctrl to dsp, 6.88 ns of
13.33 (52%), routed through the compare in `lane_control`. Every bus is within its bound
on both seeds. Lines from the report of seed 5:

```
    cap2 chan   Gray pointer                                      5   2.22  10.00   1.45  10.00  capture.core.g_lane[2].capture_fifo.write
    ctrl dsp    bus held by its source, qualified by a synchro   16   6.88  13.33   5.56  13.33  lanes.scheduler.arm_second
    chan ctrl   register bridge, answer held under handshake     33   2.59  20.00   1.58  20.00  register bridge from chan
    ctrl mem    register bridge, fields held under handshake     13   1.52   7.50   0.82   7.50  system.mem_bridge
crossing_bounds: 26 FIFO memory, read after the Gray pointer crossings not bounded: ...
crossing_bounds: 7 PLL lock crossings not bounded: asynchronous status of the PLL, which nextpnr does not time
crossing_bounds: 142 reset synchronizer crossings not bounded: ...
```

`make bounds-selftest` passes the test pair of `flow/tests/` and fails it once the chan
period is cut to 1 ns (both buses over) and once a crossing is missing from the route:

```
bounds-selftest: the cut bound fails, as it must
bounds-selftest: the missing crossing fails, as it must
```

The latest delay of each of the 640 crossing arcs that run straight from register to
register equals the one in nextpnr's own report.json of the route to within 1e-6 ns. The
earliest is 0.10 to 0.39 ns below the report's, because it sums the minimum delays of
the pips.

The first extraction found no path for three level synchronizers (`chan_up_sync`,
`dsp_up_sync`, `dsp_sync`) whose input is a domain reset carried on a primary net. A
primary net keeps no wires once nextpnr loads the route, and the walk now takes such a
net at the no delay that nextpnr gives it.

The fabric routes that the interface budgets take from seed 5 are these:

```
crossing_bounds: pad route flash_cs_n.I            5.274 to  6.437 ns TRELLIS_FF
crossing_bounds: pad route flash_miso.O            5.679 to  6.889 ns 1 users
crossing_bounds: pad route flash_mosi.I            4.871 to  5.871 ns TRELLIS_FF
crossing_bounds: pad route network.g_flash_clock.flash_clock.PADDO  5.465 to  6.594 ns TRELLIS_FF
crossing_bounds: pad route network.g_mdio_pad.mdio_pad.I  2.767 to  3.397 ns TRELLIS_FF
crossing_bounds: pad route network.g_mdio_pad.mdio_pad.O  2.457 to  2.958 ns 1 users
crossing_bounds: pad route phy_mdc.I               2.642 to  3.246 ns TRELLIS_FF
```

## Not checked

* The FIFO words (26 memories) are not bounded in the route. Their order is set by the
  Gray pointer, as the clocks section explains.
* Resets are asynchronous on assertion and are not bounded. The lock outputs of the
  PLLs are not timed by nextpnr.
* nextpnr gives the primary clock network no delay, so the clock of every register
  arrives 0.15 ns after its PLL or divider in both routes, and the skews include no
  clock-tree skew.
* The ten status bits above are unresolved and unbounded.

## Crossing list

The list that `make cdc-check` prints for the netlist of b16d98c, grouped by domain pair
and kind (instances, registers, one instance):

```
  PLL lock -> ctrl   reset synchronizer                                2     3  system.ctrl_reset
  PLL lock -> ctrl   two-flop synchronizer                             2     2  system.mem_lock_sync
  PLL lock -> tx     reset synchronizer                                2     3  system.tx_reset
    cap0 -> chan   FIFO memory, read after the Gray pointer          1    48  capture.core.g_lane[0].capture_fifo
    cap0 -> chan   Gray pointer                                      2     8  capture.core.g_lane[0].capture_fifo.write
    cap0 -> chan   reset synchronizer                                4     6  capture.core.g_lane[0].capture_fifo.read_reset
    cap0 -> chan   two-flop synchronizer                             1     1  capture.core.g_up_sync[0].up_sync
    cap0 -> ctrl   Gray pointer                                      1    16  system.g_monitor[0].monitor
    cap0 -> ctrl   two-flop synchronizer                             1     1  system.g_cap_lock[0].cap_lock_sync
    cap1 -> chan   FIFO memory, read after the Gray pointer          1    48  capture.core.g_lane[1].capture_fifo
    cap1 -> chan   Gray pointer                                      2     8  capture.core.g_lane[1].capture_fifo.write
    cap1 -> chan   reset synchronizer                                4     6  capture.core.g_lane[1].capture_fifo.read_reset
    cap1 -> chan   two-flop synchronizer                             1     1  capture.core.g_up_sync[1].up_sync
    cap1 -> ctrl   Gray pointer                                      1    16  system.g_monitor[1].monitor
    cap1 -> ctrl   two-flop synchronizer                             1     1  system.g_cap_lock[1].cap_lock_sync
    cap2 -> chan   FIFO memory, read after the Gray pointer          1    48  capture.core.g_lane[2].capture_fifo
    cap2 -> chan   Gray pointer                                      2     8  capture.core.g_lane[2].capture_fifo.write
    cap2 -> chan   reset synchronizer                                4     6  capture.core.g_lane[2].capture_fifo.read_reset
    cap2 -> chan   two-flop synchronizer                             1     1  capture.core.g_up_sync[2].up_sync
    cap2 -> ctrl   Gray pointer                                      1    16  system.g_monitor[2].monitor
    cap2 -> ctrl   two-flop synchronizer                             1     1  system.g_cap_lock[2].cap_lock_sync
    cap3 -> chan   FIFO memory, read after the Gray pointer          1    48  capture.core.g_lane[3].capture_fifo
    cap3 -> chan   Gray pointer                                      2     8  capture.core.g_lane[3].capture_fifo.write
    cap3 -> chan   reset synchronizer                                4     6  capture.core.g_lane[3].capture_fifo.read_reset
    cap3 -> chan   two-flop synchronizer                             1     1  capture.core.g_up_sync[3].up_sync
    cap3 -> ctrl   Gray pointer                                      1    16  system.g_monitor[3].monitor
    cap3 -> ctrl   two-flop synchronizer                             1     1  system.g_cap_lock[3].cap_lock_sync
    chan -> cap0   FIFO memory, read after the Gray pointer          1    11  capture.core.g_lane[0].config_fifo
    chan -> cap0   Gray pointer                                      2     8  capture.core.g_lane[0].capture_fifo.read
    chan -> cap0   reset synchronizer                                4     6  capture.core.g_lane[0].capture_fifo.write_reset
    chan -> cap1   FIFO memory, read after the Gray pointer          1    11  capture.core.g_lane[1].config_fifo
    chan -> cap1   Gray pointer                                      2     8  capture.core.g_lane[1].capture_fifo.read
    chan -> cap1   reset synchronizer                                4     6  capture.core.g_lane[1].capture_fifo.write_reset
    chan -> cap2   FIFO memory, read after the Gray pointer          1    11  capture.core.g_lane[2].config_fifo
    chan -> cap2   Gray pointer                                      2     8  capture.core.g_lane[2].capture_fifo.read
    chan -> cap2   reset synchronizer                                4     6  capture.core.g_lane[2].capture_fifo.write_reset
    chan -> cap3   FIFO memory, read after the Gray pointer          1    11  capture.core.g_lane[3].config_fifo
    chan -> cap3   Gray pointer                                      2     8  capture.core.g_lane[3].capture_fifo.read
    chan -> cap3   reset synchronizer                                4     6  capture.core.g_lane[3].capture_fifo.write_reset
    chan -> ctrl   Gray pointer                                      2    19  capture.core.tod_fifo.read
    chan -> ctrl   register bridge, answer held under handshake      1    33  register bridge from chan
    chan -> ctrl   reset synchronizer                                2     3  capture.core.tod_fifo.write_reset
    chan -> ctrl   two-flop synchronizer                             3     3  system.chan_bridge.answer_sync0
    chan -> dsp    FIFO memory, read after the Gray pointer          2   144  lanes.g_crossing[0].lane_fifo
    chan -> dsp    Gray pointer                                      2    12  lanes.g_crossing[0].lane_fifo.write
    chan -> dsp    bus held by its source, qualified by a synchronized flag    2    72  lanes.selector.switch_mask
    chan -> dsp    reset synchronizer                                6     9  lanes.g_crossing[0].lane_fifo.read_reset
    chan -> dsp    two-flop synchronizer                             1     1  lanes.select_crossing.req_sync
    ctrl -> cap0   reset synchronizer                                2     3  capture.core.g_lane[0].cap_reset
    ctrl -> cap1   reset synchronizer                                2     3  capture.core.g_lane[1].cap_reset
    ctrl -> cap2   reset synchronizer                                2     3  capture.core.g_lane[2].cap_reset
    ctrl -> cap3   reset synchronizer                                2     3  capture.core.g_lane[3].cap_reset
    ctrl -> chan   FIFO memory, read after the Gray pointer          1    34  capture.core.tod_fifo
    ctrl -> chan   Gray pointer                                      1     3  capture.core.tod_fifo.write
    ctrl -> chan   register bridge, fields held under handshake      1    49  system.chan_bridge
    ctrl -> chan   reset synchronizer                                4     6  capture.core.tod_fifo.read_reset
    ctrl -> chan   two-flop synchronizer                             2     2  system.chan_bridge.request_sync0
    ctrl -> dsp    FIFO memory, read after the Gray pointer          1   194  lanes.stage_fifo
    ctrl -> dsp    Gray pointer                                      1     5  lanes.stage_fifo.write
    ctrl -> dsp    bus held by its source, qualified by a synchronized flag    1     9  lanes.scheduler.arm_second
    ctrl -> dsp    register bridge, fields held under handshake      1    49  system.dsp_bridge
    ctrl -> dsp    reset synchronizer                               10    15  lanes.stage_fifo.read_reset
    ctrl -> dsp    two-flop synchronizer                             5     5  lanes.control.armed_synchronizer
    ctrl -> mem    register bridge, fields held under handshake      1    13  system.mem_bridge
    ctrl -> mem    reset synchronizer                                2     3  mem_rst_n
    ctrl -> mem    two-flop synchronizer                             2     2  system.mem_bridge.request_sync0
    ctrl -> rx     Gray pointer                                      1    10  network.rx_fifo.read
    ctrl -> rx     reset synchronizer                                4     6  network.rx_fifo.write_reset
    ctrl -> tx     FIFO memory, read after the Gray pointer          3   277  network.control_fifo
    ctrl -> tx     Gray pointer                                      4    20  network.control_fifo.write
    ctrl -> tx     reset synchronizer                               12    18  network.control_fifo.read_reset
     dsp -> chan   Gray pointer                                      2    12  lanes.g_crossing[0].lane_fifo.read
     dsp -> chan   reset synchronizer                                6     9  lanes.g_crossing[0].lane_fifo.write_reset
     dsp -> chan   two-flop synchronizer                             1     1  lanes.select_crossing.ack_sync
     dsp -> ctrl   Gray pointer                                      2    21  lanes.stage_fifo.read
     dsp -> ctrl   register bridge, answer held under handshake      1    33  register bridge from dsp
     dsp -> ctrl   reset synchronizer                                6     9  lanes.stage_fifo.write_reset
     dsp -> ctrl   two-flop synchronizer                             6     6  lanes.staged_crossing.req_sync
     dsp -> mem    FIFO memory, read after the Gray pointer          2    40  detector.sram_a.port.request_fifo
     dsp -> mem    Gray pointer                                      4    20  detector.sram_a.port.request_fifo.write
     dsp -> mem    reset synchronizer                                8    12  detector.sram_a.port.request_fifo.read_reset
     dsp -> mem    two-flop synchronizer                             2     2  detector.sram_a.port.dsp_to_mem
     dsp -> tx     FIFO memory, read after the Gray pointer          5   504  network.descriptor_fifo
     dsp -> tx     Gray pointer                                      5    34  network.descriptor_fifo.write
     dsp -> tx     reset synchronizer                               10    15  network.descriptor_fifo.read_reset
     mem -> ctrl   Gray pointer                                      1    16  system.g_monitor[6].monitor
     mem -> ctrl   register bridge, answer held under handshake      1    33  register bridge from mem
     mem -> ctrl   two-flop synchronizer                             3     3  system.mem_bridge.answer_sync0
     mem -> dsp    FIFO memory, read after the Gray pointer          2   127  detector.sram_a.port.response_fifo
     mem -> dsp    Gray pointer                                      4    20  detector.sram_a.port.request_fifo.read
     mem -> dsp    reset synchronizer                                8    12  detector.read_go_LUT4_D_A
     mem -> dsp    two-flop synchronizer                             2     2  detector.sram_a.port.mem_to_dsp
      rx -> ctrl   FIFO memory, read after the Gray pointer          1   584  network.rx_fifo
      rx -> ctrl   Gray pointer                                      2    26  network.rx_fifo.write
      rx -> ctrl   reset synchronizer                                4     6  network.rx_fifo.read_reset
      rx -> ctrl   two-flop synchronizer                             1     1  network.link_sync
      tx -> ctrl   FIFO memory, read after the Gray pointer          1   128  network.status_fifo
      tx -> ctrl   Gray pointer                                      5    36  network.control_fifo.read
      tx -> ctrl   reset synchronizer                               10    15  network.control_fifo.write_reset
      tx -> dsp    Gray pointer                                      5    34  network.descriptor_fifo.read
      tx -> dsp    reset synchronizer                               10    15  network.descriptor_fifo.write_reset
```

## Bounds on run 17, seed 2

`make cdc-bounds related-hold BUILD=build/s18 CDC_ROUTE=build/pnr18/G2` read the route of
run 17, seed 2 (runs/top-pnr, netlist of 70e181e) with the check of f6f5b2b:

```
crossing_bounds: 118 buses bounded
crossing_bounds: 8 unresolved crossings not bounded: no synchronizer, reported by cdc_check.py
```

Every one of the 118 buses is within its bound. The largest share of a bound is the
armed second from ctrl to dsp, 8.07 ns of delay and 6.88 ns of skew against 13.33 ns.
The worst Gray pointer is the configuration FIFO of converter 2, 2.31 ns against 10 ns,
and no Gray pointer skews by more than 1.28 ns. The eight unresolved crossings are the
lost flags of that netlist, registered in chan from f6f5b2b on, which has no route.

## Netlist of a03f0bd and its route (run 20, seed 4)

`make cdc-check BUILD=build/s22` on the netlist of a03f0bd, which holds the capture
release a cycle behind the channels, the register request copies, the detector's restart
copies and register stages and the SRAM access queues:

```
cdc_check: 297 crossings in 105 groups, 0 unresolved
```

The same count, none unresolved, came from the netlist of 67cc962. `make cdc-bounds
related-hold BUILD=build/s22 CDC_ROUTE=build/pnr22/G4` read the route of run 20, seed 4:

```
crossing_bounds: 122 buses bounded
```

All 122 buses are within their bounds, with no unresolved crossing left out. The largest
share of a bound is the scheduler's target second from ctrl to dsp, 9.11 ns of delay and
8.16 ns of skew against 13.33 ns. Between outputs of one PLL every register path still
ends in a synchronizer or a Gray pointer; the smallest setup is 1.156 ns and the smallest
hold 0.337 ns, with the assumed 0.1 ns of primary-net skew (`related_hold`). The final
commit adds a register to the lanes' sequence counter in dsp, which is no crossing; its
netlist was not put through the check.

## Netlist of 7adf1f5, route of run 23, seed 1

`make cdc-check cdc-bounds related-hold BUILD=build/s26 CDC_ROUTE=build/pnr26/G1` on the
netlist of 7adf1f5 and its committed-seed route, which meets every clock (runs/top-pnr,
run 23):

```
cdc_check: 297 crossings in 105 groups, 0 unresolved
crossing_bounds: 122 buses bounded
bounds-selftest: the missing crossing fails, as it must
```

All 122 buses are within their bounds. The largest share of a bound is SRAM B's two-flop
synchronizer from dsp into mem (detector.sram_b.port.dsp_to_mem), 4.35 ns of delay
against 7.50 ns. FIFO memory words (26), PLL lock levels (7) and reset synchronizers
(142) are not bounded, as before, with the reasons the script prints.

## 32ad263, run 24 seed 4

`make cdc-check BUILD=build/s27` on the netlist of 32ad263: 299 crossings in 105 groups,
none unresolved. The two new ones are the packer's reset synchronizer, which sees the
record FIFOs' reset (tx or dsp) in dsp. `make cdc-bounds` on run 24 seed 4 (the
committed seed): 122 buses bounded, none over its bound, the largest share the
scheduler's target second held from ctrl into dsp, 7.87 of 13.33 ns. The other routed
seeds of run 24 were not put through the check.

## fcd7e5d, run 25 seed 4

`make cdc-check BUILD=build/s28` on the netlist of fcd7e5d: 299 crossings in 105 groups,
none unresolved, as on 32ad263. `make cdc-bounds` on run 25 seed 4 (the committed seed):
122 buses bounded, none over its bound. The largest share of a bound is SRAM B's two-flop
synchronizer from dsp into mem (detector.sram_b.port.dsp_to_mem), 5.19 of 7.50 ns. The
other routed seeds of run 25 were not put through the check.

## f4499f2

`make cdc-check BUILD=build/s30` on the final netlist of f4499f2: 299 crossings in 105
groups, none unresolved, the same list as fcd7e5d's.
`make cdc-bounds` on run 29 seed 5 (`CDC_ROUTE=build/pnr33/G5`), the one route of the final
netlist that meets every clock when this was written, not the committed seed: 122 buses
bounded, none over its bound. The largest share of a bound is again SRAM B's two-flop
synchronizer from dsp into mem, 5.51 of 7.50 ns.

```
crossing_bounds: 122 buses bounded
    dsp mem    two-flop synchronizer     1   5.51   7.50   0.93      -  detector.sram_b.port.dsp_to_mem
```

`make cdc-bounds` on run 29 seed 4, the committed seed (`CDC_ROUTE=build/pnr33/G4`): 122
buses bounded, none over its bound, the largest share SRAM B's dsp-to-mem synchronizer,
5.67 of 7.50 ns.

## 5d7b5da, run 30

`make cdc-check BUILD=build/s31` on the netlist of 5d7b5da (the report handshake
registered in the recorder): 299 crossings in 105 groups, none unresolved. `make
cdc-bounds` on the clean-clone routes of run 30 (`CDC_ROUTE` set to seed 5, seed 6 and,
once it had finished, the committed seed 4; seed 7 was still routing): 122 buses bounded
on each, none over its bound. The largest share of a bound is SRAM B's two-flop
synchronizer from dsp into mem, 6.00 of 7.50 ns on seed 4, 3.74 on seed 5 and 5.56 on
seed 6.

```
seed 5  dsp mem  two-flop synchronizer  1  3.74  7.50  0.69  -  detector.sram_b.port.dsp_to_mem
seed 6  dsp mem  two-flop synchronizer  1  5.56  7.50  0.93  -  detector.sram_b.port.dsp_to_mem
seed 4  dsp mem  two-flop synchronizer  1  6.00  7.50  0.99  -  detector.sram_b.port.dsp_to_mem
```

## fd7e18d and 6345327

`make cdc-check` lists 299 crossings in 105 groups with none unresolved on the netlists
of fd7e18d (selector table reads registered) and 6345327 (setting holder). On 6345327 the
ctrl to tx FIFO memory group reaches 64 flip-flops instead of 253, because the setting
word now lands in the holder register rather than in the transmitter's copies.
`make cdc-bounds` on run 32 seed 7 (6345327): 122 of 122 buses within bound, the largest
share SRAM B's two-flop synchronizer from dsp into mem, 5.39 of 7.50 ns.

## The repaired RTL (34176e5)

`make cdc-check` on the netlist of 34176e5: `cdc_check: 305 crossings in 106 groups, 0
unresolved`. The six crossings and one group more than release 1.0 came with the network
mends (305 on 8b6d2fd as well); the table was not compared line by line. `make
cdc-bounds related-hold CDC_ROUTE=<run 39, seed 4>` on the committed seed's route, which
misses tx and mem (runs/top-pnr, run 39): `crossing_bounds: 124 buses bounded`, none over
its bound, related-clock setup 0.531 ns (dsp into chan, a two-flop synchronizer) and
hold 0.343 ns (chan into dsp) at least, with 0.1 ns of primary-net skew assumed.
