# ECO repair on the changed nets

source flow/settings.tcl
source flow/queries.tcl
source flow/summary.tcl
source flow/eco/settings.tcl
source flow/eco/queries.tcl
read_db $results/eco_clock.odb
source $results/eco_cones.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete -force $results/eco_repair_cells.txt

# Hold the frozen design and repair what the ECO added
set new_names [eco_cell_names]
hold_frozen $new_names
estimate_parasitics -placement
report_wns
report_worst_slack -min
set before [cell_names]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set repaired [note_repair_cells $before]
puts "eco repair: $repaired cells added by repair"

# Legalize the repair cells
set new_names [eco_cell_names]
place_new_cells $new_names
release_frozen

# Report the paths through the new logic
estimate_parasitics -placement
set new_pins [get_pins -quiet -of_objects [get_cells [dict keys $new_names]]]
report_checks -path_delay max -through $new_pins -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_repair_setup.rpt
report_checks -path_delay min -through $new_pins -group_path_count 5 -digits 1 > $reports/eco_repair_hold.rpt
report_wns
report_worst_slack -min

write_db $results/eco_repair.odb
write_def $results/eco_repair.def
