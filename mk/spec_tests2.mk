# ============================================================================
# spec_tests2.mk : specification testbenches of capture and MAC
# ============================================================================

SPEC_CAPTURE_BUILD   := $(BUILD)/spec_capture
SPEC_CAPTURE_RTL     := rtl/common/olr_pkg.sv rtl/capture/capture_pkg.sv \
                        $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/capture/*.sv))
SPEC_CAPTURE_RELEASE := release_lone release_pair release_late release_refused \
                        join_after_loss join_later
SPEC_CAPTURE_CASES   := phases pps_width loss dead offset align resets $(SPEC_CAPTURE_RELEASE)

.PHONY: test-spec-capture

$(SPEC_CAPTURE_BUILD)/obj/spec_capture_tb: tb/spec_capture/spec_capture_tb.sv $(SPEC_CAPTURE_RTL) $(ECP5_MODELS)
	@mkdir -p $(dir $@)
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module spec_capture_tb \
	    --Mdir $(SPEC_CAPTURE_BUILD)/obj -o spec_capture_tb \
	    $(ECP5_MODELS) $(SPEC_CAPTURE_RTL) tb/spec_capture/spec_capture_tb.sv >$(SPEC_CAPTURE_BUILD)/build.log 2>&1

test-spec-capture: $(SPEC_CAPTURE_BUILD)/obj/spec_capture_tb
	tb/spec_capture/run_cases.sh $(SPEC_CAPTURE_BUILD) $(SPEC_CAPTURE_CASES)

TESTS += test-spec-capture

SPEC_MAC_BUILD := $(BUILD)/spec_mac
SPEC_MAC_RTL   := rtl/common/olr_pkg.sv rtl/net/net_pkg.sv \
                  $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/net/*.sv))

.PHONY: test-spec-mac

$(SPEC_MAC_BUILD)/obj/spec_mac_tb: tb/spec_mac/spec_mac_tb.sv $(SPEC_MAC_RTL) $(ECP5_MODELS)
	@mkdir -p $(dir $@)
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module spec_mac_tb \
	    --Mdir $(SPEC_MAC_BUILD)/obj -o spec_mac_tb \
	    $(ECP5_MODELS) $(SPEC_MAC_RTL) tb/spec_mac/spec_mac_tb.sv >$(SPEC_MAC_BUILD)/build.log 2>&1

test-spec-mac: $(SPEC_MAC_BUILD)/obj/spec_mac_tb tb/spec_mac/mac_cases.py
	$(PYTHON) tb/spec_mac/mac_cases.py gen $(SPEC_MAC_BUILD)/mac.cmd
	cd $(SPEC_MAC_BUILD) && timeout 600 ./obj/spec_mac_tb +script=mac.cmd +log=mac.log >sim.log 2>&1
	$(PYTHON) tb/spec_mac/mac_cases.py check $(SPEC_MAC_BUILD)/mac.log | tee $(SPEC_MAC_BUILD)/check.log
	grep -q '^PASS spec_mac$$' $(SPEC_MAC_BUILD)/check.log

TESTS += test-spec-mac

# ----------------------------------------------------------------------------
# Each check seen to fail on a corrupted expectation (outside CI)
# ----------------------------------------------------------------------------
.PHONY: spec-selfcheck2

spec-selfcheck2: $(SPEC_MAC_BUILD)/obj/spec_mac_tb
	@mkdir -p $(SPEC_CAPTURE_BUILD)/selfcheck $(SPEC_MAC_BUILD)/selfcheck
	sed "s/+ 2 - align_boundary/+ 4 - align_boundary/" tb/spec_capture/spec_capture_tb.sv \
	    > $(SPEC_CAPTURE_BUILD)/selfcheck/spec_capture_tb.sv
	grep -q "+ 4 - align_boundary" $(SPEC_CAPTURE_BUILD)/selfcheck/spec_capture_tb.sv
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module spec_capture_tb \
	    --Mdir $(SPEC_CAPTURE_BUILD)/selfcheck/obj -o spec_capture_tb \
	    $(ECP5_MODELS) $(SPEC_CAPTURE_RTL) $(SPEC_CAPTURE_BUILD)/selfcheck/spec_capture_tb.sv \
	    >$(SPEC_CAPTURE_BUILD)/selfcheck/build.log 2>&1
	$(SPEC_CAPTURE_BUILD)/selfcheck/obj/spec_capture_tb +case=phases >$(SPEC_CAPTURE_BUILD)/selfcheck/phases.log 2>&1 || true
	grep -q "^FAIL spec_capture phases" $(SPEC_CAPTURE_BUILD)/selfcheck/phases.log
	grep "^CHECK.*FAIL" $(SPEC_CAPTURE_BUILD)/selfcheck/phases.log
	sed "s/fcs(body\[:-4\]) != body\[-4:\]/fcs(body[:-4])[::-1] != body[-4:]/" tb/spec_mac/mac_cases.py \
	    > $(SPEC_MAC_BUILD)/selfcheck/mac_cases.py
	grep -q "\[::-1\] != body" $(SPEC_MAC_BUILD)/selfcheck/mac_cases.py
	$(PYTHON) tb/spec_mac/mac_cases.py gen $(SPEC_MAC_BUILD)/selfcheck/mac.cmd
	cd $(SPEC_MAC_BUILD)/selfcheck && ../obj/spec_mac_tb +script=mac.cmd +log=mac.log >sim.log 2>&1
	! $(PYTHON) $(SPEC_MAC_BUILD)/selfcheck/mac_cases.py check $(SPEC_MAC_BUILD)/selfcheck/mac.log \
	    >$(SPEC_MAC_BUILD)/selfcheck/check.log
	grep -c "FCS" $(SPEC_MAC_BUILD)/selfcheck/check.log
	@echo "spec-selfcheck2: both corrupted expectations failed"

# The release cases with every expectation moved by one; each of their checks
# must fail in at least one of them.
.PHONY: spec-capture-spoiled

spec-capture-spoiled: $(SPEC_CAPTURE_BUILD)/obj/spec_capture_tb
	@rm -rf $(SPEC_CAPTURE_BUILD)/spoiled && mkdir -p $(SPEC_CAPTURE_BUILD)/spoiled
	@for c in $(SPEC_CAPTURE_RELEASE); do \
	  timeout 600 $(SPEC_CAPTURE_BUILD)/obj/spec_capture_tb +case=$$c +spoil=1 \
	    > $(SPEC_CAPTURE_BUILD)/spoiled/$$c.log 2>&1; \
	  grep -q "^FAIL spec_capture $$c " $(SPEC_CAPTURE_BUILD)/spoiled/$$c.log || \
	    { echo "spec-capture-spoiled: $$c passed with spoiled expectations"; exit 1; }; \
	done
	@checks=$$(cat $(SPEC_CAPTURE_BUILD)/spoiled/*.log | \
	    sed -n 's/^CHECK \(release_[a-z_]*\|loss_join_[a-z_]*\) .*/\1/p' | sort -u); \
	test -n "$$checks" || { echo "spec-capture-spoiled: no release check reported"; exit 1; }; \
	status=0; for n in $$checks; do \
	  if grep -q "^CHECK $$n *FAIL" $(SPEC_CAPTURE_BUILD)/spoiled/*.log; then \
	    echo "$$n fails on spoiled expectations"; \
	  else echo "$$n never failed"; status=1; fi; \
	done; exit $$status
