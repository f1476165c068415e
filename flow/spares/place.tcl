# Spare cluster placement

source flow/settings.tcl
source flow/queries.tcl
source flow/spares/settings.tcl
source flow/spares/queries.tcl
read_db $::env(SPARES_START_DIR)/final.odb
source flow/libraries.tcl

set block [ord::get_db_block]
proc um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
proc dbu {value} {
    ord::microns_to_dbu $value
}

# Stop on a database that holds spare cells already
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        error "spare place: [$inst getName] is in the start database already"
    }
}

# Take out the fill, which covers every free site
remove_fillers

# Find the standard-cell regions from the rows
# The floorplan cut the rows around the SRAMs and their keep-outs, so rows of
# the same extent that lie one on top of the other make up one region.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
if {[llength $rows] == 0} {
    error "spare place: the database has no rows"
}
set rows [lsort -integer -index 0 $rows]
set regions {}
set open {}
foreach row $rows {
    lassign $row y_low y_high x_low x_high
    set key $x_low,$x_high
    if {[dict exists $open $key] && [lindex [dict get $regions [dict get $open $key]] 3] == $y_low} {
        set index [dict get $open $key]
        dict set regions $index [lreplace [dict get $regions $index] 3 3 $y_high]
    } else {
        set index [dict size $regions]
        dict set regions $index [list $x_low $y_low $x_high $y_high]
        dict set open $key $index
    }
}
puts "spare place: [llength $rows] rows make [dict size $regions] regions"

# Lay a grid on each region
# A region of w by h um gets nx by ny clusters, one at the centre of each
# cell of the grid. The farthest point of a cell lies (w/nx + h/ny)/2 um from
# its centre, so the smallest grid that keeps this within the grid radius is
# taken. Regions thinner than the minimum get none.
set radius [dbu $spare_grid_radius]
set minimum [dbu $spare_min_region]
set nodes {}
set summary [open $reports/spare_grid.rpt w]
dict for {index box} $regions {
    lassign $box x_low y_low x_high y_high
    set width [expr {$x_high - $x_low}]
    set height [expr {$y_high - $y_low}]
    if {$width < $minimum || $height < $minimum} {
        set line [format "region %.3f %.3f %.3f %.3f: %.1f x %.1f um, too thin for a cluster" \
            [um $x_low] [um $y_low] [um $x_high] [um $y_high] [um $width] [um $height]]
        puts "spare place: $line"
        puts $summary $line
        continue
    }
    set best {}
    for {set columns 1} {$columns <= 64} {incr columns} {
        set reach [expr {$radius - $width / (2.0 * $columns)}]
        if {$reach <= 0} {
            continue
        }
        set lines [expr {max(1, int(ceil($height / (2.0 * $reach) - 1e-9)))}]
        set count [expr {$columns * $lines}]
        set spread [expr {($width / double($columns) + $height / double($lines)) / 2}]
        if {$best eq "" || $count < [lindex $best 0] || ($count == [lindex $best 0] && $spread < [lindex $best 3])} {
            set best [list $count $columns $lines $spread]
        }
    }
    lassign $best count columns lines spread
    for {set column 0} {$column < $columns} {incr column} {
        for {set line 0} {$line < $lines} {incr line} {
            set x [expr {$x_low + int(($column + 0.5) * $width / $columns)}]
            set y [expr {$y_low + int(($line + 0.5) * $height / $lines)}]
            lappend nodes [list $x $y [expr {$width * $height}]]
        }
    }
    set line [format "region %.3f %.3f %.3f %.3f: %.1f x %.1f um, %d x %d clusters, farthest point %.1f um" \
        [um $x_low] [um $y_low] [um $x_high] [um $y_high] [um $width] [um $height] $columns $lines [um $spread]]
    puts "spare place: $line"
    puts $summary $line
}

# Drop the clusters that others already cover
# Sample points lie on every fourth row, one a um along it. A cluster goes if
# every point that it covers is covered by another, smallest regions first.
set step [dbu $spare_sample_step]
set samples {}
set first_row [lindex $rows 0 0]
foreach row $rows {
    lassign $row y_low y_high x_low x_high
    if {(($y_low - $first_row) / ($y_high - $y_low)) % 4 == 0} {
        set y [expr {($y_low + $y_high) / 2}]
        for {set x [expr {$x_low + $step / 2}]} {$x < $x_high} {incr x $step} {
            lappend samples [list $x $y]
        }
    }
}
set covered_by {}
set cover_count {}
set node_index 0
foreach node $nodes {
    lassign $node node_x node_y
    set sample_index 0
    foreach sample $samples {
        lassign $sample x y
        if {abs($x - $node_x) + abs($y - $node_y) <= $radius} {
            dict lappend covered_by $node_index $sample_index
            dict incr cover_count $sample_index
        }
        incr sample_index
    }
    incr node_index
}
set uncovered [expr {[llength $samples] - [dict size $cover_count]}]
if {$uncovered > 0} {
    error "spare place: $uncovered of [llength $samples] sample points lie beyond the grid radius of every cluster"
}
set order [lsort -integer -index 1 [lmap index [lsort -integer [dict keys $covered_by]] { list $index [lindex $nodes $index 2] }]]
set kept {}
foreach entry $order {
    set index [lindex $entry 0]
    set needed 0
    foreach sample_index [dict get $covered_by $index] {
        if {[dict get $cover_count $sample_index] == 1} {
            set needed 1
            break
        }
    }
    if {$needed} {
        lappend kept [lindex $nodes $index]
    } else {
        foreach sample_index [dict get $covered_by $index] {
            dict incr cover_count $sample_index -1
        }
        lassign [lindex $nodes $index] x y
        set line [format "cluster at %.1f %.1f dropped, covered by others" [um $x] [um $y]]
        puts "spare place: $line"
        puts $summary $line
    }
}
puts "spare place: [llength $kept] clusters of [llength $nodes] kept, over [llength $samples] sample points"

# Number the clusters from west to east, then south to north
set kept [lsort -integer -index 1 $kept]
set kept [lsort -integer -index 0 $kept]

# Create each cluster's cells in rows around its grid point
# The kinds go in rows of about the set width, and the legalizer then moves
# each cell to the nearest free site.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set row_width [dbu $spare_row_width]
set new_cells {}
set new_names {}
set grid_points {}
set number 0
foreach node $kept {
    lassign $node node_x node_y
    incr number
    set cluster [format "%sc%02d" $spare_prefix $number]
    set masters {}
    set total 0
    foreach {kind cell} $spare_kinds {
        set master_name ${cell}_ASAP7_75t_$spare_vt
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare place: no cell $master_name in the libraries"
        }
        lappend masters $kind $master
        incr total [$master getWidth]
    }
    set cluster_rows [expr {max(1, int(ceil(double($total) / $row_width)))}]
    set x [expr {$node_x - $row_width / 2}]
    set y [expr {$node_y - $cluster_rows * $row_height / 2}]
    foreach {kind master} $masters {
        if {$x + [$master getWidth] > $node_x + $row_width / 2 && $x > $node_x - $row_width / 2} {
            set x [expr {$node_x - $row_width / 2}]
            incr y $row_height
        }
        set inst [odb::dbInst_create $block $master ${cluster}_$kind]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
        dict set new_names [$inst getName] 1
        incr x [$master getWidth]
    }
    puts $summary [format "%s grid point %.3f %.3f" $cluster [um $node_x] [um $node_y]]
    dict set grid_points $cluster [list $node_x $node_y]
}
close $summary
puts "spare place: [llength $new_cells] spare cells in $number clusters"

# Legalize the spare cells with every cell of release 1.1 locked in place
proc legalize_spares {new_names} {
    set block [ord::get_db_block]
    set statuses {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]]} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}
legalize_spares $new_names

# Keep every spare input within reach of the router
# The wires of release 1.1 stay as they are, so each input pin needs a free
# place for a via up to the first routing layer on a track that crosses it.
# A spare cell without one gets a blockage over its site, and the legalizer
# takes it to the next free site.
set tech [ord::get_db_tech]
set access_layer [$tech findLayer [lindex [split $signal_layers -] 0]]
set cut_layer [[$access_layer getLowerLayer] getName]
set tracks [lsort -integer [[$block findTrackGrid $access_layer] getGridY]]
set track_reach [expr {[$access_layer getWidth] / 2 + [$access_layer getSpacing]}]
set via_reach [expr {[$access_layer getWidth] + 2 * [$access_layer getSpacing]}]
set blockages {}
for {set round 1} {$round <= $spare_access_rounds} {incr round} {
    set bucket_size 1000
    set buckets {}
    foreach net [nets_in_windows [cluster_windows [dbu $spare_hold_margin]]] {
        foreach entry [wire_boxes $net] {
            lassign $entry layer x_low y_low x_high y_high
            if {$layer ne [$access_layer getName] && $layer ne $cut_layer} {
                continue
            }
            for {set column [expr {$x_low / $bucket_size}]} {$column <= $x_high / $bucket_size} {incr column} {
                for {set line [expr {$y_low / $bucket_size}]} {$line <= $y_high / $bucket_size} {incr line} {
                    dict lappend buckets $column,$line $entry
                }
            }
        }
    }
    set blocked {}
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set free 0
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
                foreach y $tracks {
                    if {$y < [$rect yMin] || $y > [$rect yMax]} {
                        continue
                    }
                    set clear 1
                    set key [expr {$x / $bucket_size}],[expr {$y / $bucket_size}]
                    if {![dict exists $buckets $key]} {
                        set free 1
                        break
                    }
                    foreach entry [dict get $buckets $key] {
                        lassign $entry layer x_low y_low x_high y_high
                        if {$layer eq $cut_layer} {
                            set reach_x $via_reach
                            set reach_y $via_reach
                        } else {
                            set reach_x $via_reach
                            set reach_y $track_reach
                        }
                        if {$x_low < $x + $reach_x && $x_high > $x - $reach_x && $y_low < $y + $reach_y && $y_high > $y - $reach_y} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        set free 1
                        break
                    }
                }
                if {$free} {
                    break
                }
            }
            if {!$free} {
                lappend blocked $inst
                break
            }
        }
    }
    puts "spare place: round $round, [llength $blocked] spare cells with an input out of reach"
    if {[llength $blocked] == 0} {
        break
    }
    foreach inst $blocked {
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    legalize_spares $new_names
}
if {[llength $blocked] > 0} {
    error "spare place: [llength $blocked] spare cells have an input out of reach after $spare_access_rounds rounds, [[lindex $blocked 0] getName] first"
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# Report how far each cluster's cells lie from its grid point
set worst 0.0
foreach inst $new_cells {
    regexp "^(${spare_prefix}c\\d+)_" [$inst getName] -> cluster
    lassign [dict get $grid_points $cluster] node_x node_y
    lassign [list [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]] x y
    set worst [expr {max($worst, [um [expr {abs($x - $node_x) + abs($y - $node_y)}]])}]
}
puts [format "spare place: every spare cell within %.1f um of its grid point" $worst]

# Connect the supply pins of the new cells
global_connect

write_db $results/spares_place.odb
