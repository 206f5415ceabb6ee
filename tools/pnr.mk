# Layout tool

PNR_EXE ?= laypnr
PNR = $(PNR_EXE) -threads $(THREADS) -no_splash -no_init -exit

# Hold repair of the global route stage, in the layout tool's own options
export GLOBAL_ROUTE_HOLD_TCL := tools/global_route_hold.tcl

# Clock tree bounds, in the layout tool's own options
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# Setup repair of every stage, in the layout tool's own options
# Only the cells of failing paths change. The tool's full repair also sizes
# paths that meet timing, which cost release 1.4 about 30 ps of area-free
# margin against some 40 um2 of cells and most of its low-Vt swaps.
export SETUP_REPAIR_ARGS := -few_cells
