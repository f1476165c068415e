# ECO scan stitching

source flow/settings.tcl
source flow/queries.tcl
source flow/eco/settings.tcl
source flow/eco/queries.tcl
read_db $results/eco_place.odb
source $results/eco_cones.tcl

set block [ord::get_db_block]

# Trace every chain from its scan input to its scan output
set chains [trace_chains]

# Insert each new flop after the nearest flop of a chain on its clock
# The new flop takes the scan data that reached the next flop of the chain,
# hold buffers included, and the next flop takes the new one's output. Its
# scan enable comes from the same leaf of the enable tree as its neighbour's.
set inserted {}
foreach name [lsort [dict keys $eco_clocks]] {
    set new_flop [$block findInst $name]
    set clock [dict get $eco_clocks $name]
    lassign [box_centre [$new_flop getBBox]] x y
    set best ""
    dict for {chain entry} $chains {
        lassign $entry chain_clock flops
        if {$chain_clock ne $clock} {
            continue
        }
        foreach inst $flops {
            lassign [box_centre [$inst getBBox]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $inst]
            }
        }
    }
    if {$best eq ""} {
        error "eco scan stitch: no chain runs on $clock for [plain_name $name]"
    }
    lassign $best distance chain previous
    lassign [lindex [scan_sink [[$previous findITerm QN] getNet]] 0] kind sink path
    if {$kind eq "port" && [llength $path] > 0} {
        set sink [lindex $path end]
    }
    set feed [$sink getNet]
    $sink disconnect
    [$new_flop findITerm SI] connect $feed
    set output [[$new_flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[plain_name $name]_scan"]
        [$new_flop findITerm QN] connect $output
    }
    $sink connect $output
    [$new_flop findITerm SE] connect [[$previous findITerm SE] getNet]

    lassign [dict get $chains $chain] chain_clock flops
    set index [lsearch -exact $flops $previous]
    dict set chains $chain [list $chain_clock [linsert $flops [expr {$index + 1}] $new_flop]]
    dict lappend inserted $chain [plain_name $name]
    puts [format "eco scan stitch: %s into chain %d after %s, %.1f um away" [plain_name $name] $chain [plain_name [$previous getName]] [ord::dbu_to_microns $distance]]
}

# Report the chains as the frozen flow does
set summary [open $reports/scan_chains.rpt w]
dict for {chain entry} $chains {
    lassign $entry clock flops
    puts $summary "chain $chain $clock [llength $flops] [plain_name [[lindex $flops 0] getName]] [plain_name [[lindex $flops end] getName]]"
}
close $summary
set summary [open $reports/eco_scan.rpt w]
dict for {chain names} $inserted {
    lassign [dict get $chains $chain] clock flops
    puts $summary "chain $chain $clock length [llength $flops], [llength $names] new flops"
    puts "eco scan stitch: chain $chain on $clock now holds [llength $flops] flops, [llength $names] of them new"
}
close $summary

write_db $results/eco_scan_stitch.odb
