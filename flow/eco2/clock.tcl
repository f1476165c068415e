# Metal fix: clock leaves

source flow/settings.tcl
source flow/queries.tcl
source flow/eco/queries.tcl
source flow/eco2/settings.tcl
read_db $results/eco2_scan.odb
source $results/eco2_plan.tcl

set block [ord::get_db_block]

# Index the clocked flops by the root of their clock
# A used spare flop takes the leaf of the nearest flop with the same root, so
# that it never joins a gated branch.
set used {}
foreach {name clock} $eco2_flops {
    dict set used $name $clock
}
set leaves {}
foreach inst [$block getInsts] {
    if {[dict exists $used [$inst getName]] || ![dict exists $scan_flops [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    dict lappend leaves [clock_root $net] $inst
}

# Join each used spare flop to the leaf net of its nearest neighbour
set added {}
set summary [open $reports/eco2_clock.rpt w]
dict for {name root} $used {
    set new_flop [$block findInst $name]
    if {![dict exists $leaves $root]} {
        error "eco2 clock: no flop runs on $root for [plain_name $name]"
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
        if {[dict exists $added [$leaf getName]] && [dict get $added [$leaf getName]] >= $leaf_added_limit} {
            continue
        }
        set neighbour $inst
        break
    }
    if {$neighbour eq ""} {
        error "eco2 clock: no leaf near [plain_name $name] on $root has room for another flop"
    }
    set leaf [[$neighbour findITerm CLK] getNet]
    dict incr added [$leaf getName]
    set iterm [$new_flop findITerm CLK]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $leaf
    set line [format "%s on %s, %d pins, beside %s %.1f um away" [plain_name $name] [$leaf getName] [llength [$leaf getITerms]] [plain_name [$neighbour getName]] [ord::dbu_to_microns $distance]]
    puts "eco2 clock: $line"
    puts $summary $line
}
close $summary

write_db $results/eco2_clock.odb
