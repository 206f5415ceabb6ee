# Power breakdown of a routed design

# Inputs default to this build's sign-off run
POWER_SIGNOFF ?= $(BUILD_DIR)/signoff/full
POWER_DEF ?= $(POWER_SIGNOFF)/layout/final.def
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/SS.spef
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_INSTANCES ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_SDC ?= $(POWER_SIGNOFF)/power/ports.sdc
POWER_MACRO_LIBS ?= $(sort $(wildcard $(POWER_SIGNOFF)/power/macro*.lib))
POWER_MEMORY_ESTIMATE_MW ?= 2
POWER_BANK_MIN_FLOPS ?= 16
POWER_THREADS ?= 2
POWER_DIR ?= $(BUILD_DIR)/power
POWER_REPORT ?= $(POWER_DIR)/power_report.txt

# The router's shell lacks the pin activity command that the sign-off
# activity file calls, so the report runs in OpenROAD.
power_report = POWER_DEF=$(1) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(2) POWER_INSTANCES=$(POWER_INSTANCES) \
  POWER_SDC=$(POWER_SDC) POWER_REPORT=$(3) POWER_MEMORY_ESTIMATE_MW=$(POWER_MEMORY_ESTIMATE_MW) \
  POWER_BANK_MIN_FLOPS=$(POWER_BANK_MIN_FLOPS) POWER_LIBS="$(filter-out $(MACRO_LIBS),$(LIBS_SS)) $(POWER_MACRO_LIBS)" \
  timeout $(CHECK_TIMEOUT) openroad -threads $(POWER_THREADS) -no_splash -no_init -exit flow/power_report.tcl

.PHONY: power-report power-report-bad
power-report: power-report-bad
	@mkdir -p $(POWER_DIR)
	$(call power_report,$(POWER_DEF),$(POWER_ACTIVITY),$(POWER_REPORT)) 2>&1 | grep -v 'STA-1212' \
	  | tee $(POWER_DIR)/power_report.log | grep -E '^(Power|CHECK)'; test $${PIPESTATUS[0]} -eq 0
	@cat $(POWER_REPORT)

# Run with an empty activity file
power-report-bad:
	@mkdir -p $(POWER_DIR)/bad
	@: > $(POWER_DIR)/bad/activity.tcl
	$(call expect_failure,power,$(call power_report,$(POWER_DEF),$(POWER_DIR)/bad/activity.tcl,$(POWER_DIR)/bad/report.txt),missing or empty input)
