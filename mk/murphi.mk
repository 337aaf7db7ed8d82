# ============================================================================
# murphi.mk : protocol models and the control-protocol testbench
# ============================================================================

BUILD ?= build

# ----------------------------------------------------------------------------
# Murphi models, run outside CI
# ----------------------------------------------------------------------------
# MODEL_RUNS selects runs by name; empty runs them all
MODEL_RUNS ?=

.PHONY: model
model:
	sh murphi/check_models.sh $(BUILD)/murphi $(MODEL_RUNS)

# ----------------------------------------------------------------------------
# Control-protocol testbench through the RGMII pins
# ----------------------------------------------------------------------------
NP_BUILD     := $(BUILD)/net_protocol
NP_SOURCES   := rtl/common/olr_pkg.sv rtl/net/net_pkg.sv \
                rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_fifo.sv \
                tb/ecp5/IDDRX1F.v tb/ecp5/ODDRX1F.v tb/ecp5/USRMCLK.v tb/ecp5/BB.v tb/ecp5/DP16KD.v \
                $(filter-out rtl/net/net_pkg.sv,$(wildcard rtl/net/*.sv)) \
                tb/net_protocol/tb_net_protocol.sv
NP_SCENARIOS := sessions erase reboot reboot-reset after-boot

.PHONY: test-net-protocol lint-net-protocol sim-net-protocol
TESTS += test-net-protocol

test-net-protocol: lint-net-protocol sim-net-protocol

lint-net-protocol:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps \
	    flow/lint.vlt tb/net/lint.vlt tb/net_protocol/lint.vlt \
	    $(NP_SOURCES) --top-module tb_net_protocol

$(NP_BUILD)/obj/tb_net_protocol: $(NP_SOURCES)
	@mkdir -p $(NP_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -O2 -j 8 \
	    --top-module tb_net_protocol -Mdir $(NP_BUILD)/obj -o tb_net_protocol \
	    $(NP_SOURCES) > $(NP_BUILD)/build.log 2>&1 || { tail -30 $(NP_BUILD)/build.log; exit 1; }

sim-net-protocol: $(NP_BUILD)/obj/tb_net_protocol
	@failed=0; \
	for scenario in $(NP_SCENARIOS); do \
	  timeout 300 $< +scenario=$$scenario > $(NP_BUILD)/$$scenario.log 2>&1; \
	  status=$$?; \
	  grep -E '^(ok|FAIL)  ' $(NP_BUILD)/$$scenario.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS  $$scenario$$" $(NP_BUILD)/$$scenario.log; then \
	    echo "FAIL  $$scenario (exit status $$status, see $(NP_BUILD)/$$scenario.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
