# Batis-DUC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# Release builds run at 8 threads, the count of the recorded runs
THREADS := 8

# The block that this tree lays out: Batis-DUC at three carriers, whose top
# fixes the carrier count inside, in a build folder of its own
TOP := batis_duc_3c
NUM_CARRIERS :=
DESIGN_FILE := design_3c.json
BUILD_ROOT := build
BUILD_DIR := $(BUILD_ROOT)/3c
PNR_DIR ?= $(BUILD_DIR)/pnr
STAGE_TIMEOUT ?= 3600

# Synthesis, equivalence, platform views and tool commands
FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
include tools/pnr.mk

# Layout settings: every stage
export DESIGN_NAME := $(TOP)
export PLATFORM_DIR TECH_LEF
export PNR_NETLIST ?= $(SYNTH_NETLIST)
export PNR_SDC ?= $(SDC_FUNC)
export SC_LEF := $(CELL_LEFS)
export ADDITIONAL_LEFS := $(MACRO_LEFS)
export LIB_FILES := $(LIBS_SS)
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
export PLACE_SITE := asap7sc7p5t
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Layout settings: floorplan
# The die and core were frozen before placement at the outline that these
# utilization, ratio and growth figures give. The floorplan stage still
# derives that outline from the netlist and reports how far it lies from the
# frozen one.
export DIE_AREA := 0 0 234.252 146.610
export CORE_AREA := 2.16 2.16 232.092 144.450
export CORE_UTILIZATION := 54
export DIE_ASPECT_RATIO := 0.625
export CORE_MARGIN := 2.16
export PLACE_GROWTH := 6.0
export MACRO_CHANNEL := 20
export MACRO_HALO := 2.16
export MACRO_STACK_GAP := 2
export PIN_CORNER_SPACE := 2
export LANE_PIN_START := 69
export LANE_PIN_WIDTH := 11.5
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export THRU_STAGE_REACH := 15
export CORRIDOR_UNITS := u_ring_node u_regfile u_loop_ctrl u_request_fifo u_reply_fifo
# Carrier path guides below the corridor: path and box (x0,y0,x1,y1 um)
export CARRIER_PATH_REGIONS := 0 8,86,112,113 2 8,60,112,86 1 8,12,65,60
export CARRIER_INGRESS_REGION := 2.16,28,8,96
export COMBINER_REGION := 8,2.16,40,12
# Pins keep the sides and order of the one-carrier block, whose list make
# pins-file moves to this outline, except the carrier stream, which it lays
# out by slot beside the two carrier paths
export FROZEN_PINS := flow/pins_3c.txt
CARRIER_SLOT_CENTRES := 88 36
LANE_PIN_SHIFT := 24

# Layout settings: placement
export PORT_BUFFER_CELL := BUFx2_ASAP7_75t_R
export PLACE_DENSITY := 0.65
export PLACE_KEEP_RESIZE := 0
export CELL_PAD_IN_SITES := 1
export SETUP_MARGIN := 0
export REPAIR_LAST_CELLS := *_ASAP7_75t_SL
export ROUTING_LAYER_ADJUSTMENT := 0.25

# Layout settings: spare cells, placed by the stitch stage
export SPARE_PREFIX := spare_
export SPARE_CELLS := INVx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1 \
  BUFx4_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2
export SPARE_TIE_CELLS := TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
export SPARE_GRID := 6 4

# Layout settings: clock trees and repair
export SLOW_LIB_FILES := $(LIBS_SS)
export FAST_LIB_FILES := $(LIBS_FF)
export SHIFT_SDC := $(SDC_SHIFT)
export TEST_CLOCK_PORT := test_clk
export CTS_WIRE_LAYER := M5
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW := 60
export CTS_MAX_SLEW := 40
export WORD_GATE_DIRECT := (u_lane_fifo|u_request_fifo)\.g_word
export HOLD_SLACK_MARGIN := 10
export HOLD_DELAY_CELLS := $(foreach vt,R L,$(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_$(vt)))

# Layout settings: routing and final views
export MIN_CLOCK_ROUTING_LAYER := M4
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export REPORT_DIR := $(PNR_DIR)/reports
export FINAL_DB := $(PNR_DIR)/final.odb
export FINAL_DEF := $(PNR_DIR)/final.def
export FINAL_NETLIST := $(PNR_DIR)/final.v
export FINAL_SPEF := $(PNR_DIR)/final.spef
FINAL_GDS := $(PNR_DIR)/final.gds
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= /opt/eda/bin/python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# Layout settings: scan
export SCAN_CHAINS := core_clk 15 lane0_clk 1 lane1_clk 1 lane2_clk 1 lane3_clk 1 ring_clk 1
export SCAN_STRIP := 5.4
export SCAN_CHAIN_FILE := $(PNR_DIR)/scan_chains.txt

# Stages, each rerun only when the content of its inputs changes
floorplan_INPUTS := flow/platform.tcl $(PNR_NETLIST) $(PNR_SDC) $(FROZEN_PINS)
floorplan_SETTINGS := DESIGN_NAME LIB_FILES SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS \
  DIE_AREA CORE_AREA CORE_UTILIZATION DIE_ASPECT_RATIO CORE_MARGIN PLACE_GROWTH MACRO_CHANNEL MACRO_HALO \
  MACRO_STACK_GAP PIN_CORNER_SPACE LANE_PIN_START LANE_PIN_WIDTH \
  TAP_CELL_NAME TAP_DISTANCE THRU_STAGE_REACH CORRIDOR_UNITS CARRIER_PATH_REGIONS CARRIER_INGRESS_REGION COMBINER_REGION FROZEN_PINS

pdn_SETTINGS := MACRO_HALO
global_place_SETTINGS := PORT_BUFFER_CELL PLACE_DENSITY PLACE_KEEP_RESIZE CELL_PAD_IN_SITES MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER REPAIR_LAST_CELLS
global_place_INPUTS := $(PNR_SDC)
scan_stitch_SETTINGS := SCAN_CHAINS SCAN_STRIP PORT_BUFFER_CELL CELL_PAD_IN_SITES SPARE_PREFIX SPARE_CELLS SPARE_TIE_CELLS SPARE_GRID
scan_stitch_INPUTS := $(PNR_SDC) flow/scan_trace.tcl flow/spare_cells.tcl
detail_place_SETTINGS := CELL_PAD_IN_SITES SETUP_MARGIN SETUP_REPAIR_ARGS REPAIR_LAST_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
detail_place_INPUTS := $(PNR_SDC) flow/repair_record.tcl
timing_SETTINGS := SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
timing_INPUTS := flow/scenes.tcl flow/repair_record.tcl $(PNR_SDC) $(SHIFT_SDC)
clock_tree_SETTINGS := $(timing_SETTINGS) TEST_CLOCK_PORT CTS_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER \
  CTS_ARGS CELL_PAD_IN_SITES MACRO_HALO SCAN_CHAINS SCAN_CHAIN_FILE WORD_GATE_DIRECT
clock_tree_INPUTS := $(timing_INPUTS) flow/scan_order.tcl flow/test_clock_balance.tcl
clock_repair_SETTINGS := $(timing_SETTINGS) CTS_WIRE_LAYER CELL_PAD_IN_SITES SETUP_MARGIN SETUP_REPAIR_ARGS \
  HOLD_SLACK_MARGIN HOLD_DELAY_CELLS REPAIR_LAST_CELLS
clock_repair_INPUTS := $(timing_INPUTS)
global_route_SETTINGS := $(timing_SETTINGS) MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT SETUP_REPAIR_ARGS \
  CELL_PAD_IN_SITES SETUP_MARGIN HOLD_SLACK_MARGIN HOLD_DELAY_CELLS REPAIR_LAST_CELLS GLOBAL_ROUTE_HOLD_TCL
global_route_INPUTS := $(timing_INPUTS) $(GLOBAL_ROUTE_HOLD_TCL)
size_back_SETTINGS := $(global_route_SETTINGS)
size_back_INPUTS := $(global_route_INPUTS)
detail_route_SETTINGS := $(timing_SETTINGS) MIN_CLOCK_ROUTING_LAYER RCX_RULES
detail_route_INPUTS := $(timing_INPUTS) flow/summary.tcl
finish_SETTINGS := FILL_CELLS TAP_CELL_NAME RCX_RULES
finish_INPUTS := flow/platform.tcl

# Define one stage: name, number, previous stage
define stage
$(1)_DB := $(PNR_DIR)/$(2)_$(1).odb
$(PNR_DIR)/$(1).inputs: flow/$(1).tcl $$($(1)_INPUTS)
$$($(1)_DB): $(PNR_DIR)/$(1).inputs $(if $(3),$$($(3)_DB))
	@echo "Stage $(1): running"
	INPUT_DB=$(if $(3),$$($(3)_DB)) OUTPUT_DB=$$@ timeout $(STAGE_TIMEOUT) \
	  $(PNR) flow/$(1).tcl 2>&1 | tee $(PNR_DIR)/$(2)_$(1).log
endef
$(eval $(call stage,floorplan,1,))
$(eval $(call stage,pdn,2,floorplan))
$(eval $(call stage,scan_swap,3,pdn))
$(eval $(call stage,global_place,4,scan_swap))
$(eval $(call stage,scan_stitch,5,global_place))
$(eval $(call stage,detail_place,6,scan_stitch))
$(eval $(call stage,clock_tree,7,detail_place))
$(eval $(call stage,clock_repair,8,clock_tree))
$(eval $(call stage,global_route,9,clock_repair))
$(eval $(call stage,size_back,9_1,global_route))
$(eval $(call stage,detail_route,10,size_back))
$(eval $(call stage,finish,11,detail_route))

# Final views: the finish stage writes them, and a later ECO writes them again
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(finish_DB)
	@test -f $@

# Merge the cells' layouts into the routed design, keeping them as instances
$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	@echo "GDS: merging"
	@test -x "$(KLAYOUT_PYTHON)" || { echo "GDS: '$(KLAYOUT_PYTHON)' is not an executable; set PYTHON_EXE to a Python that has the klayout module"; exit 1; }
	timeout $(STAGE_TIMEOUT) $(KLAYOUT_PYTHON) flow/merge_gds.py --def $(FINAL_DEF) --tech $(KLAYOUT_TECH) \
	  --lef $(LEF_FILES) --gds $(CELL_GDS) --allow-empty 'fake(ram|regfile).*' --output $@ \
	  2>&1 | tee $(PNR_DIR)/merge_gds.log

# Check and report a placement: name, database
define report
$(PNR_DIR)/$(TOP).$(1).def: $(2) flow/report.tcl flow/layout_facts.tcl flow/scan_trace.tcl \
  flow/platform.tcl $(PNR_SDC) Makefile
	@echo "Report $(1): running"
	INPUT_DB=$(2) REPORT_NAME=$(1) REPORT_DIR=$(PNR_DIR)/reports \
	  FACTS_FILE=$(PNR_DIR)/reports/$(1)_facts.json \
	  OUTPUT_DEF=$$@ OUTPUT_NETLIST=$(PNR_DIR)/$(TOP).$(1).v timeout $(STAGE_TIMEOUT) \
	  $(PNR) flow/report.tcl 2>&1 | tee $(PNR_DIR)/report_$(1).log
endef
$(eval $(call report,global,$(scan_stitch_DB)))
$(eval $(call report,placed,$(detail_place_DB)))

# ECO on the routed design: make eco rewrites the final views
ECO_SPEF ?= $(FINAL_SPEF)
export ECO_SPEF
eco_SETTINGS := $(timing_SETTINGS) MIN_CLOCK_ROUTING_LAYER CELL_PAD_IN_SITES SETUP_MARGIN \
  HOLD_SLACK_MARGIN HOLD_DELAY_CELLS REPAIR_LAST_CELLS FILL_CELLS RCX_RULES ECO_SPEF
eco_INPUTS := $(timing_INPUTS) flow/summary.tcl
$(eval $(call stage,eco,12,finish))

# Clock skew and insertion of every domain on the routed design, with limits
# that it must fail
CLOCK_SKEW_LIMIT ?= 80
CLOCK_INSERTION_LIMIT ?= 350
clock_report = INPUT_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_SKEW_LIMIT=$(1) \
  CLOCK_INSERTION_LIMIT=$(2) REPORT_DIR=$(3) timeout $(STAGE_TIMEOUT) $(PNR) flow/clock_report.tcl

.PHONY: clock-report clock-report-bad
clock-report: clock-report-bad
	$(call clock_report,$(CLOCK_SKEW_LIMIT),$(CLOCK_INSERTION_LIMIT),$(REPORT_DIR)) 2>&1 \
	  | tee $(PNR_DIR)/clock_report.log

# The check reads the routed design as it stands and never rebuilds it, so
# that the own checks of an ECO judge the changed design.
clock-report-bad:
	@for file in $(FINAL_DB) $(FINAL_SPEF); do test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	@echo "Check: the clock report must fail with limits of 1 ps skew and 100 ps insertion"
	@if $(call clock_report,1,100,$(PNR_DIR)/clock_bad) > $(PNR_DIR)/clock_bad.log 2>&1; then \
	  echo "FAIL: the clock report passed"; exit 1; fi
	@grep -q "FAIL core_clk ss: insertion" $(PNR_DIR)/clock_bad.log && \
	  grep -q "FAIL test_clk ff: skew" $(PNR_DIR)/clock_bad.log || { \
	  echo "FAIL: the clock report failed for another reason"; tail -n 5 $(PNR_DIR)/clock_bad.log; exit 1; }
	@echo "Check: $$(grep -c '^Clock report: FAIL' $(PNR_DIR)/clock_bad.log) figures over the bad limits caught"

# Floorplan and scan check, with a layout that must fail it
CHECK_LAYOUT = python3 flow/check_layout.py

.PHONY: check-layout check-layout-global check-layout-bad
# A change on spare cells gives the facts of its routed design, whose spares
# are counted, and the number that it wires in.
SPARE_FACTS ?=
SPARES_USED ?= 0
check-layout: $(PNR_DIR)/$(TOP).placed.def check-layout-bad
	$(CHECK_LAYOUT) $(PNR_DIR)/reports/placed_facts.json --spares-used $(SPARES_USED) \
	  $(if $(SPARE_FACTS),--spares-from $(SPARE_FACTS))

check-layout-global: $(PNR_DIR)/$(TOP).global.def check-layout-bad
	$(CHECK_LAYOUT) $(PNR_DIR)/reports/global_facts.json

check-layout-bad: | $(PNR_DIR)
	@echo "Check: tests/cases/layout_bad.json must fail every check it breaks"
	@if $(CHECK_LAYOUT) tests/cases/layout_bad.json > $(PNR_DIR)/layout_bad.out; then \
	  echo "FAIL: the bad layout passed"; exit 1; fi
	@missing=0; while read -r name; do \
	  grep -q "^FAIL $$name:" $(PNR_DIR)/layout_bad.out || { echo "FAIL: $$name was not caught"; missing=1; }; \
	done < tests/cases/layout_bad.expected; \
	test $$missing = 0
	@echo "Check: $$(grep -c '^FAIL' $(PNR_DIR)/layout_bad.out) faults of the bad layout caught"

# Floorplan stage on frozen outlines that it must refuse: a square die, and a
# 1.6:1 die too low for the memory columns below the through-bus pins
floorplan_bad = DIE_AREA="$(1)" CORE_AREA="$(2)" INPUT_DB= OUTPUT_DB=$(PNR_DIR)/floorplan_bad.odb \
  timeout $(STAGE_TIMEOUT) $(PNR) flow/floorplan.tcl > $(PNR_DIR)/floorplan_bad_$(3).log 2>&1

.PHONY: floorplan-bad
floorplan-bad: $(PNR_NETLIST) | $(PNR_DIR)
	@echo "Check: the floorplan stage must refuse bad frozen outlines"
	@if $(call floorplan_bad,0 0 170.046 169.920,2.16 2.16 167.886 167.760,square); then \
	  echo "FAIL: the floorplan stage took a square die"; exit 1; fi
	@grep -q "FAIL frozen outline: ratio 1.001" $(PNR_DIR)/floorplan_bad_square.log || { \
	  echo "FAIL: the square die failed for another reason"; tail -n 3 $(PNR_DIR)/floorplan_bad_square.log; exit 1; }
	@if $(call floorplan_bad,0 0 160.002 100.170,2.16 2.16 157.842 98.010,low); then \
	  echo "FAIL: the floorplan stage took a die too low for the memories"; exit 1; fi
	@grep -q "FAIL frozen outline: memory columns reach" $(PNR_DIR)/floorplan_bad_low.log || { \
	  echo "FAIL: the low die failed for another reason"; tail -n 3 $(PNR_DIR)/floorplan_bad_low.log; exit 1; }
	@test ! -e $(PNR_DIR)/floorplan_bad.odb
	@grep -h "FAIL frozen outline" $(PNR_DIR)/floorplan_bad_square.log $(PNR_DIR)/floorplan_bad_low.log

# Continuous integration: the function checks at one, two and three
# carriers, the patched sources of release 1.8 and its configurations, the
# flow of the three-carrier block through global placement and its checks,
# equivalence of its netlist and the early sign-off on its DEF
SIGNOFF_CONFIG := signoff/$(TOP).toml
ONE_CARRIER_CONFIG := signoff/batis_duc.toml
TWO_CARRIER_CONFIG := signoff/batis_duc_2c.toml

.PHONY: flow-ci ci ci-function ci-layout signoff
flow-ci: check-layout-global floorplan-bad

# The function checks and the layout checks run side by side, each sign-off
# run in its own folder.
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	python3 -m unittest model.test_model
	$(MAKE) --no-print-directory lint LINT_TOP=batis_duc LINT_DESIGN=design.json
	$(MAKE) --no-print-directory lint LINT_TOP=batis_duc_2c LINT_DESIGN=design_2c.json
	$(MAKE) --no-print-directory lint
	$(MAKE) --no-print-directory release-1.8-source
	signoff validate $(r18_config_1c)
	signoff validate $(r18_config_2c)
	signoff run $(ONE_CARRIER_CONFIG) -j 4 --only lock,design,bench --out $(BUILD_ROOT)/signoff/ci-function-1c
	signoff run $(TWO_CARRIER_CONFIG) -j 4 --only design,bench --out $(BUILD_ROOT)/signoff/ci-function-2c
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci-function

ci-layout:
	$(MAKE) flow-ci
	$(MAKE) equivalence EQ_NETLIST=$(PNR_DIR)/$(TOP).global.v
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PNR_DIR)/$(TOP).global.def --out $(BUILD_DIR)/signoff/ci-early

# Release 1.3, the one-carrier block, rebuilt from its release commit in a
# clone of its own with that commit's Makefile, ECO stage and configuration:
# release 1.2's routed design first, then the metal-only change. Its own
# Makefile builds it in build/ of its copy and runs its sign-off there. That
# Makefile has no default for PYTHON_EXE, so it is passed down.
R13_COMMIT := 64fe918
R13_THREADS ?= $(THREADS)
R13_DIR := $(BUILD_ROOT)/release-1.3
R13_SOURCE := $(R13_DIR)/source
R13_BUILD := $(R13_SOURCE)/build
R13_DEF := $(R13_BUILD)/eco/pnr/final.def
R13_VIEWS := $(R13_BUILD)/eco/views
# Digest of the routed DEF of release 1.3, from its release build
R13_DEF_SHA256 := f05660293bfa547010e646b8b655dd6c649bb9985082a59823fed31028bfbc1c

$(R13_DIR)/commit.txt: FORCE
	@mkdir -p $(R13_DIR)
	@echo $(R13_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Release 1.3: commit changed"; fi

$(R13_SOURCE)/Makefile: $(R13_DIR)/commit.txt
	@git cat-file -e $(R13_COMMIT)^{commit} || { echo "Release 1.3: commit $(R13_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(R13_SOURCE)
	git clone --quiet --no-checkout . $(R13_SOURCE)
	git -C $(R13_SOURCE) checkout --quiet --detach $(R13_COMMIT)
	@test -s $@

# Run targets of release 1.3's Makefile in its copy: targets, arguments
# Its make starts from a cleared environment, since this Makefile exports
# settings of the three-carrier block that its own defaults would take up.
release_13 = env -i PATH="$$PATH" HOME="$$HOME" TERM="$${TERM:-dumb}" $(MAKE) -C $(R13_SOURCE) --no-print-directory \
  $(1) THREADS=$(R13_THREADS) PYTHON_EXE=$(PYTHON_EXE) $(2)

.PHONY: release-1.3-source release-1.3-gds release-1.3-def signoff-1.3 release-1.3
release-1.3-source: $(R13_SOURCE)/Makefile

release-1.3-gds: release-1.3-source
	$(call release_13,gds views eco-gds eco-views)

# The rebuilt DEF must equal the released one byte for byte.
release-1.3-def: release-1.3-gds
	@echo "$(R13_DEF_SHA256)  $(R13_DEF)" | sha256sum --check --status || { \
	  echo "Release 1.3: $(R13_DEF) has digest $$(sha256sum < $(R13_DEF) | cut -c 1-64), not $(R13_DEF_SHA256)"; exit 1; }
	@echo "Release 1.3: the rebuilt DEF equals the released one (sha256 $(R13_DEF_SHA256))"

signoff-1.3: release-1.3-def
	$(call release_13,signoff,SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_RECORD=)

release-1.3: release-1.3-def
	$(call release_13,release)

include releases.mk

# Move the one-carrier block's pin list, which release 1.1 placed, to this
# outline, so that each pin keeps its side and its order within its interface
ONE_CARRIER_PINS := flow/pins.txt
ONE_CARRIER_DIE := 214.002 133.920

.PHONY: pins-file
pins-file:
	python3 flow/pin_move.py --pins $(ONE_CARRIER_PINS) --from-die $(ONE_CARRIER_DIE) \
	  --to-die $(word 3,$(DIE_AREA)) $(word 4,$(DIE_AREA)) --corner-space $(PIN_CORNER_SPACE) \
	  --slot-centres $(CARRIER_SLOT_CENTRES) --south-shift 40 $(LANE_PIN_SHIFT) --output $(FROZEN_PINS)

# Write the supply feed points of this outline, where the parent's M8 straps
# at the SoC's 21.6 um pitch cross the block's M7 supply pins
POWER_FEEDS := signoff/power_feeds_3c.toml

.PHONY: feeds-file
feeds-file: $(FINAL_DEF)
	python3 flow/power_feeds.py $(FINAL_DEF) $(POWER_FEEDS)

# Sign-off: the routed design rebuilt to GDS, then the sign-off command beside
# the own checks, which read the built design and never rebuild it
# Give SIGNOFF_RECORD=--record to write the run's figures to runs/signoff.csv.
SIGNOFF_OUT ?= full
SIGNOFF_ARGS ?=
SIGNOFF_RECORD ?=

.PHONY: signoff-run release
signoff: gds views $(PNR_DIR)/$(TOP).placed.def release-1.8-gds
	$(MAKE) -j2 signoff-run own-checks

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/$(SIGNOFF_OUT)

# Release: the same with the release bars, under which nothing may be open
release: gds views $(PNR_DIR)/$(TOP).placed.def release-1.8-gds
	$(MAKE) -j2 signoff-run own-checks SIGNOFF_OUT=release SIGNOFF_ARGS=--release

.PHONY: all floorplan pdn scan global-place stitch place clock-tree clock-repair global-route \
  detail-route route gds eco layout-picture clean-pnr FORCE
.DEFAULT_GOAL := all
all: gds
layout-picture: doc/layout.png
floorplan: $(floorplan_DB)
pdn: $(pdn_DB)
scan: $(scan_swap_DB)
global-place: $(PNR_DIR)/$(TOP).global.def
stitch: $(scan_stitch_DB)
place: $(PNR_DIR)/$(TOP).placed.def
clock-tree: $(clock_tree_DB)
clock-repair: $(clock_repair_DB)
global-route: $(global_route_DB)
size-back: $(size_back_DB)
detail-route: $(detail_route_DB)
route: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF)
gds: $(FINAL_GDS)
eco: $(eco_DB)
	$(MAKE) gds

$(PNR_DIR):
	mkdir -p $@

# Rewrite a stage's stamp only when its script, inputs or settings change
$(PNR_DIR)/%.inputs: FORCE | $(PNR_DIR)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(foreach name,$($*_SETTINGS),$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Stage $*: inputs changed"; fi

clean-pnr:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.inputs $(PNR_DIR)/*.log $(PNR_DIR)/$(TOP).* \
	  $(PNR_DIR)/reports $(PNR_DIR)/final.*

# Hand-off views of the routed design
# The views read the routed design as it stands. Its files are named by
# absolute path, which no layout rule makes, so make views never reruns a
# layout stage.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
LANE_CORNERS := ss ff
views_libs_ss := $(LIBS_SS)
views_libs_tt := $(LIBS_TT)
views_libs_ff := $(LIBS_FF)
views_sdc_func := $(SDC_FUNC)
views_sdc_shift := $(SDC_SHIFT)
VIEWS_DB := $(abspath $(FINAL_DB))
VIEWS_ROUTED := $(VIEWS_DB) $(abspath $(FINAL_SPEF))
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_COPIES := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/scan_chains.txt
VIEW_FILES := $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_COPIES) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc) \
  $(foreach corner,$(LANE_CORNERS),$(VIEWS_DIR)/lane_timing_$(corner).txt) $(VIEWS_DIR)/lane_arcs.txt

$(VIEWS_DIR):
	mkdir -p $@

# Copy each mode's constraints without set_driving_cell for the timing views
# The model would otherwise count the clock port's driver into every arc.
$(VIEWS_DIR)/%.model.sdc: constraints/%.sdc | $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@
	@grep -q '^set_driving_cell' $< || { echo "views: $< has no set_driving_cell to take out"; rm $@; exit 1; }
	@! grep -q set_driving_cell $@ || { echo "views: $@ still drives a port"; rm $@; exit 1; }

# Write one timing view: mode, corner
define timing_view
$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEWS_ROUTED) $(VIEWS_DIR)/$(1).model.sdc flow/views.tcl
	@echo "View $(1) $(2): writing"
	LIB_FILES="$$(views_libs_$(2))" VIEW_SDC=$(VIEWS_DIR)/$(1).model.sdc VIEW_NAME=$(TOP)_$(1)_$(2) VIEW_LIB=$$@ \
	  timeout $(STAGE_TIMEOUT) $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/$(TOP)_$(1)_$(2).log
	@test -s $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# Write the abstract
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DB) flow/views_abstract.tcl | $(VIEWS_DIR)
	VIEW_LEF=$@ timeout $(STAGE_TIMEOUT) $(PNR) flow/views_abstract.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log
	@test -s $@

# Write each mode's constraints with the port references resolved on the built trees
$(VIEWS_DIR)/$(TOP).%.sdc: $(VIEWS_ROUTED) constraints/%.sdc flow/views_sdc.tcl | $(VIEWS_DIR)
	LIB_FILES="$(LIBS_SS)" MODE_SDC=constraints/$*.sdc VIEW_SDC=$@ \
	  timeout $(STAGE_TIMEOUT) $(PNR) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/sdc_$*.log
	@test -s $@

# Copy the netlist, parasitics, layout and scan chains
$(VIEWS_DIR)/$(TOP).v: $(abspath $(FINAL_NETLIST)) | $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/$(TOP).spef: $(abspath $(FINAL_SPEF)) | $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/$(TOP).gds: $(abspath $(FINAL_GDS)) | $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/scan_chains.txt: $(abspath $(SCAN_CHAIN_FILE)) | $(VIEWS_DIR)
	cp $< $@

# Time the lane interface at its pins
$(VIEWS_DIR)/lane_timing_%.txt: $(VIEWS_ROUTED) $(SDC_FUNC) flow/views_lane.tcl | $(VIEWS_DIR)
	LIB_FILES="$(views_libs_$*)" VIEW_CORNER=$* LANE_REPORT=$@.new \
	  timeout $(STAGE_TIMEOUT) $(PNR) flow/views_lane.tcl 2>&1 | tee $(VIEWS_DIR)/lane_timing_$*.log
	@grep -q "^Lane timing: $* passed" $(VIEWS_DIR)/lane_timing_$*.log
	mv $@.new $@

# List the lane pins in order, their arcs and every view's clock insertion
VIEW_FUNC_LIBS := $(filter %_func_ss.lib %_func_tt.lib %_func_ff.lib,$(VIEW_LIBS))
VIEW_SHIFT_LIBS := $(filter %_shift_ss.lib %_shift_tt.lib %_shift_ff.lib,$(VIEW_LIBS))
$(VIEWS_DIR)/lane_arcs.txt: $(abspath $(FINAL_DEF)) $(VIEW_LIBS) flow/views_report.py
	python3 flow/views_report.py --def $< --libs $(VIEW_FUNC_LIBS) --shift-libs $(VIEW_SHIFT_LIBS) \
	  --pins-out $(VIEWS_DIR)/lane_pins.txt --pins-rst $(VIEWS_DIR)/lane_pins.rst \
	  --clocks-out $(VIEWS_DIR)/clock_arcs.txt --arcs-out $@.new
	mv $@.new $@

# Read the abstract and every timing view in a fresh session, with a view
# that must fail
views_check = TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEWS_DIR)/$(TOP).lef SUPPLY_LAYER=M7 FUNC_LIBS="$(1)" \
  SHIFT_LIBS="$(2)" timeout $(STAGE_TIMEOUT) $(PNR) flow/views_check.tcl
VIEWS_BAD_LIB := $(VIEWS_DIR)/bad/$(TOP)_func_ss.lib

.PHONY: views views-check views-check-bad
views: views-check
	@echo "Views in $(VIEWS_DIR):"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEW_FILES)) lane_pins.txt lane_pins.rst clock_arcs.txt | awk '{printf "  %-28s %12d bytes\n", $$9, $$5}'
	@cat $(VIEWS_DIR)/lane_timing_*.txt

views-check: $(VIEW_FILES) views-check-bad
	@for view in $(VIEW_COPIES); do \
	  case $$view in *.v) source=$(FINAL_NETLIST);; *.spef) source=$(FINAL_SPEF);; *.gds) source=$(FINAL_GDS);; \
	    *.txt) source=$(SCAN_CHAIN_FILE);; esac; \
	  cmp -s $$source $$view || { echo "views: $$view differs from $$source"; exit 1; }; \
	  echo "Views: $$(basename $$view) equals $$source"; done
	$(call views_check,$(VIEW_FUNC_LIBS),$(VIEW_SHIFT_LIBS)) 2>&1 | tee $(VIEWS_DIR)/check.log

# Rename one lane data pin in a copy of a view, which drops its setup arc
views-check-bad: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_func_ss.lib
	@mkdir -p $(dir $(VIEWS_BAD_LIB))
	sed 's/pin("lane2_data\[7\]")/pin("lane2_spare")/' $(VIEWS_DIR)/$(TOP)_func_ss.lib > $(VIEWS_BAD_LIB)
	@! cmp -s $(VIEWS_DIR)/$(TOP)_func_ss.lib $(VIEWS_BAD_LIB)
	@echo "Check views: must fail on a view that lacks a lane pin"
	@if $(call views_check,$(VIEWS_BAD_LIB),) > $(VIEWS_DIR)/check_bad.log 2>&1; then \
	  echo "FAIL: views passed a bad view"; exit 1; fi
	@grep -qF 'lane2_data[7] has no setup arc to lane2_clk' $(VIEWS_DIR)/check_bad.log || { \
	  echo "FAIL: views failed for another reason: $$(tail -n 1 $(VIEWS_DIR)/check_bad.log)"; exit 1; }
	@echo "Check views: the bad view gave $$(tail -n 1 $(VIEWS_DIR)/check_bad.log)"

# ---------------------------------------------------------------------------
# Own checks of what the sign-off command does not measure
# Each check reads what the flow left and never rebuilds it. Each check-NAME
# first runs check-NAME-bad, which passes only if the check fails on a bad
# input for the expected reason.

include tools/sim.mk
include $(sort $(wildcard checks/*.mk))

CHECK_DIR := $(BUILD_DIR)/checks
CHECK_TIMEOUT ?= 1800

# Inputs: the routed design once it exists, else the placed one
FINAL_DEF ?= $(PNR_DIR)/final.def
FINAL_NETLIST ?= $(PNR_DIR)/final.v
FINAL_SPEF ?= $(PNR_DIR)/final.spef
ifneq ($(wildcard $(FINAL_DEF)),)
CHECK_DEF ?= $(FINAL_DEF)
CHECK_NETLIST ?= $(FINAL_NETLIST)
GRAY_DESIGN ?= $(FINAL_DEF)
GRAY_SPEF ?= $(FINAL_SPEF)
else
CHECK_DEF ?= $(PNR_DIR)/$(TOP).placed.def
CHECK_NETLIST ?= $(PNR_DIR)/$(TOP).placed.v
GRAY_DESIGN ?= $(detail_place_DB)
GRAY_SPEF ?=
endif
CHECK_CHAINS ?= $(SCAN_CHAIN_FILE)
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(sort $(wildcard models/*.sv))

# Limits of the specification
GRAY_SPREAD_LIMIT ?= 200
GRAY_DATAPATH_LIMIT ?= 900
SLVT_LIMIT_PCT ?= 28
PLANNED_INSTANCES ?= 50000

# Clocks are ideal until the clock tree is built, which the parasitics stand for.
GRAY_CLOCKS ?= $(if $(GRAY_SPEF),propagated,ideal)

# Run a check on a bad input: name, command, text that the failure must hold
define expect_failure
	@mkdir -p $(CHECK_DIR)
	@echo "Check $(1): must fail on a bad input"
	@if $(2) > $(CHECK_DIR)/$(1)-bad.out 2>&1; then \
	  echo "FAIL: $(1) passed a bad input"; exit 1; fi
	@tail -n 1 $(CHECK_DIR)/$(1)-bad.out | grep -F "CHECK FAIL $(1): " | grep -qF '$(3)' || { \
	  echo "FAIL: $(1) failed for another reason: $$(tail -n 1 $(CHECK_DIR)/$(1)-bad.out)"; exit 1; }
	@echo "Check $(1): the bad input gave $$(tail -n 1 $(CHECK_DIR)/$(1)-bad.out)"
endef

# Scan shift through every chain of the netlist
scan_shift = timeout $(CHECK_TIMEOUT) python3 checks/scan_shift.py --netlist $(1) --chains $(CHECK_CHAINS) \
  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --testbench checks/scan_shift_tb.sv \
  --work $(CHECK_DIR)/$(2) --simulator "$(call sim_gates,scan_shift_tb)"
SCAN_BAD_NETLIST := $(CHECK_DIR)/scan_shift_bad/broken.v

.PHONY: check-scan-shift check-scan-shift-bad
check-scan-shift: check-scan-shift-bad
	$(call scan_shift,$(CHECK_NETLIST),scan_shift)

check-scan-shift-bad:
	python3 checks/break_chain.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --chain 3 --positions 100 101 --output $(SCAN_BAD_NETLIST)
	$(call expect_failure,scan-shift,$(call scan_shift,$(SCAN_BAD_NETLIST),scan_shift_bad),chain 3 returned)

# Unknown outputs after each reset, on the RTL
reset_x = timeout $(CHECK_TIMEOUT) python3 checks/reset_x.py --rtl $(1) --kit-models $(KIT_MODELS) \
  --macro-models $(MACRO_MODELS) --testbench checks/reset_x_tb.sv --work $(CHECK_DIR)/$(2) \
  --simulator "$(call sim_rtl,reset_x_tb)"
RESET_BAD_DIR := $(CHECK_DIR)/reset_x_bad/rtl

.PHONY: check-reset-x check-reset-x-bad
check-reset-x: check-reset-x-bad
	@$(call reset_x,$(RTL_FILES),reset_x)

# Copy the RTL with the reset of the DAC queue's valid bits removed
check-reset-x-bad:
	@rm -rf $(RESET_BAD_DIR) && mkdir -p $(RESET_BAD_DIR)
	@cp $(RTL_FILES) $(RESET_BAD_DIR)/
	sed -i "/entry_valid_q <= '0;/d" $(RESET_BAD_DIR)/combiner.sv
	! cmp -s rtl/combiner.sv $(RESET_BAD_DIR)/combiner.sv
	$(call expect_failure,reset-x,$(call reset_x,$(addprefix $(RESET_BAD_DIR)/,$(notdir $(RTL_FILES))),reset_x_bad),first unknown m_dac_tvalid)

# Gray pointer bus spread and datapath at SS and FF
gray_skew = GRAY_DESIGN=$(1) GRAY_SPEF=$(2) GRAY_CLOCKS=$(3) GRAY_SPREAD_LIMIT=$(GRAY_SPREAD_LIMIT) \
  GRAY_DATAPATH_LIMIT=$(GRAY_DATAPATH_LIMIT) LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" PNR_SDC=$(SDC_FUNC) \
  timeout $(CHECK_TIMEOUT) $(PNR) checks/gray_skew.tcl
GRAY_BAD_DB := $(CHECK_DIR)/gray_skew_bad/moved.odb

.PHONY: check-gray-skew check-gray-skew-bad
check-gray-skew: check-gray-skew-bad
	@$(call gray_skew,$(GRAY_DESIGN),$(GRAY_SPEF),$(GRAY_CLOCKS))

# Move one write pointer flop of lane 0 to the far corner of the core
check-gray-skew-bad:
	@mkdir -p $(dir $(GRAY_BAD_DB))
	INPUT_DB=$(detail_place_DB) OUTPUT_DB=$(GRAY_BAD_DB) MOVE_X=200 MOVE_Y=120 \
	  MOVE_INSTANCE='u_duc.g_lane[0].u_lane_fifo.write_gray_q[2]$$_DFFE_PP_' \
	  timeout $(CHECK_TIMEOUT) $(PNR) checks/move_instance.tcl > $(CHECK_DIR)/gray_skew_move.out 2>&1
	@grep '^Move:' $(CHECK_DIR)/gray_skew_move.out
	$(call expect_failure,gray-skew,$(call gray_skew,$(GRAY_BAD_DB),,ideal),u_duc.g_lane[0].u_lane_fifo write pointer spread)

# SLVT share of the placed instances
slvt = python3 checks/slvt_share.py --def $(1) --limit-pct $(SLVT_LIMIT_PCT)

.PHONY: check-slvt check-slvt-bad
check-slvt: check-slvt-bad
	$(call slvt,$(CHECK_DEF))

check-slvt-bad:
	$(call expect_failure,slvt,$(call slvt,tests/cases/checks_bad/slvt_over.def),SLVT share 37.50% over 28%)

# Placed instances against the planned size, a record with no limit
size = python3 checks/size.py --def $(1) --planned $(PLANNED_INSTANCES)

.PHONY: check-size check-size-bad
check-size: check-size-bad
	$(call size,$(CHECK_DEF))

check-size-bad:
	$(call expect_failure,size,$(call size,tests/cases/checks_bad/size_unreadable.def),cannot parse component)

# Every instance pin of the RTL connected, with a copy that must fail
# A pin left open reads 0 in the two-state bench and unknown in four-state
# runs, so only this check sees it at once. LINT_TOP and LINT_DESIGN choose
# the block: the three-carrier one by default, or another with its design file.
LINT_TOP ?= $(TOP)
LINT_DESIGN ?= $(DESIGN_FILE)
LINT_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LINT_DESIGN)"))["files"]))')
LINT_DIR := $(CHECK_DIR)/lint/$(LINT_TOP)
lint = timeout $(CHECK_TIMEOUT) verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING \
  -Werror-PINMISSING --top-module $(LINT_TOP) $(1) $(MACRO_MODELS) tb/unit/ring_cell_models.sv

.PHONY: lint lint-bad
lint: lint-bad
	$(call lint,$(LINT_FILES)) > $(LINT_DIR)/lint.out 2>&1 || { grep '^%' $(LINT_DIR)/lint.out | head; \
	  echo "CHECK FAIL lint: an instance pin of $(LINT_TOP) is open"; exit 1; }
	@echo "Lint: every instance pin of $(LINT_TOP) is connected"

# Copy the RTL with the estimator's scan_en left open
lint-bad:
	@rm -rf $(LINT_DIR) && mkdir -p $(LINT_DIR)/bad
	@cp $(LINT_FILES) $(LINT_DIR)/bad/
	sed -i '/u_welch (/,/);/{/\.scan_en /d}' $(LINT_DIR)/bad/batis_duc.sv
	@! cmp -s rtl/batis_duc.sv $(LINT_DIR)/bad/batis_duc.sv
	@if $(call lint,$(addprefix $(LINT_DIR)/bad/,$(notdir $(LINT_FILES)))) > $(LINT_DIR)/bad.out 2>&1; then \
	  echo "FAIL: lint passed an open scan_en pin"; exit 1; fi
	@grep -q "Instance has missing pin: 'scan_en'" $(LINT_DIR)/bad.out || { \
	  echo "FAIL: lint failed for another reason"; grep '^%' $(LINT_DIR)/bad.out | head -3; exit 1; }
	@echo "Check lint: the open scan_en pin gave $$(grep -m1 'missing pin' $(LINT_DIR)/bad.out)"

# Every own check and the layout check, with a table of results
# The layout check runs on the placed design as it stands, never rebuilt.
OWN_CHECKS := check-scan-shift check-reset-x check-gray-skew check-slvt check-size check-layout \
  clock-report gray-skew-report latency views check-parent bench-loop-bad bench-reset-core-bad bench-fft-gate-bad \
  bench-welch-gate-bad bench-welch-bank-gate-bad bench-fifo-gate-bad bench-carrier-gate-bad bench-ring-gate-bad \
  bench-ingress-align-bad bench-cadence-bad bench-held-beat-bad bench-relink-bad

.PHONY: own-checks
own-checks:
	@mkdir -p $(CHECK_DIR)
	@passed=0; failed=0; \
	printf '%-18s %-6s %6s  %s\n' check result time_s "last line" | tee $(CHECK_DIR)/own_checks.txt; \
	for target in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target -o $(PNR_DIR)/$(TOP).placed.def \
	      > $(CHECK_DIR)/$$target.out 2>&1; then \
	    result=pass; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-18s %-6s %6d  %s\n' $$target $$result $$(( $$(date +%s) - start )) \
	    "$$(grep -v '^make' $(CHECK_DIR)/$$target.out | tail -n 1 | cut -c 1-100)" | tee -a $(CHECK_DIR)/own_checks.txt; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed = 0

# ---------------------------------------------------------------------------
# Functional ECO on the routed design of release 1.2
# A later change keeps rtl/, tb/, model/, tests/ and the layout scripts as they
# are, so that make still rebuilds release 1.2's routed design. The change
# lives in eco/NAME/ as patches, which make applies to a copy of the sources,
# and eco/NAME/eco.mk may hold its settings: make eco-gds ECO_NAME=NAME.
# Release 1.1 was made this way on release 1.0, and release 1.3 is made so on
# release 1.2 from its spare cells alone.
ECO_NAME ?=
-include eco/$(ECO_NAME)/eco.mk
ECO_STAGE ?= change
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DIR := $(BUILD_DIR)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_COPIED := rtl tb model tests
ECO_DESIGN := $(ECO_SOURCE)/design.json

# Copy and patch the sources when the content of either changes
$(ECO_DIR)/source.inputs: FORCE
	@mkdir -p $(ECO_DIR)
	@{ sha256sum $(ECO_PATCHES) $$(find $(ECO_COPIED) design.json -type f | LC_ALL=C sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO sources: inputs changed"; fi

# The copy's design file names the copied sources, and the bench data of the root
$(ECO_DESIGN): $(ECO_DIR)/source.inputs
	@test -n "$(ECO_NAME)" || { echo "ECO: name the change, make eco-gds ECO_NAME=NAME with patches in eco/NAME"; exit 1; }
	@test -n "$(ECO_PATCHES)" || { echo "ECO: eco/$(ECO_NAME) holds no patch"; exit 1; }
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "ECO: applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $$patch || exit 1; \
	done
	jq --arg to $(ECO_SOURCE) '.files |= map($$to + "/" + .) | .bench.files |= map($$to + "/" + .) | .model = $$to + "/" + .model' \
	  design.json > $@.new
	mv $@.new $@

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

# Synthesize the patched copy
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(TOP).synth.v
ECO_RTL_FILES = $(shell jq -r '.files | join(" ")' $(ECO_DESIGN))

# Synthesis reruns only when the content of the copy changes.
$(ECO_DIR)/synth/synth.inputs: $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory $@ BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth/synth.inputs
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# Functional patch: the changed registers' new logic, built from the routed
# design's nets where they already give it, else copied from the new netlist
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_PATCH_TCL := $(ECO_PNR_DIR)/patch.tcl
ECO_PATCH_SUMMARY := $(ECO_PNR_DIR)/patch.json
ECO_HELD_PORTS := scan_en=0 test_mode=0
ECO_INSERTED_PORTS := scan_out*

$(ECO_PATCH_TCL): $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST) flow/eco_patch.py
	@mkdir -p $(ECO_PNR_DIR)
	timeout $(STAGE_TIMEOUT) python3 flow/eco_patch.py --base $(FINAL_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	  --liberty $(LIBS_SS) --hold $(ECO_HELD_PORTS) --inserted '$(ECO_INSERTED_PORTS)' \
	  --tcl $@.new --summary $(ECO_PATCH_SUMMARY) 2>&1 | tee $(ECO_PNR_DIR)/patch.log
	mv $@.new $@

# ECO stage: the patch on the routed design, then placement of the new cells
# alone, repair of the touched nets, incremental routing, fill and views; or,
# for a metal-only change, the spare mapping stage
ECO_STAGE_DB := $(ECO_PNR_DIR)/12_eco_$(ECO_STAGE).odb
ECO_FINAL_DB := $(ECO_PNR_DIR)/final.odb
ECO_FINAL_DEF := $(ECO_PNR_DIR)/final.def
ECO_FINAL_NETLIST := $(ECO_PNR_DIR)/final.v
ECO_FINAL_SPEF := $(ECO_PNR_DIR)/final.spef
ECO_FINAL_GDS := $(ECO_PNR_DIR)/final.gds

ifeq ($(ECO_STAGE),spares)
# Spare mapping: the change wired from spare cells that are already placed, so
# that no cell is added, removed, moved or resized, and only the touched nets
# are routed again. The stage first runs with a reach of 5 um, which it must
# refuse for want of a spare.
eco_spares_SETTINGS := $(timing_SETTINGS) MIN_CLOCK_ROUTING_LAYER RCX_RULES TAP_CELL_NAME FILL_CELLS \
  SPARE_PREFIX SPARE_EVENTS SPARE_ENABLE SPARE_ENABLE_BRANCH SPARE_EVENT_INNER_NET SPARE_EVENT_NET \
  SPARE_NAND_KIND SPARE_INV_KIND SPARE_BUFFER_KIND SPARE_REACH_UM
eco_spares = INPUT_DB=$(FINAL_DB) OUTPUT_DB=$(1) REPORT_DIR=$(2) FINAL_DB=$(ECO_FINAL_DB) \
  FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_NETLIST) FINAL_SPEF=$(ECO_FINAL_SPEF) \
  timeout $(STAGE_TIMEOUT) $(PNR) flow/eco_spares.tcl

$(ECO_PNR_DIR)/eco_spares.inputs: FORCE
	@mkdir -p $(ECO_PNR_DIR)
	@{ sha256sum flow/eco_spares.tcl $(timing_INPUTS) flow/summary.tcl $(FINAL_DB); \
	  echo '$(foreach name,$(eco_spares_SETTINGS),$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Stage eco_spares: inputs changed"; fi

$(ECO_STAGE_DB): $(ECO_PNR_DIR)/eco_spares.inputs
	@echo "Stage eco_spares: must refuse a reach of 5 um"
	@if SPARE_REACH_UM=5 $(call eco_spares,$(ECO_PNR_DIR)/spares_bad.odb,$(ECO_PNR_DIR)/spares_bad) \
	    > $(ECO_PNR_DIR)/spares_bad.log 2>&1; then echo "FAIL: the spare mapping took a reach of 5 um"; exit 1; fi
	@grep -q "Spare mapping: no free .* within 5 um of" $(ECO_PNR_DIR)/spares_bad.log || { \
	  echo "FAIL: the spare mapping failed for another reason"; tail -n 3 $(ECO_PNR_DIR)/spares_bad.log; exit 1; }
	@test ! -e $(ECO_PNR_DIR)/spares_bad.odb
	@grep -m1 "Spare mapping: no free" $(ECO_PNR_DIR)/spares_bad.log | sed 's/^.*Spare mapping/Stage eco_spares: the bad reach gave: Spare mapping/'
	@echo "Stage eco_spares: running"
	$(call eco_spares,$@,$(ECO_PNR_DIR)/reports) 2>&1 | tee $(ECO_PNR_DIR)/12_eco_spares.log
	python3 flow/eco_layers.py --base $(FINAL_DEF) --new $(ECO_FINAL_DEF) --report $(ECO_PNR_DIR)/reports/eco_layers.txt \
	  --nets-out $(ECO_PNR_DIR)/reports/eco_rerouted_nets.txt
else
$(ECO_STAGE_DB): $(ECO_PATCH_TCL) $(FINAL_DB) flow/eco_change.tcl flow/scenes.tcl flow/summary.tcl
	@echo "Stage eco_change: running"
	INPUT_DB=$(FINAL_DB) OUTPUT_DB=$@ ECO_PATCH_TCL=$(ECO_PATCH_TCL) REPORT_DIR=$(ECO_PNR_DIR)/reports \
	  FINAL_DB=$(ECO_FINAL_DB) FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_NETLIST) \
	  FINAL_SPEF=$(ECO_FINAL_SPEF) timeout $(STAGE_TIMEOUT) $(PNR) flow/eco_change.tcl 2>&1 \
	  | tee $(ECO_PNR_DIR)/12_eco_change.log
endif

$(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF): $(ECO_STAGE_DB)
	@test -f $@

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/merge_gds.py
	@echo "GDS: merging"
	timeout $(STAGE_TIMEOUT) $(KLAYOUT_PYTHON) flow/merge_gds.py --def $(ECO_FINAL_DEF) --tech $(KLAYOUT_TECH) \
	  --lef $(LEF_FILES) --gds $(CELL_GDS) --allow-empty 'fake(ram|regfile).*' --output $@ \
	  2>&1 | tee $(ECO_PNR_DIR)/merge_gds.log

# Clock skew and insertion of the changed design
.PHONY: eco-clock-report
eco-clock-report: $(ECO_FINAL_DB) $(ECO_FINAL_SPEF)
	INPUT_DB=$(ECO_FINAL_DB) CLOCK_SPEF=$(ECO_FINAL_SPEF) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) REPORT_DIR=$(ECO_PNR_DIR)/reports timeout $(STAGE_TIMEOUT) \
	  $(PNR) flow/clock_report.tcl 2>&1 | tee $(ECO_PNR_DIR)/clock_report.log

.PHONY: eco-patch eco-change eco-gds
eco-patch: $(ECO_PATCH_TCL)
eco-change: $(ECO_STAGE_DB)
eco-gds: $(ECO_FINAL_GDS)

# Own checks and views of the changed design, which keeps this release's
# placement and scan chains
ECO_FACTS := $(ECO_PNR_DIR)/reports/final_facts.json
ECO_CHECK_VARS = BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILE=$(ECO_SOURCE)/tb/batis_duc_tb.sv \
  BASE_VIEWS=$(VIEWS_DIR) $(if $(filter spares,$(ECO_STAGE)),SPARE_FACTS=$(ECO_FACTS) SPARES_USED=$(ECO_SPARES_USED))
ECO_PLACED := $(TOP).placed.def reports/placed_facts.json $(notdir $(detail_place_DB)) $(notdir $(SCAN_CHAIN_FILE))

.PHONY: eco-placed own-checks-eco eco-views
eco-placed: $(PNR_DIR)/$(TOP).placed.def $(if $(filter spares,$(ECO_STAGE)),$(ECO_FACTS))
	@mkdir -p $(ECO_PNR_DIR)/reports
	@for file in $(ECO_PLACED); do \
	  ln -sfn $$(realpath --relative-to=$$(dirname $(ECO_PNR_DIR)/$$file) $(PNR_DIR)/$$file) $(ECO_PNR_DIR)/$$file; \
	  test -e $(ECO_PNR_DIR)/$$file || { echo "ECO: $(PNR_DIR)/$$file is missing"; exit 1; }; \
	done

# Facts of the changed routed design, which the layout check reads with the
# count of spares that the change wires in
$(ECO_FACTS): $(ECO_FINAL_DB) flow/report.tcl flow/layout_facts.tcl flow/scan_trace.tcl flow/platform.tcl $(PNR_SDC)
	@echo "Report final: running on the changed design"
	INPUT_DB=$(ECO_FINAL_DB) REPORT_NAME=final REPORT_DIR=$(ECO_PNR_DIR)/reports FACTS_FILE=$@ \
	  OUTPUT_DEF=$(ECO_PNR_DIR)/$(TOP).final_report.def OUTPUT_NETLIST=$(ECO_PNR_DIR)/$(TOP).final_report.v \
	  timeout $(STAGE_TIMEOUT) $(PNR) flow/report.tcl 2>&1 | tee $(ECO_PNR_DIR)/report_final.log

# The clock report reads the changed design here, since the checks'
# BUILD_DIR moves FINAL_DB and FINAL_SPEF to it.
own-checks-eco: eco-source
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS) \
	  OWN_CHECKS="$(OWN_CHECKS) $(if $(filter spares,$(ECO_STAGE)),check-touched)"

eco-views: eco-gds eco-placed
	$(MAKE) --no-print-directory views BUILD_DIR=$(ECO_DIR)

# Layout picture of the current release, drawn large enough to show the cells,
# then reduced in size and to 16 colours to stay small
IMAGE_WIDTH := 1200
doc/layout.png: $(FINAL_DEF) flow/layout_image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$(PNR_DIR)/layout_full.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -exit flow/layout_image.tcl
	convert $(PNR_DIR)/layout_full.png -resize 800x -colors 16 PNG8:$@
	@test $$(stat -c %s $@) -lt 200000 || { echo "$@ is over 200 kB"; exit 1; }
