# ============================================================================
# synth.ys : whole-design synthesis for the LFE5U-85F
# ============================================================================

read_slang --keep-hierarchy -F sources.f --top olr_top
synth_ecp5 -nowidelut -top olr_top -run begin:map_ffs

# Flip-flops with an active-low reset take it into the slice's LSR inverter
# (ff_map.v, written by flow/ff_map.py), so a reset net reaches the flip-flops
# without a LUT between. The legalization is the one of synth_ecp5 with both
# reset polarities allowed, except that a synchronous reset is made from logic
# in front of D instead of the slice's LSR. Each synchronous reset net made a
# control set of its own (159 sets, 131 of them with 8 flip-flops or fewer, in
# the netlist of 33ec7f1); a tile's flip-flops share one LSR net, and the
# placer's legalisers found no room for flip-flops of such sets (runs/top-pnr,
# run 22).
opt_clean
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_???_ r -cell $_DFFE_??_ 01 -cell $_DFFE_????_ r -cell $_DLATCH_?_ x
techmap -map ff_map.v
synth_ecp5 -nowidelut -top olr_top -run map_ffs: -json olr_top.json
tee -o utilization.txt stat
