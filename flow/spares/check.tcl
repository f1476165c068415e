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

# Release 1.2 has every spare free. A metal fix of release 1.3 uses some, and
# the distances to the free ones that are left are reported, not gated.
set release 1.2
if {[info exists ::env(SPARE_CHECK_RELEASE)]} {
    set release $::env(SPARE_CHECK_RELEASE)
}
if {$release ni {1.2 1.3}} {
    error "spare check: release $release is not known, where 1.2 or 1.3 is needed"
}

set database $results/final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
progress "read $database as release $release"

# Read the kit's Liberty for the pin functions
source flow/libraries.tcl
progress "read the Liberty files"

# Return the Liberty function of a kit cell's pin, empty where it has none
set pin_functions {}
proc pin_function {master_name pin} {
    global pin_functions
    if {![dict exists $pin_functions $master_name/$pin]} {
        set function ""
        set lib_pins [get_lib_pins -quiet */$master_name/$pin]
        if {[llength $lib_pins]} {
            set function [get_property [lindex $lib_pins 0] function]
        }
        dict set pin_functions $master_name/$pin $function
    }
    return [dict get $pin_functions $master_name/$pin]
}

# Return the output pins that drive a net
proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    return $drivers
}

# Return the constant on a net (1 or 0) from the function of the one pin
# that drives it, empty for any other net
proc net_level {net} {
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
        return ""
    }
    set driver [lindex $drivers 0]
    set function [pin_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]]
    if {$function in {0 1}} {
        return $function
    }
    return ""
}

proc level_word {level} {
    expr {$level ? "high" : "low"}
}

proc driver_names {net} {
    set names [lmap driver [net_drivers $net] { plain_name [[$driver getInst] getName] }]
    expr {[llength $names] ? [join $names ,] : "nothing"}
}

# Resolve each kind to its kit cell in the spare Vt
# A tie kind is one whose cell drives a constant in the Liberty, whatever the
# kind is called.
set kind_master {}
set tie_kinds {}
set missing_masters {}
foreach {kind cell} $spare_kinds {
    set name ${cell}_ASAP7_75t_$spare_vt
    dict set kind_master $kind $name
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        lappend missing_masters $name
        continue
    }
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        lappend missing_masters "$name in the Liberty"
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            set function [pin_function $name [$mterm getName]]
            if {$function in {0 1}} {
                dict set tie_kinds $kind $function
            }
        }
    }
}
set logic_kinds {}
foreach kind [dict keys $kind_master] {
    if {![dict exists $tie_kinds $kind]} {
        lappend logic_kinds $kind
    }
}

# Check that the kinds hold exactly one tie cell of each level
set level_faults {}
foreach level {1 0} {
    set kinds [dict keys [dict filter $tie_kinds value $level]]
    if {[llength $kinds] == 0} {
        lappend level_faults "no tie kind drives [level_word $level]"
    } elseif {[llength $kinds] > 1} {
        lappend level_faults "[join $kinds { and }] drive [level_word $level]"
    }
}
set tie_list [lmap {kind level} $tie_kinds { string cat "$kind [dict get $kind_master $kind] drives $level" }]
check tie_cells [expr {[llength $level_faults] == 0}] \
    "[join $tie_list {, }] in the Liberty[first_offenders $level_faults]"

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

# Check the clusters: one cell of every kind, used or free, of its kit cell,
# placed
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

# Find each cluster's tie nets from its tie cells
# The level of a tie net is the function of the pin that drives it, and its
# name must end in hi or lo to match. Tie nets load only their own cluster.
set tie_nets {}
set tie_faults {}
dict for {cluster members} $spares {
    foreach kind [dict keys $tie_kinds] {
        if {![dict exists $members $kind]} {
            continue
        }
        foreach inst [dict get $members $kind] {
            set name [plain_name [$inst getName]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                set level [pin_function [[$inst getMaster] getName] $pin]
                if {$level ni {0 1}} {
                    lappend tie_faults "$name/$pin drives no constant"
                    continue
                }
                if {$net eq "NULL"} {
                    lappend tie_faults "$name/$pin drives nothing"
                    continue
                }
                set net_name [plain_name [$net getName]]
                set expected ${spare_prefix}${cluster}_[expr {$level ? "hi" : "lo"}]
                if {$net_name ne $expected} {
                    lappend tie_faults "$net_name is driven [level_word $level] by $name/$pin, where $expected is expected"
                }
                if {[dict exists $tie_nets $cluster $level]} {
                    lappend tie_faults "$cluster has two tie-[level_word $level] nets"
                }
                dict set tie_nets $cluster $level $net
                foreach load [$net getITerms] {
                    if {$load eq $iterm} {
                        continue
                    }
                    set load_name [plain_name [[$load getInst] getName]]
                    if {![string match ${spare_prefix}${cluster}_* $load_name]} {
                        lappend tie_faults "$net_name loads $load_name/[[$load getMTerm] getName] outside $cluster"
                    }
                }
                if {[llength [$net getBTerms]]} {
                    lappend tie_faults "$net_name reaches a port"
                }
            }
        }
    }
}

# Sort the pins of every spare that is not a tie cell
# A spare is used when an output is connected or an input is on a net that
# no tie cell drives, and free otherwise. Inputs on a tie net of the own
# cluster are constants, which a used spare may keep at either level, since
# its function in the fix sets the level that it needs (an AND2 used as a
# buffer takes a high, a used flop's scan enable a low).
set use {}
set used_cells {}
set used_faults {}
set constants {}
set tied_inputs 0
set open_outputs 0
set free_count 0
dict for {cluster members} $spares {
    foreach kind $logic_kinds {
        if {![dict exists $members $kind]} {
            continue
        }
        set wanted [expr {$kind in $spare_tie_high_kinds}]
        foreach inst [dict get $members $kind] {
            set name [plain_name [$inst getName]]
            set floating {}
            set strays {}
            set tied {}
            set functional {}
            set driven {}
            set open {}
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [$mterm getName]
                set net [$iterm getNet]
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {$net eq "NULL"} {
                        lappend open $pin
                    } else {
                        lappend driven $pin $net
                    }
                    continue
                }
                if {$net eq "NULL"} {
                    lappend floating $pin
                    continue
                }
                set level [net_level $net]
                if {$level eq ""} {
                    lappend functional $pin $net
                } elseif {![dict exists $tie_nets $cluster $level] || [dict get $tie_nets $cluster $level] ne $net} {
                    lappend strays $pin $net
                } else {
                    lappend tied $pin $level $net
                }
            }

            # Check a free spare: every input on its own tie net at the
            # level that the settings give
            if {[llength $driven] == 0 && [llength $functional] == 0} {
                dict set use $cluster $kind free
                incr free_count
                foreach pin $floating {
                    lappend tie_faults "$name/$pin is unconnected"
                }
                foreach {pin net} $strays {
                    lappend tie_faults "$name/$pin is on [plain_name [$net getName]], a tie net driven by [driver_names $net], not by its own cluster"
                }
                foreach {pin level net} $tied {
                    if {$level != $wanted} {
                        lappend tie_faults "$name/$pin is tied [level_word $level] ([plain_name [$net getName]]) where its cluster's tie-[level_word $wanted] belongs"
                    } else {
                        incr tied_inputs
                    }
                }
                incr open_outputs [llength $open]
                continue
            }

            # Check a used spare: every input tied or connected, every output
            # the only driver of its net
            dict set use $cluster $kind used
            set wiring {}
            foreach {pin net} $functional {
                lappend wiring "$pin [plain_name [$net getName]]"
            }
            foreach {pin level net} $tied {
                lappend wiring "$pin tie-[level_word $level]"
                lappend constants "$name/$pin [level_word $level]"
            }
            set problems {}
            foreach pin $floating {
                lappend problems "$pin unconnected"
            }
            foreach {pin net} $strays {
                lappend problems "$pin on [plain_name [$net getName]], a tie net outside $cluster"
            }
            foreach pin $open {
                lappend problems "$pin drives nothing"
            }
            foreach {pin net} $driven {
                lappend wiring "$pin drives [plain_name [$net getName]]"
                if {[llength [net_drivers $net]] > 1} {
                    lappend problems "$pin shares [plain_name [$net getName]] with [driver_names $net]"
                }
            }
            lappend used_cells [list $name [join $wiring {, }]]
            if {$release eq "1.2"} {
                lappend used_faults "$name is used ([join $wiring {, }])"
            } elseif {[llength $problems]} {
                lappend used_faults "$name is half-connected: [join $problems {, }]"
            }
        }
    }
}
check ties [expr {[llength $tie_faults] == 0 && $tied_inputs > 0}] \
    "$tied_inputs inputs of $free_count free spares tied within their cluster, $open_outputs outputs open, [llength $tie_faults] pins wrong[first_offenders $tie_faults]"
if {$release eq "1.2"} {
    set use_rule "none may be used in release 1.2"
} else {
    set use_rule "[llength $constants] inputs of used spares on their own tie nets"
}
check use [expr {[llength $used_faults] == 0}] \
    "[llength $used_cells] spares used and $free_count free, $use_rule, [llength $used_faults] wrong[first_offenders $used_faults]"

# Check the free spare flops' clock pins: on the tie-high net alone, never a
# clock
set clock_faults {}
set flop_count 0
dict for {cluster members} $spares {
    foreach kind $spare_tie_high_kinds {
        if {![dict exists $members $kind] || [dict get $use $cluster $kind] ne "free"} {
            continue
        }
        set high [expr {[dict exists $tie_nets $cluster 1] ? [dict get $tie_nets $cluster 1] : "NULL"}]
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
            if {$net ne $high || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
                lappend clock_faults "$name clock pin is on [plain_name [$net getName]], a [$net getSigType] net driven by [driver_names $net]"
            }
        }
    }
}
check flop_clocks [expr {[llength $clock_faults] == 0 && ($flop_count > 0 || $release eq "1.3")}] \
    "$flop_count free spare flops, [llength $clock_faults] not clocked by their cluster's tie-high alone[first_offenders $clock_faults]"

# Take each cluster's centre from the bounding box of its cells, and the
# centres of its free spares by kind
set centres {}
set free_spares {}
set reach 0
foreach cluster [lsort -dictionary [dict keys $spares]] {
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
    set centre_x [expr {($left + $right) / 2}]
    set centre_y [expr {($bottom + $top) / 2}]
    lappend centres $cluster $centre_x $centre_y
    foreach kind $logic_kinds {
        if {![dict exists $spares $cluster $kind] || [dict get $use $cluster $kind] ne "free"} {
            continue
        }
        foreach inst [dict get $spares $cluster $kind] {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set spots {}
            if {[dict exists $free_spares $kind $cluster]} {
                set spots [dict get $free_spares $kind $cluster]
            }
            dict set free_spares $kind $cluster [linsert $spots end [list $x $y $inst]]
            set reach [expr {max($reach, abs($x - $centre_x) + abs($y - $centre_y))}]
        }
    }
}

# Measure every other placed cell against the nearest complete cluster, and
# against the nearest free spare of each kind
# Spares, fill and taps are left out, and so are the SRAMs. The clusters are
# taken nearest first, and no spare lies farther than the reach from its
# cluster's centre, so the search for a kind stops at the first cluster whose
# centre is more than the reach beyond the best spare found.
progress "measuring [llength $others] cells against [llength $complete] complete clusters"
set complete_clusters {}
foreach cluster $complete {
    dict set complete_clusters $cluster 1
}
set bound [ord::microns_to_dbu $spare_distance_bound]
set worst -1
set worst_cell ""
set worst_cluster ""
set over 0
set kind_worst {}
foreach kind $logic_kinds {
    dict set kind_worst $kind [list -1 "" ""]
}
foreach inst $others {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set order {}
    foreach {cluster centre_x centre_y} $centres {
        lappend order [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $cluster]
    }
    set order [lsort -integer -index 0 $order]

    foreach entry $order {
        lassign $entry distance cluster
        if {[dict exists $complete_clusters $cluster]} {
            if {$distance > $bound} {
                incr over
            }
            if {$distance > $worst} {
                set worst $distance
                set worst_cell $inst
                set worst_cluster $cluster
            }
            break
        }
    }

    foreach kind $logic_kinds {
        set nearest 1e18
        set nearest_spare ""
        foreach entry $order {
            lassign $entry distance cluster
            if {$distance - $reach > $nearest} {
                break
            }
            if {![dict exists $free_spares $kind $cluster]} {
                continue
            }
            foreach spot [dict get $free_spares $kind $cluster] {
                lassign $spot spare_x spare_y spare
                set spare_distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
                if {$spare_distance < $nearest} {
                    set nearest $spare_distance
                    set nearest_spare $spare
                }
            }
        }
        if {$nearest > [lindex [dict get $kind_worst $kind] 0]} {
            dict set kind_worst $kind [list $nearest $inst $nearest_spare]
        }
    }
}
progress "distances measured"

# Gate on the distance to a complete cluster, used spares counted
# The distances to the nearest free spare of each kind are reported only.
if {[llength $complete] == 0 || $worst_cell eq ""} {
    check distance 0 "no complete cluster or no cell to measure"
} else {
    set worst_detail [format "largest %.3f um from %s to %s" [um $worst] [plain_name [$worst_cell getName]] $worst_cluster]
    check distance [expr {$over == 0 && [llength $unplaced] == 0}] \
        "[llength $others] cells measured, $over over $spare_distance_bound um, $worst_detail, [llength $unplaced] unplaced[first_offenders $unplaced]"
}

# Count the used and free spares of each kind
set kind_used {}
set kind_free {}
foreach kind $logic_kinds {
    dict set kind_used $kind 0
    dict set kind_free $kind 0
}
dict for {cluster states} $use {
    dict for {kind state} $states {
        if {$state eq "used"} {
            dict incr kind_used $kind
        } else {
            dict incr kind_free $kind
        }
    }
}
set kind_lines {}
foreach kind $logic_kinds {
    lassign [dict get $kind_worst $kind] distance cell spare
    if {$spare eq ""} {
        set line [format "%-10s %2d used, %2d left, no free spare to measure" $kind [dict get $kind_used $kind] [dict get $kind_free $kind]]
    } else {
        set line [format "%-10s %2d used, %2d left, largest %.3f um from %s to %s" $kind [dict get $kind_used $kind] [dict get $kind_free $kind] \
            [um $distance] [plain_name [$cell getName]] [plain_name [$spare getName]]]
    }
    lappend kind_lines $line
    progress $line
}

# Work out the spares' share and the utilization with and without them
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used_area / $core_area}]
set base_utilization [expr {100.0 * ($used_area - $spare_area) / $core_area}]
set share [expr {$placed_cells ? 100.0 * $spare_cells / $placed_cells : 0.0}]

# Write the check report
file mkdir $reports
set report [open $reports/spare_check.rpt w]
puts $report "Spare cell check of $database, release $release"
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

# Write the use report
set report [open $reports/spare_use.rpt w]
puts $report "Spare use in $database, release $release"
puts $report ""
puts $report "Spares used and left in each cluster (used/left, tie cells aside)"
set header [format "  %-8s" cluster]
foreach kind $logic_kinds {
    append header [format " %*s" [expr {max(4, [string length $kind])}] $kind]
}
puts $report $header
foreach cluster [lsort -dictionary [dict keys $spares]] {
    set row [format "  %-8s" $cluster]
    foreach kind $logic_kinds {
        set used 0
        set left 0
        if {[dict exists $use $cluster $kind]} {
            set used [expr {[dict get $use $cluster $kind] eq "used"}]
            set left [expr {!$used}]
        }
        append row [format " %*s" [expr {max(4, [string length $kind])}] $used/$left]
    }
    puts $report $row
}
set row [format "  %-8s" total]
foreach kind $logic_kinds {
    append row [format " %*s" [expr {max(4, [string length $kind])}] [dict get $kind_used $kind]/[dict get $kind_free $kind]]
}
puts $report $row
puts $report ""
puts $report "Used spares ([llength $used_cells])"
foreach entry $used_cells {
    lassign $entry name wiring
    puts $report "  $name: $wiring"
}
puts $report ""
puts $report "Inputs of used spares on their own cluster's tie nets ([llength $constants])"
foreach constant $constants {
    puts $report "  $constant"
}
puts $report ""
puts $report "Distance to the nearest free spare of each kind (Manhattan, cell centre to spare cell centre)"
puts $report "Spare cells, fill, taps and SRAMs are not measured. These figures are not a gate."
foreach line $kind_lines {
    puts $report "  $line"
}
puts $report ""
puts $report [join $results_lines \n]
close $report
progress [format "spare share %.2f%%, utilization %.2f%% with spares and %.2f%% without" $share $utilization $base_utilization]
progress "reports written to $reports/spare_check.rpt and $reports/spare_use.rpt"

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
