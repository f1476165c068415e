# Port path and hold ECO

source flow/settings.tcl
source flow/queries.tcl
source flow/summary.tcl
source flow/clock_report.tcl

proc progress {message} {
    puts "eco: $message"
}

# Read the routed block with spares and fill, and its extracted wires
set start $::env(ECO_START_DIR)
read_db $start/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
foreach corner [dict keys $corners] {
    read_spef -corner $corner $start/final.spef
}
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set database [ord::get_db]
set before_setup [worst_slack -max -corner ss]
set before_hold [worst_slack -min -corner ff]

# Time the port paths without clock reconvergence credit
# The hand-off timing model and the written constraints carry no such
# credit, so a port path that passes on the block alone by the credit shows
# negative slack to the chip. Each port path must keep its target without it.
sta::set_crpr_enabled 0
set ports [concat [get_ports -filter "direction == output"] [get_ports -filter "direction == input"]]

# Return the worst setup path at SS of a port
proc port_path {port} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    lindex [find_timing_paths $side $port -path_delay max -corner ss -group_path_count 1] 0
}

# Return the ports whose path at SS is below the target, as {slack port}
proc short_ports {} {
    global ports port_target
    set found {}
    foreach port $ports {
        if {[get_full_name $port] in {clk axil_clk}} {
            continue
        }
        set path [port_path $port]
        if {$path ne "" && [get_property $path slack] < $port_target} {
            lappend found [list [get_property $path slack] [get_full_name $port]]
        }
    }
    return [lsort -real -index 0 $found]
}

# Return the worst hold slack at any pin of a cell, since a register moved to
# SLVT can also shorten the hold time at its own inputs
proc cell_hold {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Lift the hold ends left under the pad target
# A cell of such an end's path, nearest the end first, moves to the next
# slower Vt of its footprint where the end gains, setup through the cell stays
# above its floor and hold elsewhere through it does not fall under the
# margin. Routing leaves such an end where even the fastest buffer in front
# of it would cost more setup than the end has.
proc cell_setup {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

sta::set_crpr_enabled 1
set slower {SL L L R}
set held {}
foreach path [find_timing_paths -path_delay min -corner ff -slack_max $hold_pad_target -group_path_count 100 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [get_property $pin instance]]
        if {$name ni $names} {
            lappend names $name
        }
    }
    foreach name [lreverse $names] {
        if {[get_property $end slack_min] >= $hold_pad_target} {
            break
        }
        set master [[$block findInst $name] getMaster]
        if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} {
            continue
        }
        set twin [$database findMaster $stem[dict get $slower $vt]]
        if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
            continue
        }
        set old [$master getName]
        set old_end [get_property $end slack_min]
        set old_cell [cell_hold $name]
        replace_cell $name [$twin getName]
        if {[get_property $end slack_min] <= $old_end || [cell_setup $name] < $hold_eco_setup_floor ||
                [cell_hold $name] < min($old_cell, $hold_margin)} {
            replace_cell $name $old
            continue
        }
        dict set held $name $old
    }
}
progress "[dict size $held] cells moved to a slower Vt for hold"
sta::set_crpr_enabled 0

set short [short_ports]
set short_before [llength $short]
progress "$short_before port paths below $port_target ps without reconvergence credit"

# Return the cells of a path, the launching register included
proc path_cells {path} {
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [get_property $pin instance]]
        if {$name ni $names} {
            lappend names $name
        }
    }
    return $names
}

# Move cells to SLVT of the same footprint, keeping a move only where the
# slack that the command returns gains and hold stays above the pad target.
# Clock buffers stay as they are.
proc move_to_slvt {names slack_command} {
    global block database swapped hold_pad_target
    foreach name $names {
        if {[dict exists $swapped $name]} {
            continue
        }
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem vt]} {
            continue
        }
        set twin [$database findMaster ${stem}SL]
        if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
            continue
        }
        set old [$master getName]
        set old_slack [{*}$slack_command]
        replace_cell $name ${stem}SL
        if {[{*}$slack_command] <= $old_slack || [cell_hold $name] < $hold_pad_target} {
            replace_cell $name $old
            continue
        }
        dict set swapped $name $old
    }
}

proc port_slack {port} {
    get_property [port_path $port] slack
}

# Move every cell of each short port path to SLVT. The rounds repeat while
# cells move, because a port's worst path can change to another endpoint once
# its first path has gained.
set swapped {}
for {set round 1} {$round <= 4 && [llength $short] > 0} {incr round} {
    set moved [dict size $swapped]
    foreach entry $short {
        set port [get_ports [lindex $entry 1]]
        move_to_slvt [path_cells [port_path $port]] [list port_slack $port]
    }
    set short [short_ports]
    set moved [expr {[dict size $swapped] - $moved}]
    progress "round $round: $moved cells moved, [llength $short] port paths below the target"
    if {$moved == 0} {
        break
    }
}

# Move the cells of short clock-gate enable paths to SLVT, with the credit
# that the sign-off timing gives them
sta::set_crpr_enabled 1
set enables [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "direction == input"]
set enables [lsearch -all -inline -glob [lmap pin $enables {get_full_name $pin}] */ENA]

proc gate_path {name} {
    lindex [find_timing_paths -to [get_pins $name] -path_delay max -corner ss -group_path_count 1] 0
}

proc gate_slack {name} {
    get_property [gate_path $name] slack
}

proc short_gates {} {
    global enables gate_target
    set found {}
    foreach name $enables {
        set path [gate_path $name]
        if {$path ne "" && [get_property $path slack] < $gate_target} {
            lappend found [list [get_property $path slack] $name]
        }
    }
    return [lsort -real -index 0 $found]
}

set gates_short [short_gates]
set gates_before [llength $gates_short]
progress "$gates_before clock-gate enables below $gate_target ps"
for {set round 1} {$round <= 4 && [llength $gates_short] > 0} {incr round} {
    set moved [dict size $swapped]
    foreach entry $gates_short {
        set name [lindex $entry 1]
        move_to_slvt [path_cells [gate_path $name]] [list gate_slack $name]
    }
    set gates_short [short_gates]
    set moved [expr {[dict size $swapped] - $moved}]
    progress "gate round $round: $moved cells moved, [llength $gates_short] enables below the target"
    if {$moved == 0} {
        break
    }
}
progress "[dict size $swapped] cells moved to SLVT"

# Check the result
sta::set_crpr_enabled 0
set left [short_ports]
set report [open $reports/eco.rpt w]
puts $report "Port path ECO of $start/final.odb"
puts $report ""
puts $report "Target: every port path at SS $port_target ps without reconvergence credit"
puts $report [format "Port paths below the target: %d before, %d after" $short_before [llength $left]]
puts $report ""
puts $report "Swapped to SLVT"
dict for {name old} $swapped {
    puts $report [format "  %-60s %s" [plain_name $name] $old]
}
puts $report ""
puts $report "Moved to a slower Vt for hold"
dict for {name old} $held {
    puts $report [format "  %-60s %s" [plain_name $name] $old]
}
puts $report ""
puts $report "Port paths left below the target"
foreach entry $left {
    lassign $entry slack port_name
    puts $report [format "  %8.1f ps  %s" $slack $port_name]
}
puts $report ""
puts $report [format "Clock-gate enables below %.1f ps at SS: %d before, %d after" $gate_target $gates_before [llength $gates_short]]
foreach entry $gates_short {
    lassign $entry slack name
    puts $report [format "  %8.1f ps  %s" $slack [plain_name $name]]
}
sta::set_crpr_enabled 1
set after_setup [worst_slack -max -corner ss]
set after_hold [worst_slack -min -corner ff]
puts $report ""
puts $report [format "Worst setup at SS %.1f ps before, %.1f ps after" $before_setup $after_setup]
puts $report [format "Worst hold at FF %.1f ps before, %.1f ps after" $before_hold $after_hold]
close $report
progress [format "worst setup at SS %.1f ps before, %.1f after; hold at FF %.1f before, %.1f after" \
    $before_setup $after_setup $before_hold $after_hold]
set failing {}
foreach entry $left {
    if {[lindex $entry 0] < $port_floor} {
        lappend failing $entry
    }
}
if {[llength $failing] > 0} {
    error "[llength $failing] port paths below $port_floor ps without reconvergence credit, see $reports/eco.rpt"
}
if {$after_setup < min($before_setup, $route_setup_margin) || $after_hold < min($before_hold, $hold_margin)} {
    error "the swaps took setup or hold below the margins"
}

# Write the final design, then report on its extracted wires
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $results/final.spef
}
read_sdc $::env(SDC_FILE)
write_clock_report eco
write_summary eco
