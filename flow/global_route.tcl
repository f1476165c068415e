# Global routing

source flow/settings.tcl
source flow/summary.tcl
read_db $results/cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route, and stop on any overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the routed wires, then route the changed nets again
estimate_parasitics -global_routing
report_wns
report_tns
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin

# Repair the scan enable tree, freed from case analysis for this step
# Held constant, its nets are skipped by repair, and timing repair may size
# its buffers down, so they are brought back within their slew limits here.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/global_route_hold.rpt
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
set_case_analysis 0 [get_ports $scan_enable_port]
write_summary global_route 0

write_db $results/global_route.odb
