# ============================================================================
# synth.ys : whole-design synthesis for the LFE5U-85F
# ============================================================================

read_slang --keep-hierarchy -F sources.f --top olr_top
synth_ecp5 -nowidelut -top olr_top -run begin:map_ffs

# Flip-flops with an active-low reset take it into the slice's LSR inverter
# (ff_map.v, written by flow/ff_map.py), so a reset net reaches the flip-flops
# without a LUT between. The legalization is the one of synth_ecp5 with both
# reset polarities allowed.
opt_clean
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_???_ r -cell $_SDFF_???_ r -cell $_DFFE_??_ 01 -cell $_DFFE_????_ r -cell $_SDFFE_????_ r -cell $_DLATCH_?_ x
techmap -map ff_map.v
synth_ecp5 -nowidelut -top olr_top -run map_ffs: -json olr_top.json
tee -o utilization.txt stat
