# Hand-off views against a released set

# BASE_VIEWS is the folder of the released views, by default those of the
# base release that make base-release rebuilds. Both sets are read as they
# stand and never rebuilt, as in the parent-level check.
VIEWS_AGAINST_DIR ?= $(BUILD_DIR)/views_against
VIEWS_TOLERANCE ?=
VIEWS_CAP_TOLERANCE ?=
VIEWS_AGAINST_FILES := $(TOP).lef $(foreach mode,func shift,$(foreach corner,ss tt ff,$(TOP)_$(mode)_$(corner).lib))
compare_views = timeout $(CHECK_TIMEOUT) python3 checks/compare_views.py --top $(TOP) --base $(1) --new $(2) \
  $(if $(VIEWS_TOLERANCE),--tolerance $(VIEWS_TOLERANCE)) $(if $(VIEWS_CAP_TOLERANCE),--cap-tolerance $(VIEWS_CAP_TOLERANCE))

.PHONY: check-views-against check-views-against-bad views-against-base
check-views-against: views-against-base check-views-against-bad
	@$(call compare_views,$(BASE_VIEWS),$(VIEWS_DIR)) 2>&1 | tee $(VIEWS_AGAINST_DIR)/compare.txt

views-against-base:
	@test -n "$(BASE_VIEWS)" || { echo "CHECK FAIL views-against: BASE_VIEWS is empty, give the folder of the released views"; exit 1; }
	@test -d $(BASE_VIEWS) || { echo "CHECK FAIL views-against: no folder $(BASE_VIEWS), run make base-release or give BASE_VIEWS"; exit 1; }

# Compare the views with copies that have one pin moved, one pin's setup and
# hold dropped, and one view missing. The copies link every other view.
VIEWS_AGAINST_BAD := $(VIEWS_AGAINST_DIR)/bad
check-views-against-bad:
	@mkdir -p $(VIEWS_AGAINST_BAD)/pin $(VIEWS_AGAINST_BAD)/arc $(VIEWS_AGAINST_BAD)/missing
	@for file in $(VIEWS_AGAINST_FILES); do \
	  test -f $(VIEWS_DIR)/$$file || { echo "CHECK FAIL views-against: $(VIEWS_DIR)/$$file is missing"; exit 1; }; \
	  for copy in pin arc missing; do ln -sfn $(abspath $(VIEWS_DIR))/$$file $(VIEWS_AGAINST_BAD)/$$copy/$$file; done; done
	rm -f $(VIEWS_AGAINST_BAD)/pin/$(TOP).lef $(VIEWS_AGAINST_BAD)/arc/$(TOP)_func_ss.lib $(VIEWS_AGAINST_BAD)/missing/$(TOP)_shift_tt.lib
	python3 checks/parent/break_view.py --input $(VIEWS_DIR)/$(TOP).lef --output $(VIEWS_AGAINST_BAD)/pin/$(TOP).lef \
	  --move-pin 'thru_out[5]' --edge west
	python3 checks/parent/break_view.py --input $(VIEWS_DIR)/$(TOP)_func_ss.lib \
	  --output $(VIEWS_AGAINST_BAD)/arc/$(TOP)_func_ss.lib --drop-checks 'lane1_data[12]'
	$(call expect_failure,views-against,$(call compare_views,$(VIEWS_DIR),$(VIEWS_AGAINST_BAD)/pin),abstract pin thru_out[5] shapes differ)
	@cp $(CHECK_DIR)/views-against-bad.out $(VIEWS_AGAINST_BAD)/pin.out
	$(call expect_failure,views-against,$(call compare_views,$(VIEWS_DIR),$(VIEWS_AGAINST_BAD)/arc),func_ss: lane1_data[12] lost arc hold_rising from lane1_clk)
	@cp $(CHECK_DIR)/views-against-bad.out $(VIEWS_AGAINST_BAD)/arc.out
	$(call expect_failure,views-against,$(call compare_views,$(VIEWS_DIR),$(VIEWS_AGAINST_BAD)/missing),missing (first: $(VIEWS_AGAINST_BAD)/missing/$(TOP)_shift_tt.lib))
	@cp $(CHECK_DIR)/views-against-bad.out $(VIEWS_AGAINST_BAD)/missing.out
