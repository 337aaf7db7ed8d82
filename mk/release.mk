# ============================================================================
# release.mk : release checks, clock crossings and their bounds
# ============================================================================

RELEASE_BUILD := $(BUILD)/release
YOSYS_ECP5    := $(shell yosys-config --datdir 2>/dev/null)/ecp5

.PHONY: gate-smoke gate-bram fourstate coverage-all release-checks \
        cdc-check cdc-selftest cdc-bounds bounds-selftest related-hold

# ----------------------------------------------------------------------------
# Gate-level smoke test
# ----------------------------------------------------------------------------
# The netlist is synthesized with the simulation parameters, because a
# production second of 200,000,000 samples cannot be simulated at gate level.
GATE_BUILD   := $(RELEASE_BUILD)/gate
GATE_CASE    ?= gate_smoke
GATE_TIMEOUT ?= 14400

# Yosys's own models take every cell it has one for; the project's models
# stand in only for the primitives Yosys keeps as black boxes.
GATE_CELLS   := $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(YOSYS_ECP5)/cells_sim.v $(wildcard $(YOSYS_ECP5)/*.vh) 2>/dev/null)
GATE_MODELS  := $(filter-out $(addprefix tb/ecp5/,$(addsuffix .v,$(GATE_CELLS))),$(ECP5_MODELS))
# The harness takes its types and constants from the common package, which
# holds no logic, so the netlist is the only design code in the build.
GATE_TB      := rtl/common/olr_pkg.sv $(wildcard tb/models/sram_zbt.sv) $(wildcard tb/top/*.sv)
GATE_FLAGS   := --binary --timing --timescale 1ps/1ps -O3 --x-assign fast --x-initial fast \
                -Wno-fatal -Wno-lint -Wno-style --top-module tb_top -DTB_NETLIST \
                $(if $(wildcard tb/models/sram_zbt.sv),,-DTB_SRAM_FALLBACK) \
                +incdir+$(YOSYS_ECP5) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

$(GATE_BUILD)/olr_top_gate.v: $(BUILD)/synth/sources.f $(BUILD)/synth/ff_map.v tb/gate/gate.ys tb/gate/trellis_io.v
	@mkdir -p $(dir $@)
	cp tb/gate/trellis_io.v $(GATE_BUILD)/
	cd $(GATE_BUILD) && yosys -q -l gate.log -s $(CURDIR)/tb/gate/gate.ys
	$(PYTHON) flow/check_synth.py $(GATE_BUILD)/gate.log

# The Yosys library declares DP16KD as an empty black box. Verilator keeps the
# first of two definitions of a module, so tb/gate/DP16KD.v goes ahead of the
# library. The library also reads its flip-flop and I/O wrappers twice, which
# Verilator reports as duplicates of identical modules.
$(GATE_BUILD)/obj/tb_top: $(GATE_BUILD)/olr_top_gate.v tb/gate/DP16KD.v $(GATE_MODELS) $(GATE_TB) mk/release.mk
	@test -f $(YOSYS_ECP5)/cells_sim.v || { echo "gate-smoke: no Yosys ECP5 cell models at $(YOSYS_ECP5)"; exit 1; }
	@mkdir -p $(dir $@)
	verilator $(GATE_FLAGS) -j 0 --Mdir $(dir $@) -o tb_top tb/gate/DP16KD.v $(YOSYS_ECP5)/cells_sim.v \
	    $(GATE_MODELS) $(GATE_BUILD)/olr_top_gate.v $(GATE_TB) \
	    > $(GATE_BUILD)/build.log 2>&1 || { tail -30 $(GATE_BUILD)/build.log; exit 1; }

# The block RAM model must match behavioural memories of the kinds the design
# infers, each mapped by synth_ecp5, and must fail against a spoiled read.
$(GATE_BUILD)/bram/bram_gate.v: tb/gate/bram_dut.sv tb/gate/trellis_io.v
	@mkdir -p $(dir $@)
	yosys -q -l $(dir $@)synth.log -p "read_verilog -sv tb/gate/bram_dut.sv; \
	    synth_ecp5 -nowidelut -top bram_dut; rename bram_dut bram_gate; write_verilog -noattr $@"
	@grep -q "DP16KD" $@ || { echo "gate-bram: no DP16KD in the mapped memories"; exit 1; }

$(GATE_BUILD)/bram/obj/tb_bram: $(GATE_BUILD)/bram/bram_gate.v tb/gate/DP16KD.v tb/gate/tb_bram.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_bram \
	    +incdir+$(YOSYS_ECP5) --Mdir $(dir $@) -o tb_bram tb/gate/DP16KD.v $(YOSYS_ECP5)/cells_sim.v \
	    $< tb/gate/bram_dut.sv tb/gate/tb_bram.sv > $(GATE_BUILD)/bram/build.log 2>&1 \
	  || { tail -20 $(GATE_BUILD)/bram/build.log; exit 1; }

gate-bram: $(GATE_BUILD)/bram/obj/tb_bram
	@$< > $(GATE_BUILD)/bram/clean.txt 2>&1; grep "^tb_bram:" $(GATE_BUILD)/bram/clean.txt | tail -1; \
	  grep -qx PASS $(GATE_BUILD)/bram/clean.txt || exit 1
	@$< +plant > $(GATE_BUILD)/bram/planted.txt 2>&1; \
	  grep -qx FAIL $(GATE_BUILD)/bram/planted.txt \
	    && echo "gate-bram: a spoiled read fails, as it must" \
	    || { echo "gate-bram: a spoiled read passed"; exit 1; }

# The run must pass, and the same records must fail against spoiled expectations.
# The RTL build then runs the same case, and every frame of the netlist must equal
# the RTL's in time and content.
GATE_RTL := $(GATE_BUILD)/$(GATE_CASE)-rtl

gate-smoke: gate-bram $(GATE_BUILD)/obj/tb_top $(BUILD)/top/obj/tb_top
	@rm -f $(GATE_BUILD)/$(GATE_CASE)/passed
	$(PYTHON) tb/top/run.py --simulator $(GATE_BUILD)/obj/tb_top --case tests/cases/top/$(GATE_CASE).case \
	    --directory $(GATE_BUILD)/$(GATE_CASE) --timeout $(GATE_TIMEOUT) \
	    > $(GATE_BUILD)/$(GATE_CASE).txt 2>&1; status=$$?; cat $(GATE_BUILD)/$(GATE_CASE).txt; \
	  if $(PYTHON) tb/top/compare.py --corrupt $(GATE_BUILD)/$(GATE_CASE) > $(GATE_BUILD)/$(GATE_CASE).corrupt.txt 2>&1; then \
	    echo "gate-smoke: passed with spoiled expectations"; exit 1; \
	  else echo "gate-smoke: fails on spoiled expectations, as it must"; fi; \
	  $(PYTHON) tb/top/run.py --simulator $(BUILD)/top/obj/tb_top --case tests/cases/top/$(GATE_CASE).case \
	    --directory $(GATE_RTL) --timeout $(GATE_TIMEOUT) > $(GATE_RTL).txt 2>&1 \
	    || { echo "gate-smoke: the RTL run of $(GATE_CASE) failed"; exit 1; }; \
	  $(PYTHON) tb/gate/same_frames.py $(GATE_RTL)/phy_out.txt $(GATE_BUILD)/$(GATE_CASE)/phy_out.txt; same=$$?; \
	  if $(PYTHON) tb/gate/same_frames.py --spoil $(GATE_RTL)/phy_out.txt $(GATE_BUILD)/$(GATE_CASE)/phy_out.txt > /dev/null; then \
	    echo "gate-smoke: frames passed against a spoiled RTL frame"; exit 1; \
	  else echo "gate-smoke: a spoiled RTL frame fails, as it must"; fi; \
	  test $$status -eq 0 -a $$same -eq 0 && touch $(GATE_BUILD)/$(GATE_CASE)/passed

# ----------------------------------------------------------------------------
# Four-state run
# ----------------------------------------------------------------------------
FOURSTATE_BUILD   := $(RELEASE_BUILD)/fourstate
FOURSTATE_SOURCES := $(ECP5_MODELS) $(RTL)
FOURSTATE_TB      := tb/fourstate/tb_fourstate.sv

$(FOURSTATE_BUILD)/%.vvp: $(FOURSTATE_SOURCES) $(FOURSTATE_TB) mk/release.mk
	@mkdir -p $(dir $@)
	iverilog -g2012 -s tb_fourstate $(if $(findstring planted,$*),-DFOURSTATE_PLANT_X -Ptb_fourstate.RUN_TIME=10000000.0) \
	    -o $@ $(FOURSTATE_SOURCES) $(FOURSTATE_TB) > $(FOURSTATE_BUILD)/$*.build.log 2>&1 \
	  || { grep -v "constant selects in always_" $(FOURSTATE_BUILD)/$*.build.log | head -60; \
	       echo "fourstate: Icarus refused the design"; exit 1; }

# The clean run must pass and the run with an unknown forced on phy_mdc must fail.
fourstate: $(FOURSTATE_BUILD)/clean.vvp $(FOURSTATE_BUILD)/planted.vvp
	@vvp -n $(FOURSTATE_BUILD)/planted.vvp > $(FOURSTATE_BUILD)/planted.txt 2>&1 & planted=$$!; \
	  vvp -n $(FOURSTATE_BUILD)/clean.vvp > $(FOURSTATE_BUILD)/clean.txt 2>&1; wait $$planted; \
	  cat $(FOURSTATE_BUILD)/clean.txt; \
	  grep -q "^fourstate: phy_mdc unknown" $(FOURSTATE_BUILD)/planted.txt \
	    && echo "fourstate: the planted unknown on phy_mdc fails, as it must" \
	    || { echo "fourstate: the planted unknown on phy_mdc was not caught"; exit 1; }; \
	  grep -qx "fourstate: PASS" $(FOURSTATE_BUILD)/clean.txt

# ----------------------------------------------------------------------------
# Line coverage over every CI case and the directed coverage cases
# ----------------------------------------------------------------------------
COVERAGE_BUILD   := $(RELEASE_BUILD)/coverage
COVERAGE_CASES   := $(basename $(notdir $(wildcard tests/cases/top/cover_*.case)))
COVERAGE_TIMEOUT ?= 7200
# The inputs of the top-level build (mk/top.mk), SRAM board delays included
COVERAGE_INPUTS  := $(ECP5_MODELS) $(RTL) $(wildcard tb/models/sram_zbt.sv) \
                    $(wildcard tb/detector/sram_board.sv) $(wildcard tb/top/*.sv)

# TB_COVERAGE ends a run with failures normally, so that its data is written
$(COVERAGE_BUILD)/obj/tb_top: $(COVERAGE_INPUTS) mk/release.mk mk/top.mk
	@mkdir -p $(dir $@)
	verilator $(TOP_TB_FLAGS) --coverage-line -DTB_COVERAGE -j 0 --Mdir $(dir $@) -o tb_top \
	    $(COVERAGE_INPUTS) > $(COVERAGE_BUILD)/build.log 2>&1 || { tail -30 $(COVERAGE_BUILD)/build.log; exit 1; }

$(COVERAGE_BUILD)/%.dat: tests/cases/top/%.case $(COVERAGE_BUILD)/obj/tb_top
	@rm -f $@
	-$(PYTHON) tb/top/run.py --simulator $(COVERAGE_BUILD)/obj/tb_top --case $< \
	    --directory $(COVERAGE_BUILD)/$* --timeout $(COVERAGE_TIMEOUT) --coverage $@ \
	    > $(COVERAGE_BUILD)/$*.txt 2>&1
	@test -f $@ || { echo "coverage-all: $* left no coverage data"; exit 1; }

# Every case must leave its data. The cases' own verdicts are listed beside the figure.
COVERAGE_DATA = $(foreach c,$(TOP_CI_CASES) $(COVERAGE_CASES),$(COVERAGE_BUILD)/$(c).dat)

coverage-all: $(COVERAGE_BUILD)/obj/tb_top
	@$(MAKE) --no-print-directory -k -j 8 $(COVERAGE_DATA); status=$$?; \
	  for c in $(TOP_CI_CASES) $(COVERAGE_CASES); do \
	    printf '%-22s %s\n' $$c "$$(tail -1 $(COVERAGE_BUILD)/$$c.txt)"; done; \
	  verilator_coverage --write-info $(COVERAGE_BUILD)/coverage.info $$(ls $(COVERAGE_DATA) 2>/dev/null) \
	    && $(PYTHON) tb/top/coverage.py $(COVERAGE_BUILD)/coverage.info --target 90; cover=$$?; \
	  test $$status -eq 0 -a $$cover -eq 0

release-checks: gate-smoke fourstate coverage-all

FULL_RUNS += gate-smoke fourstate coverage-all

# ----------------------------------------------------------------------------
# Clock crossings of the synthesized netlist
# ----------------------------------------------------------------------------
CDC_BUILD   := $(RELEASE_BUILD)/cdc
CDC_NETLIST ?= $(BUILD)/synth/$(TOP).json

$(CDC_BUILD)/$(TOP)_flat.json: $(CDC_NETLIST)
	@mkdir -p $(dir $@)
	yosys -q -p "read_json $<; setattr -mod -unset keep_hierarchy *; hierarchy -top $(TOP); flatten; write_json $@"

# The list is written even when a crossing is unresolved, so the bounds can still
# be read; cdc-check itself fails on that crossing.
$(CDC_BUILD)/crossings.json: $(CDC_BUILD)/$(TOP)_flat.json flow/cdc_check.py
	-$(PYTHON) flow/cdc_check.py $< --table $(CDC_BUILD)/crossings.rst --crossings $@ > $(CDC_BUILD)/crossings.txt 2>&1
	@test -s $@ || { cat $(CDC_BUILD)/crossings.txt; exit 1; }

cdc-check: $(CDC_BUILD)/$(TOP)_flat.json cdc-selftest
	$(PYTHON) flow/cdc_check.py $< --table $(CDC_BUILD)/crossings.rst --crossings $(CDC_BUILD)/crossings.json

# The check must pass a synchronized level, and fail the same level taken bare and
# a synchronizer fed by logic from two registers
cdc-selftest: flow/tests/cdc_pair.sv rtl/common/sync_bit.sv flow/cdc_check.py
	@mkdir -p $(CDC_BUILD)/selftest
	yosys -q -p "read_verilog -sv rtl/common/sync_bit.sv flow/tests/cdc_pair.sv; synth_ecp5 -top cdc_pair; \
	    setattr -mod -unset keep_hierarchy *; flatten; write_json $(CDC_BUILD)/selftest/good.json"
	yosys -q -p "read_verilog -sv -DBARE_CROSSING rtl/common/sync_bit.sv flow/tests/cdc_pair.sv; synth_ecp5 -top cdc_pair; \
	    setattr -mod -unset keep_hierarchy *; flatten; write_json $(CDC_BUILD)/selftest/bad.json"
	$(PYTHON) flow/cdc_check.py --top cdc_pair $(CDC_BUILD)/selftest/good.json > $(CDC_BUILD)/selftest/good.txt 2>&1 \
	  || { cat $(CDC_BUILD)/selftest/good.txt; echo "cdc-selftest: a synchronized level failed"; exit 1; }
	@if $(PYTHON) flow/cdc_check.py --top cdc_pair $(CDC_BUILD)/selftest/bad.json > $(CDC_BUILD)/selftest/bad.txt 2>&1; then \
	  echo "cdc-selftest: a bare crossing passed"; exit 1; \
	else grep -q "unresolved crossing: chan -> dsp: bare" $(CDC_BUILD)/selftest/bad.txt \
	  && echo "cdc-selftest: the bare crossing fails, as it must"; fi
	yosys -q -p "read_verilog -sv -DLOGIC_IN_FRONT rtl/common/sync_bit.sv flow/tests/cdc_pair.sv; synth_ecp5 -top cdc_pair; \
	    setattr -mod -unset keep_hierarchy *; flatten; write_json $(CDC_BUILD)/selftest/logic.json"
	@if $(PYTHON) flow/cdc_check.py --top cdc_pair $(CDC_BUILD)/selftest/logic.json > $(CDC_BUILD)/selftest/logic.txt 2>&1; then \
	  echo "cdc-selftest: logic in front of a synchronizer passed"; exit 1; \
	else grep -q "unresolved crossing: chan -> dsp: level" $(CDC_BUILD)/selftest/logic.txt \
	  && echo "cdc-selftest: logic in front of the synchronizer fails, as it must"; fi

# ----------------------------------------------------------------------------
# Crossings bounded in the routed delays, and setup and hold between outputs
# of one PLL, on a finished route (CDC_ROUTE holds its routed.json)
# ----------------------------------------------------------------------------
CDC_ROUTE ?= $(BUILD)/pnr/seed$(SEED)

$(CDC_BUILD)/delays.json: $(CDC_BUILD)/crossings.json $(CDC_ROUTE)/routed.json flow/crossing_bounds.py
	@rm -f $@
	-$(PYTHON) flow/crossing_bounds.py $< --route $(CDC_ROUTE) --delays $@ > /dev/null 2>&1
	@test -s $@ || { echo "cdc-bounds: nextpnr wrote no path delays for $(CDC_ROUTE)"; exit 1; }

cdc-bounds: $(CDC_BUILD)/delays.json bounds-selftest
	$(PYTHON) flow/crossing_bounds.py $(CDC_BUILD)/crossings.json --delays $< --out $(CDC_BUILD)/bounds.json

# The two primary nets of a pair are taken to differ by up to 0.1 ns (assumed),
# because nextpnr gives the primary network no delay.
RELATED_SKEW ?= 0.1

related-hold: $(CDC_BUILD)/delays.json bounds-selftest
	$(PYTHON) flow/related_hold.py $(CDC_BUILD)/crossings.json --delays $< --skew $(RELATED_SKEW)

# Both scripts must pass their test pair and fail it once a bound is cut, a
# crossing is missing from the route, or a bare path has too little hold.
bounds-selftest:
	@mkdir -p $(CDC_BUILD)/selftest
	$(PYTHON) flow/crossing_bounds.py flow/tests/crossing_pair.crossings.json \
	    --delays flow/tests/crossing_pair.delays.json > $(CDC_BUILD)/selftest/bounds.txt 2>&1 \
	  || { cat $(CDC_BUILD)/selftest/bounds.txt; echo "bounds-selftest: the test pair failed"; exit 1; }
	@if $(PYTHON) flow/crossing_bounds.py flow/tests/crossing_pair.crossings.json --period chan=1.0 \
	    --delays flow/tests/crossing_pair.delays.json > $(CDC_BUILD)/selftest/cut.txt 2>&1; then \
	  echo "bounds-selftest: a crossing over its cut bound passed"; exit 1; \
	else grep -q "OVER" $(CDC_BUILD)/selftest/cut.txt && echo "bounds-selftest: the cut bound fails, as it must"; fi
	@if $(PYTHON) flow/crossing_bounds.py flow/tests/crossing_missing.crossings.json \
	    --delays flow/tests/crossing_pair.delays.json > $(CDC_BUILD)/selftest/missing.txt 2>&1; then \
	  echo "bounds-selftest: a crossing missing from the route passed"; exit 1; \
	else grep -q "no routed path" $(CDC_BUILD)/selftest/missing.txt \
	  && echo "bounds-selftest: the missing crossing fails, as it must"; fi
	$(PYTHON) flow/related_hold.py flow/tests/related_pair.crossings.json \
	    --delays flow/tests/related_pair.delays.json > $(CDC_BUILD)/selftest/related.txt 2>&1 \
	  || { cat $(CDC_BUILD)/selftest/related.txt; echo "bounds-selftest: the related-clock pair failed"; exit 1; }
	@if $(PYTHON) flow/related_hold.py flow/tests/related_pair.crossings.json \
	    --delays flow/tests/related_short.delays.json > $(CDC_BUILD)/selftest/short.txt 2>&1; then \
	  echo "bounds-selftest: a bare path with negative hold passed"; exit 1; \
	else grep -q "hold -0" $(CDC_BUILD)/selftest/short.txt && echo "bounds-selftest: the short bare path fails, as it must"; fi

FULL_RUNS += cdc-check cdc-bounds related-hold
TESTS     += cdc-selftest bounds-selftest
