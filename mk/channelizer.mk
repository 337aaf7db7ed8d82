# ============================================================================
# channelizer.mk : channelizer lint, model tests, testbench, timing
# ============================================================================

CHAN_BUILD   := $(BUILD)/channelizer
CHAN_RTL     := rtl/common/olr_pkg.sv rtl/common/register_copy.sv rtl/channelizer/chan_tables_pkg.sv \
                rtl/channelizer/chan_mult.sv rtl/channelizer/chan_pipe.sv \
                rtl/channelizer/chan_cmult.sv rtl/channelizer/chan_butterfly.sv \
                rtl/channelizer/chan_split.sv rtl/channelizer/channelizer.sv
CHAN_MODEL   := model/olr/channelizer.py model/olr/filters.py
CHAN_CASES   := $(basename $(notdir $(wildcard tests/cases/channelizer/*.case)))
CHAN_SIM     := $(CHAN_BUILD)/sim/Vtb_channelizer
CHAN_MHZ     ?= 133
CHAN_SEED    ?= 1

TESTS += test-channelizer

.PHONY: test-channelizer lint-channelizer model-channelizer tables-channelizer \
        sim-channelizer icarus-channelizer ooc-channelizer

test-channelizer: lint-channelizer tables-channelizer model-channelizer sim-channelizer \
                  icarus-channelizer

lint-channelizer:
	verilator --lint-only -Wall flow/lint.vlt tb/ecp5/MULT18X18D.v $(CHAN_RTL) \
	    --top-module channelizer

# The committed tables must equal what the model generates
tables-channelizer:
	@mkdir -p $(CHAN_BUILD)
	cd model && $(PYTHON) -m olr.channelizer tables $(abspath $(CHAN_BUILD))/chan_tables_pkg.sv
	diff -q rtl/channelizer/chan_tables_pkg.sv $(CHAN_BUILD)/chan_tables_pkg.sv

model-channelizer:
	cd model && $(PYTHON) -m olr.filters
	cd model && $(PYTHON) -m pytest -q tests/test_channelizer.py

# ----------------------------------------------------------------------------
# Testbench, one run per case
# ----------------------------------------------------------------------------
$(CHAN_SIM): $(CHAN_RTL) tb/ecp5/MULT18X18D.v tb/channelizer/tb_channelizer.sv mk/channelizer.mk
	@mkdir -p $(CHAN_BUILD)/sim
	verilator --binary --timing -O2 -Wno-fatal --Mdir $(CHAN_BUILD)/sim/obj -o $(abspath $@) \
	    --top-module tb_channelizer tb/ecp5/MULT18X18D.v $(CHAN_RTL) \
	    tb/channelizer/tb_channelizer.sv > $(CHAN_BUILD)/sim/build.log 2>&1 \
	    || { tail -30 $(CHAN_BUILD)/sim/build.log; exit 1; }

$(CHAN_BUILD)/cases/%/expected.txt: tests/cases/channelizer/%.case $(CHAN_MODEL)
	cd model && $(PYTHON) -m olr.channelizer case $(abspath $<) $(abspath $(dir $@))

sim-channelizer: $(CHAN_SIM) $(foreach c,$(CHAN_CASES),$(CHAN_BUILD)/cases/$(c)/expected.txt)
	@test -n "$(CHAN_CASES)" || { echo "no channelizer cases"; exit 1; }
	@for c in $(CHAN_CASES); do \
	  echo "case $$c"; \
	  $(CHAN_SIM) +stimulus=$(CHAN_BUILD)/cases/$$c/stimulus.txt \
	      +expected=$(CHAN_BUILD)/cases/$$c/expected.txt > $(CHAN_BUILD)/cases/$$c/sim.log 2>&1; \
	  status=$$?; grep -E "cycles|errors|model|FAILED|passed" $(CHAN_BUILD)/cases/$$c/sim.log | head -24; \
	  grep -q "channelizer testbench passed" $(CHAN_BUILD)/cases/$$c/sim.log && [ $$status -eq 0 ] \
	    || { echo "case $$c FAILED"; exit 1; }; \
	done

# Four-state run of the case with resets and realignments: an unknown on stb or
# valid fails the comparison
icarus-channelizer: $(CHAN_BUILD)/cases/disturbed/expected.txt
	@mkdir -p $(CHAN_BUILD)/icarus
	iverilog -g2012 -o $(CHAN_BUILD)/icarus/tb.vvp tb/ecp5/MULT18X18D.v $(CHAN_RTL) \
	    tb/channelizer/tb_channelizer.sv
	vvp -n $(CHAN_BUILD)/icarus/tb.vvp +stimulus=$(CHAN_BUILD)/cases/disturbed/stimulus.txt \
	    +expected=$(CHAN_BUILD)/cases/disturbed/expected.txt > $(CHAN_BUILD)/icarus/sim.log 2>&1; \
	  status=$$?; tail -3 $(CHAN_BUILD)/icarus/sim.log; \
	  grep -q "channelizer testbench passed" $(CHAN_BUILD)/icarus/sim.log && [ $$status -eq 0 ]

# ----------------------------------------------------------------------------
# Out-of-context timing of one channelizer
# ----------------------------------------------------------------------------
ooc-channelizer:
	@mkdir -p $(CHAN_BUILD)/ooc
	rm -f $(CHAN_BUILD)/ooc/report.json $(CHAN_BUILD)/ooc/channelizer.json
	echo 'ctx.addClock("clk", $(CHAN_MHZ))' > $(CHAN_BUILD)/ooc/clocks.py
	yosys -l $(CHAN_BUILD)/ooc/synth.log -p "read_slang --blackboxed-module MULT18X18D \
	    tb/ecp5/MULT18X18D.v $(CHAN_RTL) ; \
	    synth_ecp5 -nowidelut -top channelizer -json $(CHAN_BUILD)/ooc/channelizer.json" > /dev/null
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(CHAN_BUILD)/ooc/channelizer.json \
	    --out-of-context --placer static --pre-pack $(CHAN_BUILD)/ooc/clocks.py \
	    --report $(CHAN_BUILD)/ooc/report.json --seed $(CHAN_SEED) \
	    -l $(CHAN_BUILD)/ooc/pnr.log > /dev/null 2>&1; routed=$$?; \
	  grep -A12 "Critical path report for clock 'clk'" $(CHAN_BUILD)/ooc/pnr.log | tail -13; \
	  $(PYTHON) tb/channelizer/ooc_summary.py $(CHAN_BUILD)/ooc/synth.log \
	      $(CHAN_BUILD)/ooc/report.json $(CHAN_MHZ) && [ $$routed -eq 0 ]
