# Spare cell queries

# Return each cluster's box, grown by a margin, as a list of windows
proc cluster_windows {margin} {
    global spare_prefix
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^${spare_prefix}(c\\d+)_" [$inst getName] -> cluster]} {
            continue
        }
        set box [$inst getBBox]
        if {[dict exists $boxes $cluster]} {
            lassign [dict get $boxes $cluster] x_low y_low x_high y_high
            dict set boxes $cluster [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
                [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}]]
        } else {
            dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set windows {}
    dict for {cluster box} $boxes {
        lassign $box x_low y_low x_high y_high
        lappend windows [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
    }
    return $windows
}

proc in_window {windows x_low y_low x_high y_high} {
    foreach window $windows {
        lassign $window window_x_low window_y_low window_x_high window_y_high
        if {$x_low < $window_x_high && $x_high > $window_x_low && $y_low < $window_y_high && $y_high > $window_y_low} {
            return 1
        }
    }
    return 0
}

# Return the signal and clock nets, spare ties aside, with wire in a window
proc nets_in_windows {windows} {
    global spare_prefix
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [string match $spare_prefix* [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$wire getBBox]
        if {[in_window $windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            lappend nets $net
        }
    }
    return $nets
}

# Return the shapes of a net's wire as layer name and box, vias as their
# boxes on each layer
proc wire_boxes {net} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set boxes {}
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        } else {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}
