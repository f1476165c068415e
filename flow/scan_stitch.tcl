# Scan chain stitching

source flow/settings.tcl
source flow/queries.tcl
read_db $results/global_place.odb
source flow/libraries.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict keys $scan_flops]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan flop [plain_name [$inst getName]] has no clock from a port"
    }
    dict lappend domains $clock $inst
}
dict for {clock flops} $domains {
    puts "scan stitch: [llength $flops] flops on $clock"
}

# Give axil_clk the last chain and clk the others, so that no chain crosses
# between the clocks and the constraints can name each port's clock
set plan [list clk [expr {$scan_chain_count - 1}] axil_clk 1]
if {[lsort [dict keys $domains]] ne [lsort [dict keys $plan]]} {
    error "scan flops lie on clocks [dict keys $domains], where clk and axil_clk are planned"
}

# Order a set of flops into chains, one vertical strip each
# Each chain runs down the west half of its strip and back up the east half,
# so that both of its ends lie near the scan ports on the north edge.
proc strips {flops strip_count} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $x $y $inst]
    }
    set located [lsort -integer -index 0 $located]
    set per_strip [expr {int(ceil(double([llength $located]) / $strip_count))}]
    set chains {}
    for {set strip 0} {$strip < $strip_count} {incr strip} {
        set members [lrange $located [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        set half [expr {[llength $members] / 2}]
        set down [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set up [lsort -integer -index 1 [lrange $members $half end]]
        lappend chains [lmap entry [concat $down $up] { lindex $entry 2 }]
    }
    return $chains
}

# Return the port that drives a flop's D pin directly, if any
proc fed_by_port {inst} {
    set net [[$inst findITerm D] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

set chains {}
set chain 0
foreach clock {clk axil_clk} {
    foreach flops [strips [dict get $domains $clock] [dict get $plan $clock]] {
        # Keep a flop that samples a port, such as a reset register, from the
        # end of a chain, where the scan output would read it straight
        set last [expr {[llength $flops] - 1}]
        for {set index $last} {$index > 0 && [fed_by_port [lindex $flops $index]]} {incr index -1} {}
        if {$index != $last} {
            set moved [lindex $flops $index]
            set flops [linsert [lreplace $flops $index $index] 0 $moved]
        }
        lappend chains [list $chain $clock $flops]
        incr chain
    }
}

# Connect a port's net, making one if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out through the QN outputs
set summary [open $reports/scan_chains.rpt w]
foreach entry $chains {
    lassign $entry chain clock flops
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[plain_name [$inst getName]]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Move the scan output from its tie cell to the last flop
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            } else {
                error "scan_out\[$chain\] is driven by [plain_name [$tie getName]], not by a tie cell"
            }
        }
        $bterm disconnect
        odb::dbNet_destroy $old
    }
    $bterm connect $previous

    set length [llength $flops]
    puts "scan stitch: chain $chain on $clock, $length flops"
    puts $summary "chain $chain $clock $length [plain_name [[lindex $flops 0] getName]] [plain_name [[lindex $flops end] getName]]"
}
close $summary

write_db $results/scan_stitch.odb
