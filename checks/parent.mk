# Parent-level check of the hand-off views

# The views are read as they stand and never rebuilt, so no view file is a
# prerequisite here: make views would otherwise copy the routed design again.
PARENT_VIEWS ?= $(VIEWS_DIR)
PARENT_DIR ?= $(BUILD_DIR)/parent
PARENT_MODES := func shift
PARENT_CORNERS := ss tt ff
PARENT_MARGIN ?= 20
PARENT_MODEL_TOLERANCE ?= 5
PARENT_SITE_LEF := $(firstword $(CELL_LEFS))
parent_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
parent_libs = $(LIBS_$(call parent_upper,$(1)))
parent_driver_lib = $(strip $(foreach lib,$(call parent_libs,$(1)),$(if $(findstring INVBUF_RVT,$(lib)),$(lib))))

# Time the routed block at its ports: mode, corner
parent_block = LIB_FILES="$(call parent_libs,$(2))" BLOCK_NETLIST=$(PARENT_VIEWS)/$(TOP).v \
  BLOCK_SPEF=$(PARENT_VIEWS)/$(TOP).spef BLOCK_SDC=constraints/$(1).sdc PARENT_MODE=$(1) PARENT_CORNER=$(2) \
  BLOCK_SLACKS=$(PARENT_DIR)/block_$(1)_$(2).txt timeout $(CHECK_TIMEOUT) $(PNR) checks/parent/block_timing.tcl

# Time the parent with one view and compare: mode, corner, Liberty view, abstract, name, and other constraints if given
parent_session = TECH_LEF=$(TECH_LEF) SITE_LEF=$(PARENT_SITE_LEF) VIEW_LEF=$(4) VIEW_LIB=$(3) \
  DRIVER_LIB=$(call parent_driver_lib,$(2)) PARENT_NETLIST=checks/parent/parent.v PARENT_SDC=$(or $(6),checks/parent/$(1).sdc) \
  PARENT_MODE=$(1) PARENT_CORNER=$(2) PARENT_MARGIN=$(PARENT_MARGIN) PARENT_MODEL_TOLERANCE=$(PARENT_MODEL_TOLERANCE) \
  PARENT_SLACKS=$(PARENT_DIR)/$(5).txt BLOCK_SLACKS=$(PARENT_DIR)/block_$(1)_$(2).txt \
  timeout $(CHECK_TIMEOUT) $(PNR) checks/parent/parent.tcl

# Run one step, print its time and last line, and count a failure: name, log, command
define parent_step
	start=$$(date +%s); \
	if $(3) > $(2) 2>&1; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	echo "Parent: $(1) $$result in $$(( $$(date +%s) - start )) s, $$(tail -n 1 $(2) | cut -c 1-160)";
endef

.PHONY: check-parent check-parent-bad parent-block-figures
check-parent: check-parent-bad
	@failed=0; \
	$(foreach mode,$(PARENT_MODES),$(foreach corner,$(PARENT_CORNERS),$(call parent_step,parent $(mode) $(corner),$(PARENT_DIR)/parent_$(mode)_$(corner).log,$(call parent_session,$(mode),$(corner),$(PARENT_VIEWS)/$(TOP)_$(mode)_$(corner).lib,$(PARENT_VIEWS)/$(TOP).lef,parent_$(mode)_$(corner))))) \
	grep -hE '^Parent: (func |shift) (ss|tt|ff) ' $(foreach mode,$(PARENT_MODES),$(foreach corner,$(PARENT_CORNERS),$(PARENT_DIR)/parent_$(mode)_$(corner).log)) \
	  | tee $(PARENT_DIR)/parent_table.txt; \
	test $$failed = 0 || { echo "CHECK FAIL parent: $$failed of 6 parent sessions failed"; exit 1; }; \
	echo "Parent: all 6 sessions agree with the block"

# Take the setup and hold of one lane data pin out of a view, move one pin of
# the abstract to the wrong edge, time the SS session with the TT view, time
# it without the derate on the block, and delay the ring clock's tree in the
# FF view
PARENT_BAD_DIR = $(PARENT_DIR)/bad
# Every output check of the functional mode, 710 of them, must miss, and no input.
PARENT_DERATE_MISS := model differences 710 (first: thru_out
# The ring ports share leaf buffers with the block's reference register at FF,
# so this shows that the reference bound still holds there once the block's
# reconvergence credit is taken out.
PARENT_INSERTION_DELAY := 10
PARENT_INSERTION_MISS := func ff, reference differences 102 (first: ring_
check-parent-bad: parent-block-figures
	@mkdir -p $(PARENT_BAD_DIR)
	grep -v '^set_timing_derate' checks/parent/func.sdc > $(PARENT_BAD_DIR)/func.sdc
	@! cmp -s checks/parent/func.sdc $(PARENT_BAD_DIR)/func.sdc || { echo "CHECK FAIL parent: checks/parent/func.sdc has no derate to take out"; exit 1; }
	python3 checks/parent/break_view.py --input $(PARENT_VIEWS)/$(TOP)_func_ss.lib \
	  --output $(PARENT_BAD_DIR)/$(TOP)_func_ss.lib --drop-checks 'lane1_data[12]'
	python3 checks/parent/break_view.py --input $(PARENT_VIEWS)/$(TOP).lef --output $(PARENT_BAD_DIR)/$(TOP).lef \
	  --move-pin 'thru_out[5]' --edge west
	$(call expect_failure,parent,$(call parent_session,func,ss,$(PARENT_BAD_DIR)/$(TOP)_func_ss.lib,$(PARENT_VIEWS)/$(TOP).lef,bad_arc),lane1_data[12] has no constrained setup path)
	@cp $(CHECK_DIR)/parent-bad.out $(PARENT_BAD_DIR)/arc.out
	$(call expect_failure,parent,$(call parent_session,func,ss,$(PARENT_VIEWS)/$(TOP)_func_ss.lib,$(PARENT_BAD_DIR)/$(TOP).lef,bad_edge),thru_out[5] on the west edge)
	@cp $(CHECK_DIR)/parent-bad.out $(PARENT_BAD_DIR)/edge.out
	$(call expect_failure,parent,$(call parent_session,func,ss,$(PARENT_VIEWS)/$(TOP)_func_tt.lib,$(PARENT_VIEWS)/$(TOP).lef,bad_corner),reference differences)
	@cp $(CHECK_DIR)/parent-bad.out $(PARENT_BAD_DIR)/corner.out
	$(call expect_failure,parent,$(call parent_session,func,ss,$(PARENT_VIEWS)/$(TOP)_func_ss.lib,$(PARENT_VIEWS)/$(TOP).lef,bad_derate,$(PARENT_BAD_DIR)/func.sdc),$(PARENT_DERATE_MISS))
	@cp $(CHECK_DIR)/parent-bad.out $(PARENT_BAD_DIR)/derate.out
	python3 checks/parent/break_view.py --input $(PARENT_VIEWS)/$(TOP)_func_ff.lib \
	  --output $(PARENT_BAD_DIR)/$(TOP)_func_ff.lib --shift-insertion ring_clk --by $(PARENT_INSERTION_DELAY)
	$(call expect_failure,parent,$(call parent_session,func,ff,$(PARENT_BAD_DIR)/$(TOP)_func_ff.lib,$(PARENT_VIEWS)/$(TOP).lef,bad_insertion),$(PARENT_INSERTION_MISS))
	@cp $(CHECK_DIR)/parent-bad.out $(PARENT_BAD_DIR)/insertion.out

# Time the block in every mode and corner, from the views' own netlist and parasitics
parent-block-figures:
	@mkdir -p $(PARENT_DIR)
	@for file in $(PARENT_VIEWS)/$(TOP).v $(PARENT_VIEWS)/$(TOP).spef $(PARENT_VIEWS)/$(TOP).lef \
	    $(foreach mode,$(PARENT_MODES),$(foreach corner,$(PARENT_CORNERS),$(PARENT_VIEWS)/$(TOP)_$(mode)_$(corner).lib)); do \
	  test -f $$file || { echo "CHECK FAIL parent: $$file is missing"; exit 1; }; done
	@failed=0; \
	$(foreach mode,$(PARENT_MODES),$(foreach corner,$(PARENT_CORNERS),$(call parent_step,block $(mode) $(corner),$(PARENT_DIR)/block_$(mode)_$(corner).log,$(call parent_block,$(mode),$(corner))))) \
	test $$failed = 0 || { echo "CHECK FAIL parent: $$failed of 6 block sessions failed"; exit 1; }
