# Four-state run of the top level (Icarus)

Run: `make fourstate` on commits 4cdf369, 335d592 and d90e8cf, Icarus Verilog 13.0,
`tb/fourstate/tb_fourstate.sv`, 100 us from power-up. The check passes on 335d592 and
d90e8cf with the same figures. The rewritten copy of rtl/ that stood in for the design
files (runs on 1a4b384, ad0f26c and ee59eeb) is compared in the last table.

## Cause and fix

Icarus 13 refused seventeen design files, at the parser for unpacked-array parameters
and assignment patterns with member names, and at elaboration for members or bits of
array elements under a loop index, variable indices into a non-last dimension of a packed
array, indexed part-selects of struct members (an assertion abort), a function port with
unpacked dimensions, an enum assigned from a conditional and one signal used before its
declaration. Typed packed-array parameters elaborate but read back zero. Each construct
was changed in its own file to a form that Icarus, Verilator and Yosys (read_slang) take
alike. The changes are listed below.

| Construct | Form now | Files |
|---|---|---|
| Unpacked-array parameter | flat vector; reads index a packed copy in a function | decimator_pkg (and its generator), lane_nco_table (and its generator), fft_twiddle, system_unit |
| Assignment pattern with member names | one assignment a member | capture_core, dechirp_lane, lane_selector |
| Member written under a loop index | whole element from a local struct or a function | capture_release, reg_mux, dechirp_lane |
| Member or bit read of an array element | element read through its own name first | dechirp_lane, decimator_lane, detector_accumulator, recorder |
| Variable index in a non-last packed dimension | row selected first, or one write per bank | capture_lane, recorder |
| Indexed part-select of a struct member | constant part-select | dechirp_lane |
| Function port with unpacked dimensions | one vector | decimator_lane |
| Enum from a conditional | cast to the enum | capture_lane, detector_reader, mac_tx, mac_rx, control_engine, recorder, and capture_train, predict_scheduler and detector_reader again (code merged from main) |
| `inside` (code merged from main) | compares | capture_core, capture_train |

A first version of the decimator tables read them with index arithmetic
(`SETTING_TABLE[80*k +: 80]`). Synthesis built that arithmetic as 21 MULT18X18D and
11,428 LUT4 more than before. The tables now list their last entry first and are read by
indexing a packed copy, which Yosys builds as the same binary multiplexers as the former
array reads.

## Behaviour

Every changed module was proven equal to its previous version by Yosys: `equiv_make`,
then `equiv_simple` and `equiv_induct` over five cycles (with `equiv_struct` in the
second comparison), then `equiv_status -assert`. Each module was flattened with its
memories mapped and its default parameters, and fft_twiddle also with GROUP_LOG2 = 8, 12
and 9 with SINGLE. detector_accumulator was compared alone with its submodules as black
boxes. The comparison ran once against 830b04d before the merge of main and once against
main (8eb973c) after it. In the second, the flattened decimator_unit did not finish in
900 s, so it was proven with its lanes as black boxes, next to the flattened lane. After
a second merge of main (34021bd), capture_core, capture_train and predict_scheduler were
changed once more and proven equal to main's versions in the same way, and after a third
(1b2bd30) so was detector_reader. A copy
of reg_mux with the target strobe gate turned into an OR failed, as it must, and so did a
copy of detector_accumulator without the bit reversal (13 unproven cells):

```
Unproven $equiv $auto$equiv_make.cc:258:find_same_wires$157: \target_req_gold [49] \target_req_gate [49]
ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'.
```

The checks below pass on 4cdf369, each run with at most three cores.

| Check | Result |
|---|---|
| `make lint` | no warning |
| `make model-tests` | pass, 217 tests, the test that the decimator package equals its generator's output among them |
| `make test-common` | pass, 166 s |
| `make test-capture` | pass, 154 s, every self-check fails on its bad input |
| `make test-lanes` | pass, 148 s |
| `make test-decimator` | pass, 283 s |
| `make test-detector` | pass, 399 s |
| `make test-net` | pass, 87 s |
| `make test-net-protocol` | pass, 133 s |
| `make test-spec-capture` | pass, 121 s |
| `make test-spec-lanes` | pass, 127 s |
| `make test-spec-mac` | pass, 48 s |

On 335d592, after the second merge, `make lint` passes again, and so do `make
test-capture` (274 s), `make test-lanes` (177 s), `make test-spec-capture` (378 s) and
`make test-spec-lanes` (130 s). On d90e8cf, after the third, `make lint` and `make
test-detector` (460 s) pass. The top-level testbench (`make test-top`) was not run.

`make synth` was run twice. The first run synthesized the changes on 830b04d (the tree
of 080dc0f, before two nets of capture_core were renamed) and is compared with the
utilization of 830b04d. The second synthesized 4cdf369 and main (8eb973c) side by side.

| Cell | 830b04d | Changes on 830b04d | main 8eb973c | 4cdf369 |
|---|---|---|---|---|
| LUT4 | 35,741 | 35,679 | 36,018 | 35,862 |
| CCU2C | 8,961 | 8,937 | 8,925 | 8,943 |
| TRELLIS_FF | 49,880 | 49,880 | 51,716 | 51,739 |
| MULT18X18D | 118 | 118 | 118 | 118 |
| DP16KD | 161 | 161 | 163 | 163 |
| TRELLIS_DPR16X4 | 1,189 | 1,189 | 1,174 | 1,174 |

Before mapping, each decimator lane has 13 compares fewer, the range checks that slang
put on the former array reads, whose result was unknown anyway. ABC's mapping moves by
some tens of LUT4 for a local change of structure. One rewrite of recorder, synthesized
alone, added 24 LUT4, and one of capture_core removed 41. The LUT4 and CCU2C differences
were not traced further.

The 23 flip-flops more of 4cdf369 match decimator_unit. Synthesized alone against main
it has 13,061 TRELLIS_FF against 13,038, while a decimator lane alone has 6,499 on
both sides and the flattened unit has 11,444 flip-flop bits on both sides before
mapping. They appear in `synth_ecp5`'s mapping and are not traced further. Before the
merge of main the unit had 13,038 on both sides.

## Result

On 335d592 and d90e8cf, with the SRAM controller's address register loading only with a
request (merged from main), every control output is known from its first check, four
cycles after its domain's reset. Every domain leaves reset by 42.1 us:

```
domain     reset end/ns
ctrl              752.0
tx               1036.0
mem             42047.5
chan            42060.0
dsp             42060.0
rx              42053.0
cap0             1115.0
cap1             1115.7
cap2             1116.4
cap3             1112.1
output                           domain     checked/ns   samples  unknown         first/ns
sram_a_addr                      mem           42077.5     15445        0             -0.0
sram_b_addr                      mem           42077.5     15445        0             -0.0
rgmii_txd                        tx             1068.0     24732        0             -0.0
phy_mdc                          ctrl            832.0      9916        0             -0.0
fourstate: PASS
fourstate: the planted unknown on phy_mdc fails, as it must
```

The mem outputs (clocks, addresses, chip enables, write enables, ADV, data pad enables)
are known from 42,077.5 ns, the tx outputs from 1,068.0 ns and the ctrl outputs (MDC,
MDIO enable, PHY reset, flash pins and clock, PROGRAMN, LEDs) from 832.0 ns, with no
unknown sample afterwards.

On 4cdf369, before that SRAM controller change, the same run failed on the SRAM
address buses alone, as the rewritten copy had:

```
fourstate: sram_a_addr unknown from 42081.3 ns
fourstate: sram_b_addr unknown from 42081.3 ns
fourstate: FAIL, 2 problems
```

The run with phy_mdc forced unknown for 100 ns, 2 us after the ctrl reset, reports
`phy_mdc unknown from 2752.0 ns` on both commits. It lasts 10 us, so the mem outputs are
never checked in it and are listed as such.

| Check | Rewritten copy, ee59eeb | Design files, 4cdf369 | Design files, 335d592 and d90e8cf |
|---|---|---|---|
| Build | builds (51 rewrites) | builds | builds |
| Domains out of reset | 10 of 10 by 42.1 us | 10 of 10 by 42.1 us | 10 of 10 by 42.1 us |
| Control outputs known after reset | 19 of 21 | 19 of 21 | 21 of 21 |
| Planted unknown on phy_mdc | caught from 2752.0 ns | caught from 2752.0 ns | caught from 2752.0 ns |

## Not run

Later resets of one domain alone are not run in Icarus, and the SRAM data values are not
checked. The equivalence proofs use each module's default parameters (and three more
sets for fft_twiddle), not the parameters of the top level. A table read out of range is
unknown before and after the change. `make synth` was not run on 335d592 or d90e8cf,
whose last four changes were proven equal to main's versions only.

## Release RTL

On the RTL of a03f0bd Icarus stopped at the new tag compare of the dechirp lane, which
selected a field of a memory word inside a clocked block:

```
rtl/lane/dechirp_lane.sv:201: assert: ../elab_expr.cc:2677: failed assertion base_index.size()+1 == net->packed_dimensions()
fourstate: Icarus refused the design
```

The lane now reads both memory words through a continuous assignment first. The two
versions of the lane were proven equal in Yosys (read_slang of both, `proc`, `memory`,
`async2sync`, `equiv_make`, `equiv_simple -seq 2`, `equiv_induct -seq 2`,
`equiv_status -assert`): 24,795 of 24,795 equivalence cells proven. With the tag compare of
the new version set against 1 instead of 0, the same script leaves one cell unproven and
fails. The routed netlist of a03f0bd (top-level record, run 20) therefore holds the same
lane logic as the committed RTL.

`make fourstate` then passes on the design files as committed: 21 of 21 control outputs
known from four cycles after their domain's reset, and the planted unknown on phy_mdc
fails, as it must.

```
sram_a_clk                       mem           42077.5     15445        0             -0.0
rgmii_txd                        tx             1068.0     24732        0             -0.0
fourstate: PASS
fourstate: the planted unknown on phy_mdc fails, as it must
```

## 7adf1f5

`make fourstate BUILD=build/rel28` on the design files of 7adf1f5: 21 of 21 control
outputs known from four cycles after their domain's reset (no unknown sample), and the
planted unknown on phy_mdc fails, as it must.

## 32ad263

`make fourstate` on the design files of 32ad263 (the five RTL fixes): 21 control
outputs checked, 0 of them with an unknown sample after their domain's reset, and the
planted unknown on phy_mdc fails, as it must.

## fcd7e5d and f4499f2

`make fourstate` on the design files of fcd7e5d stopped at the build: Icarus 13.0
refused the capture release's loop that joins the two halves of `valid`
(`capture_release.sv:359: A reference to a net or variable ('k') is not allowed in a
constant expression`, then an internal assertion). f4499f2 writes that join per channel
in a generate loop. On its design files 21 control outputs were checked, none with an
unknown sample after its domain's reset, and the planted unknown on phy_mdc fails, as
it must.

## 5d7b5da, from a clean clone

`make fourstate`, in the simulation group of `make full` in a clean clone of 5d7b5da:
Icarus builds the design files, 21 control outputs are checked with no unknown sample
after their domain's reset, and the planted unknown on phy_mdc fails, as it must.

## fd7e18d

`make fourstate` on fd7e18d: Icarus builds the design files, 21 control outputs are
checked with no unknown sample after their domain's reset, and the planted unknown on
phy_mdc fails, as it must.

## 6345327

`make fourstate` on 6345327: 21 control outputs checked with no unknown sample after
their domain's reset, and the planted unknown on phy_mdc fails, as it must.

## Power-up values, 12d2aee and e233f32

Icarus 13.0 refused the design of 3fc671a at elaboration, at three states of the detector's
measurement and finishing step assigned from a conditional:

```
rtl/detector/detector_measure.sv:416: error: This assignment requires an explicit cast.
rtl/detector/detector_measure.sv:475: error: This assignment requires an explicit cast.
rtl/detector/detector_finish.sv:462: error: This assignment requires an explicit cast.
```

882b0de casts the three conditionals to the enum. Yosys (`read_slang`, `proc`,
`opt_clean`, source attributes removed) writes the same RTLIL for both versions of both
modules, apart from the file name of the module.

The reset synchronizer declared its chain without a value. Every domain's reset input is
low from power-up and is released by the lock that starts its clock, so no clock edge or
negative edge clears a chain that starts unknown, and the testbench forced the ten domain
chains to 0 at time zero to stand in for configuration. 12d2aee declares the chain at 0
and gives every other synchronizer, the pointers and flags of each dual-clock FIFO, the
register bridge sequences, the capture copy of the TRIM offsets and the selection,
predict and kept tables their configuration values. e233f32 takes the forces out of the
testbench. The same testbench without the forces, on 882b0de and on e233f32, gave the
results below (each build and run about two minutes).

```
882b0de
mem               never
phy_mdc                          ctrl            832.0      9916     9916            842.0
prog_n, led                      ctrl            832.0      9916     9916            842.0
fourstate: FAIL, 21 problems

e233f32
mem             42047.5
phy_mdc                          ctrl            832.0      9916        0             -0.0
prog_n, led                      ctrl            832.0      9916        0             -0.0
fourstate: PASS
fourstate: the planted unknown on phy_mdc fails, as it must
```

| Check, no forces | 882b0de | e233f32 |
|---|---|---|
| Domains out of reset | 6 of 10 (mem, chan, dsp and rx never) | 10 of 10 by 42.1 us |
| Control outputs checked | 9 of 21 | 21 of 21 |
| Control outputs with an unknown sample | 5 (every ctrl output but phy_reset_n, from 842.0 ns) | 0 |
| Planted unknown on phy_mdc | caught | caught |

Every new initial value equals the flip-flop's reset value. The legalization in
`flow/synth.ys` stops synthesis on a flip-flop with an asynchronous reset whose initial
value differs (checked on a two-flop example: `cannot be legalized: unsupported initial
value and async reset value combination`), so the REGSET that `flow/ff_map.py` takes
from the reset value is also the initial value. In the netlist of `make synth` on
12d2aee the chains of sync_bit with reset value 1 are TRELLIS_FF with REGSET SET, and the
reset chains and the other synchronizers have REGSET RESET. Before memory mapping, the
selection tables (64 x 8) and the predict and kept tables (512 x 32) carry an initial
value of all zeros, where 3fc671a left it undefined. In the mapped netlist table0 and
table1 are 16 TRELLIS_DPR16X4 each and table_ram and kept_ram one DP16KD each, and every
INITVAL of these cells is zero.

| Cell | 3fc671a | 12d2aee |
|---|---|---|
| LUT4 | 41,423 | 41,480 |
| CCU2C | 10,214 | 10,220 |
| TRELLIS_FF | 59,118 | 59,118 |
| DP16KD | 185 | 185 |
| TRELLIS_DPR16X4 | 1,029 | 1,029 |
| MULT18X18D | 119 | 119 |

The 57 LUT4 and 6 CCU2C more were not traced. The four-state run does not read the
tables themselves, and registers that launch a crossing outside the common modules
(status flags of the units) still start unknown in it, as every register without a
declared value does.
