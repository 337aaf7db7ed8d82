# ============================================================================
# spec_tests.mk : datasheet testbenches of the channelizer and lanes
# ============================================================================

SPEC_BUILD := $(BUILD)/spec_tests

# ----------------------------------------------------------------------------
# Channelizer
# ----------------------------------------------------------------------------
SPEC_CHAN_RTL   := rtl/common/olr_pkg.sv rtl/common/register_copy.sv rtl/channelizer/chan_tables_pkg.sv \
                   rtl/channelizer/chan_mult.sv rtl/channelizer/chan_pipe.sv \
                   rtl/channelizer/chan_cmult.sv rtl/channelizer/chan_butterfly.sv \
                   rtl/channelizer/chan_split.sv rtl/channelizer/channelizer.sv
SPEC_CHAN_TB    := tb/spec_channelizer/tb_spec_channelizer.sv
SPEC_CHAN_PY    := tb/spec_channelizer/chan_spec.py
SPEC_CHAN_SIM   := $(SPEC_BUILD)/channelizer/Vtb_spec_channelizer
SPEC_CHAN_CASES := tones sweep control

TESTS += test-spec-channelizer

.PHONY: test-spec-channelizer test-spec-lanes

$(SPEC_CHAN_SIM): $(SPEC_CHAN_RTL) tb/ecp5/MULT18X18D.v $(SPEC_CHAN_TB)
	@mkdir -p $(dir $@)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --Mdir $(dir $@)obj -o $(abspath $@) --top-module tb_spec_channelizer \
	    tb/ecp5/MULT18X18D.v $(SPEC_CHAN_RTL) $(SPEC_CHAN_TB) > $(dir $@)build.log 2>&1 \
	    || { tail -20 $(dir $@)build.log; exit 1; }

# Every case runs and reports before the result is decided. The tones case is
# checked once more against a latency one cycle off, which must fail.
test-spec-channelizer: $(SPEC_CHAN_SIM)
	@status=0; for c in $(SPEC_CHAN_CASES); do \
	  out=$(SPEC_BUILD)/channelizer/$$c; \
	  $(PYTHON) $(SPEC_CHAN_PY) stimulus $$c $$out || exit 1; \
	  $(SPEC_CHAN_SIM) +stimulus=$$out/stimulus.txt +output=$$out/output.txt > $$out/sim.log 2>&1 \
	    || { tail -5 $$out/sim.log; status=1; continue; }; \
	  $(PYTHON) $(SPEC_CHAN_PY) check $$c $$out > $$out/check.log 2>&1 || status=1; \
	  grep -E "FAIL|^case" $$out/check.log; \
	done; \
	if $(PYTHON) $(SPEC_CHAN_PY) check tones $(SPEC_BUILD)/channelizer/tones --corrupt \
	     > $(SPEC_BUILD)/channelizer/corrupt.log 2>&1; then \
	  echo "corrupted latency passed the channelizer checks"; status=1; \
	else echo "corrupted latency caught"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Selector, dechirp lanes and predict scheduler
# ----------------------------------------------------------------------------
SPEC_LANES_RTL  := rtl/common/olr_pkg.sv rtl/lane/lane_pkg.sv rtl/common/sync_bit.sv \
                   rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/cdc_fifo.sv \
                   rtl/lane/lane_multiplier.sv rtl/lane/lane_nco_table.sv \
                   rtl/lane/dechirp_lane.sv rtl/lane/lane_selector.sv rtl/lane/lane_control.sv \
                   rtl/lane/predict_scheduler.sv rtl/lane/subband_lanes.sv
SPEC_LANES_TB   := tb/spec_lanes/tb_spec_lanes.sv
SPEC_LANES_PY   := tb/spec_lanes/lanes_spec.py
SPEC_LANES_DIR  := $(SPEC_BUILD)/lanes
SPEC_LANES_SIM  := $(SPEC_LANES_DIR)/Vtb_spec_lanes
SPEC_LANES_SPS  := 32000

TESTS += test-spec-lanes

$(SPEC_LANES_SIM): $(SPEC_LANES_RTL) tb/ecp5/MULT18X18D.v $(SPEC_LANES_TB)
	@mkdir -p $(dir $@)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign 0 --x-initial 0 \
	    --Mdir $(dir $@)obj -o $(abspath $@) --top-module tb_spec_lanes \
	    -GSAMPLES_PER_SECOND=$(SPEC_LANES_SPS) tb/ecp5/MULT18X18D.v $(SPEC_LANES_RTL) \
	    $(SPEC_LANES_TB) > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

# The race case takes the staging time that the arm case measures. The main
# case is checked once more against predicts half a cycle off, which must fail.
test-spec-lanes: $(SPEC_LANES_SIM)
	@status=0; for c in early main arm race resets; do \
	  out=$(SPEC_LANES_DIR)/$$c; extra=""; log_mix=1; \
	  if [ $$c = race ]; then extra="--staging $(SPEC_LANES_DIR)/arm/staging.txt"; log_mix=0; fi; \
	  $(PYTHON) $(SPEC_LANES_PY) commands $$c $$out --samples-per-second $(SPEC_LANES_SPS) $$extra \
	    || { status=1; continue; }; \
	  $(SPEC_LANES_SIM) $$(cat $$out/plusargs.txt) +mix_log=$$log_mix +commands=$$out/commands.txt +log=$$out/log.txt \
	    > $$out/sim.log 2>&1 || { tail -5 $$out/sim.log; status=1; continue; }; \
	  $(PYTHON) $(SPEC_LANES_PY) check $$c $$out --samples-per-second $(SPEC_LANES_SPS) $$extra \
	    > $$out/check.log 2>&1 || status=1; \
	  grep -E "FAIL|^case .*:|Error" $$out/check.log; \
	done; \
	if $(PYTHON) $(SPEC_LANES_PY) check main $(SPEC_LANES_DIR)/main --corrupt \
	     --samples-per-second $(SPEC_LANES_SPS) > $(SPEC_LANES_DIR)/corrupt.log 2>&1; then \
	  echo "corrupted predicts passed the lane checks"; status=1; \
	else echo "corrupted predicts caught"; fi; \
	exit $$status
