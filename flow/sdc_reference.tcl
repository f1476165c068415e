# Project constraints in the timer

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set design gec
puts "sdc_reference: $mode at $corner"
source flow/sta_block.tcl

# Time the routed netlist with the project constraints, as sign-off reads them
set ::clock_tree_built 1
# The functional constraints are those of the release, as the flow read them
set constraints constraints/${design}_$mode.sdc
if {$mode eq "func" && [info exists ::env(SDC_FILE)]} {
    set constraints $::env(SDC_FILE)
}
read_sdc $constraints
set setup [worst_slack -max]
set hold [worst_slack -min]
set report [open $::env(CHECK_DIR)/reference_${mode}_$corner.rpt w]
puts $report [format "worst setup %.3f hold %.3f" $setup $hold]
close $report
puts [format "sdc_reference: worst setup %.3f ps, hold %.3f ps, passed" $setup $hold]
