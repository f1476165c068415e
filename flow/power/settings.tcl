# Release 1.4 settings

# Utilization
# Power recovery takes cells out of an outline that was set for 66%, so only
# the top of the window binds.
set utilization_floor 0.0

# Clock tree
# Leaf buffers come in every size from BUFx4f up, and the tree builder sizes
# each to its load. Most clock power is in the leaves, and a gated bank of a
# few dozen flops no longer takes a BUFx12f. Larger sink clusters (48 or 64
# sinks, 40 um across) were tried and drew more clock power than the
# builder's own clustering, so that is kept.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Setup margins (ps)
# The new gates split the core tree into many branches that the builder
# balances only to about 40 ps, and the worst paths run between two of them
# (the context adders, from the pair registers to the sums). With the margins
# of 1.0 the routed block kept 15 ps at SS, under the 20 ps that 1.4 must
# show at sign-off, so repair aims higher here.
set place_setup_margin 20
set route_setup_margin 12

# Pins
# Every signal pin keeps its place in the abstract of release 1.0, which chip
# integration already has, so that the abstract of 1.4 equals it.
set pin_abstract views/gec.lef
