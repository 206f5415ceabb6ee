# Layout tool

PNR_EXE ?= laypnr
PNR = $(PNR_EXE) -threads $(THREADS) -no_splash -no_init -exit
