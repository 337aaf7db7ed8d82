# ============================================================================
# Makefile : lint, tests, synthesis, place and route, packing
# ============================================================================

BUILD       ?= build
# The committed seed is 4, the first that placed on the netlist of 32ad263,
# where seeds 1 to 3 stalled in the static placer's strict legalisation
# (runs/top-pnr, run 24). On the netlist of 4eb38d0 with the converter and SRAM
# regions holding back tiles, seeds 4 to 7 placed (run 43). The reported seeds
# are the committed one and the three after it.
SEED        ?= 4
SEEDS       ?= 4 5 6 7
PYTHON      ?= python3
export TMPDIR ?= /tmp

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_DIRS    := common system capture channelizer lane decimator detector net top
RTL_ALL     := $(foreach d,$(RTL_DIRS),$(wildcard rtl/$(d)/*.sv))
RTL_PKG     := rtl/common/olr_pkg.sv $(filter-out rtl/common/olr_pkg.sv,$(filter %_pkg.sv,$(RTL_ALL)))
RTL         := $(RTL_PKG) $(filter-out %_pkg.sv,$(RTL_ALL))
ECP5_MODELS := $(wildcard tb/ecp5/*.v tb/ecp5/*.sv)
PRIMITIVES  := $(basename $(notdir $(ECP5_MODELS)))
TOP         := olr_top

TESTS :=
-include mk/*.mk

.PHONY: all test lint model-tests host-tests synth pnr pnr-seeds pack pack-check constraints-check \
        mutation-check full model clean

all: test

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
CHECKS := pack-check lint model-tests host-tests constraints-check flow-selftest docs-check $(TESTS) mutation-check

test:
	flow/run_checks.sh $(CHECKS)

# Unit waivers for design files live with the units' testbenches; each gives its reason.
LINT_WAIVERS := flow/lint.vlt tb/decimator/lint.vlt

lint:
	verilator --lint-only -Wall --timing $(LINT_WAIVERS) $(ECP5_MODELS) $(RTL) --top-module $(TOP)

model-tests:
	cd model && $(PYTHON) -m pytest -q

host-tests:
	$(PYTHON) -m pytest -q host/tests

constraints: constraints/olr.lpf

# The committed pin files must be what flow/pinplan.py writes from the device
# database, and the plan must fail on a database that moves one ball's bank.
PINPLAN_BUILD := $(BUILD)/pinplan
PINPLAN_IODB  := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

constraints-check:
	$(PYTHON) flow/check_constraints.py --lpf constraints/olr.lpf \
	    --pins doc/interface/pins.rst --clocks doc/spec/clocks.rst
	@mkdir -p $(PINPLAN_BUILD)
	$(PYTHON) flow/pinplan.py --database $(PINPLAN_IODB) \
	    --lpf $(PINPLAN_BUILD)/olr.lpf --rst $(PINPLAN_BUILD)/pins.rst
	cmp constraints/olr.lpf $(PINPLAN_BUILD)/olr.lpf
	cmp doc/interface/pins.rst $(PINPLAN_BUILD)/pins.rst
	$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
	    n6 = d['packages']['CABGA554']['N6']; \
	    [m.update(bank=6) for m in d['pio_metadata'] if (m['row'], m['col'], m['pio']) == (n6['row'], n6['col'], n6['pio'])]; \
	    json.dump(d, open(sys.argv[2], 'w'))" $(PINPLAN_IODB) $(PINPLAN_BUILD)/spoiled_iodb.json
	@if $(PYTHON) flow/pinplan.py --database $(PINPLAN_BUILD)/spoiled_iodb.json \
	    --lpf $(PINPLAN_BUILD)/spoiled.lpf --rst $(PINPLAN_BUILD)/spoiled.rst > $(PINPLAN_BUILD)/spoiled.txt 2>&1; then \
	  echo "constraints-check: a ball moved to another bank passed"; exit 1; \
	else grep -q "ball N6 is in bank 6" $(PINPLAN_BUILD)/spoiled.txt \
	  && echo "constraints-check: the moved ball fails, as it must"; fi

# ----------------------------------------------------------------------------
# Synthesis, place and route, packing
# ----------------------------------------------------------------------------
$(BUILD)/synth/sources.f: $(RTL) $(ECP5_MODELS) Makefile flow/synth_stubs.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/synth_stubs.py $(BUILD)/synth/primitives.v $(ECP5_MODELS)
	@printf '%s\n' $(addprefix --blackboxed-module ,$(PRIMITIVES)) $(abspath $(BUILD)/synth/primitives.v) $(abspath $(RTL)) > $@

$(BUILD)/synth/ff_map.v: flow/ff_map.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/ff_map.py $@

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/sources.f $(BUILD)/synth/ff_map.v flow/synth.ys
	cd $(BUILD)/synth && yosys -q -l synth.log -s $(CURDIR)/flow/synth.ys
	$(PYTHON) flow/check_synth.py $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/$(TOP).json

# Router1 finished every whole-design route so far, router2 none (runs/top-pnr)
ROUTER ?= router1
export ROUTER

$(BUILD)/pnr/seed$(SEED)/$(TOP).config: $(BUILD)/synth/$(TOP).json constraints/olr.lpf flow/pnr.sh \
                                         flow/floorplan.py
	flow/pnr.sh $(BUILD)/synth/$(TOP).json constraints/olr.lpf $(BUILD)/pnr/seed$(SEED) $(SEED)

pnr: $(BUILD)/pnr/seed$(SEED)/$(TOP).config

# The seeds route side by side, two threads each, as in the runs the README cites
# (runs/top-pnr, run 23). The release rule: the committed seed (SEED) meets every
# clock with no hold violation, one of the others does too, and every seed keeps
# 0.5 ns of chan and dsp to spare; every seed's figures are printed either way.
PNR_THREADS ?= 2
export PNR_THREADS

pnr-seeds: $(BUILD)/synth/$(TOP).json
	for s in $(SEEDS); do \
	  flow/pnr.sh $(BUILD)/synth/$(TOP).json constraints/olr.lpf $(BUILD)/pnr/seed$$s $$s > /dev/null & \
	done; wait
	$(PYTHON) flow/timing_summary.py --release $(BUILD)/pnr/seed$(SEED) \
	    $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))

# Packing of the whole design onto the device with the pin plan's constraints
# (CI). The same check must fail on a netlist whose pin the constraints miss.
PACK_ARGS := --85k --package CABGA554 --speed 7 --pack-only

pack-check: $(BUILD)/synth/$(TOP).json flow/pack_summary.py flow/tests/missing_pin.lpf
	@mkdir -p $(BUILD)/pack-check
	-nextpnr-ecp5 $(PACK_ARGS) --json $< --lpf constraints/olr.lpf \
	    --log $(BUILD)/pack-check/pack.log > /dev/null 2>&1
	$(PYTHON) flow/pack_summary.py $(BUILD)/pack-check/pack.log
	cd $(BUILD)/pack-check && yosys -q -p "read_verilog $(CURDIR)/flow/tests/hold_violation.v; \
	    synth_ecp5 -top hold_violation -json missing.json"
	-nextpnr-ecp5 $(PACK_ARGS) --json $(BUILD)/pack-check/missing.json --lpf flow/tests/missing_pin.lpf \
	    --log $(BUILD)/pack-check/missing.log > /dev/null 2>&1
	@if $(PYTHON) flow/pack_summary.py $(BUILD)/pack-check/missing.log > /dev/null; then \
	  echo "pack-check: a pin missing from the constraints passed"; exit 1; \
	else \
	  echo "pack-check: a pin missing from the constraints fails, as it must"; \
	fi

pack: $(BUILD)/pnr/seed$(SEED)/$(TOP).config
	ecppack --compress --input $< --bit $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

# ----------------------------------------------------------------------------
# Outside CI
# ----------------------------------------------------------------------------
# make full runs three groups side by side once synthesis is done, each a make of its
# own that takes its targets in order: the routes and what reads them, the simulations
# (every top-level case but the full-length ones, the netlist's smoke test, the
# four-state run and coverage) and the full-length cases. Each group writes
# $(BUILD)/full-<group>.log; full fails when any group fails or a run of FULL_RUNS is in
# no group.
FULL_ROUTE := pnr-seeds pack cdc-check cdc-bounds related-hold
FULL_SIM   := sim-full gate-smoke fourstate coverage-all sim-detector-change
FULL_LONG  := top-full

full: $(BUILD)/synth/$(TOP).json
	@missing="$(filter-out $(FULL_ROUTE) $(FULL_SIM) $(FULL_LONG),$(FULL_RUNS))"; \
	  test -z "$$missing" || { echo "full: $$missing in no group"; exit 1; }
	@$(MAKE) --no-print-directory -k $(FULL_ROUTE) > $(BUILD)/full-route.log 2>&1 & route=$$!; \
	  $(MAKE) --no-print-directory -k $(FULL_SIM) > $(BUILD)/full-sim.log 2>&1 & sim=$$!; \
	  $(MAKE) --no-print-directory -k $(FULL_LONG) > $(BUILD)/full-long.log 2>&1 & long=$$!; \
	  status=0; \
	  wait $$route || { echo "full: the route group failed"; status=1; }; \
	  wait $$sim || { echo "full: the simulation group failed"; status=1; }; \
	  wait $$long || { echo "full: the full-length group failed"; status=1; }; \
	  for g in route sim long; do echo "== $(BUILD)/full-$$g.log"; tail -n 30 $(BUILD)/full-$$g.log; done; \
	  exit $$status

mutation-check:
	$(PYTHON) flow/mutation.py --table flow/mutations.tsv --build $(BUILD)/mutation

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Flow self-test: the hold check must fail on a known violation (a test design of
# three cells, placed without the whole design's floorplan), and the network
# out-of-context summary on made-up reports below a target or a seed's floor
# ----------------------------------------------------------------------------
flow-selftest:
	@mkdir -p $(BUILD)/flow-selftest
	cd $(BUILD)/flow-selftest && yosys -q -p "read_verilog $(CURDIR)/flow/tests/hold_violation.v; synth_ecp5 -top hold_violation -json hold.json"
	if FLOORPLAN=0 flow/pnr.sh $(BUILD)/flow-selftest/hold.json flow/tests/hold_violation.lpf $(BUILD)/flow-selftest/run 1; then \
	  echo "flow-selftest: a hold violation passed"; exit 1; \
	else \
	  grep -q "Hold/min time violation" $(BUILD)/flow-selftest/run/pnr.log && echo "flow-selftest: hold violation caught"; \
	fi
	if PATH="$(CURDIR)/flow/tests/stall:$$PATH" LEGALISE_LIMIT=6 FLOORPLAN=0 \
	    flow/pnr.sh $(BUILD)/flow-selftest/hold.json flow/tests/hold_violation.lpf $(BUILD)/flow-selftest/stall 1; then \
	  echo "flow-selftest: a stalled legaliser passed"; exit 1; \
	else \
	  test -f $(BUILD)/flow-selftest/stall/stalled && echo "flow-selftest: stalled legaliser stopped and reported"; \
	fi
	$(PYTHON) flow/tests/timing_rule_test.py
	$(PYTHON) flow/tests/floorplan_test.py
	$(PYTHON) flow/tests/ooc_floor_test.py

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------
docs-check:
	$(PYTHON) flow/check_docs.py

