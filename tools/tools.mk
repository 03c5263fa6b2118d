# Tools of the flow: synthesis, place and route, simulation and equivalence

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

# Synthesis runs tools/synth.tcl on the settings in the environment.
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Place and route takes OpenROAD scripts. The flow's set-up sources the
# hooks, which hold the steps that use laypnr's own commands.
PNR = $(PNR_TOOL) -threads $(NUM_THREADS) -no_splash -exit
export PNR_HOOKS = tools/pnr_hooks.tcl

# Simulation compiles and runs a file list at once. A build with Verilator's
# options gives a binary that the caller runs.
SIM = $(SIM_TOOL) sim
SIM_VERILATOR = $(SIM_TOOL) verilate

# Equivalence of a netlist against the RTL: tools/equiv.sh NETLIST FOLDER
EQUIV = tools/equiv.sh
EQUIV_BUDGET_S ?= 1800
export EQUIV_BUDGET_S

# Checks on the netlist
# Four-state simulation with the kit's cell and SRAM models:
# tools/sim_netlist.sh TOP LOG FILE... [+PLUSARG...]
SIM_NETLIST = tools/sim_netlist.sh
