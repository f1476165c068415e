# Release 1.5 settings

# Start from the settings of release 1.4
source flow/power/settings.tcl

# Clock tree
# Buffers from BUFx12f up, as in release 1.0. With the small leaf buffers of
# 1.4 the routed tree reached 332 ps at SS with 85 ps of skew, because trunk
# nodes of BUFx4f drove SRAM clock buffers at 190 ps slew, and setup missed
# by 24 ps at 625 ps. With these the tree ends at 234 to 260 ps.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Vt recovery
# Sign-off asks for 10 ps of setup at SS in 1.5, and the recovery keeps 5 ps
# over that against the timers' difference, as 1.4 did over its 20 ps.
set recover_setup_target 15.0

# Port path ECO
# The hand-off timing model carries no clock reconvergence credit, which is
# worth 6 to 23 ps on the port paths, so each port path must keep its target
# at SS without it. The target is the goal of 10 ps and 10 ps for the long
# nets of the scan and code ports, which the sign-off extraction loads about
# 8% more: sign-off read scan_in[12] to its chain's first register at +9.3 ps
# where the flow read +19.5 ps. A port path that cannot reach the target
# must still keep the floor, or the ECO stops.
set port_target 20.0
set port_floor 12.0

# Setup (ps) that each clock-gate enable must keep at SS in the flow's timer
# An enable ends on a long net to a gate placed at its clock branch, and the
# gate's setup grows with the enable's slew, so sign-off read the enable of
# the node queue's gate at +9.8 ps where the flow read +19.0 ps (run 058).
# The ECO moves the cells of shorter enable paths to SLVT, like port paths.
set gate_target 20.0

# Utilization
# The speed grade may fill the fixed outline to 67%, as its goal allows.
set utilization_tolerance 0.01

# Setup (ps) that a cell moved to a slower Vt for hold must keep at SS: the
# sign-off goal of 10 ps, and 1 ps for the difference between the timers
set hold_eco_setup_floor 11.0
