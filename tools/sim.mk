# Simulator commands of the project's checks

SIM_THREADS ?= 4

# Four-state run of a bench: $(call SIM_FOURSTATE,FILE_LIST,TOP,SEED)
# Every register starts unknown, and files without a timescale take 1 ns.
SIM_FOURSTATE = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --seed $(3) --top $(2) -f $(1)

# The same run of a netlist with the kit's cell models, without their delays
SIM_FOURSTATE_NETLIST = $(SIM_FOURSTATE) -nospecify

# Two-state build of a bench into a binary, with the options of the open
# compiled simulator, for the unit benches and the sign-off bench
SIM_VERILATE = poppy verilate
