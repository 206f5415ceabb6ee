# Parent-level check of the hand-off views

# The parent holds one block of each kind: the one-carrier and two-carrier
# blocks of release 1.8 as u_c1 and u_c2 and this tree's three-carrier block
# as u_c3, each with its own parent ports, prefixed c1_, c2_ and c3_. The
# views are read as they stand and never rebuilt, so no view file is a
# prerequisite here: make views would otherwise copy the routed design again.
PARENT_VIEWS ?= $(VIEWS_DIR)
PARENT_ONE_CARRIER_VIEWS ?= $(call r18_views,1c)
PARENT_ONE_CARRIER_CONSTRAINTS ?= $(call r18_source,1c)/constraints
PARENT_TWO_CARRIER_VIEWS ?= $(call r18_views,2c)
PARENT_TWO_CARRIER_CONSTRAINTS ?= $(call r18_source,2c)/constraints
PARENT_DIR ?= $(BUILD_DIR)/parent
PARENT_MODES := func shift
PARENT_CORNERS := ss tt ff
PARENT_MARGIN ?= 20
PARENT_MODEL_TOLERANCE ?= 5
PARENT_SITE_LEF := $(firstword $(CELL_LEFS))
parent_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
parent_libs = $(LIBS_$(call parent_upper,$(1)))
parent_driver_lib = $(strip $(foreach lib,$(call parent_libs,$(1)),$(if $(findstring INVBUF_RVT,$(lib)),$(lib))))

# Blocks: master, views and block constraints by prefix
PARENT_BLOCKS := c1 c2 c3
parent_name_c1 := batis_duc
parent_name_c2 := batis_duc_2c
parent_name_c3 := batis_duc_3c
parent_views_c1 = $(PARENT_ONE_CARRIER_VIEWS)
parent_views_c2 = $(PARENT_TWO_CARRIER_VIEWS)
parent_views_c3 = $(PARENT_VIEWS)
parent_constraints_c1 = $(PARENT_ONE_CARRIER_CONSTRAINTS)
parent_constraints_c2 = $(PARENT_TWO_CARRIER_CONSTRAINTS)
parent_constraints_c3 = constraints
parent_view = $(parent_views_$(1))/$(parent_name_$(1))$(2)
parent_lib = $(call parent_view,$(1),_$(2)_$(3).lib)
parent_env = $(subst c,C,$(1))
PARENT_SESSIONS := $(words $(foreach mode,$(PARENT_MODES),$(PARENT_CORNERS)))
PARENT_BLOCK_SESSIONS := $(words $(foreach block,$(PARENT_BLOCKS),$(foreach mode,$(PARENT_MODES),$(PARENT_CORNERS))))

# Time one routed block at its ports: prefix, mode, corner
parent_block = LIB_FILES="$(call parent_libs,$(3))" DESIGN_NAME=$(parent_name_$(1)) \
  BLOCK_NETLIST=$(call parent_view,$(1),.v) BLOCK_SPEF=$(call parent_view,$(1),.spef) \
  BLOCK_SDC=$(parent_constraints_$(1))/$(2).sdc PARENT_MODE=$(2) PARENT_CORNER=$(3) \
  BLOCK_SLACKS=$(PARENT_DIR)/block_$(1)_$(2)_$(3).txt timeout $(CHECK_TIMEOUT) $(PNR) checks/parent/block_timing.tcl

# Files of one block in a parent session: prefix, mode, corner, session
parent_files = $(call parent_env,$(1))_LIB=$(call parent_lib,$(1),$(2),$(3)) \
  $(call parent_env,$(1))_LEF=$(call parent_view,$(1),.lef) $(call parent_env,$(1))_NETLIST=$(call parent_view,$(1),.v) \
  $(call parent_env,$(1))_BLOCK_SLACKS=$(PARENT_DIR)/block_$(1)_$(2)_$(3).txt \
  $(call parent_env,$(1))_PARENT_SLACKS=$(PARENT_DIR)/$(4)_$(1).txt

# Time the parent with every block and compare: mode, corner, session, then
# settings that replace the defaults for a bad input (for example C2_LIB=FILE
# or PARENT_SDC=FILE). They come after the defaults on the command line, and
# the shell gives a variable assigned twice its last value.
parent_session = TECH_LEF=$(TECH_LEF) SITE_LEF=$(PARENT_SITE_LEF) DRIVER_LIB=$(call parent_driver_lib,$(2)) \
  PARENT_NETLIST=checks/parent/parent.v PARENT_SDC=checks/parent/$(1).sdc \
  PARENT_MODE=$(1) PARENT_CORNER=$(2) PARENT_MARGIN=$(PARENT_MARGIN) PARENT_MODEL_TOLERANCE=$(PARENT_MODEL_TOLERANCE) \
  $(foreach block,$(PARENT_BLOCKS),$(call parent_files,$(block),$(1),$(2),$(3))) \
  $(4) timeout $(CHECK_TIMEOUT) $(PNR) checks/parent/parent.tcl

# Run one step, print its time and last line, and count a failure: name, log, command
define parent_step
	start=$$(date +%s); \
	if $(3) > $(2) 2>&1; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	echo "Parent: $(1) $$result in $$(( $$(date +%s) - start )) s, $$(tail -n 1 $(2) | cut -c 1-160)";
endef

.PHONY: check-parent check-parent-bad parent-block-figures
check-parent: check-parent-bad
	@failed=0; \
	$(foreach mode,$(PARENT_MODES),$(foreach corner,$(PARENT_CORNERS),$(call parent_step,parent $(mode) $(corner),$(PARENT_DIR)/parent_$(mode)_$(corner).log,$(call parent_session,$(mode),$(corner),parent_$(mode)_$(corner))))) \
	grep -hE '^Parent: (func |shift) (ss|tt|ff) ' $(foreach mode,$(PARENT_MODES),$(foreach corner,$(PARENT_CORNERS),$(PARENT_DIR)/parent_$(mode)_$(corner).log)) \
	  | tee $(PARENT_DIR)/parent_table.txt; \
	test $$failed = 0 || { echo "CHECK FAIL parent: $$failed of $(PARENT_SESSIONS) parent sessions failed"; exit 1; }; \
	echo "Parent: all $(PARENT_SESSIONS) sessions agree with all $(words $(PARENT_BLOCKS)) blocks"

# Bad inputs on the two-carrier block alone: one lane data pin's setup and
# hold taken out of a view, one pin of the abstract on the wrong edge, the SS
# session with the TT view, the block without its derate, the ring clock's
# tree delayed in the FF view, the one-carrier views given for the
# two-carrier block, and the two-carrier views renamed to the one-carrier
# block's name. They use release 1.8's two-carrier views, which are frozen, so
# that their counts hold while the three-carrier block is laid out again.
PARENT_BAD_DIR = $(PARENT_DIR)/bad
PARENT_EDGE_MISS := u_c2/thru_out[5] on the west edge, not east
# Every check of the two-carrier block that counts from an SoC register
# differs, 1,816 less the 320 of lane data, which counts from its pin.
PARENT_CORNER_MISS := reference differences 1496 (first: c2_thru_in
# All 710 output checks of the two-carrier block miss, and no input.
PARENT_DERATE_MISS := model differences 710 (first: c2_thru_out
# The ring clock's tree is delayed 14 ps, which moves the early side of the
# SoC ring register past the FF bound, so the hold of each of the 53 ring
# inputs and the setup of each of the 49 ring outputs miss. A delay of 10 ps
# stays inside the bound.
PARENT_INSERTION_DELAY := 14
PARENT_INSERTION_MISS := func ff, reference differences 102 (first: c2_ring_
PARENT_SWAP_MISS := wrong views 2 (first: u_c2 is a batis_duc_2c, but its abstract batis_duc.lef defines batis_duc)
PARENT_COLLISION_MISS := name collisions 2 (first: batis_duc is defined by more than one abstract

# Bad inputs that only a third block brings: the two derivatives have the same
# ports, so only their names tell a swap of their views apart. The two-carrier
# views are given for the three-carrier block, the three-carrier views are
# renamed to the two-carrier block's name, and the parent constraints leave
# the three-carrier block out, which must leave each of its 1,816 checks
# without a path.
PARENT_DERIVATIVE_SWAP_MISS := wrong views 2 (first: u_c3 is a batis_duc_3c, but its abstract batis_duc_2c.lef defines batis_duc_2c)
PARENT_DERIVATIVE_COLLISION_MISS := name collisions 2 (first: batis_duc_2c is defined by more than one abstract
PARENT_UNCONSTRAINED_MISS := missing paths 1816 (first: c3_thru_in

PARENT_COLLISION_VIEWS = C2_LIB=$(PARENT_BAD_DIR)/collision/$(parent_name_c2)_func_ss.lib \
  C2_LEF=$(PARENT_BAD_DIR)/collision/$(parent_name_c2).lef
PARENT_DERIVATIVE_COLLISION_VIEWS = C3_LIB=$(PARENT_BAD_DIR)/derivative_collision/$(parent_name_c3)_func_ss.lib \
  C3_LEF=$(PARENT_BAD_DIR)/derivative_collision/$(parent_name_c3).lef

# Check one bad input and keep its output: name, session, settings, expected text
define parent_bad
	$(call expect_failure,parent,$(call parent_session,func,$(2),bad_$(1),$(3)),$(4))
	@cp $(CHECK_DIR)/parent-bad.out $(PARENT_BAD_DIR)/$(1).out
endef

check-parent-bad: parent-block-figures
	@mkdir -p $(PARENT_BAD_DIR)
	sed '/^set_timing_derate/s/{u_c1 u_c2 u_c3}/{u_c1 u_c3}/' checks/parent/func.sdc > $(PARENT_BAD_DIR)/func.sdc
	@! cmp -s checks/parent/func.sdc $(PARENT_BAD_DIR)/func.sdc || { echo "CHECK FAIL parent: checks/parent/func.sdc has no derate on u_c2 to take out"; exit 1; }
	sed '/^foreach {prefix instance}/s/ c3_ u_c3}/}/' checks/parent/func.sdc > $(PARENT_BAD_DIR)/func_two_blocks.sdc
	@! cmp -s checks/parent/func.sdc $(PARENT_BAD_DIR)/func_two_blocks.sdc || { echo "CHECK FAIL parent: checks/parent/func.sdc has no c3_ block to leave out"; exit 1; }
	python3 checks/parent/break_view.py --input $(call parent_lib,c2,func,ss) \
	  --output $(PARENT_BAD_DIR)/arc/$(parent_name_c2)_func_ss.lib --drop-checks 'lane1_data[12]'
	python3 checks/parent/break_view.py --input $(call parent_view,c2,.lef) \
	  --output $(PARENT_BAD_DIR)/edge/$(parent_name_c2).lef --move-pin 'thru_out[5]' --edge west
	python3 checks/parent/break_view.py --input $(call parent_lib,c2,func,ff) \
	  --output $(PARENT_BAD_DIR)/insertion/$(parent_name_c2)_func_ff.lib --shift-insertion ring_clk --by $(PARENT_INSERTION_DELAY)
	python3 checks/parent/break_view.py --input $(call parent_view,c2,.lef) \
	  --output $(PARENT_BAD_DIR)/collision/$(parent_name_c2).lef --rename $(parent_name_c1)
	python3 checks/parent/break_view.py --input $(call parent_lib,c2,func,ss) \
	  --output $(PARENT_BAD_DIR)/collision/$(parent_name_c2)_func_ss.lib --rename $(parent_name_c1)
	python3 checks/parent/break_view.py --input $(call parent_view,c3,.lef) \
	  --output $(PARENT_BAD_DIR)/derivative_collision/$(parent_name_c3).lef --rename $(parent_name_c2)
	python3 checks/parent/break_view.py --input $(call parent_lib,c3,func,ss) \
	  --output $(PARENT_BAD_DIR)/derivative_collision/$(parent_name_c3)_func_ss.lib --rename $(parent_name_c2)
	$(call parent_bad,arc,ss,C2_LIB=$(PARENT_BAD_DIR)/arc/$(parent_name_c2)_func_ss.lib,c2_lane1_data[12] has no constrained setup path)
	$(call parent_bad,edge,ss,C2_LEF=$(PARENT_BAD_DIR)/edge/$(parent_name_c2).lef,$(PARENT_EDGE_MISS))
	$(call parent_bad,corner,ss,C2_LIB=$(call parent_lib,c2,func,tt),$(PARENT_CORNER_MISS))
	$(call parent_bad,derate,ss,PARENT_SDC=$(PARENT_BAD_DIR)/func.sdc,$(PARENT_DERATE_MISS))
	$(call parent_bad,insertion,ff,C2_LIB=$(PARENT_BAD_DIR)/insertion/$(parent_name_c2)_func_ff.lib,$(PARENT_INSERTION_MISS))
	$(call parent_bad,swap,ss,C2_LIB=$(call parent_lib,c1,func,ss) C2_LEF=$(call parent_view,c1,.lef),$(PARENT_SWAP_MISS))
	$(call parent_bad,collision,ss,$(PARENT_COLLISION_VIEWS),$(PARENT_COLLISION_MISS))
	$(call parent_bad,derivative_swap,ss,C3_LIB=$(call parent_lib,c2,func,ss) C3_LEF=$(call parent_view,c2,.lef),$(PARENT_DERIVATIVE_SWAP_MISS))
	$(call parent_bad,derivative_collision,ss,$(PARENT_DERIVATIVE_COLLISION_VIEWS),$(PARENT_DERIVATIVE_COLLISION_MISS))
	$(call parent_bad,unconstrained,ss,PARENT_SDC=$(PARENT_BAD_DIR)/func_two_blocks.sdc,$(PARENT_UNCONSTRAINED_MISS))

# Time each block in every mode and corner, from its views' own netlist and parasitics
parent-block-figures:
	@mkdir -p $(PARENT_DIR)
	@for file in $(foreach block,$(PARENT_BLOCKS),$(foreach kind,.v .spef .lef,$(call parent_view,$(block),$(kind))) \
	    $(foreach mode,$(PARENT_MODES),$(parent_constraints_$(block))/$(mode).sdc \
	      $(foreach corner,$(PARENT_CORNERS),$(call parent_lib,$(block),$(mode),$(corner))))); do \
	  test -f $$file || { echo "CHECK FAIL parent: $$file is missing"; exit 1; }; done
	@failed=0; \
	$(foreach block,$(PARENT_BLOCKS),$(foreach mode,$(PARENT_MODES),$(foreach corner,$(PARENT_CORNERS),$(call parent_step,block $(parent_name_$(block)) $(mode) $(corner),$(PARENT_DIR)/block_$(block)_$(mode)_$(corner).log,$(call parent_block,$(block),$(mode),$(corner)))))) \
	test $$failed = 0 || { echo "CHECK FAIL parent: $$failed of $(PARENT_BLOCK_SESSIONS) block sessions failed"; exit 1; }
