# Layout tool

PNR_EXE ?= laypnr
PNR = $(PNR_EXE) -threads $(THREADS) -no_splash -no_init -exit

# Clock tree bounds, in the layout tool's own options
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
