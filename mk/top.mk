# ============================================================================
# top.mk : top-level testbench, cases, self-check and coverage
# ============================================================================

TOP_TB_BUILD   := $(BUILD)/top
TOP_TB_SOURCES := $(wildcard tb/top/*.sv)
TOP_TB_SCRIPTS := tb/top/run.py tb/top/compare.py model/olr/top.py model/olr/stimulus.py \
                  model/olr/stream.py
TOP_TB_SRAM    := $(wildcard tb/models/sram_zbt.sv)
TOP_TB_BOARD   := $(wildcard tb/detector/sram_board.sv)
TOP_TB_DEFINES := $(if $(TOP_TB_SRAM),$(if $(TOP_TB_BOARD),-DTB_SRAM_BOARD),-DTB_SRAM_FALLBACK)
TOP_TB_FLAGS   := --binary --timing --timescale 1ps/1ps -O3 --x-assign fast --x-initial fast \
                  -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
                  -GSAMPLES_PER_SECOND=320000 -GFFT_LOG2_MAX=8 $(TOP_TB_DEFINES) \
                  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"
TOP_TB_INPUTS  := $(ECP5_MODELS) $(RTL) $(TOP_TB_SRAM) $(if $(TOP_TB_SRAM),$(TOP_TB_BOARD)) \
                  $(TOP_TB_SOURCES)

# CI runs the cases of up to 4.5 simulated seconds side by side, sim-full every case
# but the production-second ones, which top-full runs on the production build, and
# powerup, which test-powerup runs on random initial values
TOP_CI_CASES   := basic resets frequency_offset clock_drop dr1_phases dr4_invalid \
                  dr8_timestamps dr11_dead_domain tracking_loop tracking_driver_tones \
                  decimation_change_4_to_1 switch_blocks_d1
TOP_FULL_CASES := full_rates_short full_rates
TOP_BUSIEST_CASES := busiest_recording
TOP_ALL_CASES  := $(filter-out $(TOP_FULL_CASES) $(TOP_BUSIEST_CASES) powerup,\
                    $(basename $(notdir $(wildcard tests/cases/top/*.case))))
TOP_TIMEOUT    ?= 900
TOP_BUILD_JOBS ?= 0

.PHONY: test-top sim-full top-full top-full-short top-full-models top-sim top-cases top-selfcheck \
        top-coverage top-lint

# ----------------------------------------------------------------------------
# Simulator builds
# ----------------------------------------------------------------------------
$(TOP_TB_BUILD)/obj/tb_top: $(TOP_TB_INPUTS) mk/top.mk
	@mkdir -p $(dir $@)
	verilator $(TOP_TB_FLAGS) -j $(TOP_BUILD_JOBS) --Mdir $(dir $@) -o tb_top $(TOP_TB_INPUTS) \
	    > $(TOP_TB_BUILD)/build.log 2>&1 || { tail -30 $(TOP_TB_BUILD)/build.log; exit 1; }

$(TOP_TB_BUILD)/obj_coverage/tb_top: $(TOP_TB_INPUTS) mk/top.mk
	@mkdir -p $(dir $@)
	verilator $(TOP_TB_FLAGS) --coverage-line -j $(TOP_BUILD_JOBS) --Mdir $(dir $@) -o tb_top $(TOP_TB_INPUTS) \
	    > $(TOP_TB_BUILD)/build_coverage.log 2>&1 || { tail -30 $(TOP_TB_BUILD)/build_coverage.log; exit 1; }

# Production second and the full FFT length, for the full-length cases
TOP_FULL_FLAGS := $(subst -GSAMPLES_PER_SECOND=320000 -GFFT_LOG2_MAX=8,\
                    -GSAMPLES_PER_SECOND=200000000 -GFFT_LOG2_MAX=13,$(TOP_TB_FLAGS))

# The full-length build takes the models of tb/top/full in place of those of the same
# name: the capture's DELAYF, IDDRX2F and ECLKSYNCB, and the SRAM with its board. They
# give the design the same inputs, but the delayed pin edges and the SRAM side of the
# board cost no time steps of their own. top-full-models compares them with the models
# they replace.
TOP_FULL_MODELS := $(filter-out %_check.sv,$(wildcard tb/top/full/*.v tb/top/full/*.sv))
TOP_FULL_INPUTS := $(TOP_FULL_MODELS) \
                   $(foreach f,$(TOP_TB_INPUTS),$(if $(filter $(notdir $(f)),$(notdir $(TOP_FULL_MODELS))),,$(f)))

$(TOP_TB_BUILD)/obj_full/tb_top: $(TOP_FULL_INPUTS) mk/top.mk
	@mkdir -p $(dir $@)
	verilator $(TOP_FULL_FLAGS) -j $(TOP_BUILD_JOBS) --Mdir $(dir $@) -o tb_top $(TOP_FULL_INPUTS) \
	    > $(TOP_TB_BUILD)/build_full.log 2>&1 || { tail -30 $(TOP_TB_BUILD)/build_full.log; exit 1; }

# Each check builds the replaced models under a new name beside the full-build ones
TOP_MODELS_BUILD := $(TOP_TB_BUILD)/full_models
TOP_MODELS_FLAGS := --binary --timing --timescale 1ps/1ps -O3 -Wno-fatal -Wno-lint -Wno-style

$(TOP_MODELS_BUILD)/gearbox/gearbox_check: tb/top/full/gearbox_check.sv tb/top/full/DELAYF.v \
                                           tb/top/full/IDDRX2F.v tb/ecp5/DELAYF.v tb/ecp5/IDDRX2F.v \
                                           tb/ecp5/CLKDIVF.v mk/top.mk
	@mkdir -p $(dir $@)
	sed 's/^module DELAYF /module DELAYF_REFERENCE /' tb/ecp5/DELAYF.v > $(dir $@)DELAYF_REFERENCE.v
	sed 's/^module IDDRX2F /module IDDRX2F_REFERENCE /' tb/ecp5/IDDRX2F.v > $(dir $@)IDDRX2F_REFERENCE.v
	verilator $(TOP_MODELS_FLAGS) --top-module gearbox_check --Mdir $(dir $@)obj -o ../gearbox_check \
	    $(dir $@)DELAYF_REFERENCE.v $(dir $@)IDDRX2F_REFERENCE.v tb/ecp5/CLKDIVF.v \
	    tb/top/full/DELAYF.v tb/top/full/IDDRX2F.v tb/top/full/gearbox_check.sv \
	    > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

$(TOP_MODELS_BUILD)/sram/sram_check: tb/top/full/sram_check.sv tb/top/full/sram_board.sv \
                                     tb/top/full/sram_zbt.sv tb/detector/sram_board.sv \
                                     tb/models/sram_zbt.sv mk/top.mk
	@mkdir -p $(dir $@)
	sed 's/^module sram_board /module sram_board_REFERENCE /' tb/detector/sram_board.sv \
	    > $(dir $@)sram_board_REFERENCE.sv
	sed 's/^module sram_zbt /module sram_zbt_REFERENCE /' tb/models/sram_zbt.sv > $(dir $@)sram_zbt_REFERENCE.sv
	verilator $(TOP_MODELS_FLAGS) --top-module sram_check --Mdir $(dir $@)obj -o ../sram_check \
	    $(dir $@)sram_board_REFERENCE.sv $(dir $@)sram_zbt_REFERENCE.sv \
	    tb/top/full/sram_board.sv tb/top/full/sram_zbt.sv tb/top/full/sram_check.sv \
	    > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

# Every variable without a reset or declared value starts at a random value drawn from
# the run's seed, so that a case cannot pass on values that only a simulator gives.
TOP_UNIQUE_FLAGS := $(subst --x-assign fast --x-initial fast,--x-assign unique --x-initial unique,$(TOP_TB_FLAGS))

$(TOP_TB_BUILD)/obj_unique/tb_top: $(TOP_TB_INPUTS) mk/top.mk
	@mkdir -p $(dir $@)
	verilator $(TOP_UNIQUE_FLAGS) -j $(TOP_BUILD_JOBS) --Mdir $(dir $@) -o tb_top $(TOP_TB_INPUTS) \
	    > $(TOP_TB_BUILD)/build_unique.log 2>&1 || { tail -30 $(TOP_TB_BUILD)/build_unique.log; exit 1; }
	@touch $@

top-full-models: $(TOP_MODELS_BUILD)/gearbox/gearbox_check $(TOP_MODELS_BUILD)/sram/sram_check
	$(TOP_MODELS_BUILD)/gearbox/gearbox_check > $(TOP_MODELS_BUILD)/gearbox.txt 2>&1; \
	  grep "gearbox_check:" $(TOP_MODELS_BUILD)/gearbox.txt
	$(TOP_MODELS_BUILD)/sram/sram_check > $(TOP_MODELS_BUILD)/sram.txt 2>&1; \
	  grep "sram_check:" $(TOP_MODELS_BUILD)/sram.txt
	@grep -qx "gearbox_check: PASS" $(TOP_MODELS_BUILD)/gearbox.txt
	@grep -qx "sram_check: PASS" $(TOP_MODELS_BUILD)/sram.txt

top-sim: $(TOP_TB_BUILD)/obj/tb_top

top-lint:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module tb_top \
	    $(TOP_TB_DEFINES) tb/top/lint.vlt $(TOP_TB_INPUTS)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# A case leaves report.txt either way and passed only when every check passed.
$(TOP_TB_BUILD)/cases/%/passed: tests/cases/top/%.case $(TOP_TB_BUILD)/obj/tb_top $(TOP_TB_SCRIPTS)
	@mkdir -p $(dir $@)
	@rm -f $@
	$(PYTHON) tb/top/run.py --simulator $(TOP_TB_BUILD)/obj/tb_top --case $< \
	    --directory $(dir $@) --timeout $(TOP_TIMEOUT) > $(dir $@)report.txt 2>&1; \
	  status=$$?; cat $(dir $@)report.txt; test $$status -eq 0 && touch $@

top-cases: $(foreach c,$(TOP_CI_CASES),$(TOP_TB_BUILD)/cases/$(c)/passed)

# Every case's checks must fail against spoiled expectations; the cases run side by side.
top-selfcheck:
	@for c in $(TOP_CI_CASES); do \
	  d=$(TOP_TB_BUILD)/cases/$$c; rm -f $$d/corrupt.status $$d/selfcheck.txt; \
	  if [ -f $$d/events.log ]; then \
	    ( if $(PYTHON) tb/top/compare.py --corrupt $$d > $$d/corrupt.txt 2>&1; then \
	        echo "selfcheck $$c: passed with spoiled expectations"; \
	      else echo "selfcheck $$c: fails on spoiled expectations, as it must"; \
	        touch $$d/corrupt.status; fi ) > $$d/selfcheck.txt & \
	  fi; \
	done; wait; fails=0; \
	for c in $(TOP_CI_CASES); do \
	  d=$(TOP_TB_BUILD)/cases/$$c; \
	  if [ -f $$d/selfcheck.txt ]; then cat $$d/selfcheck.txt; \
	  else echo "selfcheck $$c: no run to check"; fi; \
	  test -f $$d/corrupt.status || fails=1; \
	done; exit $$fails

test-top: top-lint $(TOP_TB_BUILD)/obj/tb_top
	cd model && $(PYTHON) -m pytest -q tests/test_top.py
	@$(MAKE) --no-print-directory -k -j 8 top-cases; status=$$?; \
	  $(MAKE) --no-print-directory top-selfcheck; self=$$?; \
	  $(PYTHON) tb/top/summary.py $(TOP_TB_BUILD)/cases $(TOP_CI_CASES); \
	  test $$status -eq 0 -a $$self -eq 0

TESTS += test-top

# ----------------------------------------------------------------------------
# Power-up on random initial values
# ----------------------------------------------------------------------------
# The power-up case runs on the build whose variables without a reset or declared
# value start at random values, once for each seed of a fixed list, so that every
# run can be repeated. Its checks must also fail against spoiled expectations.
POWERUP_SEEDS ?= 1 2 3 4 5 6 7 8
POWERUP_BUILD := $(TOP_TB_BUILD)/powerup

.PHONY: test-powerup

$(POWERUP_BUILD)/seed%/passed: tests/cases/top/powerup.case $(TOP_TB_BUILD)/obj_unique/tb_top \
                               $(TOP_TB_SCRIPTS)
	@mkdir -p $(dir $@)
	@rm -f $@
	@$(PYTHON) tb/top/run.py --simulator $(TOP_TB_BUILD)/obj_unique/tb_top --case $< --seed $* \
	    --directory $(dir $@) --timeout $(TOP_TIMEOUT) > $(dir $@)report.txt 2>&1; \
	  status=$$?; sed 's/^/seed $*: /' $(dir $@)report.txt; test $$status -eq 0 && touch $@

test-powerup: $(TOP_TB_BUILD)/obj_unique/tb_top
	@$(MAKE) --no-print-directory -k -j 3 $(foreach s,$(POWERUP_SEEDS),$(POWERUP_BUILD)/seed$(s)/passed); \
	  status=$$?; first=$(POWERUP_BUILD)/seed$(firstword $(POWERUP_SEEDS)); \
	  if [ ! -f $$first/events.log ]; then \
	    echo "test-powerup: seed $(firstword $(POWERUP_SEEDS)) left no run to check"; self=1; \
	  elif $(PYTHON) tb/top/compare.py --corrupt $$first > $$first/corrupt.txt 2>&1; then \
	    echo "test-powerup: passed with spoiled expectations"; self=1; \
	  else echo "test-powerup: fails on spoiled expectations, as it must"; self=0; fi; \
	  passed=0; for s in $(POWERUP_SEEDS); do \
	    test -f $(POWERUP_BUILD)/seed$$s/passed && passed=$$((passed + 1)); done; \
	  echo "test-powerup: $$passed of $(words $(POWERUP_SEEDS)) seeds passed"; \
	  test $$status -eq 0 -a $$self -eq 0

TESTS += test-powerup

# ----------------------------------------------------------------------------
# Outside CI
# ----------------------------------------------------------------------------
top-coverage: $(TOP_TB_BUILD)/obj_coverage/tb_top
	@mkdir -p $(TOP_TB_BUILD)/coverage
	$(PYTHON) tb/top/run.py --simulator $< --case tests/cases/top/resets.case \
	    --directory $(TOP_TB_BUILD)/coverage/resets --timeout 3600 \
	    --coverage $(TOP_TB_BUILD)/coverage/resets.dat || true
	verilator_coverage --write-info $(TOP_TB_BUILD)/coverage/coverage.info \
	    $(TOP_TB_BUILD)/coverage/resets.dat
	$(PYTHON) tb/top/coverage.py $(TOP_TB_BUILD)/coverage/coverage.info --target 90

# Line coverage of the whole testbench is coverage-all's (release.mk); top-coverage
# measures the resets case alone, which cannot reach the 90% target by itself.
sim-full: $(TOP_TB_BUILD)/obj/tb_top
	@$(MAKE) --no-print-directory -k -j 8 TOP_TIMEOUT=7200 \
	    $(foreach c,$(TOP_ALL_CASES),$(TOP_TB_BUILD)/cases/$(c)/passed); status=$$?; \
	  $(PYTHON) tb/top/summary.py $(TOP_TB_BUILD)/cases $(TOP_ALL_CASES); \
	  test $$status -eq 0

FULL_RUNS += sim-full

# Full-length cases run on the production-second build, each for up to a day. The
# model's state is kept on huge pages, which took about 5% off the run time.
TOP_FULL_TIMEOUT ?= 86400
TOP_FULL_ENV     ?= GLIBC_TUNABLES=glibc.malloc.hugetlb=1

$(TOP_TB_BUILD)/full/%/passed: tests/cases/top/%.case $(TOP_TB_BUILD)/obj_full/tb_top $(TOP_TB_SCRIPTS)
	@mkdir -p $(dir $@)
	@rm -f $@
	$(TOP_FULL_ENV) $(PYTHON) tb/top/run.py --simulator $(TOP_TB_BUILD)/obj_full/tb_top --case $< \
	    --directory $(dir $@) --timeout $(TOP_FULL_TIMEOUT) > $(dir $@)report.txt 2>&1; \
	  status=$$?; cat $(dir $@)report.txt; test $$status -eq 0 && touch $@

top-full: top-full-models $(foreach c,$(TOP_FULL_CASES),$(TOP_TB_BUILD)/full/$(c)/passed)

# The first 30 ms of full_rates alone, about a quarter of an hour
top-full-short: $(TOP_TB_BUILD)/full/full_rates_short/passed

FULL_RUNS += top-full

# ----------------------------------------------------------------------------
# Busiest detector setting beside 600 Mb/s of recording, outside CI
# ----------------------------------------------------------------------------
# A second of 311,808 converter samples gives 1,218 outputs at D = 2 (4 N + 194), so
# the partial block holds the 194 samples of the production second at N = 256.
TOP_BUSIEST_FLAGS := $(subst -GSAMPLES_PER_SECOND=320000,-GSAMPLES_PER_SECOND=311808,$(TOP_TB_FLAGS))

.PHONY: top-busiest

$(TOP_TB_BUILD)/obj_busiest/tb_top: $(TOP_TB_INPUTS) mk/top.mk
	@mkdir -p $(dir $@)
	verilator $(TOP_BUSIEST_FLAGS) -j $(TOP_BUILD_JOBS) --Mdir $(dir $@) -o tb_top $(TOP_TB_INPUTS) \
	    > $(TOP_TB_BUILD)/build_busiest.log 2>&1 || { tail -30 $(TOP_TB_BUILD)/build_busiest.log; exit 1; }

$(TOP_TB_BUILD)/busiest/%/passed: tests/cases/top/%.case $(TOP_TB_BUILD)/obj_busiest/tb_top $(TOP_TB_SCRIPTS)
	@mkdir -p $(dir $@)
	@rm -f $@
	$(PYTHON) tb/top/run.py --simulator $(TOP_TB_BUILD)/obj_busiest/tb_top --case $< \
	    --directory $(dir $@) --timeout 3600 > $(dir $@)report.txt 2>&1; \
	  status=$$?; cat $(dir $@)report.txt; test $$status -eq 0 && touch $@

top-busiest: $(foreach c,$(TOP_BUSIEST_CASES),$(TOP_TB_BUILD)/busiest/$(c)/passed)
