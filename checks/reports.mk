# Latency simulation and Gray pointer bus report

DELIVERABLE_DIR ?= $(BUILD_DIR)/deliverables
LATENCY_DIR = $(DELIVERABLE_DIR)/latency
LATENCY_REPORT = $(DELIVERABLE_DIR)/latency.txt
LATENCY_SEED ?= 1
SIM_THREADS ?= 3
BENCH_TOP := batis_duc_tb
BENCH_FILE := tb/batis_duc_tb.sv
BENCH_DATA := tests/cases

# Run the testbench's latency test: run name, rtl or netlist, sources, start state, simulator
latency_simulate = timeout $(CHECK_TIMEOUT) python3 checks/latency.py simulate --name $(1) --design $(2) \
  --sources $(3) --start "$(4)" --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) \
  --testbench $(BENCH_FILE) --data $(BENCH_DATA) --work $(LATENCY_DIR)/$(1) \
  --simulator "$(5) $(call sim_threads,$(SIM_THREADS))"
latency_judge = python3 checks/latency.py judge --rtl-log $(1) --netlist-log $(2) --report $(3)
LATENCY_RTL_LOG = $(LATENCY_DIR)/rtl/simulation.log
LATENCY_UNKNOWN_LOG = $(LATENCY_DIR)/netlist-unknown/simulation.log
LATENCY_RANDOM_LOG = $(LATENCY_DIR)/netlist-random/simulation.log
LATENCY_BAD_DIR = $(LATENCY_DIR)/bad

# Run the netlist from unknown values and from a random start, then judge both
# A failed simulation must not stop the other one, so make goes on past it.
# The judge then fails on the record that the failed run left.
.PHONY: latency latency-rtl latency-bad
latency: latency-bad
	-$(call latency_simulate,netlist-unknown,netlist,$(CHECK_NETLIST),unknown values,$(call sim_gates,$(BENCH_TOP)))
	-$(call latency_simulate,netlist-random,netlist,$(CHECK_NETLIST),random from seed $(LATENCY_SEED),$(call sim_gates_random,$(BENCH_TOP),$(LATENCY_SEED)))
	$(call latency_judge,$(LATENCY_RTL_LOG),netlist-unknown=$(LATENCY_UNKNOWN_LOG) netlist-random=$(LATENCY_RANDOM_LOG),$(LATENCY_REPORT))

latency-rtl:
	$(call latency_simulate,rtl,rtl,$(RTL_FILES),unknown values,$(call sim_rtl,$(BENCH_TOP)))

# Judge the RTL run against copies of itself: one with the fourth latency of
# the last ten one cycle longer, one without the seventh of them, and one
# that stops at the first reset with ring_out_valid unknown, as the release
# 1.0 netlist does from unknown values
latency-bad: latency-rtl
	@rm -rf $(LATENCY_BAD_DIR) && mkdir -p $(LATENCY_BAD_DIR)
	awk -v fourth=$$(( $$(grep -c 'first released multiframe' $(LATENCY_RTL_LOG)) - 6 )) \
	  '/first released multiframe/ && ++count == fourth { \
	  match($$0, /latency -?[0-9]+ cycles/); cycles = substr($$0, RSTART + 8, RLENGTH - 15) + 1; \
	  sub(/latency -?[0-9]+ cycles \(-?[0-9]+ from/, "latency " cycles " cycles (" cycles " from") } { print }' \
	  $(LATENCY_RTL_LOG) > $(LATENCY_BAD_DIR)/changed.log
	awk -v seventh=$$(( $$(grep -c 'first released multiframe' $(LATENCY_RTL_LOG)) - 3 )) \
	  '!(/first released multiframe/ && ++count == seventh)' $(LATENCY_RTL_LOG) > $(LATENCY_BAD_DIR)/short.log
	awk '{ print } /latency: resetting every domain/ { print "[     0.147 us] BENCH FAIL latency: ring_out_valid is unknown"; exit }' \
	  $(LATENCY_RTL_LOG) > $(LATENCY_BAD_DIR)/unknown.log
	@for log in changed short unknown; do cp $(LATENCY_RTL_LOG:.log=.json) $(LATENCY_BAD_DIR)/$$log.json; done
	@! cmp -s $(LATENCY_RTL_LOG) $(LATENCY_BAD_DIR)/changed.log
	$(call expect_failure,latency,$(call latency_judge,$(LATENCY_RTL_LOG),netlist-unknown=$(LATENCY_RTL_LOG) netlist-random=$(LATENCY_BAD_DIR)/changed.log,$(LATENCY_BAD_DIR)/changed.txt),netlist-random reset 4 latency)
	$(call expect_failure,latency,$(call latency_judge,$(LATENCY_RTL_LOG),netlist-unknown=$(LATENCY_BAD_DIR)/short.log netlist-random=$(LATENCY_RTL_LOG),$(LATENCY_BAD_DIR)/short.txt),netlist-unknown reset 7 gave 0 latency readings)
	$(call expect_failure,latency,$(call latency_judge,$(LATENCY_RTL_LOG),netlist-unknown=$(LATENCY_BAD_DIR)/unknown.log netlist-random=$(LATENCY_RTL_LOG),$(LATENCY_BAD_DIR)/unknown.txt),netlist-unknown run ended with [     0.147 us] BENCH FAIL latency: ring_out_valid is unknown)

# Gray pointer buses of the routed design at SS and FF, one row a bus
GRAY_REPORT_FILE = $(DELIVERABLE_DIR)/gray_skew.txt
GRAY_BAD_REPORT = $(CHECK_DIR)/gray_skew_bad/report.txt

.PHONY: gray-skew-report gray-skew-report-bad
gray-skew-report: gray-skew-report-bad
	@mkdir -p $(DELIVERABLE_DIR)
	GRAY_REPORT=$(GRAY_REPORT_FILE) $(call gray_skew,$(GRAY_DESIGN),$(GRAY_SPEF),$(GRAY_CLOCKS)) 2>&1 \
	  | tee $(DELIVERABLE_DIR)/gray_skew.log
	@cat $(GRAY_REPORT_FILE)

# The moved flop of the check's own bad case must show as a failing row
gray-skew-report-bad: check-gray-skew-bad
	$(call expect_failure,gray-skew,GRAY_REPORT=$(GRAY_BAD_REPORT) $(call gray_skew,$(GRAY_BAD_DB),,ideal),u_duc.g_lane[0].u_lane_fifo write pointer spread)
	@grep -E '^ss +u_duc\.g_lane\[0\]\.u_lane_fifo write .* FAIL$$' $(GRAY_BAD_REPORT)
