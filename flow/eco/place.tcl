# ECO placement of the new cells

source flow/settings.tcl
source flow/eco/settings.tcl
source flow/eco/queries.tcl
read_db $results/eco_scan_swap.odb
source flow/libraries.tcl

set block [ord::get_db_block]

# Take out the fill, which covers every free site
remove_fillers

# Find the new cells, which have no place yet
set new_cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend new_cells $inst
    }
}
puts "eco place: [llength $new_cells] new cells"

# Start each new cell at the mean of the pins it connects to
# Nets of more than 32 pins, such as resets, would pull every cell to the
# middle, so they are left out. Cells joined only to new cells take their
# place from the passes before.
set located {}
for {set pass 0} {$pass < $placement_passes} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[$other_inst isPlaced]} {
                    lassign [box_centre [$other getBBox]] x y
                } elseif {[dict exists $located [$other_inst getName]]} {
                    lassign [dict get $located [$other_inst getName]] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [box_centre [$bterm getBBox]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            dict set located [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $located [$inst getName]]} {
        error "eco place: [$inst getName] connects to no placed cell"
    }
    lassign [dict get $located [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Hold every frozen cell where it is while the new cells are legalized
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Report how far each new cell moved from its start
set total 0.0
set worst 0.0
foreach inst $new_cells {
    lassign [dict get $located [$inst getName]] x y
    lassign [box_centre [$inst getBBox]] placed_x placed_y
    set distance [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
    set total [expr {$total + $distance}]
    set worst [expr {max($worst, $distance)}]
}
set summary [open $reports/eco_place.rpt w]
puts $summary "new_cells [llength $new_cells]"
puts $summary [format "mean_move_um %.2f" [expr {$total / max(1, [llength $new_cells])}]]
puts $summary [format "worst_move_um %.2f" $worst]
close $summary
puts [format "eco place: new cells moved %.2f um on average and %.2f um at most to legal sites" [expr {$total / max(1, [llength $new_cells])}] $worst]

write_db $results/eco_place.odb
