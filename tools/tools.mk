# Tool commands of the flow

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH = gatesyn tools/synth.tcl

# Place and route; each run reads the flow's hooks for settings of this tool
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
export FLOW_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl
export FLOW_ECO_HOOKS := tools/pnr_eco_hooks.tcl
