# Timing study settings

# The study times the 1.4 netlist under the 625 ps constraints with the
# settings of 1.4 unchanged
source flow/power/settings.tcl
