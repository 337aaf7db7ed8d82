#!/usr/bin/env python3
# ============================================================================
# ff_map.py : writes the techmap of flip-flops with an active-low reset
# ============================================================================
# synth_ecp5 legalizes every reset to active high and puts one LUT inverter
# between each active-low reset net and its flip-flops, so a domain reset
# leaves its synchronizer through a LUT. The cells written here take the
# active-low reset into the slice's LSR inverter instead (LSRMUX = INV), so a
# reset on a primary clock net reaches the LSR inputs directly. flow/synth.ys
# and the gate-level netlist map them between the coarse and flip-flop steps
# of synth_ecp5. The output goes to the build folder and is not committed.
import sys

HEADER = """// ff_map.v : written by flow/ff_map.py, do not edit
// Flip-flops with an active-low reset as TRELLIS_FF with LSRMUX = INV
"""


def cells():
    for sync in (False, True):
        for enable in ("", "P", "N"):
            for clock in ("P", "N"):
                for value in ("0", "1"):
                    kind = ("$_SDFF" if sync else "$_DFF") + ("E" if enable else "")
                    name = f"\\{kind}_{clock}N{value}{enable}_"
                    ports = "input D, C, " + ("E, " if enable else "") + "R, output Q"
                    params = ", ".join([
                        '.GSR("AUTO")',
                        '.CEMUX("%s")' % {"": "1", "P": "CE", "N": "INV"}[enable],
                        '.CLKMUX("%s")' % ("CLK" if clock == "P" else "INV"),
                        '.LSRMUX("INV")',
                        '.REGSET("%s")' % ("RESET" if value == "0" else "SET"),
                        '.SRMODE("%s")' % ("LSR_OVER_CE" if sync else "ASYNC"),
                    ])
                    pins = ".CLK(C), " + (".CE(E), " if enable else "") + ".LSR(R), .DI(D), .Q(Q)"
                    yield (f"module {name} ({ports});\n"
                           f"  TRELLIS_FF #({params})\n"
                           f"    _TECHMAP_REPLACE_ ({pins});\n"
                           f"  wire _TECHMAP_REMOVEINIT_Q_ = 1'b1;\n"
                           f"endmodule\n")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ff_map.py OUTPUT.v")
    with open(sys.argv[1], "w") as out:
        out.write(HEADER)
        for cell in cells():
            out.write("\n" + cell)


if __name__ == "__main__":
    main()
