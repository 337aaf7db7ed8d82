# ============================================================================
# lanes.mk : subband selector, dechirp lanes and predict scheduler
# ============================================================================

LANES_BUILD  := $(BUILD)/lanes
LANES_RTL    := rtl/common/olr_pkg.sv rtl/lane/lane_pkg.sv rtl/common/sync_bit.sv \
                rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/cdc_fifo.sv \
                rtl/lane/lane_multiplier.sv rtl/lane/lane_nco_table.sv rtl/lane/dechirp_lane.sv \
                rtl/lane/lane_selector.sv rtl/lane/lane_control.sv rtl/lane/predict_scheduler.sv \
                rtl/lane/subband_lanes.sv
LANES_MODELS := tb/ecp5/MULT18X18D.v
LANES_CASES  := $(wildcard tests/cases/lanes/*.case)

.PHONY: test-lanes lint-lanes model-lanes sim-lanes ooc-lanes

test-lanes: lint-lanes model-lanes sim-lanes

lint-lanes:
	verilator --lint-only -Wall flow/lint.vlt $(LANES_MODELS) $(LANES_RTL) --top-module subband_lanes

model-lanes:
	cd model && $(PYTHON) -m pytest -q tests/test_lanes.py

$(LANES_BUILD)/sim/Vtb_lanes: $(LANES_RTL) $(LANES_MODELS) tb/lane/tb_lanes.sv
	@mkdir -p $(LANES_BUILD)/sim
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign 0 --x-initial 0 \
	    -Mdir $(LANES_BUILD)/sim/obj -o ../Vtb_lanes --top-module tb_lanes \
	    $(LANES_MODELS) $(LANES_RTL) tb/lane/tb_lanes.sv > $(LANES_BUILD)/sim/build.log

sim-lanes: $(LANES_BUILD)/sim/Vtb_lanes
	@set -e; for case in $(LANES_CASES); do \
	  name=$$(basename $$case .case); out=$(LANES_BUILD)/sim/$$name; \
	  $(PYTHON) tb/lane/run_case.py commands $$case --out $$out; \
	  $(LANES_BUILD)/sim/Vtb_lanes +commands=$$out/commands.txt +out=$$out > $$out/sim.log; \
	  $(PYTHON) tb/lane/run_case.py check $$case --out $$out; \
	done

TESTS += test-lanes

# ----------------------------------------------------------------------------
# Out-of-context timing: one dechirp lane at 100 MHz, the selector at 133 MHz,
# the scheduler at 67 MHz
# ----------------------------------------------------------------------------
LANES_OOC_SEED ?= 1
LANES_PRIMS    := --blackboxed-module MULT18X18D $(LANES_MODELS)

$(LANES_BUILD)/ooc/dechirp_lane.json: $(LANES_RTL) mk/lanes.mk
	@mkdir -p $(dir $@)
	yosys -q -l $(LANES_BUILD)/ooc/dechirp_lane_synth.log -p "read_slang $(LANES_PRIMS) \
	    rtl/common/olr_pkg.sv rtl/lane/lane_pkg.sv rtl/lane/lane_multiplier.sv \
	    rtl/lane/lane_nco_table.sv rtl/lane/dechirp_lane.sv --top dechirp_lane ; \
	    synth_ecp5 -nowidelut -top dechirp_lane -json $@ ; tee -o $(LANES_BUILD)/ooc/dechirp_lane_stat.txt stat"

$(LANES_BUILD)/ooc/lane_selector.json: $(LANES_RTL) mk/lanes.mk
	@mkdir -p $(dir $@)
	yosys -q -l $(LANES_BUILD)/ooc/lane_selector_synth.log -p "read_slang \
	    rtl/common/olr_pkg.sv rtl/lane/lane_selector.sv --top lane_selector ; \
	    synth_ecp5 -nowidelut -top lane_selector -json $@ ; tee -o $(LANES_BUILD)/ooc/lane_selector_stat.txt stat"

$(LANES_BUILD)/ooc/predict_scheduler.json: $(LANES_RTL) mk/lanes.mk
	@mkdir -p $(dir $@)
	yosys -q -l $(LANES_BUILD)/ooc/predict_scheduler_synth.log -p "read_slang \
	    rtl/common/olr_pkg.sv rtl/lane/predict_scheduler.sv --top predict_scheduler ; \
	    synth_ecp5 -nowidelut -top predict_scheduler -json $@ ; tee -o $(LANES_BUILD)/ooc/predict_scheduler_stat.txt stat"

$(LANES_BUILD)/ooc/%-seed$(LANES_OOC_SEED).json: $(LANES_BUILD)/ooc/%.json
	@echo 'ctx.addClock("clk", $(if $(findstring selector,$*),133,$(if $(findstring scheduler,$*),67,100)))' \
	    > $(LANES_BUILD)/ooc/$*_clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --out-of-context --placer static \
	    --pre-pack $(LANES_BUILD)/ooc/$*_clocks.py --report $@ --seed $(LANES_OOC_SEED) \
	    --log $(LANES_BUILD)/ooc/$*-seed$(LANES_OOC_SEED).log

ooc-lanes:
	$(MAKE) -j3 $(LANES_BUILD)/ooc/dechirp_lane-seed$(LANES_OOC_SEED).json \
	    $(LANES_BUILD)/ooc/lane_selector-seed$(LANES_OOC_SEED).json \
	    $(LANES_BUILD)/ooc/predict_scheduler-seed$(LANES_OOC_SEED).json
	$(PYTHON) tb/lane/ooc_summary.py $(LANES_BUILD)/ooc/dechirp_lane-seed$(LANES_OOC_SEED).json 100 \
	    $(LANES_BUILD)/ooc/lane_selector-seed$(LANES_OOC_SEED).json 133 \
	    $(LANES_BUILD)/ooc/predict_scheduler-seed$(LANES_OOC_SEED).json 67
