# ECO clock connection

source flow/settings.tcl
source flow/queries.tcl
source flow/eco/settings.tcl
source flow/eco/queries.tcl
read_db $results/eco_scan_stitch.odb
source $results/eco_cones.tcl

set block [ord::get_db_block]

# Index the frozen flops by the root of their clock
# A new flop takes the leaf of the nearest flop with the same root, so that a
# flop on the free clock never joins a gated branch.
set leaves {}
foreach inst [$block getInsts] {
    if {[dict exists $eco_clocks [$inst getName]] || ![dict exists $scan_flops [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    dict lappend leaves [clock_root $net] $inst
}

# Join each new flop to the leaf net of its nearest neighbour
# A leaf takes a few new flops at most, so that its delay and the arrival at
# its frozen flops hardly change.
set added {}
set summary [open $reports/eco_clock.rpt w]
foreach name [lsort [dict keys $eco_clocks]] {
    set new_flop [$block findInst $name]
    set root [dict get $eco_clocks $name]
    if {![dict exists $leaves $root]} {
        error "eco clock: no frozen flop runs on $root for [plain_name $name]"
    }
    lassign [box_centre [$new_flop getBBox]] x y
    set near {}
    foreach inst [dict get $leaves $root] {
        lassign [box_centre [$inst getBBox]] other_x other_y
        lappend near [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
    }
    set neighbour ""
    foreach entry [lsort -integer -index 0 $near] {
        lassign $entry distance inst
        set leaf [[$inst findITerm CLK] getNet]
        set taken 0
        if {[dict exists $added [$leaf getName]]} {
            set taken [dict get $added [$leaf getName]]
        }
        if {$taken < $leaf_added_limit} {
            set neighbour $inst
            break
        }
    }
    if {$neighbour eq ""} {
        error "eco clock: no leaf near [plain_name $name] on $root has room for another flop"
    }
    set leaf [[$neighbour findITerm CLK] getNet]
    dict incr added [$leaf getName]
    [$new_flop findITerm CLK] connect $leaf
    set sinks [llength [$leaf getITerms]]
    set line [format "%s on %s, %d pins, beside %s %.1f um away" [plain_name $name] [$leaf getName] $sinks [plain_name [$neighbour getName]] [ord::dbu_to_microns $distance]]
    puts "eco clock: $line"
    puts $summary $line
}
close $summary

write_db $results/eco_clock.odb
