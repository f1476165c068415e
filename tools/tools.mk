# Tool commands

# Synthesis: tools/synth.tcl NETLIST SDC REPORTS SOURCES..
SYNTH_RUN = gatesyn tools/synth.tcl

# Place and route: OpenROAD command line and Tcl
PNR_RUN = laypnr -exit -no_init -no_splash

# Simulation and equivalence
SIM_RUN = poppy
EQUIV_RUN = eqcheck
