# Area table by kind and by unit

AREA_BUILD ?= $(BUILD_DIR)
AREA_OUT ?= $(AREA_BUILD)/checks
AREA_TABLE ?= $(AREA_OUT)/area_table.rst
AREA_NETLIST ?= $(AREA_BUILD)/pnr/final.v
AREA_DEF ?= $(AREA_BUILD)/pnr/final.def
AREA_SYNTH ?= $(AREA_BUILD)/synth/$(notdir $(SYNTH_NETLIST))
AREA_REGISTERS ?= $(AREA_BUILD)/synth/registers.tsv
AREA_TITLE ?= $(TOP) in $(AREA_BUILD)
AREA_TIMEOUT ?= 600

# Storage bits of the six crossing FIFOs: four of 16 x 34 and two of 4 x 48
AREA_STORAGE_BITS ?= 2560

# The release run's sign-off report, else the last whole run's
AREA_SIGNOFF_REPORT ?= $(firstword $(wildcard $(AREA_BUILD)/signoff/release/report.json \
  $(AREA_BUILD)/signoff/full/report.json))

area_table = timeout $(AREA_TIMEOUT) python3 checks/area_table.py --netlist $(1) --def $(AREA_DEF) \
  --synth $(AREA_SYNTH) --registers $(AREA_REGISTERS) --liberty $(LIBS_SS) --lef $(CELL_LEFS) $(MACRO_LEFS) \
  --storage-bits $(AREA_STORAGE_BITS) $(if $(AREA_SIGNOFF_REPORT),--signoff-report $(AREA_SIGNOFF_REPORT)) \
  --title "$(AREA_TITLE)" --output $(2)

.PHONY: area-table area-table-bad
area-table: area-table-bad
	@mkdir -p $(AREA_OUT)
	$(call area_table,$(AREA_NETLIST),$(AREA_TABLE)) 2>&1 | tee $(AREA_OUT)/area_table.log

# Run on a copy of the routed netlist cut short
area-table-bad:
	@mkdir -p $(AREA_OUT)/area_table_bad
	@test -f $(AREA_NETLIST) || { echo "area-table: $(AREA_NETLIST) is missing"; exit 1; }
	@head -c 4000000 $(AREA_NETLIST) > $(AREA_OUT)/area_table_bad/final.v
	@echo "Check area-table: must fail on a bad input"
	@if $(call area_table,$(AREA_OUT)/area_table_bad/final.v,$(AREA_OUT)/area_table_bad/area_table.rst) \
	    > $(AREA_OUT)/area_table_bad/area_table.log 2>&1; then \
	  echo "FAIL: area-table passed a cut netlist"; exit 1; fi
	@tail -n 1 $(AREA_OUT)/area_table_bad/area_table.log | grep -qF "CHECK FAIL area-table: " && \
	  tail -n 1 $(AREA_OUT)/area_table_bad/area_table.log | grep -qF "ends before endmodule" || { \
	  echo "FAIL: area-table failed for another reason: $$(tail -n 1 $(AREA_OUT)/area_table_bad/area_table.log)"; exit 1; }
	@echo "Check area-table: the bad input gave $$(tail -n 1 $(AREA_OUT)/area_table_bad/area_table.log)"
