# ============================================================================
# gate.ys : simulation-size netlist for the gate-level smoke test
# ============================================================================

read_slang -F ../../synth/sources.f --top olr_top -G SAMPLES_PER_SECOND=320000 -G FFT_LOG2_MAX=8
synth_ecp5 -nowidelut -top olr_top -run begin:map_ffs

# The flip-flop mapping of the whole-design flow (flow/synth.ys)
opt_clean
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_???_ r -cell $_DFFE_??_ 01 -cell $_DFFE_????_ r -cell $_DLATCH_?_ x
techmap -map ../../synth/ff_map.v
synth_ecp5 -nowidelut -top olr_top -run map_ffs:
tee -o utilization.txt stat

# Verilator refuses the tristate test inside the Yosys I/O cell model, so each
# I/O cell is written out as its buffer logic instead
techmap -map trellis_io.v
opt_clean
write_verilog -noattr olr_top_gate.v
