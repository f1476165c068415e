# Clock trees

source flow/settings.tcl
source flow/queries.tcl
source flow/summary.tcl
source flow/clock_report.tcl
read_db $results/repair_place.odb
source flow/corners.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# Return the port or clock gate at the root of a clock net, through buffers
proc clock_source {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Take the SRAM clock pins off their clock nets, noting the port or clock
# gate that each SRAM is clocked from
# Left on them, the tree builder gives the SRAMs a branch of their own that
# ends well ahead of the registers, and hold repair at their inputs then
# takes thousands of buffers. They are hung on the register tree below.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        dict set srams $inst [clock_source [$pin getNet]]
        $pin disconnect
    }
}

# Build both trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options

# Find the leaf buffers of the trees, the clock buffers that drive
# registers, by the port or clock gate at their root
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $scan_flops [[[$iterm getInst] getMaster] getName]]} {
            dict lappend leaves [clock_source $net] $inst
            break
        }
    }
}

# Hang each SRAM on a buffer of its own, beside the nearest leaf buffer of
# its own clock and fed from the same net, so that it is clocked with the
# registers around it
set index 0
dict for {sram source} $srams {
    if {![dict exists $leaves $source]} {
        error "no leaf buffer of the tree from $source for [plain_name [$sram getName]]"
    }
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e18
    foreach leaf [dict get $leaves $source] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    $pin connect [[$nearest findITerm A] getNet]
    set box [$sram getBBox]
    set outside [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $outside - [ord::microns_to_dbu 1.0]}]
    } else {
        set x [expr {[$box xMax] + $outside}]
    }
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$sram getName]/clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name sram_clock_$index -net_name sram_clock_$index
    puts [format "cts: %s on %s, hung beside %s, %.1f um away" [plain_name [$sram getName]] [plain_name $source] \
        [$nearest getName] [ord::dbu_to_microns $best]]
    incr index
}
detailed_placement
estimate_parasitics -placement

# Feed each SRAM that still ends late from one level higher up its tree
# A leaf far from the SRAM leaves a long wire, which has made one of them
# 20 ps later than the registers around it.
set core_mean [mean_latency [clock_latencies clk ss]]
set sram_latencies [clock_latencies clk ss 1]
foreach sram [dict keys $srams] {
    set pin [get_full_name [get_pins [$sram getName]/clk]]
    set late [expr {[dict get $sram_latencies $pin] - $core_mean}]
    if {$late <= $sram_clock_late} {
        continue
    }
    foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    set feed [[$buffer findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            set upper [[[$iterm getInst] findITerm A] getNet]
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    puts [format "cts: %s ended %.1f ps late, now fed from %s" [plain_name [$sram getName]] $late [$upper getName]]
}
estimate_parasitics -placement

# Delay the axil_clk tree until it ends with the core tree at the slow corner
# The clocks' rising edges coincide every other clk cycle, and paths between
# them are timed as single-cycle paths, so the two trees must be balanced.
# Whole stages go in while they fit, and the last stage is sized to the rest.
set port [$block findBTerm axil_clk]
set port_box [$port getBBox]
set chain_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set chain_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 2.0}]
set core_mean [mean_latency [clock_latencies clk ss]]
proc axil_gap {} {
    global core_mean
    estimate_parasitics -placement
    expr {$core_mean - [mean_latency [clock_latencies axil_clk ss]]}
}
proc add_delay_stage {stage} {
    global port chain_x chain_y clock_delay_buffer
    insert_buffer -buffer_cell $clock_delay_buffer -net [[$port getNet] getName] \
        -location [list $chain_x $chain_y] -buffer_name axil_clock_delay_$stage -net_name axil_clock_delay_$stage
}
set gap [axil_gap]
puts [format "cts: axil_clk ends %.1f ps ahead of clk" $gap]
set step 0.0
set stage 0
while {$gap > $step} {
    if {$stage == $clock_delay_stages} {
        error [format "axil_clk still ends %.1f ps ahead of clk after %d delay stages" $gap $stage]
    }
    add_delay_stage $stage
    set previous $gap
    set gap [axil_gap]
    set step [expr {$previous - $gap}]
    puts [format "cts: axil_clk delay stage %d, %.1f ps ahead" $stage $gap]
    incr stage
}
if {$gap > 0} {
    set buffer [add_delay_stage $stage]
    set best ""
    set best_gap $gap
    foreach cell $clock_trim_buffers {
        replace_cell $buffer $cell
        set trial [axil_gap]
        if {abs($trial) < abs($best_gap)} {
            set best $cell
            set best_gap $trial
        }
    }
    if {$best eq ""} {
        remove_buffers $buffer
    } else {
        replace_cell $buffer $best
    }
    set gap [axil_gap]
    puts [format "cts: axil_clk last stage %s, %.1f ps ahead" [expr {$best eq "" ? "left out" : $best}] $gap]
}

# Keep the delay stages through later repairs
set_dont_touch [get_cells axil_clock_delay_*]
detailed_placement

# Time the built trees, with port budgets from the new clock arrivals
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
write_clock_report cts_built

# Repair setup at the slow corner, then hold at both corners
repair_timing -setup -setup_margin $place_setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -setup_margin $place_setup_margin

# Repair the scan enable tree, freed from case analysis for this step
# Held constant, its nets are skipped by repair, and timing repair may size
# its buffers down, so they are brought back within their slew limits here.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
set_case_analysis 0 [get_ports $scan_enable_port]
write_clock_report cts
write_summary cts

write_db $results/cts.odb
