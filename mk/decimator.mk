# ============================================================================
# decimator.mk : decimator lint, model tests, testbench and timing
# ============================================================================

DECIMATOR_RTL   := rtl/common/olr_pkg.sv rtl/decimator/decimator_pkg.sv \
                   rtl/decimator/decimator_multiplier.sv rtl/decimator/decimator_lane.sv \
                   rtl/decimator/decimator_unit.sv
DECIMATOR_BUILD := $(BUILD)/decimator
DECIMATOR_SIM   := $(DECIMATOR_BUILD)/obj/Vtb_decimator
DECIMATOR_RUN   := $(PYTHON) tb/decimator/run.py --binary $(DECIMATOR_SIM)
DECIMATOR_SHORT := $(DECIMATOR_BUILD)/short/Vtb_decimator
DECIMATOR_SWEEP := $(PYTHON) tb/decimator/run.py --binary $(DECIMATOR_SHORT) --frames-per-second 100

.PHONY: test-decimator lint-decimator sim-decimator ooc-decimator sweep-decimator changes-decimator

test-decimator: lint-decimator sim-decimator
	cd model && $(PYTHON) -m pytest -q tests/test_decimator.py

lint-decimator:
	verilator --lint-only -Wall flow/lint.vlt tb/decimator/lint.vlt tb/ecp5/MULT18X18D.v \
	    $(DECIMATOR_RTL) --top-module decimator_unit

$(DECIMATOR_SIM): $(DECIMATOR_RTL) tb/decimator/tb_decimator.sv tb/ecp5/MULT18X18D.v
	@mkdir -p $(DECIMATOR_BUILD)
	verilator --binary -j 3 -O2 --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_decimator -Mdir $(DECIMATOR_BUILD)/obj \
	    $(DECIMATOR_RTL) tb/ecp5/MULT18X18D.v tb/decimator/tb_decimator.sv

# A second of 100 frames holds whole outputs at D = 4 and 10, so the write
# sweep can spend two seconds on each write
$(DECIMATOR_SHORT): $(DECIMATOR_RTL) tb/decimator/tb_decimator.sv tb/ecp5/MULT18X18D.v
	@mkdir -p $(DECIMATOR_BUILD)/short
	verilator --binary -j 3 -O2 --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_decimator -Mdir $(DECIMATOR_BUILD)/short -GSAMPLES_PER_SECOND=12800 \
	    $(DECIMATOR_RTL) tb/ecp5/MULT18X18D.v tb/decimator/tb_decimator.sv

# Built again with the top level's CHANNELIZER_DELAY, the one at which the job
# frames of D = 4 and 20 fall just ahead of the epoch and a change of D meets a full
# job queue
DECIMATOR_TOP_DELAY  = $(shell cd model && $(PYTHON) -c "from olr import top; print(top.channelizer_delay())")
DECIMATOR_TOP       := $(DECIMATOR_BUILD)/top/Vtb_decimator
DECIMATOR_CHANGE    := $(PYTHON) tb/decimator/run.py --binary $(DECIMATOR_TOP) \
                       --channelizer-delay $(DECIMATOR_TOP_DELAY)

$(DECIMATOR_TOP): $(DECIMATOR_RTL) tb/decimator/tb_decimator.sv tb/ecp5/MULT18X18D.v rtl/top/olr_top.sv
	@mkdir -p $(DECIMATOR_BUILD)/top
	verilator --binary -j 3 -O2 --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_decimator -Mdir $(DECIMATOR_BUILD)/top \
	    -GCHANNELIZER_DELAY=$(DECIMATOR_TOP_DELAY) \
	    $(DECIMATOR_RTL) tb/ecp5/MULT18X18D.v tb/decimator/tb_decimator.sv

# D = 2,500 runs 36,000 frames, about 14 simulated seconds, to reach valid output
sim-decimator: $(DECIMATOR_SIM) $(DECIMATOR_SHORT) $(DECIMATOR_TOP)
	$(DECIMATOR_RUN) --decimation 1    --frames 300   --work $(DECIMATOR_BUILD)/d1
	$(DECIMATOR_RUN) --decimation 2    --frames 300   --work $(DECIMATOR_BUILD)/d2
	$(DECIMATOR_RUN) --decimation 4    --frames 600   --work $(DECIMATOR_BUILD)/d4
	$(DECIMATOR_RUN) --decimation 10   --frames 900   --work $(DECIMATOR_BUILD)/d10
	$(DECIMATOR_RUN) --decimation 4    --frames 600   --invalid-frames 40 \
	    --work $(DECIMATOR_BUILD)/d4_invalid
	$(DECIMATOR_RUN) --decimation 10   --frames 900   --invalid-frames 40 \
	    --work $(DECIMATOR_BUILD)/d10_invalid
	$(DECIMATOR_RUN) --decimation 2500 --frames 36000 --work $(DECIMATOR_BUILD)/d2500
	$(DECIMATOR_RUN) --decimation 10   --frames 5600  --switch 4 --work $(DECIMATOR_BUILD)/switch
	$(DECIMATOR_RUN) --decimation 2    --frames 5300  --switch 1 --work $(DECIMATOR_BUILD)/switch2
	$(DECIMATOR_RUN) --decimation 10   --frames 2900  --reset 1250 --work $(DECIMATOR_BUILD)/reset
	$(DECIMATOR_RUN) --decimation 4    --frames 2900  --switch 10 --switch-frame 1000 \
	    --reset 1250 --work $(DECIMATOR_BUILD)/reset_switch
	! $(DECIMATOR_RUN) --decimation 10 --frames 900 --corrupt --work $(DECIMATOR_BUILD)/bad
	! $(DECIMATOR_RUN) --decimation 10 --frames 2900 --reset 1250 --corrupt \
	    --work $(DECIMATOR_BUILD)/reset_bad
	$(DECIMATOR_RUN) --decimation 10 --frames 60 --collide --work $(DECIMATOR_BUILD)/collide \
	    | grep "state row read during write"
	$(DECIMATOR_SWEEP) --write-sweep 0 --work $(DECIMATOR_BUILD)/write_sweep0
	$(DECIMATOR_SWEEP) --write-sweep 1 --work $(DECIMATOR_BUILD)/write_sweep1
	$(DECIMATOR_SWEEP) --write-sweep 2 --work $(DECIMATOR_BUILD)/write_sweep2
	$(DECIMATOR_CHANGE) --decimation 4  --switch 1  --frames 5300 --work $(DECIMATOR_BUILD)/change_4_1
	$(DECIMATOR_CHANGE) --decimation 4  --switch 2  --frames 5300 --work $(DECIMATOR_BUILD)/change_4_2
	$(DECIMATOR_CHANGE) --decimation 4  --switch 10 --frames 5300 --work $(DECIMATOR_BUILD)/change_4_10
	$(DECIMATOR_CHANGE) --decimation 20 --switch 1  --frames 5300 --work $(DECIMATOR_BUILD)/change_20_1
	$(DECIMATOR_CHANGE) --decimation 20 --switch 2  --frames 5300 --work $(DECIMATOR_BUILD)/change_20_2
	$(DECIMATOR_CHANGE) --decimation 20 --switch 10 --frames 5300 --work $(DECIMATOR_BUILD)/change_20_10

# Every change between two legal D at the top level's CHANNELIZER_DELAY, outside CI,
# about 25 minutes. Each run lasts one span of the new D and two of its outputs past
# the 5,300 frames of the CI runs, so that it ends with valid outputs. Every run is
# reported and the target fails on any.
DECIMATOR_LEGAL := 1 2 4 10 20 50 100 250 500 1250 2500

changes-decimator: $(DECIMATOR_TOP)
	@mkdir -p $(DECIMATOR_BUILD)/changes
	@fails=0; for from in $(DECIMATOR_LEGAL); do for to in $(DECIMATOR_LEGAL); do \
	  test $$from = $$to && continue; \
	  frames=$$(cd model && $(PYTHON) -c "from olr import decimator; \
	      print(5300 + decimator.setting($$to).span + 2 * $$to)"); \
	  $(DECIMATOR_CHANGE) --decimation $$from --switch $$to --frames $$frames \
	      --work $(DECIMATOR_BUILD)/changes/$${from}_$$to > $(DECIMATOR_BUILD)/changes/$${from}_$$to.txt 2>&1 \
	    || { fails=$$((fails + 1)); echo "D $$from to $$to: FAIL"; \
	         sed -n 2,4p $(DECIMATOR_BUILD)/changes/$${from}_$$to.txt; }; \
	done; done; echo "$$fails changes of D failed"; test $$fails -eq 0

sweep-decimator:
	cd model && $(PYTHON) -m olr.decimator sweep

# Seeds run side by side; the summary fails on a missing report or a miss
DECIMATOR_SEEDS ?= 1 2
DECIMATOR_OOC   := $(DECIMATOR_BUILD)/ooc

ooc-decimator:
	@mkdir -p $(DECIMATOR_OOC)
	rm -f $(DECIMATOR_OOC)/report*.json $(DECIMATOR_OOC)/nextpnr*.log $(DECIMATOR_OOC)/decimator_unit.json
	echo 'ctx.addClock("clk", 100)' > $(DECIMATOR_OOC)/clocks.py
	yosys -q -l $(DECIMATOR_OOC)/yosys.log -p "read_slang --blackboxed-module MULT18X18D \
	    tb/ecp5/MULT18X18D.v $(DECIMATOR_RTL) --top decimator_unit ; \
	    synth_ecp5 -nowidelut -top decimator_unit -json $(DECIMATOR_OOC)/decimator_unit.json ; \
	    tee -q -o $(DECIMATOR_OOC)/utilization.txt stat"
	for seed in $(DECIMATOR_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(DECIMATOR_OOC)/decimator_unit.json \
	      --out-of-context --placer static --pre-pack $(DECIMATOR_OOC)/clocks.py \
	      --report $(DECIMATOR_OOC)/report$$seed.json --seed $$seed \
	      --log $(DECIMATOR_OOC)/nextpnr$$seed.log > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) tb/decimator/ooc_summary.py $(DECIMATOR_OOC) 100 $(DECIMATOR_SEEDS)

TESTS += test-decimator
