# Timing of the nets that a metal-only change routed

# The change's stage lists the nets whose wiring changed, which the check
# times at every corner in both modes.
TOUCHED_NETS ?= $(PNR_DIR)/reports/eco_rerouted_nets.txt
TOUCHED_DIR ?= $(CHECK_DIR)/touched
TOUCHED_CORNERS := ss tt ff
touched_timing = LIB_FILES="$(LIBS_$(call parent_upper,$(1)))" TOUCHED_CORNER=$(1) TOUCHED_MIN_SLACK=$(2) \
  TOUCHED_DB=$(FINAL_DB) TOUCHED_SPEF=$(FINAL_SPEF) TOUCHED_NETS=$(TOUCHED_NETS) FUNC_SDC=$(SDC_FUNC) \
  SHIFT_SDC=$(SDC_SHIFT) TOUCHED_REPORT=$(TOUCHED_DIR)/$(3).txt timeout $(CHECK_TIMEOUT) $(PNR) checks/touched_timing.tcl

.PHONY: check-touched check-touched-bad
check-touched: check-touched-bad
	@failed=0; \
	$(foreach corner,$(TOUCHED_CORNERS),$(call touched_timing,$(corner),0,touched_$(corner)) \
	  > $(TOUCHED_DIR)/touched_$(corner).log 2>&1 || failed=$$((failed + 1)); \
	  tail -n 1 $(TOUCHED_DIR)/touched_$(corner).log;) \
	test $$failed = 0 || { echo "CHECK FAIL touched: $$failed of 3 corners missed"; exit 1; }; \
	echo "Touched: every path through $$(wc -l < $(TOUCHED_NETS)) rerouted nets met at SS, TT and FF in both modes"

# Ask the SS corner for 5 ns of slack, which every path misses
check-touched-bad:
	@mkdir -p $(TOUCHED_DIR)
	$(call expect_failure,touched,$(call touched_timing,ss,5000,touched_bad),under 5000)
