# Spare fill and final design

source flow/settings.tcl
source flow/queries.tcl
source flow/summary.tcl
source flow/clock_report.tcl
source flow/spares/settings.tcl
read_db $results/spares_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
set block [ord::get_db_block]

# Fill the rows and connect the supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the final design before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/final.v

# List the spare cells, for the picture and the record
set names {}
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set file [open $reports/spare_cells.txt w]
puts $file [join [lsort $names] \n]
close $file
puts "spare fill: [llength $names] spare cells"

# Report on the extracted wires, each corner on its own reading
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $results/final.spef
}
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/route_hold.rpt
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
set_case_analysis 0 [get_ports $scan_enable_port]
write_clock_report route
set file [open $reports/spares_route_drc_count.txt]
set drc_count [string trim [read $file]]
close $file
write_summary route 0 $drc_count
