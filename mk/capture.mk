# ============================================================================
# capture.mk : capture unit lint, tests and out-of-context timing
# ============================================================================

CAPTURE_BUILD   := $(BUILD)/capture
CAPTURE_RTL     := rtl/common/olr_pkg.sv rtl/capture/capture_pkg.sv \
                   rtl/common/cdc_fifo.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
                   rtl/capture/capture_lane.sv rtl/common/register_copy.sv rtl/capture/capture_release.sv \
                   rtl/capture/capture_train.sv rtl/capture/capture_core.sv \
                   rtl/capture/capture_io.sv rtl/capture/capture_unit.sv
CAPTURE_MODELS  := $(wildcard tb/ecp5/*.v)
CAPTURE_TB      := tb/capture/converter_source.sv tb/capture/capture_tb.sv
CAPTURE_CASES   := basic dr1_phases pps_width dr1_parity dr2_offset dead jitter align_change registers resets config_resets training
CAPTURE_SECONDS ?= 10
CAPTURE_TB_BIN  := $(CAPTURE_BUILD)/tb_obj/capture_tb

.PHONY: test-capture capture-lint capture-model-tests capture-primitives capture-sim capture-io-check-all \
        capture-selfcheck capture-long ooc-capture capture-io-check

TESTS += test-capture

test-capture: capture-lint capture-model-tests capture-primitives capture-sim capture-selfcheck

# ----------------------------------------------------------------------------
# Lint and model
# ----------------------------------------------------------------------------
capture-lint:
	verilator --lint-only -Wall --timing flow/lint.vlt $(CAPTURE_MODELS) $(CAPTURE_RTL) \
	    --top-module capture_unit

capture-model-tests:
	cd model && $(PYTHON) -m pytest -q tests/test_capture.py

# ----------------------------------------------------------------------------
# Primitive models, in both simulators
# ----------------------------------------------------------------------------
capture-primitives:
	@mkdir -p $(CAPTURE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ecp5_models_tb \
	    $(CAPTURE_MODELS) tb/capture/ecp5_models_tb.sv --Mdir $(CAPTURE_BUILD)/models_obj -o models_tb
	$(CAPTURE_BUILD)/models_obj/models_tb | tee $(CAPTURE_BUILD)/models_verilator.log
	grep -q "^PASS ecp5_models_tb" $(CAPTURE_BUILD)/models_verilator.log
	iverilog -g2012 -o $(CAPTURE_BUILD)/models_icarus -s ecp5_models_tb $(CAPTURE_MODELS) tb/capture/ecp5_models_tb.sv
	vvp -n $(CAPTURE_BUILD)/models_icarus | tee $(CAPTURE_BUILD)/models_icarus.log
	grep -q "^PASS ecp5_models_tb" $(CAPTURE_BUILD)/models_icarus.log

# ----------------------------------------------------------------------------
# Unit testbench
# ----------------------------------------------------------------------------
$(CAPTURE_TB_BIN): $(CAPTURE_RTL) $(CAPTURE_MODELS) $(CAPTURE_TB)
	@mkdir -p $(CAPTURE_BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module capture_tb \
	    flow/lint.vlt $(CAPTURE_MODELS) $(CAPTURE_RTL) $(CAPTURE_TB) \
	    --Mdir $(CAPTURE_BUILD)/tb_obj -o capture_tb

capture-sim: $(CAPTURE_TB_BIN)
	@rm -f $(CAPTURE_BUILD)/*.align
	@status=0; for c in $(CAPTURE_CASES); do \
	  $(CAPTURE_TB_BIN) +case=$$c +log=$(CAPTURE_BUILD)/$$c.align > $(CAPTURE_BUILD)/$$c.log 2>&1; \
	  if grep -q "^PASS capture_tb $$c" $(CAPTURE_BUILD)/$$c.log; then echo "capture $$c: pass"; \
	  else echo "capture $$c: FAIL"; tail -20 $(CAPTURE_BUILD)/$$c.log; status=1; fi; \
	done; exit $$status
	$(CAPTURE_TB_BIN) +case=dr2_edges +seconds=$(CAPTURE_SECONDS) > $(CAPTURE_BUILD)/dr2_edges.log 2>&1; \
	  grep "capk edge\|chan cycles" $(CAPTURE_BUILD)/dr2_edges.log; \
	  grep -q "^PASS capture_tb dr2_edges" $(CAPTURE_BUILD)/dr2_edges.log
	cd model && $(PYTHON) -m olr.capture $(addprefix $(CURDIR)/$(CAPTURE_BUILD)/,$(addsuffix .align,$(CAPTURE_CASES)))

# The checks must fail on a wrong expectation, a corrupted log, a wrong eye
# centre and a wrong period
capture-selfcheck: $(CAPTURE_TB_BIN) capture-sim
	! $(CAPTURE_TB_BIN) +case=basic +bad_expectation | grep -q "^PASS"
	sed 's/^align 0 \([0-9]*\) \([0-9]*\)/align 0 \1 1\2/' $(CAPTURE_BUILD)/basic.align > $(CAPTURE_BUILD)/corrupt.align
	! (cd model && $(PYTHON) -m olr.capture $(CURDIR)/$(CAPTURE_BUILD)/corrupt.align)
	sed 's/^train 0 \([0-9.]*\) \([0-9.]*\) \([0-9]*\)/train 0 \1 \2 2\3/' $(CAPTURE_BUILD)/training.align \
	    > $(CAPTURE_BUILD)/corrupt_train.align
	! (cd model && $(PYTHON) -m olr.capture $(CURDIR)/$(CAPTURE_BUILD)/corrupt_train.align)
	! $(CAPTURE_BUILD)/models_obj/models_tb +bad_expectation | grep -q "^PASS"
	@echo "capture selfcheck: every check failed on its bad input"

# DR-2 run of 10^6 chan cycles with the capture clocks on the chan edges, outside CI
capture-long: $(CAPTURE_TB_BIN)
	$(CAPTURE_TB_BIN) +case=dr2_edges +seconds=261 | tee $(CAPTURE_BUILD)/dr2_edges_long.log
	grep -q "^PASS capture_tb dr2_edges" $(CAPTURE_BUILD)/dr2_edges_long.log

# ----------------------------------------------------------------------------
# Out-of-context timing of the logic behind the I/O primitives
# ----------------------------------------------------------------------------
CAPTURE_OOC       := $(CAPTURE_BUILD)/ooc
CAPTURE_OOC_RTL   := $(filter-out rtl/capture/capture_io.sv rtl/capture/capture_unit.sv,$(CAPTURE_RTL))
CAPTURE_OOC_SEEDS ?= 1 2 3 4

$(CAPTURE_OOC)/capture_core.json: $(CAPTURE_OOC_RTL)
	@mkdir -p $(CAPTURE_OOC)
	yosys -q -l $(CAPTURE_OOC)/synth.log -p "read_slang $(CAPTURE_OOC_RTL) --top capture_core ; \
	    synth_ecp5 -nowidelut -top capture_core -json $@.tmp ; \
	    tee -o $(CAPTURE_OOC)/utilization.txt stat"
	mv $@.tmp $@

# seeds side by side, each must route and meet every clock
ooc-capture: $(CAPTURE_OOC)/capture_core.json
	printf 'for k in range(4):\n    ctx.addClock("cap_clk[%%d]" %% k, 133)\nctx.addClock("chan_clk", 133)\nctx.addClock("ctrl_clk", 67)\n' \
	    > $(CAPTURE_OOC)/clocks.py
	@for s in $(CAPTURE_OOC_SEEDS); do \
	  rm -f $(CAPTURE_OOC)/rc-seed$$s; \
	  ( nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(CAPTURE_OOC)/capture_core.json \
	      --out-of-context --placer static --pre-pack $(CAPTURE_OOC)/clocks.py \
	      --report $(CAPTURE_OOC)/report-seed$$s.json --seed $$s > $(CAPTURE_OOC)/pnr-seed$$s.log 2>&1; \
	    echo $$? > $(CAPTURE_OOC)/rc-seed$$s ) & \
	done; wait
	@status=0; for s in $(CAPTURE_OOC_SEEDS); do \
	  grep "Max frequency" $(CAPTURE_OOC)/pnr-seed$$s.log | tail -6 > $(CAPTURE_OOC)/fmax-seed$$s.txt; \
	  echo "seed $$s:"; cat $(CAPTURE_OOC)/fmax-seed$$s.txt; \
	  if [ "$$(cat $(CAPTURE_OOC)/rc-seed$$s 2>/dev/null)" != 0 ]; then echo "seed $$s: nextpnr failed"; status=1; fi; \
	  if [ "$$(grep -c 'PASS at' $(CAPTURE_OOC)/fmax-seed$$s.txt)" != 6 ]; then \
	    echo "seed $$s: not every clock met"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Converter 0 primitives on their real balls
# ----------------------------------------------------------------------------
CAPTURE_IO := $(CAPTURE_BUILD)/io_check

capture-io-check:
	@mkdir -p $(CAPTURE_IO)
	yosys -q -l $(CAPTURE_IO)/synth.log -p "read_slang $(addprefix --blackboxed-module ,$(basename $(notdir $(CAPTURE_MODELS)))) \
	    $(CAPTURE_MODELS) rtl/capture/capture_io.sv tb/capture/io_check.sv --top io_check ; \
	    synth_ecp5 -nowidelut -top io_check -json $(CAPTURE_IO)/io_check.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(CAPTURE_IO)/io_check.json \
	    --lpf tb/capture/io_check.lpf --textcfg $(CAPTURE_IO)/io_check.config \
	    --report $(CAPTURE_IO)/report.json --seed 1 > $(CAPTURE_IO)/pnr.log 2>&1 \
	    || (grep -i "error" $(CAPTURE_IO)/pnr.log; exit 1)
	grep -i "Max frequency\|warning" $(CAPTURE_IO)/pnr.log
	ecppack --input $(CAPTURE_IO)/io_check.config --bit $(CAPTURE_IO)/io_check.bit

# the whole unit, four converters, on the balls of the pin plan
CAPTURE_IO_ALL := $(CAPTURE_BUILD)/io_check_all

capture-io-check-all:
	@mkdir -p $(CAPTURE_IO_ALL)
	yosys -q -l $(CAPTURE_IO_ALL)/synth.log -p "read_slang $(addprefix --blackboxed-module ,$(basename $(notdir $(CAPTURE_MODELS)))) \
	    $(CAPTURE_MODELS) $(CAPTURE_RTL) tb/capture/io_check_all.sv --top io_check_all ; \
	    synth_ecp5 -nowidelut -top io_check_all -json $(CAPTURE_IO_ALL)/io_check_all.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(CAPTURE_IO_ALL)/io_check_all.json \
	    --lpf tb/capture/io_check_all.lpf --textcfg $(CAPTURE_IO_ALL)/io_check_all.config \
	    --report $(CAPTURE_IO_ALL)/report.json --seed 1 > $(CAPTURE_IO_ALL)/pnr.log 2>&1 \
	    || (grep -i "error" $(CAPTURE_IO_ALL)/pnr.log; exit 1)
	grep -i "Max frequency\|warning" $(CAPTURE_IO_ALL)/pnr.log
	ecppack --input $(CAPTURE_IO_ALL)/io_check_all.config --bit $(CAPTURE_IO_ALL)/io_check_all.bit
