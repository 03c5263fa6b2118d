# Tools of the flow: synthesis, place and route, simulation and equivalence

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

# Synthesis runs tools/synth.tcl on the settings in the environment.
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Place and route takes OpenROAD scripts.
PNR = $(PNR_TOOL) -threads $(NUM_THREADS) -no_splash -exit

# Simulation compiles and runs a file list at once.
SIM = $(SIM_TOOL) sim

# Equivalence of a netlist against the RTL: tools/equiv.sh NETLIST FOLDER
EQUIV = tools/equiv.sh
EQUIV_BUDGET_S ?= 1800
export EQUIV_BUDGET_S
