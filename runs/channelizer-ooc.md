# channelizer-ooc: out-of-context timing of one channelizer

One `channelizer` instance was synthesized alone with `read_slang` and `synth_ecp5
-nowidelut` and placed and routed out of context by nextpnr-ecp5 for the LFE5U-85F,
CABGA554, grade 7, static placer, with `clk` constrained to 133 MHz (the 100 MHz chan
clock plus a third). Command: `make ooc-channelizer` (seed 1, `CHAN_SEED` for others).

## Runs

The first netlist did not route. nextpnr stopped with `Warning: Failed to find a route for
arc 640 of net $PACKER_GND_NET`. The multiplier wrapper tied the cascade inputs SRIA and
SRIB of every MULT18X18D to zero, and those pins have no path from the fabric. They, and
the unused C inputs, are now left open.

The second run routed at 122.59 MHz. The worst path ran from the split-stage twiddle
table, which Yosys had placed in a DP16KD, straight into a multiplier input:

    clk-to-q  5.05  5.05 Source split.twiddle_DP16KD_DOB9.DOB0
    routing   3.05  8.09 Net split.twiddle[18] (62,82) -> (78,58)

Inferred block RAM is always used without its output register, so its clock-to-output
delay is 5.05 ns, and the DSP row is 24 rows from the EBR row. Every table read now goes
into a fabric register first, and each table is addressed one element earlier to keep
the alignment.

The third run reached 127.00 MHz. The worst path was the -j rotation of the BF2II stage
after the first butterfly: the negation of the real part was one carry chain and the
butterfly subtraction a second, in series, ending at the LUT RAM write data (7.87 ns).
The stage now routes the swapped parts into the adders and swaps the two adder results,
so only one carry chain lies between registers.

The fourth run met the target with 22 MHz to spare. The worst path is now a DP16KD read
into its fabric register (5.05 ns of the 6.43 ns are the block RAM itself), which is the
limit of an inferred block RAM on this grade.

    Info: Max frequency for clock 'clk': 155.40 MHz (PASS at 133.01 MHz)
    clk-to-q  5.05  5.05 Source split.twiddle_read_DP16KD_DOB9.DOB5
    setup     0.00  6.43 Source split.twiddle_TRELLIS_FF_Q_23.M

| Run | Change                                       | fmax (MHz)   | Worst path                            |
|-----|----------------------------------------------|--------------|---------------------------------------|
| 1   | first netlist                                | did not route| ground net to SRIA/SRIB               |
| 2   | cascade inputs open                          | 122.59       | EBR twiddle to DSP input, 8.16 ns     |
| 3   | table reads registered in fabric             | 127.00       | negate then subtract into LUT RAM     |
| 4   | one carry chain in the -j butterfly          | 155.40       | EBR read to fabric register, 6.43 ns  |
| 5   | tables as case functions                     | 157.53       | stage 2 feedback write, 6.35 ns       |

The same netlist of run 4 was then routed with seeds 2, 3 and 4 to see the spread. All
passed, at 150.01, 148.37 and 147.69 MHz.

Run 5 followed a change for Icarus, which takes no unpacked array parameter: the
coefficient and twiddle tables became case functions in the generated package. Yosys
still maps them to the same block RAMs, and the netlist changed only slightly. Run 5 is
the current figure. Its worst path, at every seed, is the feedback write of the second
butterfly: from the stage 1 output or the butterfly select, through one carry chain and
the result swap, to the LUT RAM write data, with about two thirds of it in routing.

    Info: Max frequency for clock 'clk': 157.53 MHz (PASS at 133.01 MHz)
    clk-to-q  0.46  0.46 Source stage1.out_im_TRELLIS_FF_Q.Q
    setup     0.00  6.35 Source stage2.g_memory.memory.0.3$DPRAM_COMB3.WD
    2.28 ns logic, 4.07 ns routing

| Seed | Run 4 fmax (MHz) | Run 5 fmax (MHz) | Run 5 worst path                        |
|------|------------------|------------------|-----------------------------------------|
| 1    | 155.40           | 157.53           | stage 1 output to stage 2 LUT RAM write |
| 2    | 150.01           | 151.56           | stage 1 index to stage 2 LUT RAM write  |
| 3    | 148.37           | 154.01           | stage 2 select to stage 2 LUT RAM write |
| 4    | 147.69           | 152.53           | stage 2 select to stage 2 LUT RAM write |

## Resources

The resources of run 5, from the nextpnr report and the Yosys statistics, are below.

| Resource                  | Used  | Budget per instance |
|---------------------------|-------|---------------------|
| TRELLIS_COMB (LUT4 sites) | 2,833 | about 5,000         |
| TRELLIS_FF                | 2,431 |                     |
| TRELLIS_RAMW              | 40    |                     |
| DP16KD                    | 10    | 10                  |
| MULT18X18D                | 20    | 16 to 20            |

Yosys counts 925 LUT4, 697 CCU2C and 40 TRELLIS_DPR16X4 (2,399 LUT4 equivalents).

## Not checked

The run is out of context, so the routes from the capture units and to the selector,
the placement of four instances in the DSP rows 10 and 34, and the EBR row distance that
the full device imposes are not covered. The nextpnr log of this mode gives no hold
figures, so hold is not checked here.
No run was made with region constraints.

## Run 6: output frames opened by a delayed frame start

The output fields (`stb`, `subband`, `frame`, `epoch`) were taken from the FFT index and
from frame histories shifted at every frame start. A realignment shifted the histories
once more while earlier frames were still in the pipeline, so a label was skipped and a
frame in flight ran on with a wrong subband index. The frame start now travels to the
output on a 164-stage shift register (start and epoch bits, no reset, masked by a fill
count after a reset), and an output counter opens each frame from it. The frame number
histories and the index pipe to the output were removed. The realignment window and the
four-frame validity rule are unchanged.

    Info: Max frequency for clock 'clk': 153.92 MHz (PASS at 133.01 MHz)
    clk-to-q  5.05  5.05 Source split.twiddle_read_DP16KD_DOB9.DOB1
    routing   1.45  6.50 Net split.twiddle_read[19] (69,82) -> (69,69)

| Seed | Run 5 fmax (MHz) | Run 6 fmax (MHz) | Run 6 worst path                        |
|------|------------------|------------------|-----------------------------------------|
| 1    | 157.53           | 153.92           | split twiddle DP16KD read to fabric FF  |
| 2    | 151.56           | 154.73           | stage 1 output to stage 2 feedback      |
| 3    | 154.01           | 154.18           | stage 1 output to stage 2 feedback      |
| 4    | 152.53           | 149.14           | stage 1 index to stage 2 feedback       |

| Resource     | Run 5 | Run 6 |
|--------------|-------|-------|
| TRELLIS_COMB | 2,833 | 2,867 |
| TRELLIS_FF   | 2,431 | 2,650 |
| TRELLIS_RAMW | 40    | 40    |
| DP16KD       | 10    | 10    |
| MULT18X18D   | 20    | 20    |

Seed 1 from `make ooc-channelizer`; seeds 2 to 4 route the same netlist with
`nextpnr-ecp5 ... --seed N`. All four meet 133 MHz. Hold was not reported, and four
instances together were not placed.

## Run 7: frame and epoch flags kept by each channelizer

The frame start and epoch flags of the channelizer input are equal for the four
converters, so synthesis merged the four channelizers' input flops into one. In run 24 of
the whole device (seed 4) that one flop drove a channelizer on the far side of the die,
and its path ran 5.98 ns of route into the frame position and the sample memory (9.31
ns). From fcd7e5d each channelizer keeps its own copy in a kept hierarchy
(`register_copy`). `make ooc-channelizer` on fcd7e5d, seed 1: 152.77 MHz against 133,
met, with 2,867 TRELLIS_COMB, 2,650 TRELLIS_FF, 10 DP16KD and 20 MULT18X18D, as in
run 6. The merge shows only with the four instances together, which this target does
not place.
