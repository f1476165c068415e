# Metal fix: final design and reports

source flow/settings.tcl
source flow/queries.tcl
source flow/summary.tcl
source flow/clock_report.tcl
source flow/eco2/settings.tcl
read_db $results/eco2_route.odb
source $results/eco2_plan.tcl
source $results/eco2_repairs.tcl
set eco2_plan [dict merge $eco2_plan $eco2_repairs]
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
set block [ord::get_db_block]

# Connect the supply pins and check the placement
# The fill of release 1.2 stays in place, as no cell moves.
global_connect
check_placement -verbose

# Write the final design before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/final.v

# List the used spares, for the picture and the record
set file [open $reports/eco2_cells.txt w]
dict for {role entry} $eco2_plan {
    puts $file [lindex $entry 0]
}
close $file

# Report on the extracted wires, each corner on its own reading
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $results/final.spef
}
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/route_hold.rpt

# Report the paths through each used spare, worst setup at SS and worst hold
# at both corners
set file [open $reports/eco2_paths.rpt w]
puts $file [format "%-14s %-22s %12s %12s %12s" role spare setup_ss_ps hold_ss_ps hold_ff_ps]
dict for {role entry} $eco2_plan {
    set name [lindex $entry 0]
    set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set figures {}
    foreach {delay corner} {max ss min ss min ff} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -through $pins -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend figures -
        } else {
            lappend figures [format %.1f [get_property [lindex $paths 0] slack]]
        }
    }
    set line [format "%-14s %-22s %12s %12s %12s" $role $name {*}$figures]
    puts $file $line
    puts "eco2 final: $line"
}
close $file
set used {}
dict for {role entry} $eco2_plan {
    lappend used [lindex $entry 0]
}
set new_pins [get_pins -of_objects [get_cells $used]]
report_checks -path_delay max -corner ss -through $new_pins -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/eco2_setup.rpt
report_checks -path_delay min -corner ff -through $new_pins -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/eco2_hold.rpt

# Report the clock latency of each used spare flop, and its skew to the
# registers that it talks to, at both corners
# Latency is taken as the clock report takes it, half way between the early
# and late arrivals, and the skew is the flop's latency less the other's.
set file [open $reports/eco2_flop_clocks.rpt w]
foreach {name clock} $eco2_flops {
    set clock_pin [get_pins [plain_name $name]/CLK]
    set data_pin [get_pins [plain_name $name]/D]
    set output_pin [get_pins [plain_name $name]/QN]
    set talks {}
    foreach pin [get_fanin -to $data_pin -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]]} {
            dict set talks [get_full_name $pin] from
        }
    }
    foreach pin [get_fanout -from $output_pin -endpoints_only] {
        set other [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
        if {[llength $other] == 1} {
            dict set talks [get_full_name $other] to
        }
    }
    foreach corner [dict keys $corners] {
        set latencies [concat [clock_latencies clk $corner] [clock_latencies axil_clk $corner]]
        set own [dict get $latencies [get_full_name $clock_pin]]
        puts $file [format "%s on %s at %s: latency %.1f ps, %d registers it talks to" [plain_name $name] $clock $corner $own [dict size $talks]]
        dict for {pin direction} $talks {
            if {$pin eq [get_full_name $clock_pin] || ![dict exists $latencies $pin]} {
                continue
            }
            puts $file [format "    %-4s %-48s latency %7.1f ps, skew %+6.1f ps" $direction $pin [dict get $latencies $pin] [expr {$own - [dict get $latencies $pin]}]]
        }
    }
}
close $file

unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
set file [open $reports/route_electrical.rpt]
set violations [regexp -all {\(VIOLATED\)} [read $file]]
close $file
puts "eco2 final: $violations slew, capacitance and fanout violations"
set_case_analysis 0 [get_ports $scan_enable_port]
write_clock_report route
set file [open $reports/eco2_route_drc_count.txt]
set drc_count [string trim [read $file]]
close $file
write_summary route 0 $drc_count
