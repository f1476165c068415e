# Spare cell check

source flow/settings.tcl
source flow/spares/settings.tcl
source flow/queries.tcl

set started [clock milliseconds]
proc progress {message} {
    global started
    puts [format "spare check: %s (%.1f s)" $message [expr {([clock milliseconds] - $started) / 1000.0}]]
}

set failures 0
set results_lines {}
proc check {name passed detail} {
    global failures results_lines
    if {$passed} {
        set line "check: pass  $name: $detail"
    } else {
        set line "check: FAIL  $name: $detail"
        incr failures
    }
    puts $line
    lappend results_lines $line
}

proc um {value} {
    ord::dbu_to_microns $value
}

# Name at most five offenders, and the count of the rest
proc first_offenders {offenders} {
    if {[llength $offenders] == 0} {
        return ""
    }
    set shown ", [join [lrange $offenders 0 4] {; }]"
    if {[llength $offenders] > 5} {
        append shown "; and [expr {[llength $offenders] - 5}] more"
    }
    return $shown
}

set database $results/final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
progress "read $database"

# Resolve each kind to its kit cell in the spare Vt
# Tie kinds are the ones whose cell has no input, and the end of their name
# (hi or lo) is also the end of the tie net's name.
set kind_master {}
set tie_kind {}
set missing_masters {}
foreach {kind cell} $spare_kinds {
    set name ${cell}_ASAP7_75t_$spare_vt
    dict set kind_master $kind $name
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        lappend missing_masters $name
        continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    if {$inputs == 0} {
        if {![regexp {_(hi|lo)$} $kind -> polarity]} {
            error "tie kind $kind ends in neither _hi nor _lo"
        }
        dict set tie_kind $polarity $kind
    }
}
if {[dict size $tie_kind] != 2} {
    error "the spare kinds hold [dict size $tie_kind] tie kinds, where one high and one low are needed"
}

# Sort the instances
set fill_masters {}
foreach cell $fill_cells {
    dict set fill_masters $cell 1
}
set spares {}
set unparsed {}
set others {}
set unplaced {}
set placed_cells 0
set spare_cells 0
set used_area 0
set spare_area 0
set fill_count 0
set tap_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[dict exists $fill_masters $master_name] || [string match DECAP* $master_name]} {
        incr fill_count
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    incr used_area $area
    if {[$master isBlock]} {
        continue
    }
    if {$master_name eq $tap_cell} {
        incr tap_count
        continue
    }
    incr placed_cells
    set name [plain_name [$inst getName]]
    if {[string match ${spare_prefix}* $name]} {
        incr spare_cells
        incr spare_area $area
        if {[regexp "^${spare_prefix}c(\\d+)_(.+)\$" $name -> number kind] && [dict exists $kind_master $kind]} {
            set members {}
            if {[dict exists $spares c$number $kind]} {
                set members [dict get $spares c$number $kind]
            }
            dict set spares c$number $kind [linsert $members end $inst]
        } else {
            lappend unparsed $name
        }
        continue
    }
    if {[$inst isPlaced]} {
        lappend others $inst
    } else {
        lappend unplaced $name
    }
}
progress "$placed_cells placed cells, $spare_cells of them spare, $fill_count fill and $tap_count taps left out"

# Check the clusters: one cell of every kind, of its kit cell, placed
set complete {}
set incomplete {}
set kind_count {}
foreach kind [dict keys $kind_master] {
    dict set kind_count $kind 0
}
foreach cluster [lsort -dictionary [dict keys $spares]] {
    set members [dict get $spares $cluster]
    set faults {}
    foreach kind [dict keys $kind_master] {
        set found [expr {[dict exists $members $kind] ? [llength [dict get $members $kind]] : 0}]
        dict incr kind_count $kind $found
        if {$found == 0} {
            lappend faults "no $kind"
        } elseif {$found > 1} {
            lappend faults "$found of $kind"
        }
    }
    dict for {kind instances} $members {
        foreach inst $instances {
            set master_name [[$inst getMaster] getName]
            if {$master_name ne [dict get $kind_master $kind]} {
                lappend faults "$kind is $master_name"
            }
            if {![$inst isPlaced]} {
                lappend faults "$kind is not placed"
            }
        }
    }
    if {[llength $faults]} {
        lappend incomplete "$cluster: [join $faults {, }]"
    } else {
        lappend complete $cluster
    }
}
set cluster_faults [concat $incomplete [lmap name $missing_masters { string cat "the kit has no $name" }]]
if {[llength $unparsed]} {
    lappend cluster_faults "[llength $unparsed] cells named $spare_prefix* of no known kind, such as [lindex $unparsed 0]"
}
if {[dict size $spares] == 0} {
    lappend cluster_faults "no spare cell found"
}
check clusters [expr {[llength $cluster_faults] == 0}] \
    "[llength $complete] of [dict size $spares] clusters complete, $spare_cells spare cells[first_offenders $cluster_faults]"

# Return the instances that drive a net
proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    return $drivers
}

# Find the tie cell that should drive a spare pin
proc expected_tie {cluster kind} {
    global spares spare_tie_high_kinds tie_kind spare_prefix
    set polarity [expr {$kind in $spare_tie_high_kinds ? "hi" : "lo"}]
    set tie [dict get $tie_kind $polarity]
    set inst NULL
    if {[dict exists $spares $cluster $tie]} {
        set inst [lindex [dict get $spares $cluster $tie] 0]
    }
    return [list $inst ${spare_prefix}${cluster}_$polarity]
}

# Check the ties: inputs on their own cluster's tie net, outputs open, tie
# nets loaded only within their cluster
set tie_faults {}
set tied_inputs 0
set open_outputs 0
dict for {cluster members} $spares {
    dict for {kind instances} $members {
        set is_tie [expr {$kind in [dict values $tie_kind]}]
        foreach inst $instances {
            set name [plain_name [$inst getName]]
            lassign [expected_tie $cluster $kind] tie net_name
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [$mterm getName]
                set net [$iterm getNet]
                if {$is_tie} {
                    if {$net eq "NULL"} {
                        continue
                    }
                    foreach load [$net getITerms] {
                        if {$load eq $iterm} {
                            continue
                        }
                        set load_name [plain_name [[$load getInst] getName]]
                        if {![string match ${spare_prefix}${cluster}_* $load_name]} {
                            lappend tie_faults "[plain_name [$net getName]] loads $load_name/[[$load getMTerm] getName] outside $cluster"
                        }
                    }
                    if {[llength [$net getBTerms]]} {
                        lappend tie_faults "[plain_name [$net getName]] reaches a port"
                    }
                } elseif {[$mterm getIoType] eq "OUTPUT"} {
                    if {$net ne "NULL"} {
                        lappend tie_faults "$name/$pin drives [plain_name [$net getName]]"
                    } else {
                        incr open_outputs
                    }
                } elseif {$net eq "NULL"} {
                    lappend tie_faults "$name/$pin is unconnected"
                } else {
                    set drivers [net_drivers $net]
                    if {$tie eq "NULL" || $drivers ne [list $tie] || [llength [$net getBTerms]] || [plain_name [$net getName]] ne $net_name} {
                        set driver_names [lmap driver $drivers { plain_name [$driver getName] }]
                        lappend tie_faults "$name/$pin is on [plain_name [$net getName]] driven by [expr {[llength $drivers] ? [join $driver_names ,] : {nothing}}], not by its cluster's $net_name"
                    } else {
                        incr tied_inputs
                    }
                }
            }
        }
    }
}
check ties [expr {[llength $tie_faults] == 0 && $tied_inputs > 0}] \
    "$tied_inputs inputs tied within their cluster, $open_outputs outputs open, [llength $tie_faults] pins wrong[first_offenders $tie_faults]"

# Check the spare flops' clock pins: on the tie-high net alone, never a clock
set clock_faults {}
set flop_count 0
dict for {cluster members} $spares {
    foreach kind $spare_tie_high_kinds {
        if {![dict exists $members $kind]} {
            continue
        }
        set high [lindex [expected_tie $cluster $kind] 0]
        foreach inst [dict get $members $kind] {
            incr flop_count
            set name [plain_name [$inst getName]]
            set clock_pins {}
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    lappend clock_pins $iterm
                }
            }
            if {[llength $clock_pins] != 1} {
                lappend clock_faults "$name has [llength $clock_pins] clock pins"
                continue
            }
            set net [[lindex $clock_pins 0] getNet]
            if {$net eq "NULL"} {
                lappend clock_faults "$name clock pin is unconnected"
                continue
            }
            set drivers [net_drivers $net]
            if {$drivers ne [list $high] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
                set driver_names [lmap driver $drivers { plain_name [$driver getName] }]
                lappend clock_faults "$name clock pin is on [plain_name [$net getName]], a [$net getSigType] net driven by [expr {[llength $drivers] ? [join $driver_names ,] : {nothing}}]"
            }
        }
    }
}
check flop_clocks [expr {[llength $clock_faults] == 0 && $flop_count > 0}] \
    "$flop_count spare flops, [llength $clock_faults] not clocked by their cluster's tie-high alone[first_offenders $clock_faults]"

# Take each complete cluster's centre from the bounding box of its cells
set centres {}
foreach cluster $complete {
    set left 1e18
    set bottom 1e18
    set right -1e18
    set top -1e18
    dict for {kind instances} [dict get $spares $cluster] {
        foreach inst $instances {
            set box [$inst getBBox]
            set left [expr {min($left, [$box xMin])}]
            set bottom [expr {min($bottom, [$box yMin])}]
            set right [expr {max($right, [$box xMax])}]
            set top [expr {max($top, [$box yMax])}]
        }
    }
    lappend centres $cluster [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
}

# Check the distance from every other placed cell to the nearest cluster
# Spares, fill and taps are left out, and so are the SRAMs.
progress "measuring [llength $others] cells against [llength $complete] complete clusters"
set bound [ord::microns_to_dbu $spare_distance_bound]
set worst -1
set worst_cell ""
set worst_cluster ""
set over 0

# Measure nothing where no cluster is complete, which fails below
if {[llength $centres]} {
    foreach inst $others {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest 1e18
        set nearest_cluster ""
        foreach {cluster centre_x centre_y} $centres {
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_cluster $cluster
            }
        }
        if {$nearest > $bound} {
            incr over
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell $inst
            set worst_cluster $nearest_cluster
        }
    }
}
progress "distances measured"
if {[llength $centres] == 0 || $worst_cell eq ""} {
    check distance 0 "no complete cluster or no cell to measure"
} else {
    set worst_detail [format "largest %.3f um from %s to %s" [um $worst] [plain_name [$worst_cell getName]] $worst_cluster]
    check distance [expr {$over == 0 && [llength $unplaced] == 0}] \
        "[llength $others] cells measured, $over over $spare_distance_bound um, $worst_detail, [llength $unplaced] unplaced[first_offenders $unplaced]"
}

# Work out the spares' share and the utilization with and without them
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used_area / $core_area}]
set base_utilization [expr {100.0 * ($used_area - $spare_area) / $core_area}]
set share [expr {$placed_cells ? 100.0 * $spare_cells / $placed_cells : 0.0}]

# Write the report
file mkdir $reports
set report [open $reports/spare_check.rpt w]
puts $report "Spare cell check of $database"
puts $report ""
puts $report "Clusters"
puts $report [format "  %-34s %8d" "clusters found" [dict size $spares]]
puts $report [format "  %-34s %8d" "complete clusters" [llength $complete]]
foreach fault [lrange $incomplete 0 19] {
    puts $report "  incomplete $fault"
}
puts $report ""
puts $report "Spare cells by kind"
puts $report [format "  %-12s %-24s %8s" kind cell count]
dict for {kind master_name} $kind_master {
    puts $report [format "  %-12s %-24s %8d" $kind $master_name [dict get $kind_count $kind]]
}
puts $report [format "  %-37s %8d" total $spare_cells]
puts $report ""
puts $report "Distance to the nearest complete cluster (Manhattan, cell centre to cluster centre)"
puts $report "Spare cells, fill, taps and SRAMs are not measured."
puts $report [format "  %-34s %8d" "cells measured" [llength $others]]
if {$worst_cell ne ""} {
    puts $report [format "  %-34s %8.3f um" "largest distance" [um $worst]]
    puts $report [format "  %-34s %s" "cell at that distance" [plain_name [$worst_cell getName]]]
    puts $report [format "  %-34s %s" "its nearest cluster" $worst_cluster]
}
puts $report [format "  %-34s %8d" "cells over $spare_distance_bound um" $over]
puts $report [format "  %-34s %8d" "unplaced cells" [llength $unplaced]]
puts $report ""
puts $report "Area (placed cells are all but fill, taps and SRAMs)"
puts $report [format "  %-34s %8d" "placed cells" $placed_cells]
puts $report [format "  %-34s %8d" "spare cells" $spare_cells]
puts $report [format "  %-34s %8.2f %%" "spare share of placed cells" $share]
puts $report [format "  %-34s %8.2f %%" "utilization with spares" $utilization]
puts $report [format "  %-34s %8.2f %%" "utilization without spares" $base_utilization]
puts $report ""
puts $report [join $results_lines \n]
close $report
progress [format "spare share %.2f%%, utilization %.2f%% with spares and %.2f%% without" $share $utilization $base_utilization]
progress "report written to $reports/spare_check.rpt"

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
