# Top-level recovery without host action

Run: `make -k -j2 TOP_TIMEOUT=3600 build/top/cases/<case>/passed` for the five cases
below, on the simulation build of commit e6bb7cc, whose design is that of 830b04d, two
cases side by side with the full-length run beside them.

The cases repeat the reset and outage cases with every host predict arm after a reset
taken out. The requirements ask that the design recover on the next 1PPS without host
action, so the new check recovered requires every sample packet from 0.05 s after the
epoch that follows a chan, dsp or mem reset (and so a reference outage) to carry no
invalid slot. The packets check still compares every packet with the model, which
follows the lanes section as it stood, where the lanes stay unloaded until the host
arms a predict again.

The verdicts are listed below.

| Case | Content | packets | recovered |
|---|---|---|---|
| recover_chan_reset | chan reset alone at 1.45 s, access in its first cycle after | 350 equal to the model | fails, 166 of 166 packets invalid from 2.05 s |
| recover_dsp_reset | dsp reset alone at 1.45 s at D = 2, D in force read at 2.5 s | 173 equal | fails, 83 of 83 invalid from 2.05 s |
| recover_resets | resets without its two predict arms | 296 equal | fails, 124 of 124 invalid from 2.05 s and 17 of 17 from 4.05 s |
| recover_reference | dr3_reference without its two predict arms | 485 equal | fails, 148 of 148 invalid from 5.05 s and 166 of 166 from 7.05 s |
| selection_outage | selection arm for second 2, reference off from 1.30 to 2.30 s | 330 equal | fails, 166 of 166 invalid from 3.05 s |

Every other check of these cases passes, the access checks included. In
selection_outage the selector reads the arm as missed (status 0x4 under mask 0x7), the
effect second as 1001 and the next table as written, which is the outcome that the lanes
section then gave for an arm whose decision point is not seen. In recover_dsp_reset the
decimator reads D = 2 in force and both lanes in sync at 2.5 s.

Each case was also compared with `--corrupt`, which among its changes requires valid
packets half a second before each recovery epoch, and failed as it must.

The cases fail because the design of 830b04d does not reload the predicts after a chan
or dsp reset, which the lanes section listed as a deviation from the plan. They stay in,
listed as failing, until the lanes reload the predict in force by themselves.

## With the lanes' recovery (f1cc1ef)

After the merge of f1cc1ef, whose lanes reload the kept table by themselves, the model
was brought to the lanes section as merged: the kept table flips in at the first epoch
after a dsp reset that ends, or a chan reset that begins, before ctrl cycle D - 2,048 of
the second before it, a host arm for that second replaces it, and a selection arm whose
decision point falls while chan is down is taken late at the next decision point.
selection_outage now expects the outcome of that section: the arm for second 1002 is
taken at the last frame of second 1003 and switches at 1004, which BLOCK_SELECTOR 0x001
and 0x002 read, with status bit 2 set and the new entry of slot 0 in the active table.

The cases ran on the simulation build of 400a704 (design of f1cc1ef), three side by
side. Their verdicts are listed below.

| Case | packets | recovered | Verdict |
|---|---|---|---|
| recover_chan_reset | 350, 176,088 slot samples equal to the model | valid from the epoch after the reset | passes |
| recover_dsp_reset | 173, 87,192 slot samples equal | valid from the epoch after the reset, D = 2 in force | passes |
| selection_outage | 330, 166,320 slot samples equal | valid from the epoch after the outage | passes, five register reads as expected |
| resets (CI, host arms kept) | 295, 148,464 slot samples equal | not checked | passes |
| dr4_invalid (CI, host arm kept) | 461, 232,344 slot samples equal | not checked | passes |

recover_chan_reset compared with `--corrupt` fails on epochs, access, packets and
recovered (one packet invalid when valid packets are required from 1.5 s), as it must.
recover_resets and recover_reference were not run on this design.

## On e88ef6c

All five cases pass on the simulation build of e88ef6c, three side by side. The figures
are listed below.

| Case | packets | recovered |
|---|---|---|
| recover_chan_reset | 350, 176,088 slot samples equal to the model | valid from the epoch after the reset |
| recover_dsp_reset | 173, 87,192 slot samples equal | valid from the epoch after the reset |
| recover_resets | 296, 148,968 slot samples equal | valid from the epoch after the mem reset and after the host dsp reset |
| recover_reference | 485, 244,200 slot samples equal | valid from second 5 after the outage and from second 7 after the chan reset |
| selection_outage | 330, 166,320 slot samples equal | valid from second 3 after the outage, the arm taken late and switched at 1004 |

recover_resets first failed there on recovered: 97 of 124 packets from 2.05 s carried
invalid slots of converter 0 (mask 0x111111). They follow the cap0 reset at 2.20 s, which
leaves converter 0 invalid until a later 1PPS by the capture rules, and the window of
the check ran on past it. The check now ends each window at the next capture reset or
converter loss too, and the compare of the same simulation passes. With `--corrupt` it
still fails on recovered. In recover_resets the chan and dsp resets at 1.20 and 1.35 s
are followed within the same second by the mem reset, so the first window the check
holds is the one after the mem reset.

## On 67cc962

The recovery cases, detector_reports and the timestamp cases at D = 2, 4 and 100 ran on
the simulation build of 67cc962, whose capture release sees the channels' arrivals a
cycle late, with `make TOP_TIMEOUT=3600 build/top/cases/<case>/passed`, two cases side by
side. Every case passes, with the figures below.

| Case | packets | Other checks |
|---|---|---|
| recover_chan_reset | 350, 176,088 slot samples equal to the model | recovered from the epoch after the reset |
| recover_dsp_reset | 173, 87,192 | recovered, D = 2 read in force |
| recover_resets | 296, 148,968 | recovered after each of 2 resets |
| recover_reference | 485, 244,200 | recovered after each of 2 resets |
| selection_outage | 330, 166,320 | recovered, 5 register reads as expected |
| detector_reports | 87, 22,185 | 30 reports equal to the model (27 above and 3 below threshold) |
| dr8_timestamps_d2 | 207, 52,164 | half amplitude at -0.014 to -0.007 output samples |
| dr8_timestamps_d4 | 103, 25,956 | half amplitude at -0.007 to -0.006 output samples |
| dr8_timestamps_d100 | 5, 1,260 | half amplitude at -0.001 to +0.001 output samples |

Each case took 6 to 15 minutes of wall time. The recovery figures equal those of e88ef6c
above, the timestamp figures those of the timestamps record, and detector_reports gives the
same 30 reports as before. The cases were not compared with `--corrupt` on this build.

## On the merge of 83008db

The same nine cases ran again, three side by side, on the simulation build of e83e64b,
the merge of main at 83008db. That design adds the SRAM access queue, the registered tag
match of the dechirp lanes and the capture release that takes its phase compares a cycle
ahead. Every case passes with the packet and slot sample counts of the table above, 30
reports in detector_reports and the same half-amplitude crossings. Each case took 3 to 10 minutes of wall time. recover_dsp_reset,
recover_chan_reset and recover_resets had also passed on the merge of 925766e before the
run was stopped for the later merge.

On b8f42b7, the merge of dba7794 with the capture registers that acknowledge in the fourth
cycle and the detector's settings enabled by their own rules, recover_dsp_reset,
recover_chan_reset and detector_reports were run again and pass with the same figures.
The other six cases were not run on that design.

The cases were not compared with `--corrupt`. The detector settings were not yet specified
to survive a dsp reset at the time of this run, so recover_dsp_reset still sets no
detector register, and its detector settings and reports after the reset are not checked.

## On eb27dc5, the RTL of 7adf1f5

`make sim-full` ran every top-level case but full_rates on the simulation build of
eb27dc5, whose RTL is that of 7adf1f5 (the design routed in run 23), eight cases side by
side on an otherwise idle machine. All 29 cases pass, the nine above among them, with
the packet and slot sample counts of the table above, the same recovery after each
reset, 30 reports in detector_reports and the same half-amplitude crossings. The cases
took 30 minutes in all.

```
recover_reference   PASS packets 485 packets, 10175 instants, 244200 slot samples equal to the model
                    PASS recovered valid again from the recovery epoch after each of 2 resets
detector_reports    PASS reports 30 reports equal to the model (27 above and 3 below threshold)
dr8_timestamps_d4   PASS half_point 4 slots, model and recording cross half amplitude at
                         -0.007 to -0.006 output samples, inside sample 0
```

The target itself ended with an error, from its last step, top-coverage, which runs the
resets case alone with line coverage and reached 80.3% against the 90% target. That
step was removed from sim-full in 608dee9; the coverage of the whole testbench is
coverage-all's (coverage record). The cases were not compared with `--corrupt` on this build.

## On 32ad263

`make sim-full` ran every top-level case but full_rates on the simulation build of
32ad263, which adds the five RTL fixes of that commit and the cases recover_late_reset,
recover_late_dsp_reset and tx_reset_recording. All 32 cases pass, eight side by side,
in 45 minutes on a machine shared with four routes and the full-length run. The figures
of the nine cases above are unchanged. The target ended with an error again from its
one-case coverage step (80.3%), before 608dee9 removed that step.

```
recover_reference   PASS packets 485 packets, 10175 instants, 244200 slot samples equal to the model
recover_late_reset  PASS recovered valid again from the recovery epoch after each of 1 resets,
                         second 1002 lost to a late reset (119 packets, all slots invalid)
tx_reset_recording  PASS packets 302 packets, 6342 instants, 152208 slot samples equal to the
                         model, instants missing at each tx reset 26 35 18 35 16
detector_reports    PASS reports 30 reports equal to the model (27 above and 3 below threshold)
```

The cases were not compared with `--corrupt` on this build.

## 44b2161 (RTL of f4499f2)

`make sim-full BUILD=build/t32` on 44b2161, whose RTL is the final one of f4499f2 (one
loop of the capture release rewritten for Icarus): all 33 cases pass, eight side by
side, on a machine shared with four routes and the full-length run. The cases were not
compared with `--corrupt` on this build.

## 5d7b5da, from a clean clone

`make sim-full`, in the simulation group of `make full` in a clean clone of 5d7b5da (the
recorder's report register added, the full-length case's noise raised): all 33 cases
pass, eight side by side, beside four routes and the full-length run. The cases were not
compared with `--corrupt` on this build.
