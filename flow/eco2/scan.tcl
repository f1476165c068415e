# Metal fix: scan chains

source flow/settings.tcl
source flow/queries.tcl
source flow/eco/queries.tcl
source flow/eco2/settings.tcl
read_db $results/eco2_connect.odb
source $results/eco2_plan.tcl

set block [ord::get_db_block]

# Trace the chains of release 1.2
set chains [trace_chains]
dict for {chain entry} $chains {
    lassign $entry clock flops
    dict set lengths_before $chain [llength $flops]
}

# Insert each used spare flop into the shortest chain of its clock that has a
# flop within reach, after the nearest flop of that chain
# The spare takes the scan data that reached the next flop, and the next flop
# takes the spare's output. Its scan enable comes from its neighbour's leaf of
# the enable tree.
set reach [ord::microns_to_dbu $scan_join_distance]
foreach {name clock} $eco2_flops {
    set new_flop [$block findInst $name]
    lassign [box_centre [$new_flop getBBox]] x y
    set best ""
    dict for {chain entry} $chains {
        lassign $entry chain_clock flops
        if {$chain_clock ne $clock} {
            continue
        }
        set nearest ""
        foreach inst $flops {
            lassign [box_centre [$inst getBBox]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $inst]
            }
        }
        if {$nearest eq "" || [lindex $nearest 0] > $reach} {
            continue
        }
        if {$best eq "" || [llength $flops] < [lindex $best 0]} {
            set best [list [llength $flops] $chain {*}$nearest]
        }
    }
    if {$best eq ""} {
        error "eco2 scan: no chain on $clock has a flop within $scan_join_distance um of [plain_name $name]"
    }
    lassign $best length chain distance previous
    lassign [lindex [scan_sink [[$previous findITerm QN] getNet]] 0] kind sink path
    if {$kind eq "port" && [llength $path] > 0} {
        set sink [lindex $path end]
    }
    set feed [$sink getNet]
    $sink disconnect
    foreach pin {SI SE} net [list $feed [[$previous findITerm SE] getNet]] {
        set iterm [$new_flop findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect $net
    }
    $sink connect [[$new_flop findITerm QN] getNet]

    lassign [dict get $chains $chain] chain_clock flops
    set index [lsearch -exact $flops $previous]
    dict set chains $chain [list $chain_clock [linsert $flops [expr {$index + 1}] $new_flop]]
    puts [format "eco2 scan: %s into chain %d (%d flops, the shortest on %s within reach) after %s, %.1f um away" [plain_name $name] $chain $length $clock [plain_name [$previous getName]] [ord::dbu_to_microns $distance]]
}

# Trace the chains again and report them before and after
set traced [trace_chains]
set summary [open $reports/scan_chains.rpt w]
set table [open $reports/eco2_scan.rpt w]
puts $table [format "%-6s %-10s %8s %8s" chain clock before after]
dict for {chain entry} $traced {
    lassign $entry clock flops
    if {[llength $flops] != [llength [lindex [dict get $chains $chain] 1]]} {
        error "eco2 scan: chain $chain traces to [llength $flops] flops after the insertion"
    }
    puts $summary "chain $chain $clock [llength $flops] [plain_name [[lindex $flops 0] getName]] [plain_name [[lindex $flops end] getName]]"
    puts $table [format "%-6s %-10s %8d %8d" $chain $clock [dict get $lengths_before $chain] [llength $flops]]
}
close $summary
close $table
set file [open $reports/eco2_scan_flops.txt w]
foreach {name clock} $eco2_flops {
    puts $file [plain_name $name]
}
close $file

write_db $results/eco2_scan.odb
