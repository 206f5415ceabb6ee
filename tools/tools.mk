# Synthesis and equivalence targets

tools_default_goal := $(.DEFAULT_GOAL)

TOP ?= batis_duc
NUM_CARRIERS ?= 1
BUILD_DIR ?= build
DESIGN_FILE ?= design.json

# Libraries and views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

MACROS := fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

cell_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# Macros come last because the first library sets the units (ps, fF).
SYNTH_LIBS := $(call cell_libs,SS,R L) $(MACRO_LIBS)
LIBS_SS := $(call cell_libs,SS,R L SL) $(MACRO_LIBS)
LIBS_TT := $(call cell_libs,TT,R L SL) $(MACRO_LIBS)
LIBS_FF := $(call cell_libs,FF,R L SL) $(MACRO_LIBS)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
LEF_FILES := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Sources
ifneq ($(wildcard $(DESIGN_FILE)),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

# Tools that no Debian package provides, installed with the machine's image
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tool-check
tool-check:
	@missing=; for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "ci: not installed, and no Debian package provides it:$$missing"; exit 1; fi
	@echo "Tools: $(TOOL_COMMANDS) found"

# Synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).synth.sdc
SYNTH_STAGES := $(SYNTH_DIR)/stages

SYNTH_KEEP ?=
UNIT_MODULES := thru_pipe carrier_ingress carrier_path combiner lane_rx lane_align welch loop_ctrl ring_node regfile async_fifo

export TOP NUM_CARRIERS THREADS SYNTH_LIBS RTL_FILES SDC_FUNC SYNTH_DIR SYNTH_KEEP

.PHONY: synth synth-by-unit synth-unit eqcheck

synth: $(SYNTH_NETLIST)

# Rerun synthesis only when the content of its inputs or settings changes
$(SYNTH_DIR)/synth.inputs: FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ sha256sum $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk; \
	  echo 'TOP=$(TOP) NUM_CARRIERS=$(NUM_CARRIERS) THREADS=$(THREADS) SYNTH_LIBS=$(SYNTH_LIBS) SYNTH_KEEP=$(SYNTH_KEEP)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Synthesis: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	rm -rf $@ $(SYNTH_STAGES)
	bash -o pipefail -c 'timeout 3600 gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log'
	cp $(SDC_FUNC) $(SYNTH_SDC)

# Cell counts by unit, from a build that keeps the units' borders
synth-by-unit:
	@mkdir -p $(SYNTH_DIR)/by_unit
	SYNTH_DIR=$(SYNTH_DIR)/by_unit SYNTH_KEEP="$(UNIT_MODULES)" \
	  bash -o pipefail -c 'timeout 3600 gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/by_unit/synth.log'

# Unit timing: make synth-unit UNIT=fft512 [UNIT_PERIOD=904.2] [UNIT_GOAL=speed]
UNIT ?=
UNIT_PERIOD ?= 904.2
UNIT_GOAL ?= balanced
UNIT_DIR := $(SYNTH_DIR)/unit/$(UNIT)$(if $(filter-out balanced,$(UNIT_GOAL)),.$(UNIT_GOAL))

synth-unit:
	@test -n "$(UNIT)" || { echo "name the module: make synth-unit UNIT=name"; exit 1; }
	@mkdir -p $(UNIT_DIR)
	rm -f $(UNIT_DIR)/*.rpt
	RTL_FILES="$(wildcard $(RTL_FILES))" UNIT=$(UNIT) UNIT_GOAL=$(UNIT_GOAL) UNIT_PERIOD=$(UNIT_PERIOD) UNIT_DIR=$(UNIT_DIR) \
	  bash -o pipefail -c 'timeout 3600 gatesyn tools/synth_unit.tcl 2>&1 | tee $(UNIT_DIR)/synth.log'
	@grep -E "^(cells|registers|area|worst slack)" $(UNIT_DIR)/results.rpt

# Equivalence of the last netlist of the flow with the RTL
PLACED_NETLIST ?= $(BUILD_DIR)/pnr/$(TOP).placed.v
# The placed netlist counts only when it is newer than the synthesized one.
EQ_NETLIST ?= $(if $(shell test $(PLACED_NETLIST) -nt $(SYNTH_NETLIST) && echo newer),$(PLACED_NETLIST),$(SYNTH_NETLIST))
EQ_DIR := $(BUILD_DIR)/eqcheck
EQ_CLOCKS := core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk test_clk
EQ_WALL_S ?= 5400

eqcheck: $(EQ_NETLIST)
	TOP=$(TOP) EQ_NETLIST=$(EQ_NETLIST) EQ_DIR=$(EQ_DIR) EQ_CLOCKS="$(EQ_CLOCKS)" \
	  EQ_WALL_S=$(EQ_WALL_S) SYNTH_STAGES=$(SYNTH_STAGES) LIBS_SS="$(LIBS_SS)" \
	  timeout $$(( $(EQ_WALL_S) + 900 )) tools/eqcheck.sh

# Equivalence of one mutant with the RTL at the ports of a unit
# tests/cases/mutants/NAME.old holds the text of MUTANT_FILE that the mutant replaces, NAME.new the mutated text.
MUTANT ?=
MUTANT_UNIT ?= batis_duc
MUTANT_FILE ?=
MUTANT_RESET ?=
MUTANT_WALL_S ?= 1200

.PHONY: eqcheck-mutant
eqcheck-mutant:
	@test -n "$(MUTANT)" -a -n "$(MUTANT_FILE)" || { echo "name the mutant and its file: MUTANT=name MUTANT_FILE=rtl/file.sv"; exit 1; }
	RTL_FILES="$(RTL_FILES) tests/cases/carrier_unit.sv" LIBS_SS="$(LIBS_SS)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	  EQ_RESET="$(MUTANT_RESET)" EQ_WALL_S=$(MUTANT_WALL_S) timeout $$(( $(MUTANT_WALL_S) + 900 )) \
	  tools/eqcheck_mutant.sh $(MUTANT_UNIT) $(MUTANT_FILE) "$$(cat tests/cases/mutants/$(MUTANT).old)" \
	  "$$(cat tests/cases/mutants/$(MUTANT).new)" $(BUILD_DIR)/mutant/$(MUTANT)

.DEFAULT_GOAL := $(tools_default_goal)

# Tool-neutral name of the equivalence target, for make files outside tools/
.PHONY: equivalence
equivalence: eqcheck

.PHONY: mutant-equivalence
mutant-equivalence: eqcheck-mutant
