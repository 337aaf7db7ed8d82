# ============================================================================
# detector.mk : SRAM controllers and detector, tests and timing
# ============================================================================

DET_BUILD    := $(BUILD)/detector
DET_COMMON   := rtl/common/olr_pkg.sv rtl/detector/detector_pkg.sv rtl/common/sync_bit.sv \
                rtl/common/reset_sync.sv rtl/common/cdc_fifo.sv rtl/detector/detector_fifo.sv \
                rtl/detector/detector_ram_fifo.sv
DET_SRAM_RTL := $(DET_COMMON) rtl/detector/sram_queue.sv rtl/detector/sram_port.sv rtl/detector/sram_ctrl.sv
DET_SRAM_PRIMS := tb/ecp5/ODDRX1F.v tb/ecp5/OFS1P3DX.v tb/ecp5/OFS1P3BX.v \
                tb/ecp5/IFS1P3DX.v tb/ecp5/BB.v tb/ecp5/DCCA.v
DET_SRAM_TB  := tb/models/sram_zbt.sv tb/detector/sram_board.sv tb/detector/tb_sram.sv
DET_VFLAGS   := --binary --timing -O2 -Wno-fatal -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD
DET_FFT_RTL  := rtl/common/register_copy.sv rtl/detector/detector_mult.sv rtl/detector/fft_delay.sv \
                rtl/detector/fft_butterfly.sv rtl/detector/fft_twiddle.sv rtl/detector/fft_pipeline.sv
DET_FFT_TB   := tb/ecp5/MULT18X18D.v tb/detector/tb_fft.sv
DET_CORE_RTL := rtl/detector/detector_writer.sv rtl/detector/detector_reader.sv \
                rtl/detector/detector_accumulator.sv rtl/detector/detector_measure_tables.sv \
                rtl/detector/detector_measure.sv rtl/detector/detector_finish.sv
DET_UNIT_RTL := $(DET_SRAM_RTL) rtl/detector/sram_channel.sv $(DET_FFT_RTL) $(DET_CORE_RTL) \
                rtl/detector/detector_unit.sv
DET_UNIT_TB  := tb/models/sram_zbt.sv tb/detector/sram_board.sv tb/detector/writer_queue_monitor.sv \
                tb/detector/tb_detector.sv
DET_CASES    := $(shell awk '!/^\#/ && NF {print $$1 ":" $$2 ":" $$3 ":" $$4 ":" $$5 ":" $$6}' \
                  tests/cases/detector/dr7.txt)
DET_SHORT    := $(shell awk '!/^\#/ && NF {print $$1 ":" $$2 ":" $$3 ":" $$4 ":" $$5 ":" $$6}' \
                  tests/cases/detector/short.txt)

# FFT cases: name, length, maximum length, scale schedule
DET_FFT_CASES := sim8:8:8:0x1fff n256:8:13:0x1fff n512:9:13:0x1fff n1024:10:13:0x1fff \
                 n2048:11:13:0x1fff n4096:12:13:0x1fff n8192:13:13:0x1fff \
                 sat2048:11:13:0x0f0f

# SRAM clock source phase in use (0.94 ns ahead of mem_clk) and one that moves the
# read window off the capture edge, which must fail
DET_PHASE_GOOD := 6563
DET_PHASE_BAD  := 2500

TESTS += test-detector

.PHONY: test-detector lint-detector model-detector sim-detector-sram sim-detector-fft \
        sim-detector-fft-saturation sim-detector-dr7 sim-detector-short sim-detector-seconds \
        ooc-detector \
        figures-detector

test-detector: lint-detector check-measure-tables model-detector sim-detector-sram sim-detector-fft \
               sim-detector-short sim-detector-dr7

lint-detector:
	verilator --lint-only -Wall flow/lint.vlt $(DET_SRAM_PRIMS) $(DET_SRAM_RTL) --top-module sram_port
	verilator --lint-only -Wall flow/lint.vlt $(DET_SRAM_PRIMS) $(DET_SRAM_RTL) --top-module sram_ctrl
	for m in 8 13; do \
	  verilator --lint-only -Wall -GFFT_LOG2_MAX=$$m flow/lint.vlt $(DET_SRAM_PRIMS) \
	      tb/ecp5/MULT18X18D.v $(DET_UNIT_RTL) --top-module detector_unit || exit 1; \
	done

	for m in 8 13; do \
	  verilator --lint-only -Wall -GLENGTH_LOG2_MAX=$$m flow/lint.vlt tb/ecp5/MULT18X18D.v \
	      $(DET_FFT_RTL) --top-module fft_pipeline || exit 1; \
	done

model-detector:
	cd model && $(PYTHON) -m pytest -q tests/test_detector_fft.py tests/test_detector.py

# The committed measurement tables must equal their generator's output, and a
# copy with one gain entry changed must not
DET_TABLES := $(DET_BUILD)/tables

.PHONY: check-measure-tables

check-measure-tables: rtl/detector/measure_tables.py model/olr/measure.py
	@mkdir -p $(DET_TABLES)
	$(PYTHON) rtl/detector/measure_tables.py > $(DET_TABLES)/generated.sv
	@cmp rtl/detector/detector_measure_tables.sv $(DET_TABLES)/generated.sv \
	    || { echo "rtl/detector/detector_measure_tables.sv differs from its generator"; exit 1; }
	@sed '0,/16.h9b75,/s//16'"'"'h9b74,/' rtl/detector/detector_measure_tables.sv > $(DET_TABLES)/spoiled.sv
	@! cmp -s rtl/detector/detector_measure_tables.sv $(DET_TABLES)/spoiled.sv \
	    || { echo "check-measure-tables: fault not planted"; exit 1; }
	@! cmp -s $(DET_TABLES)/spoiled.sv $(DET_TABLES)/generated.sv \
	    || { echo "check-measure-tables: a changed gain entry passed"; exit 1; }
	@echo "measurement tables equal their generator, a changed gain entry is caught"

# ----------------------------------------------------------------------------
# SRAM port and controller against the SRAM model
# ----------------------------------------------------------------------------
$(DET_BUILD)/sram_%/tb_sram: $(DET_SRAM_RTL) $(DET_SRAM_PRIMS) $(DET_SRAM_TB) mk/detector.mk
	@mkdir -p $(dir $@)
	verilator $(DET_VFLAGS) --Mdir $(dir $@)obj -o $(abspath $@) --top-module tb_sram \
	    -GCAPTURE_PHASE=$* $(DET_SRAM_PRIMS) $(DET_SRAM_RTL) $(DET_SRAM_TB) \
	    > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

sim-detector-sram: $(DET_BUILD)/sram_$(DET_PHASE_GOOD)/tb_sram $(DET_BUILD)/sram_$(DET_PHASE_BAD)/tb_sram
	$(DET_BUILD)/sram_$(DET_PHASE_GOOD)/tb_sram > $(DET_BUILD)/sram_$(DET_PHASE_GOOD)/sim.log 2>&1 || true
	grep "tb_sram:" $(DET_BUILD)/sram_$(DET_PHASE_GOOD)/sim.log
	grep -qx "PASS" $(DET_BUILD)/sram_$(DET_PHASE_GOOD)/sim.log
	$(DET_BUILD)/sram_$(DET_PHASE_BAD)/tb_sram > $(DET_BUILD)/sram_$(DET_PHASE_BAD)/sim.log 2>&1 || true
	grep "tb_sram:" $(DET_BUILD)/sram_$(DET_PHASE_BAD)/sim.log
	@grep -qx "FAIL" $(DET_BUILD)/sram_$(DET_PHASE_BAD)/sim.log \
	    || { echo "capture outside the read window was not caught"; exit 1; }

# ----------------------------------------------------------------------------
# Both SRAM controllers with a stalled consumer, response FIFOs filled
# ----------------------------------------------------------------------------
# The dsp side keeps the detector's 16 reads outstanding, and one read more must
# lose a word. The changed expected word is read 5,000 of each SRAM.
DET_FILL_TB := tb/models/sram_zbt.sv tb/detector/sram_board.sv tb/detector/tb_sram_fill.sv
DET_FILL    := $(DET_BUILD)/sram_fill

TESTS += sim-detector-sram-fill check-sram-read-bound

.PHONY: sim-detector-sram-fill check-sram-read-bound

$(DET_FILL)/tb_sram_fill: $(DET_SRAM_RTL) rtl/detector/sram_channel.sv $(DET_SRAM_PRIMS) $(DET_FILL_TB) \
                          mk/detector.mk
	@mkdir -p $(dir $@)
	verilator $(DET_VFLAGS) --Mdir $(dir $@)obj -o $(abspath $@) --top-module tb_sram_fill \
	    -GCAPTURE_PHASE=$(DET_PHASE_GOOD) $(DET_SRAM_PRIMS) $(DET_SRAM_RTL) \
	    rtl/detector/sram_channel.sv $(DET_FILL_TB) \
	    > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

sim-detector-sram-fill: $(DET_FILL)/tb_sram_fill
	$(DET_FILL)/tb_sram_fill > $(DET_FILL)/sim.log 2>&1 || true
	grep "tb_sram_fill:" $(DET_FILL)/sim.log
	grep -qx PASS $(DET_FILL)/sim.log
	$(DET_FILL)/tb_sram_fill +spoil=5000 > $(DET_FILL)/spoiled.log 2>&1 || true
	@grep -q "SRAM A: read 5000 of" $(DET_FILL)/spoiled.log \
	    && grep -q "SRAM B: read 5000 of" $(DET_FILL)/spoiled.log \
	    && grep -qx FAIL $(DET_FILL)/spoiled.log \
	    && echo "changed expected word caught on both SRAMs" \
	    || { echo "changed expected word not caught"; exit 1; }
	$(DET_FILL)/tb_sram_fill +read_limit=17 > $(DET_FILL)/limit17.log 2>&1 || true
	grep "tb_sram_fill:" $(DET_FILL)/limit17.log
	@grep -q "SRAM A: response_overflow set" $(DET_FILL)/limit17.log \
	    && grep -q "SRAM B: response_overflow set" $(DET_FILL)/limit17.log \
	    && grep -qx FAIL $(DET_FILL)/limit17.log \
	    && echo "17 reads outstanding lose a word, as they must" \
	    || { echo "17 reads outstanding were not caught"; exit 1; }

# ----------------------------------------------------------------------------
# SRAM B read bound: accumulator in-flight entries against the response FIFO
# ----------------------------------------------------------------------------
# The parameters are read from the elaborated design. Each planted copy must
# fail: a deeper in-flight queue, a response FIFO made shallower where the port
# is instantiated, an in-flight queue under another name and a port parameter
# under another name.
READ_BOUND := $(BUILD)/read-bound
READ_BOUND_FLAGS := --json-only --timing -Wno-fatal -Wno-lint -Wno-style

check-sram-read-bound: flow/sram_read_bound.py $(RTL) $(ECP5_MODELS)
	@rm -rf $(READ_BOUND) && mkdir -p $(READ_BOUND)
	verilator $(READ_BOUND_FLAGS) --Mdir $(READ_BOUND)/design $(ECP5_MODELS) $(RTL) --top-module $(TOP) \
	    > $(READ_BOUND)/design.log 2>&1 || { tail -20 $(READ_BOUND)/design.log; exit 1; }
	$(PYTHON) flow/sram_read_bound.py $(READ_BOUND)/design/V$(TOP).tree.json
	@for fault in deeper_flight:detector_accumulator:'s/DEPTH_LOG2 (4)) flight/DEPTH_LOG2 (5)) flight/' \
	              shallow_response:sram_channel:'s/sram_port port (/sram_port #(.RESPONSE_DEPTH_LOG2 (3)) port (/' \
	              renamed_flight:detector_accumulator:'s/) flight (/) in_flight (/' \
	              renamed_depth:sram_port:'s/RESPONSE_DEPTH_LOG2/RESPONSE_WORDS_LOG2/g'; do \
	  name=$${fault%%:*}; rest=$${fault#*:}; file=rtl/detector/$${rest%%:*}.sv; edit=$${rest#*:}; \
	  dir=$(READ_BOUND)/$$name; mkdir -p $$dir; \
	  sed "$$edit" $$file > $$dir/$$(basename $$file); \
	  cmp -s $$file $$dir/$$(basename $$file) && { echo "$$name: fault not planted"; exit 1; }; \
	  sources=$$(for f in $(DET_UNIT_RTL); do [ $$f = $$file ] && echo $$dir/$$(basename $$file) || echo $$f; done); \
	  verilator $(READ_BOUND_FLAGS) --Mdir $$dir/tree $(DET_SRAM_PRIMS) tb/ecp5/MULT18X18D.v $$sources \
	      --top-module detector_unit > $$dir/tree.log 2>&1 || { tail -20 $$dir/tree.log; exit 1; }; \
	  if $(PYTHON) flow/sram_read_bound.py $$dir/tree/Vdetector_unit.tree.json > $$dir/check.log; then \
	    cat $$dir/check.log; echo "check-sram-read-bound: $$name passed"; exit 1; \
	  fi; \
	  grep -E "MISMATCH|no such instance|no parameter" $$dir/check.log; \
	  echo "check-sram-read-bound: $$name fails, as it must"; \
	done

# ----------------------------------------------------------------------------
# Reads outstanding and response fill of both ports in the unit, outside CI
# ----------------------------------------------------------------------------
# A monitor is bound into each sram_port of the DR-7 case at P = 4, where three
# blocks in four read SRAM B. A limit of 15 reads must fail on SRAM A, whose
# reader keeps 16 in flight.
DET_MONITOR := $(DET_BUILD)/unit_monitor

.PHONY: sim-detector-read-monitor

$(DET_MONITOR)/tb_detector: $(DET_UNIT_RTL) $(DET_SRAM_PRIMS) $(DET_UNIT_TB) tb/detector/sram_read_monitor.sv \
                            mk/detector.mk
	@mkdir -p $(dir $@)obj
	verilator $(DET_VFLAGS) --Mdir $(dir $@)obj -o $(abspath $@) --top-module tb_detector \
	    -GFFT_LOG2_MAX=8 -GCAPTURE_PHASE=$(DET_PHASE_GOOD) $(DET_SRAM_PRIMS) tb/ecp5/MULT18X18D.v \
	    $(DET_UNIT_RTL) $(DET_UNIT_TB) tb/detector/sram_read_monitor.sv \
	    > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

sim-detector-read-monitor: $(DET_MONITOR)/tb_detector model/olr/detector.py
	cd model && $(PYTHON) -m olr.detector case $(abspath $(DET_MONITOR))/dr7_p4 --period 4 --decimation 2 \
	    --rate 0.0000152587890625 --pace 96 --invalid - > $(abspath $(DET_MONITOR))/dr7_p4.model.log
	$(DET_MONITOR)/tb_detector +case=$(DET_MONITOR)/dr7_p4 > $(DET_MONITOR)/dr7_p4.log 2>&1 || true
	grep -E "tb_detector:|sram_read_monitor:" $(DET_MONITOR)/dr7_p4.log
	grep -qx PASS $(DET_MONITOR)/dr7_p4.log
	test "$$(grep -c 'sram_read_monitor: .*PASS$$' $(DET_MONITOR)/dr7_p4.log)" = 2
	$(DET_MONITOR)/tb_detector +case=$(DET_MONITOR)/dr7_p4 +read_limit=15 > $(DET_MONITOR)/limit15.log 2>&1 || true
	@grep -q 'sram_read_monitor: .*sram_a.*FAIL$$' $(DET_MONITOR)/limit15.log \
	    && echo "a limit of 15 reads fails on SRAM A, as it must" \
	    || { echo "a limit of 15 reads passed on SRAM A"; exit 1; }

# ----------------------------------------------------------------------------
# FFT against the bit-exact model, with random stalls
# ----------------------------------------------------------------------------
$(DET_BUILD)/fft_%/tb_fft: $(DET_FFT_RTL) $(DET_FFT_TB) mk/detector.mk
	@mkdir -p $(dir $@)obj
	verilator $(DET_VFLAGS) --Mdir $(dir $@)obj -o $(abspath $@) --top-module tb_fft \
	    -GLENGTH_LOG2_MAX=$* $(DET_FFT_TB) $(DET_FFT_RTL) \
	    > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

sim-detector-fft: $(DET_BUILD)/fft_8/tb_fft $(DET_BUILD)/fft_13/tb_fft model/olr/fft.py
	@for c in $(DET_FFT_CASES); do \
	  set -- $$(echo $$c | tr ':' ' '); \
	  dir=$(DET_BUILD)/fft_cases/$$1; \
	  (cd model && $(PYTHON) -m olr.fft $(abspath $(DET_BUILD))/fft_cases/$$1 --length-log2 $$2 \
	      --length-log2-max $$3 --scale $$4 --blocks 4 --seed $$2) || exit 1; \
	  $(DET_BUILD)/fft_$$3/tb_fft +case=$$dir > $$dir/sim.log 2>&1; \
	  grep "tb_fft:" $$dir/sim.log; grep -qx PASS $$dir/sim.log || { echo "case $$1 FAILED"; exit 1; }; \
	done
	@# A corrupted expected word must be caught
	@dir=$(DET_BUILD)/fft_cases/corrupt; rm -rf $$dir; cp -r $(DET_BUILD)/fft_cases/sim8 $$dir; \
	  sed -i '100s/^./f/' $$dir/expected.txt; \
	  $(DET_BUILD)/fft_8/tb_fft +case=$$dir > $$dir/sim.log 2>&1; \
	  grep -qx FAIL $$dir/sim.log && echo "corrupted expected output caught" \
	    || { echo "corrupted expected output not caught"; exit 1; }

# Partly unscaled schedule that saturates inside the pipeline
sim-detector-fft-saturation: $(DET_BUILD)/fft_13/tb_fft model/olr/fft.py
	cd model && $(PYTHON) -m olr.fft $(abspath $(DET_BUILD))/fft_cases/saturate \
	    --length-log2 11 --length-log2-max 13 --scale 0x0f0f --blocks 4 --seed 11
	$(DET_BUILD)/fft_13/tb_fft +case=$(DET_BUILD)/fft_cases/saturate > $(DET_BUILD)/fft_cases/saturate/sim.log 2>&1; \
	  grep "tb_fft:" $(DET_BUILD)/fft_cases/saturate/sim.log; grep -qx PASS $(DET_BUILD)/fft_cases/saturate/sim.log

# ----------------------------------------------------------------------------
# Detector unit against the model: DR-7 cases, a corrupted expectation, resets
# ----------------------------------------------------------------------------
$(DET_BUILD)/unit_8/tb_detector: $(DET_UNIT_RTL) $(DET_SRAM_PRIMS) $(DET_UNIT_TB) mk/detector.mk
	@mkdir -p $(dir $@)obj
	verilator $(DET_VFLAGS) --Mdir $(dir $@)obj -o $(abspath $@) --top-module tb_detector \
	    -GFFT_LOG2_MAX=8 -GCAPTURE_PHASE=$(DET_PHASE_GOOD) $(DET_SRAM_PRIMS) tb/ecp5/MULT18X18D.v \
	    $(DET_UNIT_RTL) $(DET_UNIT_TB) \
	    > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

sim-detector-dr7: $(DET_BUILD)/unit_8/tb_detector model/olr/detector.py model/olr/fft.py
	@mkdir -p $(DET_BUILD)/cases
	@for c in $(DET_CASES); do \
	  set -- $$(echo $$c | sed 's/:/ /; s/:/ /; s/:/ /; s/:/ /; s/:/ /'); \
	  (cd model && $(PYTHON) -m olr.detector case $(abspath $(DET_BUILD))/cases/$$1 --period $$2 \
	      --decimation $$3 --rate $$4 --pace $$5 --invalid $$6 \
	      > $(abspath $(DET_BUILD))/cases/$$1.model.log) & \
	done; wait
	@for c in $(DET_CASES); do \
	  set -- $$(echo $$c | tr ':' ' '); \
	  test -s $(DET_BUILD)/cases/$$1/sram_b.txt || { echo "case $$1 not generated"; exit 1; }; \
	done
	@pids=""; for c in $(DET_CASES); do \
	  set -- $$(echo $$c | tr ':' ' '); \
	  $(DET_BUILD)/unit_8/tb_detector +case=$(DET_BUILD)/cases/$$1 > $(DET_BUILD)/cases/$$1/sim.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; wait $$pids
	@for c in $(DET_CASES); do \
	  set -- $$(echo $$c | tr ':' ' '); dir=$(DET_BUILD)/cases/$$1; \
	  grep "tb_detector:" $$dir/sim.log; grep -qx PASS $$dir/sim.log || { echo "case $$1 FAILED"; exit 1; }; \
	done
	@# One changed SRAM B sum and one changed rate step must both be caught
	@dir=$(DET_BUILD)/cases/corrupt; rm -rf $$dir; cp -r $(DET_BUILD)/cases/dr7_p1 $$dir; \
	  sed -i '2s/ .\(........\)$$/ f\1/' $$dir/sram_b.txt; \
	  sed -i '3s/ 0000000000 / 0000000001 /' $$dir/updates.txt; \
	  $(DET_BUILD)/unit_8/tb_detector +case=$$dir > $$dir/sim.log 2>&1; \
	  grep -q "SRAM B .*expected" $$dir/sim.log && grep -q "update 1:" $$dir/sim.log && grep -qx FAIL $$dir/sim.log \
	    && echo "corrupted SRAM B sum and update caught" \
	    || { echo "corrupted expectation not caught"; exit 1; }
	@# A mem reset and a dsp reset in mid-traffic, each with an access right after it,
	@# against the model restarted at the same time step: name, domain, P, time step.
	@# At P = 1 the steps fall inside the carriers' periods that begin at time steps
	@# 1,506 (block 1 of second 1) and 2,274 (its partial block of 226 samples).
	@failed=""; for r in reset_mem:mem:4:2100 reset_dsp:dsp:2:2100 reset_mem_p1:mem:1:1600 \
	          reset_dsp_p1:dsp:1:2350; do \
	  set -- $$(echo $$r | tr ':' ' '); name=$$1; dir=$(abspath $(DET_BUILD))/cases/$$1; shift; \
	  (cd model && $(PYTHON) -m olr.detector case $$dir --period $$2 --decimation 2 \
	      --pace 96 --restart $$3 > $$dir.model.log) || exit 1; \
	  $(DET_BUILD)/unit_8/tb_detector +case=$$dir +reset=$$1 > $$dir/sim.log 2>&1; \
	  grep "tb_detector:" $$dir/sim.log; \
	  grep -qx PASS $$dir/sim.log || { grep -v "^tb_detector:\|^- \|^$$" $$dir/sim.log | head -5; \
	                                  echo "case $$name FAILED"; failed="$$failed $$name"; }; \
	done; test -z "$$failed" || { echo "reset cases failed:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Detector unit with a partial block under and at N/2 samples
# ----------------------------------------------------------------------------
sim-detector-short: $(DET_BUILD)/unit_8/tb_detector model/olr/detector.py model/olr/fft.py
	@mkdir -p $(DET_BUILD)/cases
	@for c in $(DET_SHORT); do \
	  set -- $$(echo $$c | tr ':' ' '); rm -rf $(DET_BUILD)/cases/$$1; \
	  (cd model && $(PYTHON) -m olr.detector case $(abspath $(DET_BUILD))/cases/$$1 --period $$2 \
	      --decimation $$3 --second-outputs $$4 --pace $$5 \
	      > $(abspath $(DET_BUILD))/cases/$$1.model.log) & \
	done; wait
	@for c in $(DET_SHORT); do \
	  set -- $$(echo $$c | tr ':' ' '); \
	  test -s $(DET_BUILD)/cases/$$1/sram_b.txt || { echo "case $$1 not generated"; exit 1; }; \
	done
	@pids=""; for c in $(DET_SHORT); do \
	  set -- $$(echo $$c | tr ':' ' '); \
	  $(DET_BUILD)/unit_8/tb_detector +case=$(DET_BUILD)/cases/$$1 +partial=$$6 \
	      > $(DET_BUILD)/cases/$$1/sim.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; wait $$pids
	@failed=""; for c in $(DET_SHORT); do \
	  set -- $$(echo $$c | tr ':' ' '); dir=$(DET_BUILD)/cases/$$1; \
	  grep "tb_detector:" $$dir/sim.log; \
	  grep -qx PASS $$dir/sim.log || { grep -v "^tb_detector:\|^- \|^$$" $$dir/sim.log | head -5; \
	                                  echo "case $$1 FAILED"; failed="$$failed $$1"; }; \
	done; test -z "$$failed" || { echo "short cases failed:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Detector unit at N = 8,192 over production seconds, outside CI
# ----------------------------------------------------------------------------
DET_SECONDS := $(shell awk '!/^\#/ && NF {print $$1 ":" $$2 ":" $$3 ":" $$4}' \
                 tests/cases/detector/seconds.txt)

$(DET_BUILD)/unit_13/tb_detector: $(DET_UNIT_RTL) $(DET_SRAM_PRIMS) $(DET_UNIT_TB) mk/detector.mk
	@mkdir -p $(dir $@)obj
	verilator $(DET_VFLAGS) --Mdir $(dir $@)obj -o $(abspath $@) --top-module tb_detector \
	    -GFFT_LOG2_MAX=13 -GCAPTURE_PHASE=$(DET_PHASE_GOOD) $(DET_SRAM_PRIMS) tb/ecp5/MULT18X18D.v \
	    $(DET_UNIT_RTL) $(DET_UNIT_TB) \
	    > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

sim-detector-seconds: $(DET_BUILD)/unit_13/tb_detector model/olr/detector.py
	@mkdir -p $(DET_BUILD)/seconds
	cd model && $(PYTHON) -m olr.detector seconds > $(abspath $(DET_BUILD))/seconds/time_base.txt
	cat $(DET_BUILD)/seconds/time_base.txt
	@for c in $(DET_SECONDS); do \
	  set -- $$(echo $$c | tr ":" " "); dir=$(abspath $(DET_BUILD))/seconds/$$1; \
	  (cd model && $(PYTHON) -m olr.detector case $$dir --decimation $$2 --seconds $$3 \
	      --pace $$4 > $$dir.model.log) || exit 1; \
	  cat $$dir.model.log; \
	  $(DET_BUILD)/unit_13/tb_detector +case=$$dir +no_criteria > $$dir/sim.log 2>&1; \
	  grep "tb_detector:" $$dir/sim.log; grep -qx PASS $$dir/sim.log || { echo "case $$1 FAILED"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Detector unit with a setting changed while a report is held, outside CI
# ----------------------------------------------------------------------------
# The DR-7 case at P = 1, with a second of 1,500 outputs so that N = 512 reads its
# pages in time, pauses at time step 1,600 while the partial block of second 0 is
# reported. The stream is held from word 8 of a report, then LENGTH_LOG2 goes from
# 8 to 9 or D from 2 to 4. Word 1 of every report must give the length and D in
# force when its period began, and at least one report must be held through the
# change.
DET_CHANGE := $(DET_BUILD)/change

.PHONY: sim-detector-change
FULL_RUNS += sim-detector-change

sim-detector-change: $(DET_BUILD)/unit_13/tb_detector model/olr/detector.py
	@rm -rf $(DET_CHANGE) && mkdir -p $(DET_CHANGE)
	cd model && $(PYTHON) -m olr.detector case $(abspath $(DET_CHANGE))/dr7_1500 --period 1 \
	    --decimation 2 --second-outputs 1500 --pace 96 --restart 1600 \
	    > $(abspath $(DET_CHANGE))/dr7_1500.model.log
	@pids=""; for c in length:9 decimation:4; do \
	  $(DET_BUILD)/unit_13/tb_detector +case=$(DET_CHANGE)/dr7_1500 +change_$${c%%:*}=$${c#*:} \
	      > $(DET_CHANGE)/$${c%%:*}.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; wait $$pids
	@failed=""; for kind in length decimation; do \
	  log=$(DET_CHANGE)/$$kind.log; \
	  grep "tb_detector:" $$log; \
	  grep -qx PASS $$log || { grep -v "^tb_detector:\|^- \|^$$" $$log | head -5; \
	                           echo "change of $$kind FAILED"; failed="$$failed $$kind"; }; \
	done; test -z "$$failed" || { echo "change cases failed:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Carrier phase and amplitude against noiseless tones
# ----------------------------------------------------------------------------
# Every report, update and SRAM B word is compared with the model, and each report
# that tests/cases/detector/carrier.txt holds to the bars is compared with the
# injected tone. L = 8 cases run in CI, L = 13 cases outside it. A tone table with one
# phase moved by a degree and one amplitude by 2% must fail.
DET_CARRIER_TABLE := tests/cases/detector/carrier.txt
DET_CARRIER_DIR   := $(DET_BUILD)/carrier
DET_CARRIER_JOBS  ?= 4

# Build, L, case folder
define carrier_cases
	@rm -rf $(3) && mkdir -p $(3)
	@names=$$(awk '!/^#/ && NF && $$2 == $(2) {print $$1}' $(DET_CARRIER_TABLE)); \
	  test -n "$$names" || { echo "no carrier case of L = $(2)"; exit 1; }; \
	  echo "$$names" | xargs -P $(DET_CARRIER_JOBS) -I{} sh -c \
	    'cd model && $(PYTHON) -m olr.carrier_case $(abspath $(3))/{} \
	         $$(awk -v name={} "\$$1 == name {\$$1 = \"\"; print}" ../$(DET_CARRIER_TABLE)) \
	         > $(abspath $(3))/{}.model.log 2>&1' || true; \
	  for name in $$names; do \
	    tail -1 $(3)/$$name.model.log; \
	    test -s $(3)/$$name/carrier.txt || { echo "case $$name not generated"; exit 1; }; \
	  done; \
	  echo "$$names" | xargs -P $(DET_CARRIER_JOBS) -I{} sh -c \
	    '$(1) +case=$(3)/{} +no_criteria +carrier > $(3)/{}/sim.log 2>&1' || true; \
	  failed=""; for name in $$names; do \
	    echo "--- $$name"; grep "tb_detector:" $(3)/$$name/sim.log; \
	    grep -qx PASS $(3)/$$name/sim.log \
	      && grep -q "carrier: \([0-9]*\) of \1 reports met by a tone, .* 0 outside the bars" $(3)/$$name/sim.log \
	      || { grep -v "^tb_detector:\|^- \|^$$" $(3)/$$name/sim.log | head -8; \
	           echo "case $$name FAILED"; failed="$$failed $$name"; }; \
	  done; test -z "$$failed" || { echo "carrier cases failed:$$failed"; exit 1; }
endef

.PHONY: sim-detector-carrier sim-detector-carrier-long

test-detector: sim-detector-carrier

sim-detector-carrier: $(DET_BUILD)/unit_8/tb_detector model/olr/detector.py model/olr/measure.py \
                      model/olr/carrier_case.py $(DET_CARRIER_TABLE)
	$(call carrier_cases,$(DET_BUILD)/unit_8/tb_detector,8,$(DET_CARRIER_DIR))
	@dir=$(DET_CARRIER_DIR)/planted_tone; cp -r $(DET_CARRIER_DIR)/carrier_steady $$dir; \
	  awk 'NR == 3 {$$4 += 1 / 360.0} NR == 5 {$$5 *= 1.02} {print}' \
	      $(DET_CARRIER_DIR)/carrier_steady/carrier.txt > $$dir/carrier.txt; \
	  $(DET_BUILD)/unit_8/tb_detector +case=$$dir +no_criteria +carrier > $$dir/sim.log 2>&1; \
	  grep "carrier:" $$dir/sim.log; \
	  grep -qx FAIL $$dir/sim.log && grep -q "reports met by a tone, .* 2 outside the bars" $$dir/sim.log \
	    && echo "planted_tone: moved phase and amplitude caught" \
	    || { echo "planted_tone: not caught"; exit 1; }

sim-detector-carrier-long: $(DET_BUILD)/unit_13/tb_detector model/olr/detector.py model/olr/measure.py \
                           model/olr/carrier_case.py $(DET_CARRIER_TABLE)
	$(call carrier_cases,$(DET_BUILD)/unit_13/tb_detector,13,$(DET_CARRIER_DIR)_13)

# ----------------------------------------------------------------------------
# Detector unit at the busiest legal setting, outside CI
# ----------------------------------------------------------------------------
# Every case must pass with no overrun, no report lost and no update late, and a case with
# CONTROL bit 1 clear must hold a report of every slot for every block of each
# whole second. The noise case paced at 48 cycles an output shortens every block
# below a page's read, so it must fail on both counts.
DET_BUSIEST     := $(shell awk '!/^\#/ && NF {print $$1 ":" $$2 ":" $$3 ":" $$4 ":" $$5 ":" $$6 ":" $$7}' \
                     tests/cases/detector/busiest.txt)
DET_BUSIEST_DIR := $(DET_BUILD)/busiest

.PHONY: sim-detector-busiest

sim-detector-busiest: $(DET_BUILD)/unit_8/tb_detector model/olr/detector.py model/olr/fft.py \
                      tests/cases/detector/busiest.txt
	@rm -rf $(DET_BUSIEST_DIR) && mkdir -p $(DET_BUSIEST_DIR)
	@for c in $(DET_BUSIEST); do \
	  set -- $$(echo $$c | tr ':' ' '); \
	  carriers=$$([ $$7 = all ] || echo "--carriers $$7"); \
	  (cd model && $(PYTHON) -m olr.detector busiest $(abspath $(DET_BUSIEST_DIR))/$$1 \
	      --decimation $$2 --second-outputs $$3 --seconds $$4 --pace $$5 --post $$6 $$carriers \
	      > $(abspath $(DET_BUSIEST_DIR))/$$1.model.log) & \
	done; wait
	@for c in $(DET_BUSIEST); do \
	  set -- $$(echo $$c | tr ':' ' '); \
	  test -s $(DET_BUSIEST_DIR)/$$1/sram_b.txt || { echo "case $$1 not generated"; exit 1; }; \
	done
	@# The planted case: the noise case with every block cut to 48 cycles an output
	@dir=$(DET_BUSIEST_DIR)/planted_pace; cp -r $(DET_BUSIEST_DIR)/busiest_noise $$dir; \
	  awk '{$$10 = 48; print}' $(DET_BUSIEST_DIR)/busiest_noise/config.txt > $$dir/config.txt; \
	  cmp -s $$dir/config.txt $(DET_BUSIEST_DIR)/busiest_noise/config.txt \
	    && { echo "planted_pace: pace not changed"; exit 1; } || true
	@pids=""; for c in $(DET_BUSIEST) planted_pace:2:0:0:48:0:0; do \
	  set -- $$(echo $$c | tr ':' ' '); dir=$(DET_BUSIEST_DIR)/$$1; \
	  every=$$([ $$6 = 0 ] && echo +every_block); \
	  $(DET_BUILD)/unit_8/tb_detector +case=$$dir +no_criteria +busiest $$every > $$dir/sim.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; wait $$pids
	@failed=""; for c in $(DET_BUSIEST) planted_pace:2:0:0:48:0:0; do \
	  set -- $$(echo $$c | tr ':' ' '); dir=$(DET_BUSIEST_DIR)/$$1; \
	  echo "--- $$1"; cat $(DET_BUSIEST_DIR)/$$1.model.log 2>/dev/null; \
	  grep "tb_detector:" $$dir/sim.log; \
	  if grep -qx PASS $$dir/sim.log \
	     && grep -q "busiest: OVERRUNS 0 (0 pulses), reports [0-9]*, 0 of the model's lost, 0 of" $$dir/sim.log; \
	  then echo "$$1: pass"; result=pass; \
	  else grep -v "^tb_detector:\|^- \|^$$" $$dir/sim.log | head -5; echo "$$1: FAIL"; result=fail; fi; \
	  if [ $$1 = planted_pace ]; then \
	    [ $$result = fail ] && grep -q "busiest: OVERRUNS [1-9]" $$dir/sim.log \
	      && grep -q "reports [0-9]*, [1-9][0-9]* of the model's lost" $$dir/sim.log \
	      && echo "planted_pace: overruns and lost reports caught, as they must be" \
	      || { echo "planted_pace: not caught"; failed="$$failed planted_pace"; }; \
	  elif [ $$result = fail ]; then failed="$$failed $$1"; fi; \
	done; test -z "$$failed" || { echo "busiest cases failed:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Model figures at full size, outside CI (about five minutes on four cores)
# ----------------------------------------------------------------------------
figures-detector:
	@mkdir -p $(DET_BUILD)/figures
	for p in 1 2 4; do \
	  (cd model && $(PYTHON) -m olr.detector pull-in --period $$p \
	      --plot $(abspath $(DET_BUILD))/figures/pull_in_p$$p.png \
	      > $(abspath $(DET_BUILD))/figures/pull_in_p$$p.txt) || exit 1; \
	done
	cd model && $(PYTHON) -m olr.detector rates > $(abspath $(DET_BUILD))/figures/rates.txt
	cat $(DET_BUILD)/figures/pull_in_p4.txt $(DET_BUILD)/figures/rates.txt

# ----------------------------------------------------------------------------
# Out-of-context timing: SRAM controller with pads at 177 MHz, FFT at 100 MHz
# ----------------------------------------------------------------------------
# Route a wrapper on each seed side by side and report mem and dsp after a
# finished route: build folder, netlist, seeds, further nextpnr options
define ooc_route
	rm -f $(1)/pnr_*.log $(1)/report_*.json
	for seed in $(3); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(1)/$(2) \
	      --lpf $(1)/sram.lpf --lpf-allow-unconstrained --out-of-context \
	      --placer static --router router2 --pre-pack $(1)/clocks.py \
	      --report $(1)/report_$$seed.json --seed $$seed $(4) \
	      -l $(1)/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	@# Only the figures after a finished route count
	@failed=0; for seed in $(3); do \
	  log=$(1)/pnr_$$seed.log; \
	  grep -a -q "Routing complete" $$log || { echo "seed $$seed: no finished route"; failed=1; continue; }; \
	  for clock in mem_clk dsp_clk; do \
	    line=$$(sed -n '/Routing complete/,$$p' $$log | grep -a "Max frequency for clock '$$clock'" | tail -1); \
	    test -n "$$line" || { echo "seed $$seed: no figure for $$clock"; failed=1; continue; }; \
	    echo "seed $$seed: $$line"; \
	    case "$$line" in *PASS*) ;; *) failed=1 ;; esac; \
	  done; \
	done; exit $$failed
endef

DET_SEEDS    ?= 1 2
DET_OOC      := $(DET_BUILD)/ooc/unit
DET_OOC_PRIMS := ODDRX1F OFS1P3DX OFS1P3BX IFS1P3DX BB OB MULT18X18D
# Synthesis keeps the hierarchy as the whole-design synthesis does, because a
# flattened read lets equal reset synchronizers of SRAM A and SRAM B merge.
ooc-detector:
	@mkdir -p $(DET_OOC)
	grep -E '"sram_[ab]_' constraints/olr.lpf > $(DET_OOC)/sram.lpf
	printf 'ctx.addClock("mem_clk", 177)\nctx.addClock("mem_capture_clk", 177)\nctx.addClock("dsp_clk", 100)\n' \
	    > $(DET_OOC)/clocks.py
	yosys -l $(DET_OOC)/synth.log -p "read_slang --keep-hierarchy \
	    $(addprefix --blackboxed-module ,$(DET_OOC_PRIMS)) $(foreach p,$(DET_OOC_PRIMS),tb/ecp5/$(p).v) \
	    $(DET_UNIT_RTL) tb/detector/detector_ooc.sv --top detector_ooc ; \
	    synth_ecp5 -nowidelut -top detector_ooc -json $(DET_OOC)/detector_ooc.json ; \
	    tee -o $(DET_OOC)/stat.txt stat" > /dev/null
	# The wrapper's fabric ports are not pins, hence the unconstrained-IO allowance here only.
	# router2 routes, as in the whole-design flow. Each seed places on one thread,
	# so two seeds run side by side on two cores.
	$(call ooc_route,$(DET_OOC),detector_ooc.json,$(DET_SEEDS),--threads 1)

# ----------------------------------------------------------------------------
# Out-of-context timing: both SRAM controllers alone, mem at 177 MHz
# ----------------------------------------------------------------------------
SRAM_SEEDS  ?= 1 2
SRAM_OOC    := $(DET_BUILD)/ooc/sram
SRAM_OOC_PRIMS := ODDRX1F OFS1P3DX OFS1P3BX IFS1P3DX BB OB

.PHONY: ooc-sram

ooc-sram:
	@mkdir -p $(SRAM_OOC)
	grep -E '"sram_[ab]_' constraints/olr.lpf > $(SRAM_OOC)/sram.lpf
	printf 'ctx.addClock("mem_clk", 177)\nctx.addClock("mem_capture_clk", 177)\nctx.addClock("dsp_clk", 100)\n' \
	    > $(SRAM_OOC)/clocks.py
	yosys -l $(SRAM_OOC)/synth.log -p "read_slang --keep-hierarchy \
	    $(addprefix --blackboxed-module ,$(SRAM_OOC_PRIMS)) $(foreach p,$(SRAM_OOC_PRIMS),tb/ecp5/$(p).v) \
	    $(DET_SRAM_RTL) rtl/detector/sram_channel.sv tb/detector/sram_ooc.sv --top sram_ooc ; \
	    synth_ecp5 -nowidelut -top sram_ooc -json $(SRAM_OOC)/sram_ooc.json ; \
	    tee -o $(SRAM_OOC)/stat.txt stat" > /dev/null
	$(call ooc_route,$(SRAM_OOC),sram_ooc.json,$(SRAM_SEEDS),--threads 1)
