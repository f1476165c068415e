# Detailed routing and fill

source flow/settings.tcl
source flow/summary.tcl
source flow/clock_report.tcl
read_db $results/global_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route along the global routes
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Time each corner on its own reading of the extracted wires
# The constraints are read again after the wires, so that the port budgets
# count from the mean clock arrival of the extracted tree, as the sign-off
# timing counts them.
proc read_extraction {spef} {
    global platform corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(SDC_FILE)
}

# Repair on the extracted wires, and route the changed nets again
# The estimates put long nets, such as those from the scan inputs, on slower
# layers than the router does, so hold slack falls by up to 10 ps here.
read_extraction $results/route_repair.spef
report_wns
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin

# Pad the ends that hold repair leaves short
# Repair buffers a net after its driver, so an input port whose loads share
# little setup slack gets no buffer even where one load alone could take one.
# Each end under the pad target gets a buffer in front of it alone, the
# fastest that lifts it to the target while its setup keeps the route margin.
# Where none fits, the end's register moves to a faster Vt of its footprint,
# whose shorter setup time makes room, and the buffers are tried again. The
# ends that such a move shortens at the register's own outputs are padded in
# the next round.
set block [ord::get_db_block]
set database [ord::get_db]
proc pad_end {pin} {
    global hold_pad_cells hold_pad_target route_setup_margin block
    lassign [[$block findInst [get_full_name [get_property $pin instance]]] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach cell $hold_pad_cells {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name hold_pad]
        if {[get_property $pin slack_min] >= $hold_pad_target && [get_property $pin slack_max] >= $route_setup_margin} {
            return 1
        }
        remove_buffers [list $buffer]
    }
    return 0
}
set faster {R L L SL}
set padded 0
set quickened {}
set unpadded {}
for {set round 1} {$round <= 3} {incr round} {
    set unpadded {}
    set ends [find_timing_paths -path_delay min -corner ff -slack_max $hold_pad_target -group_path_count 1000 -endpoint_path_count 1]
    foreach path $ends {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || [get_property $pin slack_min] >= $hold_pad_target} {
            continue
        }
        if {[pad_end $pin]} {
            incr padded
            continue
        }
        set name [get_full_name [get_property $pin instance]]
        set master [[$block findInst $name] getMaster]
        set done 0
        while {!$done && [regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
            set twin [$database findMaster $stem[dict get $faster $vt]]
            if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
                break
            }
            set setup [get_property $pin slack_max]
            replace_cell $name [$twin getName]
            if {[get_property $pin slack_max] <= $setup} {
                replace_cell $name [$master getName]
                break
            }
            set master $twin
            if {[pad_end $pin]} {
                set done 1
            }
        }
        if {$done} {
            incr padded
            lappend quickened $name
        } else {
            lappend unpadded [get_full_name $pin]
        }
    }
    if {[llength $ends] == 0} {
        break
    }
}
puts "route: $padded ends padded for hold, [llength $quickened] registers moved to a faster Vt: $quickened"
puts "route: [llength $unpadded] ends left under $hold_pad_target ps: $unpadded"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "route: $drc_count violations left by the router"

# Check antennas
# The ASAP7 technology LEF states no antenna rules, so nothing can fail here.
check_antennas -report_file $reports/antenna.rpt

# Fill the rows and connect the new supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the final design before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/final.v

# Report on the extracted wires
read_extraction $results/final.spef
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/route_hold.rpt
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
set_case_analysis 0 [get_ports $scan_enable_port]
write_clock_report route
write_summary route 0 $drc_count
