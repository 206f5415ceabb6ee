# Batis-DUC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
BUILD_DIR := build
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
export CORE_UTILIZATION := 54
export DIE_ASPECT_RATIO := 0.625
export CORE_MARGIN := 2.16
export PLACE_GROWTH := 4
export MACRO_CHANNEL := 20
export MACRO_HALO := 2.16
export MACRO_STACK_GAP := 2
export PIN_CORNER_SPACE := 2
export LANE_PIN_START := 45
export LANE_PIN_WIDTH := 11.5
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export THRU_STAGE_REACH := 15

# Layout settings: placement
export PORT_BUFFER_CELL := BUFx2_ASAP7_75t_R
export PLACE_DENSITY := 0.65
export CELL_PAD_IN_SITES := 1
export SETUP_MARGIN := 0
export REPAIR_LAST_CELLS := *_ASAP7_75t_SL
export ROUTING_LAYER_ADJUSTMENT := 0.25

# Layout settings: scan
export SCAN_CHAINS := core_clk 15 lane0_clk 1 lane1_clk 1 lane2_clk 1 lane3_clk 1 ring_clk 1
export SCAN_STRIP := 5.4
export SCAN_CHAIN_FILE := $(PNR_DIR)/scan_chains.txt

# Stages, each rerun only when the content of its inputs changes
floorplan_INPUTS := flow/platform.tcl $(PNR_NETLIST) $(PNR_SDC)
floorplan_SETTINGS := DESIGN_NAME LIB_FILES SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS \
  CORE_UTILIZATION DIE_ASPECT_RATIO CORE_MARGIN PLACE_GROWTH MACRO_CHANNEL MACRO_HALO \
  MACRO_STACK_GAP PIN_CORNER_SPACE LANE_PIN_START LANE_PIN_WIDTH \
  TAP_CELL_NAME TAP_DISTANCE THRU_STAGE_REACH

pdn_SETTINGS := MACRO_HALO
global_place_SETTINGS := PORT_BUFFER_CELL PLACE_DENSITY CELL_PAD_IN_SITES MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER REPAIR_LAST_CELLS
global_place_INPUTS := $(PNR_SDC)
scan_stitch_SETTINGS := SCAN_CHAINS SCAN_STRIP PORT_BUFFER_CELL
scan_stitch_INPUTS := $(PNR_SDC) flow/scan_trace.tcl
detail_place_SETTINGS := CELL_PAD_IN_SITES SETUP_MARGIN REPAIR_LAST_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
detail_place_INPUTS := $(PNR_SDC)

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

# Floorplan and scan check, with a layout that must fail it
CHECK_LAYOUT = python3 flow/check_layout.py

.PHONY: check-layout check-layout-global check-layout-bad
check-layout: $(PNR_DIR)/$(TOP).placed.def check-layout-bad
	$(CHECK_LAYOUT) $(PNR_DIR)/reports/placed_facts.json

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

# Layout picture, drawn large enough to show the cells, then reduced in size
# and to 16 colours to stay small
IMAGE_WIDTH := 1200
doc/layout.png: $(PNR_DIR)/$(TOP).placed.def flow/layout_image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$(PNR_DIR)/layout_full.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -exit flow/layout_image.tcl
	convert $(PNR_DIR)/layout_full.png -resize 800x -colors 16 PNG8:$@
	@test $$(stat -c %s $@) -lt 200000 || { echo "$@ is over 200 kB"; exit 1; }

# Continuous integration: sign-off groups, the flow through global placement
# and its checks, equivalence of its netlist and the early sign-off on its DEF
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: flow-ci ci
flow-ci: check-layout-global

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) flow-ci
	$(MAKE) eqcheck EQ_NETLIST=$(PNR_DIR)/$(TOP).global.v
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/$(TOP).global.def

.PHONY: all floorplan pdn scan global-place stitch place layout-picture clean-pnr FORCE
.DEFAULT_GOAL := all
all: place
layout-picture: doc/layout.png
floorplan: $(floorplan_DB)
pdn: $(pdn_DB)
scan: $(scan_swap_DB)
global-place: $(PNR_DIR)/$(TOP).global.def
stitch: $(scan_stitch_DB)
place: $(PNR_DIR)/$(TOP).placed.def

$(PNR_DIR):
	mkdir -p $@

# Rewrite a stage's stamp only when its script, inputs or settings change
$(PNR_DIR)/%.inputs: FORCE | $(PNR_DIR)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(foreach name,$($*_SETTINGS),$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Stage $*: inputs changed"; fi

clean-pnr:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.inputs $(PNR_DIR)/*.log $(PNR_DIR)/$(TOP).* \
	  $(PNR_DIR)/reports
