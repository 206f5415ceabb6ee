# Batis-DUC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
BUILD_DIR := build
PNR_DIR := $(BUILD_DIR)/pnr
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
  MAX_ROUTING_LAYER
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

# Check and report a placement: name, database, legality
define report
$(PNR_DIR)/$(TOP).$(1).def: $(2) flow/report.tcl flow/layout_facts.tcl flow/scan_trace.tcl \
  flow/platform.tcl $(PNR_SDC)
	@echo "Report $(1): running"
	INPUT_DB=$(2) REPORT_NAME=$(1) REPORT_DIR=$(PNR_DIR)/reports CHECK_LEGAL=$(3) \
	  FACTS_FILE=$(PNR_DIR)/reports/$(1)_facts.json \
	  OUTPUT_DEF=$$@ OUTPUT_NETLIST=$(PNR_DIR)/$(TOP).$(1).v timeout $(STAGE_TIMEOUT) \
	  $(PNR) flow/report.tcl 2>&1 | tee $(PNR_DIR)/report_$(1).log
endef
$(eval $(call report,global,$(scan_stitch_DB),0))
$(eval $(call report,placed,$(detail_place_DB),1))

.PHONY: all floorplan pdn scan global-place stitch place clean-pnr FORCE
all: place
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
