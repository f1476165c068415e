# Place and route settings

# Estimate wires from the extraction rules (laypnr). Without them the
# estimates price the core clock tree about 23 ps later than extraction
# finds it, and the two clock trees come out of balance after routing.
set_extraction_rules_file $platform/rcx_patterns.rules

# Bound the skew of the clock trees, which the tree builder otherwise spends
# on data paths
lappend clock_tree_options -max_skew $clock_max_skew

# Size only the cells of failing paths in repairs after the tree
# By default laypnr sizes every cell before detailed routing, which took the
# SLVT share from 14% to 26% to mend a 2 ps miss.
lappend setup_repair_options -few_cells
