# Spare cluster missing
# Deliberate test fault: one whole spare cluster is taken out of a copy of the database.

source flow/settings.tcl
source flow/spares/settings.tcl
source flow/queries.tcl

read_db $::env(SPARE_FAULT_IN)
set block [ord::get_db_block]

# Group the spare cells by cluster and take each cluster's centre
set clusters {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || $master_name eq $tap_cell || $master_name in $fill_cells || ![$inst isPlaced]} {
        continue
    }
    if {[regexp "^${spare_prefix}(c\\d+)_" [plain_name [$inst getName]] -> cluster]} {
        dict lappend clusters $cluster $inst
    } else {
        lappend others $inst
    }
}
if {[dict size $clusters] < 2} {
    error "spare fault: [dict size $clusters] spare clusters found, where two or more are needed"
}
set centres {}
dict for {cluster instances} $clusters {
    set left 1e18
    set bottom 1e18
    set right -1e18
    set top -1e18
    foreach inst $instances {
        set box [$inst getBBox]
        set left [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
    lappend centres $cluster [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
}
puts "spare fault: [dict size $clusters] clusters, [llength $others] other placed cells"

# Count the cells that each cluster alone keeps within the bound
# A cell counts for its nearest cluster when the second nearest lies beyond
# the bound, so that removing the cluster with the largest count is sure to
# leave cells too far from every spare.
set bound [ord::microns_to_dbu $spare_distance_bound]
set stranded {}
foreach inst $others {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e18
    set second 1e18
    set nearest_cluster ""
    foreach {cluster centre_x centre_y} $centres {
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $nearest} {
            set second $nearest
            set nearest $distance
            set nearest_cluster $cluster
        } elseif {$distance < $second} {
            set second $distance
        }
    }
    if {$second > $bound} {
        dict incr stranded $nearest_cluster
    }
}
set chosen ""
set most 0
dict for {cluster count} $stranded {
    if {$count > $most} {
        set chosen $cluster
        set most $count
    }
}
if {$chosen eq ""} {
    error "spare fault: no single cluster leaves a cell beyond $spare_distance_bound um when removed"
}

# Remove the chosen cluster's cells and tie nets
# The spare stages set dont_touch on them, so it is cleared first.
set tie_nets {}
foreach inst [dict get $clusters $chosen] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match ${spare_prefix}${chosen}_* [plain_name [$net getName]]]} {
            dict set tie_nets [$net getName] $net
        }
    }
}
foreach inst [dict get $clusters $chosen] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
dict for {name net} $tie_nets {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
}
puts "spare fault: removed cluster $chosen ([llength [dict get $clusters $chosen]] cells, [dict size $tie_nets] tie nets), which leaves $most cells beyond $spare_distance_bound um"

write_db $::env(SPARE_FAULT_OUT)
puts "spare fault: wrote $::env(SPARE_FAULT_OUT)"
