# Placement repair and legalization

source flow/settings.tcl
read_db $results/scan_stitch.odb
source flow/libraries.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer the ports and the nets over their limits
# The scan enable is freed from case analysis for this step only, so that its
# net to every scan flop and clock gate gets a buffer tree.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# Legalize
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set summary [open $reports/place_timing.rpt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $summary
report_wns
report_tns

write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
