# Placement repair

source flow/settings.tcl
source flow/summary.tcl
read_db $results/placed.odb
source flow/corners.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
write_summary placed

# Repair limits, then setup at the slow corner
repair_design
repair_timing -setup -setup_margin $place_setup_margin

# Repair the scan enable tree, freed from case analysis for this step
# Held constant, its nets are skipped by repair, and timing repair may size
# its buffers down, so they are brought back within their slew limits here.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# Legalize around the slice registers, which stay at their sites
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/repair_place_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/repair_place_hold.rpt
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_place_electrical.rpt
set_case_analysis 0 [get_ports $scan_enable_port]
write_summary repair_place

write_db $results/repair_place.odb
