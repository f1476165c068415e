# Hand-off views

source flow/settings.tcl
set views $results/views
file mkdir $views

# Load one corner only
# Each session holds a single corner, because a model written with both
# loaded takes clock latency from the slow corner into the fast one.
set corner $::env(VIEW_CORNER)
set corners [dict create $corner [dict get $corners $corner]]
puts "views: corner $corner"
read_db $results/final.odb
source flow/corners.tcl

# Read the functional constraints with the clock tree built
# The SDC names the driving cell without its library, so it serves both
# corners.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# Extract the routed wires for this corner
puts "views: extracting parasitics"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef -corner $corner $views/${design}_$corner.spef
report_wns
report_worst_slack -min

# Write the timing model
puts "views: writing ${design}_$corner.lib"
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "ss"} {
    puts "views: writing $design.lef"
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
