# ECO routing and fill

source flow/settings.tcl
source flow/queries.tcl
source flow/summary.tcl
source flow/clock_report.tcl
source flow/eco/settings.tcl
source flow/eco/queries.tcl
read_db $results/eco_repair.odb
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
set block [ord::get_db_block]

# Find the nets to route again
# Every net with a pin on a new cell changed, and so did each net that lost
# pins to a removed gate.
set new_names [eco_cell_names]
set changed {}
foreach name [dict keys $new_names] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed [$net getName] 1
        }
    }
}
set file [open $results/eco_lost_pins.txt]
foreach name [split [string trim [read $file]] \n] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
        dict set changed $name 1
    }
}
close $file
puts "eco route: [dict size $changed] nets to route again"

# Route the changed nets along new global routes
global_route -start_incremental
dict for {name flag} $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# Time each corner on its own reading of the extracted wires
proc read_extraction {spef} {
    global platform corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $spef
    }
}

# Repair on the extracted wires, on new cells and nets only, and route the
# changed nets again
read_extraction $results/eco_route_repair.spef
report_wns
report_worst_slack -min
set new_names [eco_cell_names]
hold_frozen $new_names
set before [cell_names]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set repaired [note_repair_cells $before]
puts "eco route: $repaired cells added by repair on the routed wires"
place_new_cells [eco_cell_names]
release_frozen
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set drc_count 0
if {[file exists $reports/eco_route_drc.rpt]} {
    set file [open $reports/eco_route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "eco route: $drc_count violations left by the router"

# Check antennas
check_antennas -report_file $reports/eco_antenna.rpt

# Fill the rows and connect the new supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the final design before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/final.v

# List the cells that the ECO added, for the picture and the record
set file [open $reports/eco_cells.txt w]
puts $file [join [lsort [lmap name [dict keys [eco_cell_names]] { plain_name $name }]] \n]
close $file

# Report on the extracted wires
read_extraction $results/final.spef
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/route_hold.rpt
set new_pins [get_pins -quiet -of_objects [get_cells [dict keys [eco_cell_names]]]]
report_checks -path_delay max -corner ss -through $new_pins -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner ff -through $new_pins -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_hold.rpt
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
set_case_analysis 0 [get_ports $scan_enable_port]
write_clock_report route
write_summary route 0 $drc_count
