# Closure report

# Hold buffers are found by the name that the repair gives them.
HOLD_BUFFER_PATTERN ?= ^hold[0-9]+$$
CLOSURE_HOLD_WINDOW ?= 30
CLOSURE_DIR ?= $(REPORT_DIR)
CLOSURE_STAGE_DB ?= $(clock_repair_DB)
CLOSURE_DRC_REPORT ?= $(REPORT_DIR)/detail_route_drc.rpt
CLOSURE_NAMES_FILE := $(CLOSURE_DIR)/closure_stage_holds.txt
closure_libs_ss := $(LIBS_SS)
closure_libs_ff := $(LIBS_FF)

# Run the report script: corner, database, report file, further settings
closure_report = LIB_FILES="$(closure_libs_$(1))" CLOSURE_CORNER=$(1) INPUT_DB=$(2) CLOSURE_REPORT=$(3) \
  CLOSURE_SPEF=$(FINAL_SPEF) CLOSURE_DRC_REPORT=$(CLOSURE_DRC_REPORT) CLOSURE_HOLD_WINDOW=$(CLOSURE_HOLD_WINDOW) \
  HOLD_BUFFER_PATTERN='$(HOLD_BUFFER_PATTERN)' $(4) timeout $(STAGE_TIMEOUT) $(PNR) flow/closure_report.tcl

# Report one corner of the routed design in a session of its own
closure_corner = echo "Closure report: $(1) running"; \
  $(call closure_report,$(1),$(FINAL_DB),$(CLOSURE_DIR)/closure_$(1).txt,CLOSURE_STAGE_NAMES=$(CLOSURE_NAMES_FILE)) \
    > $(CLOSURE_DIR)/closure_$(1).log 2>&1 || { tail -n 5 $(CLOSURE_DIR)/closure_$(1).log; exit 1; }; \
  tail -n 1 $(CLOSURE_DIR)/closure_$(1).log

.PHONY: closure-report closure-report-bad
closure-report: closure-report-bad
	@for file in $(FINAL_DB) $(FINAL_SPEF) $(CLOSURE_DRC_REPORT); do \
	  test -f $$file || { echo "closure-report: $$file is missing"; exit 1; }; done
	@echo "Closure report: listing the hold buffers of $(CLOSURE_STAGE_DB)"
	@$(call closure_report,ss,$(CLOSURE_STAGE_DB),-,CLOSURE_NAMES=$(CLOSURE_NAMES_FILE)) \
	  > $(CLOSURE_DIR)/closure_names.log 2>&1 || { tail -n 5 $(CLOSURE_DIR)/closure_names.log; exit 1; }
	@$(call closure_corner,ss)
	@$(call closure_corner,ff)

# Look for hold buffers by a name that no instance has
closure-report-bad:
	@mkdir -p $(CLOSURE_DIR)
	@test -f $(CLOSURE_STAGE_DB) || { echo "closure-report: $(CLOSURE_STAGE_DB) is missing"; exit 1; }
	@echo "Check: the closure report must fail when no hold buffer is found"
	@if $(call closure_report,ss,$(CLOSURE_STAGE_DB),-,HOLD_BUFFER_PATTERN=^no_buffer \
	    CLOSURE_NAMES=$(CLOSURE_DIR)/closure_bad.txt) > $(CLOSURE_DIR)/closure_bad.log 2>&1; then \
	  echo "FAIL: the closure report ran without hold buffers"; exit 1; fi
	@grep -q 'Closure report: no instance matches' $(CLOSURE_DIR)/closure_bad.log || { \
	  echo "FAIL: the closure report failed for another reason"; tail -n 3 $(CLOSURE_DIR)/closure_bad.log; exit 1; }
	@echo "Check: the bad input gave '$$(grep -o 'no instance matches.*' $(CLOSURE_DIR)/closure_bad.log | head -n 1)'"
