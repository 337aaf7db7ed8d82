# ============================================================================
# net.mk : network unit lint, model tests, testbench and timing
# ============================================================================

BUILD ?= build
NET_BUILD := $(BUILD)/net

NET_PACKAGES := rtl/common/olr_pkg.sv rtl/net/net_pkg.sv
NET_COMMON   := rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_fifo.sv
NET_RTL      := rtl/net/mac_rx.sv rtl/net/mac_tx.sv rtl/net/recorder.sv rtl/net/control_engine.sv \
                rtl/net/net_regs.sv rtl/net/flash_ctrl.sv rtl/net/read_hold.sv rtl/net/network_unit.sv
NET_PRIMS    := tb/ecp5/IDDRX1F.v tb/ecp5/ODDRX1F.v tb/ecp5/USRMCLK.v tb/ecp5/BB.v tb/ecp5/DP16KD.v
NET_TB       := tb/net/spi_flash_model.sv tb/net/tb_network.sv
NET_CASES    := $(sort $(wildcard tests/cases/net/*.case))

.PHONY: test-net lint-net model-net sim-net ooc-net
TESTS += test-net

test-net: lint-net model-net sim-net

lint-net:
	verilator --lint-only -Wall --timescale 1ps/1ps flow/lint.vlt tb/net/lint.vlt \
	    $(NET_PACKAGES) $(NET_COMMON) $(NET_PRIMS) $(NET_RTL) --top-module network_unit

model-net:
	cd model && python3 -m pytest -q tests/test_net_model.py

$(NET_BUILD)/obj_tb/tb_network: $(NET_PACKAGES) $(NET_COMMON) $(NET_PRIMS) $(NET_RTL) $(NET_TB)
	@mkdir -p $(NET_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -O2 -j 8 \
	    --top-module tb_network -Mdir $(NET_BUILD)/obj_tb -o tb_network \
	    $(NET_PACKAGES) $(NET_COMMON) $(NET_PRIMS) $(NET_RTL) $(NET_TB) > $(NET_BUILD)/build.log 2>&1 \
	    || { tail -30 $(NET_BUILD)/build.log; exit 1; }

sim-net: $(NET_BUILD)/obj_tb/tb_network
	python3 tb/net/run_net.py $(NET_BUILD)/obj_tb/tb_network $(NET_CASES) --work $(NET_BUILD)

# ----------------------------------------------------------------------------
# Out-of-context timing: tx and rx 166 MHz, ctrl 67 MHz, dsp 100 MHz, and tx and rx
# no lower than the figures recorded before on the same seed
# ----------------------------------------------------------------------------
NET_SEEDS ?= 1 2

ooc-net:
	@mkdir -p $(NET_BUILD)/ooc
	printf 'ctx.addClock("tx_clk", 166)\nctx.addClock("tx_clk90", 166)\nctx.addClock("rgmii_rxc", 166)\nctx.addClock("ctrl_clk", 67)\nctx.addClock("dsp_clk", 100)\n' \
	    > $(NET_BUILD)/ooc/clocks.py
	yosys -q -l $(NET_BUILD)/ooc/yosys.log -p "read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v ; \
	    read_slang -G IO_CELLS=0 --top network_unit --blackboxed-module DP16KD tb/ecp5/DP16KD.v \
	        $(NET_PACKAGES) $(NET_COMMON) $(NET_RTL) ; \
	    synth_ecp5 -nowidelut -top network_unit -json $(NET_BUILD)/ooc/network_unit.json ; \
	    tee -o $(NET_BUILD)/ooc/stat.txt stat"
	for seed in $(NET_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(NET_BUILD)/ooc/network_unit.json \
	      --out-of-context --placer static --pre-pack $(NET_BUILD)/ooc/clocks.py \
	      --report $(NET_BUILD)/ooc/report_$$seed.json --seed $$seed > $(NET_BUILD)/ooc/nextpnr_$$seed.log 2>&1 & \
	done; wait
	python3 tb/net/ooc_summary.py $(NET_BUILD)/ooc $(NET_SEEDS)
