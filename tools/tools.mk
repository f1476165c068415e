# Tool commands

# Synthesis: tools/synth.tcl NETLIST SDC REPORTS SOURCES..
SYNTH_RUN = gatesyn tools/synth.tcl

# Place and route: OpenROAD command line and Tcl
PNR_RUN = laypnr -exit -no_init -no_splash

# Simulation and equivalence
SIM_RUN = poppy

# A build of a testbench that takes Verilator's options (scripts/lanes.sh)
SIM_VERILATE = $(SIM_RUN) verilate
EQUIV_RUN = eqcheck

# Short simulations: $(call sim_rtl,TOP,FILE_LIST,PLUSARGS), sim_netlist alike
# Netlists run from X with the kit's cell functions and no timing.
# Threads are pinned so that runs repeat and leave room for others.
sim_rtl = $(SIM_RUN) sim --threads 4 --build-threads 4 -f $(2) --top $(1) $(3)
sim_netlist = $(SIM_RUN) sim --threads 4 --build-threads 4 -nospecify -f $(2) --top $(1) $(3)

# Equivalence with the RTL: tools/equiv.sh NETLIST STAGES WORK SOURCES..
# STAGES is the folder that synthesis writes beside its netlist.
EQUIV_CHECK = tools/equiv.sh

# Settings that only the place and route tool reads, sourced by the layout
# stages after the wire values
export LAYOUT_HOOK := tools/layout_hook.tcl
