# ============================================================================
# common.mk : common crossing cells
# ============================================================================

COMMON_BUILD   := $(BUILD)/common
COMMON_FIFO    := rtl/common/olr_pkg.sv rtl/common/reset_sync.sv rtl/common/cdc_fifo.sv tb/ecp5/DP16KD.v \
                  tb/common/tb_cdc_fifo.sv
# block RAM, output register, write half period, read half period (ps)
COMMON_CASES   := 0-0-3711-5003 0-0-5003-3711 1-0-3711-5003 1-0-5003-3711 1-1-3711-5003 1-1-5003-3711

TESTS += test-common

.PHONY: test-common

$(COMMON_BUILD)/%/tb: $(COMMON_FIFO) mk/common.mk
	@mkdir -p $(dir $@)
	set -- $(subst -, ,$*); verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_cdc_fifo \
	    -GBLOCK_RAM=$$1 -GOUTPUT_REG=$$2 -GWRITE_HALF=$$3 -GREAD_HALF=$$4 $(if $(findstring shifted,$*),-GSHIFT=1) \
	    --Mdir $(dir $@)obj -o $(abspath $@) $(COMMON_FIFO) > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

# Each case must pass, and the same FIFO checked against shifted words must fail.
test-common: $(foreach c,$(COMMON_CASES),$(COMMON_BUILD)/$(c)/tb) $(COMMON_BUILD)/1-1-3711-5003-shifted/tb
	@for c in $(COMMON_CASES); do \
	  $(COMMON_BUILD)/$$c/tb > $(COMMON_BUILD)/$$c/sim.log 2>&1; \
	  grep "tb_cdc_fifo:" $(COMMON_BUILD)/$$c/sim.log | tail -1; \
	  grep -qx PASS $(COMMON_BUILD)/$$c/sim.log || exit 1; \
	done
	@$(COMMON_BUILD)/1-1-3711-5003-shifted/tb > $(COMMON_BUILD)/1-1-3711-5003-shifted/sim.log 2>&1; \
	  grep -qx FAIL $(COMMON_BUILD)/1-1-3711-5003-shifted/sim.log \
	    && echo "test-common: shifted expectation fails, as it must" \
	    || { echo "test-common: shifted expectation passed"; exit 1; }
